-- Cavern-RF select loop and slice pipeline, cycle by cycle

const
  NUM_WARPS: 2;
  NUM_REGS: 2;
  NUM_BANKS: 1;
  NUM_SOURCES: 2;
  REUSE_PER_BANK: 2;
  STEPPING_B0: false;

type
  WarpId: scalarset(NUM_WARPS);
  RegId: scalarset(NUM_REGS);
  BankId: 0..NUM_BANKS-1;
  LatchId: 0..REUSE_PER_BANK-1;
  LatchPick: -1..REUSE_PER_BANK-1;
  SourceId: 0..NUM_SOURCES-1;
  SlotId: 0..1;
  BundleIndex: 0..1;


  Source: record
    en: boolean;
    reg: RegId;
    reuse: boolean;
  end;

  Op: record
    full: boolean;
    dst_en: boolean;
    dst: RegId;
    src: array[SourceId] of Source;
  end;

  Tag: record
    valid: boolean;
    warp: WarpId;
    reg: RegId;
  end;

  -- A copy of a register is stale once a write to that register lands after it
  -- was read, or when it was read while a write was still on its way.
  Copy: record
    stale: boolean;
    src: Tag;
  end;

  OperandLoad: enum { LOAD_NONE, LOAD_BANK, LOAD_LATCH };

  SlotBundle: record
    valid: boolean;
    last: boolean;
    warp: WarpId;
    dst_en: boolean;
    dst: RegId;
    load: array[SourceId] of OperandLoad;
    reg: array[SourceId] of RegId;
    latch: array[SourceId] of LatchId;
  end;

  LatchLoad: record
    valid: boolean;
    index: LatchId;
    warp: WarpId;
    reg: RegId;
  end;

  Bundle: record
    valid: boolean;
    stalled: boolean;
    slot: array[SlotId] of SlotBundle;
    latch_load: array[BankId] of LatchLoad;
    read_data: array[BankId] of Copy;
  end;

  Release: record
    valid: boolean;
    warp: WarpId;
    reg: RegId;
  end;

  Writeback: record
    valid: boolean;
    warp: WarpId;
    reg: RegId;
  end;

  Issued: record
    valid: boolean;
    warp: WarpId;
    dst_en: boolean;
    dst: RegId;
  end;

  ExecState: enum { EXEC_IDLE, EXEC_BUSY };

var
  -- scheduler
  buffer: array[WarpId] of Op;
  older: array[WarpId] of array[WarpId] of boolean;
  pending: array[WarpId] of array[RegId] of boolean;
  tag: array[BankId] of array[LatchId] of Tag;
  lru: array[BankId] of LatchId;
  stall_q: boolean;
  release_q: Release;
  issue_reg: Bundle;
  extra: Bundle;

  -- slice
  stage_a: Bundle;
  stage_b: Bundle;
  writeback_q: Writeback;
  latch: array[BankId] of array[LatchId] of Copy;
  operand: array[SlotId] of array[SourceId] of Copy;
  issued: array[SlotId] of Issued;

  -- execution pipes, one write in flight
  exec: array[WarpId] of array[RegId] of ExecState;

-- Model warps 0 and 4 with registers 0 and 4, all four in bank 0, so that
-- every pair of reads collides unless a latch serves one.
function bank_of(w: WarpId; r: RegId): BankId;
begin
  return 0;
end;

function hit_latch(w: WarpId; r: RegId): LatchPick;
begin
  for k: LatchId do
    if tag[bank_of(w, r)][k].valid & tag[bank_of(w, r)][k].warp = w & tag[bank_of(w, r)][k].reg = r then
      return k;
    end;
  end;
  return -1;
end;

-- earlier enabled source naming the same register
function duplicate(op: Op; s: SourceId): boolean;
begin
  for t: SourceId do
    if t < s & op.src[t].en & op.src[t].reg = op.src[s].reg then
      return true;
    end;
  end;
  return false;
end;

function is_read(w: WarpId; op: Op; s: SourceId): boolean;
begin
  return op.src[s].en & hit_latch(w, op.src[s].reg) = -1 & !duplicate(op, s);
end;

-- position of a read among the op's reads of its bank, so also its bundle
function read_rank(w: WarpId; op: Op; s: SourceId): 0..NUM_SOURCES;
var n: 0..NUM_SOURCES;
begin
  n := 0;
  for t: SourceId do
    if t < s & is_read(w, op, t) & bank_of(w, op.src[t].reg) = bank_of(w, op.src[s].reg) then
      n := n + 1;
    end;
  end;
  return n;
