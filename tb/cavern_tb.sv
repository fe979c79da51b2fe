// Self-checking testbench of cavern against the cycle model in cavern_ref_pkg
module cavern_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import cavern_pkg::*;
  import cavern_ref_pkg::*;

  // ports
  logic          clk = 0;
  logic          rst_n = 0;
  logic          ring_clk = 0;
  logic          ring_rst_n = 0;
  logic          dec_valid = 0;
  wire           dec_ready;
  logic [95:0]   dec_op = '0;
  wire  [15:0]   dec_free;
  logic [1:0]    sbr_valid = '0;
  logic [7:0]    sbr_warp = '0;
  logic [9:0]    sbr_reg = '0;
  logic          dsp_stall = 0;
  wire  [1:0]    iss_valid;
  wire  [7:0]    iss_warp;
  wire  [191:0]  iss_op;
  logic [15:0]   wb_valid = '0;
  logic [63:0]   wb_warp = '0;
  logic [79:0]   wb_reg = '0;
  logic [63:0]   wb_mask = '0;
  logic [2047:0] wb_data = '0;
  wire  [6143:0] opd_data;
  logic [7:0]    ring_in = '0;
  logic          ring_in_valid = 0;
  wire  [7:0]    ring_out;
  wire           ring_out_valid;
  logic          scan_en = 0;
  logic [28:0]   scan_in = '0;
  wire  [28:0]   scan_out;

  cavern dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_op         (dec_op),
    .dec_free       (dec_free),
    .sbr_valid      (sbr_valid),
    .sbr_warp       (sbr_warp),
    .sbr_reg        (sbr_reg),
    .dsp_stall      (dsp_stall),
    .iss_valid      (iss_valid),
    .iss_warp       (iss_warp),
    .iss_op         (iss_op),
    .wb_valid       (wb_valid),
    .wb_warp        (wb_warp),
    .wb_reg         (wb_reg),
    .wb_mask        (wb_mask),
    .wb_data        (wb_data),
    .opd_data       (opd_data),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  real    period_ns = 1.111;
  real    ring_period_ns = 10.0;
  string  test_name = "workload";
  int     seed = 1;
  bit     b0 = 0;

  // Deliberate environment faults, off in every listed run. They show that the checks below fire.
  //   pre_reset_work     the execution pipes keep their work over a core reset and finish it afterwards
  //   decoder_late_free  the decoder reads dec_free of the last cycle but ignores its own transfer
  string  fault = "";

  cavern_model m;

  // random numbers, the same in every simulator
  bit [31:0] rng_state = 32'h1234_5678;

  function automatic bit [31:0] rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (rnd() % 100) < percent;
  endfunction

  // errors
  int     errors = 0;
  longint cyc = 0;
  bit     checking = 0;

  // Stop at 40 errors to keep failing runs short. $finish lets the current time step complete,
  // so later errors in the same step are counted but not printed.
  function automatic void fail(string what);
    errors++;
    if (errors > 40) return;
    $display("ERROR cycle %0d t=%0.3fns %s", cyc, $realtime, what);
    if (errors == 40) begin
      $display("stopped after 40 errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void mismatch(string port, string expected, string seen);
    fail($sformatf("port %s expected %s seen %s", port, expected, seen));
  endfunction

  // clocks
  initial begin
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // ---------------------------------------------------------------------------------------------
  // Traffic knobs
  bit        traffic = 0;
  bit [15:0] traffic_warps = 16'hFFFF;
  int        send_pct = 70;
  int        src_pct = 80;
  int        dst_pct = 80;
  int        reuse_pct = 25;
  int        hot_pct = 50;
  int        hot_size = 6;
  int        multi_pct = -1;
  int        wb_lat_min = 2;
  int        wb_lat_max = 20;
  int        long_warp = -1;
  int        long_lat = 300;
  int        rel_delay_max = 2;
  int        stall_pct = 0;
  int        stall_len_max = 4;
  int        full_mask_pct = 85;
  bit        engine_on = 1;

  typedef struct {
    bit [95:0] op;
    bit        force_send;
  } dir_op_t;
  dir_op_t dir_ops[$];

  typedef struct {
    longint   due;
    bit [3:0] warp;
    bit [4:0] rg;
    int       epoch;
  } job_t;
  job_t wb_jobs[$];
  job_t rel_jobs[$];

  typedef struct {
    longint   at;
    int       port;
    bit [7:0] slices;
    bit [3:0] warp;
    bit [4:0] rg;
    bit [3:0] mask;
    bit       fixed;
    bit [127:0] data;
  } dir_wb_t;
  dir_wb_t dir_wbs[$];

  typedef struct {
    longint   at;
    int       port;
    bit [3:0] warp;
    bit [4:0] rg;
  } dir_rel_t;
  dir_rel_t dir_rels[$];

  bit        stall_at[longint];
  int        stall_left = 0;
  bit        stall_hold = 0;
  bit        offer_held = 0;
  bit        req_rst_low = 0;
  bit        req_rst_high = 0;
  bit        rst_pulse = 0;
  longint    rst_fall_cycle = -1;
  longint    rst_rise_cycle = -1;
  real       core_rst_change_time = 0;
  longint    unforced_sends = 0;
  longint    forced_sends = 0;

  // Core resets seen so far. Each writeback and release of the pipe model carries the count of the
  // operation that it belongs to, or -1 when it belongs to none.
  int        core_epoch = 0;
  int        wb_owner[16];
  int        rel_owner[2];
  bit        hold_work = 0;

  // decoder's registered view: dec_free of the last cycle, and whether an offer is forced
  bit [15:0] free_seen = '1;
  bit        offer_forced = 0;
  bit        forced_ops[bit [95:0]];

  // core reset aimed at the grant of a three-read operation
  bit        aim_armed = 0;
  int        aim_delay = 0;
  int        aim_low = 0;
  bit        aim_stall = 0;
  longint    aim_fall = -1;
  longint    aim_rise = -1;

  // history for the checks that look back
  logic [6143:0] opd_prev;
  bit          stall_hist[longint];
  longint      quiet_until = 0;

  // operand values expected at issue, checked against opd_data
  typedef struct {
    bit [95:0] op;
    int        source;
    bit [31:0] value[32];
    bit        known[32];
    string     what;
  } operand_check_t;
  operand_check_t operand_checks[$];

  // transfers and issues of one watched warp, and dec_free as it showed in each cycle
  int          watch_warp = -1;
  longint      watch_transfers[$];
  longint      watch_issues[$];
  bit          watch_free[longint];
  longint      ready_low_cycles = 0;
  int unsigned stale_seen = 0;

  // figure and event counters
  longint    eligible_seen = 0;
  longint    eligible_dual = 0;
  longint    dut_dual_cycles = 0;
  longint    issued_ops_seen = 0;
  longint    operand_words = 0;

  // operand ports seen reading each reuse latch, as bits 5:0
  bit [5:0]  latch_ports[4][R];

  // Cycles in which a stalled bundle loads a reuse latch. Built with LATCH_GATE_PROBE, the bench also
  // compares the enables of every slice's latch clock gates, read inside the design by the probe, with
  // the model in every cycle.
  longint    stalled_load_cycles = 0;
`ifdef LATCH_GATE_PROBE
  wire [NUM_SLICES*NUM_LATCHES-1:0] latch_gate_enable;
  longint    gate_checks = 0;

  cavern_latch_probe u_latch_probe (
    .enable (latch_gate_enable)
  );
`endif

  typedef struct {
    longint    cycle;
    bit [1:0]  valid;
    bit [3:0]  warp0;
    bit [3:0]  warp1;
  } iss_event_t;
  iss_event_t iss_log[$];
  bit         log_issues = 0;

  // ring configuration windows, settled in the clk loop
  real    warp_commit_at = 0;
  real    force_commit_at = 0;
  real    force_reply_end = 0;
  bit     warp_window = 0;
  bit     force_window = 0;

  // counter history for the snapshot checks
  typedef struct {
    real         t;
    int unsigned issue;
    int unsigned dual;
  } count_t;
  count_t      count_hist[$];
  real         coll_change_time[8];

  // ---------------------------------------------------------------------------------------------
  // Operation helpers
  function automatic int reg_in_bank(int warp, int bank, int k);
    return ((bank - warp) & 3) + 4 * k;
  endfunction

  function automatic bit [95:0] make_op(int warp, bit dst_en, int dst, int a, int b, int c,
                                        bit ra = 0, bit rb = 0, bit rc = 0);
    bit [95:0] op;
    op[95:64] = rnd();
    op[63:32] = rnd();
    op[31] = rnd() % 2;
    op[3:0] = 4'(warp);
    op[4] = dst_en;
    op[9:5] = 5'(dst);
    op[10] = a >= 0;
    op[15:11] = a >= 0 ? 5'(a) : 5'(rnd());
    op[16] = ra;
    op[17] = b >= 0;
    op[22:18] = b >= 0 ? 5'(b) : 5'(rnd());
    op[23] = rb;
    op[24] = c >= 0;
    op[29:25] = c >= 0 ? 5'(c) : 5'(rnd());
    op[30] = rc;
    if (!dst_en) op[9:5] = 5'(rnd());
    return op;
  endfunction

  function automatic int pick_reg(int warp);
    if (chance(hot_pct)) return (warp * 7 + rand_range(0, hot_size - 1) * 5) % 32;
    return rand_range(0, 31);
  endfunction

  function automatic bit [95:0] random_op(int warp);
    int src[3];
    bit flag[3];
    int dst = pick_reg(warp);
    bit want_multi = multi_pct >= 0 && chance(multi_pct);
    int bank = rand_range(0, 3);
    for (int s = 0; s < 3; s++) begin
      src[s] = chance(src_pct) ? pick_reg(warp) : -1;
      flag[s] = chance(reuse_pct);
      if (want_multi && s < 2 + int'(chance(50))) src[s] = reg_in_bank(warp, bank, rand_range(0, 7));
      if (src[s] < 0 && chance(40)) flag[s] = 1;
    end
    return make_op(warp, chance(dst_pct), dst, src[0], src[1], src[2], flag[0], flag[1], flag[2]);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Output check of the current cycle
  function automatic void check_outputs();
    bit [1:0] valid = m.out_iss_valid();
    bundle_t  bnd = m.out_iss();
    if (dec_ready !== m.out_dec_ready())
      mismatch("dec_ready", $sformatf("%b", m.out_dec_ready()), $sformatf("%b", dec_ready));
    if (dec_free !== m.out_dec_free())
      mismatch("dec_free", $sformatf("%h", m.out_dec_free()), $sformatf("%h", dec_free));
    if (iss_valid !== valid)
      mismatch("iss_valid", $sformatf("%b (warps %0d %0d)", valid, bnd.warp0, bnd.warp1),
               $sformatf("%b", iss_valid));
    if (valid[0] && iss_warp[3:0] !== bnd.warp0)
      mismatch("iss_warp[3:0]", $sformatf("%0d", bnd.warp0), $sformatf("%0d", iss_warp[3:0]));
    if (valid[0] && iss_op[95:0] !== bnd.op0)
      mismatch("iss_op[95:0]", $sformatf("%h", bnd.op0), $sformatf("%h", iss_op[95:0]));
    if (valid[1] && iss_warp[7:4] !== bnd.warp1)
      mismatch("iss_warp[7:4]", $sformatf("%0d", bnd.warp1), $sformatf("%0d", iss_warp[7:4]));
    if (valid[1] && iss_op[191:96] !== bnd.op1)
      mismatch("iss_op[191:96]", $sformatf("%h", bnd.op1), $sformatf("%h", iss_op[191:96]));
    if (valid != 0)
      for (int j = 0; j < 6; j++)
        for (int g = 0; g < 32; g++) operand_words += m.opd_known[j][g];
    for (int s = 0; s < 8; s++)
      for (int j = 0; j < 6; j++)
        for (int l = 0; l < 4; l++)
          if (m.opd_known[j][4 * s + l] && opd_data[768 * s + 128 * j + 32 * l +: 32] !== m.opd[j][4 * s + l])
            mismatch($sformatf("opd_data slice %0d operand %0d lane %0d", s, j, l),
                     $sformatf("%h", m.opd[j][4 * s + l]),
                     $sformatf("%h", opd_data[768 * s + 128 * j + 32 * l +: 32]));
  endfunction

`ifdef LATCH_GATE_PROBE
  function automatic void check_latch_gates();
    bit [NUM_LATCHES-1:0] expected = m.latch_gate_enables();
    for (int s = 0; s < NUM_SLICES; s++)
      if (latch_gate_enable[NUM_LATCHES * s +: NUM_LATCHES] !== expected)
        mismatch($sformatf("latch gate enables of slice %0d%s", s, m.stalled_latch_load() ? ", stalled bundle" : ""),
                 $sformatf("%b", expected), $sformatf("%b", latch_gate_enable[NUM_LATCHES * s +: NUM_LATCHES]));
    gate_checks++;
  endfunction
`endif

  // No operand may leave four or more cycles after a stall cycle
  function automatic void check_stall_rule();
    if (cyc < quiet_until) return;
    if (stall_hist.exists(cyc - 4) && stall_hist[cyc - 4]) begin
      if (iss_valid !== 2'b00) fail($sformatf("iss_valid %b four cycles after a stall cycle", iss_valid));
      if (opd_data !== opd_prev) fail("opd_data changed four cycles after a stall cycle");
    end
  endfunction

  // per-cycle account of the model, from +trace=CYCLE
  longint trace_from = -1;

  function automatic void trace_line();
    bit [15:0] buffered = 0;
    bit [15:0] ready = 0;
    string     tags = "";
    for (int w = 0; w < 16; w++) begin
      buffered[w] = m.buf_valid[w];
      ready[w] = m.is_ready(w, m.warp_en);
    end
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < R; k++)
        tags = {tags, m.tag_valid[b][k] ? $sformatf(" %0d:%0d.%0d", b, m.tag_warp[b][k], m.tag_reg[b][k]) : " -",
                k == m.lru[b][0] ? "L" : ""};
    if (m.last_issue) begin
      string ages = "";
      for (int w = 0; w < 16; w++) if (m.buf_valid[w]) ages = {ages, $sformatf(" %0d@%0d", w, m.buf_age[w])};
      $display("trace %0d pick2=%0d op1 %h op2 %h ages%s", cyc, m.last_pick2, m.buf_op[m.last_first][31:0],
               m.last_pick2 >= 0 ? m.buf_op[m.last_pick2][31:0] : 32'h0, ages);
    end
    $display("trace %0d edge in: dv=%b op=%h acc=%b stall=%b sbr=%b %h/%h | issue=%b first=%0d second=%0d dual=%b multi=%b | buf=%h ready=%h q=%0d stall_q=%b | free m=%h dut=%h | iss m=%b dut=%b | tags%s",
             cyc, dec_valid, dec_op[31:0], m.last_accept, dsp_stall, sbr_valid, sbr_warp, sbr_reg, m.last_issue,
             m.last_first, m.last_second, m.last_dual, m.last_multi, buffered, ready, m.queue.size(), m.stall_q,
             m.out_dec_free(), dec_free, m.out_iss_valid(), iss_valid, tags);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Input generation for the current cycle
  // Warps for which the decoder may present a new operation in this cycle. It must choose before
  // dec_free settles, so it works from the bits of the last cycle and leaves out a warp that it
  // transferred in that cycle.
  function automatic bit [15:0] decoder_allowed();
    bit [15:0] allowed = free_seen;
    if (m.last_accept && fault != "decoder_late_free") allowed[dec_op[3:0]] = 0;
    return allowed;
  endfunction

  function automatic void drive_decoder(bit [15:0] allowed);
    int waiting = -1;
    if (offer_held && !m.last_accept && dec_valid) return;
    offer_held = 0;
    offer_forced = 0;
    dec_valid = 0;
    if (dir_ops.size() > 0) begin
      waiting = dir_ops[0].op[3:0];
      if (dir_ops[0].force_send || allowed[waiting]) begin
        dec_op = dir_ops[0].op;
        dec_valid = 1;
        offer_forced = dir_ops[0].force_send;
        void'(dir_ops.pop_front());
      end
    end

    // other warps go on streaming while a directed operation waits
    if (!dec_valid && traffic && chance(send_pct)) begin
      int choices[$];
      for (int w = 0; w < 16; w++)
        if (traffic_warps[w] && allowed[w] && w != waiting) choices.push_back(w);
      if (choices.size() > 0) begin
        dec_op = random_op(choices[rand_range(0, choices.size() - 1)]);
        dec_valid = 1;
      end
    end
    if (dec_valid) begin
      offer_held = 1;
      if (offer_forced) forced_sends++;
      else unforced_sends++;
    end else begin
      dec_op = {rnd(), rnd(), rnd()};
    end
  endfunction

  function automatic void put_wb(int port, bit [7:0] slices, bit [3:0] warp, bit [4:0] rg, bit mask_full,
                                 bit [3:0] mask_fixed, int owner = -1);
    for (int s = 0; s < 8; s++) begin
      int i = 2 * s + port;
      if (!slices[s]) continue;
      wb_valid[i] = 1;
      wb_owner[i] = owner;
      wb_warp[4 * i +: 4] = warp;
      wb_reg[5 * i +: 5] = rg;
      if (mask_full) wb_mask[4 * i +: 4] = chance(full_mask_pct) ? 4'hF : 4'(rnd());
      else wb_mask[4 * i +: 4] = mask_fixed;
      for (int l = 0; l < 4; l++) wb_data[128 * i + 32 * l +: 32] = rnd();
    end
  endfunction

  function automatic void drive_writebacks();
    bit used[2];
    int first_bank = -1;
    wb_valid = '0;
    foreach (wb_owner[i]) wb_owner[i] = -1;
    for (int i = 0; i < 16; i++) begin
      wb_warp[4 * i +: 4] = 4'(rnd());
      wb_reg[5 * i +: 5] = 5'(rnd());
      wb_mask[4 * i +: 4] = 4'(rnd());
    end
    used[0] = 0;
    used[1] = 0;
    for (int i = 0; i < dir_wbs.size(); i++)
      if (dir_wbs[i].at == cyc) begin
        put_wb(dir_wbs[i].port, dir_wbs[i].slices, dir_wbs[i].warp, dir_wbs[i].rg, 0, dir_wbs[i].mask);
        if (dir_wbs[i].fixed)
          for (int s = 0; s < 8; s++)
            if (dir_wbs[i].slices[s]) wb_data[128 * (2 * s + dir_wbs[i].port) +: 128] = dir_wbs[i].data;
        used[dir_wbs[i].port] = 1;
      end
    while (dir_wbs.size() > 0 && dir_wbs[0].at <= cyc) void'(dir_wbs.pop_front());
    if (!engine_on || hold_work || used[0] || used[1]) return;
    for (int port = 0; port < 2; port++)
      for (int i = 0; i < wb_jobs.size(); i++)
        if (wb_jobs[i].due <= cyc && cavern_model::bank_of(wb_jobs[i].warp, wb_jobs[i].rg) != first_bank) begin
          job_t rel;
          first_bank = cavern_model::bank_of(wb_jobs[i].warp, wb_jobs[i].rg);
          put_wb(port, 8'hFF, wb_jobs[i].warp, wb_jobs[i].rg, 1, 4'h0, wb_jobs[i].epoch);
          rel.due = cyc + rand_range(0, rel_delay_max);
          rel.warp = wb_jobs[i].warp;
          rel.rg = wb_jobs[i].rg;
          rel.epoch = wb_jobs[i].epoch;
          rel_jobs.push_back(rel);
          wb_jobs.delete(i);
          break;
        end
  endfunction

  function automatic void drive_releases();
    int port = 0;
    sbr_valid = '0;
    sbr_warp = 8'(rnd());
    sbr_reg = 10'(rnd());
    rel_owner = '{-1, -1};
    for (int i = 0; i < dir_rels.size(); i++)
      if (dir_rels[i].at == cyc) begin
        sbr_valid[dir_rels[i].port] = 1;
        sbr_warp[4 * dir_rels[i].port +: 4] = dir_rels[i].warp;
        sbr_reg[5 * dir_rels[i].port +: 5] = dir_rels[i].rg;
      end
    while (dir_rels.size() > 0 && dir_rels[0].at <= cyc) void'(dir_rels.pop_front());
    if (sbr_valid != 0 || hold_work) return;
    for (int i = 0; i < rel_jobs.size() && port < 2; i++)
      if (rel_jobs[i].due <= cyc) begin
        sbr_valid[port] = 1;
        sbr_warp[4 * port +: 4] = rel_jobs[i].warp;
        sbr_reg[5 * port +: 5] = rel_jobs[i].rg;
        rel_owner[port] = rel_jobs[i].epoch;
        rel_jobs.delete(i);
        i--;
        port++;
      end
    // both ports naming one register now and then
    if (sbr_valid == 2'b01 && chance(10)) begin
      sbr_valid[1] = 1;
      sbr_warp[7:4] = sbr_warp[3:0];
      sbr_reg[9:5] = sbr_reg[4:0];
      rel_owner[1] = rel_owner[0];
    end

    // A release of a register that is not pending, for a warp with nothing queued or buffered, so that
    // no issue can set the same bit at the edge where the release acts.
    if (sbr_valid == 2'b00 && traffic && chance(3)) begin
      int        w = rand_range(0, 15);
      int        r = rand_range(0, 31);
      bit [15:0] free = m.out_dec_free();
      if (free[w] && !m.pending[w][r] && !(dec_valid && dec_op[3:0] == 4'(w))) begin
        sbr_valid[0] = 1;
        sbr_warp[3:0] = 4'(w);
        sbr_reg[4:0] = 5'(r);
      end
    end
  endfunction

  function automatic void drive_stall();
    bit value = 0;
    if (stall_left > 0) begin
      value = 1;
      stall_left--;
    end else if (stall_pct > 0 && chance(stall_pct)) begin
      value = 1;
      stall_left = rand_range(0, stall_len_max - 1);
    end
    if (stall_at.exists(cyc)) begin
      value = 1;
      stall_at.delete(cyc);
    end
    if (stall_hold) value = 1;
    dsp_stall = value;
    stall_hist[cyc] = value && rst_n && m.sync2;
    if (stall_hist.exists(cyc - 8)) stall_hist.delete(cyc - 8);
  endfunction

  // writebacks for operations whose operands leave in this cycle
  function automatic void schedule_writebacks();
    bit [1:0] valid = m.out_iss_valid();
    bundle_t  bnd = m.out_iss();
    for (int k = 0; k < 2; k++) begin
      bit [95:0] op = k ? bnd.op1 : bnd.op0;
      job_t      job;
      if (!valid[k]) continue;
      issued_ops_seen++;
      if (!op[4]) continue;
      job.warp = op[3:0];
      job.rg = op[9:5];
      job.epoch = core_epoch;
      job.due = cyc + ((int'(op[3:0]) == long_warp) ? long_lat : rand_range(wb_lat_min, wb_lat_max));
      wb_jobs.push_back(job);
    end
  endfunction

  // the scheduler is free and its first pick at the coming edge reads one bank three times
  function automatic bit multi_grant_due();
    selection sel;
    if (!rst_n || !m.sync2 || m.stall_q || m.extra.size() > 0) return 0;
    sel = m.select(m.warp_en, m.force_single);
    return sel.any && sel.multi && sel.v0.max_reads == 3;
  endfunction

  // Forced operations in the queue, and the queue head, which must never wait for a full buffer
  // while the decoder keeps to its rule
  function automatic void track_queue();
    bit [95:0] gone[$];
    if (m.last_accept && offer_forced) forced_ops[dec_op] = 1;
    foreach (forced_ops[op]) begin
      bit queued = 0;
      foreach (m.queue[i]) if (m.queue[i] == op) queued = 1;
      if (!queued) gone.push_back(op);
    end
    foreach (gone[i]) forced_ops.delete(gone[i]);
    if (checking && m.queue.size() > 0 && m.buf_valid[m.queue[0][3:0]] && !forced_ops.exists(m.queue[0]))
      fail($sformatf("queue head for warp %0d waits for a full buffer", m.queue[0][3:0]));
    if (checking && m.sync2 && dec_ready !== 1'b1) ready_low_cycles++;
  endfunction

  function automatic void watch_cycle();
    if (watch_warp < 0) return;
    if (m.last_accept && dec_op[3:0] == 4'(watch_warp)) watch_transfers.push_back(cyc - 1);
    if (m.last_issue && (m.last_first == watch_warp || m.last_second == watch_warp)) watch_issues.push_back(cyc - 1);
    watch_free[cyc] = dec_free[watch_warp];
  endfunction

  function automatic void expect_operand(bit [95:0] op, int source, string what);
    operand_check_t c;
    bit [3:0] w = op[3:0];
    bit [4:0] r = op[11 + 7 * source +: 5];
    int       b = cavern_model::bank_of(w, r);
    bit [6:0] e = cavern_model::entry_of(w, r);
    c.op = op;
    c.source = source;
    c.what = what;
    for (int g = 0; g < 32; g++) begin
      c.value[g] = m.rf[b][e][g];
      c.known[g] = m.rf_known[b][e][g];
    end
    operand_checks.push_back(c);
  endfunction

  function automatic void check_expected_operands();
    for (int k = 0; k < 2; k++) begin
      if (iss_valid[k] !== 1'b1) continue;
      for (int i = 0; i < operand_checks.size(); i++) begin
        operand_check_t c = operand_checks[i];
        int j = 3 * k + c.source;
        if (iss_op[96 * k +: 96] !== c.op) continue;
        for (int g = 0; g < 32; g++)
          if (c.known[g] && opd_data[768 * (g / 4) + 128 * j + 32 * (g % 4) +: 32] !== c.value[g]) begin
            mismatch($sformatf("opd_data operand %0d lane %0d (%s)", j, g, c.what), $sformatf("%h", c.value[g]),
                     $sformatf("%h", opd_data[768 * (g / 4) + 128 * j + 32 * (g % 4) +: 32]));
            break;
          end
        operand_checks.delete(i);
        i--;
      end
    end
  endfunction

  // the scheduler is free and takes warp as its first pick at the coming edge
  function automatic bit grant_due(int warp);
    selection sel;
    if (!rst_n || !m.sync2 || m.stall_q || m.extra.size() > 0) return 0;
    sel = m.select(m.warp_en, m.force_single);
    return sel.any && sel.first == warp;
  endfunction

  // dsp_stall placed relative to the grant of one warp
  int     grant_stall_warp = -1;
  int     grant_stall_offset = 0;
  int     grant_stall_len = 0;
  longint grant_cycle = -1;

  // ---------------------------------------------------------------------------------------------
  // One clk cycle: settle the model for the edge just passed, check, then drive this cycle
  task automatic clk_cycle();
    bit [15:0] hint = dec_free;
    bit [15:0] allowed;
    bundle_t   bnd;

    if (warp_commit_at > 0 && $realtime >= warp_commit_at) begin
      m.commit_warp_en();
      warp_commit_at = 0;
      warp_window = 0;
    end
    if (force_commit_at > 0 && $realtime >= force_commit_at) begin
      m.commit_force();
      force_commit_at = 0;
      force_window = 0;
    end

    m.step(rst_n, dec_valid, dec_op, sbr_valid, sbr_warp, sbr_reg, dsp_stall, wb_valid, wb_warp, wb_reg,
           wb_mask, wb_data, hint);
    cyc++;
    if (trace_from >= 0 && cyc >= trace_from && cyc < trace_from + 60) trace_line();
    allowed = decoder_allowed();
    track_queue();
    watch_cycle();

    for (int s = 0; s < 8; s++)
      if (m.collision_event[s] || !m.slice_rst_n) coll_change_time[s] = $realtime;
    if (count_hist.size() == 0 || count_hist[$].issue != m.issue_count || count_hist[$].dual != m.dual_count) begin
      count_t entry;
      entry.t = $realtime - period_ns / 2.0;
      entry.issue = m.issue_count;
      entry.dual = m.dual_count;
      count_hist.push_back(entry);
    end

    if (checking) begin
      if (m.stale_reads != stale_seen) fail($sformatf("stale latch read: %s", m.stale_note));
      if (iss_valid !== 2'b00) check_expected_operands();
      check_outputs();
      check_stall_rule();
      if (m.stalled_latch_load()) stalled_load_cycles++;
`ifdef LATCH_GATE_PROBE
      check_latch_gates();
`endif
    end
    stale_seen = m.stale_reads;
    opd_prev = opd_data;

    bnd = m.out_iss();
    if (m.out_iss_valid() != 0 && bnd.eligible) begin
      eligible_seen++;
      if (iss_valid === 2'b11) eligible_dual++;
    end
    if (iss_valid === 2'b11) dut_dual_cycles++;
    for (int j = 0; j < 6; j++)
      if (m.out_iss_valid()[j / 3] && bnd.opd_ld[j] && bnd.opd_lat[j])
        latch_ports[bnd.opd_bank[j]][bnd.opd_idx[j]][j] = 1;
    if (log_issues && iss_valid !== 2'b00) begin
      iss_event_t event_entry;
      event_entry.cycle = cyc;
      event_entry.valid = iss_valid;
      event_entry.warp0 = iss_warp[3:0];
      event_entry.warp1 = iss_warp[7:4];
      iss_log.push_back(event_entry);
    end
    schedule_writebacks();

    if (grant_stall_warp >= 0 && grant_due(grant_stall_warp)) begin
      grant_cycle = cyc;
      for (int i = 0; i < grant_stall_len; i++) stall_at[cyc + grant_stall_offset + i] = 1;
      grant_stall_warp = -1;
    end
    if (aim_armed && multi_grant_due()) begin
      aim_armed = 0;
      aim_fall = cyc + aim_delay;
      if (aim_stall) stall_at[cyc] = 1;
    end
    if (aim_fall == cyc) begin
      aim_fall = -1;
      req_rst_low = 1;
      rst_pulse = aim_low == 0;
      if (aim_low > 0) aim_rise = cyc + aim_low;
    end
    if (aim_rise == cyc) begin
      aim_rise = -1;
      req_rst_high = 1;
    end

    // this cycle's inputs
    if (req_rst_low) begin
      req_rst_low = 0;
      if (!dec_valid) begin
        int w = 0;
        while (w < 15 && !(traffic_warps[w] && allowed[w])) w++;
        dec_op = random_op(w);
        dec_valid = 1;
        offer_held = 1;
        offer_forced = 0;
      end
      rst_n = 0;
      m.async_core_reset();
      core_epoch++;
      rst_fall_cycle = cyc;
      core_rst_change_time = $realtime;
      quiet_until = cyc + 8;

      // the execution pipes drop their work, unless the fault keeps it for after the reset
      if (fault == "pre_reset_work") begin
        hold_work = 1;
      end else begin
        wb_jobs.delete();
        rel_jobs.delete();
      end

      // rst_n rises again ahead of the next edge, so edges c and a coincide
      if (rst_pulse) begin
        rst_pulse = 0;
        fork
          begin
            #(period_ns * 0.3);
            rst_n = 1;
            rst_rise_cycle = rst_fall_cycle;
            core_rst_change_time = $realtime;
            hold_work = 0;
          end
        join_none
      end
    end else begin
      if (req_rst_high) begin
        req_rst_high = 0;
        rst_n = 1;
        rst_rise_cycle = cyc;
        core_rst_change_time = $realtime;
        quiet_until = cyc + 8;
        hold_work = 0;
      end
      drive_decoder(allowed);
    end
    drive_writebacks();
    drive_releases();
    drive_stall();
    free_seen = dec_free;
  endtask

  // Nothing that the execution pipes present once rst_n is high may belong to an operation issued
  // before the last core reset.
  always @(posedge clk) begin
    if (checking && rst_n) begin
      for (int i = 0; i < 16; i++)
        assert (!(wb_valid[i] && wb_owner[i] >= 0 && wb_owner[i] != core_epoch))
          else fail($sformatf("writeback port %0d carries warp %0d r%0d of an operation issued before the core reset",
                              i, wb_warp[4 * i +: 4], wb_reg[5 * i +: 5]));
      for (int i = 0; i < 2; i++)
        assert (!(sbr_valid[i] && rel_owner[i] >= 0 && rel_owner[i] != core_epoch))
          else fail($sformatf("release port %0d carries warp %0d r%0d of an operation issued before the core reset",
                              i, sbr_warp[4 * i +: 4], sbr_reg[5 * i +: 5]));
    end
  end

  initial begin : clk_loop
    @(posedge clk);
    forever begin
      @(negedge clk);
      clk_cycle();
      if (!rst_n && rst_fall_cycle == cyc) begin
        #(period_ns * 0.1);
        if (dec_ready !== 1'b0) mismatch("dec_ready after rst_n fell", "0", $sformatf("%b", dec_ready));
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Ring host
  typedef struct {
    bit [7:0] header;
    bit [15:0] data;
    int        gap;
    int        lead;
  } frame_t;

  typedef struct {
    bit [7:0]  header;
    bit [15:0]  value;
    ring_kind_e kind;
    int         slice;
    longint    k_last;
    real       t_last;
  } expect_t;

  frame_t    tx_q[$];
  expect_t   rx_q[$];
  longint    rk = 0;
  int        ring_quiet = 0;
  bit        ring_junk = 0;
  ring_model rm = new();
  int        snap_state = 0;
  real       snap_from = 0;
  real       snap_to = 0;
  real       snap_t1 = 0;
  longint    snap_k = 0;
  bit        snap_fresh = 0;
  int        snap_replies_due = 0;
  bit        snap_reply_wait = 0;
  bit        copy_known[2] = '{1, 1};
  bit [15:0] copy_value[2] = '{0, 0};
  bit        prev_known[2] = '{1, 1};
  bit [15:0] prev_value[2] = '{0, 0};
  longint    frames_sent = 0;
  bit        ring_trace = 0;
  longint    replies_seen = 0;
  longint    frames_lost = 0;
  bit        ring_busy = 0;

  initial begin : ring_edges
    forever begin
      @(posedge ring_clk);
      rk++;
      if (!ring_rst_n) ring_quiet = 2;
      else if (ring_quiet > 0) ring_quiet--;
    end
  end

  function automatic void frame_done(frame_t f);
    expect_t     e;
    ring_reply_t reply = rm.frame(f.header, f.data);
    e.header = f.header;
    e.value = reply.value;
    e.kind = reply.kind;
    e.slice = reply.slice;
    e.k_last = rk + 1;
    e.t_last = $realtime;
    frames_sent++;
    if (reply.ctrl_written) begin
      m.set_force_pending(rm.force_single);
      force_window = 1;
    end
    if (reply.warp_en_written) begin
      m.set_warp_en_pending(rm.warp_en);
      warp_window = 1;
    end
    if (reply.snapshot) begin
      real t_edge = $realtime + ring_period_ns / 2.0;
      bit  in_flight = snap_state == 1 || (snap_state == 2 && t_edge < snap_t1);
      if (!in_flight) begin
        snap_from = t_edge;
        prev_known = copy_known;
        prev_value = copy_value;
      end
      snap_fresh = !in_flight;
      snap_to = t_edge + 4 * ring_period_ns;
      snap_k = rk + 1;
      snap_state = 1;
      snap_replies_due++;
      snap_reply_wait = 1;
      copy_known = '{0, 0};
    end
    if (reply.clear) begin
      m.collision[reply.slice] = 0;
      coll_change_time[reply.slice] = $realtime;
    end
    rx_q.push_back(e);
  endfunction

  function automatic int unsigned count_at(real t, bit dual);
    int unsigned value = 0;
    foreach (count_hist[i])
      if (count_hist[i].t <= t) value = dual ? count_hist[i].dual : count_hist[i].issue;
    return value;
  endfunction

  // The counters are captured as the request reaches clk: the frame takes two ring_clk edges to reach
  // the scheduler node, the request one more, then a two-flop synchronizer on clk. Four ring_clk
  // cycles after the last byte of the SNAP frame bound that from above.
  function automatic bit snap_window_holds(int i, bit [15:0] data);
    int unsigned low = count_at(snap_from, i);
    int unsigned high = count_at(snap_to, i);
    return 16'(data - 16'(low)) <= 16'(high - low);
  endfunction

  function automatic void snap_window_mismatch(int i, bit [15:0] data);
    int unsigned low = count_at(snap_from, i);
    int unsigned high = count_at(snap_to, i);
    mismatch($sformatf("ring %s", i ? "DUAL_COUNT" : "ISSUE_COUNT"),
             $sformatf("%0d..%0d", low % 65536, high % 65536), $sformatf("%0d", data));
  endfunction

  function automatic void reply_done(logic [7:0] header, logic [15:0] data, longint k_first);
    expect_t     e;
    bit [15:0]   care = 16'hFFFF;
    bit [15:0]   value;
    real         settle = 4 * ring_period_ns;
    if (rx_q.size() == 0) begin
      fail($sformatf("ring reply %h %h with no frame outstanding", header, data));
      return;
    end
    e = rx_q.pop_front();
    replies_seen++;
    value = e.value;
    if (k_first - e.k_last > 16)
      fail($sformatf("ring reply to header %h came %0d ring cycles after the frame", e.header, k_first - e.k_last));
    case (e.kind)
      RING_STATUS: begin
        value = {14'b0, 1'b0, !rst_n};
        if (core_rst_change_time > e.t_last - settle) care[0] = 0;
        if (snap_state == 1 || (snap_state == 2 && e.t_last < snap_t1 + ring_period_ns)) begin
          if (snap_fresh && e.k_last > snap_k && e.k_last <= snap_k + 3) value[1] = 1;
          else care[1] = 0;
        end
      end
      RING_ISSUE_COUNT, RING_DUAL_COUNT: begin
        int    i = e.kind == RING_DUAL_COUNT;
        bit    unsure = core_rst_change_time >= snap_from - 4 * period_ns && core_rst_change_time <= snap_to;
        care = 0;
        if (snap_state == 0 || (snap_state == 2 && e.t_last >= snap_t1)) begin
          if (copy_known[i]) begin
            value = copy_value[i];
            care = 16'hFFFF;
          end else begin
            if (!unsure && !snap_window_holds(i, data)) snap_window_mismatch(i, data);
            copy_known[i] = 1;
            copy_value[i] = data;
          end
        end else if (snap_fresh && e.k_last <= snap_k + 3) begin
          // ahead of the acknowledge, which needs two ring_clk flops on its way back
          if (prev_known[i]) begin
            value = prev_value[i];
            care = 16'hFFFF;
          end
        end else if (!(prev_known[i] && data == prev_value[i]) && !unsure && !snap_window_holds(i, data)) begin
          snap_window_mismatch(i, data);
        end
      end
      RING_COLLISION: begin
        value = {15'b0, m.collision[e.slice]};
        if (coll_change_time[e.slice] > e.t_last - 10 * ring_period_ns) care = 16'hFFFE;
        if (core_rst_change_time > e.t_last - settle) care = 16'hFFFE;
      end
      default: ;
    endcase
    if (header !== e.header)
      mismatch("ring_out header", $sformatf("%h", e.header), $sformatf("%h", header));
    else if (((data ^ value) & care) !== 16'h0)
      mismatch($sformatf("ring_out data of header %h", header), $sformatf("%h", value), $sformatf("%h", data));

    // windows that start from the reply
    if (e.header == 8'h81) warp_commit_at = $realtime + 8 * ring_period_ns + 3 * period_ns;
    // The reply ends at the next rising ring_clk edge, and FORCE_SINGLE must act from the fourth
    // rising clk edge after that. The model takes the new value before it steps that edge.
    if (e.header == 8'h80) begin
      force_reply_end = $realtime + ring_period_ns / 2.0;
      force_commit_at = force_reply_end + 3.5 * period_ns + 0.001;
    end
    if (e.header == 8'h83 && snap_replies_due > 0) begin
      snap_replies_due--;
      if (snap_replies_due == 0) begin
        snap_t1 = $realtime + 8 * ring_period_ns;
        snap_state = 2;
        snap_reply_wait = 0;
      end
    end
  endfunction

  initial begin : ring_driver
    frame_t f;
    int     pos;
    int     gap;
    pos = 0;
    gap = 0;
    ring_busy = 0;
    forever begin
      @(negedge ring_clk);
      ring_in_valid = 0;
      ring_in = 8'(rnd());
      if (ring_junk) begin
        ring_in_valid = chance(70);
        ring_busy = 0;
        continue;
      end
      if (!ring_busy && tx_q.size() > 0) begin
        bit cfg;
        cfg = tx_q[0].header == 8'h80 || tx_q[0].header == 8'h81;
        if (!(cfg && (warp_window || force_window))) begin
          f = tx_q.pop_front();
          ring_busy = 1;
          pos = 0;
          gap = f.lead;
        end
      end
      if (!ring_busy) continue;
      if (gap > 0) begin
        gap--;
        continue;
      end
      ring_in_valid = 1;
      ring_in = pos == 0 ? f.header : pos == 1 ? f.data[7:0] : f.data[15:8];
      if (pos == 2) begin
        ring_busy = 0;
        frame_done(f);
      end else begin
        pos++;
        gap = f.gap > 0 ? rand_range(0, f.gap) : 0;
      end
    end
  end

  initial begin : ring_monitor
    logic [7:0] bytes[3];
    int       count;
    longint   k_first;
    count = 0;
    k_first = 0;
    forever begin
      @(negedge ring_clk);
      if (ring_trace) $display("ring %0d in %b %h out %b %h", rk, ring_in_valid, ring_in, ring_out_valid, ring_out);
      if (ring_quiet > 0 || !ring_rst_n) begin
        // At power-up the reset reaches the output register only at the second ring_clk edge, through
        // the synchronizer, so the first edge is not judged.
        if (ring_quiet > 0 && rk > 1 && ring_out_valid !== 1'b0)
          mismatch("ring_out_valid during ring reset", "0", $sformatf("%b", ring_out_valid));
        count = 0;
        continue;
      end
      if (ring_out_valid === 1'b1) begin
        if (count == 0) k_first = rk;
        bytes[count] = ring_out;
        count++;
        if (count == 3) begin
          reply_done(bytes[0], {bytes[2], bytes[1]}, k_first);
          count = 0;
        end
      end else begin
        if (ring_out_valid !== 1'b0 && checking)
          mismatch("ring_out_valid", "0 or 1", $sformatf("%b", ring_out_valid));
        if (count != 0) fail("ring reply bytes not consecutive");
        count = 0;
        if (rx_q.size() > 0 && rk - rx_q[0].k_last > 17) begin
          fail($sformatf("no ring reply to header %h", rx_q[0].header));
          void'(rx_q.pop_front());
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Test helpers
  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
    #(period_ns * 0.2);
  endtask

  task automatic ring_cycles(int n);
    repeat (n) @(negedge ring_clk);
  endtask

  function automatic void ring_frame(bit write, int node, int rg, bit [15:0] data, int gap = 0, int lead = 0);
    frame_t f;
    f.header = {write, 4'(node), 3'(rg)};
    f.data = data;
    f.gap = gap;
    f.lead = lead;
    tx_q.push_back(f);
  endfunction

  task automatic ring_wait();
    int limit = 0;
    while ((tx_q.size() > 0 || ring_busy || rx_q.size() > 0 || warp_window || force_window || snap_reply_wait) &&
           limit < 2000) begin
      ring_cycles(1);
      limit++;
    end
    if (limit >= 2000) fail("ring traffic did not finish");
  endtask

  // wait for a snapshot to complete, then read both counters
  task automatic ring_snapshot();
    ring_frame(1, 0, 3, 16'(rnd()));
    ring_frame(0, 0, 2, 0);
    ring_wait();
    ring_cycles(10);
    ring_frame(0, 0, 4, 0);
    ring_frame(0, 0, 5, 0);
    ring_frame(0, 0, 2, 0);
    ring_wait();
  endtask

  function automatic bit spine_idle();
    if (m.queue.size() > 0 || m.extra.size() > 0 || m.ir.valid) return 0;
    for (int w = 0; w < 16; w++)
      if (m.buf_valid[w]) return 0;
    for (int i = 0; i < 3; i++)
      if (m.iss_pipe[i].valid) return 0;
    if (m.stage_a.valid || m.stage_b.valid) return 0;
    return 1;
  endfunction

  task automatic wait_idle(int limit = 3000);
    int n = 0;
    while (n < limit && !(spine_idle() && dir_ops.size() == 0 && wb_jobs.size() == 0 && rel_jobs.size() == 0 &&
                          !dec_valid && stall_left == 0)) begin
      wait_cycles(1);
      n++;
    end
    if (n >= limit) fail("pipeline did not drain");
    wait_cycles(4);
  endtask

  function automatic void send(bit [95:0] op, bit force_send = 0);
    dir_op_t d;
    d.op = op;
    d.force_send = force_send;
    dir_ops.push_back(d);
  endfunction

  task automatic wait_sent();
    int n = 0;
    while ((dir_ops.size() > 0 || (dec_valid && !m.last_accept)) && n < 2000) begin
      wait_cycles(1);
      n++;
    end
  endtask

  function automatic void add_wb(longint at, int port, bit [7:0] slices, int warp, int rg, bit [3:0] mask = 4'hF);
    dir_wb_t d;
    d.at = at;
    d.port = port;
    d.slices = slices;
    d.warp = 4'(warp);
    d.rg = 5'(rg);
    d.mask = mask;
    d.fixed = 0;
    d.data = '0;
    dir_wbs.push_back(d);
  endfunction

  function automatic void add_wb_data(longint at, int port, int slice, int warp, int rg, bit [127:0] data);
    add_wb(at, port, 8'(1 << slice), warp, rg);
    dir_wbs[$].fixed = 1;
    dir_wbs[$].data = data;
  endfunction

  // every register of every warp gets a known value
  task automatic fill_registers();
    longint start = cyc + 2;
    for (int w = 0; w < 16; w++)
      for (int r = 0; r < 32; r += 2) begin
        add_wb(start + (32 * w + r) / 2, 0, 8'hFF, w, r);
        add_wb(start + (32 * w + r) / 2, 1, 8'hFF, w, r + 1);
      end
    wait_cycles(260);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Runs
  task automatic test_workload();
    fill_registers();
    traffic = 1;
    stall_pct = 2;
    stall_len_max = 4;
    wait_cycles(1200);
    ring_snapshot();
    wait_cycles(1500);
    traffic = 0;
    wait_idle();
    ring_snapshot();
    ring_frame(0, 0, 4, 0);
    ring_wait();
  endtask

  task automatic test_core_reset();
    longint c;
    longint a;
    fill_registers();

    // configuration and a collision that the reset must clear
    ring_frame(1, 0, 1, 16'h7FFF);
    ring_frame(1, 0, 0, 16'h0001);
    ring_wait();
    add_wb(cyc + 3, 0, 8'h04, 13, 2);
    add_wb(cyc + 3, 1, 8'h04, 13, 6);
    wait_cycles(6);
    ring_cycles(12);
    ring_frame(0, 3, 0, 0);
    ring_wait();

    traffic_warps = 16'h3FFF;
    traffic = 1;
    stall_pct = 2;
    wait_cycles(300);

    // reset with an offer on dec_valid
    c = cyc + 1;
    for (int i = 0; i < 5; i++) add_wb(c + i, 0, 8'hFF, 14, i);
    for (int i = 0; i < 5; i++) add_wb(c + i, 1, 8'hFF, 14, 16 + i + 1);
    req_rst_low = 1;
    wait_cycles(1);
    if (rst_fall_cycle != c) fail("reset fell in the wrong cycle");
    if (dec_valid !== 1'b1) fail("dec_valid was not high when rst_n fell");
    wait_cycles(20);
    ring_frame(0, 0, 2, 0);
    ring_frame(0, 0, 1, 0);
    ring_frame(1, 0, 3, 0);
    ring_wait();
    ring_cycles(12);
    ring_frame(0, 0, 2, 0);
    ring_frame(0, 3, 0, 0);
    ring_frame(0, 0, 4, 0);
    ring_wait();
    traffic = 0;
    wait_cycles(3);

    // release, with accesses at every edge near the end of the reset
    req_rst_high = 1;
    wait_cycles(1);
    a = rst_rise_cycle;
    for (int i = 0; i < 6; i++) add_wb(a + 1 + i, 0, 8'hFF, 14, 8 + i);
    for (int i = 0; i < 4; i++) begin
      dir_rel_t d;
      d.at = a + 1 + i;
      d.port = i % 2;
      d.warp = 4'(i);
      d.rg = 5'(i);
      dir_rels.push_back(d);
    end
    stall_at[a + 1] = 1;
    stall_at[a + 3] = 1;
    if (dec_valid !== 1'b1) fail("the offer held through reset is gone");
    while (cyc < a + 3) wait_cycles(1);
    if (!m.last_accept) fail("the offer in the first cycle after reset was not taken");
    send(make_op(5, 1, 3, 1, 2, 7));
    traffic = 1;
    wait_cycles(200);
    traffic = 0;
    wait_idle();

    // read the registers written around the reset
    for (int r = 0; r < 22; r += 3) send(make_op(14, 0, 0, r, r + 1, r + 2 < 32 ? r + 2 : -1));
    wait_sent();
    wait_idle();
    ring_frame(0, 0, 1, 0);
    ring_frame(0, 0, 0, 0);
    ring_frame(0, 3, 0, 0);
    ring_frame(0, 0, 2, 0);
    ring_wait();

    // Short resets aimed at the grant of a three-read operation or just after it, some with the
    // bundle stalled, while traffic runs on. Pulse lengths: between two edges, one and three edges.
    begin
      int delay[6] = '{0, 1, 1, 0, 1, 0};
      bit stall[6] = '{0, 1, 0, 0, 1, 0};
      int low[6] = '{0, 0, 0, 1, 1, 3};
      multi_pct = 50;
      traffic = 1;
      for (int v = 0; v < 6; v++) begin
        aim_delay = delay[v];
        aim_stall = stall[v];
        aim_low = low[v];
        aim_armed = 1;
        send(make_op(14, 1, 3, reg_in_bank(14, v % 4, 1), reg_in_bank(14, v % 4, 4), reg_in_bank(14, v % 4, 6)));
        wait_cycles(80);
        if (aim_armed || aim_fall >= 0 || aim_rise >= 0) fail("no three-read grant to aim the core reset at");
      end
      traffic = 0;
      multi_pct = -1;
      wait_idle();
    end

    // A writer of warp 1's r3 is still in the execution pipes when the core resets. After the
    // reset a second writer of r3 and a reader follow, and the first writer's release must not
    // come to clear the second one's pending bit.
    long_warp = 1;
    long_lat = 40;
    send(make_op(1, 1, 3, 4, -1, -1));
    wait_sent();
    wait_cycles(12);
    if (wb_jobs.size() == 0) fail("the first writer of r3 is not in flight");
    req_rst_low = 1;
    wait_cycles(5);
    req_rst_high = 1;
    wait_cycles(6);
    long_warp = -1;
    send(make_op(1, 1, 3, 5, -1, -1));
    send(make_op(1, 0, 0, 3, 6, -1));
    wait_sent();
    wait_idle();

    ring_snapshot();
    ring_frame(1, 0, 1, 16'hFFFF);
    ring_frame(1, 0, 0, 16'h0000);
    ring_wait();
  endtask

  task automatic test_ring_reset();
    fill_registers();
    traffic = 1;
    stall_pct = 2;
    traffic_warps = 16'hFFFF;
    wait_cycles(100);
    ring_frame(1, 0, 1, 16'hFF7F);
    ring_frame(1, 0, 0, 16'h0001);
    ring_wait();
    wait_cycles(300);
    if (m.out_dec_free()[7] !== 1'b0) fail("warp 7 was not held by WARP_EN");

    // a frame whose reply is under way and a partial frame are lost
    ring_frame(0, 0, 1, 0);
    ring_cycles(6);
    ring_frame(1, 9, 2, 16'h1234, 3);
    ring_cycles(2);
    ring_reset_pulse(6.73 * ring_period_ns);
    ring_frame(0, 0, 1, 16'hAAAA);
    ring_frame(0, 0, 0, 16'h5555);
    ring_frame(1, 12, 5, 16'hBEEF);
    ring_wait();
    wait_cycles(400);
    traffic = 0;
    wait_idle();
    if (m.out_dec_free() !== 16'hFFFF) fail("warp 7 did not issue after the ring reset");
    ring_snapshot();

    // A ring reset over a single edge while the snapshot request stands toggled, then a SNAP as
    // the first frame after it
    traffic = 1;
    wait_cycles(50);
    ring_cycles(1);
    ring_reset_pulse(0.3 * ring_period_ns);
    ring_frame(1, 0, 3, 16'(rnd()));
    ring_frame(0, 0, 5, 0);
    ring_frame(0, 0, 2, 0);
    ring_wait();
    ring_cycles(4);
    ring_frame(0, 0, 4, 0);
    ring_frame(0, 0, 5, 0);
    ring_frame(0, 0, 2, 0);
    ring_wait();
    traffic = 0;
    wait_idle();
  endtask

  // Ring reset from 0.37 of a ring_clk cycle after a falling edge. Bytes on ring_in are junk until
  // just past the first rising edge after the release, so that the next frame starts at the second.
  task automatic ring_reset_pulse(real low_ns);
    #(ring_period_ns * 0.37);
    ring_rst_n = 0;
    ring_junk = 1;
    frames_lost += rx_q.size();
    rx_q.delete();
    tx_q.delete();
    rm.reset();
    m.set_warp_en_pending(16'hFFFF);
    m.set_force_pending(0);
    warp_window = 1;
    force_window = 1;
    snap_state = 0;
    snap_replies_due = 0;
    snap_reply_wait = 0;
    copy_known = '{1, 1};
    copy_value = '{0, 0};
    #(low_ns);
    ring_rst_n = 1;
    warp_commit_at = $realtime + 14 * ring_period_ns;
    force_commit_at = $realtime + 14 * ring_period_ns;
    @(posedge ring_clk);
    #(ring_period_ns * 0.01);
    ring_junk = 0;
  endtask

  // one operation of each kind with stalls swept across its pipeline
  task automatic test_stalls();
    fill_registers();
    for (int kind = 0; kind < 4; kind++)
      for (int offset = 0; offset < 9; offset++)
        for (int len = 1; len <= 4; len *= 2) begin
          longint t;
          wait_idle();
          t = cyc + 1;
          case (kind)
            0: send(make_op(1, 1, 9, reg_in_bank(1, 0, 1), reg_in_bank(1, 1, 2), reg_in_bank(1, 2, 3)));
            1: begin
              send(make_op(2, 1, 20, reg_in_bank(2, 0, 1), reg_in_bank(2, 1, 2), -1));
              send(make_op(3, 1, 21, reg_in_bank(3, 2, 1), reg_in_bank(3, 3, 2), -1));
              stall_at[t + 1] = 1;
            end
            2: send(make_op(4, 1, 30, reg_in_bank(4, 2, 0), reg_in_bank(4, 2, 5), reg_in_bank(4, 3, 1)));
            default: send(make_op(0, 1, 31, reg_in_bank(0, 0, 0), reg_in_bank(0, 0, 1), reg_in_bank(0, 0, 2)));
          endcase
          for (int i = 0; i < len; i++) stall_at[t + offset + i] = 1;
          wait_sent();
        end

    // a three-read operation issued in the cycle before the stall, and a long stall with full buffers
    wait_idle();
    send(make_op(8, 1, 3, reg_in_bank(8, 1, 0), reg_in_bank(8, 1, 3), reg_in_bank(8, 1, 6)));
    stall_at[cyc + 3] = 1;
    stall_at[cyc + 4] = 1;
    wait_sent();
    wait_idle();
    for (int w = 0; w < 12; w++) send(random_op(w));
    for (int i = 2; i < 40; i++) stall_at[cyc + i] = 1;
    wait_sent();
    wait_idle();

    traffic = 1;
    multi_pct = 40;
    stall_pct = 10;
    stall_len_max = 6;
    wait_cycles(1200);
    traffic = 0;
    stall_pct = 0;
    wait_idle();
  endtask

  // multi-read operation followed by a fitting pair that must dual-issue at once
  task automatic multi_then_pair(int reads);
    int     first_warp = 0;
    longint last_multi = -1;
    iss_log.delete();
    log_issues = 1;
    if (reads == 2)
      send(make_op(first_warp, 1, 30, reg_in_bank(0, 1, 0), reg_in_bank(0, 1, 1), reg_in_bank(0, 2, 0)));
    else
      send(make_op(first_warp, 1, 30, reg_in_bank(0, 1, 0), reg_in_bank(0, 1, 1), reg_in_bank(0, 1, 2)));
    send(make_op(1, 1, 12, reg_in_bank(1, 0, 3), reg_in_bank(1, 1, 4), -1));
    send(make_op(2, 1, 13, reg_in_bank(2, 2, 3), reg_in_bank(2, 3, 4), -1));
    wait_sent();
    wait_idle();
    log_issues = 0;
    foreach (iss_log[i]) begin
      if (iss_log[i].valid == 2'b01 && iss_log[i].warp0 == 4'(first_warp)) last_multi = iss_log[i].cycle;
    end
    if (last_multi < 0 || iss_log.size() != 2 || iss_log[1].valid != 2'b11 || iss_log[1].cycle != last_multi + 1)
      fail($sformatf("%0d-read operation: the fitting pair did not dual-issue in the first free cycle", reads));
  endtask

  task automatic test_multi_read();
    fill_registers();
    multi_then_pair(2);
    multi_then_pair(3);

    // duplicate sources make one read
    send(make_op(6, 1, 1, reg_in_bank(6, 3, 2), reg_in_bank(6, 3, 2), reg_in_bank(6, 3, 4)));
    // three reads in one bank and two in another
    send(make_op(7, 0, 0, reg_in_bank(7, 0, 1), reg_in_bank(7, 0, 2), reg_in_bank(7, 0, 3)));
    send(make_op(9, 1, 2, reg_in_bank(9, 2, 1), reg_in_bank(9, 3, 2), reg_in_bank(9, 2, 3)));
    wait_sent();
    wait_idle();

    // two flagged misses in one bank: the first loads, so only it hits afterwards
    send(make_op(10, 0, 0, reg_in_bank(10, 1, 0), reg_in_bank(10, 1, 1), -1, 1, 1));
    wait_sent();
    wait_idle();
    send(make_op(10, 0, 0, reg_in_bank(10, 1, 0), reg_in_bank(10, 1, 2), -1));
    send(make_op(11, 0, 0, reg_in_bank(11, 2, 0), -1, -1));
    wait_sent();
    wait_idle();
    send(make_op(10, 0, 0, reg_in_bank(10, 1, 1), reg_in_bank(10, 1, 2), -1));
    wait_sent();
    wait_idle();

    // A stall from each cycle of a three-bundle and a two-bundle operation, with every operand
    // compared with its register
    for (int reads = 2; reads <= 3; reads++)
      for (int offset = 0; offset < 5; offset++)
        for (int len = 1; len <= 2; len++) begin
          bit [95:0] op = make_op(12, 0, 0, reg_in_bank(12, 3, offset), reg_in_bank(12, 3, offset + 1),
                                  reads == 3 ? reg_in_bank(12, 3, offset + 2) : reg_in_bank(12, 0, offset));
          for (int s = 0; s < 3; s++) expect_operand(op, s, $sformatf("%0d reads, stall %0d+%0d", reads, offset, len));
          grant_stall_warp = 12;
          grant_stall_offset = offset;
          grant_stall_len = len;
          send(op);
          wait_sent();
          wait_idle();
        end

    traffic = 1;
    multi_pct = 60;
    stall_pct = 3;
    wait_cycles(900);
    traffic = 0;
    stall_pct = 0;
    wait_idle();
  endtask

  task automatic test_wb_collision();
    longint t;
    fill_registers();
    engine_on = 0;

    // same bank on both ports of one slice, different entries and then one entry
    for (int s = 0; s < 8; s += 3) begin
      t = cyc + 2;
      add_wb(t, 0, 8'(1 << s), 3, 1, 4'(rnd()) | 4'h1);
      add_wb(t, 1, 8'(1 << s), 3, 5, 4'hF);
      add_wb(t + 1, 0, 8'(1 << s), 4, 8, 4'hF);
      add_wb(t + 1, 1, 8'(1 << s), 4, 8, 4'hF);
      wait_cycles(4);
    end
    // different slices and different banks do not collide
    t = cyc + 2;
    add_wb(t, 0, 8'h02, 5, 0);
    add_wb(t, 1, 8'h04, 5, 4);
    add_wb(t + 1, 0, 8'h22, 5, 1, 4'h0);
    add_wb(t + 1, 1, 8'h22, 5, 2, 4'h6);
    wait_cycles(6);
    send(make_op(3, 0, 0, 1, 5, -1));
    send(make_op(4, 0, 0, 8, -1, -1));
    send(make_op(5, 0, 0, 0, 4, 1));
    send(make_op(5, 0, 0, 2, -1, -1));
    wait_sent();
    wait_idle();

    // collision bits through the ring
    ring_cycles(12);
    for (int node = 1; node <= 8; node++) ring_frame(0, node, 0, 0);
    ring_wait();
    ring_frame(1, 1, 1, 16'hFFFE);
    ring_frame(1, 4, 1, 16'h0001);
    ring_wait();
    ring_cycles(12);
    for (int node = 1; node <= 8; node++) ring_frame(0, node, 0, 0);
    ring_wait();
    ring_frame(1, 1, 1, 16'h0001);
    ring_frame(1, 7, 1, 16'h8001);
    ring_wait();
    ring_cycles(12);
    for (int node = 1; node <= 8; node++) ring_frame(0, node, 0, 0);
    ring_wait();

    // Every slice collides, is read, cleared and read back. Two rounds, so that every clear
    // toggle goes both ways.
    for (int round = 0; round < 2; round++) begin
      t = cyc + 2;
      for (int s = 0; s < 8; s++) begin
        add_wb(t + s, 0, 8'(1 << s), 9, 4 * s + round, 4'hF);
        add_wb(t + s, 1, 8'(1 << s), 9, (4 * s + round + 12) % 32, 4'(rnd()));
      end
      wait_cycles(12);
      ring_cycles(12);
      for (int node = 1; node <= 8; node++) ring_frame(0, node, 0, 0);
      ring_wait();
      for (int node = 1; node <= 8; node++) ring_frame(1, node, 1, 16'(rnd()) | 16'h0001);
      ring_wait();
      ring_cycles(12);
      for (int node = 1; node <= 8; node++) ring_frame(0, node, 0, 0);
      ring_wait();
    end

    // a read and a write of one entry at the same edge read the old value
    for (int late = 0; late < 2; late++) begin
      wait_idle();
      t = cyc + 1;
      send(make_op(6 + late, 0, 0, 2, -1, -1));
      add_wb(t + 2 + late, 0, 8'hFF, 6 + late, 2);
      wait_sent();
      wait_idle();
      send(make_op(6 + late, 0, 0, 2, -1, -1));
      wait_sent();
      wait_idle();
    end
    engine_on = 1;
  endtask

  task automatic test_ring_regs();
    fill_registers();
    traffic = 1;
    send_pct = 40;
    stall_pct = 2;

    // counters and idle reads before any snapshot
    ring_frame(0, 0, 4, 0);
    ring_frame(0, 0, 5, 0);
    ring_wait();

    // every register of every node, written then read, with gaps inside some frames
    for (int node = 0; node < 16; node++)
      for (int rg = 0; rg < 8; rg++) begin
        bit [15:0] data = 16'(rnd());
        if (node == 0 && rg <= 1) continue;
        ring_frame(1, node, rg, data, (rg == 5) ? 3 : 0);
        ring_frame(0, node, rg, 16'(rnd()));
      end
    ring_wait();

    // control registers with the scheduler running
    ring_frame(1, 0, 0, 16'h0001);
    ring_frame(0, 0, 0, 0);
    ring_frame(1, 0, 0, 16'h0000);
    ring_frame(0, 0, 0, 0);
    ring_frame(1, 0, 1, 16'h00FF);
    ring_frame(0, 0, 1, 0);
    ring_wait();
    wait_cycles(300);
    if (m.out_dec_free()[15:8] == 8'hFF) fail("no warp above 7 was held by WARP_EN");
    ring_frame(1, 0, 1, 16'hA5A5);
    ring_wait();
    wait_cycles(200);
    ring_frame(1, 0, 1, 16'hFFFF);
    ring_frame(0, 0, 1, 0);
    ring_wait();

    // snapshots while running and when idle
    ring_snapshot();
    wait_cycles(300);
    ring_snapshot();
    traffic = 0;
    wait_idle();
    ring_snapshot();
    ring_frame(1, 0, 2, 16'hFFFF);
    ring_frame(1, 0, 4, 16'hFFFF);
    ring_frame(0, 0, 4, 0);
    ring_frame(0, 0, 2, 0);
    ring_wait();

    // Snapshots while operations issue in nearly every cycle. A frame straight behind the SNAP
    // reaches the node before the acknowledge can return, so it sees SNAP_BUSY and the old copies.
    send_pct = 100;
    src_pct = 50;
    dst_pct = 30;
    stall_pct = 0;
    traffic = 1;
    wait_cycles(100);
    for (int i = 0; i < 8; i++) begin
      ring_frame(1, 0, 3, 16'(rnd()));
      case (i % 4)
        0, 1: begin
          ring_frame(0, 0, 5, 0);
          ring_frame(0, 0, 4, 0);
        end
        2: begin
          ring_frame(0, 0, 4, 0);
          ring_frame(0, 0, 5, 0);
        end
        default: ring_frame(0, 0, 2, 0);
      endcase
      ring_wait();
      ring_cycles(4);
      for (int k = 0; k < 2; k++) begin
        ring_frame(0, 0, 4, 0);
        ring_frame(0, 0, 5, 0);
      end
      ring_frame(0, 0, 2, 0);
      ring_wait();
    end

    // a second SNAP at each spacing around the end of the first
    for (int lead = 0; lead < 5; lead++) begin
      ring_frame(1, 0, 3, 16'(rnd()));
      ring_frame(1, 0, 3, 16'(rnd()), 0, lead);
      ring_frame(0, 0, 5, 0);
      ring_frame(0, 0, 2, 0);
      ring_wait();
      ring_cycles(4);
      ring_frame(0, 0, 4, 0);
      ring_frame(0, 0, 5, 0);
      ring_frame(0, 0, 2, 0);
      ring_wait();
    end
    traffic = 0;
    wait_idle();
  endtask

  task automatic test_head_of_line();
    int     blocked = 3;
    int     dst = 5;
    longint start_issues;
    int     ready_low = 0;
    fill_registers();

    // warp 3 waits on a long release while the rest stream
    traffic_warps = 16'hFFFF & ~16'(1 << blocked);
    traffic = 1;
    long_warp = blocked;
    long_lat = 400;
    send(make_op(blocked, 1, dst, 1, 2, -1));
    send(make_op(blocked, 1, 6, dst, 7, -1));
    wait_sent();
    wait_cycles(10);
    start_issues = issued_ops_seen;
    wait_cycles(150);
    if (issued_ops_seen - start_issues < 60) fail("issue stalled behind the blocked warp");
    if (m.out_dec_free()[blocked] !== 1'b0) fail("blocked warp shows dec_free");

    // the decoder breaks the rule once: the queue blocks behind the blocked warp
    send(make_op(blocked, 0, 0, 8, -1, -1), 1);
    wait_sent();
    for (int i = 0; i < 120; i++) begin
      wait_cycles(1);
      if (dec_ready === 1'b0) ready_low++;
    end
    if (ready_low < 80) fail("dec_ready did not fall behind the head-of-line operation");
    if (m.queue.size() != 2 || m.queue[0][3:0] != 4'(blocked)) fail("queue head is not the blocked warp");
    traffic = 0;
    wait_idle(3000);
    long_warp = -1;
    if (forced_sends != 1) fail("deliberate send count");
    late_free();
  endtask

  // Warp 5: A is taken in a cycle in which dec_free[5] still shows 1, then waits on a long release.
  // The decoder, which sees dec_free one cycle late, holds B back until it has seen the bit at 1
  // again after A issued, while the other warps stream.
  task automatic late_free();
    int        w = 5;
    bit [95:0] op_a = make_op(w, 1, 10, 9, 3, -1);
    bit [95:0] op_b = make_op(w, 0, 0, 4, -1, -1);
    longint    t_a;
    longint    t_b;
    longint    i_a;
    longint    issues_before;
    longint    issued_after_a = 0;
    longint    low_before;
    int        n = 0;

    traffic_warps = 16'hFFFF & ~16'(1 << w);
    long_warp = w;
    long_lat = 300;
    watch_warp = w;
    watch_transfers.delete();
    watch_issues.delete();
    watch_free.delete();
    traffic = 1;
    send(make_op(w, 1, 9, 1, 2, -1));
    send(op_a);
    send(op_b);
    while (watch_transfers.size() < 2 && n < 2000) begin
      wait_cycles(1);
      n++;
    end
    issues_before = issued_ops_seen;
    low_before = ready_low_cycles;
    while (watch_issues.size() < 2 && n < 2000) begin
      wait_cycles(1);
      n++;
    end
    if (watch_issues.size() >= 2) begin
      i_a = watch_issues[1];
      issued_after_a = issued_ops_seen - issues_before;
      if (issued_after_a < (i_a - watch_transfers[1]) / 2)
        fail($sformatf("only %0d operations issued while A waited %0d cycles", issued_after_a, i_a - watch_transfers[1]));
      if (ready_low_cycles != low_before) fail("dec_ready fell while A waited");
    end
    while (watch_transfers.size() < 3 && n < 2000) begin
      wait_cycles(1);
      n++;
    end
    traffic = 0;
    wait_idle(3000);
    long_warp = -1;
    watch_warp = -1;
    traffic_warps = 16'hFFFF;

    if (watch_transfers.size() != 3 || watch_issues.size() != 3) begin
      fail($sformatf("warp %0d: %0d transfers and %0d issues, expected 3 of each", w, watch_transfers.size(),
                     watch_issues.size()));
      return;
    end
    t_a = watch_transfers[1];
    t_b = watch_transfers[2];
    $display("warp %0d: A taken in cycle %0d and issued at edge %0d, B taken in cycle %0d, %0d operations issued meanwhile",
             w, t_a, i_a, t_b, issued_after_a);
    if (watch_free[t_a] !== 1'b1 || watch_free[t_a + 1] !== 1'b0)
      fail($sformatf("dec_free[%0d] around the transfer of A in cycle %0d: %b then %b", w, t_a, watch_free[t_a],
                     watch_free[t_a + 1]));
    if (i_a - t_a < 250) fail($sformatf("A issued %0d cycles after its transfer, without the long wait", i_a - t_a));
    if (t_b < i_a + 2 || watch_free[t_b - 1] !== 1'b1)
      fail($sformatf("B taken in cycle %0d, A issued at edge %0d, dec_free[%0d] in the cycle before %b", t_b, i_a, w,
                     watch_free[t_b - 1]));
  endtask

  // Every operand port reads every reuse latch. Per bank, one warp fills the three latches with
  // flagged misses, then reads them back with all three sources hitting, rotated so that each source
  // meets each latch: first alone in slot 0, then in slot 1 behind an older operation of warp 13.
  // The latches of a bank get data that never agrees in all of them at one bit: the first two are
  // complements, the third shares alternate bits with each.
  task automatic latch_sweep();
    int other = 13;
    foreach (latch_ports[b, k]) latch_ports[b][k] = 0;

    for (int b = 0; b < 4; b++) begin
      int         w = 9 + b;
      int         rg[R];
      bit [127:0] base[8];
      for (int k = 0; k < R; k++) rg[k] = reg_in_bank(w, b, k);
      foreach (base[s]) base[s] = {rnd(), rnd(), rnd(), rnd()};

      // patterns written ahead of the loads
      for (int k = 0; k < R; k++)
        for (int s = 0; s < 8; s++)
          add_wb_data(cyc + 2 + k, 0, s, w, rg[k], base[s] ^ (k == 0 ? 128'h0 : k == 1 ? ~128'h0 : {64{2'(k - 1)}}));
      wait_cycles(R + 4);

      // fill, then slot 0
      for (int k = 0; k < R; k++) send(make_op(w, 0, 0, rg[k], -1, -1, 1));
      for (int i = 0; i < R; i++) send(make_op(w, 0, 0, rg[i], rg[(i + 1) % R], rg[(i + 2) % R]));
      wait_sent();
      wait_idle();

      // Slot 1. The stall holds selection until both operations sit in their buffers, so they
      // leave as a pair. The older one reads three banks, bank b among them, from the macros.
      for (int i = 0; i < R; i++) begin
        for (int c = 1; c <= 4; c++) stall_at[cyc + c] = 1;
        send(make_op(other, 0, 0, reg_in_bank(other, b, 4 + i), reg_in_bank(other, (b + 1) % 4, 4 + i),
                     reg_in_bank(other, (b + 2) % 4, 4 + i)));
        send(make_op(w, 0, 0, rg[i], rg[(i + 1) % R], rg[(i + 2) % R]));
        wait_sent();
        wait_idle();
      end
    end

    foreach (latch_ports[b, k])
      if (latch_ports[b][k] != 6'h3F)
        fail($sformatf("latch %0d of bank %0d read only by operand ports %b", k, b, latch_ports[b][k]));
  endtask

  task automatic test_reuse();
    int w = 2;
    int x = reg_in_bank(2, 1, 0);
    int y = reg_in_bank(2, 1, 1);
    int z = reg_in_bank(2, 1, 2);
    int u = reg_in_bank(2, 1, 3);
    fill_registers();

    // A flagged miss on its own destination: the chosen latch (oldest, holding the first register)
    // is invalidated and the load dropped, so the next read of that register misses again.
    for (int k = 0; k < R; k++) send(make_op(6, 0, 0, reg_in_bank(6, 3, k), -1, -1, 1));
    send(make_op(6, 1, reg_in_bank(6, 3, R), reg_in_bank(6, 3, R), -1, -1, 1));
    send(make_op(6, 0, 0, reg_in_bank(6, 3, 0), reg_in_bank(6, 3, R + 1), -1));
    wait_sent();
    wait_idle();

    // every latch of the bank hit by a pair: the flagged miss of slot 1 loads nothing
    begin
      int first_hits = R < 2 ? R : 2;
      for (int k = 0; k < first_hits; k++) send(make_op(7, 0, 0, reg_in_bank(7, 0, k), -1, -1, 1));
      for (int k = first_hits; k < R; k++) send(make_op(8, 0, 0, reg_in_bank(8, 0, k), -1, -1, 1));
      wait_sent();
      wait_idle();
      send(make_op(7, 0, 0, reg_in_bank(7, 0, 0), first_hits > 1 ? reg_in_bank(7, 0, 1) : -1, -1));
      send(make_op(8, 0, 0, R > 2 ? reg_in_bank(8, 0, 2) : -1, reg_in_bank(8, 0, 5), -1, 0, 1));
      stall_at[cyc + 2] = 1;
      wait_sent();
      wait_idle();
      send(make_op(8, 0, 0, reg_in_bank(8, 0, 5), reg_in_bank(8, 0, 6), -1));
      wait_sent();
      wait_idle();
    end

    // reuse loop over consecutive operations: X flagged, Y in the same bank
    for (int i = 0; i < 6; i++) send(make_op(w, 1, 20, x, y, -1, 1, 0));
    wait_sent();
    wait_idle();
    for (int i = 0; i < 6; i++) send(make_op(w, 1, 20 + i % 2, x, -1, y, 1, 0, 1));
    wait_sent();
    wait_idle();

    // loads in least recently used order while X stays in use
    send(make_op(w, 0, 0, z, -1, -1, 1));
    send(make_op(w, 0, 0, x, -1, -1, 1));
    send(make_op(w, 0, 0, u, -1, -1, 1));
    send(make_op(w, 0, 0, x, z, -1));
    send(make_op(w, 0, 0, x, u, -1));
    wait_sent();
    wait_idle();

    // a destination invalidates, a flagged read of its own destination loads nothing
    send(make_op(w, 1, x, y, -1, -1));
    send(make_op(w, 1, u, u, -1, -1, 1));
    send(make_op(w, 0, 0, x, u, z));
    wait_sent();
    wait_idle();

    // pair: slot 0 hits, slot 1 loads in the same bank without taking the latch in use
    send(make_op(3, 0, 0, reg_in_bank(3, 2, 0), -1, -1, 1));
    send(make_op(4, 0, 0, reg_in_bank(4, 2, 0), -1, -1, 1));
    wait_sent();
    wait_idle();
    send(make_op(3, 0, 0, reg_in_bank(3, 2, 0), -1, -1, 1));
    send(make_op(5, 0, 0, reg_in_bank(5, 2, 4), -1, -1, 1));
    stall_at[cyc + 2] = 1;
    wait_sent();
    wait_idle();
    send(make_op(3, 0, 0, reg_in_bank(3, 2, 0), reg_in_bank(3, 2, 1), -1));
    send(make_op(4, 0, 0, reg_in_bank(4, 2, 0), reg_in_bank(4, 2, 1), -1));
    send(make_op(5, 0, 0, reg_in_bank(5, 2, 4), reg_in_bank(5, 2, 1), -1));
    wait_sent();
    wait_idle();

    latch_sweep();

    traffic = 1;
    reuse_pct = 60;
    hot_size = 3;
    hot_pct = 80;
    stall_pct = 3;
    wait_cycles(1200);
    traffic = 0;
    stall_pct = 0;
    wait_idle();
  endtask

  // reuse-latch helpers
  function automatic bit tag_held(int warp, int rg);
    int b = cavern_model::bank_of(4'(warp), 5'(rg));
    for (int k = 0; k < R; k++)
      if (m.tag_valid[b][k] && m.tag_warp[b][k] == 4'(warp) && m.tag_reg[b][k] == 5'(rg)) return 1;
    return 0;
  endfunction

  function automatic string latch_tags();
    string text = "";
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < R; k++)
        text = {text, m.tag_valid[b][k] ? $sformatf(" %0d.%0d", m.tag_warp[b][k], m.tag_reg[b][k]) : " -"};
    return text;
  endfunction

  function automatic bit [1023:0] reg_value(int warp, int rg);
    bit [1023:0] value;
    int          b = cavern_model::bank_of(4'(warp), 5'(rg));
    bit [6:0]    e = cavern_model::entry_of(4'(warp), 5'(rg));
    for (int g = 0; g < 32; g++) value[32 * g +: 32] = m.rf[b][e][g];
    return value;
  endfunction

  task automatic run_op(bit [95:0] op);
    send(op);
    wait_sent();
    wait_idle();
  endtask

  // Issue one operation that reads register rg with a reuse flag and also writes it, then read rg
  // again together with partner, a register of the same bank that no latch holds. The reader gets
  // the value written back, and as rg must miss, it is a two-read operation.
  task automatic overwrite_case(bit [95:0] op, int rg, int source, int partner, string what);
    int          w = op[3:0];
    bit [1023:0] old_value = reg_value(w, rg);
    bit [95:0]   probe;
    expect_operand(op, source, {what, ", the old value"});
    run_op(op);
    if (tag_held(w, rg)) fail($sformatf("%s: a latch still holds warp %0d r%0d", what, w, rg));
    if (reg_value(w, rg) == old_value) fail($sformatf("%s: the writeback left r%0d unchanged", what, rg));
    probe = make_op(w, 0, 0, rg, partner, -1);
    expect_operand(probe, 0, {what, ", the new value"});
    run_op(probe);
  endtask

  // A pair that hits all three latches of bank 2 while one flagged source of the pair misses there.
  // Nothing loads. With stalled set, dsp_stall is held for four cycles from the grant, so the
  // slices see the bundle repeated before it takes effect.
  task automatic full_bank_pair(bit [95:0] first_op, bit [95:0] second_op, bit stalled, string what);
    string  tags_before = latch_tags();
    int     len = stalled ? 4 : 0;
    longint seen = -1;
    for (int s = 0; s < 3; s++) begin
      if (first_op[10 + 7 * s]) expect_operand(first_op, s, what);
      if (second_op[10 + 7 * s]) expect_operand(second_op, s, what);
    end

    // a stall until both operations sit in their buffers, so that they leave as a pair
    for (int c = 1; c <= 6; c++) stall_at[cyc + c] = 1;
    grant_stall_warp = first_op[3:0];
    grant_stall_offset = 0;
    grant_stall_len = len;
    iss_log.delete();
    log_issues = 1;
    send(first_op);
    send(second_op);
    wait_sent();
    wait_idle();
    log_issues = 0;

    foreach (iss_log[i])
      if (iss_log[i].valid == 2'b11 && iss_log[i].warp0 == first_op[3:0] && iss_log[i].warp1 == second_op[3:0])
        seen = iss_log[i].cycle;
    if (seen < 0) fail($sformatf("%s: the pair did not dual-issue", what));
    else if (seen != grant_cycle + len + 4)
      fail($sformatf("%s: operands in cycle %0d, expected %0d", what, seen, grant_cycle + len + 4));
    if (latch_tags() != tags_before) fail($sformatf("%s: tags changed from%s to%s", what, tags_before, latch_tags()));
  endtask

  task automatic test_latch_rules();
    int w = 3;
    int a = 7;
    int c = 8;
    int x = reg_in_bank(a, 2, 0);
    int y = reg_in_bank(a, 2, 1);
    int v = reg_in_bank(a, 2, 2);
    int p = reg_in_bank(a, 2, 3);
    int z = reg_in_bank(c, 2, 0);
    int u = reg_in_bank(c, 2, 1);
    int t = reg_in_bank(c, 2, 2);
    fill_registers();
    full_mask_pct = 100;
    foreach (m.tag_valid[b, k])
      if (m.tag_valid[b][k]) fail($sformatf("latch %0d of bank %0d valid before any flagged read", k, b));

    // r5 = r5 + r6 of warp 3, r5 flagged: a miss, then a hit. r1, r5, r9 and r13 share bank 0.
    overwrite_case(make_op(w, 1, 5, 5, 6, -1, 1), 5, 0, 1, "flagged miss on the destination");
    run_op(make_op(w, 0, 0, 5, -1, -1, 1));
    if (!tag_held(w, 5)) fail("r5 of warp 3 did not load a latch");
    overwrite_case(make_op(w, 1, 5, 5, 6, -1, 1), 5, 0, 1, "flagged hit on the destination");

    // Multi-read: the flagged destination is read by the second bundle, then by the third. In the
    // first, C is flagged too and must not load, because the bank's load went to B and was dropped.
    overwrite_case(make_op(w, 1, 9, 1, 9, 13, 0, 1, 1), 9, 1, 1, "flagged destination in the second bundle");
    if (tag_held(w, 13)) fail("r13 of warp 3 loaded a latch behind the dropped load of r9");
    overwrite_case(make_op(w, 1, 13, 1, 5, 13, 0, 0, 1), 13, 2, 1, "flagged destination in the third bundle");
    foreach (m.tag_valid[b, k])
      if (m.tag_valid[b][k]) fail($sformatf("latch %0d of bank %0d valid after the overwrite cases", k, b));

    // bank 2 latches hold (7, x), (7, y) and (8, z)
    run_op(make_op(a, 0, 0, x, -1, -1, 1));
    run_op(make_op(a, 0, 0, y, -1, -1, 1));
    run_op(make_op(c, 0, 0, z, -1, -1, 1));
    if (!tag_held(a, x) || !tag_held(a, y) || !tag_held(c, z)) fail($sformatf("bank 2 not filled:%s", latch_tags()));

    // the flagged miss in slot 1, then in slot 0, each without and with a stall over the issue
    for (int stalled = 0; stalled < 2; stalled++) begin
      full_bank_pair(make_op(a, 0, 0, x, y, -1, 1, 1), make_op(c, 0, 0, z, u, -1, 1, 1), stalled,
                     $sformatf("flagged miss in slot 1, stall %0d", stalled));
      full_bank_pair(make_op(a, 0, 0, x, y, v, 1, 1, 1), make_op(c, 0, 0, z, -1, -1, 1), stalled,
                     $sformatf("flagged miss in slot 0, stall %0d", stalled));
    end

    // Hits and misses show in the number of bundles: a kept latch with a miss of its bank is one
    // bundle, two misses are two.
    run_op(make_op(a, 0, 0, x, p, -1));
    run_op(make_op(a, 0, 0, y, p, -1));
    run_op(make_op(a, 0, 0, v, p, -1));
    run_op(make_op(c, 0, 0, z, t, -1));
    run_op(make_op(c, 0, 0, u, t, -1));

    traffic = 1;
    reuse_pct = 60;
    hot_size = 3;
    hot_pct = 80;
    multi_pct = 30;
    stall_pct = 3;
    wait_cycles(800);
    traffic = 0;
    stall_pct = 0;
    wait_idle();
  endtask

  // Eight warps wait in their buffers behind a held stall while CTRL.FORCE_SINGLE is written. The
  // stall falls so that the first free edge is the fourth rising clk edge after the reply, where the
  // new value must be in effect. The two oldest warps fit as a pair, so they issue alone in B0 with
  // the bit set and together otherwise.
  task automatic force_single_change(bit value);
    bit [1:0] expected = (b0 && value) ? 2'b01 : 2'b11;
    traffic = 0;
    stall_pct = 0;
    wait_idle();
    stall_hold = 1;
    for (int w = 0; w < 8; w++) send(make_op(w, 0, 0, reg_in_bank(w, w % 4, 1), -1, -1));
    wait_sent();
    wait_cycles(4);

    force_reply_end = 0;
    ring_frame(1, 0, 0, 16'(value));
    ring_frame(0, 0, 0, 0);
    wait (force_reply_end > 0);
    while ($realtime <= force_reply_end) @(posedge clk);
    @(posedge clk);
    iss_log.delete();
    log_issues = 1;
    stall_hold = 0;
    wait_idle();
    log_issues = 0;
    ring_wait();

    if (iss_log.size() == 0)
      fail($sformatf("nothing issued after FORCE_SINGLE was written as %0d", value));
    else if (iss_log[0].valid != expected || iss_log[0].warp0 != 0 || (expected[1] && iss_log[0].warp1 != 1))
      fail($sformatf("first issue after FORCE_SINGLE was written as %0d: iss_valid %b warps %0d %0d, expected %b warps 0 1",
                     value, iss_log[0].valid, iss_log[0].warp0, iss_log[0].warp1, expected));
  endtask

  task automatic test_force_single();
    longint duals;
    fill_registers();
    src_pct = 60;
    stall_pct = 1;
    traffic = 1;
    wait_cycles(400);
    if (dut_dual_cycles == 0) fail("no dual issue with FORCE_SINGLE clear");

    force_single_change(1);
    duals = dut_dual_cycles;
    stall_pct = 1;
    traffic = 1;
    wait_cycles(600);
    if (b0 && dut_dual_cycles != duals) fail("dual issue with FORCE_SINGLE set in B0");
    if (!b0 && dut_dual_cycles == duals) fail("FORCE_SINGLE stopped dual issue in A0");

    force_single_change(0);
    duals = dut_dual_cycles;
    stall_pct = 1;
    traffic = 1;
    wait_cycles(400);
    if (dut_dual_cycles == duals) fail("no dual issue after FORCE_SINGLE cleared");
    traffic = 0;
    wait_idle();
  endtask

  // A bundle that loads a reuse latch, held by dsp_stall from its grant for len cycles. A read of the
  // same register follows, which must hit the latch and return the register's value.
  task automatic stalled_load(bit [95:0] first_op, bit [95:0] second_op, int warp, int rg, int offset, int len,
                              string what);
    bit [95:0] reader = make_op(warp, 0, 0, rg, -1, -1);
    grant_stall_warp = first_op[3:0];
    grant_stall_offset = offset;
    grant_stall_len = len;
    send(first_op);
    if (second_op != 0) send(second_op);
    wait_sent();
    wait_idle();
    if (!tag_held(warp, rg)) fail($sformatf("%s: warp %0d r%0d did not load a latch", what, warp, rg));
    expect_operand(reader, 0, {what, ", read from the latch"});
    run_op(reader);
  endtask

  // Stalled bundles that load reuse latches: a flagged miss alone in each bank, in slot 1 of a pair,
  // and in the second bundle of a two-read operation, each held for one and for three cycles. Random
  // traffic with many reuse flags and stalls follows.
  task automatic test_latch_stall();
    fill_registers();
    for (int len = 1; len <= 3; len += 2) begin
      for (int b = 0; b < 4; b++) begin
        int w = b + 4 * (len / 3);
        int r = reg_in_bank(w, b, 2 + len);
        stalled_load(make_op(w, 0, 0, r, -1, -1, 1), '0, w, r, 0, len, $sformatf("bank %0d alone, stall %0d", b, len));
      end

      // A stall until both operations sit in their buffers, so that they leave as a pair
      for (int c = 1; c <= 6; c++) stall_at[cyc + c] = 1;
      stalled_load(make_op(9, 0, 0, reg_in_bank(9, 0, 4), -1, -1), make_op(10, 0, 0, reg_in_bank(10, 2, len + 1), -1, -1, 1),
                   10, reg_in_bank(10, 2, len + 1), 0, len, $sformatf("slot 1 of a pair, stall %0d", len));

      // B reads bank 1 after A, so its load goes with the second bundle, which the stall holds
      stalled_load(make_op(11, 0, 0, reg_in_bank(11, 1, 0), reg_in_bank(11, 1, len + 3), -1, 0, 1), '0,
                   11, reg_in_bank(11, 1, len + 3), 1, len, $sformatf("second bundle, stall %0d", len));
      wait_idle();
    end

    traffic = 1;
    reuse_pct = 60;
    hot_size = 4;
    hot_pct = 80;
    multi_pct = 30;
    stall_pct = 10;
    stall_len_max = 4;
    wait_cycles(800);
    traffic = 0;
    stall_pct = 0;
    wait_idle();
    if (stalled_load_cycles < 20)
      fail($sformatf("only %0d cycles with a stalled latch load", stalled_load_cycles));
  endtask

  // ---------------------------------------------------------------------------------------------
  initial begin : main
    string stepping;
    stepping = "a0";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stepping=%s", stepping));
    void'($value$plusargs("trace=%d", trace_from));
    void'($value$plusargs("fault=%s", fault));
    ring_trace = $test$plusargs("ring_trace");
    b0 = stepping == "b0" || stepping == "B0";
    rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0003) ^ 32'(test_name.len() * 977);
    if (rng_state == 0) rng_state = 1;
    foreach (coll_change_time[s]) coll_change_time[s] = 0;
    m = new(b0);
    $display("cavern_tb: test %s seed %0d stepping %s period %0.3f ns", test_name, seed, b0 ? "B0" : "A0", period_ns);
    if (fault != "") $display("fault injected: %s", fault);

    // both resets at power-up, the ring's ending 16 ring_clk cycles ahead of the core's
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (16) @(negedge ring_clk);
    checking = 1;
    req_rst_high = 1;
    wait_cycles(6);

    // let the ring configuration reach the scheduler before any traffic
    ring_cycles(20);

    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "stalls": test_stalls();
      "multi_read": test_multi_read();
      "wb_collision": test_wb_collision();
      "ring_regs": test_ring_regs();
      "head_of_line": test_head_of_line();
      "reuse": test_reuse();
      "latch_rules": test_latch_rules();
      "force_single": test_force_single();
      "latch_stall": test_latch_stall();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    traffic = 0;
    wait_idle();
    ring_wait();
    wait_cycles(20);
    if (issued_ops_seen == 0) fail("nothing issued");
    foreach (operand_checks[i]) fail($sformatf("operation %h with an expected operand never issued", operand_checks[i].op));
    if (replies_seen + frames_lost != frames_sent)
      fail($sformatf("%0d ring frames sent, %0d replies, %0d lost in a ring reset", frames_sent, replies_seen, frames_lost));
    if (test_name == "workload") begin
      int pct;
      pct = eligible_seen > 0 ? int'((eligible_dual * 100) / eligible_seen) : 0;
      $display("dual issue: %0d of %0d cycles with a fitting pair", eligible_dual, eligible_seen);
      $display("FIGURE dual_issue_pct %0d", pct);
    end
    $display("issued %0d operations, %0d dual-issue cycles, %0d ring frames, %0d replies, %0d errors",
             issued_ops_seen, dut_dual_cycles, frames_sent, replies_seen, errors);
    $display("%0d operations sent by the decoder, %0d of them against dec_free on purpose", unforced_sends + forced_sends,
             forced_sends);
    $display("%0d operand words compared in issue cycles", operand_words);
    $display("%0d cycles with a stalled latch load", stalled_load_cycles);
`ifdef LATCH_GATE_PROBE
    $display("latch gate enables of %0d slices compared in %0d cycles", NUM_SLICES, gate_checks);
`endif
    $display("FIGURE cycles %0d", cyc);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin : watchdog
    #(60_000.0);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
