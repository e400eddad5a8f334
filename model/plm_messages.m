-- Litija-PLM message model: lock table, hold buffers, parity bank, links and controllers

const
  SUBS: 3;
  STRIPES: 2;
  LINE_DEPTH: 1;
  EB_SIZE: 1;
  RECORDS: 2;
  LOCKS: 2;
  OPS: 3;
  EVENTS: 1;
  BANK_QUEUE: 2;
  REQ_DEPTH: 6;
  CTRL_READS: 4;

  -- With two events, a second latent byte may sit in the other stripe's
  -- parity line (1), also in another data line of its own stripe (2), or
  -- also in its own stripe's parity line (3).
  SECOND_PLACES: 2;

  -- two bytes of one bit each
  FULL: 3;

  NONE: SUBS;
  MERGE_SLOT: LINE_DEPTH;
  SOURCE_SLOT: LINE_DEPTH + 1;
  NO_SLOT: LINE_DEPTH + 2;

  -- Decisions, named as in the model findings. Each one set to false gives
  -- its counterexample, except where the findings say otherwise.
  REBUILD_ENTRY: true;  -- M1
  FULL_LINE_REDO: true;  -- M2
  RECOMPUTE_UNDER_LOCK: true;  -- M3
  KEEP_BAD_BYTES: true;  -- M4
  REPLAY_AFTER_CHANNEL_RESET: true;  -- M5
  DRAIN_STALE_READS: true;  -- M6
  PIN_UNTIL_PASSED: true;  -- M7
  BOOK_DOWNLINK: true;  -- M8
  ORDER_MERGE_BEHIND_RECOMPUTE: true;  -- M9
  ALL_CREDITS_AT_ONCE: true;  -- M10
  LEND_STOPS_FOR_GATHER: true;  -- M12
  REQUEST_MAY_CHANGE: true;  -- M14
  RESERVE_RECORD: true;  -- M15
  REDO_PASSES_OLD_BAD: true;  -- M16
  REDO_PASSES_RESERVED: true;  -- M18
  LENT_ENTRY_NEVER_REDOES: true;  -- M17
  MERGE_GOOD_BYTES_FIRST: true;  -- M19

type
  sub_t: 0..SUBS - 1;
  sub_or_none: 0..SUBS;
  stripe_t: 0..STRIPES - 1;
  line_t: 0..FULL;
  slot_t: 0..LINE_DEPTH + 1;
  slot_or_none: 0..LINE_DEPTH + 2;
  lock_t: 0..LOCKS - 1;
  rec_t: 0..RECORDS - 1;
  eb_t: 0..EB_SIZE - 1;
  count_t: 0..SUBS;
  event_t: 0..EVENTS;

  fab_kind: enum { F_NONE, F_WRITE, F_REBUILD, F_FLUSH };
  resp_state: enum { R_FREE, R_BOOKED, R_FULL };
  sop_kind: enum { S_NONE, S_REBUILD, S_FWRITE, S_REDO, S_RECOMPUTE };
  -- K_GATHER is the target entry of a rebuild read or recompute
  slot_kind: enum { K_FREE, K_WRITE, K_MERGE, K_SOURCE, K_GATHER };
  -- P_BOOKED entry taken by a gather's credit, P_ISSUE read waits for the
  -- channel, P_READ read outstanding, P_OLD write waits for its gathered old
  -- line, P_GATHER target waits for contributions, P_ORDER merge waits
  -- behind another, P_SEND line waits for a grant, P_TAIL delta and write in
  -- flight
  phase_t: enum { P_BOOKED, P_ISSUE, P_READ, P_OLD, P_GATHER, P_ORDER, P_SEND, P_TAIL };
  delta_t: enum { DL_NONE, DL_WAIT, DL_SENT, DL_DONE };
  dn_kind: enum { D_NONE, D_BOOKED, D_WRITE, D_READ, D_MERGE, D_CONTRIB };
  up_kind: enum { U_DELTA, U_CONTRIB, U_REBUILT };

  lock_entry: record
    valid: boolean;
    stripe: stripe_t;
    busy: array [sub_t] of boolean;
    whole: boolean;
  end;

  stripe_op: record
    kind: sop_kind;
    started: boolean;
    target: sub_t;
    send: array [sub_t] of boolean;
    need: count_t;
    passed: count_t;
    data: line_t;
    mask: line_t;
  end;

  slot_rec: record
    kind: slot_kind;
    phase: phase_t;
    stripe: stripe_t;
    data: line_t;
    mask: line_t;
    target: sub_t;
    add: boolean;
    rec: rec_t;
    err: boolean;
    fwrite: boolean;
    redo: boolean;
    nodelta: boolean;
    delta: delta_t;
    delta_value: line_t;
    writes: 0..2;
    wdata: line_t;
    wmask: line_t;
    cut: boolean;
    left: count_t;
    gathered: line_t;
  end;

  dn_rec: record
    kind: dn_kind;
    stripe: stripe_t;
    data: line_t;
    mask: line_t;
    fwrite: boolean;
    nodelta: boolean;
    borrow: boolean;
    target: sub_t;
    add: boolean;
    rec: rec_t;
    err: boolean;
  end;

  req_rec: record
    write: boolean;
    tag: slot_t;
    stripe: stripe_t;
    data: line_t;
    mask: line_t;
  end;

  read_rec: record
    tag: slot_t;
    stripe: stripe_t;
    data: line_t;
    bad: line_t;
    epoch: event_t;
  end;

  up_rec: record
    kind: up_kind;
    stripe: stripe_t;
    data: line_t;
    err: boolean;
    target: sub_t;
    add: boolean;
    src: sub_t;
    src_slot: slot_t;
  end;

  eb_rec: record
    valid: boolean;
    stripe: stripe_t;
    partial: line_t;
    rec: rec_t;
  end;

var
  failed: sub_or_none;
  ops_left: 0..OPS;
  events: event_t;
  epoch: event_t;
  core_reset_seen: boolean;

  -- fabric
  fab: record
    kind: fab_kind;
    stripe: stripe_t;
    sub: sub_t;
    mask: line_t;
    walking: boolean;
  end;
  resp: resp_state;

  -- DRAM, and the value each line should hold
  dram: array [stripe_t] of array [sub_t] of record
    data: line_t;
    bad: line_t;
  end;
  truth: array [stripe_t] of array [sub_t] of line_t;

  -- sequencer
  locks: array [lock_t] of lock_entry;
  sop: array [stripe_t] of stripe_op;
  recompute_due: array [stripe_t] of boolean;

  -- partitions, and the up-link request each one holds when it may not
  -- change it
  slots: array [sub_t] of array [slot_t] of slot_rec;
  dn: array [sub_t] of dn_rec;
  held: array [sub_t] of slot_or_none;

  -- request FIFOs and controllers
  req: array [sub_t] of record
    count: 0..REQ_DEPTH;
    q: array [0..REQ_DEPTH - 1] of req_rec;
  end;
  ctrl: array [sub_t] of record
    count: 0..CTRL_READS;
    r: array [0..CTRL_READS - 1] of read_rec;
  end;
  drop: array [sub_t] of 0..CTRL_READS;

  -- parity bank, one cache line shared by both stripes
  cache: record
    valid: boolean;
    stripe: stripe_t;
    partial: line_t;
  end;
  eb: array [eb_t] of eb_rec;
  records: array [rec_t] of record
    valid: boolean;
    stripe: stripe_t;
  end;
  bq: record
    count: 0..BANK_QUEUE;
    q: array [0..BANK_QUEUE - 1] of up_rec;
  end;
  flush_pending: boolean;

-- Bit operations on lines

function band(a: line_t; b: line_t): line_t;
begin
  return (a / 2) * (b / 2) * 2 + (a % 2) * (b % 2);
end;

function bnot(a: line_t): line_t;
begin
  return a ^ FULL;
end;

