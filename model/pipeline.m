-- Quire-SB selector, drain, forward and store pipeline, one rule firing per clock cycle
--
-- Left out to stay under five minutes: more than one lookup in flight (a lookup is taken only
-- when stages 2 and 3 are empty), lk_mask other than the whole line and so fw_partial, byte values
-- (a row holds the set of bytes written, and every store writes one byte of a two-byte line),
-- releases at the narrow scope, watermarks and timeout (draining is always on), CTRL.ENABLE,
-- resets, counters and the AXI4-Lite side. The L1 acknowledges drained lines in any order.
-- The east output register is folded into the bank read, so dr_valid is one cycle early.
-- make runs it with one wave on two lines, with and without write combining, with two waves
-- on one line without write combining, and with CTRL.COMBINE_OFF free on one wave and one line.

-- Sizes
const
  ENTRIES: 3;
  WAVES: 1;
  LINES: 2;
  BYTES: 2;
  CREDITS: 1;

  -- quire_sb_wc when 1
  WRITE_COMBINING: 1;

  -- CTRL.COMBINE_OFF of quire_sb_wc_eco1 as a free input when 1, else held at 0
  COMBINE_OFF_INPUT: 0;

  -- Rules that a 0 removes, to see the checks fail
  MERGE_BLOCKED_BY_LOOKUP: 1;
  CANDIDATE_RECHECKED: 1;
  BYPASS_STORE_AHEAD: 1;
  FLAGS_READ_THROUGH_DECISION: 1;
  OWN_ENTRY_NOT_ELIGIBLE: 1;
  TARGET_FLAG_RESTORED: 1;
  MERGE_NOT_COUNTED: 1;
  HOLD_MATCHED_ENTRY: 1;
  CREDIT_COUNTS_PICK: 1;
  COMBINE_OFF_STOPS_MERGE: 1;

  -- Store kinds: plain narrow, plain wide, release wide
  KINDS: 3;
  MASKS: 2;
  STORES: WAVES * LINES * KINDS * MASKS;
  OFFERS: STORES * (COMBINE_OFF_INPUT + 1);
  LOOKUPS: WAVES * LINES;
  ACKS: ENTRIES * 2;

-- Types
type
  entry_t: 0..ENTRIES - 1;
  wave_t: 0..WAVES - 1;
  line_t: 0..LINES - 1;
  byte_t: 0..BYTES - 1;
  scope_t: 0..1;
  credit_t: 0..CREDITS;
  count_t: 0..ENTRIES;
  mask_t: array [byte_t] of boolean;

  entry_state_t: enum { Free, Reserved, Pending, Drained };

  entry_r: record
    state: entry_state_t;
    wave: wave_t;
    line: line_t;
    scope: scope_t;
    release: boolean;
    picked: boolean;
    acknowledged: boolean;
    reached: scope_t;
    youngest: boolean;
    reference: mask_t;
  end;

  pick_r: record
    valid: boolean;
    entry: entry_t;
  end;

  store_r: record
    valid: boolean;
    wave: wave_t;
    line: line_t;
    scope: scope_t;
    release: boolean;
    mask: mask_t;
    own: entry_t;
    candidate: pick_r;
    follows: boolean;
    seen: boolean;
    combine_off: boolean;
  end;

  decision_r: record
    valid: boolean;
    merge: boolean;
    own: entry_t;
    target: entry_t;
    scope: scope_t;
  end;

  compare_r: record
    valid: boolean;
    wave: wave_t;
    line: line_t;
  end;

  read_r: record
    valid: boolean;
    wave: wave_t;
    line: line_t;
    hit: boolean;
    entry: entry_t;
    expected: mask_t;
  end;

-- Entry table, age matrix and banks
var
  entries: array [entry_t] of entry_r;
  older: array [entry_t] of array [entry_t] of boolean;
  bank: array [entry_t] of mask_t;
  lines: count_t;

-- Store in and merge decision
var
  reserve: pick_r;
  incoming: store_r;
  decision: decision_r;

-- Selector and credits
var
  eligible: array [entry_t] of boolean;
  pick: pick_r;
  credits: credit_t;

