-- Quire-SB store, drain, acknowledgment, release and lookup messages against an L1 that keeps the drain port's ordering rule
--
-- Left out to stay under five minutes: cycle timing (that is in the pipeline model), byte masks
-- (a store writes its whole line), data values (each line carries whether it is the youngest store
-- of its wave to that address), releases at the narrow scope, more than one lookup in flight,
-- more than one freed narrow line per wave waiting to become visible wide, watermarks and timeout
-- (draining is always on), resets and the AXI4-Lite side.

-- Sizes
const
  ENTRIES: 3;
  WAVES: 2;
  LINES: 2;
  CREDITS: 2;
  RETIRED_MAX: 1;

  -- Rules that a 0 removes, to see the checks fail
  RELEASE_WAITS_FOR_ACK: 1;
  L1_FIRST_ACK_IN_DRAIN_ORDER: 1;
  L1_RELEASE_RULE: 1;
  HOLD_MATCHED_ENTRY: 1;

-- Types
type
  entry_t: scalarset(ENTRIES);
  wave_t: scalarset(WAVES);
  line_t: scalarset(LINES);

  -- 0 narrow (wavefront), 1 wide (agent and wider)
  scope_t: 0..1;
  credit_t: 0..CREDITS;
  retired_t: 0..RETIRED_MAX;

  entry_state_t: enum { Free, Pending, Drained };

  entry_r: record
    state: entry_state_t;
    wave: wave_t;
    line: line_t;
    scope: scope_t;
    release: boolean;
    youngest: boolean;
    acknowledged: boolean;
    reached: scope_t;
  end;

  -- What the L1 knows of a line, from dr_ and its own acknowledgments
  l1_line_r: record
    held: boolean;
    wave: wave_t;
    line: line_t;
    scope: scope_t;
    release: boolean;
    youngest: boolean;
    visible: boolean;
    reached: scope_t;
  end;

  lookup_r: record
    valid: boolean;
    wave: wave_t;
    line: line_t;
    hit: boolean;
    entry: entry_t;
    overwritten: boolean;
  end;

-- Store buffer
var
  entries: array [entry_t] of entry_r;
  older: array [entry_t] of array [entry_t] of boolean;
  credits: credit_t;
  lookup: lookup_r;
  quiesce: boolean;

-- L1 and fabric
var
  l1: array [entry_t] of l1_line_r;
  drained_earlier: array [entry_t] of array [entry_t] of boolean;
  receiver: credit_t;
  retired_narrow: array [wave_t] of retired_t;
  memory_writer: array [line_t] of wave_t;

-- Reference: the line in the L1 is the youngest store of its wave
var
  memory_current: array [line_t] of boolean;

-- Helpers
function held(e: entry_t): boolean;
begin
  return entries[e].state != Free;
end;

function same_wave_older(f: entry_t; e: entry_t): boolean;
begin
  return f != e & held(f) & entries[f].wave = entries[e].wave & older[f][e];
end;

function eligible(e: entry_t): boolean;
begin
  if entries[e].state != Pending then
    return false;
  endif;

  if entries[e].release then
    if RELEASE_WAITS_FOR_ACK = 1 then
      return !exists f: entry_t do same_wave_older(f, e) endexists;
    else
      return !exists f: entry_t do same_wave_older(f, e) & entries[f].state = Pending endexists;
    endif;
  endif;

  return !exists f: entry_t do same_wave_older(f, e) & entries[f].release endexists;
end;

function oldest_eligible(e: entry_t): boolean;
begin
  return eligible(e) & !exists f: entry_t do f != e & eligible(f) & older[f][e] endexists;
end;

function matches(e: entry_t; w: wave_t; a: line_t): boolean;
begin
  return held(e) & !entries[e].acknowledged & entries[e].wave = w & entries[e].line = a;
end;

function pinned(e: entry_t): boolean;
begin
  return HOLD_MATCHED_ENTRY = 1 & lookup.valid & lookup.hit & lookup.entry = e;
end;

-- Memory side rules
function first_in_address_order(e: entry_t): boolean;
begin
  if L1_FIRST_ACK_IN_DRAIN_ORDER = 0 then
    return true;
  endif;
  return !exists f: entry_t do
    f != e & l1[f].held & !l1[f].visible & l1[f].line = l1[e].line & drained_earlier[f][e]
  endexists;
