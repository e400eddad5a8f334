-- Litija-PLM parity bank pipeline, one core cycle per rule firing

const
  LINES: 5;
  STRIPES: 3;
  INDICES: 2;
  FLITS: 4;
  EB_SIZE: 1;
  RECORDS: 2;

  -- Decision M11 of the model findings. Set to false, the hub stops counting
  -- a delta against eviction room in the cycle of its tag compare.
  HUB_COUNTS_E3: true;

type
  stripe_t: 0..STRIPES - 1;
  index_t: 0..INDICES - 1;
  flit_t: 0..FLITS - 1;
  half_t: 0..FLITS / 2 - 1;
  macro_t: 0..1;
  bit_t: 0..1;
  eb_t: 0..EB_SIZE - 1;

  kind_t: enum { NONE, DELTA, CONTRIB, WALK };

  -- Stages: G1 and G2 from the grant to the partition's output register,
  -- then E0 (partition), E1 (hub), E2 (bank input, tag read), E3 (tag
  -- compare, data read), E4 (data write, tag write)
  stage_t: enum { G1, G2, E0, E1, E2, E3, E4 };

  flit_rec: record
    kind: kind_t;
    stripe: stripe_t;
    index: index_t;
    flit: flit_t;
    data: bit_t;
    add: boolean;
    old: bit_t;
  end;

  line_flits: array [flit_t] of bit_t;

var
  pipe: array [stage_t] of flit_rec;

  -- the line that enters G1, one flit a cycle
  source: record
    kind: kind_t;
    stripe: stripe_t;
    add: boolean;
    pattern: line_flits;
    next: flit_t;
  end;
  lines_left: 0..LINES;

  -- tag macro (single port), valid flops, two data macros
  tag: array [index_t] of stripe_t;
  valid: array [index_t] of boolean;
  macro: array [macro_t] of array [index_t] of array [half_t] of bit_t;

  -- per line, held from the first flit's compare
  line_hit: boolean;
  line_victim: boolean;
  line_eb: eb_t;

  -- eviction records in use, one per victim from its capture until its
  -- merge is finished at the controller, which may be after its slot drained
  records_used: 0..RECORDS;

  -- eviction buffer
  eb: array [eb_t] of record
    valid: boolean;
    stripe: stripe_t;
    partial: line_flits;
    filled: 0..FLITS;
    draining: 0..FLITS;
  end;

  -- flush walk
  walk: record
    active: boolean;
    index: 0..INDICES;
    next: flit_t;
  end;
  flush_left: 0..1;
  flush_wait: boolean;

  -- open partial of each stripe: every delta written, less every victim merged
  open: array [stripe_t] of line_flits;

function index_of(s: stripe_t): index_t;
begin
  return (s = STRIPES - 1) ? 1 : 0;
end;

function macro_of(f: flit_t): macro_t;
begin
  return f % 2;
end;

function holds(i: index_t; s: stripe_t): boolean;
begin
  if !valid[i] then
    return false;
  end;
  return tag[i] = s;
end;

function pipe_empty(): boolean;
begin
  return forall g: stage_t do pipe[g].kind = NONE end;
end;

function eb_free(): 0..EB_SIZE;
var n: 0..EB_SIZE;
begin
  n := 0;
  for k: eb_t do
    if !eb[k].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- records held by victims whose slot has already drained
function merges_out(): 0..RECORDS;
begin
  return records_used - (EB_SIZE - eb_free());
end;

-- Deltas granted whose victim has no eviction buffer entry yet. A first flit
-- in E3 still counts, because its entry is only valid after this cycle.
function deltas_ahead(): 0..LINES;
var n: 0..LINES;
begin
  n := 0;
  for g: stage_t do
    if HUB_COUNTS_E3 & g = E3 & pipe[g].kind = DELTA & pipe[g].flit = 0 then
      n := n + 1;
    end;
    if g != E3 & g != E4 & pipe[g].kind = DELTA & pipe[g].flit = 0 then
      n := n + 1;
    end;
  end;
  if source.kind = DELTA & source.next = 0 then
    n := n + 1;
  end;
  return n;
end;

-- A victim stays while a contribution that adds it is on its way
function pinned(s: stripe_t): boolean;
begin
  return (source.kind = CONTRIB & source.add & source.stripe = s)
    | exists g: stage_t do pipe[g].kind = CONTRIB & pipe[g].add & pipe[g].stripe = s end;
end;

procedure clear_flit(g: stage_t);
begin
  undefine pipe[g];
  pipe[g].kind := NONE;
end;

-- One cycle. The input is a new line at G1 and whether the eviction buffer
-- starts to drain its head. A delta carries one of two patterns (flits 0 and
-- 1, or flits 0 and 2) so that a flit landing in the wrong macro or half
-- shows, and a contribution carries zero.
procedure cycle(in_kind: kind_t; in_stripe: stripe_t; in_add: boolean; in_pattern: 0..1; drain: boolean;
                merge_done: boolean);
