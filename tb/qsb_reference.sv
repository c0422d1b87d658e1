// Reference model of the store buffer at the transaction level
package qsb_reference_pkg;

  localparam int CREDITS = 16;
  localparam int ID_SPACE = 64;

  // Cycles that a line may wait, once eligible, behind a younger line of
  // another wave. The lag between an eligibility change and the send is not
  // part of the interface, so we allow a short one on top of the cycles that
  // forward hits take from the read port.
  localparam int ORDER_SLACK = 6;

  // Counters in register order from STORE_COUNT
  localparam int STORE_EVENT = 0;
  localparam int DRAIN_EVENT = 1;
  localparam int LOOKUP_EVENT = 2;
  localparam int HIT_EVENT = 3;
  localparam int PARTIAL_EVENT = 4;
  localparam int RELEASE_EVENT = 5;
  localparam int COUNTERS = 6;

  // Placement of a store in quire_sb_wc, as far as the ports have shown it.
  // PLACE_EITHER stands for a merge that the selector may have cancelled.
  localparam int PLACE_UNDECIDED = 0;
  localparam int PLACE_OWN = 1;
  localparam int PLACE_MERGED = 2;
  localparam int PLACE_EITHER = 3;

  // ERR_STATUS bits
  localparam int ERR_ACK_ID = 0;
  localparam int ERR_ACK_STATE = 1;
  localparam int ERR_CREDIT = 2;

  typedef struct packed {
    logic [40:0]   addr;
    logic [4:0]    wave;
    logic [1:0]    scope;
    logic          is_release;
    logic [127:0]  mask;
    logic [1023:0] data;
  } store_t;

  typedef struct packed {
    logic [47:0]  addr;
    logic [127:0] mask;
    logic [4:0]   wave;
    logic [7:0]   tag;
  } lookup_t;

  typedef struct packed {
    logic          hit;
    logic          partial;
    logic [7:0]    tag;
    logic [127:0]  mask;
    logic [1023:0] data;
  } answer_t;

  typedef struct packed {
    logic [5:0]    id;
    logic [40:0]   addr;
    logic [4:0]    wave;
    logic [1:0]    scope;
    logic          is_release;
    logic [127:0]  mask;
    logic [1023:0] data;
  } drain_t;

  function automatic logic [1023:0] byte_bits(logic [127:0] mask);
    logic [1023:0] bits;
    for (int k = 0; k < 128; k++) begin
      bits[8*k +: 8] = {8{mask[k]}};
    end
    return bits;
  endfunction

  // a newer store written over an entry
  function automatic store_t combine(store_t older, store_t newer);
    store_t merged;
    logic [1023:0] bits;
    bits = byte_bits(newer.mask);
    merged = older;
    merged.mask = older.mask | newer.mask;
    merged.data = (older.data & ~bits) | (newer.data & bits);
    if (newer.scope > older.scope) begin
      merged.scope = newer.scope;
    end
    return merged;
  endfunction

  class qsb_line;
    int      seq;
    store_t  store;
    longint  accept_cycle;
    bit      drained;
    longint  drain_cycle;
    int      id;
    int      reached;
    longint  first_ack_cycle;
    longint  free_cycle;
    longint  unblock_cycle;
    int      place;
    qsb_line target;

    function new(int seq, store_t store, longint cycle);
      this.seq = seq;
      this.store = store;
      accept_cycle = cycle;
      drained = 0;
      drain_cycle = -1;
      id = -1;
      reached = -1;
      first_ack_cycle = -1;
      free_cycle = -1;
      unblock_cycle = cycle + 1;
      place = PLACE_UNDECIDED;
      target = null;
    endfunction
  endclass

  class qsb_counter;
    bit [31:0] base;
    longint    base_cycle;
    longint    events[$];

    function new();
      clear();
    endfunction

    function void clear();
      base = 0;
      base_cycle = -1;
      events.delete();
    endfunction

    function void count(longint cycle);
      events.push_back(cycle);
    endfunction

    // a write loads the counter as if at its handshake edge
    function void load(bit [31:0] value, longint cycle);
      base = value;
      base_cycle = cycle;
      while (events.size() > 0 && events[0] <= cycle) begin
        void'(events.pop_front());
      end
    endfunction

    function bit [31:0] value_at(longint cycle);
      bit [31:0] total;
      total = base;
      foreach (events[k]) begin
        if (events[k] > base_cycle && events[k] <= cycle) begin
          total = total + 1;
        end
      end
      return total;
    endfunction
  endclass

  // Answers that a lookup may get. Option k holds when path[option_head[k]]
  // has an entry of its own and the younger lines of the path merged into it.
  class qsb_expected;
    longint  cycle;
    bit      reported;
    logic [7:0] tag;
    answer_t options[$];
    int      option_head[$];
    qsb_line path[$];

    function bit possible(int k);
      if (option_head[k] < 0) begin
        return 1;
      end
      if (path[option_head[k]].place == PLACE_MERGED) begin
        return 0;
      end
      for (int j = 0; j < option_head[k]; j++) begin
        if (path[j].place == PLACE_OWN) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void settle(int k);
      if (option_head[k] < 0) begin
        return;
      end
      if (path[option_head[k]].place == PLACE_EITHER) begin
        path[option_head[k]].place = PLACE_OWN;
      end
      for (int j = 0; j < option_head[k]; j++) begin
        if (path[j].place == PLACE_EITHER) begin
          path[j].place = PLACE_MERGED;
        end
      end
    endfunction
  endclass

  typedef struct {
    longint     cycle;
    logic [4:0] wave;
    logic [40:0] addr;
  } recent_lookup_t;

  class qsb_reference;
    int         entries;
    int         errors;
    longint     now;
    bit         combining;

    // pool, in order of acceptance
    qsb_line    held[$];
    qsb_line    by_id[ID_SPACE];
    longint     id_free_cycle[ID_SPACE];
    longint     recent_free[$];
    qsb_line    last_line;
    int         next_seq;
    int         accepted;
    int         sent;
    int         freed;
    int         merged;
    qsb_line    undecided;
    recent_lookup_t recent_lookups[$];

    // forward return
    qsb_expected answers[$];
    bit         have_tag;
    logic [7:0] last_tag;
    bit         have_hit_data;
    logic [1023:0] last_hit_data;
    int         max_latency;
    longint     hit_cycles[$];

    // credits and status
    int         credits;
    int         sent_now;
    int         returned_now;
    bit [2:0]   err;
    longint     err_cycle[3];
    qsb_counter counters[COUNTERS];

    function new(int entries);
      this.entries = entries;
      combining = 0;
      errors = 0;
      now = 0;
      max_latency = 0;
      for (int k = 0; k < COUNTERS; k++) begin
        counters[k] = new();
      end
      core_reset(0);
    endfunction

    function void fail(string message);
      errors++;
      $error("cycle %0d: %s", now, message);
    endfunction

    // everything held, in flight or counted is dropped
    function void core_reset(longint cycle);
      now = cycle;
      held.delete();
      recent_free.delete();
      for (int k = 0; k < ID_SPACE; k++) begin
        by_id[k] = null;
        id_free_cycle[k] = -1;
      end
      last_line = null;
      next_seq = 0;
      accepted = 0;
      sent = 0;
      freed = 0;
      merged = 0;
      undecided = null;
      recent_lookups.delete();
      answers.delete();
      have_tag = 0;
      last_tag = '0;
      have_hit_data = 0;
      last_hit_data = '0;
      hit_cycles.delete();
      credits = CREDITS;
      sent_now = 0;
      returned_now = 0;
      err = '0;
      for (int k = 0; k < 3; k++) begin
        err_cycle[k] = -1;
      end
      for (int k = 0; k < COUNTERS; k++) begin
        counters[k].clear();
      end
    endfunction

    function void set_error(int bit_index);
      err[bit_index] = 1'b1;
      err_cycle[bit_index] = now;
    endfunction

    // W1C at the write's handshake edge; an event in that cycle wins
    function void clear_errors(bit [2:0] bits, longint cycle);
      for (int k = 0; k < 3; k++) begin
        if (bits[k] && err_cycle[k] < cycle) begin
          err[k] = 1'b0;
        end
      end
    endfunction

    function void begin_cycle(longint cycle);
      qsb_line kept[$];
      now = cycle;
      foreach (held[k]) begin
        if (held[k].free_cycle >= 0 && held[k].free_cycle <= cycle) begin
          recent_free.push_back(held[k].free_cycle);
        end else begin
          kept.push_back(held[k]);
        end
      end
      held = kept;
      while (recent_free.size() > 0 && recent_free[0] < cycle - 64) begin
        void'(recent_free.pop_front());
      end
      while (hit_cycles.size() > 0 && hit_cycles[0] < cycle - 4096) begin
        void'(hit_cycles.pop_front());
      end
    endfunction

    // entries that the held lines take; upper counts an undecided merge as its own entry
    function int used_entries(bit upper, bit pending_only = 0);
      int total;
      total = 0;
      foreach (held[k]) begin
        if (held[k].place != PLACE_MERGED && (upper || held[k].place != PLACE_EITHER)
            && !(pending_only && held[k].drained)) begin
          total++;
        end
      end
      return total;
    endfunction

    function int held_count();
      return used_entries(1);
    endfunction

    function int pending_count();
      return used_entries(1, 1);
    endfunction

    // entries free and past the reuse delay after their acknowledgment
    function int settled_free(int window);
      int recent;
      recent = 0;
      foreach (recent_free[k]) begin
        if (recent_free[k] > now - window) begin
          recent++;
        end
      end
      return entries - used_entries(1) - recent;
    endfunction

    // the youngest held line of the wave older than this one
    function qsb_line wave_predecessor(qsb_line line);
      qsb_line found;
      found = null;
      foreach (held[k]) begin
        if (held[k] == line) begin
          return found;
        end
        if (held[k].store.wave == line.store.wave) begin
          found = held[k];
        end
      end
      return found;
    endfunction

    function bit release_held(logic [4:0] wave);
      foreach (held[k]) begin
        if (held[k].store.wave == wave && held[k].store.is_release) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Merge decision for the store accepted in the last cycle, taken after
    // this cycle's lookup. A merge that the selector may cancel stays open
    // until a drain or an answer shows it, except behind a held release of
    // the wave, where the target cannot be picked.
    function void decide();
      qsb_line line;
      qsb_line target;
      line = undecided;
      undecided = null;
      if (line == null) begin
        return;
      end
      line.place = PLACE_OWN;
      if (!combining || line.store.is_release) begin
        return;
      end
      target = wave_predecessor(line);
      if (target == null || target.store.addr != line.store.addr || target.store.is_release || target.drained) begin
        return;
      end
      foreach (recent_lookups[k]) begin
        if (recent_lookups[k].cycle >= line.accept_cycle - 1 && recent_lookups[k].wave == line.store.wave
            && recent_lookups[k].addr == line.store.addr) begin
          return;
        end
      end
      line.target = target;
      line.place = release_held(line.store.wave) ? PLACE_MERGED : PLACE_EITHER;
      if (line.place == PLACE_MERGED) begin
        recent_free.push_back(now + 1);
      end
    endfunction

    function qsb_line youngest(logic [4:0] wave, logic [40:0] addr);
      for (int k = held.size() - 1; k >= 0; k--) begin
        if (held[k].store.wave == wave && held[k].store.addr == addr) begin
          return held[k];
        end
      end
      return null;
    endfunction

    function int hits_between(longint first, longint last);
      int total;
      total = 0;
      foreach (hit_cycles[k]) begin
        if (hit_cycles[k] >= first && hit_cycles[k] <= last) begin
          total++;
        end
      end
      return total;
    endfunction

    // eligibility by the release rules; draining on and credits are common to all lines
    function bit release_blocked(int position);
      qsb_line line;
      line = held[position];
      for (int k = 0; k < position; k++) begin
        if (held[k].store.wave == line.store.wave) begin
          if (line.store.is_release || held[k].store.is_release) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function void drain(drain_t d);
      qsb_line line;
      qsb_line chain[$];
      qsb_line kept[$];
      store_t  group;
      store_t  fitting;
      int      position;
      int      taken;
      int      fits;
      bit      ambiguous;
      logic [1023:0] bits;

      if (d.id >= entries) begin
        fail($sformatf("dr_id %0d is not below ENTRIES (%0d)", d.id, entries));
      end

      // oldest pending line of the wave
      position = -1;
      foreach (held[k]) begin
        if (position < 0 && !held[k].drained && held[k].store.wave == d.wave) begin
          position = k;
        end
      end
      if (position < 0) begin
        fail($sformatf("drain of wave %0d (id %0d, address %h) with no pending line of that wave", d.wave, d.id, d.addr));
        return;
      end
      line = held[position];

      // Younger stores of the wave that may share the entry. The first k of
      // them leave in this line; a store accepted in cycle m can be among
      // them only if the line was picked after m + 1.
      for (int k = position + 1; k < held.size(); k++) begin
        if (held[k].store.wave == d.wave) begin
          if (held[k].place != PLACE_MERGED && held[k].place != PLACE_EITHER) begin
            break;
          end
          chain.push_back(held[k]);
        end
      end
      group = line.store;
      fits = 0;
      taken = -1;
      ambiguous = 0;
      for (int k = 0; k <= chain.size(); k++) begin
        if (k > 0) begin
          if (chain[k-1].accept_cycle + 3 > now) begin
            break;
          end
          group = combine(group, chain[k-1].store);
        end
        if (k < chain.size() && chain[k].place == PLACE_MERGED) begin
          continue;
        end
        bits = byte_bits(group.mask);
        if (d.addr == group.addr && d.scope == group.scope && d.is_release == group.is_release && d.mask == group.mask
            && (d.data & bits) == (group.data & bits)) begin
          ambiguous = fits > 0;
          fits++;
          taken = k;
          fitting = group;
        end
      end

      // payload
      if (taken < 0) begin
        group = line.store;
        bits = byte_bits(group.mask);
        if (d.addr != group.addr || d.scope != group.scope || d.is_release != group.is_release || d.mask != group.mask) begin
          fail($sformatf("line %0d of wave %0d drained as address %h scope %0d release %0d mask %h, expected address %h scope %0d release %0d mask %h",
                         line.seq, d.wave, d.addr, d.scope, d.is_release, d.mask,
                         group.addr, group.scope, group.is_release, group.mask));
        end else if ((d.data & bits) != (group.data & bits)) begin
          fail($sformatf("line %0d of wave %0d drained with wrong bytes", line.seq, d.wave));
        end
        if (chain.size() > 0) begin
          fail($sformatf("line %0d of wave %0d drained with bytes of no possible merge of the %0d younger stores that may share its entry",
                         line.seq, d.wave, chain.size()));
        end
        taken = 0;
        while (taken < chain.size() && chain[taken].place == PLACE_MERGED) begin
          taken++;
        end
        fitting = line.store;
        for (int k = 0; k < taken; k++) begin
          fitting = combine(fitting, chain[k].store);
        end
      end
      if (ambiguous) begin
        $display("cycle %0d: line %0d of wave %0d fits more than one merge, taken as %0d merged stores", now, line.seq, d.wave, taken);
      end

      // the stores that left in this line give up their records
      line.store = fitting;
      for (int k = 0; k < taken; k++) begin
        chain[k].place = PLACE_MERGED;
        chain[k].drained = 1;
        chain[k].drain_cycle = now;
        merged++;
      end
      if (taken < chain.size() && chain[taken].place == PLACE_EITHER) begin
        chain[taken].place = PLACE_OWN;
      end
      if (taken > 0) begin
        foreach (held[k]) begin
          if (!(held[k].place == PLACE_MERGED && held[k].drained)) begin
            kept.push_back(held[k]);
          end
        end
        held = kept;
      end

      // entry number
      if (d.id < ID_SPACE) begin
        if (by_id[d.id] != null) begin
          fail($sformatf("line %0d drained from entry %0d, which still holds drained line %0d", line.seq, d.id, by_id[d.id].seq));
        end else if (id_free_cycle[d.id] > line.accept_cycle) begin
          fail($sformatf("line %0d accepted in cycle %0d drained from entry %0d, which was freed only in cycle %0d",
                         line.seq, line.accept_cycle, d.id, id_free_cycle[d.id]));
        end
      end

      // release holds
      for (int k = 0; k < position; k++) begin
        if (held[k].store.wave == d.wave) begin
          if (line.store.is_release) begin
            fail($sformatf("release line %0d drained while older line %0d of wave %0d is held", line.seq, held[k].seq, d.wave));
          end else if (held[k].store.is_release) begin
            fail($sformatf("line %0d drained while older release %0d of wave %0d is held", line.seq, held[k].seq, d.wave));
          end
        end
      end

      // oldest eligible line first
      for (int k = 0; k < position; k++) begin
        qsb_line older;
        longint since;
        older = held[k];
        if (!older.drained && older.place != PLACE_MERGED && older.place != PLACE_EITHER
            && older.store.wave != d.wave && !release_blocked(k)) begin
          since = older.unblock_cycle;
          if (now - since - hits_between(since - 4, now) > ORDER_SLACK) begin
            fail($sformatf("line %0d of wave %0d drained ahead of older line %0d of wave %0d, eligible since cycle %0d",
                           line.seq, d.wave, older.seq, older.store.wave, since));
            older.unblock_cycle = now;
          end
        end
      end

      sent_now = 1;
      line.drained = 1;
      line.drain_cycle = now;
      line.id = d.id;
      if (d.id < ID_SPACE) begin
        by_id[d.id] = line;
      end
      sent++;
      counters[DRAIN_EVENT].count(now);
    endfunction

    function void credit();
      returned_now = 1;
    endfunction

    // A send and a return in one cycle net out, so a return with the count
    // full is dropped only when no line was sent in that cycle.
    function void end_cycle();
      if (credits - sent_now + returned_now < 0) begin
        fail($sformatf("more than %0d lines sent and not returned", CREDITS));
        credits = credits + 1;
      end
      credits = credits - sent_now;
      if (returned_now) begin
        if (credits >= CREDITS) begin
          set_error(ERR_CREDIT);
        end else begin
          credits++;
        end
      end
      sent_now = 0;
      returned_now = 0;
    endfunction

    function void ack(logic [5:0] id, logic [1:0] scope);
      qsb_line line;
      int position;
      if (id >= entries) begin
        set_error(ERR_ACK_ID);
        return;
      end
      line = by_id[id];
      if (line == null) begin
        set_error(ERR_ACK_STATE);
        return;
      end
      if (line.first_ack_cycle < 0) begin
        line.first_ack_cycle = now;
      end
      if (int'(scope) > line.reached) begin
        line.reached = scope;
      end
      if (line.reached < int'(line.store.scope)) begin
        return;
      end

      // freed in the next cycle
      line.free_cycle = now + 1;
      by_id[id] = null;
      id_free_cycle[id] = now + 1;
      freed++;
      if (line.store.is_release) begin
        counters[RELEASE_EVENT].count(now + 1);
      end
      position = -1;
      foreach (held[k]) begin
        if (held[k] == line) begin
          position = k;
        end
      end
      for (int k = position + 1; k < held.size(); k++) begin
        if (held[k].store.wave == line.store.wave && (held[k].store.is_release || line.store.is_release)) begin
          if (held[k].unblock_cycle < now + 1) begin
            held[k].unblock_cycle = now + 1;
          end
        end
      end
    endfunction

    // Youngest entry of the wave and line accepted before this cycle and not
    // yet acknowledged. While a merge is open, every grouping of the youngest
    // store with the older stores it may have joined gives an option.
    function void lookup(lookup_t l);
      qsb_expected expected;
      qsb_line match;
      store_t  group;
      answer_t option;
      recent_lookup_t record;
      match = null;
      foreach (held[k]) begin
        if (held[k].store.wave == l.wave && held[k].store.addr == l.addr[47:7]
            && held[k].accept_cycle < now && held[k].first_ack_cycle < 0) begin
          match = held[k];
        end
      end
      expected = new();
      expected.cycle = now;
      expected.reported = 0;
      expected.tag = l.tag;
      option.tag = l.tag;
      if (match != null) begin
        expected.path.push_back(match);
        while (expected.path[expected.path.size() - 1].place == PLACE_MERGED
               || expected.path[expected.path.size() - 1].place == PLACE_EITHER) begin
          expected.path.push_back(expected.path[expected.path.size() - 1].target);
        end
        for (int head = 0; head < expected.path.size(); head++) begin
          if (expected.path[head].place == PLACE_MERGED) begin
            continue;
          end
          group = expected.path[head].store;
          for (int k = head - 1; k >= 0; k--) begin
            group = combine(group, expected.path[k].store);
          end
          option.hit = 1;
          option.mask = group.mask;
          option.data = group.data;
          option.partial = |(l.mask & ~group.mask);
          expected.options.push_back(option);
          expected.option_head.push_back(head);
        end
        hit_cycles.push_back(now);
      end else begin
        option.hit = 0;
        option.mask = '0;
        option.data = '0;
        option.partial = 0;
        expected.options.push_back(option);
        expected.option_head.push_back(-1);
      end
      answers.push_back(expected);
      counters[LOOKUP_EVENT].count(now);

      record.cycle = now;
      record.wave = l.wave;
      record.addr = l.addr[47:7];
      recent_lookups.push_back(record);
      while (recent_lookups.size() > 0 && recent_lookups[0].cycle < now - 3) begin
        void'(recent_lookups.pop_front());
      end
    endfunction

    function bit answer_fits(answer_t expected, answer_t seen);
      return seen.tag == expected.tag && seen.hit == expected.hit && seen.partial == expected.partial
             && seen.mask == expected.mask
             && (!expected.hit || ((seen.data ^ expected.data) & byte_bits(expected.mask)) == '0);
    endfunction

    // the forward return ports as sampled in this cycle
    function void answer(logic fw_valid, answer_t seen);
      if (answers.size() > 0 && answers[0].cycle + 4 < now && !answers[0].reported) begin
        fail($sformatf("no answer in cycle %0d to the lookup of cycle %0d (tag %h)", answers[0].cycle + 4, answers[0].cycle, answers[0].tag));
        answers[0].reported = 1;
      end
      if (answers.size() > 0 && answers[0].cycle + 64 < now) begin
        void'(answers.pop_front());
      end

      if (fw_valid) begin
        qsb_expected expected;
        answer_t shown;
        int latency;
        int first;
        int fitting;
        int fits;
        if (answers.size() == 0) begin
          fail($sformatf("fw_valid with no lookup outstanding (tag %h)", seen.tag));
        end else begin
          expected = answers.pop_front();
          latency = int'(now - expected.cycle);
          if (latency > max_latency) begin
            max_latency = latency;
          end
          if (latency != 4 && !expected.reported) begin
            fail($sformatf("lookup of cycle %0d answered after %0d cycles", expected.cycle, latency));
          end
          first = -1;
          fitting = -1;
          fits = 0;
          foreach (expected.options[k]) begin
            if (expected.possible(k)) begin
              if (first < 0) begin
                first = k;
              end
              if (answer_fits(expected.options[k], seen)) begin
                fitting = k;
                fits++;
              end
            end
          end
          if (first < 0) begin
            first = 0;
          end
          shown = expected.options[first];
          if (fitting < 0) begin
            if (seen.tag != shown.tag || seen.hit != shown.hit || seen.partial != shown.partial || seen.mask != shown.mask) begin
              fail($sformatf("lookup of cycle %0d answered tag %h hit %0d partial %0d mask %h, expected tag %h hit %0d partial %0d mask %h%s",
                             expected.cycle, seen.tag, seen.hit, seen.partial, seen.mask,
                             shown.tag, shown.hit, shown.partial, shown.mask,
                             expected.options.size() > 1 ? " or a grouping with older stores it may have merged with" : ""));
            end else begin
              fail($sformatf("lookup of cycle %0d (tag %h) answered with wrong bytes", expected.cycle, seen.tag));
            end
          end else begin
            shown = expected.options[fitting];
            if (fits == 1) begin
              expected.settle(fitting);
            end
          end
          if (shown.hit) begin
            counters[HIT_EVENT].count(now);
            if (shown.partial) begin
              counters[PARTIAL_EVENT].count(now);
            end
          end
          have_tag = 1;
          last_tag = seen.tag;
        end
      end else begin
        if (seen.hit || seen.partial || seen.mask != '0) begin
          fail($sformatf("fw_hit %0d, fw_partial %0d, fw_mask %h with fw_valid low", seen.hit, seen.partial, seen.mask));
        end
        if (have_tag && seen.tag != last_tag) begin
          fail($sformatf("fw_tag changed to %h with fw_valid low, last tag %h", seen.tag, last_tag));
        end
      end

      if (seen.hit) begin
        have_hit_data = 1;
        last_hit_data = seen.data;
      end else if (have_hit_data && seen.data != last_hit_data) begin
        fail("fw_data changed with fw_hit low");
      end
    endfunction

    // st_ready may be high only while an entry is surely free
    function bit store_allowed();
      return used_entries(0) < entries;
    endfunction

    function void store(store_t s);
      qsb_line line;
      if (used_entries(0) >= entries) begin
        fail($sformatf("line accepted with all %0d entries held", entries));
      end
      line = new(next_seq, s, now);
      next_seq++;
      accepted++;
      held.push_back(line);
      last_line = line;
      undecided = line;
      counters[STORE_EVENT].count(now);
    endfunction

    // every lookup answered and every line drained and freed
    function bit idle();
      return held.size() == 0 && answers.size() == 0;
    endfunction
  endclass

endpackage