end;

-- Every line of the wave acknowledged before the release is visible at s.
function release_may_complete(e: entry_t; s: scope_t): boolean;
begin
  if L1_RELEASE_RULE = 0 | s = 0 then
    return true;
  endif;
  return retired_narrow[l1[e].wave] = 0 & !exists f: entry_t do
    f != e & l1[f].held & l1[f].visible & l1[f].wave = l1[e].wave & l1[f].reached < s
  endexists;
end;

-- Buffer side of an acknowledgment
procedure take_acknowledgment(e: entry_t; s: scope_t);
begin
  assert entries[e].state = Drained "acknowledgment names an entry that is not drained";
  assert entries[e].wave = l1[e].wave & entries[e].line = l1[e].line "acknowledgment for a line the entry no longer holds";

  if entries[e].acknowledged then
    assert s > entries[e].reached "acknowledgment does not widen";
  endif;
  entries[e].acknowledged := true;
  entries[e].reached := s;

  if s >= entries[e].scope then

    -- Release completes
    if entries[e].release then
      assert !exists f: entry_t do same_wave_older(f, e) endexists "release completes with an older line of its wave held";
      assert !exists f: entry_t do
        f != e & l1[f].held & l1[f].wave = entries[e].wave & !(l1[f].visible & l1[f].reached >= entries[e].scope)
      endexists "release completes before an older store of its wave is visible at its scope";
      assert entries[e].scope = 0 | retired_narrow[entries[e].wave] = 0 "release completes before a freed store of its wave is visible at its scope";
    endif;

    -- Free
    entries[e].state := Free;
    if !pinned(e) then
      undefine entries[e];
      entries[e].state := Free;
    endif;
    for f: entry_t do
      older[e][f] := false;
      older[f][e] := false;
    endfor;
  endif;
end;

startstate
begin
  undefine entries;
  for e: entry_t do
    entries[e].state := Free;
    for f: entry_t do
      older[e][f] := false;
      drained_earlier[e][f] := false;
    endfor;
  endfor;
  credits := CREDITS;
  quiesce := false;
  undefine lookup;
  lookup.valid := false;

  undefine l1;
  for e: entry_t do
    l1[e].held := false;
  endfor;
  receiver := 0;
  for w: wave_t do
    retired_narrow[w] := 0;
  endfor;
  undefine memory_writer;
  undefine memory_current;
end;

-- Store accepted
ruleset e: entry_t; w: wave_t; a: line_t; s: scope_t; r: boolean do
  rule "store"
    !quiesce & entries[e].state = Free & !pinned(e) & (r -> s = 1)
  ==>
  begin
    entries[e].state := Pending;
    entries[e].wave := w;
    entries[e].line := a;
    entries[e].scope := s;
    entries[e].release := r;
    entries[e].youngest := true;
    entries[e].acknowledged := false;
    for f: entry_t do
      older[f][e] := held(f) & f != e;
    endfor;

    -- Older stores of the wave to the line are no longer the youngest
    for f: entry_t do
      if f != e & entries[f].state != Free & entries[f].wave = w & entries[f].line = a then
        entries[f].youngest := false;
      endif;
      if l1[f].held & l1[f].wave = w & l1[f].line = a then
        l1[f].youngest := false;
      endif;
    endfor;
    if !isundefined(memory_writer[a]) then
      if memory_writer[a] = w then
        memory_current[a] := false;
      endif;
    endif;
    if lookup.valid & lookup.hit then
      if lookup.entry = e then
        lookup.overwritten := true;
      endif;
    endif;
  end;
end;