var
  tag_read: boolean;
  tag_write: boolean;
  reads: array [macro_t] of boolean;
  writes: array [macro_t] of boolean;
  f: flit_rec;
  out: bit_t;
  expect: bit_t;
  k: 0..EB_SIZE;
begin
  tag_read := false;
  tag_write := false;
  for m: macro_t do
    reads[m] := false;
    writes[m] := false;
  end;

  -- E4: data write, tag write, victim capture, pass-through output
  f := pipe[E4];
  switch f.kind
  case DELTA:
    writes[macro_of(f.flit)] := true;
    macro[macro_of(f.flit)][f.index][f.flit / 2] := (line_hit ? f.old : 0) ^ f.data;
    if line_victim then
      eb[line_eb].partial[f.flit] := f.old;
      eb[line_eb].filled := eb[line_eb].filled + 1;
    end;
    if f.flit = 0 & !line_hit then
      tag_write := true;
      tag[f.index] := f.stripe;
      valid[f.index] := true;
    end;
    open[f.stripe][f.flit] := open[f.stripe][f.flit] ^ f.data;
  case CONTRIB:
    out := f.data;
    if f.add then
      if line_hit then
        out := out ^ f.old;
      end;
      for x: eb_t do
        if eb[x].valid & eb[x].stripe = f.stripe then
          assert eb[x].filled > f.flit "contribution adds a victim flit not yet captured";
          out := out ^ eb[x].partial[f.flit];
        end;
      end;
      expect := f.data ^ open[f.stripe][f.flit];
      assert (out = expect) "pass-through line misses or doubles a partial";
    end;
  case WALK:
    if line_victim then
      eb[line_eb].partial[f.flit] := f.old;
      eb[line_eb].filled := eb[line_eb].filled + 1;
    end;
  end;

  -- E3: tag compare on a line's first flit, data read on every flit
  f := pipe[E3];
  if f.kind != NONE then
    if f.flit = 0 then
      if f.kind = WALK then
        line_hit := false;
        line_victim := valid[f.index];
      elsif f.kind = CONTRIB & !f.add then
        line_hit := false;
        line_victim := false;
      else
        line_hit := holds(f.index, f.stripe);
        line_victim := f.kind = DELTA & valid[f.index] & !line_hit;
      end;
      if line_victim then
        k := EB_SIZE;
        for x: eb_t do
          if !eb[x].valid then
            k := x;
          end;
        end;
        assert k != EB_SIZE "victim finds the eviction buffer full";
        assert records_used < RECORDS "victim finds no free eviction record";
        records_used := records_used + 1;
        line_eb := k;
        eb[k].valid := true;
        eb[k].stripe := tag[f.index];
        eb[k].filled := 0;
        eb[k].draining := 0;
        if f.kind = WALK then
          valid[f.index] := false;
        end;
      else
        undefine line_eb;
      end;
    end;
    if f.kind != CONTRIB | f.add then
      reads[macro_of(f.flit)] := true;
      pipe[E3].old := macro[macro_of(f.flit)][f.index][f.flit / 2];
    end;
  end;

  -- E2: tag read on a line's first flit
  f := pipe[E2];
  if f.kind != NONE & f.flit = 0 & (f.kind != CONTRIB | f.add) then
    tag_read := true;
  end;

  assert !(tag_read & tag_write) "tag macro read and written in one cycle";
  for m: macro_t do
    assert !(reads[m] & writes[m]) "data macro read and written in one cycle";
  end;

  -- a merge finishes at the controller and frees its record
  if merge_done then
    records_used := records_used - 1;
  end;

  -- eviction buffer drains its head down the link, one flit a cycle
  for x: eb_t do
    if eb[x].valid & eb[x].draining > 0 then
      eb[x].draining := eb[x].draining - 1;
      if eb[x].draining = 0 then
        undefine eb[x];
        eb[x].valid := false;
      end;
    end;
  end;
  if drain then
    for x: eb_t do
      if eb[x].valid & eb[x].filled = FLITS & eb[x].draining = 0 & !pinned(eb[x].stripe) then
        for j: flit_t do
          open[eb[x].stripe][j] := open[eb[x].stripe][j] ^ eb[x].partial[j];
        end;
        eb[x].draining := FLITS;
      end;
    end;
  end;

  -- shift the pipeline
  pipe[E4] := pipe[E3];
  pipe[E3] := pipe[E2];
  pipe[E2] := pipe[E1];
  pipe[E1] := pipe[E0];
  pipe[E0] := pipe[G2];
  pipe[G2] := pipe[G1];

  -- new flit at G1, from a granted line or from the flush walk at E2
  clear_flit(G1);
  if source.kind != NONE then
    pipe[G1].kind := source.kind;
    pipe[G1].stripe := source.stripe;
    pipe[G1].index := index_of(source.stripe);
    pipe[G1].flit := source.next;
    pipe[G1].data := source.pattern[source.next];
    pipe[G1].add := source.add;
    if source.next = FLITS - 1 then
      undefine source;
      source.kind := NONE;
    else
      source.next := source.next + 1;
    end;
  elsif in_kind != NONE then
    pipe[G1].kind := in_kind;
    pipe[G1].stripe := in_stripe;
    pipe[G1].index := index_of(in_stripe);
    for j: flit_t do
      source.pattern[j] := 0;
    end;
    if in_kind = DELTA then
      source.pattern[0] := 1;
      source.pattern[1 + in_pattern] := 1;
    end;
    pipe[G1].flit := 0;
    pipe[G1].data := source.pattern[0];
    pipe[G1].add := in_add;
    source.kind := in_kind;
    source.stripe := in_stripe;
    source.add := in_add;
    source.next := 1;
    lines_left := lines_left - 1;
  end;

  if walk.active & walk.index < INDICES
     & (walk.next != 0 | !valid[walk.index] | (eb_free() > 0 & records_used < RECORDS)) then
    assert pipe[E2].kind = NONE "flush walk meets a granted flit";
    pipe[E2].kind := WALK;
    pipe[E2].index := walk.index;
    undefine pipe[E2].stripe;
    pipe[E2].flit := walk.next;
    pipe[E2].data := 0;
    pipe[E2].add := false;
    if walk.next = FLITS - 1 then
      walk.next := 0;
      walk.index := walk.index + 1;
    else
      walk.next := walk.next + 1;
    end;
  end;
  if walk.active & walk.index = INDICES & pipe_empty() then
    walk.active := false;
    undefine walk.index;
    undefine walk.next;
  end;
