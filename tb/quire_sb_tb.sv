// Self-checking top-level testbench of quire_sb
module quire_sb_tb;
  import qsb_reference_pkg::*;

  localparam int WATCHDOG_CYCLES = 60000;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_WATERMARK = 12'h008;
  localparam logic [11:0] REG_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_ERR_STATUS = 12'h010;
  localparam logic [11:0] REG_OCCUPANCY = 12'h014;
  localparam logic [11:0] REG_STORE_COUNT = 12'h020;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // clock, resets and test
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        axi_clk_en;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // store in
  logic          st_valid = 1'b0;
  logic          st_ready;
  logic [40:0]   st_addr = '0;
  logic [4:0]    st_wave = '0;
  logic [1:0]    st_scope = '0;
  logic          st_release = 1'b0;
  logic [1023:0] st_data = '0;
  logic [127:0]  st_mask = '0;

  // lookup and forward return
  logic          lk_valid = 1'b0;
  logic [47:0]   lk_addr = '0;
  logic [127:0]  lk_mask = '0;
  logic [4:0]    lk_wave = '0;
  logic [7:0]    lk_tag = '0;
  logic          fw_valid;
  logic          fw_hit;
  logic          fw_partial;
  logic [7:0]    fw_tag;
  logic [1023:0] fw_data;
  logic [127:0]  fw_mask;

  // drain and acknowledgment
  logic          dr_valid;
  logic [5:0]    dr_id;
  logic [40:0]   dr_addr;
  logic [4:0]    dr_wave;
  logic [1:0]    dr_scope;
  logic          dr_release;
  logic [1023:0] dr_data;
  logic [127:0]  dr_mask;
  logic          dr_credit = 1'b0;
  logic          ack_valid = 1'b0;
  logic [5:0]    ack_id = '0;
  logic [1:0]    ack_scope = '0;

  // AXI4-Lite
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  quire_sb dut (.*);

  // run state
  string        test_name = "workload";
  int           seed = 1;
  real          period_ns = 1.06667;
  longint       cycle = 0;
  qsb_reference model;
  int           entries = 48;
  bit           combining = 0;
  int           bench_errors = 0;
  logic [63:0]  rng = 64'h9E37_79B9_7F4A_7C15;

  longint report_cycle = 0;

  bit verbose = 0;

  function automatic void note(string message);
    if (verbose) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void fail(string message);
    bench_errors++;
    $error("cycle %0d: %s", report_cycle, message);
  endfunction

  function automatic bit [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[63:32];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  // A bound held in a variable keeps this loop rolled, so that each of the
  // many calls adds little to the compiled bench.
  int line_words = 32;

  function automatic logic [1023:0] random_line();
    logic [1023:0] data;
    data = '0;
    for (int k = 0; k < line_words; k++) begin
      data = {random32(), data[1023:32]};
    end
    return data;
  endfunction

  function automatic logic [40:0] random_addr();
    return {1'b0, random32(), 8'(random32())};
  endfunction

  function automatic logic [127:0] byte_range(int first, int last);
    logic [127:0] mask;
    mask = '0;
    for (int k = first; k <= last; k++) begin
      mask[k] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [127:0] random_mask();
    int kind;
    int first;
    kind = below(8);
    case (kind)
      4: return {random32(), random32(), random32(), random32()};
      5: return '0;
      6: return byte_range(0, 63);
      7: begin
        first = below(128);
        return byte_range(first, first + below(128 - first));
      end
      default: return '1;
    endcase
  endfunction

  // clock from the run's period
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Parent's AXI4-Lite divider: its rising edge ends every cycle in which
  // axi_clk_en is high. A phase request holds the divider for one cycle.
  logic parent_phase = 1'b0;
  int   phase_requests = 0;
  int   phase_moves = 0;

  always @(posedge clk) begin
    if (phase_requests != phase_moves) begin
      phase_moves <= phase_moves + 1;
    end else begin
      parent_phase <= ~parent_phase;
    end
  end

  assign axi_clk_en = ~parent_phase;

  // traffic knobs
  bit          gen_stores = 0;
  int          store_rate = 1000;
  int          release_rate = 0;
  bit          gen_lookups = 0;
  int          lookup_rate = 1000;
  int          hit_rate = 0;
  int          pair_rate = 0;
  int          wave_count = 32;
  int          wave_base = 0;
  int          addr_count = 0;
  logic [40:0] addr_pool[64];
  bit          auto_acks = 0;
  bit          auto_credits = 0;
  int          ack_min = 2;
  int          ack_max = 4;
  int          credit_min = 2;
  int          credit_max = 3;
  int          step_rate = 0;
  logic [7:0]  next_tag = '0;
  store_t      last_random = '0;
  bit          wave_stored[32] = '{default: 1'b0};
  logic [40:0] wave_last_addr[32];

  // floods that stop at the edge of a write handshake
  bit          credit_flood = 0;
  bit          ack_id_flood = 0;

  // inputs driven while the core domain is held in reset, and the first-cycle probe
  bit          reset_noise = 0;
  bit          probe_armed = 0;
  store_t      probe_store = '0;
  lookup_t     probe_lookup = '0;
  logic [5:0]  probe_ack_id = '0;
  bit          probe_follow = 0;

  // directed traffic, one command a cycle
  typedef struct {
    bit         has_store;
    store_t     store;
    bit         has_lookup;
    lookup_t    lookup;
    bit         has_ack;
    logic [5:0] ack_id;
    logic [1:0] ack_scope;
    int         ack_seq;
    logic [1:0] ack_line_scope;
    bit         credit;
    bit         planned;
    int         first_byte;
    int         last_byte;
  } command_t;

  command_t commands[$];
  store_t   store_queue[$];

  // L1 model: credit returns and acknowledgment plans
  typedef struct {
    int          seq;
    logic [5:0]  id;
    logic [1:0]  scope;
    logic [1:0]  line_scope;
    longint      ready;
    logic [40:0] addr;
    bit          first;
  } ack_plan_t;

  ack_plan_t ack_queue[$];
  longint    credit_queue[$];

  // intended outcome of directed lookups, by tag
  bit intent_set[256] = '{default: 1'b0};
  bit intent_hit[256] = '{default: 1'b0};
  bit intent_partial[256] = '{default: 1'b0};

  // observations
  bit      core_running = 0;
  longint  reset_start = 0;
  longint  reset_rise = -1;
  longint  first_ready_cycle = -1;
  bit      enable_model = 1;
  longint  enable_cycle = 0;
  longint  last_send_cycle = -1;
  longint  last_accept_cycle = -1;
  longint  last_credit_cycle = -1;
  longint  last_lookup_cycle = -1;
  longint  lookup_cycle_of[256];
  qsb_line recorded[$];
  logic [5:0] last_dr_id = '0;
  longint  last_write_handshake = -1;
  longint  window_start = -1;
  longint  window_end = -1;
  int      window_stores = 0;
  int      window_lookups = 0;
  int      window_drains = 0;
  int      hits_outside = 0;
  int      stalled_cycles = 0;
  int      most_held = 0;
  int      releases_accepted = 0;
  int      answers_hit = 0;
  int      answers_partial = 0;
  bit      checks_on = 0;

  // AXI monitor state
  bit          axi_running = 0;
  int          axi_reset_edges = 0;
  int          writes_open = 0;
  int          reads_open = 0;
  bit          b_waiting = 0;
  bit          r_waiting = 0;
  logic [33:0] r_held = '0;
  logic [4:0]  axi_outputs_last = '0;
  logic [35:0] axi_payload_last = '0;
  bit          axi_last_valid = 0;
  bit          axi_last_parent = 0;

  // store and lookup builders
  function automatic store_t make_store(logic [4:0] wave, logic [40:0] addr, logic [1:0] scope, logic is_release,
                                        logic [127:0] mask, logic [1023:0] data);
    store_t s;
    s.wave = wave;
    s.addr = addr;
    s.scope = scope;
    s.is_release = is_release;
    s.mask = mask;
    s.data = data;
    return s;
  endfunction

  function automatic lookup_t make_lookup(logic [4:0] wave, logic [40:0] addr, logic [127:0] mask);
    lookup_t l;
    l.wave = wave;
    l.addr = {addr, 7'(random32())};
    l.mask = mask;
    l.tag = next_tag;
    next_tag = next_tag + 1;
    return l;
  endfunction

  // A store with no bytes that may merge into a line of the same bytes and
  // scope leaves no trace of whether it merged, so a store that follows one of
  // its wave to the same line always carries bytes when the block combines.
  function automatic store_t random_store();
    logic [40:0] addr;
    store_t s;
    if (addr_count > 0) begin
      addr = addr_pool[below(addr_count)];
    end else begin
      addr = random_addr();
    end
    s = make_store(5'(wave_base + below(wave_count)), addr, 2'(below(4)), below(1000) < release_rate,
                   random_mask(), random_line());
    if (below(1000) < pair_rate) begin
      s.wave = last_random.wave;
      s.addr = last_random.addr;
      s.is_release = 1'b0;
    end
    if (combining && s.mask == '0 && wave_stored[s.wave] && wave_last_addr[s.wave] == s.addr) begin
      s.mask = byte_range(below(64), 64 + below(64));
    end
    wave_stored[s.wave] = 1;
    wave_last_addr[s.wave] = s.addr;
    last_random = s;
    return s;
  endfunction

  function automatic lookup_t random_lookup();
    qsb_line target;
    logic [127:0] mask;
    int count;
    count = model.held.size();
    mask = below(2) == 0 ? '1 : random_mask();
    if (below(1000) < hit_rate && count > 0) begin
      target = model.held[count - 1 - below(count < 8 ? count : 8)];
      if (below(2) == 0) begin
        mask = target.store.mask;
      end
      return make_lookup(target.store.wave, target.store.addr, mask);
    end
    if (addr_count > 0) begin
      return make_lookup(5'(wave_base + below(wave_count)), addr_pool[below(addr_count)], mask);
    end
    return make_lookup(5'(random32()), {1'b1, random32(), 8'(random32())}, mask);
  endfunction

  // acknowledgments in widening scope, the last at or above the line's own
  function automatic void plan_acks(qsb_line line, longint now);
    ack_plan_t plan;
    longint ready;
    int final_scope;
    final_scope = line.store.scope;
    if (below(4) == 0) begin
      final_scope = between(line.store.scope, 3);
    end
    ready = now + between(ack_min, ack_max);
    plan.seq = line.seq;
    plan.id = 6'(line.id);
    plan.line_scope = line.store.scope;
    plan.addr = line.store.addr;
    plan.first = 1;
    if (below(1000) < step_rate) begin
      for (int scope = 0; scope < int'(line.store.scope); scope++) begin
        if (below(2) == 0) begin
          plan.scope = 2'(scope);
          plan.ready = ready;
          ack_queue.push_back(plan);
          plan.first = 0;
          ready = ready + between(1, ack_max);
        end
      end
    end
    plan.scope = 2'(final_scope);
    plan.ready = ready;
    ack_queue.push_back(plan);
  endfunction

  // The next acknowledgment that the L1 may give: one at a time per line, and
  // first acknowledgments of one address in drain order.
  function automatic int next_ack(longint now);
    bit blocked;
    for (int k = 0; k < ack_queue.size(); k++) begin
      if (ack_queue[k].ready <= now) begin
        blocked = 0;
        for (int j = 0; j < k; j++) begin
          if (ack_queue[j].seq == ack_queue[k].seq) begin
            blocked = 1;
          end
          if (ack_queue[k].first && ack_queue[j].first && ack_queue[j].addr == ack_queue[k].addr) begin
            blocked = 1;
          end
        end
        if (!blocked) begin
          return k;
        end
      end
    end
    return -1;
  endfunction

  function automatic void drop_plans(int seq);
    ack_plan_t kept[$];
    foreach (ack_queue[k]) begin
      if (ack_queue[k].seq != seq) begin
        kept.push_back(ack_queue[k]);
      end
    end
    ack_queue = kept;
  endfunction

  // Monitor and driver. Everything is sampled at the rising edge, fed to the
  // reference model in the order in which the interface resolves requests
  // of one cycle (drain, credit, acknowledgment, answer, lookup, store), and
  // the inputs of the next cycle are then driven.
  always @(posedge clk) begin : monitor
    longint  now;
    drain_t  drained;
    answer_t seen;
    lookup_t looked;
    store_t  offered;
    bit      write_handshake;
    bit      read_handshake;
    command_t command;
    bit      have_command;
    bit      drive_ack;
    logic [5:0] next_ack_id;
    logic [1:0] next_ack_scope;
    bit      drive_credit;
    bit      drive_lookup;
    lookup_t next_lookup;
    int      pick;
    ack_plan_t plan;

    now = cycle + 1;
    cycle <= now;
    report_cycle = now;
    write_handshake = axi_clk_en && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
    read_handshake = axi_clk_en && s_axi_arvalid && s_axi_arready;

    // AXI4-Lite outputs change only just after the parent's edges
    if (checks_on) begin
      if (axi_last_valid && !axi_last_parent) begin
        if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} != axi_outputs_last
            || {s_axi_bresp, s_axi_rresp, s_axi_rdata} != axi_payload_last) begin
          fail("an AXI4-Lite output changed after a core edge that is not an AXI edge");
        end
      end
      axi_outputs_last = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
      axi_payload_last = {s_axi_bresp, s_axi_rresp, s_axi_rdata};
      axi_last_valid = 1;
      axi_last_parent = axi_clk_en;
    end

    // AXI4-Lite protocol at the parent's edges
    if (axi_clk_en && checks_on) begin
      if (!axi_rst_n && !test_mode) begin
        if (axi_running) begin
          enable_model = 1;
          enable_cycle = now;
        end
        axi_running = 0;
        axi_reset_edges++;
        writes_open = 0;
        reads_open = 0;
        b_waiting = 0;
        r_waiting = 0;
        if (axi_reset_edges >= 4 && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
          fail("AXI4-Lite handshake outputs high while axi_rst_n is held low");
        end
      end else begin
        axi_running = 1;
        axi_reset_edges = 0;
        if (b_waiting && !s_axi_bvalid) begin
          fail("s_axi_bvalid fell before s_axi_bready");
        end
        if (r_waiting && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != r_held)) begin
          fail("read response changed before s_axi_rready");
        end
        if (s_axi_bvalid && s_axi_bready) begin
          if (writes_open == 0) begin
            fail("write response with no write accepted");
          end else begin
            writes_open--;
          end
        end
        if (s_axi_rvalid && s_axi_rready) begin
          if (reads_open == 0) begin
            fail("read response with no read accepted");
          end else begin
            reads_open--;
          end
        end
        if (s_axi_awvalid && s_axi_wvalid && s_axi_awready != s_axi_wready) begin
          fail("s_axi_awready and s_axi_wready not raised together");
        end
        if (write_handshake) begin
          if (s_axi_bvalid && !s_axi_bready) begin
            fail("write accepted while a write response is waiting");
          end
          writes_open++;
          last_write_handshake = now;
          credit_flood = 0;
          ack_id_flood = 0;
        end
        if (read_handshake) begin
          if (s_axi_rvalid && !s_axi_rready) begin
            fail("read accepted while a read response is waiting");
          end
          reads_open++;
        end
        if ((write_handshake || read_handshake) && !core_running && now >= reset_start + 4
            && (reset_rise < 0 || now <= reset_rise + 1)) begin
          fail("AXI4-Lite address accepted while the core domain is in reset");
        end
        if (writes_open > 1 || reads_open > 1) begin
          fail("more than one response outstanding on a channel");
        end
        b_waiting = s_axi_bvalid && !s_axi_bready;
        r_waiting = s_axi_rvalid && !s_axi_rready;
        r_held = {s_axi_rresp, s_axi_rdata};
      end
    end

    // core reset; test_mode holds the internal resets inactive
    if (!rst_n && !test_mode) begin
      if (core_running) begin
        core_running = 0;
        reset_start = now;
        model.core_reset(now);
        ack_queue.delete();
        credit_queue.delete();
        store_queue.delete();
        commands.delete();
      end
      reset_rise = -1;
    end
    if (!core_running) begin
      if (checks_on && now >= reset_start + 3 && (reset_rise < 0 || now < reset_rise + 3) && (st_ready || dr_valid || fw_valid)) begin
        fail($sformatf("st_ready %0d, dr_valid %0d, fw_valid %0d in core reset", st_ready, dr_valid, fw_valid));
      end
      if (rst_n) begin
        if (reset_rise < 0) begin
          reset_rise = now;
        end
        if (st_ready) begin
          if (now < reset_rise + 3) begin
            fail("st_ready high before the core reset has passed its synchronizer");
          end
          core_running = 1;
          first_ready_cycle = now;
          model.begin_cycle(now);
        end else if (checks_on && now > reset_rise + 16 && enable_model) begin
          fail("st_ready still low after the core reset ended");
          reset_rise = now;
        end
      end
    end else begin
      model.begin_cycle(now);
    end

    if (core_running) begin
      // drain
      if (dr_valid) begin
        drained.id = dr_id;
        drained.addr = dr_addr;
        drained.wave = dr_wave;
        drained.scope = dr_scope;
        drained.is_release = dr_release;
        drained.mask = dr_mask;
        drained.data = dr_data;
        model.drain(drained);
        last_send_cycle = now;
        last_dr_id = dr_id;
        if (dr_id < ID_SPACE && model.by_id[dr_id] != null) begin
          plan_acks(model.by_id[dr_id], now);
        end
        credit_queue.push_back(now + between(credit_min, credit_max));
        if (now >= window_start && now < window_end) begin
          window_drains++;
        end
      end

      if (dr_credit) begin
        model.credit();
        last_credit_cycle = now;
      end
      if (ack_valid) begin
        model.ack(ack_id, ack_scope);
      end

      // forward return, and the intent of directed lookups
      seen.hit = fw_hit;
      seen.partial = fw_partial;
      seen.tag = fw_tag;
      seen.mask = fw_mask;
      seen.data = fw_data;
      if (fw_valid && intent_set[fw_tag]) begin
        if (fw_hit != intent_hit[fw_tag] || fw_partial != intent_partial[fw_tag]) begin
          fail($sformatf("directed lookup %h answered hit %0d partial %0d, intended hit %0d partial %0d",
                         fw_tag, fw_hit, fw_partial, intent_hit[fw_tag], intent_partial[fw_tag]));
        end
        intent_set[fw_tag] = 0;
      end
      if (fw_valid && fw_hit) begin
        answers_hit++;
        answers_partial += int'(fw_partial);
      end
      if (fw_valid && fw_hit && (now < window_start || now >= window_end)) begin
        hits_outside++;
      end
      model.answer(fw_valid, seen);

      // lookup
      if (lk_valid) begin
        looked.addr = lk_addr;
        looked.mask = lk_mask;
        looked.wave = lk_wave;
        looked.tag = lk_tag;
        model.lookup(looked);
        last_lookup_cycle = now;
        lookup_cycle_of[lk_tag] = now;
        if (now >= window_start && now < window_end) begin
          window_lookups++;
        end
      end
      model.decide();

      // st_ready against the pool, CTRL.ENABLE and the reuse delay
      if (st_ready && !enable_model && now > enable_cycle + 8) begin
        fail("st_ready high with CTRL.ENABLE 0");
      end
      if (st_ready && !model.store_allowed()) begin
        fail($sformatf("st_ready high with all %0d entries held", entries));
      end
      if (!st_ready && checks_on && enable_model && now > enable_cycle + 8 && now > first_ready_cycle + 8
          && model.settled_free(7) > 0) begin
        fail($sformatf("st_ready low with %0d entries free for more than six cycles", model.settled_free(7)));
      end

      // store
      if (st_valid && !st_ready) begin
        stalled_cycles++;
      end
      if (model.held_count() > most_held) begin
        most_held = model.held_count();
      end
      if (st_valid && st_ready) begin
        releases_accepted += int'(st_release);
        offered.addr = st_addr;
        offered.wave = st_wave;
        offered.scope = st_scope;
        offered.is_release = st_release;
        offered.mask = st_mask;
        offered.data = st_data;
        model.store(offered);
        recorded.push_back(model.last_line);
        last_accept_cycle = now;
        if (store_queue.size() > 0) begin
          void'(store_queue.pop_front());
        end
        if (now >= window_start && now < window_end) begin
          window_stores++;
        end
      end
      model.end_cycle();
    end

    // next cycle's inputs
    have_command = 0;
    if (commands.size() > 0) begin
      command = commands.pop_front();
      have_command = 1;
      if (command.has_store) begin
        if (command.planned) begin
          command.store.mask = byte_range(command.first_byte, command.last_byte);
          command.store.data = random_line();
        end
        store_queue.push_back(command.store);
      end
    end
    if (gen_stores && store_queue.size() == 0 && below(1000) < store_rate) begin
      store_queue.push_back(random_store());
    end

    drive_lookup = 0;
    next_lookup = '0;
    if (have_command && command.has_lookup) begin
      drive_lookup = 1;
      next_lookup = command.lookup;
    end else if (gen_lookups && below(1000) < lookup_rate) begin
      drive_lookup = 1;
      next_lookup = random_lookup();
    end

    drive_ack = 0;
    next_ack_id = '0;
    next_ack_scope = '0;
    if (have_command && command.has_ack) begin
      drive_ack = 1;
      next_ack_id = command.ack_id;
      next_ack_scope = command.ack_scope;
      // a directed acknowledgment replaces the line's plan; the L1 finishes one left short of the line's scope
      if (command.ack_seq >= 0) begin
        drop_plans(command.ack_seq);
        if (command.ack_scope < command.ack_line_scope) begin
          plan.seq = command.ack_seq;
          plan.id = command.ack_id;
          plan.scope = command.ack_line_scope;
          plan.line_scope = command.ack_line_scope;
          plan.ready = now + 1 + ack_min;
          plan.addr = '0;
          plan.first = 0;
          ack_queue.push_back(plan);
        end
      end
    end else if (ack_id_flood) begin
      drive_ack = 1;
      next_ack_id = 6'd63;
      next_ack_scope = 2'd3;
    end else if (auto_acks) begin
      pick = next_ack(now + 1);
      if (pick >= 0) begin
        drive_ack = 1;
        next_ack_id = ack_queue[pick].id;
        next_ack_scope = ack_queue[pick].scope;
        ack_queue.delete(pick);
      end
    end

    drive_credit = 0;
    if (have_command && command.credit) begin
      drive_credit = 1;
      if (credit_queue.size() > 0) begin
        void'(credit_queue.pop_front());
      end
    end else if (credit_flood) begin
      drive_credit = 1;
    end else if (auto_credits && credit_queue.size() > 0 && credit_queue[0] <= now + 1) begin
      drive_credit = 1;
      void'(credit_queue.pop_front());
    end

    // held in reset: inputs that must be ignored, then the first-cycle probe
    if (!rst_n && reset_noise && now >= reset_start + 2) begin
      drive_lookup = 1;
      next_lookup = make_lookup(probe_lookup.wave, probe_lookup.addr[47:7], '1);
      drive_ack = 1;
      next_ack_id = probe_ack_id;
      next_ack_scope = 2'd3;
      drive_credit = 1;
    end
    if (probe_armed) begin
      if (core_running) begin
        probe_armed = 0;
        probe_follow = 1;
      end else if (rst_n) begin
        if (store_queue.size() == 0) begin
          store_queue.push_back(probe_store);
        end
        drive_lookup = 1;
        next_lookup = probe_lookup;
        drive_ack = 1;
        next_ack_id = probe_ack_id;
        next_ack_scope = 2'd3;
      end
    end
    if (probe_follow && core_running && !probe_armed && first_ready_cycle == now) begin
      probe_follow = 0;
      drive_lookup = 1;
      next_lookup = make_lookup(probe_store.wave, probe_store.addr, '1);
      intent_set[next_lookup.tag] = 1;
      intent_hit[next_lookup.tag] = 1;
      intent_partial[next_lookup.tag] = 0;
    end

    if (store_queue.size() > 0) begin
      st_valid <= 1'b1;
      st_addr <= store_queue[0].addr;
      st_wave <= store_queue[0].wave;
      st_scope <= store_queue[0].scope;
      st_release <= store_queue[0].is_release;
      st_mask <= store_queue[0].mask;
      st_data <= store_queue[0].data;
    end else begin
      st_valid <= 1'b0;
    end
    lk_valid <= drive_lookup;
    if (drive_lookup) begin
      lk_addr <= next_lookup.addr;
      lk_mask <= next_lookup.mask;
      lk_wave <= next_lookup.wave;
      lk_tag <= next_lookup.tag;
    end
    ack_valid <= drive_ack;
    if (drive_ack) begin
      ack_id <= next_ack_id;
      ack_scope <= next_ack_scope;
    end
    dr_credit <= drive_credit;
  end

  // directed command helpers, used from the falling edge
  function automatic command_t idle_command();
    command_t command;
    command.has_store = 0;
    command.store = '0;
    command.has_lookup = 0;
    command.lookup = '0;
    command.has_ack = 0;
    command.ack_id = '0;
    command.ack_scope = '0;
    command.ack_seq = -1;
    command.ack_line_scope = '0;
    command.credit = 0;
    command.planned = 0;
    command.first_byte = 0;
    command.last_byte = 0;
    return command;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_commands(bit stores = 1);
    int waited;
    waited = 0;
    while (commands.size() > 0 || (stores && store_queue.size() > 0)) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail("directed traffic not taken");
        commands.delete();
        store_queue.delete();
      end
    end
  endtask

  task automatic push_store(store_t s);
    command_t command;
    command = idle_command();
    command.has_store = 1;
    command.store = s;
    commands.push_back(command);
  endtask

  task automatic push_lookup(lookup_t l, bit hit, bit partial);
    command_t command;
    command = idle_command();
    command.has_lookup = 1;
    command.lookup = l;
    commands.push_back(command);
    intent_set[l.tag] = 1;
    intent_hit[l.tag] = hit;
    intent_partial[l.tag] = partial;
  endtask

  task automatic push_ack(qsb_line line, logic [1:0] scope);
    command_t command;
    command = idle_command();
    command.has_ack = 1;
    command.ack_id = 6'(line.id);
    command.ack_scope = scope;
    command.ack_seq = line.seq;
    command.ack_line_scope = line.store.scope;
    commands.push_back(command);
  endtask

  task automatic push_credit();
    command_t command;
    command = idle_command();
    command.credit = 1;
    commands.push_back(command);
  endtask

  // one line, accepted; its record in the model
  task automatic store_line(store_t s, output qsb_line line);
    int count_before;
    int waited;
    wait_commands();
    count_before = model.accepted;
    push_store(s);
    waited = 0;
    while (model.accepted == count_before) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail("store not accepted");
        line = null;
        return;
      end
    end
    line = model.last_line;
  endtask

  // a store and a lookup in one cycle; the lookup's outcome is intended
  task automatic store_beside_lookup(store_t s, lookup_t l, bit hit, bit partial, output qsb_line line);
    command_t command;
    int count_before;
    wait_commands();
    count_before = model.accepted;
    command = idle_command();
    command.has_store = 1;
    command.store = s;
    command.has_lookup = 1;
    command.lookup = l;
    intent_set[l.tag] = 1;
    intent_hit[l.tag] = hit;
    intent_partial[l.tag] = partial;
    commands.push_back(command);
    wait_commands();
    line = null;
    if (model.accepted != count_before + 1 || model.last_line.accept_cycle != last_lookup_cycle) begin
      fail("a store planned beside a lookup was not accepted in the lookup's cycle");
    end else begin
      line = model.last_line;
    end
  endtask

  task automatic wait_drained(qsb_line line);
    int waited;
    waited = 0;
    while (line != null && !line.drained) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("line %0d never drained", line.seq));
        return;
      end
    end
  endtask

  // every line drained and freed, every lookup answered, every credit returned
  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (!(model.idle() && commands.size() == 0 && store_queue.size() == 0 && ack_queue.size() == 0
             && credit_queue.size() == 0 && !st_valid && !lk_valid && !ack_valid && !dr_credit)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d lines held, %0d pending, %0d answers due",
                       limit, model.held_count(), model.pending_count(), model.answers.size()));
        return;
      end
    end
    cycles(4);
  endtask

  task automatic stop_traffic();
    gen_stores = 0;
    gen_lookups = 0;
    auto_acks = 1;
    auto_credits = 1;
  endtask

  // AXI4-Lite master on the parent's edges. What is seen at the falling edge
  // before a parent's edge is what that edge samples, and inputs change at the
  // falling edge after it, which no core edge can tell from a change at the
  // parent's edge itself.
  task automatic axi_sample_point();
    do begin
      @(negedge clk);
      report_cycle = cycle;
    end while (!axi_clk_en);
  endtask

  task automatic axi_drive_point();
    axi_sample_point();
    @(negedge clk);
  endtask

  function automatic void register_written(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, longint edge_cycle);
    int offset;
    int index;
    bit [31:0] merged;
    offset = int'({addr[11:2], 2'b00});
    if (offset == int'(REG_CTRL) && strb[0]) begin
      enable_model = data[0];
      enable_cycle = edge_cycle;
    end
    if (offset == int'(REG_ERR_STATUS) && strb[0]) begin
      model.clear_errors(data[2:0], edge_cycle);
    end
    // a partial WSTRB is used only while the counter is idle
    if (offset >= int'(REG_STORE_COUNT) && offset < int'(REG_STORE_COUNT) + 4 * COUNTERS) begin
      index = (offset - int'(REG_STORE_COUNT)) / 4;
      merged = model.counters[index].value_at(edge_cycle);
      for (int k = 0; k < 4; k++) begin
        if (strb[k]) begin
          merged[8*k +: 8] = data[8*k +: 8];
        end
      end
      model.counters[index].load(merged, edge_cycle);
    end
  endfunction

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                           output logic [1:0] resp, output longint handshake);
    int edges;
    resp = 2'bxx;
    handshake = -1;
    axi_drive_point();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_awprot = 3'(random32());
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    edges = 0;
    forever begin
      axi_sample_point();
      if (!axi_rst_n) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      if (s_axi_awready && s_axi_wready) begin
        break;
      end
      edges++;
      if (edges > 200) begin
        fail($sformatf("write to %h not accepted", addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    handshake = cycle + 1;
    register_written(addr, data, strb, handshake);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    edges = 0;
    forever begin
      axi_sample_point();
      if (!axi_rst_n) begin
        return;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        resp = s_axi_bresp;
        @(negedge clk);
        return;
      end
      edges++;
      if (edges > 2000) begin
        fail($sformatf("no write response for %h", addr));
        return;
      end
    end
  endtask

  // start_now: the caller is already just after a parent's edge
  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output longint handshake, input bit start_now = 0);
    int edges;
    data = 'x;
    resp = 2'bxx;
    handshake = -1;
    if (!start_now) begin
      axi_drive_point();
    end
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    s_axi_arprot = 3'(random32());
    edges = 0;
    forever begin
      axi_sample_point();
      if (!axi_rst_n) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      if (s_axi_arready) begin
        break;
      end
      edges++;
      if (edges > 200) begin
        fail($sformatf("read of %h not accepted", addr));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    handshake = cycle + 1;
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    edges = 0;
    forever begin
      axi_sample_point();
      if (!axi_rst_n) begin
        return;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        @(negedge clk);
        return;
      end
      edges++;
      if (edges > 2000) begin
        fail($sformatf("no read response for %h", addr));
        return;
      end
    end
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                           logic [1:0] expected_resp = RESP_OKAY);
    logic [1:0] resp;
    longint handshake;
    axi_write(addr, data, strb, resp, handshake);
    if (resp !== expected_resp) begin
      fail($sformatf("write of %h to %h answered %b, expected %b", data, addr, resp, expected_resp));
    end
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data, input logic [1:0] expected_resp = RESP_OKAY);
    logic [1:0] resp;
    longint handshake;
    axi_read(addr, data, resp, handshake);
    if (resp !== expected_resp) begin
      fail($sformatf("read of %h answered %b, expected %b", addr, resp, expected_resp));
    end
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, logic [31:0] fields, string name);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & fields) !== (expected & fields)) begin
      fail($sformatf("%s read %h, expected %h (fields %h)", name, data, expected, fields));
    end
  endtask

  // a counter read includes every event two cycles or more count_before its handshake
  task automatic check_counter(int index);
    logic [31:0] data;
    logic [1:0] resp;
    longint handshake;
    bit [31:0] low;
    bit [31:0] high;
    axi_read(REG_STORE_COUNT + 12'(4 * index), data, resp, handshake);
    if (handshake < 0) begin
      return;
    end
    low = model.counters[index].value_at(handshake - 2);
    high = model.counters[index].value_at(handshake);
    if (resp !== RESP_OKAY || data - low > high - low) begin
      fail($sformatf("counter at %h read %h (%b), expected %h to %h", REG_STORE_COUNT + 12'(4 * index), data, resp, low, high));
    end
  endtask

  task automatic check_counters();
    for (int k = 0; k < COUNTERS; k++) begin
      check_counter(k);
    end
  endtask

  // an open merge leaves the entry counts within a range
  task automatic check_occupancy();
    logic [31:0] data;
    int held_low;
    int held_high;
    int pending_low;
    int pending_high;
    held_low = model.used_entries(0);
    held_high = model.used_entries(1);
    pending_low = model.used_entries(0, 1);
    pending_high = model.used_entries(1, 1);
    read_reg(REG_OCCUPANCY, data);
    if (int'(data[6:0]) < held_low || int'(data[6:0]) > held_high || int'(data[14:8]) < pending_low
        || int'(data[14:8]) > pending_high || int'(data[20:16]) != model.credits || data[31:21] != '0 || data[15] || data[7]) begin
      fail($sformatf("OCCUPANCY read %h, expected %0d to %0d entries held, %0d to %0d pending and %0d credits",
                     data, held_low, held_high, pending_low, pending_high, model.credits));
    end
  endtask

  task automatic check_errors();
    expect_reg(REG_ERR_STATUS, {29'b0, model.err}, 32'h0000_0007, "ERR_STATUS");
  endtask

  // both resets, then the pool size from ID
  task automatic start_run();
    logic [31:0] id;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    cycles(12);
    checks_on = 1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    cycles(8);
    read_reg(REG_ID, id);
    if (id[31:16] !== 16'h5153) begin
      fail($sformatf("ID reads %h", id));
    end
    combining = id[0];
    model.combining = combining;
    if (combining) begin
      $display("revision: write combining");
    end else begin
      $display("revision: base");
    end
    if (int'(id[15:8]) < 40 || int'(id[15:8]) > 56) begin
      fail($sformatf("ID gives ENTRIES %0d, outside 40 to 56", id[15:8]));
    end else begin
      entries = int'(id[15:8]);
      model.entries = entries;
    end
    for (int k = 0; k < 64; k++) begin
      addr_pool[k] = random_addr();
    end
  endtask

  task automatic finish_run();
    stop_traffic();
    wait_idle(4000);
    check_counters();
    check_errors();
    check_occupancy();
    $display("summary: %0d lines accepted (%0d releases), %0d cycles with a line refused, at most %0d held, %0d hits (%0d partial)",
             releases_accepted + model.accepted - releases_accepted, releases_accepted, stalled_cycles, most_held,
             answers_hit, answers_partial);
    if (model.errors == 0 && bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // AXI4-Lite ready inputs, changed on the parent's edge
  task automatic set_ready(bit b_ready, bit r_ready);
    axi_drive_point();
    s_axi_bready = b_ready;
    s_axi_rready = r_ready;
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  function automatic void mixed_knobs(int profile);
    case (profile)
      1: begin
        wave_count = 4;
        addr_count = 6;
        release_rate = 60;
        store_rate = 700;
        lookup_rate = 500;
        hit_rate = 400;
        pair_rate = 150;
        ack_min = 1;
        ack_max = 40;
        credit_min = 1;
        credit_max = 24;
        step_rate = 400;
      end
      2: begin
        wave_count = 8;
        addr_count = 12;
        release_rate = 120;
        store_rate = 900;
        lookup_rate = 300;
        hit_rate = 200;
        pair_rate = 100;
        ack_min = 4;
        ack_max = 80;
        credit_min = 1;
        credit_max = 40;
        step_rate = 600;
      end
      default: begin
        wave_count = 2;
        addr_count = 2;
        release_rate = 40;
        store_rate = 600;
        lookup_rate = 900;
        hit_rate = 600;
        pair_rate = 200;
        ack_min = 1;
        ack_max = 12;
        credit_min = 1;
        credit_max = 6;
        step_rate = 300;
      end
    endcase
  endfunction

  // Workload: a line, a missing lookup and a drain every cycle, with hits
  // and same-line store pairs before and after the measured window
  task automatic run_workload();
    longint start;
    int span;
    auto_acks = 1;
    auto_credits = 1;
    ack_min = 2;
    ack_max = 4;
    credit_min = 2;
    credit_max = 3;
    step_rate = 0;
    wave_count = 32;
    wave_base = 0;
    addr_count = 0;
    release_rate = 0;
    store_rate = 1000;
    lookup_rate = 1000;
    hit_rate = 250;
    pair_rate = 200;
    start = cycle;
    window_start = start + 1000;
    window_end = window_start + 1000;
    gen_stores = 1;
    gen_lookups = 1;
    wait_until_cycle(window_start - 40);
    hit_rate = 0;
    pair_rate = 0;
    wait_until_cycle(window_end + 20);
    hit_rate = 250;
    pair_rate = 200;
    cycles(600);
    gen_stores = 0;
    gen_lookups = 0;
    wait_idle(2000);
    if (hits_outside == 0) begin
      fail("no forward hit in the workload run");
    end
    span = int'(window_end - window_start);
    $display("FIGURE store_lines_per_kcycle %0d", window_stores * 1000 / span);
    $display("FIGURE lookups_per_kcycle %0d", window_lookups * 1000 / span);
    $display("FIGURE drain_lines_per_kcycle %0d", window_drains * 1000 / span);
    $display("FIGURE forward_latency_cycles %0d", model.max_latency);
    $display("FIGURE merged_stores %0d", model.accepted - model.sent);
  endtask

  // Mixed traffic with releases and acknowledgments in steps, counters read on the way
  bit reader_on = 0;
  bit reader_busy = 0;

  task automatic background_reads();
    reader_busy = 1;
    while (reader_on) begin
      check_counter(below(COUNTERS));
      cycles(between(5, 40));
    end
    reader_busy = 0;
  endtask

  task automatic run_mixed();
    auto_acks = 1;
    auto_credits = 1;
    wave_base = below(32);
    mixed_knobs(seed % 3);
    gen_stores = 1;
    gen_lookups = 1;
    reader_on = 1;
    fork
      background_reads();
    join_none
    for (int phase = 0; phase < 4; phase++) begin
      if (phase == 2) begin
        store_rate = 1000;
        ack_max = ack_max * 2;
      end else if (phase == 3) begin
        mixed_knobs(seed % 3);
        store_rate = store_rate / 2;
      end
      cycles(1000);
    end
    reader_on = 0;
    gen_stores = 0;
    gen_lookups = 0;
    while (reader_busy) begin
      @(negedge clk);
    end
    check_errors();
  endtask

  // Forwarding: youngest match, partial, miss, same-cycle store, acknowledgment, reuse of a matched entry
  task automatic run_forward();
    qsb_line a;
    qsb_line b;
    qsb_line d;
    qsb_line e;
    qsb_line o;
    qsb_line y;
    qsb_line x;
    qsb_line next_line;
    command_t command;
    lookup_t l;
    logic [40:0] l1;
    logic [40:0] l2;
    logic [40:0] l3;
    logic [40:0] l4;
    logic [40:0] target;
    auto_credits = 1;
    credit_min = 2;
    credit_max = 3;
    auto_acks = 0;
    ack_min = 2;
    ack_max = 6;
    l1 = addr_pool[0];
    l2 = addr_pool[1];
    l3 = addr_pool[2];
    l4 = addr_pool[3];
    target = addr_pool[4];

    // A lookup of the line in the cycle of the second store keeps the two
    // stores in entries of their own when the block combines.
    note("bytes 0 to 7, then 8 to 15, of one line");
    store_line(make_store(5'd1, l1, 2'd0, 1'b0, byte_range(0, 7), random_line()), a);
    store_beside_lookup(make_store(5'd1, l1, 2'd0, 1'b0, byte_range(8, 15), random_line()),
                        make_lookup(5'd1, l1, byte_range(0, 15)), 1, 1, b);
    cycles(2);
    push_lookup(make_lookup(5'd1, l1, byte_range(0, 15)), 1, 1);
    push_lookup(make_lookup(5'd1, l1, byte_range(8, 15)), 1, 0);
    push_lookup(make_lookup(5'd1, l1, byte_range(0, 7)), 1, 1);
    push_lookup(make_lookup(5'd2, l1, '1), 0, 0);
    push_lookup(make_lookup(5'd1, l2, '1), 0, 0);
    push_lookup(make_lookup(5'd1, l1, '0), 1, 0);
    push_lookup(make_lookup(5'd1, l1, byte_range(9, 12)), 1, 0);
    wait_commands();
    cycles(6);

    note("a store in the lookup's own cycle is not seen, one a cycle earlier is");
    command = idle_command();
    command.has_store = 1;
    command.store = make_store(5'd1, l1, 2'd0, 1'b0, '1, random_line());
    l = make_lookup(5'd1, l1, '1);
    command.has_lookup = 1;
    command.lookup = l;
    intent_set[l.tag] = 1;
    intent_hit[l.tag] = 1;
    intent_partial[l.tag] = 1;
    commands.push_back(command);
    push_lookup(make_lookup(5'd1, l1, '1), 1, 0);
    plan_store(5'd1, l1, 2'd0, 1'b0, 0, 3);
    push_lookup(make_lookup(5'd1, l1, '1), 1, 1);
    push_lookup(make_lookup(5'd1, l1, byte_range(1, 2)), 1, 0);
    wait_commands();
    cycles(6);

    note("a line with no bytes");
    store_line(make_store(5'd7, l2, 2'd1, 1'b0, '0, random_line()), e);
    cycles(1);
    push_lookup(make_lookup(5'd7, l2, '1), 1, 1);
    push_lookup(make_lookup(5'd7, l2, '0), 1, 0);
    wait_commands();

    note("an acknowledgment and a lookup of one entry in one cycle");
    store_line(make_store(5'd3, l3, 2'd2, 1'b0, '1, random_line()), d);
    wait_drained(d);
    cycles(2);
    push_lookup(make_lookup(5'd3, l3, '1), 1, 0);
    command = idle_command();
    command.has_ack = 1;
    command.ack_id = 6'(d.id);
    command.ack_scope = 2'd0;
    command.ack_seq = d.seq;
    command.ack_line_scope = d.store.scope;
    l = make_lookup(5'd3, l3, '1);
    command.has_lookup = 1;
    command.lookup = l;
    intent_set[l.tag] = 1;
    intent_hit[l.tag] = 0;
    intent_partial[l.tag] = 0;
    commands.push_back(command);
    push_lookup(make_lookup(5'd3, l3, '1), 0, 0);
    wait_commands();
    cycles(4);
    push_ack(d, 2'd2);
    wait_commands();

    note("an older system line and a younger wavefront line, both acknowledged at wavefront");
    store_line(make_store(5'd4, l4, 2'd3, 1'b0, '1, random_line()), o);
    store_beside_lookup(make_store(5'd4, l4, 2'd0, 1'b0, byte_range(0, 63), random_line()),
                        make_lookup(5'd4, l4, byte_range(0, 63)), 1, 0, y);
    wait_drained(y);
    cycles(2);
    push_lookup(make_lookup(5'd4, l4, byte_range(0, 63)), 1, 0);
    push_ack(o, 2'd0);
    push_lookup(make_lookup(5'd4, l4, byte_range(0, 63)), 1, 0);
    push_ack(y, 2'd0);
    push_lookup(make_lookup(5'd4, l4, '1), 0, 0);
    push_lookup(make_lookup(5'd4, l4, byte_range(64, 127)), 0, 0);
    wait_commands();
    cycles(4);
    if (o.free_cycle >= 0 || y.free_cycle < 0) begin
      fail("directed acknowledgments of the system and wavefront lines not taken as planned");
    end
    push_ack(o, 2'd3);
    push_lookup(make_lookup(5'd4, l4, '1), 0, 0);
    wait_commands();

    note("the remaining lines are acknowledged in drain order");
    auto_acks = 1;
    wait_idle(1000);
    auto_acks = 0;

    // An acknowledgment frees an entry that lookups in flight have matched.
    // Every other entry is held, so a new line can take only the freed one.
    note("acknowledgment of an entry matched by lookups in flight");
    for (int k = 0; k < entries - 1; k++) begin
      plan_store(5'd5, addr_pool[8 + k % 40], 2'(k % 4), 1'b0, 0, 127);
    end
    store_line(make_store(5'd6, target, 2'd0, 1'b0, '1, random_line()), x);
    wait_drained(x);
    cycles(4);
    for (int delay = 1; delay <= 3; delay++) begin
      int count_before;
      count_before = model.accepted;
      plan_store(5'd6, target, 2'd0, 1'b0, 0, 127);
      cycles(6);
      if (model.accepted != count_before) begin
        fail("a line was accepted with every entry held");
      end
      for (int step = 0; step < delay + 4; step++) begin
        command = idle_command();
        l = make_lookup(5'd6, target, '1);
        command.has_lookup = 1;
        command.lookup = l;
        if (step < delay) begin
          intent_set[l.tag] = 1;
          intent_hit[l.tag] = 1;
          intent_partial[l.tag] = 0;
        end
        if (step == delay) begin
          command.has_ack = 1;
          command.ack_id = 6'(x.id);
          command.ack_scope = 2'd0;
          command.ack_seq = x.seq;
          command.ack_line_scope = x.store.scope;
        end
        commands.push_back(command);
      end
      wait_commands();
      next_line = model.last_line;
      if (next_line == null || next_line.accept_cycle > x.free_cycle + 4) begin
        fail("the freed entry took no new line within four cycles");
      end
      wait_drained(next_line);
      if (next_line.id != x.id) begin
        fail($sformatf("the new line went to entry %0d, not to the freed entry %0d", next_line.id, x.id));
      end
      x = next_line;
      cycles(4);
    end
    auto_acks = 1;
    wait_idle(1000);
    youngest_pairs();
  endtask

  // Youngest match between every pair of entries, the higher one allocated
  // first. Each round frees the entries from the highest down, giving each
  // freed entry (the only free one) a line of wave 27, and the lines pair up
  // the entries on shared addresses, a different pairing in each round. The
  // pairs are those of a round-robin schedule, so all pairs are reached.
  task automatic youngest_pairs();
    qsb_line line;
    qsb_line blocker;
    logic [40:0] pair_addr[64];
    int partner[64];
    int first;
    int second;
    note("youngest match between every pair of entries, allocated from the highest down");
    auto_acks = 0;
    fill_sent(5'd26);
    for (int round = 0; round < entries - 1; round++) begin
      partner[entries - 1] = round;
      partner[round] = entries - 1;
      for (int k = 1; k < entries / 2; k++) begin
        first = (round + k) % (entries - 1);
        second = (round - k + entries - 1) % (entries - 1);
        partner[first] = second;
        partner[second] = first;
      end
      for (int id = 0; id < entries; id++) begin
        if (partner[id] < id) begin
          pair_addr[id] = random_addr();
          pair_addr[partner[id]] = pair_addr[id];
        end
      end
      for (int id = entries - 1; id >= 0; id--) begin
        blocker = model.by_id[id];
        if (blocker == null) begin
          fail($sformatf("entry %0d holds no sent line", id));
          return;
        end
        push_ack(blocker, blocker.store.scope);
        store_line(make_store(5'd27, pair_addr[id], 2'd0, 1'b0, '1, random_line()), line);
        wait_drained(line);
        if (line == null || line.id != id) begin
          fail($sformatf("a line took entry %0d while only entry %0d was free", line == null ? -1 : line.id, id));
          return;
        end
      end
      for (int id = 0; id < entries; id++) begin
        if (partner[id] > id) begin
          push_lookup(make_lookup(5'd27, pair_addr[id], '1), 1, 0);
        end
      end
      wait_commands();
      cycles(6);
    end
    auto_acks = 1;
    wait_idle(2000);
  endtask

  task automatic wait_sent(int count);
    int waited;
    waited = 0;
    while (model.sent < count) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%0d lines sent, expected %0d", model.sent, count));
        return;
      end
    end
  endtask

  // the pool filled with sent lines of one wave, their acknowledgments withheld
  task automatic fill_sent(logic [4:0] wave);
    int count_before;
    count_before = model.sent;
    for (int k = 0; k < entries; k++) begin
      push_store(make_store(wave, random_addr(), 2'(below(4)), 1'b0, random_mask(), random_line()));
    end
    wait_commands();
    wait_sent(count_before + entries);
  endtask

  // Release holds with more than 32 older lines, on every entry. Each round
  // fills the pool with sent lines, frees a set of entries and gives them the
  // line under test, so that the next rounds reach every entry whatever the
  // order of allocation. More than 32 lines stay held in the other entries.
  task automatic run_release_holds();
    qsb_line tested[$];
    qsb_line others[$];
    int rounds;
    int count_before;
    rounds = (2 * entries - 34) / (entries - 33);
    auto_acks = 0;
    ack_min = 1;
    ack_max = 2;

    note($sformatf("releases behind 33 or more held lines of their wave, in %0d rounds", rounds));
    for (int round = 0; round < rounds; round++) begin
      fill_sent(5'd23);
      count_before = model.sent;
      tested.delete();
      others.delete();
      foreach (model.held[k]) begin
        if (model.held[k].id % rounds == round) begin
          tested.push_back(model.held[k]);
        end else begin
          others.push_back(model.held[k]);
        end
      end
      foreach (tested[k]) begin
        push_ack(tested[k], tested[k].store.scope);
      end
      foreach (tested[k]) begin
        push_store(make_store(5'd23, random_addr(), 2'(below(4)), 1'b1, random_mask(), random_line()));
      end
      wait_commands();
      cycles(10);
      if (model.sent != count_before) begin
        fail("a release sent while older lines of its wave are held");
      end
      check_occupancy();

      // one by one, with a gap, so that an early count reaching zero shows as a send
      foreach (others[k]) begin
        push_ack(others[k], others[k].store.scope);
        commands.push_back(idle_command());
        commands.push_back(idle_command());
      end
      wait_commands();
      auto_acks = 1;
      wait_idle(1000);
      auto_acks = 0;
    end

    note("lines behind 33 or more held releases of their wave");
    for (int round = 0; round < rounds; round++) begin
      fill_sent(5'd24);
      count_before = model.sent;
      tested.delete();
      others.delete();
      foreach (model.held[k]) begin
        if (model.held[k].id % rounds == round) begin
          tested.push_back(model.held[k]);
        end else begin
          others.push_back(model.held[k]);
        end
      end
      foreach (others[k]) begin
        push_ack(others[k], others[k].store.scope);
      end
      foreach (others[k]) begin
        push_store(make_store(5'd25, random_addr(), 2'(below(4)), 1'b1, random_mask(), random_line()));
      end
      wait_commands();
      wait_sent(count_before + 1);
      foreach (tested[k]) begin
        push_ack(tested[k], tested[k].store.scope);
        push_store(make_store(5'd25, random_addr(), 2'(below(4)), 1'b0, random_mask(), random_line()));
      end
      wait_commands();
      cycles(10);
      if (model.sent != count_before + 1) begin
        fail("a line sent while older releases of its wave are held");
      end
      check_occupancy();
      auto_acks = 1;
      wait_idle(2000);
      auto_acks = 0;
    end
  endtask

  // Full pool, credits at 0 and 1, credit overflow
  task automatic run_full();
    qsb_line line;
    int spend_delay;
    int count_before;
    longint ack_cycle;
    auto_acks = 0;
    auto_credits = 0;
    wave_count = 32;
    addr_count = 0;
    release_rate = 0;
    store_rate = 1000;
    gen_stores = 1;
    cycles(100);
    for (int k = 0; k < 100; k++) begin
      if (st_ready) begin
        fail("st_ready high with the pool full");
      end
      @(negedge clk);
    end
    if (model.accepted != entries || model.sent != CREDITS) begin
      fail($sformatf("%0d lines accepted and %0d sent with no credit or acknowledgment returned, expected %0d and %0d",
                     model.accepted, model.sent, entries, CREDITS));
    end
    check_occupancy();

    note("one acknowledgment frees one entry");
    line = model.held[0];
    push_ack(line, line.store.scope);
    wait_commands(0);
    while (line.free_cycle < 0) begin
      @(negedge clk);
    end
    ack_cycle = line.free_cycle - 1;
    cycles(12);
    if (model.accepted != entries + 1) begin
      fail($sformatf("%0d lines accepted after one entry was freed, expected %0d", model.accepted, entries + 1));
    end else if (last_accept_cycle > ack_cycle + 5) begin
      fail($sformatf("the freed entry took a line in cycle %0d, acknowledged in cycle %0d", last_accept_cycle, ack_cycle));
    end
    gen_stores = 0;
    store_queue.delete();

    note("no credit: nothing is sent");
    count_before = model.sent;
    cycles(40);
    if (model.sent != count_before) begin
      fail("a line was sent with no credit left");
    end

    // One credit, then a second one 1 to 6 cycles later, and once in the cycle
    // in which the line sent on the first is seen (the last spend).
    spend_delay = -1;
    for (int trial = 0; trial <= 7; trial++) begin
      int gap;
      gap = trial;
      if (trial == 7) begin
        gap = spend_delay;
        note($sformatf("second credit in the cycle of the spend, %0d cycles after the first", gap));
      end
      count_before = model.sent;
      push_credit();
      if (gap > 0) begin
        for (int k = 1; k < gap; k++) begin
          commands.push_back(idle_command());
        end
        push_credit();
      end
      wait_commands();
      cycles(30);
      if (model.sent - count_before != (gap == 0 ? 1 : 2)) begin
        fail($sformatf("%0d lines sent on %0d credits", model.sent - count_before, gap == 0 ? 1 : 2));
      end
      if (trial == 0) begin
        spend_delay = int'(last_send_cycle - last_credit_cycle);
        if (spend_delay < 1) begin
          fail("no line sent on a returned credit");
          spend_delay = 1;
        end
      end
    end

    note("everything drains once credits and acknowledgments return");
    auto_credits = 1;
    auto_acks = 1;
    wait_idle(2000);

    note("a release behind 40 lines of its wave");
    auto_acks = 0;
    credit_min = 1;
    credit_max = 2;
    count_before = model.sent;
    for (int k = 0; k < 40; k++) begin
      push_store(make_store(5'd21, addr_pool[k], 2'(below(4)), 1'b0, random_mask(), random_line()));
    end
    push_store(make_store(5'd21, addr_pool[40], 2'd2, 1'b1, random_mask(), random_line()));
    push_store(make_store(5'd21, addr_pool[41], 2'd0, 1'b0, random_mask(), random_line()));
    wait_commands();
    cycles(60);
    if (model.sent - count_before != 40) begin
      fail($sformatf("%0d lines sent, expected the 40 ahead of the release", model.sent - count_before));
    end
    ack_min = 1;
    ack_max = 3;
    auto_acks = 1;
    wait_idle(1000);

    note("lines behind 36 releases of their wave");
    auto_acks = 0;
    for (int k = 0; k < 36; k++) begin
      push_store(make_store(5'd22, addr_pool[k], 2'(below(4)), 1'b1, random_mask(), random_line()));
    end
    push_store(make_store(5'd22, addr_pool[36], 2'd1, 1'b0, random_mask(), random_line()));
    push_store(make_store(5'd22, addr_pool[37], 2'd0, 1'b0, random_mask(), random_line()));
    wait_commands();
    cycles(20);
    auto_acks = 1;
    wait_idle(2000);

    run_release_holds();

    note("entries reused after lines that reached system scope");
    auto_acks = 0;
    for (int round = 0; round < 2; round++) begin
      count_before = model.sent;
      for (int k = 0; k < entries; k++) begin
        plan_store(5'(k), random_addr(), 2'd3, 1'b0, 0, 127);
      end
      wait_commands();
      wait_sent(count_before + entries);
      foreach (model.held[k]) begin
        push_ack(model.held[k], round == 0 ? 2'd3 : 2'(below(3)));
      end
      wait_commands();
      cycles(8);
    end
    check_occupancy();
    count_before = model.accepted;
    plan_store(5'd0, addr_pool[50], 2'd0, 1'b0, 0, 127);
    cycles(20);
    if (model.accepted != count_before) begin
      fail("a line accepted with every entry acknowledged below its scope");
    end
    auto_acks = 1;
    wait_idle(1000);

    note("a credit with the count full");
    push_credit();
    wait_commands();
    cycles(6);
    check_errors();
    check_occupancy();

    note("an overflow in the cycle of the W1C keeps the bit");
    credit_flood = 1;
    write_reg(REG_ERR_STATUS, 32'h4);
    cycles(6);
    if (!model.err[ERR_CREDIT]) begin
      fail("credit overflow not kept by the model");
    end
    check_errors();
    write_reg(REG_ERR_STATUS, 32'h4);
    cycles(6);
    check_errors();
  endtask

  // Core reset alone, then AXI4-Lite reset alone, each in mid-traffic
  task automatic run_reset();
    logic [31:0] data;
    logic [1:0] resp;
    longint handshake;
    longint reset_cycle;
    command_t command;
    write_reg(REG_TIMEOUT, 32'h0000_0123);
    write_reg(REG_WATERMARK, 32'h0005_0001);
    mixed_knobs(1);
    auto_acks = 1;
    auto_credits = 1;
    gen_stores = 1;
    gen_lookups = 1;
    cycles(300);
    command = idle_command();
    command.has_ack = 1;
    command.ack_id = 6'd63;
    command.ack_scope = 2'd3;
    commands.push_back(command);
    cycles(200);

    // test_mode holds both internal resets inactive
    test_mode = 1'b1;
    cycles(2);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    cycles(12);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    cycles(4);
    test_mode = 1'b0;
    expect_reg(REG_TIMEOUT, 32'h0000_0123, 32'h0000_FFFF, "TIMEOUT after resets held off by test_mode");
    cycles(20);

    note("core reset");
    probe_ack_id = last_dr_id;
    probe_store = make_store(5'd9, addr_pool[20], 2'd1, 1'b0, '1, random_line());
    probe_lookup = make_lookup(5'd9, addr_pool[20], '1);
    intent_set[probe_lookup.tag] = 1;
    intent_hit[probe_lookup.tag] = 0;
    intent_partial[probe_lookup.tag] = 0;
    gen_stores = 0;
    gen_lookups = 0;
    auto_acks = 0;
    auto_credits = 0;
    reset_noise = 1;
    rst_n = 1'b0;
    reset_cycle = cycle + 1;
    cycles(4);
    fork
      axi_read(REG_STORE_COUNT, data, resp, handshake);
      begin
        cycles(14);
        reset_noise = 0;
        probe_armed = 1;
        rst_n = 1'b1;
        while (first_ready_cycle < reset_cycle) begin
          @(negedge clk);
        end
      end
    join
    if (handshake <= reset_cycle + 14 || resp !== RESP_OKAY || data > 32'd1) begin
      fail($sformatf("read during core reset accepted in cycle %0d, answered %h (%b)", handshake, data, resp));
    end
    auto_acks = 1;
    auto_credits = 1;
    cycles(12);
    expect_reg(REG_ERR_STATUS, 32'h2, 32'h7, "ERR_STATUS after the core reset");
    check_errors();
    expect_reg(REG_TIMEOUT, 32'h0000_0123, 32'h0000_FFFF, "TIMEOUT after the core reset");
    expect_reg(REG_WATERMARK, 32'h0005_0001, 32'h003F_003F, "WATERMARK after the core reset");
    expect_reg(REG_CTRL, 32'h1, 32'h1, "CTRL after the core reset");
    wait_idle(500);
    check_counters();
    if (model.accepted != 1) begin
      fail($sformatf("%0d lines accepted in the first cycle after the core reset", model.accepted));
    end

    note("AXI4-Lite reset with a write and a read waiting for their responses");
    write_reg(REG_TIMEOUT, 32'h0000_0077);
    write_reg(REG_WATERMARK, 32'h0001_0001);
    mixed_knobs(1);
    gen_stores = 1;
    gen_lookups = 1;
    cycles(100);
    set_ready(0, 0);
    fork
      begin
        logic [1:0] dropped_resp;
        longint dropped_handshake;
        axi_write(REG_TIMEOUT, 32'h0000_0055, 4'hF, dropped_resp, dropped_handshake);
      end
      begin
        logic [31:0] dropped_data;
        logic [1:0] dropped_resp;
        longint dropped_handshake;
        axi_read(REG_CTRL, dropped_data, dropped_resp, dropped_handshake);
      end
      begin
        while (!(writes_open == 1 && reads_open == 1)) begin
          @(negedge clk);
        end
        cycles(5);
        axi_drive_point();
        axi_rst_n = 1'b0;
        repeat (3) axi_sample_point();
        phase_requests++;
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = REG_TIMEOUT;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = 32'h0000_0099;
        s_axi_wstrb = 4'hF;
        s_axi_arvalid = 1'b1;
        s_axi_araddr = REG_CTRL;
        repeat (5) axi_sample_point();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
      end
    join

    note("an access from the first AXI edge after the reset ends");
    axi_drive_point();
    axi_rst_n = 1'b1;
    axi_read(REG_WATERMARK, data, resp, handshake, 1);
    if (resp !== RESP_OKAY || data[21:0] !== 22'h1) begin
      fail($sformatf("WATERMARK read %h (%b) after the AXI4-Lite reset", data, resp));
    end
    expect_reg(REG_TIMEOUT, 32'h0000_0040, 32'h0000_FFFF, "TIMEOUT after the AXI4-Lite reset");
    expect_reg(REG_CTRL, 32'h1, 32'h1, "CTRL after the AXI4-Lite reset");
    cycles(300);
  endtask

  // Watermarks, the timeout and the release override
  task automatic run_watermarks();
    qsb_line line;
    longint sent_reference;
    longint first_accept;
    longint first_send;
    int count_before;
    int accepted_before;
    auto_acks = 1;
    auto_credits = 1;
    wait_idle(2000);

    note("below HIGH, lines wait for TIMEOUT.CYCLES without a send");
    store_line(make_store(5'd10, addr_pool[30], 2'd0, 1'b0, '1, random_line()), line);
    wait_drained(line);
    write_reg(REG_WATERMARK, 32'h0000_0010);
    cycles(6);
    sent_reference = last_send_cycle;
    count_before = model.sent;
    accepted_before = model.accepted;
    for (int k = 0; k < 3; k++) begin
      plan_store(5'd10, addr_pool[31 + k], 2'(k), 1'b0, 0, 127);
    end
    first_accept = cycle + 1;
    first_send = -1;
    for (int k = 0; k < 400 && first_send < 0; k++) begin
      @(negedge clk);
      if (model.sent != count_before) begin
        first_send = last_send_cycle;
      end
    end
    if (model.accepted - accepted_before != 3) begin
      fail("lines below HIGH not accepted");
    end
    if (first_send < 0 || first_send < sent_reference + 62 || first_send > first_accept + 64 + 12) begin
      fail($sformatf("lines below HIGH first sent in cycle %0d, last send before in cycle %0d, accepted from cycle %0d, TIMEOUT 64",
                     first_send, sent_reference, first_accept));
    end
    note($sformatf("first send %0d cycles after the last one and %0d after the first line was accepted",
                   first_send - sent_reference, first_send - first_accept));
    cycles(12);
    if (model.sent - count_before != 3) begin
      fail($sformatf("%0d of 3 lines sent after the timeout, expected all down to LOW 0", model.sent - count_before));
    end
    wait_idle(500);

    note("a release in the pool turns draining on");
    write_reg(REG_TIMEOUT, 32'h0000_FFFF);
    cycles(6);
    for (int k = 0; k < 3; k++) begin
      push_store(make_store(5'd11, addr_pool[34 + k], 2'(k), 1'b0, random_mask(), random_line()));
    end
    push_store(make_store(5'd11, addr_pool[37], 2'd2, 1'b1, random_mask(), random_line()));
    wait_idle(200);

    note("between LOW and HIGH the last state holds");
    write_reg(REG_WATERMARK, 32'h0002_0004);
    cycles(6);
    count_before = model.sent;
    for (int k = 0; k < 3; k++) begin
      plan_store(5'd12, addr_pool[40 + k], 2'(k), 1'b0, 0, 127);
    end
    cycles(40);
    if (model.sent != count_before) begin
      fail("lines sent below HIGH");
    end
    plan_store(5'd12, addr_pool[43], 2'd1, 1'b0, 0, 127);
    cycles(40);
    if (model.sent - count_before != 2) begin
      fail($sformatf("%0d lines sent from 4 pending with HIGH 4 and LOW 2, expected 2", model.sent - count_before));
    end
    check_occupancy();
    plan_store(5'd12, addr_pool[44], 2'd0, 1'b0, 0, 127);
    cycles(40);
    if (model.sent - count_before != 2) begin
      fail("lines sent between LOW and HIGH after draining went off");
    end
    write_reg(REG_WATERMARK, 32'h0000_0001);
    while (model.sent - count_before == 2 && cycle < last_write_handshake + 40) begin
      @(negedge clk);
    end
    note($sformatf("first send %0d cycles after the edge of the WATERMARK write", last_send_cycle - last_write_handshake));
    if (model.sent - count_before == 2) begin
      fail("no line sent after HIGH was lowered to the pending count");
    end
    wait_idle(200);

    note("LOW at or above HIGH: the high test wins");
    write_reg(REG_WATERMARK, 32'h0005_0002);
    cycles(6);
    count_before = model.sent;
    plan_store(5'd13, addr_pool[45], 2'd0, 1'b0, 0, 127);
    cycles(30);
    if (model.sent != count_before) begin
      fail("a line sent below HIGH 2");
    end
    plan_store(5'd13, addr_pool[46], 2'd0, 1'b0, 0, 127);
    cycles(40);
    if (model.sent - count_before != 1) begin
      fail($sformatf("%0d lines sent from 2 pending with HIGH 2 and LOW 5, expected 1", model.sent - count_before));
    end
    write_reg(REG_WATERMARK, 32'h0000_0001);
    write_reg(REG_TIMEOUT, 32'h0000_0040);
    wait_idle(200);
  endtask

  // AXI4-Lite registers
  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    longint write_edge;
    longint read_edge;
    longint before_cycle;
    int accepted_before;
    command_t command;
    logic [11:0] holes[6];

    note("reset values");
    expect_reg(REG_ID, {16'h5153, 8'(entries), 7'h00, combining}, 32'hFFFF_FFFF, "ID");
    expect_reg(REG_CTRL, 32'h1, 32'h1, "CTRL");
    expect_reg(REG_WATERMARK, 32'h1, 32'h003F_003F, "WATERMARK");
    expect_reg(REG_TIMEOUT, 32'h40, 32'h0000_FFFF, "TIMEOUT");
    check_errors();
    check_occupancy();
    check_counters();
    expect_reg(REG_CTRL | 12'h3, 32'h1, 32'h1, "CTRL with address bits 1:0 set");
    expect_reg(REG_TIMEOUT | 12'h1, 32'h40, 32'h0000_FFFF, "TIMEOUT with address bit 0 set");

    note("outside the map");
    holes = '{12'h018, 12'h01C, 12'h038, 12'h03C, 12'h100, 12'hFFC};
    foreach (holes[k]) begin
      read_reg(holes[k], data, RESP_SLVERR);
      if (data !== 32'h0) begin
        fail($sformatf("read of %h outside the map gave %h", holes[k], data));
      end
      write_reg(holes[k], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    end
    expect_reg(REG_CTRL, 32'h1, 32'h1, "CTRL after writes outside the map");
    expect_reg(REG_WATERMARK, 32'h1, 32'h003F_003F, "WATERMARK after writes outside the map");
    expect_reg(REG_TIMEOUT, 32'h40, 32'h0000_FFFF, "TIMEOUT after writes outside the map");
    check_errors();
    check_counters();

    note("read-only registers");
    write_reg(REG_ID, 32'h0);
    expect_reg(REG_ID, {16'h5153, 8'(entries), 7'h00, combining}, 32'hFFFF_FFFF, "ID after a write");
    write_reg(REG_OCCUPANCY, 32'hFFFF_FFFF);
    check_occupancy();

    note("fields and WSTRB");
    write_reg(REG_WATERMARK, 32'hFFFF_FFFF);
    expect_reg(REG_WATERMARK, 32'h003F_003F, 32'h003F_003F, "WATERMARK all ones");
    write_reg(REG_WATERMARK, 32'h0002_0004, 4'b0001);
    expect_reg(REG_WATERMARK, 32'h003F_0004, 32'h003F_003F, "WATERMARK byte 0");
    write_reg(REG_WATERMARK, 32'h0002_0000, 4'b0100);
    expect_reg(REG_WATERMARK, 32'h0002_0004, 32'h003F_003F, "WATERMARK byte 2");
    write_reg(REG_WATERMARK, 32'hFFFF_FFFF, 4'b1010);
    expect_reg(REG_WATERMARK, 32'h0002_0004, 32'h003F_003F, "WATERMARK bytes 1 and 3");
    write_reg(REG_WATERMARK, 32'h0000_0001);
    write_reg(REG_TIMEOUT, 32'h1234_5678);
    expect_reg(REG_TIMEOUT, 32'h5678, 32'h0000_FFFF, "TIMEOUT");
    write_reg(REG_TIMEOUT, 32'h0000_AB00, 4'b0010);
    expect_reg(REG_TIMEOUT, 32'hAB78, 32'h0000_FFFF, "TIMEOUT byte 1");
    write_reg(REG_TIMEOUT, 32'hFFFF_00CD, 4'b0001);
    expect_reg(REG_TIMEOUT, 32'hABCD, 32'h0000_FFFF, "TIMEOUT byte 0");
    write_reg(REG_TIMEOUT, 32'h0000_0040);
    write_reg(REG_CTRL, 32'hFFFF_FFFE);
    expect_reg(REG_CTRL, 32'h0, 32'h1, "CTRL.ENABLE cleared");
    write_reg(REG_CTRL, 32'h0000_0001, 4'b0000);
    expect_reg(REG_CTRL, 32'h0, 32'h1, "CTRL after a write with no strobe");
    write_reg(REG_CTRL, 32'h0000_0001);
    expect_reg(REG_CTRL, 32'h1, 32'h1, "CTRL.ENABLE set");
    for (int k = 0; k < COUNTERS; k++) begin
      write_reg(REG_STORE_COUNT + 12'(4 * k), 32'hFFFF_FFF0 - 32'(k * 32'h0101_0101));
    end
    check_counters();
    for (int k = 0; k < COUNTERS; k++) begin
      write_reg(REG_STORE_COUNT + 12'(4 * k), 32'h5A00_A55A + 32'(k), 4'(5 << (k % 2)));
    end
    check_counters();

    note("a write and a read of one register at one edge");
    fork
      axi_write(REG_TIMEOUT, 32'h0000_0321, 4'hF, write_resp, write_edge);
      axi_read(REG_TIMEOUT, read_data, read_resp, read_edge);
    join
    if (write_resp !== RESP_OKAY || read_resp !== RESP_OKAY) begin
      fail("write and read at one edge not answered OKAY");
    end
    if (write_edge == read_edge) begin
      if (read_data[15:0] !== 16'h0040) begin
        fail($sformatf("read at the edge of a write to TIMEOUT gave %h, expected the old value 0040", read_data[15:0]));
      end
    end else begin
      $display("note: write accepted in cycle %0d and read in cycle %0d, not at one edge", write_edge, read_edge);
      if (read_data[15:0] !== (read_edge < write_edge ? 16'h0040 : 16'h0321)) begin
        fail($sformatf("read of TIMEOUT around a write gave %h", read_data[15:0]));
      end
    end
    write_reg(REG_TIMEOUT, 32'h0000_0040);

    note("a waiting response holds the next transfer on its channel");
    set_ready(0, 1);
    before_cycle = last_write_handshake;
    fork
      write_reg(REG_TIMEOUT, 32'h0000_0200);
      begin
        while (last_write_handshake == before_cycle) begin
          @(negedge clk);
        end
        cycles(4);
        write_reg(REG_TIMEOUT, 32'h0000_0300);
      end
      begin
        while (last_write_handshake == before_cycle) begin
          @(negedge clk);
        end
        cycles(20);
        set_ready(1, 1);
      end
    join
    expect_reg(REG_TIMEOUT, 32'h0300, 32'h0000_FFFF, "TIMEOUT after two writes");
    set_ready(1, 0);
    fork
      expect_reg(REG_TIMEOUT, 32'h0300, 32'h0000_FFFF, "TIMEOUT read with RREADY low");
      begin
        while (reads_open == 0) begin
          @(negedge clk);
        end
        cycles(4);
        expect_reg(REG_CTRL, 32'h1, 32'h1, "CTRL read behind a waiting response");
      end
      begin
        while (reads_open == 0) begin
          @(negedge clk);
        end
        cycles(20);
        set_ready(1, 1);
      end
    join
    write_reg(REG_TIMEOUT, 32'h0000_0040);

    note("error status, W1C");
    command = idle_command();
    command.has_ack = 1;
    command.ack_id = 6'(entries);
    command.ack_scope = 2'd0;
    commands.push_back(command);
    command.ack_id = 6'd63;
    commands.push_back(command);
    commands.push_back(idle_command());
    command.ack_id = 6'd0;
    commands.push_back(command);
    push_credit();
    wait_commands();
    cycles(6);
    if (model.err != 3'b111) begin
      fail($sformatf("errors not raised as planned: %b", model.err));
    end
    check_errors();
    write_reg(REG_ERR_STATUS, 32'h2);
    cycles(4);
    check_errors();
    write_reg(REG_ERR_STATUS, 32'h0);
    write_reg(REG_ERR_STATUS, 32'h7, 4'b0000);
    cycles(4);
    check_errors();
    write_reg(REG_ERR_STATUS, 32'h5);
    cycles(4);
    check_errors();
    ack_id_flood = 1;
    write_reg(REG_ERR_STATUS, 32'h1);
    cycles(6);
    if (!model.err[ERR_ACK_ID]) begin
      fail("ACK_ID error in the cycle of its clear not kept by the model");
    end
    check_errors();
    write_reg(REG_ERR_STATUS, 32'h1);
    cycles(4);
    check_errors();

    note("counters written while they count every cycle");
    auto_acks = 1;
    auto_credits = 1;
    wave_count = 32;
    addr_count = 0;
    release_rate = 0;
    store_rate = 1000;
    lookup_rate = 1000;
    hit_rate = 300;
    ack_min = 2;
    ack_max = 6;
    gen_stores = 1;
    gen_lookups = 1;
    cycles(50);
    write_reg(REG_STORE_COUNT, 32'hFFFF_FFF0);
    write_reg(REG_STORE_COUNT + 12'h8, 32'h1234_0000);
    check_counter(LOOKUP_EVENT);
    check_counter(DRAIN_EVENT);
    check_counter(STORE_EVENT);
    cycles(30);
    gen_stores = 0;
    gen_lookups = 0;
    wait_idle(500);
    check_counters();

    run_watermarks();

    note("CTRL.ENABLE 0 stops accepting");
    gen_stores = 1;
    store_rate = 1000;
    write_reg(REG_CTRL, 32'h0);
    cycles(10);
    note($sformatf("last line accepted %0d cycles after CTRL.ENABLE was cleared", last_accept_cycle - enable_cycle));
    accepted_before = model.accepted;
    cycles(60);
    if (model.accepted != accepted_before) begin
      fail("lines accepted with CTRL.ENABLE 0");
    end
    write_reg(REG_CTRL, 32'h1);
    cycles(30);
    if (model.accepted - accepted_before < 10) begin
      fail("storing did not resume with CTRL.ENABLE 1");
    end
    gen_stores = 0;
  endtask

  // Write combining. Each case expects the base rules (every store in an
  // entry of its own) when ID bit 0 is clear.
  int combine_merged = 0;
  int combine_own = 0;

  task automatic push_idle(int count);
    repeat (count) commands.push_back(idle_command());
  endtask

  // a store of bytes first to last (none when first > last) with fresh data
  function automatic void plan_store(logic [4:0] wave, logic [40:0] addr, logic [1:0] scope, bit is_release,
                                     int first, int last);
    command_t command;
    command = idle_command();
    command.has_store = 1;
    command.store.wave = wave;
    command.store.addr = addr;
    command.store.scope = scope;
    command.store.is_release = is_release;
    command.planned = 1;
    command.first_byte = first;
    command.last_byte = last;
    commands.push_back(command);
  endfunction

  // draining held off by the watermarks and the time-out, or at reset values
  task automatic set_draining(bit on);
    if (on) begin
      write_reg(REG_WATERMARK, 32'h0000_0001);
      write_reg(REG_TIMEOUT, 32'h0000_0040);
    end else begin
      write_reg(REG_TIMEOUT, 32'h0000_FFFF);
      write_reg(REG_WATERMARK, 32'h0000_003F);
    end
    cycles(6);
  endtask

  function automatic string place_name(int place);
    case (place)
      PLACE_OWN: return "in an entry of its own";
      PLACE_MERGED: return "merged";
      PLACE_EITHER: return "not yet shown";
      default: return "undecided";
    endcase
  endfunction

  function automatic void expect_place(qsb_line line, bit merge, string name);
    int expected;
    expected = (combining && merge) ? PLACE_MERGED : PLACE_OWN;
    if (line == null) begin
      fail($sformatf("%s: store not accepted", name));
    end else if (line.place != expected) begin
      fail($sformatf("%s: store %0d accepted in cycle %0d is %s, expected %s",
                     name, line.seq, line.accept_cycle, place_name(line.place), place_name(expected)));
    end
  endfunction

  function automatic void tally(qsb_line line);
    if (line != null && line.place == PLACE_MERGED) begin
      combine_merged++;
    end else if (line != null && line.place == PLACE_OWN) begin
      combine_own++;
    end
  endfunction

  // the lines accepted since a mark, as many as planned
  task automatic take_lines(int mark, int count, output qsb_line lines[$]);
    lines.delete();
    if (recorded.size() - mark != count) begin
      fail($sformatf("%0d stores accepted, %0d planned", recorded.size() - mark, count));
    end
    for (int k = mark; k < recorded.size(); k++) begin
      lines.push_back(recorded[k]);
    end
    while (lines.size() < count) begin
      lines.push_back(null);
    end
  endtask

  function automatic void expect_gap(qsb_line line, longint reference, int offset, string name);
    if (line != null && line.accept_cycle - reference != offset) begin
      fail($sformatf("%s: store accepted %0d cycles after the lookup, planned %0d", name, line.accept_cycle - reference, offset));
    end
  endfunction

  // Two or three stores of one line with draining off, where every merge
  // must happen, then a lookup of each line once the merges are written.
  task automatic combine_quiet();
    qsb_line lines[$];
    int mark;
    note("stores of one line merge while draining is off");
    set_draining(0);
    mark = recorded.size();
    for (int gap = 0; gap <= 4; gap++) begin
      plan_store(5'(gap), addr_pool[gap], 2'd0, 1'b0, 0, 63);
      push_idle(gap);
      plan_store(5'(gap), addr_pool[gap], 2'd1, 1'b0, 32, 95);
    end
    plan_store(5'd5, addr_pool[5], 2'd0, 1'b0, 0, 63);
    plan_store(5'd5, addr_pool[5], 2'd3, 1'b0, 64, 127);
    plan_store(5'd6, addr_pool[6], 2'd3, 1'b0, 0, 127);
    push_idle(1);
    plan_store(5'd6, addr_pool[6], 2'd1, 1'b0, 16, 47);
    plan_store(5'd7, addr_pool[7], 2'd0, 1'b0, 0, 31);
    push_idle(2);
    plan_store(5'd7, addr_pool[7], 2'd2, 1'b0, 1, 0);
    plan_store(5'd8, addr_pool[8], 2'd1, 1'b0, 0, 15);
    plan_store(5'd8, addr_pool[8], 2'd0, 1'b0, 100, 127);
    push_idle(3);
    plan_store(5'd8, addr_pool[8], 2'd2, 1'b0, 8, 23);
    wait_commands();
    cycles(4);
    for (int wave = 0; wave <= 8; wave++) begin
      push_lookup(make_lookup(5'(wave), addr_pool[wave], '1), 1, !(combining && (wave == 5 || wave == 6)));
    end
    wait_commands();
    cycles(6);
    take_lines(mark, 19, lines);
    for (int k = 0; k < 19; k++) begin
      expect_place(lines[k], k % 2 == 1 && k < 16 || k >= 17, $sformatf("store %0d with draining off", k));
      if (k % 2 == 1 && k < 16 || k >= 17) begin
        tally(lines[k]);
      end
    end
    check_occupancy();
  endtask

  // With every other entry held, a merged store gives its spare entry back,
  // so stores to the youngest line go on being accepted.
  task automatic combine_spare();
    qsb_line lines[$];
    int mark;
    int planned;
    note("merged stores give their spare entries back");
    set_draining(0);
    mark = recorded.size();
    for (int k = 0; k < entries - 1; k++) begin
      plan_store(5'd9, random_addr(), 2'(below(4)), 1'b0, 0, 127);
    end
    wait_commands();
    cycles(4);
    for (int k = 0; k < 12; k++) begin
      plan_store(5'd9, recorded[recorded.size() - 1].store.addr, 2'd0, 1'b0, k * 10, k * 10 + 9);
    end
    cycles(80);
    planned = combining ? entries - 1 + 12 : entries;
    if (recorded.size() - mark != planned) begin
      fail($sformatf("%0d stores accepted with draining off, expected %0d", recorded.size() - mark, planned));
    end
    check_occupancy();
    set_draining(1);
    wait_idle(2000);
    take_lines(mark, entries - 1 + 12, lines);
    for (int k = entries - 1; k < lines.size(); k++) begin
      tally(lines[k]);
    end
  endtask

  // Draining on: the target of a merge is picked around the cycle in which
  // the merge is decided. Either outcome is right, and the model checks the
  // bytes of both lines.
  task automatic combine_racing();
    qsb_line lines[$];
    int mark;
    int fillers;
    longint handshake;
    longint turned_on;
    note("two stores of one line with draining on, gaps of 0 to 4 cycles");
    for (int trial = 0; trial < 15; trial++) begin
      fillers = trial / 5;
      mark = recorded.size();
      for (int k = 0; k < fillers; k++) begin
        plan_store(5'd17, random_addr(), 2'd0, 1'b0, 0, 127);
      end
      plan_store(5'd16, addr_pool[16 + trial], 2'd0, 1'b0, 0, 63);
      push_idle(trial % 5);
      plan_store(5'd16, addr_pool[16 + trial], 2'd3, 1'b0, 48, 111);
      wait_idle(500);
      take_lines(mark, fillers + 2, lines);
      expect_place(lines[fillers], 0, "first store of a pair with draining on");
      if (lines[fillers + 1] != null && lines[fillers + 1].place != PLACE_MERGED && lines[fillers + 1].place != PLACE_OWN) begin
        fail("second store of a pair with draining on left no trace");
      end
      tally(lines[fillers + 1]);
      if (lines[fillers + 1] != null) begin
        note($sformatf("gap %0d behind %0d lines: %s", trial % 5, fillers, place_name(lines[fillers + 1].place)));
      end
    end

    // Three lines of another wave go first once draining turns on, so a
    // store accepted up to two cycles after the write handshake is decided
    // before the target can be picked and must merge.
    note("a store at 0 to 10 cycles after draining turns on, behind three lines");
    for (int delay = 0; delay <= 10; delay++) begin
      set_draining(0);
      mark = recorded.size();
      for (int k = 0; k < 3; k++) begin
        plan_store(5'd19, random_addr(), 2'd0, 1'b0, 0, 127);
      end
      plan_store(5'd18, addr_pool[32 + delay], 2'd1, 1'b0, 64, 127);
      wait_commands();
      cycles(2);
      handshake = last_write_handshake;
      fork
        write_reg(REG_WATERMARK, 32'h0000_0001);
        begin
          while (last_write_handshake == handshake) begin
            @(negedge clk);
          end
          turned_on = last_write_handshake;
          push_idle(delay);
          plan_store(5'd18, addr_pool[32 + delay], 2'd0, 1'b0, 0, 80);
        end
      join
      write_reg(REG_TIMEOUT, 32'h0000_0040);
      wait_idle(500);
      take_lines(mark, 5, lines);
      if (lines[4] != null) begin
        tally(lines[4]);
        note($sformatf("store %0d cycles after the handshake: %s", lines[4].accept_cycle - turned_on,
                       place_name(lines[4].place)));
        if (lines[4].accept_cycle <= turned_on + 2) begin
          expect_place(lines[4], 1, "store decided before its target can be picked");
        end
      end
    end
  endtask

  // A lookup of the wave and line made one cycle before, in or one cycle
  // after the cycle of the store blocks the merge, so that the answer carries
  // only the bytes that were buffered before it.
  task automatic combine_lookups();
    qsb_line lines[$];
    lookup_t probe[7];
    command_t command;
    int mark;
    logic [4:0] wave;
    logic [40:0] line_addr;
    note("a store and a lookup of one line together");
    set_draining(0);
    mark = recorded.size();
    for (int c = 0; c < 7; c++) begin
      wave = 5'(10 + c);
      line_addr = addr_pool[10 + c];
      plan_store(wave, line_addr, 2'd0, 1'b0, 0, 63);
      push_idle(1);
      command = idle_command();
      command.has_store = 1;
      command.store = make_store(wave, line_addr, 2'd0, 1'b0, byte_range(64, 127), random_line());
      case (c)
        0: probe[c] = make_lookup(wave, line_addr, '1);
        1, 2, 3, 4: probe[c] = make_lookup(wave, line_addr, '1);
        5: probe[c] = make_lookup(5'(wave + 8), line_addr, '1);
        default: probe[c] = make_lookup(wave, addr_pool[60], '1);
      endcase
      case (c)
        0, 5, 6: begin
          command.has_lookup = 1;
          command.lookup = probe[c];
          commands.push_back(command);
          intent_set[probe[c].tag] = 1;
          intent_hit[probe[c].tag] = c == 0;
          intent_partial[probe[c].tag] = c == 0;
        end
        1: begin
          push_lookup(probe[c], 1, 1);
          commands.push_back(command);
        end
        2: begin
          commands.push_back(command);
          push_lookup(probe[c], 1, 1);
        end
        3: begin
          push_lookup(probe[c], 1, 1);
          push_idle(1);
          commands.push_back(command);
        end
        default: begin
          commands.push_back(command);
          push_idle(1);
          push_lookup(probe[c], 1, !combining);
        end
      endcase
      wait_commands();
      cycles(6);
    end
    take_lines(mark, 14, lines);
    set_draining(1);
    wait_idle(1000);
    expect_gap(lines[1], lookup_cycle_of[probe[0].tag], 0, "store with a lookup in its cycle");
    expect_gap(lines[3], lookup_cycle_of[probe[1].tag], 1, "store a cycle after a lookup");
    expect_gap(lines[5], lookup_cycle_of[probe[2].tag], -1, "store a cycle before a lookup");
    expect_gap(lines[7], lookup_cycle_of[probe[3].tag], 2, "store two cycles after a lookup");
    expect_gap(lines[9], lookup_cycle_of[probe[4].tag], -2, "store two cycles before a lookup");
    expect_gap(lines[11], lookup_cycle_of[probe[5].tag], 0, "store with a lookup of another wave");
    expect_gap(lines[13], lookup_cycle_of[probe[6].tag], 0, "store with a lookup of another line");
    expect_place(lines[1], 0, "store with a lookup of its line in its cycle");
    expect_place(lines[3], 0, "store a cycle after a lookup of its line");
    expect_place(lines[5], 0, "store a cycle before a lookup of its line");
    expect_place(lines[7], 1, "store two cycles after a lookup of its line");
    expect_place(lines[9], 1, "store two cycles before a lookup of its line");
    expect_place(lines[11], 1, "store with a lookup of its line by another wave");
    expect_place(lines[13], 1, "store with a lookup of another line of its wave");
    for (int k = 1; k < 14; k += 2) begin
      tally(lines[k]);
    end
  endtask

  // Releases: a release never merges, a store never merges past a release
  // or another line of its wave, and it stays held until the release is
  // freed. Stores behind a held release cannot be picked, so these merges are
  // certain.
  task automatic combine_releases();
    qsb_line x;
    qsb_line lines[$];
    qsb_line older;
    qsb_line younger;
    int mark;
    int sent_before;
    logic [40:0] line_addr;
    note("stores behind a release of their wave");
    auto_acks = 0;
    line_addr = addr_pool[45];
    store_line(make_store(5'd24, addr_pool[44], 2'd0, 1'b0, '1, random_line()), x);
    wait_drained(x);
    sent_before = model.sent;
    mark = recorded.size();
    plan_store(5'd24, addr_pool[46], 2'd1, 1'b1, 0, 7);
    plan_store(5'd24, line_addr, 2'd0, 1'b0, 0, 31);
    plan_store(5'd24, line_addr, 2'd2, 1'b1, 32, 63);
    plan_store(5'd24, line_addr, 2'd0, 1'b0, 64, 95);
    plan_store(5'd24, line_addr, 2'd3, 1'b0, 96, 127);
    plan_store(5'd24, line_addr, 2'd1, 1'b1, 90, 99);
    wait_commands();
    cycles(4);
    push_lookup(make_lookup(5'd24, line_addr, '1), 1, 1);
    plan_store(5'd24, addr_pool[47], 2'd1, 1'b0, 0, 127);
    plan_store(5'd24, line_addr, 2'd0, 1'b0, 0, 15);
    push_idle(2);
    plan_store(5'd24, line_addr, 2'd1, 1'b0, 120, 127);
    wait_commands();
    cycles(10);
    if (model.sent != sent_before) begin
      fail("a line sent while an older line of its wave is held behind a release");
    end
    check_occupancy();

    note("a store behind a drained line of its own line");
    store_line(make_store(5'd25, addr_pool[48], 2'd1, 1'b0, byte_range(0, 63), random_line()), older);
    wait_drained(older);
    store_line(make_store(5'd25, addr_pool[48], 2'd0, 1'b0, byte_range(64, 127), random_line()), younger);
    cycles(2);
    push_lookup(make_lookup(5'd25, addr_pool[48], byte_range(64, 127)), 1, 0);
    wait_commands();
    cycles(6);

    auto_acks = 1;
    wait_idle(2000);
    take_lines(mark, 11, lines);
    expect_place(lines[2], 0, "release behind a store of its line");
    expect_place(lines[3], 0, "store behind a release of its line");
    expect_place(lines[4], 1, "store behind a store of its line, both behind releases");
    expect_place(lines[5], 0, "release behind a store of its line");
    expect_place(lines[7], 0, "store behind another line of its wave");
    expect_place(lines[8], 1, "store two cycles behind a store of its line, both behind releases");
    expect_place(younger, 0, "store behind a drained line");
    tally(lines[4]);
    tally(lines[8]);
    if (lines[1] != null && lines[0] != null && lines[1].drain_cycle <= lines[0].free_cycle) begin
      fail("a store drained before the older release of its wave was freed");
    end
    if (lines[3] != null && lines[2] != null && lines[3].drain_cycle <= lines[2].free_cycle) begin
      fail("a store drained before the release of its line was freed");
    end
  endtask

  // A system-scope store merged into a wavefront entry: the line leaves at
  // system scope, and a wavefront acknowledgment leaves it held.
  task automatic combine_scope();
    qsb_line lines[$];
    int mark;
    note("a system-scope store merged into a wavefront entry");
    set_draining(0);
    mark = recorded.size();
    plan_store(5'd26, addr_pool[50], 2'd0, 1'b0, 0, 63);
    push_idle(1);
    plan_store(5'd26, addr_pool[50], 2'd3, 1'b0, 64, 127);
    wait_commands();
    cycles(4);
    push_lookup(make_lookup(5'd26, addr_pool[50], '1), 1, !combining);
    wait_commands();
    cycles(6);
    take_lines(mark, 2, lines);
    auto_acks = 0;
    set_draining(1);
    wait_drained(lines[0]);
    if (!combining) begin
      wait_drained(lines[1]);
    end
    cycles(2);
    if (lines[0] != null && lines[0].store.scope != 2'd3 && combining) begin
      fail("the merged line was not sent at system scope");
    end
    foreach (model.held[k]) begin
      if (model.held[k].store.wave == 5'd26) begin
        push_ack(model.held[k], 2'd0);
      end
    end
    wait_commands();
    cycles(6);
    check_occupancy();
    auto_acks = 1;
    wait_idle(1000);
    expect_place(lines[1], 1, "system-scope store behind a wavefront store");
    tally(lines[1]);
  endtask

  task automatic run_combine();
    auto_acks = 1;
    auto_credits = 1;
    ack_min = 1;
    ack_max = 4;
    credit_min = 1;
    credit_max = 3;
    step_rate = 0;
    combine_quiet();
    set_draining(1);
    wait_idle(1000);
    combine_spare();
    combine_racing();
    combine_lookups();
    combine_releases();
    combine_scope();
    $display("combine: %0d stores merged, %0d in entries of their own", combine_merged, combine_own);
    if (combining && combine_merged == 0) begin
      fail("no store merged");
    end
    if (model.accepted != model.sent + model.merged) begin
      fail($sformatf("%0d stores accepted, %0d lines sent and %0d stores merged", model.accepted, model.sent, model.merged));
    end
  endtask

  initial begin
    int unsigned name_hash;
    model = new(48);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    name_hash = 0;
    for (int k = 0; k < test_name.len(); k++) begin
      name_hash = name_hash * 31 + int'(test_name[k]);
    end
    rng = {32'(seed) ^ 32'h9E37_79B9, name_hash ^ 32'h7F4A_7C15};
    if (rng == '0) begin
      rng = 64'h1;
    end
    $display("quire_sb_tb: test %s, seed %0d", test_name, seed);
    start_run();
    case (test_name)
      "workload": run_workload();
      "mixed": run_mixed();
      "forward": run_forward();
      "full": run_full();
      "reset": run_reset();
      "axi": run_axi();
      "combine": run_combine();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    @(posedge clk);
    while (cycle < WATCHDOG_CYCLES) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, WATCHDOG_CYCLES));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
