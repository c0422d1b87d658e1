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

  typedef struct {
    longint  cycle;
    answer_t answer;
    bit      reported;
  } expected_t;

  class qsb_reference;
    int         entries;
    int         errors;
    longint     now;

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

    // forward return
    expected_t  answers[$];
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

    function int held_count();
      return held.size();
    endfunction

    function int pending_count();
      int total;
      total = 0;
      foreach (held[k]) begin
        if (!held[k].drained) begin
          total++;
        end
      end
      return total;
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
      return entries - held.size() - recent;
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
      int position;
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

      // payload
      bits = byte_bits(line.store.mask);
      if (d.addr != line.store.addr || d.scope != line.store.scope || d.is_release != line.store.is_release
          || d.mask != line.store.mask) begin
        fail($sformatf("line %0d of wave %0d drained as address %h scope %0d release %0d mask %h, expected address %h scope %0d release %0d mask %h",
                       line.seq, d.wave, d.addr, d.scope, d.is_release, d.mask,
                       line.store.addr, line.store.scope, line.store.is_release, line.store.mask));
      end
      if ((d.data & bits) != (line.store.data & bits)) begin
        fail($sformatf("line %0d of wave %0d drained with wrong bytes", line.seq, d.wave));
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
        if (!older.drained && older.store.wave != d.wave && !release_blocked(k)) begin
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

    // youngest entry of the wave and line accepted before this cycle and not yet acknowledged
    function void lookup(lookup_t l);
      expected_t expected;
      qsb_line match;
      match = null;
      foreach (held[k]) begin
        if (held[k].store.wave == l.wave && held[k].store.addr == l.addr[47:7]
            && held[k].accept_cycle < now && held[k].first_ack_cycle < 0) begin
          match = held[k];
        end
      end
      expected.cycle = now;
      expected.reported = 0;
      expected.answer.tag = l.tag;
      if (match != null) begin
        expected.answer.hit = 1;
        expected.answer.mask = match.store.mask;
        expected.answer.data = match.store.data;
        expected.answer.partial = |(l.mask & ~match.store.mask);
        hit_cycles.push_back(now);
      end else begin
        expected.answer.hit = 0;
        expected.answer.mask = '0;
        expected.answer.data = '0;
        expected.answer.partial = 0;
      end
      answers.push_back(expected);
      counters[LOOKUP_EVENT].count(now);
    endfunction

    // the forward return ports as sampled in this cycle
    function void answer(logic fw_valid, answer_t seen);
      if (answers.size() > 0 && answers[0].cycle + 4 < now && !answers[0].reported) begin
        fail($sformatf("no answer in cycle %0d to the lookup of cycle %0d (tag %h)", answers[0].cycle + 4, answers[0].cycle, answers[0].answer.tag));
        answers[0].reported = 1;
      end
      if (answers.size() > 0 && answers[0].cycle + 64 < now) begin
        void'(answers.pop_front());
      end

      if (fw_valid) begin
        expected_t expected;
        int latency;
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
          if (seen.tag != expected.answer.tag || seen.hit != expected.answer.hit || seen.partial != expected.answer.partial
              || seen.mask != expected.answer.mask) begin
            fail($sformatf("lookup of cycle %0d answered tag %h hit %0d partial %0d mask %h, expected tag %h hit %0d partial %0d mask %h",
                           expected.cycle, seen.tag, seen.hit, seen.partial, seen.mask,
                           expected.answer.tag, expected.answer.hit, expected.answer.partial, expected.answer.mask));
          end else if (expected.answer.hit && ((seen.data ^ expected.answer.data) & byte_bits(expected.answer.mask)) != '0) begin
            fail($sformatf("lookup of cycle %0d (tag %h) answered with wrong bytes", expected.cycle, seen.tag));
          end
          if (expected.answer.hit) begin
            counters[HIT_EVENT].count(now);
            if (expected.answer.partial) begin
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

    function bit store_allowed();
      return held.size() < entries;
    endfunction

    function void store(store_t s);
      qsb_line line;
      if (held.size() >= entries) begin
        fail($sformatf("line accepted with all %0d entries held", entries));
      end
      line = new(next_seq, s, now);
      next_seq++;
      accepted++;
      held.push_back(line);
      last_line = line;
      counters[STORE_EVENT].count(now);
    endfunction

    // every lookup answered and every line drained and freed
    function bit idle();
      return held.size() == 0 && answers.size() == 0;
    endfunction
  endclass

endpackage