-- Forward pipeline: lookup_compare is stage 2, lookup_read stage 3; stage 4 is the read itself
var
  lookup_compare: compare_r;
  lookup_read: read_r;

-- L1 receiver
var
  receiver: credit_t;
  l1_held: array [entry_t] of boolean;
  l1_scope: array [entry_t] of scope_t;
  l1_reached: array [entry_t] of scope_t;
  quiesce: boolean;

-- Helpers
function held(e: entry_t): boolean;
begin
  return entries[e].state = Pending | entries[e].state = Drained;
end;

function same_wave_older(f: entry_t; e: entry_t): boolean;
begin
  return f != e & held(f) & entries[f].wave = entries[e].wave & older[f][e];
end;

function ready_to_drain(e: entry_t): boolean;
begin
  if entries[e].state != Pending | entries[e].picked then
    return false;
  endif;
  if entries[e].release then
    return !exists f: entry_t do same_wave_older(f, e) endexists;
  endif;
  return !exists f: entry_t do same_wave_older(f, e) & entries[f].release endexists;
end;

function matches(e: entry_t; w: wave_t; a: line_t): boolean;
begin
  return held(e) & !entries[e].acknowledged & entries[e].wave = w & entries[e].line = a;
end;

function spare(e: entry_t): boolean;
begin
  return decision.valid & decision.merge & decision.own = e;
end;

-- Youngest flag as the candidate logic sees it, through the registered decision
function open(e: entry_t): boolean;
begin
  if entries[e].state != Pending | entries[e].picked | entries[e].release then
    return false;
  endif;
  if FLAGS_READ_THROUGH_DECISION = 1 & decision.valid & decision.merge then
    if decision.own = e then
      return false;
    endif;
    if decision.target = e then
      return true;
    endif;
  endif;
  return entries[e].youngest;
end;

