// Warp scheduler: buffers, scoreboard, age order, reuse-latch tags, select loop and issue register.
// Each warp holds one operation together with data worked out when it entered its buffer (source
// banks, duplicates) and latch-hit bits that are only ever cleared afterwards. Every cycle the two
// oldest ready warps are picked, their bank reads checked for fit, and the grants update the state
// and load the issue register, which drives the bundle to the slices. A multi-read operation then
// steps its further bundles out of the sequencer while selection waits.

module cavern_sched
  import cavern_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Queue head
  input  logic                              accept,
  input  logic [3:0]                        accept_warp,

  input  logic                              head_valid,
  input  logic [OP_BITS-1:0]                head_op,
  output logic                              head_pop,

  output logic [NUM_WARPS-1:0]              dec_free,

  input  logic [1:0]                        sbr_valid,
  input  logic [7:0]                        sbr_warp,
  input  logic [9:0]                        sbr_reg,
  input  logic                              dsp_stall,

  input  logic [NUM_WARPS-1:0]              warp_en,

  // Bundle
  output logic                              bnd_stall,
  output logic [NUM_BANKS-1:0]              bnd_rd_en,
  output logic [NUM_BANKS*ENTRY_BITS-1:0]   bnd_rd_addr,
  output logic [NUM_OPERANDS*SEL_BITS-1:0]  bnd_opd_sel,
  output logic [NUM_OPERANDS-1:0]           bnd_opd_ld,
  output logic [NUM_LATCHES-1:0]            bnd_lat_ld,

  output logic [1:0]                        iss_valid,
  output logic [7:0]                        iss_warp,
  output logic [2*OP_BITS-1:0]              iss_op,

  output logic [15:0]                       issue_count,
  output logic [15:0]                       dual_count
);

  localparam int W = NUM_WARPS;
  localparam int R = REUSE_PER_BANK;
  localparam int NL = NUM_LATCHES;

  // Data kept with a buffered operation
  typedef struct packed {
    logic [3:0][1:0] bank;
    logic            dup_b;
    logic            dup_c_a;
    logic            dup_c_b;
    logic            same_ab;
    logic            same_ac;
    logic            same_bc;
    logic [2:0]      kill;
  } info_t;

  // Per-warp summary for the pick and fit, taken through the grant muxes
  typedef struct packed {
    logic                 fits;
    logic [1:0]           last;
    logic [3:0]           readvec;
    logic [2:0]           need;
    logic [2:0][1:0]      rd_idx;
    logic [2:0][1:0]      ld_idx;
    logic [3:0][R-1:0]    hit;
    info_t                info;
  } summary_t;

  // Selected operation, expanded after the mux
  typedef struct packed {
    logic                 fits;
    logic [1:0]           last;
    logic [3:0]           readvec;
    logic [3:0][2:0]      addr0;
    logic [2:0]           en;
    logic [2:0]           need;
    logic [2:0][1:0]      rd_idx;
    logic [2:0][1:0]      ld_idx;
    logic [2:0][4:0]      sel;
    logic [2:0][2:0]      entry;
    logic [NL-1:0]        hit8;
    logic [2:0][NL-1:0]   mru;
    logic [NL-1:0]        inv;
    logic [3:0]           lm;
    logic [3:0][4:0]      lm_reg;
    logic [3:0][1:0]      lm_idx;
    logic [3:0]           lm_kill;
    logic                 dst_en;
    logic [4:0]           dst;
    logic [3:0]           warp;
  } view_t;

  typedef struct packed {
    logic [2:0]      flag;
    logic [2:0][4:0] src;
    logic [2:0]      en;
    logic [4:0]      dst;
    logic            dst_en;
    logic [3:0]      warp;
  } fields_t;

  function automatic fields_t decode(input logic [OP_C_REUSE:0] op);
    fields_t f;
    f.warp = op[OP_WARP_LO +: 4];
    f.dst_en = op[OP_DST_EN];
    f.dst = op[OP_DST_LO +: 5];
    f.en = {op[OP_C_EN], op[OP_B_EN], op[OP_A_EN]};
    f.src = {op[OP_C_LO +: 5], op[OP_B_LO +: 5], op[OP_A_LO +: 5]};
    f.flag = {op[OP_C_REUSE], op[OP_B_REUSE], op[OP_A_REUSE]} & f.en;
    return f;
  endfunction

  function automatic logic [1:0] bank_of(input logic [1:0] register, input logic [1:0] warp);
    return register + warp;
  endfunction

  function automatic logic [1:0] encode(input logic [R-1:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int k = 0; k < R; k++) begin
      if (onehot[k]) begin
        index |= 2'(k);
      end
    end
    return index;
  endfunction

  // Input registers
  logic       stall_q;
  (* keep *) logic hold0_q;
  (* keep *) logic hold1_q;
  logic [1:0] release_valid_q;
  logic [3:0] release_warp_q [2];
  logic [4:0] release_reg_q [2];

  // Warp buffers
  logic [W-1:0]       buf_valid;
  logic [OP_BITS-1:0] buf_op [W];
  info_t              buf_info [W];
  logic [R-1:0]       buf_hit [W][4];

  // Age order, older(i, j) for i < j held in age_q[i][j]
  logic [W-1:0] age_q [W];

  logic [W-1:0]  ready_q;
  logic [NUM_REGS-1:0] pending [W];

  // Reuse-latch tags and least-recently-used order
  logic [NL-1:0] tag_valid;
  logic [3:0]    tag_warp [NL];
  logic [4:0]    tag_reg [NL];
  logic [R-1:0]  lru_older [4][R];

  // Sequencer
  logic               busy_q;
  logic [1:0]         seq_step;
  logic [1:0]         seq_last;
  logic [2:0]         seq_en;
  logic [2:0]         seq_need;
  logic [2:0][1:0]    seq_bank;
  logic [2:0][2:0]    seq_entry;
  logic [2:0][1:0]    seq_rd_idx;
  logic [2:0][1:0]    seq_ld_idx;
  logic [NL-1:0]      seq_lat;
  logic [3:0][1:0]    seq_lat_idx;

  // Issue register
  logic [3:0]         ir_rd_en;
  logic [3:0][6:0]    ir_rd_addr;
  logic [5:0][4:0]    ir_sel;
  logic [5:0]         ir_ld;
  logic [NL-1:0]      ir_lat;
  logic [1:0]         ir_valid;
  logic [OP_BITS-1:0] ir_op [2];

  // Issue pipeline
  logic [1:0]         pipe_valid [3];
  logic [OP_BITS-1:0] pipe_op [3][2];

  function automatic logic older(input int i, input int j, input logic [W-1:0] age [W]);
    if (i < j) begin
      return age[i][j];
    end
    return ~age[j][i];
  endfunction

  // Head decode
  /* verilator lint_off UNUSEDSIGNAL */
  fields_t         head_fields;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]      head_warp;
  logic [2:0][4:0] head_src;
  logic [2:0]      head_en;
  logic            head_dst_en;
  logic [4:0]      head_dst;
  info_t           head_info;
  logic [R-1:0]    head_hit [4];
  logic [W-1:0]    enter;

  assign head_fields = decode(head_op[OP_C_REUSE:0]);
  assign head_warp = head_fields.warp;
  assign head_src = head_fields.src;
  assign head_en = head_fields.en;
  assign head_dst_en = head_fields.dst_en;
  assign head_dst = head_fields.dst;
  assign head_pop = head_valid & ~buf_valid[head_warp];

  always_comb begin
    enter = '0;
    enter[head_warp] = head_pop;

    for (int s = 0; s < 3; s++) begin
      head_info.bank[s] = bank_of(head_src[s][1:0], head_warp[1:0]);
      head_info.kill[s] = head_dst_en & (head_dst == head_src[s]);
    end
    head_info.bank[3] = bank_of(head_dst[1:0], head_warp[1:0]);
    head_info.dup_b = head_en[0] & head_en[1] & (head_src[0] == head_src[1]);
    head_info.dup_c_a = head_en[0] & head_en[2] & (head_src[0] == head_src[2]);
    head_info.dup_c_b = head_en[1] & head_en[2] & (head_src[1] == head_src[2]) & ~head_info.dup_c_a;
    head_info.same_ab = head_info.bank[0] == head_info.bank[1];
    head_info.same_ac = head_info.bank[0] == head_info.bank[2];
    head_info.same_bc = head_info.bank[1] == head_info.bank[2];
  end

  // Per-warp summary
  summary_t summary [W];

  always_comb begin
    for (int w = 0; w < W; w++) begin
      logic [2:0] en;
      logic [2:0] dup;
      logic [2:0] hit;
      info_t      info;

      info = buf_info[w];
      en = {buf_op[w][OP_C_EN], buf_op[w][OP_B_EN], buf_op[w][OP_A_EN]};
      dup = {info.dup_c_a | info.dup_c_b, info.dup_b, 1'b0};
      for (int s = 0; s < 3; s++) begin
        hit[s] = |buf_hit[w][s];
      end

      summary[w].info = info;
      summary[w].hit = {buf_hit[w][3], buf_hit[w][2], buf_hit[w][1], buf_hit[w][0]};
      summary[w].need = en & ~dup & ~hit;

      // Bundle index of each read, in order A, B, C within a bank
      summary[w].rd_idx[0] = 2'd0;
      summary[w].rd_idx[1] = {1'b0, summary[w].need[0] & info.same_ab};
      summary[w].rd_idx[2] = 2'(summary[w].need[0] & info.same_ac) + 2'(summary[w].need[1] & info.same_bc);
      summary[w].ld_idx[0] = 2'd0;
      summary[w].ld_idx[1] = summary[w].need[1] ? summary[w].rd_idx[1] : 2'd0;
      if (summary[w].need[2]) begin
        summary[w].ld_idx[2] = summary[w].rd_idx[2];
      end else if (info.dup_c_b) begin
        summary[w].ld_idx[2] = summary[w].ld_idx[1];
      end else begin
        summary[w].ld_idx[2] = 2'd0;
      end

      summary[w].fits = ~(summary[w].need[1] & summary[w].need[0] & info.same_ab)
                      & ~(summary[w].need[2] & ((summary[w].need[0] & info.same_ac) | (summary[w].need[1] & info.same_bc)));
      summary[w].last = (summary[w].need[2] & (summary[w].rd_idx[2] == 2'd2)) ? 2'd2 : {1'b0, ~summary[w].fits};

      summary[w].readvec = '0;
      for (int s = 0; s < 3; s++) begin
        if (summary[w].need[s]) begin
          summary[w].readvec[info.bank[s]] = 1'b1;
        end
      end
    end
  end

  function automatic view_t expand(input summary_t sum, input logic [OP_C_REUSE:0] op);
    view_t      v;
    fields_t    fields;
    /* verilator lint_off UNUSEDSIGNAL */
    info_t      info;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [2:0] hit;

    fields = decode(op);
    info = sum.info;
    v = '0;
    v.fits = sum.fits;
    v.last = sum.last;
    v.readvec = sum.readvec;
    v.need = sum.need;
    v.rd_idx = sum.rd_idx;
    v.ld_idx = sum.ld_idx;
    v.warp = fields.warp;
    v.dst_en = fields.dst_en;
    v.dst = fields.dst;
    v.en = fields.en;

    for (int s = 0; s < 3; s++) begin
      hit[s] = |sum.hit[s];
      v.entry[s] = fields.src[s][4:2];
      v.sel[s] = {encode(sum.hit[s]), hit[s], info.bank[s]};
    end

    // First read of each bank
    for (int b = 3; b >= 0; b--) begin
      for (int s = 2; s >= 0; s--) begin
        if (sum.need[s] && info.bank[s] == 2'(b)) begin
          v.addr0[b] = v.entry[s];
        end
      end
    end

    // Latches hit, marked or invalidated
    for (int s = 0; s < 3; s++) begin
      for (int k = 0; k < R; k++) begin
        v.hit8[R * info.bank[s] + k] |= sum.hit[s][k];
        v.mru[s][R * info.bank[s] + k] = fields.flag[s] & sum.hit[s][k];
      end
    end
    for (int k = 0; k < R; k++) begin
      v.inv[R * info.bank[3] + k] = fields.dst_en & sum.hit[3][k];
    end

    // First flagged miss of each bank
    for (int b = 3; b >= 0; b--) begin
      for (int s = 2; s >= 0; s--) begin
        if (fields.flag[s] && !hit[s] && info.bank[s] == 2'(b)) begin
          v.lm[b] = 1'b1;
          v.lm_reg[b] = fields.src[s];
          v.lm_idx[b] = sum.ld_idx[s];
          v.lm_kill[b] = info.kill[s];
        end
      end
    end
    return v;
  endfunction

  function automatic logic exactly_one(input logic [W-1:0] bits);
    logic seen;
    logic twice;
    seen = 1'b0;
    twice = 1'b0;
    for (int i = 0; i < W; i++) begin
      twice |= seen & bits[i];
      seen |= bits[i];
    end
    return seen & ~twice;
  endfunction

  // Two oldest ready warps
  logic [W-1:0] first;
  logic [W-1:0] second;

  always_comb begin
    for (int i = 0; i < W; i++) begin
      logic [W-1:0] ahead;
      ahead = '0;
      for (int j = 0; j < W; j++) begin
        if (j != i) begin
          ahead[j] = ready_q[j] & older(j, i, age_q);
        end
      end
      first[i] = ready_q[i] & ~|ahead;
      second[i] = ready_q[i] & exactly_one(ahead);
    end
  end

  view_t              first_view;
  /* verilator lint_off UNUSEDSIGNAL */
  view_t              second_view;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [OP_BITS-1:0] first_op;
  logic [OP_BITS-1:0] second_op;

  summary_t           first_summary;
  summary_t           second_summary;

  always_comb begin
    first_summary = '0;
    second_summary = '0;
    first_op = '0;
    second_op = '0;
    for (int w = 0; w < W; w++) begin
      if (first[w]) begin
        first_summary |= summary[w];
        first_op |= buf_op[w];
      end
      if (second[w]) begin
        second_summary |= summary[w];
        second_op |= buf_op[w];
      end
    end
  end

  assign first_view = expand(first_summary, first_op[OP_C_REUSE:0]);
  assign second_view = expand(second_summary, second_op[OP_C_REUSE:0]);

  // Fit and grants. Each grant ends in its own gate with a kept hold input, which the B0 change
  // to the second slot's hold relies on.
  logic any_first;
  logic any_second;
  logic pair_fits;
  (* keep *) logic raw_grant0;
  (* keep *) logic raw_grant1;
  (* keep *) logic grant0;
  (* keep *) logic grant1;

  assign any_first = |ready_q;
  assign any_second = |second;
  assign pair_fits = first_view.fits & second_view.fits & ~|(first_view.readvec & second_view.readvec);
  assign raw_grant0 = any_first;
  assign raw_grant1 = any_second & pair_fits & ~busy_q;

  assign grant0 = raw_grant0 & ~hold0_q;
  assign grant1 = raw_grant1 & ~hold1_q;

  // Latch update
  logic [NL-1:0]   latch_load;
  logic [NL-1:0]   latch_inv;
  logic [3:0]      load_warp [4];
  logic [4:0]      load_reg [4];
  logic [3:0][1:0] load_idx;
  logic [R-1:0]    lru_next [4][R];

  function automatic logic [R-1:0] lru_pick(input logic [R-1:0] candidate, input logic [R-1:0] order [R]);
    logic [R-1:0] pick;
    for (int i = 0; i < R; i++) begin
      pick[i] = candidate[i];
      for (int j = 0; j < R; j++) begin
        if (j != i && candidate[j] && order[j][i]) begin
          pick[i] = 1'b0;
        end
      end
    end
    return pick;
  endfunction

  // Both outcomes of the second grant are worked out before it arrives, which leaves one mux
  // after it on the way to the tags and hit bits.
  logic [NL-1:0] load_alone;
  logic [NL-1:0] load_pair;
  logic [NL-1:0] changed_alone;
  logic [NL-1:0] changed_pair;

  always_comb begin
    logic [NL-1:0] hit_pair;

    hit_pair = first_view.hit8 | second_view.hit8;

    for (int b = 0; b < 4; b++) begin
      logic kill;

      kill = first_view.lm[b] ? first_view.lm_kill[b] : second_view.lm_kill[b];
      load_alone[R * b +: R] = {R{grant0 & first_view.lm[b] & ~kill}}
                             & lru_pick(~first_view.hit8[R * b +: R], lru_older[b]);
      load_pair[R * b +: R] = {R{grant0 & (first_view.lm[b] | second_view.lm[b]) & ~kill}}
                            & lru_pick(~hit_pair[R * b +: R], lru_older[b]);

      load_warp[b] = first_view.lm[b] ? first_view.warp : second_view.warp;
      load_reg[b] = first_view.lm[b] ? first_view.lm_reg[b] : second_view.lm_reg[b];
      load_idx[b] = first_view.lm[b] ? first_view.lm_idx[b] : 2'd0;
    end

    changed_alone = load_alone | ({NL{grant0}} & first_view.inv);
    changed_pair = load_pair | ({NL{grant0}} & (first_view.inv | second_view.inv));

    latch_load = grant1 ? load_pair : load_alone;
    latch_inv = ({NL{grant0}} & first_view.inv) | ({NL{grant1}} & second_view.inv);
  end

  // Order marks go A, B, C of slot 0, then slot 1, and a load ends most recent
  always_comb begin
    logic [NL-1:0] marks [7];

    for (int s = 0; s < 3; s++) begin
      marks[s] = {NL{grant0}} & first_view.mru[s];
      marks[s + 3] = {NL{grant1}} & second_view.mru[s];
    end
    marks[6] = latch_load;

    for (int b = 0; b < 4; b++) begin
      lru_next[b] = lru_older[b];
      for (int m = 0; m < 7; m++) begin
        for (int k = 0; k < R; k++) begin
          if (marks[m][R * b + k]) begin
            for (int j = 0; j < R; j++) begin
              if (j != k) begin
                lru_next[b][k][j] = 1'b0;
                lru_next[b][j][k] = 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // Sequencer bundle
  logic [3:0]      seq_rd_en;
  logic [3:0][6:0] seq_rd_addr;
  logic [2:0]      seq_ld;
  logic [NL-1:0]   seq_lat_ld;

  always_comb begin
    seq_rd_en = '0;
    seq_rd_addr = ir_rd_addr;
    for (int s = 0; s < 3; s++) begin
      seq_ld[s] = seq_en[s] & (seq_ld_idx[s] == seq_step);
      if (seq_need[s] && seq_rd_idx[s] == seq_step) begin
        seq_rd_en[seq_bank[s]] = 1'b1;
        seq_rd_addr[seq_bank[s]] = {ir_op[0][OP_WARP_LO +: 4], seq_entry[s]};
      end
    end
    for (int b = 0; b < 4; b++) begin
      seq_lat_ld[R * b +: R] = seq_lat[R * b +: R] & {R{seq_lat_idx[b] == seq_step}};
    end
  end

  // Next-state of buffers and scoreboard
  logic [W-1:0]        issued;
  logic [W-1:0]        valid_next;
  logic [NUM_REGS-1:0] release_mask [W];
  logic [NUM_REGS-1:0] issue_mask [W];
  logic [1:0]          issue_dst_valid;
  logic [3:0]          issue_warp [2];
  logic [4:0]          issue_dst [2];
  logic                busy_next;

  assign issued = ({W{grant0}} & first) | ({W{grant1}} & second);
  assign valid_next = (buf_valid & ~issued) | enter;

  // The destinations of an issue reach the pending bits one edge late, and are ORed into every
  // read of the scoreboard until then. This keeps the grants off the 512 pending bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_dst_valid <= '0;
    end else begin
      issue_dst_valid <= {grant1 & second_view.dst_en, grant0 & first_view.dst_en};
    end
    issue_warp[0] <= first_view.warp;
    issue_warp[1] <= second_view.warp;
    issue_dst[0] <= first_view.dst;
    issue_dst[1] <= second_view.dst;
  end

  always_comb begin
    for (int w = 0; w < W; w++) begin
      release_mask[w] = '0;
      issue_mask[w] = '0;
      for (int p = 0; p < 2; p++) begin
        if (release_valid_q[p] && release_warp_q[p] == 4'(w)) begin
          release_mask[w][release_reg_q[p]] = 1'b1;
        end
        if (issue_dst_valid[p] && issue_warp[p] == 4'(w)) begin
          issue_mask[w][issue_dst[p]] = 1'b1;
        end
      end
    end
  end

  // Ready is registered one cycle ahead from next-state values. The issue itself is left out,
  // because it only sets pending bits of the issued warps, whose buffers are empty next cycle.
  logic [W-1:0] ready_next;

  always_comb begin
    for (int w = 0; w < W; w++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      fields_t     fields;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [NUM_REGS-1:0] row;
      logic        blocked;

      fields = decode(enter[w] ? head_op[OP_C_REUSE:0] : buf_op[w][OP_C_REUSE:0]);
      row = (pending[w] | issue_mask[w]) & ~release_mask[w];
      blocked = fields.dst_en & row[fields.dst];
      for (int s = 0; s < 3; s++) begin
        blocked |= fields.en[s] & row[fields.src[s]];
      end
      ready_next[w] = valid_next[w] & warp_en[w] & ~blocked;
    end
  end

  assign busy_next = busy_q ? (stall_q | (seq_step != seq_last)) : (grant0 & ~first_view.fits);

  // Control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
      hold0_q <= 1'b0;
      hold1_q <= 1'b0;
      release_valid_q <= '0;
      buf_valid <= '0;
      ready_q <= '0;
      dec_free <= '1;
      tag_valid <= '0;
      busy_q <= 1'b0;
      for (int w = 0; w < W; w++) begin
        pending[w] <= '0;
      end
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < R; i++) begin
          for (int j = 0; j < R; j++) begin
            lru_older[b][i][j] <= i < j;
          end
        end
      end
    end else begin
      stall_q <= dsp_stall;
      hold0_q <= dsp_stall | busy_next;
      hold1_q <= dsp_stall;
      release_valid_q <= sbr_valid;
      buf_valid <= valid_next;
      ready_q <= ready_next;
      busy_q <= busy_next;
      lru_older <= lru_next;

      for (int w = 0; w < W; w++) begin
        pending[w] <= (pending[w] | issue_mask[w]) & ~release_mask[w];
        if (accept && accept_warp == 4'(w)) begin
          dec_free[w] <= 1'b0;
        end else if (issued[w]) begin
          dec_free[w] <= 1'b1;
        end
      end

      // A newer load replaces the tag, which also wins over another warp's invalidation
      for (int x = 0; x < NL; x++) begin
        if (latch_load[x]) begin
          tag_valid[x] <= 1'b1;
        end else if (latch_inv[x]) begin
          tag_valid[x] <= 1'b0;
        end
      end
    end
  end

  // Release ports and latch tags
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      release_warp_q[p] <= sbr_warp[4 * p +: 4];
      release_reg_q[p] <= sbr_reg[5 * p +: 5];
    end
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < R; k++) begin
        if (latch_load[R * b + k]) begin
          tag_warp[R * b + k] <= load_warp[b];
          tag_reg[R * b + k] <= load_reg[b];
        end
      end
    end
  end

  // Hits of the entering operation against the tags as they stand
  always_comb begin
    logic [4:0] target [4];

    for (int s = 0; s < 3; s++) begin
      target[s] = head_src[s];
    end
    target[3] = head_dst;

    for (int s = 0; s < 4; s++) begin
      logic enabled;
      enabled = (s == 3) ? head_dst_en : head_en[s];
      head_hit[s] = '0;
      for (int b = 0; b < 4; b++) begin
        for (int k = 0; k < R; k++) begin
          if (enabled && tag_valid[R * b + k] && tag_warp[R * b + k] == head_warp && tag_reg[R * b + k] == target[s]) begin
            head_hit[s][k] = 1'b1;
          end
        end
      end
    end
  end

  // Buffer contents and age
  always_ff @(posedge clk) begin
    for (int w = 0; w < W; w++) begin
      for (int s = 0; s < 4; s++) begin
        logic [1:0]   bank;
        logic [R-1:0] kept;
        bank = enter[w] ? head_info.bank[s] : buf_info[w].bank[s];
        kept = grant1 ? ~changed_pair[R * bank +: R] : ~changed_alone[R * bank +: R];
        buf_hit[w][s] <= (enter[w] ? head_hit[s] : buf_hit[w][s]) & kept;
      end

      if (enter[w]) begin
        for (int j = 0; j < W; j++) begin
          if (j < w) begin
            age_q[j][w] <= 1'b1;
          end else if (j > w) begin
            age_q[w][j] <= 1'b0;
          end
        end
      end
    end
  end

  // Each buffer is clocked only when its warp enters
  for (genvar w = 0; w < W; w++) begin : g_buffer
    logic               buffer_clk;
    logic [OP_BITS-1:0] op_q;
    info_t              info_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enter[w]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      op_q <= head_op;
      info_q <= head_info;
    end

    assign buf_op[w] = op_q;
    assign buf_info[w] = info_q;
  end

  // Issue register and sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ir_rd_en <= '0;
      ir_ld <= '0;
      ir_lat <= '0;
      ir_valid <= '0;
    end else if (!stall_q) begin
      if (busy_q) begin
        ir_rd_en <= seq_rd_en;
        ir_ld <= {3'b000, seq_ld};
        ir_lat <= seq_lat_ld;
        ir_valid <= {1'b0, seq_step == seq_last};
      end else if (grant0) begin
        ir_rd_en <= first_view.readvec | ({4{grant1}} & second_view.readvec);
        for (int s = 0; s < 3; s++) begin
          ir_ld[s] <= first_view.en[s] & (first_view.ld_idx[s] == 2'd0);
          ir_ld[s + 3] <= grant1 & second_view.en[s];
        end
        for (int b = 0; b < 4; b++) begin
          ir_lat[R * b +: R] <= latch_load[R * b +: R] & {R{load_idx[b] == 2'd0}};
        end
        ir_valid <= {grant1, first_view.fits};
      end else begin
        ir_rd_en <= '0;
        ir_ld <= '0;
        ir_lat <= '0;
        ir_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall_q) begin
      if (busy_q) begin
        ir_rd_addr <= seq_rd_addr;
        seq_step <= seq_step + 2'd1;
      end else if (grant0) begin
        for (int b = 0; b < 4; b++) begin
          ir_rd_addr[b] <= first_view.readvec[b] ? {first_view.warp, first_view.addr0[b]}
                                                 : {second_view.warp, second_view.addr0[b]};
        end
        for (int s = 0; s < 3; s++) begin
          ir_sel[s] <= first_view.sel[s];
          ir_sel[s + 3] <= second_view.sel[s];
        end
        ir_op[0] <= first_op;
        ir_op[1] <= second_op;

        seq_step <= 2'd1;
        seq_last <= first_view.last;
        seq_en <= first_view.en;
        seq_need <= first_view.need;
        seq_entry <= first_view.entry;
        seq_rd_idx <= first_view.rd_idx;
        seq_ld_idx <= first_view.ld_idx;
        seq_lat <= latch_load;
        seq_lat_idx <= load_idx;
        for (int s = 0; s < 3; s++) begin
          seq_bank[s] <= first_view.sel[s][1:0];
        end
      end
    end
  end

  // Issue pipeline to the slice edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid[0] <= '0;
      pipe_valid[1] <= '0;
      pipe_valid[2] <= '0;
    end else begin
      pipe_valid[0] <= ir_valid & {2{~stall_q}};
      pipe_valid[1] <= pipe_valid[0];
      pipe_valid[2] <= pipe_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    pipe_op[0] <= ir_op;
    pipe_op[1] <= pipe_op[0];
    pipe_op[2] <= pipe_op[1];
  end

  assign bnd_stall = stall_q;
  assign bnd_rd_en = ir_rd_en;
  assign bnd_opd_ld = ir_ld;
  assign bnd_lat_ld = ir_lat;
  assign iss_valid = pipe_valid[2];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bnd_rd_addr[ENTRY_BITS * b +: ENTRY_BITS] = ir_rd_addr[b];
    end
    for (int j = 0; j < NUM_OPERANDS; j++) begin
      bnd_opd_sel[SEL_BITS * j +: SEL_BITS] = ir_sel[j];
    end
    for (int k = 0; k < 2; k++) begin
      iss_op[OP_BITS * k +: OP_BITS] = pipe_op[2][k];
      iss_warp[4 * k +: 4] = pipe_op[2][k][OP_WARP_LO +: 4];
    end
  end

  // Issue counters, one cycle behind the grants to keep the adders off the select loop
  logic [1:0] counted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= '0;
      issue_count <= '0;
      dual_count <= '0;
    end else begin
      counted <= {grant1, grant0};
      issue_count <= issue_count + 16'(counted[0]) + 16'(counted[1]);
      dual_count <= dual_count + 16'(counted[1]);
    end
  end

endmodule