-- Drain of the oldest eligible line
ruleset e: entry_t do
  rule "drain"
    credits > 0 & oldest_eligible(e)
  ==>
  begin
    assert !exists f: entry_t do same_wave_older(f, e) & entries[f].state = Pending endexists "line drains ahead of an older line of its wave";
    assert entries[e].release | !exists f: entry_t do same_wave_older(f, e) & entries[f].release endexists "line drains before an older release of its wave completes";
    assert !l1[e].held "drain to an id the L1 still holds";

    entries[e].state := Drained;
    credits := credits - 1;

    receiver := receiver + 1;
    l1[e].held := true;
    l1[e].wave := entries[e].wave;
    l1[e].line := entries[e].line;
    l1[e].scope := entries[e].scope;
    l1[e].release := entries[e].release;
    l1[e].youngest := entries[e].youngest;
    l1[e].visible := false;
    for f: entry_t do
      drained_earlier[f][e] := l1[f].held & !l1[f].visible & f != e;
      drained_earlier[e][f] := false;
    endfor;
  end;
end;

-- Credit returned
rule "credit"
  receiver > 0
==>
begin
  receiver := receiver - 1;
  assert credits < CREDITS "credit above CREDITS";
  credits := credits + 1;
end;

-- Acknowledgment from the L1
ruleset e: entry_t; s: scope_t do
  rule "acknowledge"
    l1[e].held
    & (l1[e].visible -> s > l1[e].reached)
    & (!l1[e].visible -> first_in_address_order(e))
    & ((l1[e].release & s >= l1[e].scope) -> release_may_complete(e, s))
    & ((s >= l1[e].scope & s = 0) -> retired_narrow[l1[e].wave] < RETIRED_MAX)
  ==>
  begin
    if !l1[e].visible then
      memory_writer[l1[e].line] := l1[e].wave;
      memory_current[l1[e].line] := l1[e].youngest;
      for f: entry_t do
        drained_earlier[f][e] := false;
        drained_earlier[e][f] := false;
      endfor;
    endif;
    l1[e].visible := true;
    l1[e].reached := s;

    take_acknowledgment(e, s);

    -- Last acknowledgment
    if s >= l1[e].scope then
      if s = 0 then
        retired_narrow[l1[e].wave] := retired_narrow[l1[e].wave] + 1;
      endif;
      undefine l1[e];
      l1[e].held := false;
    endif;
  end;
end;

-- Freed narrow line becomes visible wide
ruleset w: wave_t do
  rule "widen"
    retired_narrow[w] > 0
  ==>
  begin
    retired_narrow[w] := retired_narrow[w] - 1;
  end;
end;

-- Lookup made
ruleset w: wave_t; a: line_t do
  rule "lookup"
    !quiesce & !lookup.valid
  ==>
  begin
    lookup.valid := true;
    lookup.wave := w;
    lookup.line := a;
    lookup.hit := false;
    lookup.overwritten := false;
    for e: entry_t do
      if matches(e, w, a) & !exists f: entry_t do f != e & matches(f, w, a) & older[e][f] endexists then
        lookup.hit := true;
        lookup.entry := e;
      endif;
    endfor;

    if lookup.hit then
      assert entries[lookup.entry].youngest "hit on a store other than the youngest of the wave";
    endif;

    -- A miss reads the L1 in the same step, so a later store of the wave cannot be mistaken for a stale one.
    if !lookup.hit & !isundefined(memory_writer[a]) then
      assert memory_writer[a] != w | memory_current[a] "miss reads a store older than the youngest of the wave";
    endif;
  end;
end;

-- Lookup answered
rule "answer"
  lookup.valid
==>
begin
  if lookup.hit then
    assert !lookup.overwritten "row of the hit was given another line before it was read";

    -- Row kept for the lookup after its entry was freed
    if entries[lookup.entry].state = Free then
      undefine entries[lookup.entry];
      entries[lookup.entry].state := Free;
    endif;
  endif;
  undefine lookup;
  lookup.valid := false;
end;

-- Checks
invariant "credits are conserved"
  credits + receiver = CREDITS;

invariant "every drained entry is known to the L1"
  forall e: entry_t do entries[e].state = Drained -> l1[e].held endforall;

-- Deadlock
-- Inputs stop here for good. Every rule left moves a line, a credit or a scope forward, so with deadlock detection set to stuck an unfinished drain is a state with no rule to fire.
rule "stop inputs"
  !quiesce
==>
begin
  quiesce := true;
end;

rule "drained out"
  quiesce & !lookup.valid & receiver = 0
  & forall e: entry_t do entries[e].state = Free endforall
  & forall w: wave_t do retired_narrow[w] = 0 endforall
==>
begin
  quiesce := false;
end;