end;

function reads_in_bank(w: WarpId; op: Op; b: BankId): 0..NUM_SOURCES;
var n: 0..NUM_SOURCES;
begin
  n := 0;
  for s: SourceId do
    if is_read(w, op, s) & bank_of(w, op.src[s].reg) = b then
      n := n + 1;
    end;
  end;
  return n;
end;

function bundle_count(w: WarpId; op: Op): 1..NUM_SOURCES;
var n: 1..NUM_SOURCES;
begin
  n := 1;
  for b: BankId do
    if reads_in_bank(w, op, b) > n then
      n := reads_in_bank(w, op, b);
    end;
  end;
  return n;
end;

function pair_fits(w0: WarpId; w1: WarpId): boolean;
begin
  if bundle_count(w0, buffer[w0]) > 1 | bundle_count(w1, buffer[w1]) > 1 then
    return false;
  end;
  for b: BankId do
    if reads_in_bank(w0, buffer[w0], b) > 0 & reads_in_bank(w1, buffer[w1], b) > 0 then
      return false;
    end;
  end;
  return true;
end;

function ready(w: WarpId): boolean;
begin
  if !buffer[w].full then
    return false;
  end;
  if buffer[w].dst_en & pending[w][buffer[w].dst] then
    return false;
  end;
  for s: SourceId do
    if buffer[w].src[s].en & pending[w][buffer[w].src[s].reg] then
      return false;
    end;
  end;
  return true;
end;

function hit_by_issue(b: BankId; k: LatchId; first: WarpId; second: WarpId; dual: boolean): boolean;
begin
  for s: SourceId do
    if buffer[first].src[s].en & hit_latch(first, buffer[first].src[s].reg) = k & bank_of(first, buffer[first].src[s].reg) = b then
      return true;
    end;
    if dual & buffer[second].src[s].en & hit_latch(second, buffer[second].src[s].reg) = k & bank_of(second, buffer[second].src[s].reg) = b then
      return true;
    end;
  end;
  return false;
end;

function victim(b: BankId; first: WarpId; second: WarpId; dual: boolean): LatchPick;
begin
  if !hit_by_issue(b, lru[b], first, second, dual) then
    return lru[b];
  end;
  for k: LatchId do
    if !hit_by_issue(b, k, first, second, dual) then
      return k;
    end;
  end;
  return -1;
end;

function other_latch(k: LatchId): LatchId;
begin
  return (k + 1) % REUSE_PER_BANK;
end;

-- first source that names the same register, whose read a repeat shares
function representative(op: Op; s: SourceId): SourceId;
begin
  for t: SourceId do
    if op.src[t].en & op.src[t].reg = op.src[s].reg then
      return t;
    end;
  end;
  return s;
end;

function bundle_of(w: WarpId; op: Op; s: SourceId): BundleIndex;
begin
  return read_rank(w, op, representative(op, s));
end;

procedure fill_slot(var bundle: Bundle; slot: SlotId; w: WarpId; index: BundleIndex; last: boolean);
var k: LatchPick;
begin
  alias op: buffer[w] do
    bundle.slot[slot].valid := true;
    bundle.slot[slot].warp := w;
    bundle.slot[slot].last := last;
    if last then
      bundle.slot[slot].dst_en := op.dst_en;
      if op.dst_en then
        bundle.slot[slot].dst := op.dst;
      end;
    end;
    for s: SourceId do
      bundle.slot[slot].load[s] := LOAD_NONE;
      if op.src[s].en then
        k := hit_latch(w, op.src[s].reg);
        if k != -1 & index = 0 then
          bundle.slot[slot].load[s] := LOAD_LATCH;
          bundle.slot[slot].reg[s] := op.src[s].reg;
          bundle.slot[slot].latch[s] := k;
        elsif k = -1 & bundle_of(w, op, s) = index then
          bundle.slot[slot].load[s] := LOAD_BANK;
          bundle.slot[slot].reg[s] := op.src[s].reg;
        end;
      end;
    end;
  end;
end;

procedure set_latch_load(var bundle: Bundle; b: BankId; k: LatchId; w: WarpId; r: RegId);
begin
  bundle.latch_load[b].valid := true;
  bundle.latch_load[b].index := k;
  bundle.latch_load[b].warp := w;
  bundle.latch_load[b].reg := r;
end;