function bor(a: line_t; b: line_t): line_t;
begin
  return a ^ b ^ band(a, b);
end;

function merge_line(old: line_t; new: line_t; mask: line_t): line_t;
begin
  return band(old, bnot(mask)) ^ band(new, mask);
end;

function home(s: stripe_t): sub_t;
begin
  return s;
end;

-- Sequencer queries

function lock_of(s: stripe_t): 0..LOCKS;
begin
  for e: lock_t do
    if locks[e].valid & locks[e].stripe = s then
      return e;
    end;
  end;
  return LOCKS;
end;

function free_lock(): 0..LOCKS;
begin
  for e: lock_t do
    if !locks[e].valid then
      return e;
    end;
  end;
  return LOCKS;
end;

function lock_available(s: stripe_t): boolean;
begin
  return lock_of(s) != LOCKS | free_lock() != LOCKS;
end;

function line_busy(s: stripe_t; l: sub_t): boolean;
var e: 0..LOCKS;
begin
  e := lock_of(s);
  if e = LOCKS then
    return false;
  end;
  return locks[e].busy[l];
end;

function whole_locked(s: stripe_t): boolean;
var e: 0..LOCKS;
begin
  e := lock_of(s);
  if e = LOCKS then
    return false;
  end;
  return locks[e].whole;
end;

-- line l of stripe s holds a write that has reported OLD_BAD
function old_bad_write(s: stripe_t; l: sub_t): boolean;
begin
  return exists j: slot_t do
    slots[l][j].kind = K_WRITE & slots[l][j].stripe = s & slots[l][j].redo
  end;
end;

function record_holds(s: stripe_t): boolean;
begin
  return exists r: rec_t do records[r].valid & records[r].stripe = s end;
end;

-- a write that got OLD_BAD while another operation holds its stripe's
-- reservation
function redo_pending(s: stripe_t): boolean;
begin
  return exists i: sub_t do exists j: slot_t do
    slots[i][j].kind = K_WRITE & slots[i][j].stripe = s & slots[i][j].phase = P_OLD
    & slots[i][j].redo & !(sop[s].kind = S_REDO & sop[s].target = i)
  end end;
end;

function stripe_blocked(s: stripe_t): boolean;
begin
  return sop[s].kind != S_NONE | recompute_due[s] | redo_pending(s);
end;

function gather_waits(): boolean;
begin
  return exists s: stripe_t do
    (sop[s].kind != S_NONE & !sop[s].started) | recompute_due[s] | redo_pending(s)
  end;
end;

-- Partition queries

function free_data_slot(i: sub_t): slot_or_none;
begin
  for j: 0..LINE_DEPTH - 1 do
    if slots[i][j].kind = K_FREE then
      return j;
    end;
  end;
  return NO_SLOT;
end;

-- A write or merge on the down-link has its entry already counted.
function data_credit(i: sub_t): slot_or_none;
begin
  if dn[i].kind = D_WRITE | dn[i].kind = D_MERGE then
    return NO_SLOT;
  end;
  return free_data_slot(i);
end;

function rebuild_credit(i: sub_t): boolean;
begin
  return slots[i][SOURCE_SLOT].kind = K_FREE & !(dn[i].kind = D_WRITE & dn[i].borrow);
end;

function contrib_entry(i: sub_t): slot_or_none;
begin
  if REBUILD_ENTRY then
    return rebuild_credit(i) ? SOURCE_SLOT : NO_SLOT;
  end;
  return data_credit(i);
end;

function may_borrow(i: sub_t): boolean;
begin
  return free_data_slot(i) = NO_SLOT & rebuild_credit(i)
         & (!LEND_STOPS_FOR_GATHER | !gather_waits());
end;

-- Credits that a gathering operation takes when it starts. The target of a
-- write to the failed line takes a data entry, a redo already holds its own.
function credits_free(s: stripe_t): boolean;
var t: sub_t;
begin
  t := sop[s].target;
  switch sop[s].kind
  case S_REBUILD, S_RECOMPUTE:
    if !rebuild_credit(t) then
      return false;
    end;
  case S_FWRITE:
    if data_credit(t) = NO_SLOT | dn[t].kind != D_NONE then
      return false;
    end;
  end;
  if ALL_CREDITS_AT_ONCE then
    return forall i: sub_t do !sop[s].send[i] | contrib_entry(i) != NO_SLOT end;
  end;
  return true;
end;

function own_line(s: stripe_t): sub_or_none;
begin
  if sop[s].kind = S_FWRITE | sop[s].kind = S_REDO then
    return sop[s].target;
  end;
  return NONE;
end;

-- A redo passes another write of its stripe that has reported OLD_BAD. That
-- write has written nothing, so the redo gathers its marked line and ends
-- spoilt, and the other redo follows.
function lines_held_against(s: stripe_t): boolean;
var e: 0..LOCKS;
begin
  e := lock_of(s);
  if e = LOCKS then
    return false;
  end;
  return exists i: sub_t do
    i != own_line(s) & locks[e].busy[i]
    & !(REDO_PASSES_OLD_BAD & sop[s].kind = S_REDO & old_bad_write(s, i))
  end;
end;

function merge_room(i: sub_t): boolean;
begin
  return slots[i][MERGE_SLOT].kind = K_FREE | free_data_slot(i) != NO_SLOT;
end;

function can_enqueue(i: sub_t): boolean;
begin
  return !DRAIN_STALE_READS | drop[i] = 0;
end;

function recompute_in(i: sub_t; s: stripe_t): boolean;
begin
  return ORDER_MERGE_BEHIND_RECOMPUTE
         & slots[i][SOURCE_SLOT].kind = K_GATHER & slots[i][SOURCE_SLOT].stripe = s;
end;

function may_grant(i: sub_t; j: slot_t): boolean;
begin
  return REQUEST_MAY_CHANGE | held[i] = j;
end;

-- Bank queries

function eb_count(): 0..EB_SIZE;
var n: 0..EB_SIZE;
begin
  n := 0;
  for k: eb_t do
    if eb[k].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_records(): 0..RECORDS;
var n: 0..RECORDS;
begin
  n := 0;
  for r: rec_t do
    if !records[r].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function deltas_queued(): 0..BANK_QUEUE;
var n: 0..BANK_QUEUE;
begin
  n := 0;
  for k: 0..BANK_QUEUE - 1 do
    if k < bq.count & bq.q[k].kind = U_DELTA then
      n := n + 1;
    end;
  end;
  return n;
end;

function eviction_room(): boolean;
begin
  return EB_SIZE - eb_count() > deltas_queued()
         & (!RESERVE_RECORD | free_records() > deltas_queued());
end;

-- A victim of a stripe under a started gathering operation stays in the
-- eviction buffer until every contribution of that operation has passed the
-- bank.
function pinned(s: stripe_t): boolean;
begin
  if sop[s].kind = S_NONE | !sop[s].started then
    return false;
  end;
  if PIN_UNTIL_PASSED then
    return sop[s].passed < sop[s].need;
  end;
  return true;
end;

-- parity XOR partial XOR every data line, zero when the stripe is consistent
function stripe_xor(s: stripe_t): line_t;
var x: line_t;
begin
  x := dram[s][home(s)].data;
  if cache.valid & cache.stripe = s then
    x := x ^ cache.partial;
  end;
  for l: sub_t do
    if l != home(s) then
      if l = failed then
        x := x ^ truth[s][l];
      else
        x := x ^ dram[s][l].data;
      end;
    end;
  end;
  return x;
end;

function stripe_bad(s: stripe_t): line_t;
var x: line_t;
begin
  x := 0;
  for l: sub_t do
    if l != failed then
      x := bor(x, dram[s][l].bad);
    end;
  end;
  return x;
end;