end;

startstate "empty bank"
  for g: stage_t do
    clear_flit(g);
  end;
  undefine source;
  source.kind := NONE;
  lines_left := LINES;
  undefine tag;
  for i: index_t do
    valid[i] := false;
    for m: macro_t do
      for h: half_t do
        macro[m][i][h] := 0;
      end;
    end;
  end;
  line_hit := false;
  line_victim := false;
  undefine line_eb;
  for x: eb_t do
    undefine eb[x];
    eb[x].valid := false;
  end;
  walk.active := false;
  undefine walk.index;
  undefine walk.next;
  records_used := 0;
  flush_left := 1;
  flush_wait := false;
  for s: stripe_t do
    for j: flit_t do
      open[s][j] := 0;
    end;
  end;
endstartstate;

-- The hub grants a delta only with a free slot and a free record for it and
-- every delta ahead of it, and grants nothing while a flush waits or walks.
ruleset kind: kind_t; s: stripe_t; add: boolean; pattern: 0..1; drain: boolean; merge_done: boolean do
rule "cycle"
  (kind = NONE | kind = DELTA | kind = CONTRIB)
  & (kind = CONTRIB | !add)
  & (kind != NONE -> (source.kind = NONE & lines_left > 0 & !walk.active & !flush_wait))
  & (kind = DELTA -> (eb_free() > deltas_ahead() & RECORDS - records_used > deltas_ahead()))
  & (merge_done -> merges_out() > 0)
  & (kind = NONE -> (s = 0 & !add))
  & (kind != DELTA -> pattern = 0)
  & (drain -> exists x: eb_t do
       eb[x].valid & eb[x].filled = FLITS & eb[x].draining = 0 & !pinned(eb[x].stripe) end)
==>
  cycle(kind, s, add, pattern, drain, merge_done);
endrule;
endruleset;

-- The walk starts once the last granted flit has left E2, while earlier
-- flits may still be in E3 and E4.
rule "flush arrives"
  flush_left > 0 & source.kind = NONE
==>
  flush_left := 0;
  flush_wait := true;
endrule;

rule "flush walk starts"
  flush_wait & eb_free() = EB_SIZE & records_used = 0
  & forall g: stage_t do (g = E3 | g = E4 | pipe[g].kind = NONE) end
==>
  flush_wait := false;
  walk.active := true;
  walk.index := 0;
  walk.next := 0;
endrule;

-- Once the pipeline has drained, every open partial is in the cache or the
-- eviction buffer
invariant "no delta lost or doubled"
  (pipe_empty() & source.kind = NONE) ->
  forall s: stripe_t do forall j: flit_t do
    open[s][j] =
      ((holds(index_of(s), s) ? macro[macro_of(j)][index_of(s)][j / 2] : 0)
       ^ ((eb[0].valid & eb[0].stripe = s & eb[0].draining = 0) ? eb[0].partial[j] : 0))
  end end;

cover "delta evicts a victim and a pass-through adds it from the eviction buffer"
  pipe[E4].kind = CONTRIB & pipe[E4].add & eb[0].valid & eb[0].stripe = pipe[E4].stripe;

cover "back-to-back lines on one index"
  pipe[E4].kind = DELTA & pipe[E4].flit = 0
  & pipe[E0].kind != NONE & pipe[E0].flit = 0 & pipe[E0].index = pipe[E4].index;

cover "flush walk evicts a line"
  pipe[E4].kind = WALK & eb[0].valid;

cover "flush walk reads a tag while the last line is still written"
  pipe[E2].kind = WALK & pipe[E2].flit = 0 & pipe[E4].kind = DELTA;

cover "victim captured while an earlier victim's merge holds a record"
  pipe[E4].kind = DELTA & pipe[E4].flit = 0 & line_victim & records_used = RECORDS;
