// Cycle model of Cavern-RF at its ports, stepped once per clk edge by the testbench
package cavern_ref_pkg;
  import cavern_pkg::*;

  localparam int R = REUSE_PER_BANK;

  typedef struct packed {
    bit              valid;
    bit              last;
    bit [1:0]        slots;
    bit [3:0]        warp0;
    bit [3:0]        warp1;
    bit [95:0]       op0;
    bit [95:0]       op1;
    bit [3:0]        rd_en;
    bit [3:0][6:0]   rd_addr;
    bit [5:0]        opd_ld;
    bit [5:0]        opd_lat;
    bit [5:0][1:0]   opd_bank;
    bit [5:0][1:0]   opd_idx;
    bit [3:0][2:0]   lat_ld;
    bit              eligible;
  } bundle_t;

  // Decoded view of one buffered operation against the current latch tags
  class op_view;
    bit [3:0] warp;
    bit       dst_en;
    bit [4:0] dst;
    bit       en[3];
    bit [4:0] rg[3];
    bit       flag[3];
    bit [1:0] bank[3];
    bit       hit[3];
    int       hit_idx[3];
    int       read_of[3];
    int       nreads[4];
    bit [4:0] reads[4][3];
    int       max_reads;
  endclass

  class selection;
    bit       any;
    bit       dual;
    bit       multi;
    bit       eligible;
    int       first;
    int       second;
    op_view   v0;
    op_view   v1;
  endclass

  class cavern_model;
    bit stepping_b0;

    // dec_free is a flop, cleared by a transfer for w and set by an issue of w; the transfer wins
    bit [15:0] free_flop;

    // reset synchronizer and slice reset pipeline
    bit sync1, sync2, rst_pipe1, rst_pipe2, slice_rst_n;

    // spine head
    bit [95:0] queue[$];
    bit        buf_valid[16];
    bit [95:0] buf_op[16];
    longint    buf_age[16];
    bit        pending[16][32];
    bit        tag_valid[4][R];
    bit [3:0]  tag_warp[4][R];
    bit [4:0]  tag_reg[4][R];
    int        lru[4][R];
    bundle_t   ir;
    bundle_t   extra[$];
    bit        stall_q;
    bit [1:0]  sbr_q_valid;
    bit [3:0]  sbr_q_warp[2];
    bit [4:0]  sbr_q_reg[2];
    bundle_t   iss_pipe[3];

    // scheduler view of the ring configuration
    bit [15:0] warp_en;
    bit        force_single;
    bit        warp_en_pending;
    bit [15:0] warp_en_next;
    bit        force_pending;
    bit        force_next;

    // slices
    bundle_t   stage_a;
    bit        stage_a_stall;
    bundle_t   stage_b;
    bit        stage_b_stall;
    bit [31:0] read_data[4][32];
    bit        read_known[4][32];
    bit [31:0] opd[6][32];
    bit        opd_known[6][32];
    bit [31:0] latch[4][R][32];
    bit        latch_known[4][R][32];
    bit [31:0] rf[4][128][32];
    bit        rf_known[4][128][32];
    bit        wbq_valid[16];
    bit [3:0]  wbq_warp[16];
    bit [4:0]  wbq_reg[16];
    bit [3:0]  wbq_mask[16];
    bit [31:0] wbq_data[16][4];
    bit        collision[8];

    // bookkeeping for the testbench
    longint      edge_count;
    int unsigned issue_count;
    int unsigned dual_count;
    bit          last_issue;
    bit          last_dual;
    bit          last_multi;
    int          last_first;
    int          last_second;
    int          last_pick2;
    bit          last_accept;
    bit          collision_event[8];
    int unsigned stale_reads;
    string       stale_note;

    function new(bit b0);
      stepping_b0 = b0;
      free_flop = 16'hFFFF;
      warp_en = 16'hFFFF;
      force_single = 0;
      warp_en_pending = 0;
      warp_en_next = 16'hFFFF;
      force_pending = 0;
      force_next = 0;
      edge_count = 0;
      last_issue = 0;
      last_dual = 0;
      last_multi = 0;
      last_first = -1;
      last_second = -1;
      last_pick2 = -1;
      last_accept = 0;
      stale_reads = 0;
      foreach (collision_event[s]) collision_event[s] = 0;
      foreach (buf_age[w]) buf_age[w] = 0;
      sync1 = 0;
      sync2 = 0;
      rst_pipe1 = 0;
      rst_pipe2 = 0;
      slice_rst_n = 0;
      foreach (rf_known[b, e, l]) rf_known[b][e][l] = 0;
      foreach (opd_known[j, l]) opd_known[j][l] = 0;
      foreach (latch_known[b, k, l]) latch_known[b][k][l] = 0;
      foreach (read_known[b, l]) read_known[b][l] = 0;
      clear_spine();
      clear_slices();
    endfunction

    function void clear_spine();
      queue.delete();
      extra.delete();
      foreach (buf_valid[w]) buf_valid[w] = 0;
      foreach (pending[w, r]) pending[w][r] = 0;
      for (int b = 0; b < 4; b++)
        for (int k = 0; k < R; k++) begin
          tag_valid[b][k] = 0;
          lru[b][k] = k;
        end
      ir = '0;
      stall_q = 0;
      sbr_q_valid = 0;
      foreach (iss_pipe[i]) iss_pipe[i] = '0;
      issue_count = 0;
      dual_count = 0;
    endfunction

    function void clear_slices();
      stage_a = '0;
      stage_b = '0;
      stage_a_stall = 0;
      stage_b_stall = 0;
      foreach (wbq_valid[i]) wbq_valid[i] = 0;
      foreach (collision[s]) collision[s] = 0;
    endfunction

    // rst_n fell between edges: the synchronizer clears at once
    function void async_core_reset();
      sync1 = 0;
      sync2 = 0;
    endfunction

    // configuration changes with an uncertain arrival
    function void set_warp_en_pending(bit [15:0] value);
      warp_en_pending = 1;
      warp_en_next = value;
    endfunction

    function void set_force_pending(bit value);
      force_pending = 1;
      force_next = value;
    endfunction

    function void commit_warp_en();
      if (warp_en_pending) warp_en = warp_en_next;
      warp_en_pending = 0;
    endfunction

    function void commit_force();
      if (force_pending) force_single = force_next;
      force_pending = 0;
    endfunction

    // outputs of the current cycle
    function bit out_dec_ready();
      return sync2 && queue.size() <= 1;
    endfunction

    function bit [15:0] out_dec_free();
      return free_flop;
    endfunction

    function bit [1:0] out_iss_valid();
      return (iss_pipe[2].valid && iss_pipe[2].last) ? iss_pipe[2].slots : 2'b00;
    endfunction

    function bundle_t out_iss();
      return iss_pipe[2];
    endfunction

    // Reuse-latch clock-gate enables of every slice in the current cycle, latch k of bank b at bit
    // R*b + k. They follow the stage-B bundle, and in B0 a stalled bundle keeps them closed.
    function bit [4*R-1:0] latch_gate_enables();
      bit [4*R-1:0] enables = '0;
      for (int b = 0; b < 4; b++)
        for (int k = 0; k < R; k++)
          enables[R * b + k] = stage_b.lat_ld[b][k] && !(stepping_b0 && stage_b_stall);
      return enables;
    endfunction

    // the stage-B bundle is stalled and loads a latch, the case where the steppings differ
    function bit stalled_latch_load();
      return stage_b_stall && stage_b.lat_ld != 0;
    endfunction

    static function int bank_of(bit [3:0] w, bit [4:0] r);
      return (int'(r) + int'(w)) % 4;
    endfunction

    static function bit [6:0] entry_of(bit [3:0] w, bit [4:0] r);
      return 7'(8 * int'(w) + int'(r) / 4);
    endfunction

    function op_view view(bit [95:0] op);
      op_view v = new();
      v.warp = op[3:0];
      v.dst_en = op[4];
      v.dst = op[9:5];
      for (int b = 0; b < 4; b++) v.nreads[b] = 0;
      v.max_reads = 0;
      for (int s = 0; s < 3; s++) begin
        v.en[s] = op[10 + 7 * s];
        v.rg[s] = op[11 + 7 * s +: 5];
        v.flag[s] = op[16 + 7 * s];
        v.bank[s] = 2'(bank_of(v.warp, v.rg[s]));
        v.hit[s] = 0;
        v.hit_idx[s] = -1;
        v.read_of[s] = -1;
        if (!v.en[s]) continue;
        for (int k = 0; k < R; k++)
          if (tag_valid[v.bank[s]][k] && tag_warp[v.bank[s]][k] == v.warp && tag_reg[v.bank[s]][k] == v.rg[s]) begin
            v.hit[s] = 1;
            v.hit_idx[s] = k;
          end
        if (v.hit[s]) continue;
        for (int i = 0; i < v.nreads[v.bank[s]]; i++)
          if (v.reads[v.bank[s]][i] == v.rg[s]) v.read_of[s] = i;
        if (v.read_of[s] < 0) begin
          v.read_of[s] = v.nreads[v.bank[s]];
          v.reads[v.bank[s]][v.nreads[v.bank[s]]] = v.rg[s];
          v.nreads[v.bank[s]]++;
        end
      end
      for (int b = 0; b < 4; b++)
        if (v.nreads[b] > v.max_reads) v.max_reads = v.nreads[b];
      return v;
    endfunction

    function bit is_ready(int w, bit [15:0] enables);
      bit [95:0] op = buf_op[w];
      if (!buf_valid[w] || !enables[w]) return 0;
      if (op[4] && pending[w][op[9:5]]) return 0;
      for (int s = 0; s < 3; s++)
        if (op[10 + 7 * s] && pending[w][op[11 + 7 * s +: 5]]) return 0;
      return 1;
    endfunction

    function selection select(bit [15:0] enables, bit force_bit);
      selection sel = new();
      bit fits_pair;
      bit forced = stepping_b0 && force_bit;
      sel.first = -1;
      sel.second = -1;
      for (int w = 0; w < 16; w++) begin
        if (!is_ready(w, enables)) continue;
        if (sel.first < 0 || buf_age[w] < buf_age[sel.first]) begin
          sel.second = sel.first;
          sel.first = w;
        end else if (sel.second < 0 || buf_age[w] < buf_age[sel.second]) begin
          sel.second = w;
        end
      end
      if (sel.first < 0) return sel;
      sel.any = 1;
      sel.v0 = view(buf_op[sel.first]);
      if (sel.v0.max_reads > 1) begin
        sel.multi = 1;
        return sel;
      end
      if (sel.second < 0) return sel;
      sel.v1 = view(buf_op[sel.second]);
      fits_pair = sel.v1.max_reads <= 1;
      for (int b = 0; b < 4; b++)
        if (sel.v0.nreads[b] > 0 && sel.v1.nreads[b] > 0) fits_pair = 0;
      sel.eligible = fits_pair && !forced;
      sel.dual = fits_pair && !forced;
      return sel;
    endfunction

    // dec_free after this edge if sel issues and op (when accepted) joins the queue
    function bit [15:0] free_after(selection sel, bit accept, bit [3:0] accept_warp);
      bit [15:0] value = free_flop;
      if (sel.any) value[sel.first] = 1;
      if (sel.dual) value[sel.second] = 1;
      if (accept) value[accept_warp] = 0;
      return value;
    endfunction

    function void mark_mru(int b, int k);
      int pos = 0;
      for (int i = 0; i < R; i++)
        if (lru[b][i] == k) pos = i;
      for (int i = pos; i < R - 1; i++) lru[b][i] = lru[b][i + 1];
      lru[b][R - 1] = k;
    endfunction

    // Builds the bundles of the chosen issue and applies the latch rules to the tags
    function void issue(selection sel);
      op_view     views[2];
      int         count = sel.dual ? 2 : 1;
      int         bundles = sel.multi ? sel.v0.max_reads : 1;
      bundle_t    out[$];
      bit         hit_any[4][R];
      int         lru_saved[4][R];
      bit         bank_loaded[4];
      int         load_idx[4];
      int         load_bundle[4];
      bit [3:0]   load_warp[4];
      bit [4:0]   load_reg[4];
      bit         old_valid[4];
      bit [3:0]   old_warp[4];
      bit [4:0]   old_reg[4];

      views[0] = sel.v0;
      views[1] = sel.v1;

      // bundles and operand sources
      for (int m = 0; m < bundles; m++) begin
        bundle_t bnd = '0;
        bnd.valid = 1;
        bnd.last = (m == bundles - 1);
        bnd.slots = sel.dual ? 2'b11 : 2'b01;
        bnd.warp0 = 4'(sel.first);
        bnd.op0 = buf_op[sel.first];
        if (sel.dual) begin
          bnd.warp1 = 4'(sel.second);
          bnd.op1 = buf_op[sel.second];
        end
        bnd.eligible = sel.eligible && m == 0;
        for (int k = 0; k < count; k++) begin
          op_view v = views[k];
          for (int b = 0; b < 4; b++)
            if (v.nreads[b] > m) begin
              bnd.rd_en[b] = 1;
              bnd.rd_addr[b] = entry_of(v.warp, v.reads[b][m]);
            end
          for (int s = 0; s < 3; s++) begin
            int j = 3 * k + s;
            if (!v.en[s]) continue;
            if (v.hit[s] && m == 0) begin
              bnd.opd_ld[j] = 1;
              bnd.opd_lat[j] = 1;
              bnd.opd_bank[j] = v.bank[s];
              bnd.opd_idx[j] = 2'(v.hit_idx[s]);
            end else if (!v.hit[s] && v.read_of[s] == m) begin
              bnd.opd_ld[j] = 1;
              bnd.opd_bank[j] = v.bank[s];
            end
          end
        end
        out.push_back(bnd);
      end

      // latch rule 1: flagged hits become most recently used
      foreach (hit_any[b, k]) hit_any[b][k] = 0;
      for (int k = 0; k < count; k++)
        for (int s = 0; s < 3; s++)
          if (views[k].en[s] && views[k].hit[s]) begin
            hit_any[views[k].bank[s]][views[k].hit_idx[s]] = 1;
            if (views[k].flag[s]) mark_mru(views[k].bank[s], views[k].hit_idx[s]);
          end
      lru_saved = lru;

      // latch rule 2: flagged misses load the oldest latch not hit by this issue
      foreach (bank_loaded[b]) bank_loaded[b] = 0;
      for (int k = 0; k < count; k++)
        for (int s = 0; s < 3; s++) begin
          op_view v = views[k];
          int     b = v.bank[s];
          int     chosen = -1;
          if (!v.en[s] || !v.flag[s] || v.hit[s] || bank_loaded[b]) continue;
          for (int i = R - 1; i >= 0; i--)
            if (!hit_any[b][lru[b][i]]) chosen = lru[b][i];
          if (chosen < 0) continue;
          bank_loaded[b] = 1;
          load_idx[b] = chosen;
          load_bundle[b] = v.read_of[s];
          load_warp[b] = v.warp;
          load_reg[b] = v.rg[s];
        end
      for (int b = 0; b < 4; b++)
        if (bank_loaded[b]) begin
          old_valid[b] = tag_valid[b][load_idx[b]];
          old_warp[b] = tag_warp[b][load_idx[b]];
          old_reg[b] = tag_reg[b][load_idx[b]];
          tag_valid[b][load_idx[b]] = 1;
          tag_warp[b][load_idx[b]] = load_warp[b];
          tag_reg[b][load_idx[b]] = load_reg[b];
          mark_mru(b, load_idx[b]);
        end

      // latch rule 3: a destination invalidates its tag and drops a load of it
      for (int k = 0; k < count; k++) begin
        op_view v = views[k];
        if (!v.dst_en) continue;
        for (int b = 0; b < 4; b++)
          for (int i = 0; i < R; i++)
            if (tag_valid[b][i] && tag_warp[b][i] == v.warp && tag_reg[b][i] == v.dst) begin
              tag_valid[b][i] = 0;
              if (bank_loaded[b] && load_idx[b] == i) begin
                bank_loaded[b] = 0;
                for (int x = 0; x < R; x++) lru[b][x] = lru_saved[b][x];
                tag_valid[b][i] = old_valid[b];
                tag_warp[b][i] = old_warp[b];
                tag_reg[b][i] = old_reg[b];
              end
            end
      end
      for (int b = 0; b < 4; b++)
        if (bank_loaded[b]) out[load_bundle[b]].lat_ld[b][load_idx[b]] = 1;

      // scoreboard, buffers, counters
      for (int k = 0; k < count; k++) begin
        int w = (k == 0) ? sel.first : sel.second;
        if (views[k].dst_en) pending[w][views[k].dst] = 1;
        buf_valid[w] = 0;
      end
      issue_count += count;
      if (sel.dual) dual_count++;

      ir = out.pop_front();
      extra = out;
      last_issue = 1;
      last_dual = sel.dual;
      last_multi = sel.multi;
      last_first = sel.first;
      last_second = sel.dual ? sel.second : -1;
      last_pick2 = sel.second;
    endfunction

    // A hit must return what the register file holds for the source's own register. Only a
    // writeback that no issue announced could break this, so a mismatch means a stale latch.
    function void check_latch_read(int j, int b, int k);
      bit [95:0] op = j < 3 ? stage_b.op0 : stage_b.op1;
      bit [3:0]  w = op[3:0];
      bit [4:0]  r = op[11 + 7 * (j % 3) +: 5];
      bit [6:0]  e = entry_of(w, r);
      for (int l = 0; l < 32; l++)
        if (latch_known[b][k][l] && rf_known[b][e][l] && latch[b][k][l] != rf[b][e][l]) begin
          stale_reads++;
          stale_note = $sformatf("operand %0d (warp %0d r%0d) read latch %0d of bank %0d holding %h, register lane %0d holds %h",
                                 j, w, r, k, b, latch[b][k][l], l, rf[b][e][l]);
          return;
        end
    endfunction

    // One rising clk edge. Inputs are those of the cycle that this edge closes, hint is the
    // dec_free seen after the edge and only settles a pending configuration change.
    function void step(bit rst_n_level, bit dec_valid, bit [95:0] dec_op, bit [1:0] sbr_valid,
                       bit [7:0] sbr_warp, bit [9:0] sbr_reg, bit dsp_stall, bit [15:0] wb_valid,
                       bit [63:0] wb_warp, bit [79:0] wb_reg, bit [63:0] wb_mask, bit [2047:0] wb_data,
                       bit [15:0] hint);
      bit spine_reset = !sync2;
      bit slice_reset = !slice_rst_n;
      bit accept = dec_valid && out_dec_ready();
      bit head_move = 0;
      selection chosen = null;
      edge_count++;
      last_issue = 0;
      last_dual = 0;
      last_multi = 0;
      last_first = -1;
      last_second = -1;
      last_pick2 = -1;
      last_accept = accept;
      foreach (collision_event[s]) collision_event[s] = 0;

      // operand registers and latches
      if (stage_b.valid && !stage_b_stall) begin
        for (int j = 0; j < 6; j++)
          if (stage_b.opd_ld[j] && stage_b.opd_lat[j]) check_latch_read(j, stage_b.opd_bank[j], stage_b.opd_idx[j]);
        for (int j = 0; j < 6; j++)
          if (stage_b.opd_ld[j])
            for (int l = 0; l < 32; l++) begin
              int b = stage_b.opd_bank[j];
              if (stage_b.opd_lat[j]) begin
                opd[j][l] = latch[b][stage_b.opd_idx[j]][l];
                opd_known[j][l] = latch_known[b][stage_b.opd_idx[j]][l];
              end else begin
                opd[j][l] = read_data[b][l];
                opd_known[j][l] = read_known[b][l];
              end
            end
        for (int b = 0; b < 4; b++)
          for (int k = 0; k < R; k++)
            if (stage_b.lat_ld[b][k])
              for (int l = 0; l < 32; l++) begin
                latch[b][k][l] = read_data[b][l];
                latch_known[b][k][l] = read_known[b][l];
              end
      end

      // bank reads of stage A, before this edge's writes
      for (int b = 0; b < 4; b++)
        if (stage_a.valid && stage_a.rd_en[b])
          for (int l = 0; l < 32; l++) begin
            read_data[b][l] = rf[b][stage_a.rd_addr[b]][l];
            read_known[b][l] = rf_known[b][stage_a.rd_addr[b]][l];
          end
      stage_b = stage_a;
      stage_b_stall = stage_a_stall;
      stage_a = ir;
      stage_a_stall = stall_q;
      if (slice_reset) begin
        stage_a = '0;
        stage_b = '0;
      end

      // register file writes of the writebacks registered at the last edge
      for (int s = 0; s < 8; s++) begin
        int  p0 = 2 * s;
        int  p1 = 2 * s + 1;
        bit  clash = wbq_valid[p0] && wbq_valid[p1] &&
                     bank_of(wbq_warp[p0], wbq_reg[p0]) == bank_of(wbq_warp[p1], wbq_reg[p1]);
        for (int p = p0; p <= p1; p++) begin
          int b;
          bit [6:0] e;
          if (!wbq_valid[p] || (clash && p == p1)) continue;
          b = bank_of(wbq_warp[p], wbq_reg[p]);
          e = entry_of(wbq_warp[p], wbq_reg[p]);
          for (int l = 0; l < 4; l++)
            if (wbq_mask[p][l]) begin
              rf[b][e][4 * s + l] = wbq_data[p][l];
              rf_known[b][e][4 * s + l] = 1;
            end
        end
        if (clash) begin
          collision[s] = 1;
          collision_event[s] = 1;
        end
        if (slice_reset) collision[s] = 0;
      end
      for (int p = 0; p < 16; p++) begin
        wbq_valid[p] = wb_valid[p] && !slice_reset;
        wbq_warp[p] = wb_warp[4 * p +: 4];
        wbq_reg[p] = wb_reg[5 * p +: 5];
        wbq_mask[p] = wb_mask[4 * p +: 4];
        for (int l = 0; l < 4; l++) wbq_data[p][l] = wb_data[128 * p + 32 * l +: 32];
      end

      // spine head
      if (spine_reset) begin
        clear_spine();
        free_flop = 16'hFFFF;
      end else begin
        int head_warp = queue.size() > 0 ? int'(queue[0][3:0]) : -1;
        head_move = head_warp >= 0 && !buf_valid[head_warp];

        iss_pipe[2] = iss_pipe[1];
        iss_pipe[1] = iss_pipe[0];
        iss_pipe[0] = (ir.valid && ir.last && !stall_q) ? ir : '0;

        if (!stall_q) begin
          if (extra.size() > 0) begin
            ir = extra.pop_front();
          end else begin
            chosen = select(warp_en, force_single);
            if (warp_en_pending || force_pending) begin
              // settle a configuration change by the warps that the dut released
              for (int choice = 1; choice < 4; choice++) begin
                bit       use_we = choice[0];
                bit       use_fs = choice[1];
                selection other;
                if ((use_we && !warp_en_pending) || (use_fs && !force_pending)) continue;
                other = select(use_we ? warp_en_next : warp_en, use_fs ? force_next : force_single);
                if (free_after(other, accept, dec_op[3:0]) != free_after(chosen, accept, dec_op[3:0]) &&
                    free_after(other, accept, dec_op[3:0]) == hint) begin
                  chosen = other;
                  if (use_we) commit_warp_en();
                  if (use_fs) commit_force();
                  break;
                end
              end
            end
            if (!chosen.any) ir = '0;
          end
        end

        // releases registered at the last edge, then the issue, whose pending bits win
        for (int i = 0; i < 2; i++)
          if (sbr_q_valid[i]) pending[sbr_q_warp[i]][sbr_q_reg[i]] = 0;
        if (chosen != null && chosen.any) issue(chosen);

        // queue head into its buffer, then the transfer
        if (head_move) begin
          bit [95:0] op = queue.pop_front();
          buf_valid[op[3:0]] = 1;
          buf_op[op[3:0]] = op;
          buf_age[op[3:0]] = edge_count;
        end
        if (accept) queue.push_back(dec_op);
        if (last_issue) begin
          free_flop[last_first] = 1;
          if (last_second >= 0) free_flop[last_second] = 1;
        end
        if (accept) free_flop[dec_op[3:0]] = 0;

        stall_q = dsp_stall;
        sbr_q_valid = sbr_valid;
        for (int i = 0; i < 2; i++) begin
          sbr_q_warp[i] = sbr_warp[4 * i +: 4];
          sbr_q_reg[i] = sbr_reg[5 * i +: 5];
        end
      end

      // reset pipeline, then the synchronizer
      slice_rst_n = rst_pipe2;
      rst_pipe2 = rst_pipe1;
      rst_pipe1 = sync2;
      if (!rst_n_level) begin
        sync1 = 0;
        sync2 = 0;
      end else begin
        sync2 = sync1;
        sync1 = 1;
      end
    endfunction
  endclass

  // Ring replies. All kinds but RING_EXACT depend on clk-side state at the time of the read.
  typedef enum int {RING_EXACT, RING_STATUS, RING_ISSUE_COUNT, RING_DUAL_COUNT, RING_COLLISION} ring_kind_e;

  typedef struct {
    ring_kind_e kind;
    bit [15:0]  value;
    int         slice;
    bit         ctrl_written;
    bit         warp_en_written;
    bit         snapshot;
    bit         clear;
  } ring_reply_t;

  // Ring registers as the host sees them
  class ring_model;
    bit        force_single;
    bit [15:0] warp_en;

    function new();
      reset();
    endfunction

    function void reset();
      force_single = 0;
      warp_en = 16'hFFFF;
    endfunction

    function ring_reply_t frame(bit [7:0] header, bit [15:0] data);
      ring_reply_t reply;
      int          node = header[6:3];
      int          rg = header[2:0];
      bit          write = header[7];
      reply = '{RING_EXACT, 16'h0, node - 1, 1'b0, 1'b0, 1'b0, 1'b0};

      // nodes above 8 and every write echo the data
      if (node > 8 || write) reply.value = data;
      if (node > 8) return reply;

      if (write) begin
        if (node == 0 && rg == 0) begin
          force_single = data[0];
          reply.ctrl_written = 1;
        end
        if (node == 0 && rg == 1) begin
          warp_en = data;
          reply.warp_en_written = 1;
        end
        reply.snapshot = node == 0 && rg == 3;
        reply.clear = node > 0 && rg == 1 && data[0];
        return reply;
      end

      if (node == 0) begin
        case (rg)
          0: reply.value = {15'b0, force_single};
          1: reply.value = warp_en;
          2: reply.kind = RING_STATUS;
          4: reply.kind = RING_ISSUE_COUNT;
          5: reply.kind = RING_DUAL_COUNT;
          default: reply.value = 0;
        endcase
      end else if (rg == 0) begin
        reply.kind = RING_COLLISION;
      end
      return reply;
    endfunction
  endclass

endpackage