function quiet(): boolean;
begin
  return fab.kind = F_NONE & resp = R_FREE & !flush_pending
    & (forall e: lock_t do !locks[e].valid end)
    & (forall s: stripe_t do sop[s].kind = S_NONE & !recompute_due[s] end)
    & (forall i: sub_t do
         dn[i].kind = D_NONE & req[i].count = 0 & ctrl[i].count = 0
         & (forall j: slot_t do slots[i][j].kind = K_FREE end)
       end)
    & bq.count = 0 & eb_count() = 0 & free_records() = RECORDS;
end;

-- Clearing

procedure clear_slot(i: sub_t; j: slot_t);
begin
  undefine slots[i][j];
  slots[i][j].kind := K_FREE;
end;

procedure clear_dn(i: sub_t);
begin
  undefine dn[i];
  dn[i].kind := D_NONE;
end;

procedure clear_fab();
begin
  undefine fab;
  fab.kind := F_NONE;
end;

procedure clear_sop(s: stripe_t);
begin
  undefine sop[s];
  sop[s].kind := S_NONE;
end;

procedure clear_lock(e: lock_t);
begin
  undefine locks[e];
  locks[e].valid := false;
end;

-- Lock table

procedure take_line(s: stripe_t; l: sub_or_none; whole: boolean);
var e: 0..LOCKS;
begin
  e := lock_of(s);
  if e = LOCKS then
    e := free_lock();
    assert e != LOCKS "lock table entry taken without a free one";
    locks[e].valid := true;
    locks[e].stripe := s;
    for i: sub_t do
      locks[e].busy[i] := false;
    end;
    locks[e].whole := false;
  end;
  if l != NONE then
    assert !locks[e].busy[l] "two writes own one line";
    locks[e].busy[l] := true;
  end;
  if whole then
    assert !locks[e].whole "two operations own one stripe";
    locks[e].whole := true;
  end;
end;

procedure release(s: stripe_t; l: sub_or_none; whole: boolean);
var e: 0..LOCKS;
begin
  e := lock_of(s);
  assert e != LOCKS "release of a stripe that holds no lock entry";
  if l != NONE then
    assert locks[e].busy[l] "release of a line that is not busy";
    locks[e].busy[l] := false;
  end;
  if whole then
    assert locks[e].whole "release of a whole-stripe lock that is not held";
    locks[e].whole := false;
  end;
  if !locks[e].whole & !(exists i: sub_t do locks[e].busy[i] end) then
    clear_lock(e);
  end;
end;

-- Stripe operations

procedure reserve_op(s: stripe_t; kind: sop_kind; target: sub_t);
var n: count_t;
begin
  take_line(s, NONE, true);
  sop[s].kind := kind;
  sop[s].started := false;
  sop[s].target := target;
  sop[s].passed := 0;
  n := 0;
  for i: sub_t do
    -- a recompute rebuilds the parity line from every data line
    sop[s].send[i] := i != target & (i != failed | kind = S_RECOMPUTE);
    if sop[s].send[i] then
      n := n + 1;
    end;
  end;
  sop[s].need := n;
end;

procedure book_entry(i: sub_t; j: slot_t; s: stripe_t);
begin
  assert slots[i][j].kind = K_FREE "credit taken for an entry in use";
  slots[i][j].kind := K_SOURCE;
  slots[i][j].phase := P_BOOKED;
  slots[i][j].stripe := s;
  slots[i][j].writes := 0;
end;

procedure start_gather(i: sub_t; j: slot_t; n: count_t);
begin
  slots[i][j].left := n;
  slots[i][j].gathered := 0;
  slots[i][j].err := false;
end;

procedure begin_op(s: stripe_t);
var t: sub_t; j: slot_or_none;
begin
  t := sop[s].target;
  sop[s].started := true;
  switch sop[s].kind
  case S_REBUILD, S_RECOMPUTE:
    slots[t][SOURCE_SLOT].kind := K_GATHER;
    slots[t][SOURCE_SLOT].phase := P_GATHER;
    slots[t][SOURCE_SLOT].stripe := s;
    slots[t][SOURCE_SLOT].writes := 0;
    start_gather(t, SOURCE_SLOT, sop[s].need);
  case S_FWRITE:
    dn[t].kind := D_WRITE;
    dn[t].stripe := s;
    dn[t].data := sop[s].data;
    dn[t].mask := sop[s].mask;
    dn[t].fwrite := true;
    dn[t].nodelta := false;
    dn[t].borrow := false;
  case S_REDO:
    for k: 0..LINE_DEPTH + 1 do
      if slots[t][k].kind = K_WRITE & slots[t][k].stripe = s & slots[t][k].redo then
        start_gather(t, k, sop[s].need);
      end;
    end;
  end;
  if ALL_CREDITS_AT_ONCE then
    for i: sub_t do
      if sop[s].send[i] then
        j := contrib_entry(i);
        book_entry(i, j, s);
      end;
    end;
  end;
end;

procedure finish_op(s: stripe_t);
begin
  release(s, NONE, true);
  clear_sop(s);
end;

-- Request FIFO and controller

procedure push_req(i: sub_t; write: boolean; tag: slot_t; s: stripe_t; data: line_t; mask: line_t);
begin
  assert req[i].count < REQ_DEPTH "request FIFO bound of the model exceeded";
  req[i].q[req[i].count].write := write;
  req[i].q[req[i].count].tag := tag;
  req[i].q[req[i].count].stripe := s;
  req[i].q[req[i].count].data := data;
  req[i].q[req[i].count].mask := mask;
  req[i].count := req[i].count + 1;
end;

procedure clear_req(i: sub_t);
begin
  undefine req[i].q;
  req[i].count := 0;
end;

procedure push_write(i: sub_t; j: slot_t; data: line_t; mask: line_t);
begin
  slots[i][j].wdata := data;
  slots[i][j].wmask := mask;
  slots[i][j].writes := slots[i][j].writes + 1;
  push_req(i, true, j, slots[i][j].stripe, data, mask);
end;

procedure issue_read(i: sub_t; j: slot_t);
begin
  if can_enqueue(i) then
    push_req(i, false, j, slots[i][j].stripe, 0, 0);
    slots[i][j].phase := P_READ;
  else
    slots[i][j].phase := P_ISSUE;
  end;
end;

-- OLD_BAD: the write gathers its old line under a whole-stripe reservation,
-- taken now or once the stripe's current operation has finished
procedure old_bad(i: sub_t; j: slot_t);
var s: stripe_t;
begin
  s := slots[i][j].stripe;
  slots[i][j].redo := true;
  slots[i][j].phase := P_OLD;

  cover "redo goes ahead of a reserved recompute that waits for its line"
    EVENTS < 2 | SECOND_PLACES < 3 | (sop[s].kind = S_RECOMPUTE & !sop[s].started);

  -- A reserved recompute that has not started waits for this line, so the
  -- redo goes ahead of it. The model hands the reservation to the redo and
  -- queues the recompute again, which holds back new requests of the stripe
  -- as the reservation did and lets it reserve once no redo waits. The other
  -- gathers need a failed subchannel, where no write is redone.
  if REDO_PASSES_RESERVED & sop[s].kind = S_RECOMPUTE & !sop[s].started then
    finish_op(s);
    recompute_due[s] := true;
  end;

  if sop[s].kind = S_NONE then
    reserve_op(s, S_REDO, i);
  end;
end;

-- Partition: a response lands in its entry