-- Latch update for one issue: flagged hits, then flagged misses, then destinations.
procedure update_latches(var first_bundle: Bundle; var second_bundle: Bundle; first: WarpId; second: WarpId; dual: boolean);
var k: LatchPick;
var loaded: array[BankId] of boolean;
var w: WarpId;
begin
  for b: BankId do
    loaded[b] := false;
  end;

  -- flagged hits
  for slot: SlotId do
    if slot = 0 | dual then
      w := (slot = 0 ? first : second);
      for s: SourceId do
        alias src: buffer[w].src[s] do
          if src.en & src.reuse & hit_latch(w, src.reg) != -1 then
            lru[bank_of(w, src.reg)] := other_latch(hit_latch(w, src.reg));
          end;
        end;
      end;
    end;
  end;

  -- flagged misses, first in source order per bank
  for slot: SlotId do
    if slot = 0 | dual then
      w := (slot = 0 ? first : second);
      for s: SourceId do
        alias src: buffer[w].src[s] do
          if src.en & src.reuse & hit_latch(w, src.reg) = -1 & !loaded[bank_of(w, src.reg)] then
            loaded[bank_of(w, src.reg)] := true;
            k := victim(bank_of(w, src.reg), first, second, dual);

            -- A load of the op's own destination is dropped. The victim keeps its
            -- tag, data and place in the order, and no load bit goes to the slices.
            if k != -1 & !(buffer[w].dst_en & buffer[w].dst = src.reg) then
              if bundle_of(w, buffer[w], s) = 1 then
                set_latch_load(second_bundle, bank_of(w, src.reg), k, w, src.reg);
              else
                set_latch_load(first_bundle, bank_of(w, src.reg), k, w, src.reg);
              end;
              tag[bank_of(w, src.reg)][k].valid := true;
              tag[bank_of(w, src.reg)][k].warp := w;
              tag[bank_of(w, src.reg)][k].reg := src.reg;
              lru[bank_of(w, src.reg)] := other_latch(k);
            end;
          end;
        end;
      end;
    end;
  end;

  -- destinations invalidate
  for slot: SlotId do
    if slot = 0 | dual then
      w := (slot = 0 ? first : second);
      if buffer[w].dst_en then
        for b: BankId do
          for j: LatchId do
            if tag[b][j].valid & tag[b][j].warp = w & tag[b][j].reg = buffer[w].dst then
              undefine tag[b][j];
              tag[b][j].valid := false;
            end;
          end;
        end;
      end;
    end;
  end;
end;

procedure clear_bundle(var bundle: Bundle);
begin
  undefine bundle;
  bundle.valid := false;
end;

procedure empty_bundle(var bundle: Bundle);
begin
  undefine bundle;
  bundle.valid := true;
  bundle.stalled := false;
  for slot: SlotId do
    bundle.slot[slot].valid := false;
  end;
  for b: BankId do
    bundle.latch_load[b].valid := false;
  end;
end;


function latch_load_on_way(b: BankId; k: LatchId): boolean;
begin
  if issue_reg.valid & issue_reg.latch_load[b].valid & issue_reg.latch_load[b].index = k then
    return true;
  end;
  if extra.valid & extra.latch_load[b].valid & extra.latch_load[b].index = k then
    return true;
  end;
  if stage_a.valid & stage_a.latch_load[b].valid & stage_a.latch_load[b].index = k then
    return true;
  end;
  if stage_b.valid & stage_b.latch_load[b].valid & stage_b.latch_load[b].index = k then
    return true;
  end;
  return false;
end;

function latch_hit_in(bundle: Bundle; b: BankId; k: LatchId): boolean;
begin
  return bundle.valid & exists slot: SlotId do exists s: SourceId do
    bundle.slot[slot].valid & bundle.slot[slot].load[s] = LOAD_LATCH
    & bundle.slot[slot].latch[s] = k & bank_of(bundle.slot[slot].warp, bundle.slot[slot].reg[s]) = b
  endexists endexists;
end;

function latch_in_use(b: BankId; k: LatchId): boolean;
begin
  if tag[b][k].valid | latch_load_on_way(b, k) then
    return true;
  end;
  return latch_hit_in(issue_reg, b, k) | latch_hit_in(extra, b, k)
         | latch_hit_in(stage_a, b, k) | latch_hit_in(stage_b, b, k);
end;