function pending_lines(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state = Pending & !entries[e].picked then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function no_bytes(): mask_t;
var m: mask_t;
begin
  for b: byte_t do
    m[b] := false;
  endfor;
  return m;
end;

function mask_of(index: 0..MASKS - 1): mask_t;
var m: mask_t;
begin
  m[0] := index != 1;
  m[1] := index != 0;
  return m;
end;

procedure free_entry(e: entry_t; keep_row: boolean);
begin
  undefine entries[e];
  entries[e].state := Free;
  for f: entry_t do
    older[e][f] := false;
    older[f][e] := false;
  endfor;
  if !keep_row then
    undefine bank[e];
  endif;
end;

startstate
begin
  undefine entries;
  undefine bank;
  for e: entry_t do
    entries[e].state := Free;
    eligible[e] := false;
    l1_held[e] := false;
    for f: entry_t do
      older[e][f] := false;
    endfor;
  endfor;
  undefine l1_scope;
  undefine l1_reached;
  lines := 0;

  undefine reserve;
  reserve.valid := false;
  undefine incoming;
  incoming.valid := false;
  undefine decision;
  decision.valid := false;
  undefine pick;
  pick.valid := false;
  credits := CREDITS;
  undefine lookup_compare;
  lookup_compare.valid := false;
  undefine lookup_read;
  lookup_read.valid := false;
  receiver := 0;
  quiesce := false;
end;

-- One clock cycle
-- store: 0 idle, else CTRL.COMBINE_OFF, wave, line, kind and mask; lookup: 0 idle, else wave and line;
-- ack: 0 none, else entry and scope
-- Only an accepted store reads CTRL.COMBINE_OFF, so the bit rides on the store index, which keeps
-- it free in every cycle without an extra ruleset level.
ruleset store: 0..OFFERS; lookup: 0..LOOKUPS; credit: 0..1; ack: 0..ACKS do
  rule "cycle"
    (store > 0 -> (reserve.valid & !quiesce))
    & (lookup > 0 -> (!quiesce & !lookup_compare.valid & !lookup_read.valid))
    & (credit = 1 -> receiver > 0)
    & (ack > 0 -> (l1_held[(ack - 1) / 2]
                  & (ack - 1) % 2 <= l1_scope[(ack - 1) / 2]
                  & (isundefined(l1_reached[(ack - 1) / 2]) | (ack - 1) % 2 > l1_reached[(ack - 1) / 2])))
    -- After the inputs stop, the L1 returns every credit and acknowledges some line in every cycle that it can.
    & (quiesce -> ((receiver > 0 -> credit = 1)
                   & (ack = 0 -> !exists e: entry_t do l1_held[e] endexists)))
  ==>
  var
    forward_reads: boolean;
    drain_reads: boolean;
    new_pick: pick_r;
    candidate: pick_r;
    youngest: pick_r;
    merge: boolean;
    must_merge: boolean;
    written: pick_r;
    next_decision: decision_r;
    next_incoming: store_r;
    next_lookup_read: read_r;
    ready: array [entry_t] of boolean;
    was_free: array [entry_t] of boolean;
    pinned: array [entry_t] of boolean;
    credits_next: 0..CREDITS + 1;
    credit_flag: boolean;
    e: entry_t;
    s: scope_t;
    kind: 0..KINDS - 1;
    index: 0..OFFERS;
  begin
    for f: entry_t do
      was_free[f] := entries[f].state = Free;
      pinned[f] := lookup_read.valid & lookup_read.hit & lookup_read.entry = f;
    endfor;

    -- Merge decision, cycle n+1 of the store in the store-in register
    merge := false;
    undefine written;
    written.valid := false;
    if incoming.valid then
      undefine candidate;
      candidate.valid := false;
      if incoming.follows then
        candidate.valid := true;
        candidate.entry := decision.own;
        if decision.merge then
          candidate.entry := decision.target;
        endif;
      else
        candidate := incoming.candidate;
      endif;

      merge := WRITE_COMBINING = 1 & candidate.valid & !incoming.release;
      if merge & CANDIDATE_RECHECKED = 1 then
        merge := entries[candidate.entry].state = Pending & !entries[candidate.entry].picked;
      endif;
      if merge then
        merge := entries[candidate.entry].line = incoming.line;
      endif;
      if MERGE_BLOCKED_BY_LOOKUP = 1 then
        merge := merge & !incoming.seen;
        if lookup > 0 then
          merge := merge & !((lookup - 1) / LINES = incoming.wave & (lookup - 1) % LINES = incoming.line);
        endif;
      endif;

      -- Outcome that the interface rules give, from the table and the forward stages
      undefine youngest;
      youngest.valid := false;
      for f: entry_t do
        if held(f) & !spare(f) & entries[f].wave = incoming.wave
           & !exists g: entry_t do g != f & held(g) & !spare(g) & entries[g].wave = incoming.wave & older[f][g] endexists then
          youngest.valid := true;
          youngest.entry := f;
        endif;
      endfor;
      must_merge := WRITE_COMBINING = 1 & !incoming.release & !incoming.combine_off & youngest.valid;
      if must_merge then
        e := youngest.entry;
        must_merge := entries[e].line = incoming.line & !entries[e].release
                      & entries[e].state = Pending & !entries[e].picked;
      endif;
      if lookup > 0 then
        must_merge := must_merge & !((lookup - 1) / LINES = incoming.wave & (lookup - 1) % LINES = incoming.line);
      endif;
      if lookup_compare.valid then
        must_merge := must_merge & !(lookup_compare.wave = incoming.wave & lookup_compare.line = incoming.line);
      endif;
      if lookup_read.valid then
        must_merge := must_merge & !(lookup_read.wave = incoming.wave & lookup_read.line = incoming.line);
      endif;
      assert !merge | (youngest.valid & candidate.entry = youngest.entry) "store merged into an entry that is not the youngest of its wave";
      assert !merge | (entries[candidate.entry].line = incoming.line & !entries[candidate.entry].release) "store merged into a release or another line";
      assert merge | !must_merge "store allocated where it must merge";
      assert !merge | !incoming.combine_off "store accepted with COMBINE_OFF set merged";

      written.valid := true;
      written.entry := incoming.own;
      if merge then
        written.entry := candidate.entry;
      endif;
    endif;

    -- Read port: a forward hit wins, the drain pick waits
    forward_reads := lookup_read.valid & lookup_read.hit;
    drain_reads := pick.valid & !forward_reads;

    -- Forward read
    if forward_reads then
      e := lookup_read.entry;
      assert !(written.valid & written.entry = e) "row written at the edge that a lookup that matched it reads it";
      assert bank[e] = lookup_read.expected "forwarded bytes differ from the youngest older store";
    endif;

    -- Stage 2 compare and youngest match
    undefine next_lookup_read;
    next_lookup_read.valid := false;
    if lookup_compare.valid then
      next_lookup_read.valid := true;
      next_lookup_read.wave := lookup_compare.wave;
      next_lookup_read.line := lookup_compare.line;
      next_lookup_read.hit := false;
      for f: entry_t do
        if matches(f, lookup_compare.wave, lookup_compare.line)
           & !exists g: entry_t do g != f & matches(g, lookup_compare.wave, lookup_compare.line) & older[f][g] endexists then
          next_lookup_read.hit := true;
          next_lookup_read.entry := f;
          next_lookup_read.expected := entries[f].reference;
        endif;
      endfor;
    endif;

    -- Eligibility a cycle ahead, before this cycle's table updates
    for f: entry_t do
      ready[f] := ready_to_drain(f) & !(OWN_ENTRY_NOT_ELIGIBLE = 1 & spare(f));
    endfor;

    -- Store accepted in this cycle, with its candidate
    undefine next_incoming;
    next_incoming.valid := false;
    if store > 0 then
      index := store - 1;
      next_incoming.valid := true;
      next_incoming.combine_off := index >= STORES;
      index := index % STORES;
      next_incoming.own := reserve.entry;
      next_incoming.mask := mask_of(index % MASKS);
      index := index / MASKS;
      kind := index % KINDS;
      next_incoming.scope := (kind = 0) ? 0 : 1;
      next_incoming.release := kind = 2;
      index := index / KINDS;
      next_incoming.line := index % LINES;
      next_incoming.wave := index / LINES;

      next_incoming.candidate.valid := false;
      next_incoming.follows := false;
      next_incoming.seen := false;
      if WRITE_COMBINING = 1 then
        -- The store ahead has no flag yet and decides only at the end of this cycle.
        if BYPASS_STORE_AHEAD = 1 & incoming.valid & incoming.wave = next_incoming.wave then
          next_incoming.follows := !incoming.release;
        else
          for f: entry_t do
            if open(f) & entries[f].wave = next_incoming.wave then
              next_incoming.candidate.valid := true;
              next_incoming.candidate.entry := f;
            endif;
          endfor;
        endif;

        -- Lookups made in this cycle and the one before
        if lookup > 0 then
          next_incoming.seen := (lookup - 1) / LINES = next_incoming.wave & (lookup - 1) % LINES = next_incoming.line;
        endif;
        if lookup_compare.valid then
          next_incoming.seen := next_incoming.seen
                                | (lookup_compare.wave = next_incoming.wave & lookup_compare.line = next_incoming.line);
        endif;

        -- COMBINE_OFF is ORed into the lookup flag, which then holds the store out of merging.
        if COMBINE_OFF_STOPS_MERGE = 1 then
          next_incoming.seen := next_incoming.seen | next_incoming.combine_off;
        endif;
      endif;
    endif;

    -- Bit changes between two stores of a wave
    if incoming.valid & next_incoming.valid then
      cover COMBINE_OFF_INPUT = 0
            | (merge & next_incoming.wave = incoming.wave & next_incoming.combine_off)
            "COMBINE_OFF set in the deciding cycle of a merge of the same wave";
      cover COMBINE_OFF_INPUT = 0
            | (incoming.combine_off & next_incoming.follows & !next_incoming.combine_off & next_incoming.line = incoming.line)
            "store with COMBINE_OFF clear follows one of its line taken with it set";
    endif;

    -- Selection loop on the registered eligible vector
    undefine new_pick;
    new_pick.valid := false;
    if !pick.valid | drain_reads then
      for f: entry_t do
        if eligible[f] & !exists g: entry_t do g != f & eligible[g] & older[g][f] endexists then
          new_pick.valid := true;
          new_pick.entry := f;
        endif;
      endfor;
    endif;
    if new_pick.valid then
      assert credits >= 1 "line picked without a credit";
      assert entries[new_pick.entry].state = Pending & !entries[new_pick.entry].picked "entry picked twice";
    endif;
    if incoming.valid then
      cover WRITE_COMBINING = 0 | (merge & new_pick.valid & new_pick.entry = written.entry) "merge into a line picked in the deciding cycle";
    endif;

    -- Registered decision, cycle n+2
    -- Applied ahead of the drain read, because the east register takes the tags a cycle after the row.
    -- Applied ahead of this edge's allocation too, whose clear of the wave's flags wins over the restore.
    if decision.valid then
      if decision.merge then
        e := decision.target;
        if decision.scope > entries[e].scope then
          entries[e].scope := decision.scope;
        endif;
        if TARGET_FLAG_RESTORED = 1 & !entries[e].picked then
          entries[e].youngest := true;
        endif;
        free_entry(decision.own, next_lookup_read.valid & next_lookup_read.hit & next_lookup_read.entry = decision.own);
      endif;
      if !decision.merge | MERGE_NOT_COUNTED = 0 then
        lines := lines + 1;
      endif;
    endif;

    -- Drain read
    if drain_reads then
      e := pick.entry;
      assert entries[e].state = Pending & entries[e].picked "drain of an entry that is not picked";
      assert !(written.valid & written.entry = e) "row written at the edge that a drain reads it";
      assert bank[e] = entries[e].reference "drained bytes miss a store";
      assert !exists f: entry_t do same_wave_older(f, e) & entries[f].state = Pending endexists "line drains ahead of an older line of its wave";
      assert entries[e].release | !exists f: entry_t do same_wave_older(f, e) & entries[f].release endexists "line drains before an older release of its wave completes";
      assert !entries[e].release | !exists f: entry_t do same_wave_older(f, e) endexists "release drains before every older line of its wave is freed";
      assert !l1_held[e] "drain to an id the L1 still holds";

      entries[e].state := Drained;
      entries[e].picked := false;
      receiver := receiver + 1;
      l1_held[e] := true;
      l1_scope[e] := entries[e].scope;
      undefine l1_reached[e];
    endif;

    -- Bank write and tags at the end of n+1
    undefine next_decision;
    next_decision.valid := false;
    if incoming.valid then
      e := written.entry;
      if merge then
        for b: byte_t do
          bank[e][b] := bank[e][b] | incoming.mask[b];
          entries[e].reference[b] := entries[e].reference[b] | incoming.mask[b];
        endfor;
      else
        bank[e] := incoming.mask;
      endif;

      -- Own entry takes its tags and the flag even on a merge; the decision undoes both in n+2.
      e := incoming.own;
      assert entries[e].state = Reserved "store written to an entry that was not reserved";
      entries[e].state := Pending;
      entries[e].wave := incoming.wave;
      entries[e].line := incoming.line;
      entries[e].scope := incoming.scope;
      entries[e].release := incoming.release;
      entries[e].picked := false;
      entries[e].acknowledged := false;
      entries[e].reference := merge ? no_bytes() : incoming.mask;
      for f: entry_t do
        older[f][e] := held(f) & f != e;
        if f != e & entries[f].state = Pending & !entries[f].picked & entries[f].wave = incoming.wave then
          entries[f].youngest := false;
        endif;
      endfor;
      entries[e].youngest := true;

      if WRITE_COMBINING = 1 then
        next_decision.valid := true;
        next_decision.merge := merge;
        next_decision.own := e;
        if merge then
          next_decision.target := candidate.entry;
          next_decision.scope := incoming.scope;
        endif;
      else
        lines := lines + 1;
      endif;
    endif;
    decision := next_decision;

    -- Acknowledgment
    if ack > 0 then
      e := (ack - 1) / 2;
      s := (ack - 1) % 2;
      assert entries[e].state = Drained "acknowledgment names an entry that is not drained";
      if entries[e].acknowledged then
        assert s > entries[e].reached "acknowledgment does not widen";
      endif;
      entries[e].acknowledged := true;
      entries[e].reached := s;
      l1_reached[e] := s;
      if s >= l1_scope[e] then
        l1_held[e] := false;
        undefine l1_scope[e];
        undefine l1_reached[e];
      endif;
      if s >= entries[e].scope then
        free_entry(e, next_lookup_read.valid & next_lookup_read.hit & next_lookup_read.entry = e);
      endif;
    endif;

    -- Rows kept only for the lookup that reads them
    if forward_reads then
      if entries[lookup_read.entry].state = Free
         & !(next_lookup_read.valid & next_lookup_read.hit & next_lookup_read.entry = lookup_read.entry) then
        undefine bank[lookup_read.entry];
      endif;
    endif;

    -- Credits
    credits_next := credits + credit;
    if new_pick.valid then
      credits_next := credits_next - 1;
      lines := lines - 1;
    endif;
    assert credits_next <= CREDITS "credit count above CREDITS";
    if CREDIT_COUNTS_PICK = 1 then
      credit_flag := credits_next >= 1;
    else
      credit_flag := credits + credit >= 1;
    endif;
    credits := credits_next;
    receiver := receiver - credit;

    -- Eligible register, less this cycle's pick
    for f: entry_t do
      eligible[f] := ready[f] & credit_flag & !(new_pick.valid & new_pick.entry = f);
    endfor;

    -- Pick register
    if new_pick.valid then
      pick := new_pick;
      entries[pick.entry].picked := true;
      -- A picked line never takes a merge again, so its flag is dropped to keep the state count down.
      undefine entries[pick.entry].youngest;
    elsif drain_reads then
      undefine pick;
      pick.valid := false;
    endif;

    -- Forward stages advance
    lookup_read := next_lookup_read;
    if !lookup_read.valid then
      undefine lookup_read;
      lookup_read.valid := false;
    endif;
    undefine lookup_compare;
    lookup_compare.valid := false;
    if lookup > 0 then
      lookup_compare.valid := true;
      lookup_compare.wave := (lookup - 1) / LINES;
      lookup_compare.line := (lookup - 1) % LINES;
    endif;

    -- Store-in register
    incoming := next_incoming;
    if store > 0 then
      undefine reserve;
      reserve.valid := false;
    endif;

    -- Free-entry allocation for st_ready
    if !reserve.valid then
      for f: entry_t do
        if !reserve.valid & was_free[f] & entries[f].state = Free & !(HOLD_MATCHED_ENTRY = 1 & pinned[f]) then
          reserve.valid := true;
          reserve.entry := f;
          entries[f].state := Reserved;
        endif;
      endfor;
    endif;
  end;
end;

-- Deadlock
-- Inputs stop here for good and the L1 answers eagerly. Every cycle then moves a line, a credit or a scope, or the state repeats, which the stuttering deadlock check reports.
rule "stop inputs"
  !quiesce
==>
begin
  quiesce := true;
end;

rule "drained out"
  quiesce & !incoming.valid & !decision.valid & !pick.valid & !lookup_compare.valid & !lookup_read.valid & receiver = 0
  & forall e: entry_t do entries[e].state = Free | entries[e].state = Reserved endforall
==>
begin
  quiesce := false;
end;

-- Checks
invariant "credits are conserved"
  credits + receiver + (pick.valid ? 1 : 0) = CREDITS;

invariant "one reserved entry at most"
  forall e: entry_t do
    entries[e].state = Reserved -> ((reserve.valid & reserve.entry = e) | (incoming.valid & incoming.own = e))
  endforall;

-- The store decided last cycle has its own entry pending and is not counted yet.
invariant "line count matches the pending lines"
  lines + (decision.valid ? 1 : 0) = pending_lines();

invariant "a wave has one open entry at most"
  forall e: entry_t do
    forall f: entry_t do
      (e != f & open(e) & open(f)) -> entries[e].wave != entries[f].wave
    endforall
  endforall;