procedure old_line(i: sub_t; j: slot_t; old: line_t; bad: line_t);
var s: stripe_t; n: line_t; m: line_t; good: line_t;
begin
  s := slots[i][j].stripe;
  n := slots[i][j].data;
  m := slots[i][j].mask;
  good := bnot(bad);
  if !core_reset_seen then
    assert band(old ^ n ^ m, good) = 0 "old line is not the line before this write";
  end;

  if bad = 0 then
    slots[i][j].delta_value := band(old ^ n, m);
    slots[i][j].delta := DL_WAIT;
    push_write(i, j, merge_line(old, n, m), m);
    slots[i][j].phase := P_TAIL;
  elsif failed = NONE & !(LENT_ENTRY_NEVER_REDOES & j = SOURCE_SLOT) then
    old_bad(i, j);
  else
    -- BAD_DONE: another subchannel is failed, or the write is in a lent
    -- rebuild entry, whose redo could hold the entry that another one needs
    slots[i][j].delta_value := band(old ^ n, band(m, good));
    slots[i][j].delta := DL_WAIT;
    if KEEP_BAD_BYTES then
      truth[s][i] := n ^ band(m, bad);
      if band(m, good) != 0 then
        push_write(i, j, merge_line(old, n, band(m, good)), band(m, good));
      end;
    else
      push_write(i, j, merge_line(old, n, m), m);
    end;
    slots[i][j].phase := P_TAIL;
  end;
end;

procedure merge_read(i: sub_t; j: slot_t; old: line_t; bad: line_t);
var s: stripe_t; parity: line_t;
begin
  s := slots[i][j].stripe;
  if bad = 0 then
    push_write(i, j, old ^ slots[i][j].data, FULL);
    slots[i][j].phase := P_TAIL;
  elsif failed != NONE then
    -- only the good bytes are merged, the bad ones stay marked
    if bnot(bad) != 0 then
      push_write(i, j, merge_line(old, old ^ slots[i][j].data, bnot(bad)), bnot(bad));
    end;
    slots[i][j].phase := P_TAIL;
  elsif RECOMPUTE_UNDER_LOCK then
    -- the sequencer recomputes the stripe under its lock
    recompute_due[s] := true;
    if MERGE_GOOD_BYTES_FIRST then
      -- A recompute that a second bad line spoils writes nothing, so the good
      -- bytes take the partial now and the merge finishes like any other.
      if bnot(bad) != 0 then
        push_write(i, j, merge_line(old, old ^ slots[i][j].data, bnot(bad)), bnot(bad));
      end;
      slots[i][j].phase := P_TAIL;
    else
      -- partial dropped
      assert records[slots[i][j].rec].valid "merge of a free eviction record";
      records[slots[i][j].rec].valid := false;
      undefine records[slots[i][j].rec].stripe;
      clear_slot(i, j);
    end;
  else
    -- parity rebuilt at once from the data lines as they are now
    parity := 0;
    for l: sub_t do
      if l != home(s) then
        parity := parity ^ dram[s][l].data;
      end;
    end;
    push_write(i, j, parity, FULL);
    slots[i][j].phase := P_TAIL;
  end;
end;

procedure respond(i: sub_t; tag: slot_t; data: line_t; bad: line_t; from_epoch: event_t);
begin
  assert slots[i][tag].kind != K_FREE & slots[i][tag].phase = P_READ "response for an entry that waits for none";
  assert from_epoch = epoch "response of a read from before a core reset taken as new";
  switch slots[i][tag].kind
  case K_WRITE:
    old_line(i, tag, data, bad);
  case K_MERGE:
    merge_read(i, tag, data, bad);
  case K_SOURCE:
    slots[i][tag].data := data;
    slots[i][tag].err := bad != 0;
    slots[i][tag].phase := P_SEND;
  end;
end;

-- Partition: a gather has all its contributions

procedure gathered(i: sub_t; j: slot_t);
var s: stripe_t; n: line_t; m: line_t; old: line_t;
begin
  s := slots[i][j].stripe;
  switch sop[s].kind
  case S_REBUILD:
    if !slots[i][j].err & !core_reset_seen then
      assert slots[i][j].gathered = truth[s][i] "rebuild returns a wrong line without an error";
    end;
    slots[i][j].phase := P_SEND;
  case S_RECOMPUTE:
    if slots[i][j].err then
      clear_slot(i, j);
      finish_op(s);
    else
      push_write(i, j, slots[i][j].gathered, FULL);
      slots[i][j].phase := P_TAIL;
    end;
  case S_FWRITE, S_REDO:
    n := slots[i][j].data;
    m := slots[i][j].mask;
    old := slots[i][j].gathered;
    if slots[i][j].err then
      -- the write fails and leaves the line as it was
      truth[s][i] := n ^ m;
      slots[i][j].delta := DL_NONE;
    else
      if !core_reset_seen then
        assert old = (n ^ m) "gathered old line misses an earlier write";
      end;
      slots[i][j].delta_value := band(old ^ n, m);
      slots[i][j].delta := DL_WAIT;
      if slots[i][j].redo & FULL_LINE_REDO then
        push_write(i, j, merge_line(old, n, m), FULL);
      end;
    end;
    slots[i][j].phase := P_TAIL;
  else
    error "contributions gathered with no stripe operation";
  end;
end;

-- Bank

procedure bq_pop();
begin
  for k: 0..BANK_QUEUE - 2 do
    if k + 1 < bq.count then
      bq.q[k] := bq.q[k + 1];
    end;
  end;
  bq.count := bq.count - 1;
  undefine bq.q[bq.count];
end;

procedure bq_push(m: up_rec);
begin
  assert bq.count < BANK_QUEUE "bank queue bound of the model exceeded";
  bq.q[bq.count] := m;
  bq.count := bq.count + 1;
end;

procedure evict();
var r: 0..RECORDS; k: 0..EB_SIZE;
begin
  r := RECORDS;
  for x: rec_t do
    if !records[x].valid then
      r := x;
    end;
  end;
  k := EB_SIZE;
  for x: eb_t do
    if !eb[x].valid & k = EB_SIZE then
      k := x;
    end;
  end;
  assert k != EB_SIZE "victim finds no free eviction slot";
  assert r != RECORDS "victim finds no free eviction record";
  records[r].valid := true;
  records[r].stripe := cache.stripe;
  eb[k].valid := true;
  eb[k].stripe := cache.stripe;
  eb[k].partial := cache.partial;
  eb[k].rec := r;
  undefine cache;
  cache.valid := false;
end;

procedure eb_pop();
begin
  for k: eb_t do
    if k + 1 < EB_SIZE then
      eb[k] := eb[k + 1];
    end;
  end;
  undefine eb[EB_SIZE - 1];
  eb[EB_SIZE - 1].valid := false;
end;

procedure channel_reset(i: sub_t);
var s: stripe_t; cut_done: boolean;
begin
  cut_done := false;
  clear_req(i);
  undefine ctrl[i].r;
  ctrl[i].count := 0;
  drop[i] := 0;

  if REPLAY_AFTER_CHANNEL_RESET then
    -- every request that the controller had not finished is issued again,
    -- reads first
    for j: slot_t do
      if slots[i][j].kind != K_FREE & slots[i][j].phase = P_READ then
        push_req(i, false, j, slots[i][j].stripe, 0, 0);
      end;
    end;
    for j: slot_t do
      if slots[i][j].kind != K_FREE & slots[i][j].writes > 0 then
        if slots[i][j].kind = K_WRITE & slots[i][j].delta = DL_DONE then
          cut_done := true;
        end;
        slots[i][j].writes := 0;
        push_write(i, j, slots[i][j].wdata, slots[i][j].wmask);
      end;
    end;
  else
    -- operations that still needed the controller end with an error
    for j: slot_t do
      if slots[i][j].kind != K_FREE then
        s := slots[i][j].stripe;
      end;
      switch slots[i][j].kind
      case K_WRITE:
        if slots[i][j].phase = P_ISSUE | slots[i][j].phase = P_READ then
          truth[s][i] := slots[i][j].data ^ slots[i][j].mask;
          release(s, i, false);
          clear_slot(i, j);
        elsif slots[i][j].phase = P_TAIL & slots[i][j].writes > 0 then
          truth[s][i] := slots[i][j].data ^ slots[i][j].mask;
          slots[i][j].writes := 0;
          slots[i][j].cut := true;
          if slots[i][j].delta = DL_WAIT then
            slots[i][j].delta := DL_NONE;
          end;
          if slots[i][j].delta = DL_DONE then
            cut_done := true;
          end;
        end;
      case K_MERGE:
        if slots[i][j].phase != P_TAIL | slots[i][j].writes > 0 then
          records[slots[i][j].rec].valid := false;
          undefine records[slots[i][j].rec].stripe;
          recompute_due[s] := true;
          clear_slot(i, j);
        end;
      case K_SOURCE:
        if slots[i][j].phase = P_ISSUE | slots[i][j].phase = P_READ then
          slots[i][j].data := 0;
          slots[i][j].err := true;
          slots[i][j].phase := P_SEND;
        end;
      case K_GATHER:
        if slots[i][j].phase = P_TAIL then
          recompute_due[s] := true;
          clear_slot(i, j);
          finish_op(s);
        end;
      end;
    end;
  end;

  cover "C5 channel reset cuts off a write whose delta is in the bank" cut_done;