-- An issued warp's next op reaches its buffer two edges after the issue at the
-- earliest, through the input queue, so not while the op is in the issue register.
function in_issue_register(w: WarpId): boolean;
begin
  return issue_reg.valid & exists s: SlotId do issue_reg.slot[s].valid & issue_reg.slot[s].warp = w endexists
         | extra.valid & extra.slot[0].warp = w;
end;

-- one write in flight at a time keeps the state space small
function write_outstanding(): boolean;
begin
  for w: WarpId do
    if buffer[w].full & buffer[w].dst_en then
      return true;
    end;
    for r: RegId do
      if pending[w][r] | exec[w][r] != EXEC_IDLE then
        return true;
      end;
    end;
  end;
  return false;
end;

function writer_in_bundle(bundle: Bundle; w: WarpId; r: RegId): boolean;
begin
  return bundle.valid & exists s: SlotId do
    bundle.slot[s].valid & bundle.slot[s].warp = w & !isundefined(bundle.slot[s].dst_en)
    & bundle.slot[s].dst_en & bundle.slot[s].dst = r endexists;
end;

function writer_on_way(w: WarpId; r: RegId): boolean;
begin
  if writer_in_bundle(issue_reg, w, r) | writer_in_bundle(extra, w, r)
     | writer_in_bundle(stage_a, w, r) | writer_in_bundle(stage_b, w, r) then
    return true;
  end;
  for slot: SlotId do
    if issued[slot].valid & issued[slot].warp = w & issued[slot].dst_en & issued[slot].dst = r then
      return true;
    end;
  end;
  return false;
end;

-- select loop: picks, fit check, latch and scoreboard update, issue register
procedure select();
var first: WarpId;
var second: WarpId;
var dual: boolean;
var have_second: boolean;
var count: 1..NUM_SOURCES;
var first_bundle: Bundle;
var second_bundle: Bundle;
begin
  for w: WarpId do
    if ready(w) & forall v: WarpId do v = w | !ready(v) | older[w][v] endforall then
      first := w;
    end;
  end;
  have_second := false;
  for w: WarpId do
    if w != first & ready(w) & forall v: WarpId do v = w | v = first | !ready(v) | older[w][v] endforall then
      second := w;
      have_second := true;
    end;
  end;

  count := bundle_count(first, buffer[first]);
  dual := have_second & count = 1 & pair_fits(first, second);

  empty_bundle(first_bundle);
  if count = 2 then
    empty_bundle(second_bundle);
  else
    clear_bundle(second_bundle);
  end;
  fill_slot(first_bundle, 0, first, 0, count = 1);
  if count = 2 then
    fill_slot(second_bundle, 0, first, 1, true);
  end;
  if dual then
    fill_slot(first_bundle, 1, second, 0, true);
  end;
  update_latches(first_bundle, second_bundle, first, second, dual);

  for slot: SlotId do
    if slot = 0 | dual then
      alias w: (slot = 0 ? first : second) do
        if buffer[w].dst_en then
          pending[w][buffer[w].dst] := true;
        end;
        undefine buffer[w];
        buffer[w].full := false;
        for v: WarpId do
          older[w][v] := false;
          older[v][w] := false;
        end;
      end;
    end;
  end;

  issue_reg := first_bundle;
  extra := second_bundle;
end;

startstate "reset"
begin
  for w: WarpId do
    undefine buffer[w];
    buffer[w].full := false;
    for v: WarpId do
      older[w][v] := false;
    end;
    for r: RegId do
      pending[w][r] := false;
      exec[w][r] := EXEC_IDLE;
    end;
  end;
  for b: BankId do
    for k: LatchId do
      undefine tag[b][k];
      tag[b][k].valid := false;
      undefine latch[b][k];
    end;
    lru[b] := 0;
  end;
  stall_q := false;
  undefine release_q;
  release_q.valid := false;
  undefine writeback_q;
  writeback_q.valid := false;
  clear_bundle(issue_reg);
  clear_bundle(extra);
  clear_bundle(stage_a);
  clear_bundle(stage_b);
  undefine operand;
  for slot: SlotId do
    undefine issued[slot];
    issued[slot].valid := false;
  end;
end;

function other_reg(r: RegId): RegId;
begin
  for q: RegId do
    if q != r then
      return q;
    end;
  end;
  return r;
end;