end;

procedure core_reset();
begin
  core_reset_seen := true;
  epoch := epoch + 1;
  clear_fab();
  resp := R_FREE;
  for e: lock_t do
    clear_lock(e);
  end;
  for s: stripe_t do
    clear_sop(s);
    recompute_due[s] := false;
  end;
  for i: sub_t do
    for j: slot_t do
      clear_slot(i, j);
    end;
    clear_dn(i);
    clear_req(i);
    held[i] := NO_SLOT;
    -- reads already forwarded are counted and dropped when they return
    drop[i] := ctrl[i].count;
  end;
  undefine cache;
  cache.valid := false;
  for k: eb_t do
    undefine eb[k];
    eb[k].valid := false;
  end;
  for r: rec_t do
    undefine records[r];
    records[r].valid := false;
  end;
  undefine bq.q;
  bq.count := 0;
  flush_pending := false;
end;

-- Start: DRAM all zero, with an optional open partial that the parity line
-- already reflects, an optional failed subchannel (a parity home or a data
-- line of both stripes), and an optional latent uncorrectable byte 1 that
-- uses one event. With EVENTS of 2, a second latent byte can sit in one of
-- the places that SECOND_PLACES allows.

ruleset f: 0..2; open: 0..STRIPES; bad_stripe: stripe_t; bad_line: sub_or_none; second: 0..3 do
startstate "start"
  failed := (f = 0) ? NONE : ((f = 1) ? 0 : SUBS - 1);
  ops_left := OPS;
  events := 0;
  epoch := 0;
  core_reset_seen := false;
  clear_fab();
  resp := R_FREE;
  for s: stripe_t do
    for i: sub_t do
      dram[s][i].data := 0;
      dram[s][i].bad := 0;
      truth[s][i] := 0;
    end;
    clear_sop(s);
    recompute_due[s] := false;
  end;
  for e: lock_t do
    clear_lock(e);
  end;
  for i: sub_t do
    for j: slot_t do
      clear_slot(i, j);
    end;
    clear_dn(i);
    held[i] := NO_SLOT;
    clear_req(i);
    undefine ctrl[i].r;
    ctrl[i].count := 0;
    drop[i] := 0;
  end;
  undefine cache;
  cache.valid := false;
  for k: eb_t do
    undefine eb[k];
    eb[k].valid := false;
  end;
  for r: rec_t do
    undefine records[r];
    records[r].valid := false;
  end;
  undefine bq.q;
  bq.count := 0;
  flush_pending := false;

  if open < STRIPES & (failed = NONE | failed != home(open)) then
    cache.valid := true;
    cache.stripe := open;
    cache.partial := FULL;
    dram[open][home(open)].data := FULL;
  end;
  if bad_line != NONE & bad_line != failed then
    dram[bad_stripe][bad_line].bad := 2;
    events := 1;
    if EVENTS > 1 & second > 0 & second <= SECOND_PLACES then
      events := 2;
      switch second
      case 1:
        dram[1 - bad_stripe][home(1 - bad_stripe)].bad := 2;
      case 2:
        for k: sub_t do
          if bad_line != home(bad_stripe) & k != home(bad_stripe) & k != bad_line then
            dram[bad_stripe][k].bad := 2;
          end;
        end;
      case 3:
        dram[bad_stripe][home(bad_stripe)].bad := 2;
      end;
    end;
  end;
endstartstate;
endruleset;

-- Fabric requests

ruleset s: stripe_t; l: sub_t; m: 1..FULL do
rule "fabric offers a line write"
  fab.kind = F_NONE & ops_left > 0 & l != home(s) & m = FULL
==>
  fab.kind := F_WRITE;
  fab.stripe := s;
  fab.sub := l;
  fab.mask := m;
  ops_left := ops_left - 1;
endrule;
endruleset;

ruleset s: stripe_t do
rule "fabric offers a rebuild read"
  fab.kind = F_NONE & ops_left > 0 & failed != NONE & failed != home(s)
==>
  fab.kind := F_REBUILD;
  fab.stripe := s;
  fab.sub := failed;
  ops_left := ops_left - 1;
endrule;
endruleset;

rule "fabric offers a flush"
  fab.kind = F_NONE & ops_left > 0
==>
  fab.kind := F_FLUSH;
  fab.walking := false;
  ops_left := ops_left - 1;
endrule;

rule "fabric takes the rebuilt line"
  resp = R_FULL
==>
  resp := R_FREE;
endrule;

-- Sequencer admission

-- With no data entry free, the write borrows the rebuild entry.
rule "sequencer admits a line write"
  fab.kind = F_WRITE & fab.sub != failed
  & !stripe_blocked(fab.stripe)
  & lock_available(fab.stripe)
  & !line_busy(fab.stripe, fab.sub)
  & dn[fab.sub].kind = D_NONE
  & (free_data_slot(fab.sub) != NO_SLOT | may_borrow(fab.sub))
==>
var s: stripe_t; l: sub_t; n: line_t;
begin
  s := fab.stripe;
  l := fab.sub;
  n := truth[s][l] ^ fab.mask;
  dn[l].kind := D_WRITE;
  dn[l].stripe := s;
  dn[l].data := n;
  dn[l].mask := fab.mask;
  dn[l].fwrite := false;
  dn[l].nodelta := home(s) = failed;
  dn[l].borrow := free_data_slot(l) = NO_SLOT;
  truth[s][l] := n;
  take_line(s, l, false);
  clear_fab();
endrule;

rule "sequencer reserves a stripe for a write to the failed line"
  fab.kind = F_WRITE & fab.sub = failed
  & !stripe_blocked(fab.stripe)
  & lock_available(fab.stripe)
  & !line_busy(fab.stripe, fab.sub)
==>
var s: stripe_t; l: sub_t; n: line_t;
begin
  s := fab.stripe;
  l := fab.sub;
  n := truth[s][l] ^ fab.mask;
  truth[s][l] := n;
  take_line(s, l, false);
  reserve_op(s, S_FWRITE, l);
  sop[s].data := n;
  sop[s].mask := fab.mask;
  clear_fab();
endrule;

rule "sequencer reserves a stripe for a rebuild read"
  fab.kind = F_REBUILD
  & !stripe_blocked(fab.stripe)
  & lock_available(fab.stripe)
==>
  reserve_op(fab.stripe, S_REBUILD, fab.sub);
  clear_fab();
endrule;

rule "sequencer starts a flush"
  fab.kind = F_FLUSH & !fab.walking
  & (forall e: lock_t do !locks[e].valid end)
  & (forall s: stripe_t do !recompute_due[s] end)
  & free_records() = RECORDS
==>
  fab.walking := true;
  flush_pending := true;
endrule;

rule "flush finishes"
  fab.kind = F_FLUSH & fab.walking & !flush_pending & free_records() = RECORDS
==>
  clear_fab();
endrule;