-- One rising edge of clk, with the inputs of the cycle before it.
procedure clock_edge(dsp_stall: boolean; wb_valid: boolean);
var next_stage_b: Bundle;
var next_latch: array[BankId] of array[LatchId] of Copy;
var next_release: Release;
var next_writeback: Writeback;
begin
  -- execution pipes take the operands on opd_data
  for slot: SlotId do
    alias out: issued[slot] do
      if out.valid then
        for s: SourceId do
          if !isundefined(operand[slot][s].stale) & operand[slot][s].stale then
            error "operand is not the last value written";
          end;
        end;
        if out.dst_en then
          if exec[out.warp][out.dst] != EXEC_IDLE then
            error "second write of a register in flight";
          end;
          exec[out.warp][out.dst] := EXEC_BUSY;
        end;
        undefine operand[slot];
      end;
    end;
  end;

  -- writeback with its release in the same cycle
  undefine next_writeback;
  next_writeback.valid := false;
  undefine next_release;
  next_release.valid := false;
  for v: WarpId do
    for r: RegId do
      if wb_valid & exec[v][r] = EXEC_BUSY then
        next_writeback.valid := true;
        next_writeback.warp := v;
        next_writeback.reg := r;
        next_release.valid := true;
        next_release.warp := v;
        next_release.reg := r;
        exec[v][r] := EXEC_IDLE;
      end;
    end;
  end;

  -- stage B: operand registers and latches, then iss_valid for the next cycle
  next_latch := latch;
  for slot: SlotId do
    undefine issued[slot];
    issued[slot].valid := false;
  end;
  if stage_b.valid then
    if !stage_b.stalled then
      for slot: SlotId do
        alias sb: stage_b.slot[slot] do
          if sb.valid then
            for s: SourceId do
              if sb.load[s] = LOAD_BANK then
                operand[slot][s] := stage_b.read_data[bank_of(sb.warp, sb.reg[s])];
              elsif sb.load[s] = LOAD_LATCH then
                alias l: latch[bank_of(sb.warp, sb.reg[s])][sb.latch[s]] do
                  if isundefined(l.src.valid) | !l.src.valid | l.src.warp != sb.warp | l.src.reg != sb.reg[s] then
                    error "latch hit on a latch that holds another register";
                  end;
                  operand[slot][s] := l;
                end;
              end;
            end;
            if sb.last then
              issued[slot].valid := true;
              issued[slot].warp := sb.warp;
              issued[slot].dst_en := sb.dst_en;
              if sb.dst_en then
                issued[slot].dst := sb.dst;
              end;
            end;
          end;
        end;
      end;
    end;
    for b: BankId do
      alias load: stage_b.latch_load[b] do
        if load.valid & (!stage_b.stalled | !STEPPING_B0) then
          next_latch[b][load.index] := stage_b.read_data[b];
        end;
      end;
    end;
  end;
  latch := next_latch;

  -- stage A: macros sample the read addresses, a write at this edge is not seen
  next_stage_b := stage_a;
  if stage_a.valid then
    for slot: SlotId do
      alias sa: stage_a.slot[slot] do
        if sa.valid then
          for s: SourceId do
            if sa.load[s] = LOAD_BANK then
              alias copy: next_stage_b.read_data[bank_of(sa.warp, sa.reg[s])] do
                copy.src.valid := true;
                copy.src.warp := sa.warp;
                copy.src.reg := sa.reg[s];
                copy.stale := writeback_q.valid & writeback_q.warp = sa.warp & writeback_q.reg = sa.reg[s]
                              | next_writeback.valid & next_writeback.warp = sa.warp & next_writeback.reg = sa.reg[s];
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  stage_b := next_stage_b;

  -- registered writeback lands, older copies go stale
  if writeback_q.valid then
    for b: BankId do
      for k: LatchId do
        if !isundefined(latch[b][k].src.valid) & latch[b][k].src.valid
           & latch[b][k].src.warp = writeback_q.warp & latch[b][k].src.reg = writeback_q.reg then
          latch[b][k].stale := true;
        end;
      end;
    end;
    for slot: SlotId do
      for s: SourceId do
        if !isundefined(operand[slot][s].stale)
           & operand[slot][s].src.warp = writeback_q.warp & operand[slot][s].src.reg = writeback_q.reg then
          operand[slot][s].stale := true;
        end;
      end;
    end;
  end;

  -- broadcast of the issue register
  stage_a := issue_reg;
  if issue_reg.valid then
    stage_a.stalled := stall_q;
  end;

  -- issue register and select loop
  if !stall_q then
    if extra.valid then
      issue_reg := extra;
      clear_bundle(extra);
    elsif exists v: WarpId do ready(v) endexists then
      select();
    else
      clear_bundle(issue_reg);
    end;
  end;

  -- registered release clears its pending bit
  if release_q.valid then
    if !pending[release_q.warp][release_q.reg] then
      error "release of a register that is not pending";
    end;
    pending[release_q.warp][release_q.reg] := false;
  end;

  -- input registers
  release_q := next_release;
  writeback_q := next_writeback;
  stall_q := dsp_stall;

  -- A latch with an invalid tag and no load or hit on its way holds nothing
  -- that can be read again, so its data is dropped to keep the states down.
  for b: BankId do
    for k: LatchId do
      if !latch_in_use(b, k) then
        undefine latch[b][k];
      end;
    end;
  end;