ruleset s: stripe_t; l: sub_t; j: 0..LINE_DEPTH + 1 do
rule "sequencer reserves a stripe to redo a write"
  sop[s].kind = S_NONE
  & slots[l][j].kind = K_WRITE & slots[l][j].stripe = s
  & slots[l][j].phase = P_OLD & slots[l][j].redo
==>
  reserve_op(s, S_REDO, l);
endrule;
endruleset;

ruleset s: stripe_t do
rule "sequencer reserves a stripe to recompute its parity"
  recompute_due[s] & sop[s].kind = S_NONE & !redo_pending(s)
  & lock_available(s)
==>
  recompute_due[s] := false;
  reserve_op(s, S_RECOMPUTE, home(s));
endrule;

rule "sequencer starts a gathering operation"
  sop[s].kind != S_NONE & !sop[s].started
  & !lines_held_against(s)
  & !record_holds(s)
  & credits_free(s)
==>
  begin_op(s);
endrule;
endruleset;

ruleset s: stripe_t; i: sub_t do
rule "sequencer sends a contribution read"
  sop[s].kind != S_NONE & sop[s].started & sop[s].send[i]
  & dn[i].kind = D_NONE
  & (ALL_CREDITS_AT_ONCE | contrib_entry(i) != NO_SLOT)
==>
  if !ALL_CREDITS_AT_ONCE then
    book_entry(i, contrib_entry(i), s);
  end;
  dn[i].kind := D_READ;
  dn[i].stripe := s;
  dn[i].target := sop[s].target;
  -- the lowest source carries the partial parity
  dn[i].add := !(exists k: sub_t do k < i & k != sop[s].target & (k != failed | sop[s].kind = S_RECOMPUTE) end);
  sop[s].send[i] := false;
endrule;
endruleset;

-- Partition: down-link arrivals

ruleset i: sub_t do
rule "partition takes a down-link line"
  dn[i].kind = D_WRITE | dn[i].kind = D_READ | dn[i].kind = D_MERGE | dn[i].kind = D_CONTRIB
==>
var j: slot_or_none; s: stripe_t;
begin
  s := dn[i].stripe;
  switch dn[i].kind
  case D_WRITE:
    if dn[i].borrow then
      j := SOURCE_SLOT;
      assert slots[i][j].kind = K_FREE "write sent on a lent rebuild credit finds the entry in use";
    else
      j := free_data_slot(i);
      assert j != NO_SLOT "write sent without a data credit";
    end;
    slots[i][j].kind := K_WRITE;
    slots[i][j].stripe := s;
    slots[i][j].data := dn[i].data;
    slots[i][j].mask := dn[i].mask;
    slots[i][j].fwrite := dn[i].fwrite;
    slots[i][j].redo := false;
    slots[i][j].nodelta := dn[i].nodelta;
    slots[i][j].delta := DL_NONE;
    slots[i][j].writes := 0;
    slots[i][j].cut := false;
    if dn[i].fwrite then
      slots[i][j].phase := P_OLD;
      start_gather(i, j, sop[s].need);
    elsif dn[i].nodelta then
      push_write(i, j, dn[i].data, dn[i].mask);
      slots[i][j].phase := P_TAIL;
    else
      issue_read(i, j);
    end;

  case D_READ:
    j := NO_SLOT;
    for k: 0..LINE_DEPTH + 1 do
      if slots[i][k].kind = K_SOURCE & slots[i][k].phase = P_BOOKED & slots[i][k].stripe = s then
        j := k;
      end;
    end;
    assert j != NO_SLOT "contribution read sent without a credit";
    slots[i][j].target := dn[i].target;
    slots[i][j].add := dn[i].add;
    slots[i][j].err := false;
    slots[i][j].writes := 0;
    issue_read(i, j);

  case D_MERGE:
    if slots[i][MERGE_SLOT].kind = K_FREE then
      j := MERGE_SLOT;
    else
      j := free_data_slot(i);
      assert j != NO_SLOT "merge sent without a merge or data credit";
    end;
    slots[i][j].kind := K_MERGE;
    slots[i][j].stripe := s;
    slots[i][j].data := dn[i].data;
    slots[i][j].rec := dn[i].rec;
    slots[i][j].writes := 0;
    if (exists k: slot_t do k != j & slots[i][k].kind = K_MERGE & slots[i][k].stripe = s end)
       | recompute_in(i, s) then
      slots[i][j].phase := P_ORDER;
    else
      issue_read(i, j);
    end;

  case D_CONTRIB:
    j := NO_SLOT;
    for k: 0..LINE_DEPTH + 1 do
      if ((slots[i][k].kind = K_GATHER & slots[i][k].phase = P_GATHER)
          | (slots[i][k].kind = K_WRITE & slots[i][k].phase = P_OLD))
         & slots[i][k].stripe = s & sop[s].started & sop[s].target = i then
        j := k;
      end;
    end;
    assert j != NO_SLOT "contribution for a partition that gathers none";
    slots[i][j].gathered := slots[i][j].gathered ^ dn[i].data;
    slots[i][j].err := slots[i][j].err | dn[i].err;
    slots[i][j].left := slots[i][j].left - 1;
    if slots[i][j].left = 0 then
      gathered(i, j);
    end;
  end;
  clear_dn(i);
endrule;
endruleset;

-- Partition: requests and completions

ruleset i: sub_t; j: slot_t do
rule "partition issues a held read"
  slots[i][j].kind != K_FREE & slots[i][j].phase = P_ISSUE & can_enqueue(i)
==>
  issue_read(i, j);
endrule;

rule "partition starts a merge held behind another"
  slots[i][j].kind = K_MERGE & slots[i][j].phase = P_ORDER
  & !(exists k: slot_t do k != j & slots[i][k].kind = K_MERGE & slots[i][k].stripe = slots[i][j].stripe
        & slots[i][k].phase != P_ORDER end)
  & !recompute_in(i, slots[i][j].stripe)
==>
  issue_read(i, j);
endrule;

rule "partition finishes a write"
  slots[i][j].kind = K_WRITE & slots[i][j].phase = P_TAIL
  & slots[i][j].writes = 0 & (slots[i][j].delta = DL_NONE | slots[i][j].delta = DL_DONE)
==>
var s: stripe_t;
begin
  s := slots[i][j].stripe;
  if slots[i][j].cut & slots[i][j].delta = DL_DONE then
    recompute_due[s] := true;
  end;
  release(s, i, false);
  if slots[i][j].fwrite | slots[i][j].redo then
    assert sop[s].kind != S_NONE & sop[s].started "rebuilt write finishes without its stripe operation";
    finish_op(s);
  end;
  clear_slot(i, j);
endrule;

rule "partition finishes a merge"
  slots[i][j].kind = K_MERGE & slots[i][j].phase = P_TAIL & slots[i][j].writes = 0
==>
  assert records[slots[i][j].rec].valid "merge done for a free eviction record";
  records[slots[i][j].rec].valid := false;
  undefine records[slots[i][j].rec].stripe;
  clear_slot(i, j);
endrule;

rule "recompute finishes"
  slots[i][j].kind = K_GATHER & slots[i][j].phase = P_TAIL & slots[i][j].writes = 0
==>
var s: stripe_t;
begin
  s := slots[i][j].stripe;
  clear_slot(i, j);
  finish_op(s);
endrule;

-- Without the change of request, a partition presents one waiting line and
-- keeps it until the grant.
rule "partition presents an up-link request"
  !REQUEST_MAY_CHANGE & held[i] = NO_SLOT
  & ((slots[i][j].kind = K_WRITE & slots[i][j].delta = DL_WAIT)
     | ((slots[i][j].kind = K_SOURCE | slots[i][j].kind = K_GATHER) & slots[i][j].phase = P_SEND))
==>
  held[i] := j;
endrule;
endruleset;

-- Link hub grants

ruleset i: sub_t; j: slot_t do
rule "hub grants a delta"
  slots[i][j].kind = K_WRITE & slots[i][j].delta = DL_WAIT & may_grant(i, j)
  & bq.count < BANK_QUEUE & eviction_room()
==>
var m: up_rec;
begin
  m.kind := U_DELTA;
  m.stripe := slots[i][j].stripe;
  m.data := slots[i][j].delta_value;
  m.err := false;
  m.add := false;
  undefine m.target;
  m.src := i;
  m.src_slot := j;
  bq_push(m);
  slots[i][j].delta := DL_SENT;
  if !REQUEST_MAY_CHANGE then
    held[i] := NO_SLOT;
  end;
endrule;

rule "hub grants a contribution"
  slots[i][j].kind = K_SOURCE & slots[i][j].phase = P_SEND & may_grant(i, j)
  & bq.count < BANK_QUEUE
  & (!BOOK_DOWNLINK | dn[slots[i][j].target].kind = D_NONE)
==>
var m: up_rec;
begin
  if BOOK_DOWNLINK then
    dn[slots[i][j].target].kind := D_BOOKED;
  end;
  m.kind := U_CONTRIB;
  m.stripe := slots[i][j].stripe;
  m.data := slots[i][j].data;
  m.err := slots[i][j].err;
  m.target := slots[i][j].target;
  m.add := slots[i][j].add;
  m.src := i;
  m.src_slot := j;
  bq_push(m);
  clear_slot(i, j);
  if !REQUEST_MAY_CHANGE then
    held[i] := NO_SLOT;
  end;
endrule;

rule "hub grants a rebuilt line"
  slots[i][j].kind = K_GATHER & slots[i][j].phase = P_SEND & may_grant(i, j)
  & bq.count < BANK_QUEUE & resp = R_FREE
==>
var m: up_rec; s: stripe_t;
begin
  resp := R_BOOKED;
  s := slots[i][j].stripe;
  m.kind := U_REBUILT;
  m.stripe := s;
  m.data := slots[i][j].gathered;
  m.err := slots[i][j].err;
  undefine m.target;
  m.add := false;
  m.src := i;
  m.src_slot := j;
  bq_push(m);
  clear_slot(i, j);
  finish_op(s);
  if !REQUEST_MAY_CHANGE then
    held[i] := NO_SLOT;
  end;
endrule;
endruleset;
-- Parity bank

rule "bank takes a line"
  bq.count > 0
==>
var m: up_rec; v: line_t; t: sub_t;
begin
  m := bq.q[0];
  bq_pop();
  switch m.kind
  case U_DELTA:
    assert slots[m.src][m.src_slot].kind = K_WRITE & slots[m.src][m.src_slot].delta = DL_SENT "delta from an entry that sent none";
    if cache.valid & cache.stripe = m.stripe then
      cache.partial := cache.partial ^ m.data;
    else
      if cache.valid then
        evict();
      end;
      cache.valid := true;
      cache.stripe := m.stripe;
      cache.partial := m.data;
    end;
    slots[m.src][m.src_slot].delta := DL_DONE;

  case U_CONTRIB:
    assert sop[m.stripe].kind != S_NONE "contribution of a stripe with no operation";
    v := m.data;
    if m.add then
      if cache.valid & cache.stripe = m.stripe then
        v := v ^ cache.partial;
      end;
      for k: eb_t do
        if eb[k].valid & eb[k].stripe = m.stripe then
          v := v ^ eb[k].partial;
        end;
      end;
    end;
    sop[m.stripe].passed := sop[m.stripe].passed + 1;
    t := m.target;
    if BOOK_DOWNLINK then
      assert dn[t].kind = D_BOOKED "pass-through line without a booked down-link";
    else
      assert dn[t].kind = D_NONE "pass-through line meets another on the down-link";
    end;
    dn[t].kind := D_CONTRIB;
    dn[t].stripe := m.stripe;
    dn[t].data := v;
    dn[t].err := m.err;

  case U_REBUILT:
    assert resp = R_BOOKED "rebuilt line without a booked response line";
    resp := R_FULL;
  end;
endrule;

rule "bank flush walk evicts the line"
  flush_pending & (!cache.valid | eviction_room())
==>
  if cache.valid then
    evict();
  end;
  flush_pending := false;
endrule;

rule "eviction buffer sends a victim to its parity home"
  eb[0].valid & !pinned(eb[0].stripe)
  & dn[home(eb[0].stripe)].kind = D_NONE
  & merge_room(home(eb[0].stripe))
==>
var p: sub_t;
begin
  p := home(eb[0].stripe);
  dn[p].kind := D_MERGE;
  dn[p].stripe := eb[0].stripe;
  dn[p].data := eb[0].partial;
  dn[p].rec := eb[0].rec;
  eb_pop();
endrule;

-- Controllers

procedure take_request(i: sub_t);
var r: req_rec; s: stripe_t;
begin
  r := req[i].q[0];
  for k: 0..REQ_DEPTH - 2 do
    if k + 1 < req[i].count then
      req[i].q[k] := req[i].q[k + 1];
    end;
  end;
  req[i].count := req[i].count - 1;
  undefine req[i].q[req[i].count];
  s := r.stripe;
  if r.write then
    dram[s][i].data := merge_line(dram[s][i].data, r.data, r.mask);
    dram[s][i].bad := band(dram[s][i].bad, bnot(r.mask));
    assert slots[i][r.tag].kind != K_FREE & slots[i][r.tag].writes > 0 "controller took a write that nobody waits for";
    slots[i][r.tag].writes := slots[i][r.tag].writes - 1;
  else
    assert ctrl[i].count < CTRL_READS "controller read bound of the model exceeded";
    ctrl[i].r[ctrl[i].count].tag := r.tag;
    ctrl[i].r[ctrl[i].count].stripe := s;
    ctrl[i].r[ctrl[i].count].data := dram[s][i].data;
    ctrl[i].r[ctrl[i].count].bad := dram[s][i].bad;
    ctrl[i].r[ctrl[i].count].epoch := epoch;
    ctrl[i].count := ctrl[i].count + 1;
  end;
end;

ruleset i: sub_t do
rule "controller takes a request"
  req[i].count > 0
==>
  take_request(i);
endrule;
endruleset;

-- Reads of different addresses return in any order
ruleset i: sub_t; k: 0..CTRL_READS - 1 do
rule "controller returns a read"
  k < ctrl[i].count
  & !(exists x: 0..CTRL_READS - 1 do x < k & ctrl[i].r[x].stripe = ctrl[i].r[k].stripe end)
==>
var r: read_rec;
begin
  r := ctrl[i].r[k];
  for x: 0..CTRL_READS - 2 do
    if x >= k & x + 1 < ctrl[i].count then
      ctrl[i].r[x] := ctrl[i].r[x + 1];
    end;
  end;
  ctrl[i].count := ctrl[i].count - 1;
  undefine ctrl[i].r[ctrl[i].count];
  if drop[i] > 0 then
    drop[i] := drop[i] - 1;
  else
    respond(i, r.tag, r.data, r.bad, r.epoch);
  end;
endrule;
endruleset;

-- Resets, which share EVENTS with the latent byte

ruleset i: sub_t do
rule "channel reset"
  events < EVENTS & (req[i].count > 0 | ctrl[i].count > 0)
==>
  events := events + 1;
  channel_reset(i);
endrule;
endruleset;

rule "core reset"
  events < EVENTS & exists i: sub_t do ctrl[i].count > 0 end
==>
  events := events + 1;
  core_reset();
  if ops_left > 1 then
    ops_left := 1;
  end;
endrule;

-- Ownership and order

invariant "a stripe has at most one lock entry"
  forall a: lock_t do forall b: lock_t do
    (a != b & locks[a].valid & locks[b].valid) -> locks[a].stripe != locks[b].stripe
  end end;

invariant "a whole-stripe lock belongs to exactly one stripe operation"
  forall s: stripe_t do
    (sop[s].kind != S_NONE) = whole_locked(s)
  end;