end;

-- decoder into a buffer that was empty in the cycle before the edge
procedure write_buffer(w: WarpId; op: Op);
begin
  buffer[w] := op;
  for v: WarpId do
    older[w][v] := false;
    if v != w & buffer[v].full then
      older[v][w] := true;
    end;
  end;
end;

-- A stall rises only where it can hold the second bundle of a multi-read op or
-- a bundle that loads a latch, and then lasts any number of cycles.
function stall_allowed(dsp_stall: boolean): boolean;
begin
  return !dsp_stall | stall_q | issue_reg.valid & extra.valid
         | exists v: WarpId do ready(v) & buffer[v].src[0].en & buffer[v].src[0].reuse endexists;
end;

function writeback_allowed(wb_valid: boolean): boolean;
begin
  return !wb_valid | exists v: WarpId do exists r: RegId do exec[v][r] = EXEC_BUSY endexists endexists;
end;

ruleset dsp_stall: boolean; wb_valid: boolean do
  rule "edge"
    stall_allowed(dsp_stall) & writeback_allowed(wb_valid)
  ==>
  begin
    clock_edge(dsp_stall, wb_valid);
  end;
endruleset;

-- An edge that also writes an op into an empty buffer. Source A names x and
-- source B the other register, so every op shape comes once. Only source A
-- carries a reuse flag, and only in an op that writes nothing.
ruleset w: WarpId; x: RegId; dst_en: boolean; dst_other: boolean;
        a_en: boolean; a_reuse: boolean; b_en: boolean;
        dsp_stall: boolean; wb_valid: boolean do
  rule "edge with decode"
    (a_en | !a_reuse & !b_en & !dst_other)
    & (dst_en | !dst_other)
    & (!dst_en | !a_reuse)
    & !buffer[w].full & !in_issue_register(w)
    & (!dst_en | !write_outstanding())
    & stall_allowed(dsp_stall) & writeback_allowed(wb_valid)
  ==>
  var op: Op;
  begin
    undefine op;
    op.full := true;
    op.dst_en := dst_en;
    if dst_en then
      op.dst := (dst_other ? other_reg(x) : x);
    end;
    op.src[0].en := a_en;
    if a_en then
      op.src[0].reg := x;
      op.src[0].reuse := a_reuse;
    end;
    op.src[1].en := b_en;
    if b_en then
      op.src[1].reg := other_reg(x);
      op.src[1].reuse := false;
    end;
    clock_edge(dsp_stall, wb_valid);
    write_buffer(w, op);
  end;
endruleset;

-- ownership: a settled latch holds a current copy of the register its tag names
invariant "latch tag names its data"
  forall b: BankId do forall k: LatchId do
    (tag[b][k].valid & !latch_load_on_way(b, k))
    ->
    (!isundefined(latch[b][k].src.valid) & latch[b][k].src.valid
     & latch[b][k].src.warp = tag[b][k].warp & latch[b][k].src.reg = tag[b][k].reg
     & !(writeback_q.valid & writeback_q.warp = tag[b][k].warp & writeback_q.reg = tag[b][k].reg)
     & !latch[b][k].stale)
  endforall endforall;

invariant "valid tag names a register that is not pending"
  forall b: BankId do forall k: LatchId do
    tag[b][k].valid -> !pending[tag[b][k].warp][tag[b][k].reg]
  endforall endforall;

-- no scoreboard leak: every pending register has its writer on the way, so a
-- release will come and the warps waiting on it cannot deadlock
invariant "pending register has its writer on the way"
  forall w: WarpId do forall r: RegId do
    pending[w][r] -> (exec[w][r] != EXEC_IDLE | writer_on_way(w, r)
                      | release_q.valid & release_q.warp = w & release_q.reg = r)
  endforall endforall;