invariant "a started stripe operation shares its stripe only with its own write"
  forall s: stripe_t do
    (sop[s].kind != S_NONE & sop[s].started) -> !lines_held_against(s)
  end;

invariant "a lent rebuild entry holds only a write"
  forall i: sub_t do
    slots[i][SOURCE_SLOT].kind = K_WRITE -> !slots[i][SOURCE_SLOT].fwrite
  end;

invariant "every write in flight owns its busy line"
  forall i: sub_t do forall j: slot_t do
    slots[i][j].kind = K_WRITE -> line_busy(slots[i][j].stripe, i)
  end end;

invariant "one line has at most one write in flight"
  forall i: sub_t do forall a: slot_t do forall b: slot_t do
    (a != b & slots[i][a].kind = K_WRITE & slots[i][b].kind = K_WRITE) -> slots[i][a].stripe != slots[i][b].stripe
  end end end;

invariant "a parity line has one read-modify-write at a time"
  forall i: sub_t do forall a: slot_t do
    (slots[i][a].kind = K_MERGE & slots[i][a].phase != P_ORDER) ->
      (!(exists b: slot_t do b != a & slots[i][b].kind = K_MERGE & slots[i][b].stripe = slots[i][a].stripe
           & slots[i][b].phase != P_ORDER end)
       & !(slots[i][SOURCE_SLOT].kind = K_GATHER & slots[i][SOURCE_SLOT].stripe = slots[i][a].stripe))
  end end;

-- Data after quiescence, on every byte that no line of the stripe has marked

invariant "parity and partials match the data lines"
  (quiet() & !core_reset_seen) ->
  forall s: stripe_t do
    failed = home(s) | band(stripe_xor(s), bnot(stripe_bad(s))) = 0
  end;

invariant "every written line is in DRAM"
  (quiet() & !core_reset_seen) ->
  forall s: stripe_t do forall l: sub_t do
    (l = failed | l = home(s) | band(dram[s][l].data ^ truth[s][l], bnot(dram[s][l].bad)) = 0)
  end end;

-- Deadlock

-- Every step moves an operation forward and the requests are counted, so
-- the state graph has no cycle. A state where no rule fires must then be a
-- quiet one, and this rule is the only one enabled there.
rule "block is quiet"
  quiet()
==>
endrule;

-- Scenarios that must be reached

-- Covers that need three requests, two events or a second latent byte in
-- the stripe's own parity line are taken as hit in runs that cannot reach
-- them.

cover "R1 victim of a started rebuild pinned while its contributions pass"
  exists s: stripe_t do
    sop[s].kind = S_REBUILD & sop[s].started & sop[s].passed < sop[s].need & eb[0].valid & eb[0].stripe = s
  end;

cover "R2 merge reads old parity while a delta waits and the eviction buffer is full"
  OPS < 3 | eb_count() = EB_SIZE & exists i: sub_t do
    slots[i][MERGE_SLOT].kind = K_MERGE & slots[i][MERGE_SLOT].phase = P_READ
    & exists j: 0..LINE_DEPTH - 1 do slots[i][j].kind = K_WRITE & slots[i][j].delta = DL_WAIT end
  end;

cover "R3 lock table and eviction buffer full"
  eb_count() = EB_SIZE & forall e: lock_t do locks[e].valid end;

cover "R7 contribution held at its grant by a line on the target's down-link"
  exists i: sub_t do exists j: slot_t do
    slots[i][j].kind = K_SOURCE & slots[i][j].phase = P_SEND
    & (dn[slots[i][j].target].kind = D_WRITE | dn[slots[i][j].target].kind = D_MERGE
       | dn[slots[i][j].target].kind = D_BOOKED)
  end end;

cover "C1 contribution read while the data entry waits for eviction room behind a pinned victim"
  OPS < 3 | eb[0].valid & pinned(eb[0].stripe) & exists i: sub_t do
    slots[i][SOURCE_SLOT].kind = K_SOURCE
    & exists j: 0..LINE_DEPTH - 1 do slots[i][j].kind = K_WRITE & slots[i][j].delta = DL_WAIT end
  end;

cover "C2 redone write writes the whole line"
  exists i: sub_t do exists j: slot_t do
    slots[i][j].kind = K_WRITE & slots[i][j].redo & slots[i][j].phase = P_TAIL & slots[i][j].writes > 0
  end end;

cover "C3 recompute while a newer delta of the stripe is cached"
  exists s: stripe_t do sop[s].kind = S_RECOMPUTE & cache.valid & cache.stripe = s end;

cover "C4 merge of good bytes only with a subchannel failed"
  failed != NONE & exists i: sub_t do exists j: slot_t do
    slots[i][j].kind = K_MERGE & slots[i][j].phase = P_TAIL & slots[i][j].writes > 0 & slots[i][j].wmask != FULL
  end end;

cover "merge of good bytes only with no subchannel failed"
  !MERGE_GOOD_BYTES_FIRST | failed = NONE & exists i: sub_t do exists j: slot_t do
    slots[i][j].kind = K_MERGE & slots[i][j].phase = P_TAIL & slots[i][j].writes > 0 & slots[i][j].wmask != FULL
  end end;

cover "C6 stale reads still return after a core reset while a new read waits"
  exists i: sub_t do
    drop[i] > 0 & exists j: slot_t do slots[i][j].kind != K_FREE & slots[i][j].phase = P_ISSUE end
  end;

cover "victim of a rebuilt write leaves before the write finishes"
  exists s: stripe_t do
    sop[s].kind = S_FWRITE & record_holds(s) & !(eb[0].valid & eb[0].stripe = s)
  end;

cover "write in a lent rebuild entry while the data entry holds a write"
  exists i: sub_t do
    slots[i][SOURCE_SLOT].kind = K_WRITE & slots[i][0].kind = K_WRITE
  end;

cover "gather waits to start for a rebuild entry lent to a write"
  exists s: stripe_t do exists i: sub_t do
    sop[s].kind != S_NONE & !sop[s].started & sop[s].send[i] & slots[i][SOURCE_SLOT].kind = K_WRITE
  end end;

cover "delta of a lent entry waits for eviction room behind a pinned victim"
  OPS < 3 | eb[0].valid & pinned(eb[0].stripe) & exists i: sub_t do
    slots[i][SOURCE_SLOT].kind = K_WRITE & slots[i][SOURCE_SLOT].delta = DL_WAIT
  end;

cover "write in a lent rebuild entry keeps its bad byte marked with no subchannel failed"
  failed = NONE & exists i: sub_t do
    slots[i][SOURCE_SLOT].kind = K_WRITE & slots[i][SOURCE_SLOT].phase = P_TAIL
    & dram[slots[i][SOURCE_SLOT].stripe][i].bad != 0
  end;

cover "redo starts beside another write of its stripe that has reported OLD_BAD"
  EVENTS < 2 | exists s: stripe_t do
    sop[s].kind = S_REDO & sop[s].started
    & exists i: sub_t do i != sop[s].target & old_bad_write(s, i) end
  end;

cover "recompute spoilt while its parity line keeps a bad byte"
  EVENTS < 2 | SECOND_PLACES < 3 | exists s: stripe_t do
    sop[s].kind = S_RECOMPUTE & dram[s][home(s)].bad != 0
    & slots[home(s)][SOURCE_SLOT].kind = K_GATHER & slots[home(s)][SOURCE_SLOT].err
  end;

cover "victim in its slot while an earlier victim's merge still holds a record"
  eb[0].valid & free_records() = 0;

cover "contribution granted ahead of a delta of its partition"
  exists i: sub_t do
    bq.count > 0 & bq.q[bq.count - 1].kind = U_CONTRIB & bq.q[bq.count - 1].src = i
    & exists j: slot_t do slots[i][j].kind = K_WRITE & slots[i][j].delta = DL_WAIT end
  end;
