// Testbench of CTRL.COMBINE_OFF, the control bit that turns write combining off
module quire_sb_combine_off_tb;
  import qsb_reference_pkg::*;

  localparam int WATCHDOG_CYCLES = 30000;
  localparam int ERROR_CAP = 12;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // register offsets and CTRL values
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_ERR_STATUS = 12'h010;
  localparam logic [11:0] REG_OCCUPANCY = 12'h014;
  localparam logic [11:0] REG_STORE_COUNT = 12'h020;
  localparam logic [31:0] CTRL_MERGE = 32'h0000_0001;
  localparam logic [31:0] CTRL_NO_MERGE = 32'h0000_0003;

  // the bit as a store sees it
  localparam int BIT_CLEAR = 0;
  localparam int BIT_SET = 1;
  localparam int BIT_EITHER = 2;

  // merge verdicts
  localparam int KEEP_OWN = 0;
  localparam int MUST_MERGE = 1;
  localparam int MAY_MERGE = 2;

  // AXI4-Lite periods between laying out a case's stores and its CTRL write
  localparam int WRITE_DELAY = 3;

  localparam logic [4:0] FILL_WAVE = 5'd31;

`ifdef QSB_COMBINE_OFF
  localparam bit HAS_SWITCH = 1'b1;
`else
  localparam bit HAS_SWITCH = 1'b0;
`endif
`ifdef QSB_WRITE_COMBINING
  localparam bit BUILT_COMBINING = 1'b1;
`else
  localparam bit BUILT_COMBINING = 1'b0;
`endif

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
  string        test_name = "reset_value";
  int           seed = 1;
  real          period_ns = 1.06667;
  longint       cycle = 0;
  longint       report_cycle = 0;
  qsb_reference model;
  int           entries = 56;
  bit           combining = 0;
  int           bench_errors = 0;
  logic [63:0]  rng = 64'h2545_F491_4F6C_DD1D;
  int           line_serial = 0;
  logic [7:0]   next_tag = '0;
  bit           verbose = 0;
  int           merges_seen = 0;
  int           lines_checked = 0;
  int           cases_checked = 0;
  int           answers_checked = 0;
  int           held_apart = 0;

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

  // A bound held in a variable keeps this loop rolled in the compiled bench.
  int line_words = 32;

  function automatic logic [1023:0] random_line();
    logic [1023:0] data;
    data = '0;
    for (int k = 0; k < line_words; k++) begin
      data = {random32(), data[1023:32]};
    end
    return data;
  endfunction

  // a line address that no earlier case has used
  function automatic logic [40:0] fresh_addr();
    line_serial++;
    return {1'b0, 8'(random32()), 32'(line_serial)};
  endfunction

  function automatic logic [127:0] byte_range(int first, int last);
    logic [127:0] mask;
    mask = '0;
    for (int k = first; k <= last; k++) begin
      mask[k] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [127:0] some_bytes();
    int first;
    int last;
    first = below(112);
    last = first + 4 + below(48);
    return byte_range(first, last > 127 ? 127 : last);
  endfunction

  function automatic logic [127:0] random_mask();
    int first;
    case (below(8))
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

  function automatic store_t make_store(logic [4:0] wave, logic [40:0] addr, logic [1:0] scope, logic is_release,
                                        logic [127:0] mask);
    store_t s;
    s.wave = wave;
    s.addr = addr;
    s.scope = scope;
    s.is_release = is_release;
    s.mask = mask;
    s.data = random_line();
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

  // clock from the run's period
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // parent's AXI4-Lite divider, rising edge at the end of every other cycle
  logic parent_phase = 1'b0;

  always @(posedge clk) begin
    parent_phase <= ~parent_phase;
  end

  assign axi_clk_en = ~parent_phase;

  // what the ports showed, in cycle order
  typedef struct {
    store_t store;
    longint cycle;
  } accept_t;

  typedef struct {
    drain_t line;
    longint cycle;
  } sent_t;

  typedef struct {
    lookup_t lookup;
    longint  cycle;
  } look_t;

  typedef struct {
    answer_t answer;
    longint  cycle;
  } reply_t;

  accept_t accepts[$];
  sent_t   sends[$];
  look_t   looks[$];
  reply_t  replies[$];

  // CTRL as written, and the changes of the bit by the first store that follows them.
  // After the first AXI edge that samples axi_rst_n low (x), stores up to x+2
  // keep the old bit and stores from x+5 see it cleared. Whether x+3 and x+4
  // do depends on which edge counts as the first one in reset, so either is taken.
  typedef struct {
    longint from;
    longint sure;
    bit     value;
  } switch_t;

  switch_t switches[$];
  bit      ctrl_enable = 1'b1;
  bit      ctrl_off = 1'b0;
  longint  enable_cycle = 0;
  bit      axi_running = 0;
  longint  axi_reset_edge = -1;
  int      write_latency = -1;

  function automatic int bit_state(longint accept_cycle);
    int state;
    state = BIT_CLEAR;
    foreach (switches[k]) begin
      if (accept_cycle >= switches[k].sure) begin
        state = switches[k].value ? BIT_SET : BIT_CLEAR;
      end else if (accept_cycle >= switches[k].from && state != (switches[k].value ? BIT_SET : BIT_CLEAR)) begin
        state = BIT_EITHER;
      end
    end
    return state;
  endfunction

  // L1 model: acknowledgments in widening scope, credits after a delay
  typedef struct {
    int          seq;
    logic [5:0]  id;
    logic [1:0]  scope;
    longint      ready;
    logic [40:0] addr;
    bit          first;
  } ack_plan_t;

  ack_plan_t ack_queue[$];
  longint    credit_queue[$];
  bit        auto_acks = 1;
  bit        auto_credits = 1;
  int        ack_min = 2;
  int        ack_max = 4;
  int        credit_min = 2;
  int        credit_max = 3;
  int        step_rate = 0;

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

  // one acknowledgment at a time per line, first ones of an address in drain order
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

  // random traffic
  bit          gen_traffic = 0;
  int          store_rate = 700;
  int          release_rate = 0;
  int          lookup_rate = 500;
  int          hit_rate = 300;
  int          pair_rate = 300;
  int          wave_count = 4;
  int          wave_base = 0;
  int          addr_count = 6;
  logic [40:0] addr_pool[64];
  store_t      last_random = '0;
  bit          wave_stored[32] = '{default: 1'b0};
  logic [40:0] wave_last_addr[32];

  // A store with no bytes that merged into a line of its wave with the same
  // scope would leave no trace, so a store that follows its wave's last one
  // to the same line always carries bytes on a combining revision.
  function automatic store_t random_store();
    store_t s;
    s = make_store(5'(wave_base + below(wave_count)), addr_pool[below(addr_count)], 2'(below(4)),
                   below(1000) < release_rate, random_mask());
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
    return make_lookup(5'(wave_base + below(wave_count)), addr_pool[below(addr_count)], mask);
  endfunction

  // directed inputs, one command a cycle; a refused store holds the queue
  typedef struct {
    bit      has_store;
    store_t  store;
    bit      has_lookup;
    lookup_t lookup;
    bit      credit;
  } command_t;

  command_t commands[$];
  command_t slots[$];
  bit       offering = 0;
  store_t   offer;
  int       reset_left = 12;

  // core reset tracking
  bit     checks_on = 0;
  bit     core_running = 0;
  longint reset_start = 0;
  longint reset_rise = -1;
  longint first_ready_cycle = -1;

  // sample, feed the model in the interface's order, drive the next cycle
  always @(posedge clk) begin : monitor
    longint   now;
    drain_t   drained;
    answer_t  seen;
    lookup_t  looked;
    store_t   taken;
    command_t command;
    qsb_line  target;
    bit       drive_lookup;
    bit       drive_ack;
    bit       drive_credit;
    int       pick;
    int       state;

    now = cycle + 1;
    cycle <= now;
    report_cycle = now;

    // CTRL writes and the AXI4-Lite reset, at the parent's edges
    if (axi_clk_en) begin
      if (!axi_rst_n) begin
        if (axi_running) begin
          axi_running = 0;
          axi_reset_edge = now;
          switches.push_back('{from: now + 3, sure: now + 5, value: 1'b0});
          ctrl_enable = 1'b1;
          ctrl_off = 1'b0;
          enable_cycle = now;
        end
      end else begin
        axi_running = 1;
        if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready
            && s_axi_awaddr[11:2] == REG_CTRL[11:2] && s_axi_wstrb[0]) begin
          ctrl_enable = s_axi_wdata[0];
          enable_cycle = now;
          if (HAS_SWITCH) begin
            if (s_axi_wdata[1] != ctrl_off) begin
              switches.push_back('{from: now + 1, sure: now + 1, value: s_axi_wdata[1]});
            end
            ctrl_off = s_axi_wdata[1];
          end
        end
      end
    end

    // core reset at the port; the L1 receiver resets with it
    if (!rst_n) begin
      if (core_running) begin
        core_running = 0;
        reset_start = now;
        model.core_reset(now);
        ack_queue.delete();
        credit_queue.delete();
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
        end else if (checks_on && now == reset_rise + 16) begin
          fail("st_ready still low 16 cycles after the core reset ended");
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
        sends.push_back('{line: drained, cycle: now});
        note($sformatf("sent id %0d wave %0d address %h mask %h", dr_id, dr_wave, dr_addr, dr_mask));
        if (dr_id < ID_SPACE && model.by_id[dr_id] != null) begin
          plan_acks(model.by_id[dr_id], now);
        end
        if (auto_credits) begin
          credit_queue.push_back(now + between(credit_min, credit_max));
        end
      end

      // credit and acknowledgment
      if (dr_credit) begin
        model.credit();
      end
      if (ack_valid) begin
        model.ack(ack_id, ack_scope);
      end

      // forward return
      seen.hit = fw_hit;
      seen.partial = fw_partial;
      seen.tag = fw_tag;
      seen.mask = fw_mask;
      seen.data = fw_data;
      if (fw_valid) begin
        replies.push_back('{answer: seen, cycle: now});
      end
      model.answer(fw_valid, seen);

      // lookup
      if (lk_valid) begin
        looked.addr = lk_addr;
        looked.mask = lk_mask;
        looked.wave = lk_wave;
        looked.tag = lk_tag;
        model.lookup(looked);
        looks.push_back('{lookup: looked, cycle: now});
      end

      // The model decides the last cycle's store with merging as the bit
      // stood in that store's cycle of acceptance.
      if (model.undecided != null) begin
        state = bit_state(model.undecided.accept_cycle);
        model.combining = combining && state != BIT_SET;
        if (combining && state == BIT_SET && !model.undecided.store.is_release) begin
          target = model.wave_predecessor(model.undecided);
          if (target != null && target.store.addr == model.undecided.store.addr && !target.store.is_release && !target.drained) begin
            held_apart++;
          end
        end
      end
      model.decide();

      // st_ready against the pool and CTRL.ENABLE
      if (st_ready && !ctrl_enable && now > enable_cycle + 8) begin
        fail("st_ready high with CTRL.ENABLE 0");
      end
      if (st_ready && !model.store_allowed()) begin
        fail($sformatf("st_ready high with all %0d entries held", entries));
      end
      if (!st_ready && checks_on && ctrl_enable && now > enable_cycle + 8 && now > first_ready_cycle + 8
          && model.settled_free(7) > 0) begin
        fail($sformatf("st_ready low with %0d entries free for more than six cycles", model.settled_free(7)));
      end

      // store
      if (st_valid && st_ready) begin
        taken.addr = st_addr;
        taken.wave = st_wave;
        taken.scope = st_scope;
        taken.is_release = st_release;
        taken.mask = st_mask;
        taken.data = st_data;
        model.store(taken);
        accepts.push_back('{store: taken, cycle: now});
        note($sformatf("accepted wave %0d address %h mask %h", st_wave, st_addr, st_mask));
      end
      model.end_cycle();
    end

    // a store refused in reset is dropped
    if (offering && !(st_valid && st_ready)) begin
      if (!rst_n) begin
        offering = 0;
      end
    end else begin
      offering = 0;
    end

    // next cycle's inputs
    drive_lookup = 0;
    drive_ack = 0;
    drive_credit = 0;
    if (!offering && commands.size() > 0) begin
      command = commands.pop_front();
      if (command.has_store) begin
        offering = 1;
        offer = command.store;
      end
      if (command.has_lookup) begin
        drive_lookup = 1;
        lk_addr <= command.lookup.addr;
        lk_mask <= command.lookup.mask;
        lk_wave <= command.lookup.wave;
        lk_tag <= command.lookup.tag;
      end
      drive_credit = command.credit;
    end
    if (gen_traffic && rst_n) begin
      if (!offering && below(1000) < store_rate) begin
        offering = 1;
        offer = random_store();
      end
      if (!drive_lookup && below(1000) < lookup_rate) begin
        looked = random_lookup();
        drive_lookup = 1;
        lk_addr <= looked.addr;
        lk_mask <= looked.mask;
        lk_wave <= looked.wave;
        lk_tag <= looked.tag;
      end
    end
    if (auto_acks) begin
      pick = next_ack(now + 1);
      if (pick >= 0) begin
        drive_ack = 1;
        ack_id <= ack_queue[pick].id;
        ack_scope <= ack_queue[pick].scope;
        ack_queue.delete(pick);
      end
    end
    if (!drive_credit && auto_credits && credit_queue.size() > 0 && credit_queue[0] <= now + 1) begin
      drive_credit = 1;
      void'(credit_queue.pop_front());
    end

    st_valid <= offering;
    if (offering) begin
      st_addr <= offer.addr;
      st_wave <= offer.wave;
      st_scope <= offer.scope;
      st_release <= offer.is_release;
      st_mask <= offer.mask;
      st_data <= offer.data;
    end
    lk_valid <= drive_lookup;
    ack_valid <= drive_ack;
    dr_credit <= drive_credit;
    if (reset_left > 0) begin
      rst_n <= 1'b0;
      reset_left--;
    end else begin
      rst_n <= 1'b1;
    end

    // A failing run stops below the simulator's error limit, so that it
    // still ends on its BENCH line.
    if (model.errors + bench_errors >= ERROR_CAP) begin
      $display("BENCH FAIL %0d errors, run stopped", model.errors + bench_errors);
      $finish;
    end
  end

  // command builders
  function automatic command_t idle_command();
    command_t command;
    command.has_store = 0;
    command.store = '0;
    command.has_lookup = 0;
    command.lookup = '0;
    command.credit = 0;
    return command;
  endfunction

  // Slots are laid out first and pushed together, so that their spacing
  // is exact while every store is taken when offered.
  function automatic void slot_grow(int slot);
    while (slots.size() <= slot) begin
      slots.push_back(idle_command());
    end
  endfunction

  function automatic void slot_store(int slot, store_t s);
    slot_grow(slot);
    if (slots[slot].has_store) begin
      fail($sformatf("two stores laid out in slot %0d", slot));
    end
    slots[slot].has_store = 1;
    slots[slot].store = s;
  endfunction

  function automatic void slot_lookup(int slot, lookup_t l);
    slot_grow(slot);
    slots[slot].has_lookup = 1;
    slots[slot].lookup = l;
  endfunction

  function automatic void slots_push();
    foreach (slots[k]) begin
      commands.push_back(slots[k]);
    end
    slots.delete();
  endfunction

  function automatic void push_store(store_t s);
    command_t command;
    command = idle_command();
    command.has_store = 1;
    command.store = s;
    commands.push_back(command);
  endfunction

  function automatic void push_credits(int count);
    command_t command;
    command = idle_command();
    command.credit = 1;
    repeat (count) commands.push_back(command);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_commands();
    int waited;
    waited = 0;
    while (commands.size() > 0 || offering) begin
      @(negedge clk);
      waited++;
      if (waited > 3000) begin
        fail("directed traffic not taken");
        commands.delete();
        offering = 0;
        return;
      end
    end
  endtask

  // every line sent and freed, every lookup answered, every credit back
  task automatic wait_idle(int limit = 3000);
    int waited;
    waited = 0;
    while (!(model.idle() && commands.size() == 0 && !offering && ack_queue.size() == 0 && credit_queue.size() == 0
             && !st_valid && !lk_valid && !ack_valid && !dr_credit)) begin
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

  // AXI4-Lite master, sampling at the falling edge before a parent's edge
  task automatic axi_sample_point();
    do begin
      @(negedge clk);
      report_cycle = cycle;
    end while (!axi_clk_en);
  endtask

  // Write from the falling edge just after a parent's edge. The handshake
  // edge is returned as the core cycle that it ends.
  task automatic axi_write_here(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, output longint handshake);
    int edges;
    longint driven;
    handshake = -1;
    driven = cycle + 1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_awprot = 3'(random32());
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    edges = 0;
    do begin
      axi_sample_point();
      edges++;
    end while (!(s_axi_awready && s_axi_wready) && edges < 200);
    if (edges >= 200) begin
      @(negedge clk);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      fail($sformatf("write to %h not accepted", addr));
      return;
    end
    handshake = cycle + 1;
    write_latency = int'(handshake - driven);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    edges = 0;
    do begin
      axi_sample_point();
      edges++;
    end while (!s_axi_bvalid && edges < 200);
    if (!s_axi_bvalid || s_axi_bresp !== 2'b00) begin
      fail($sformatf("write of %h to %h answered %b (bvalid %b)", data, addr, s_axi_bresp, s_axi_bvalid));
    end
    @(negedge clk);
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    longint handshake;
    axi_sample_point();
    @(negedge clk);
    axi_write_here(addr, data, strb, handshake);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data, output longint handshake);
    int edges;
    data = 'x;
    handshake = -1;
    axi_sample_point();
    @(negedge clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    s_axi_arprot = 3'(random32());
    edges = 0;
    do begin
      axi_sample_point();
      edges++;
    end while (!s_axi_arready && edges < 200);
    handshake = cycle + 1;
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    if (edges >= 200) begin
      fail($sformatf("read of %h not accepted", addr));
      return;
    end
    edges = 0;
    do begin
      axi_sample_point();
      edges++;
    end while (!s_axi_rvalid && edges < 200);
    if (!s_axi_rvalid || s_axi_rresp !== 2'b00) begin
      fail($sformatf("read of %h answered %b (rvalid %b)", addr, s_axi_rresp, s_axi_rvalid));
    end
    data = s_axi_rdata;
    @(negedge clk);
  endtask

  // CTRL as written; bit 1 reads 0 where no field names it
  task automatic expect_ctrl(string name);
    logic [31:0] data;
    logic [31:0] expected;
    longint handshake;
    read_reg(REG_CTRL, data, handshake);
    expected = {30'b0, HAS_SWITCH ? ctrl_off : 1'b0, ctrl_enable};
    if (data !== expected) begin
      fail($sformatf("%s: CTRL read %h, expected %h", name, data, expected));
    end
  endtask

  task automatic write_ctrl(logic [31:0] data, logic [3:0] strb = 4'hF);
    write_reg(REG_CTRL, data, strb);
    cycles(4);
  endtask

  task automatic expect_occupancy(int held_low, int held_high, string name);
    logic [31:0] data;
    longint handshake;
    read_reg(REG_OCCUPANCY, data, handshake);
    if (int'(data[6:0]) < held_low || int'(data[6:0]) > held_high || data[14:8] != data[6:0]
        || int'(data[20:16]) != model.credits || data[31:21] != '0 || data[15] || data[7]) begin
      fail($sformatf("%s: OCCUPANCY read %h, expected %0d entries held and pending%s and %0d credits",
                     name, data, held_low, held_low == held_high ? "" : $sformatf(" (up to %0d)", held_high), model.credits));
    end
  endtask

  // an open merge leaves the entry counts within a range
  task automatic check_occupancy();
    logic [31:0] data;
    longint handshake;
    read_reg(REG_OCCUPANCY, data, handshake);
    if (int'(data[6:0]) < model.used_entries(0) || int'(data[6:0]) > model.used_entries(1)
        || int'(data[14:8]) < model.used_entries(0, 1) || int'(data[14:8]) > model.used_entries(1, 1)
        || int'(data[20:16]) != model.credits || data[31:21] != '0 || data[15] || data[7]) begin
      fail($sformatf("OCCUPANCY read %h, expected %0d to %0d entries held, %0d to %0d pending and %0d credits",
                     data, model.used_entries(0), model.used_entries(1), model.used_entries(0, 1),
                     model.used_entries(1, 1), model.credits));
    end
  endtask

  // a counter read includes every event two cycles or more before its handshake
  task automatic check_counter(int index);
    logic [31:0] data;
    longint handshake;
    bit [31:0] low;
    bit [31:0] high;
    read_reg(REG_STORE_COUNT + 12'(4 * index), data, handshake);
    low = model.counters[index].value_at(handshake - 2);
    high = model.counters[index].value_at(handshake);
    if (data - low > high - low) begin
      fail($sformatf("counter at %h read %0d, expected %0d to %0d", REG_STORE_COUNT + 12'(4 * index), data, low, high));
    end
  endtask

  task automatic check_counters();
    for (int k = 0; k < COUNTERS; k++) begin
      check_counter(k);
    end
  endtask

  task automatic check_errors();
    logic [31:0] data;
    longint handshake;
    read_reg(REG_ERR_STATUS, data, handshake);
    if (data[2:0] !== model.err) begin
      fail($sformatf("ERR_STATUS read %h, expected %h", data, model.err));
    end
  endtask

  // no credit left, so that no entry is picked and every merge is certain
  task automatic credits_to_zero();
    int waited;
    wait_idle();
    auto_credits = 0;
    for (int k = 0; k < model.credits; k++) begin
      push_store(make_store(FILL_WAVE, fresh_addr(), 2'd0, 1'b0, '1));
    end
    wait_commands();
    waited = 0;
    while (!(model.credits == 0 && model.idle() && ack_queue.size() == 0) && waited < 500) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 500) begin
      fail($sformatf("credits left at %0d, wanted none", model.credits));
    end
  endtask

  // Predicted lines of one wave. Each store merges into the wave's youngest
  // line or takes its own, by the write-combining rules and the bit in its
  // cycle of acceptance. No line is picked while the stores go in. A merge
  // that the bit leaves open takes the next bit of a choice word.
  int    group_stores[$];
  int    group_target[$];
  int    group_lines[$];
  sent_t group_sends[$];

  function automatic bit looked_between(logic [4:0] wave, logic [40:0] addr, longint first, longint last);
    for (int k = looks.size() - 1; k >= 0; k--) begin
      if (looks[k].cycle < first) begin
        break;
      end
      if (looks[k].cycle <= last && looks[k].lookup.wave == wave && looks[k].lookup.addr[47:7] == addr) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int group(int choice);
    int used;
    int verdict;
    accept_t s;
    accept_t y;
    used = 0;
    group_target.delete();
    group_lines.delete();
    foreach (group_stores[k]) begin
      s = accepts[group_stores[k]];
      verdict = KEEP_OWN;
      if (combining && !s.store.is_release && group_lines.size() > 0) begin
        y = accepts[group_stores[group_lines[group_lines.size() - 1]]];
        if (!y.store.is_release && y.store.addr == s.store.addr
            && !looked_between(s.store.wave, s.store.addr, s.cycle - 1, s.cycle + 1)) begin
          case (bit_state(s.cycle))
            BIT_CLEAR: verdict = MUST_MERGE;
            BIT_SET: verdict = KEEP_OWN;
            default: verdict = MAY_MERGE;
          endcase
        end
      end
      if (verdict == MAY_MERGE) begin
        verdict = choice[used] ? MUST_MERGE : KEEP_OWN;
        used++;
      end
      if (verdict == MUST_MERGE) begin
        group_target.push_back(group_lines[group_lines.size() - 1]);
      end else begin
        group_target.push_back(k);
        group_lines.push_back(k);
      end
    end
    return used;
  endfunction

  function automatic void collect_stores(logic [4:0] wave, int accept_mark);
    group_stores.delete();
    for (int k = accept_mark; k < accepts.size(); k++) begin
      if (accepts[k].store.wave == wave) begin
        group_stores.push_back(k);
      end
    end
  endfunction

  // lines of a wave with every open merge taken, or none
  function automatic int wave_lines(logic [4:0] wave, int accept_mark, bit merge_open);
    collect_stores(wave, accept_mark);
    void'(group(merge_open ? -1 : 0));
    return group_lines.size();
  endfunction

  // an entry's bytes with the stores accepted before a cycle
  function automatic store_t line_contents(int position, longint limit);
    store_t merged;
    bit first;
    first = 1;
    merged = '0;
    foreach (group_target[k]) begin
      if (group_target[k] == position && accepts[group_stores[k]].cycle < limit) begin
        merged = first ? accepts[group_stores[k]].store : combine(merged, accepts[group_stores[k]].store);
        first = 0;
      end
    end
    return merged;
  endfunction

  function automatic string describe_stores();
    string text;
    text = "";
    foreach (group_stores[k]) begin
      text = {text, $sformatf(" %0d%s", accepts[group_stores[k]].cycle, group_target[k] == k ? "" : "m")};
    end
    return text;
  endfunction

  function automatic bit lines_match(bit report, string name);
    store_t expected;
    drain_t got;
    logic [1023:0] bits;
    if (group_lines.size() != group_sends.size()) begin
      if (report) begin
        fail($sformatf("%s: %0d stores sent as %0d lines, expected %0d (stores accepted in cycles%s, m merged)",
                       name, group_stores.size(), group_sends.size(), group_lines.size(), describe_stores()));
      end
      return 0;
    end
    foreach (group_lines[j]) begin
      expected = line_contents(group_lines[j], NEVER);
      got = group_sends[j].line;
      bits = byte_bits(expected.mask);
      if (got.addr != expected.addr || got.scope != expected.scope || got.is_release != expected.is_release
          || got.mask != expected.mask || (got.data & bits) != (expected.data & bits)) begin
        if (report) begin
          fail($sformatf("%s: line %0d sent as address %h scope %0d release %0d mask %h%s, expected address %h scope %0d release %0d mask %h (stores accepted in cycles%s, m merged)",
                         name, j, got.addr, got.scope, got.is_release, got.mask,
                         got.mask == expected.mask && (got.data & bits) != (expected.data & bits) ? " with wrong bytes" : "",
                         expected.addr, expected.scope, expected.is_release, expected.mask, describe_stores()));
        end
        return 0;
      end
    end
    return 1;
  endfunction

  // answers to the wave's lookups, from the grouping that fits the lines sent
  function automatic void check_answers(logic [4:0] wave, int look_mark, string name);
    lookup_t l;
    longint t;
    int position;
    int found;
    store_t contents;
    answer_t expected;
    answer_t got;
    for (int k = look_mark; k < looks.size(); k++) begin
      if (looks[k].lookup.wave != wave) begin
        continue;
      end
      l = looks[k].lookup;
      t = looks[k].cycle;
      position = -1;
      foreach (group_lines[j]) begin
        if (accepts[group_stores[group_lines[j]]].cycle < t && accepts[group_stores[group_lines[j]]].store.addr == l.addr[47:7]) begin
          position = group_lines[j];
        end
      end
      expected.tag = l.tag;
      if (position < 0) begin
        expected.hit = 0;
        expected.partial = 0;
        expected.mask = '0;
        expected.data = '0;
      end else begin
        contents = line_contents(position, t);
        expected.hit = 1;
        expected.mask = contents.mask;
        expected.data = contents.data;
        expected.partial = |(l.mask & ~contents.mask);
      end
      found = -1;
      for (int j = replies.size() - 1; j >= 0 && found < 0; j--) begin
        if (replies[j].cycle == t + 4) begin
          found = j;
        end
      end
      if (found < 0) begin
        fail($sformatf("%s: no answer to the lookup of cycle %0d", name, t));
        continue;
      end
      got = replies[found].answer;
      answers_checked++;
      if (got.tag != expected.tag || got.hit != expected.hit || got.partial != expected.partial || got.mask != expected.mask
          || ((got.data ^ expected.data) & byte_bits(expected.mask)) != '0) begin
        fail($sformatf("%s: lookup in cycle %0d answered tag %h hit %0d partial %0d mask %h%s, expected tag %h hit %0d partial %0d mask %h",
                       name, t, got.tag, got.hit, got.partial, got.mask,
                       got.mask == expected.mask && got.hit == expected.hit ? " with wrong bytes" : "",
                       expected.tag, expected.hit, expected.partial, expected.mask));
      end
    end
  endfunction

  // lines and answers of one wave against the groupings that the bit allows
  function automatic void check_wave(logic [4:0] wave, int accept_mark, int send_mark, int look_mark, string name);
    int choice;
    int width;
    int used;
    bit matched;
    collect_stores(wave, accept_mark);
    group_sends.delete();
    for (int k = send_mark; k < sends.size(); k++) begin
      if (sends[k].line.wave == wave) begin
        group_sends.push_back(sends[k]);
      end
    end
    width = 0;
    choice = 0;
    matched = 0;
    do begin
      used = group(choice);
      if (used > width) begin
        width = used;
      end
      if (lines_match(0, name)) begin
        matched = 1;
      end else begin
        choice++;
      end
    end while (!matched && choice < (1 << width));
    if (!matched) begin
      void'(group(0));
      void'(lines_match(1, name));
      if (width > 0) begin
        fail($sformatf("%s: the lines fit none of the %0d groupings that the bit leaves open", name, 1 << width));
      end
      return;
    end
    cases_checked++;
    lines_checked += group_lines.size();
    merges_seen += group_stores.size() - group_lines.size();
    note($sformatf("%s: %0d stores in %0d lines", name, group_stores.size(), group_lines.size()));
    check_answers(wave, look_mark, name);
  endfunction

  // A round: no credit left while its stores go in, then everything drains
  int    round_accepts;
  int    round_sends;
  int    round_looks;
  string case_name[32];

  task automatic begin_round();
    credits_to_zero();
    foreach (case_name[w]) begin
      case_name[w] = "";
    end
    round_accepts = accepts.size();
    round_sends = sends.size();
    round_looks = looks.size();
  endtask

  function automatic bit wave_in_round(logic [4:0] wave);
    for (int k = round_accepts; k < accepts.size(); k++) begin
      if (accepts[k].store.wave == wave) begin
        return 1;
      end
    end
    for (int k = round_sends; k < sends.size(); k++) begin
      if (sends[k].line.wave == wave) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // OCCUPANCY against the lines that the round's stores make
  task automatic expect_round_occupancy(string name);
    int low;
    int high;
    wait_commands();
    cycles(4);
    low = 0;
    high = 0;
    for (int w = 0; w < 32; w++) begin
      if (wave_in_round(5'(w))) begin
        low += wave_lines(5'(w), round_accepts, 1);
        high += wave_lines(5'(w), round_accepts, 0);
      end
    end
    expect_occupancy(low, high, name);
  endtask

  task automatic end_round(string name);
    wait_commands();
    cycles(6);
    if (sends.size() != round_sends) begin
      fail($sformatf("%s: a line was sent with no credit left", name));
    end
    push_credits(CREDITS - model.credits);
    auto_credits = 1;
    wait_idle();
    for (int w = 0; w < 32; w++) begin
      if (wave_in_round(5'(w))) begin
        check_wave(5'(w), round_accepts, round_sends, round_looks,
                   case_name[w] == "" ? $sformatf("%s, wave %0d", name, w) : case_name[w]);
      end
    end
  endtask

  function automatic longint accept_cycle_of(logic [4:0] wave, int accept_mark, int index);
    int seen;
    seen = 0;
    for (int k = accept_mark; k < accepts.size(); k++) begin
      if (accepts[k].store.wave == wave) begin
        if (seen == index) begin
          return accepts[k].cycle;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  // Stores of one wave and one fresh line at offsets from the edge e of a
  // CTRL write (offsets in plan, rising). The bit is first set to old_bit.
  int plan[$];

  task automatic switch_case(logic [4:0] wave, bit old_bit, logic [31:0] data, logic [3:0] strb, string name);
    logic [40:0] line;
    int mark;
    longint start;
    longint planned_edge;
    longint handshake;
    longint taken_at;
    write_ctrl(old_bit ? CTRL_NO_MERGE : CTRL_MERGE);
    wait_commands();
    line = fresh_addr();
    mark = accepts.size();
    axi_sample_point();
    start = cycle + 1;
    planned_edge = start + 1 + 2 * WRITE_DELAY + write_latency;
    foreach (plan[k]) begin
      slot_store(int'(planned_edge + plan[k] - start - 1), make_store(wave, line, 2'(below(4)), 1'b0, some_bytes()));
    end
    slots_push();
    repeat (2 * WRITE_DELAY + 1) @(negedge clk);
    axi_write_here(REG_CTRL, data, strb, handshake);
    wait_commands();
    cycles(4);
    if (handshake != planned_edge) begin
      fail($sformatf("%s: CTRL write handshake at the end of cycle %0d, planned %0d", name, handshake, planned_edge));
    end
    foreach (plan[k]) begin
      taken_at = accept_cycle_of(wave, mark, k);
      if (taken_at - handshake != plan[k]) begin
        fail($sformatf("%s: store %0d accepted at %s, planned %s", name, k, edge_text(int'(taken_at - handshake)), edge_text(plan[k])));
      end
    end
    case_name[wave] = $sformatf("%s, e = %0d", name, handshake);
    note($sformatf("%s: write handshake in cycle %0d", name, handshake));
  endtask

  function automatic void plan_of(int first, int count, int step = 1);
    plan.delete();
    for (int k = 0; k < count; k++) begin
      plan.push_back(first + k * step);
    end
  endfunction

  // same-line pairs of waves first_wave on, 0 to 2 idle cycles apart, and a
  // stream of four stores to one line
  task automatic pairs_and_stream(int first_wave);
    logic [40:0] line;
    int slot;
    slot = 0;
    for (int gap = 0; gap <= 2; gap++) begin
      line = fresh_addr();
      slot_store(slot, make_store(5'(first_wave + gap), line, 2'(below(4)), 1'b0, some_bytes()));
      slot_store(slot + 1 + gap, make_store(5'(first_wave + gap), line, 2'(below(4)), 1'b0, some_bytes()));
      slot += 2 + gap;
    end
    line = fresh_addr();
    for (int k = 0; k < 4; k++) begin
      slot_store(slot + k, make_store(5'(first_wave + 3), line, 2'(below(4)), 1'b0, some_bytes()));
    end
    slots_push();
    wait_commands();
  endtask

  // both resets, then the revision and pool size from ID, and CTRL at reset
  task automatic start_run();
    logic [31:0] id;
    longint handshake;
    axi_rst_n = 1'b0;
    cycles(12);
    checks_on = 1;
    axi_rst_n = 1'b1;
    cycles(8);
    read_reg(REG_ID, id, handshake);
    if (id[31:16] !== 16'h5153) begin
      fail($sformatf("ID reads %h", id));
    end
    combining = id[0];
    model.combining = combining;
    if (combining != BUILT_COMBINING) begin
      fail($sformatf("ID bit 0 reads %0d in a build %s write combining", id[0], BUILT_COMBINING ? "with" : "without"));
    end
    $display("revision: %s", !combining ? "base" : HAS_SWITCH ? "write combining with COMBINE_OFF" : "write combining");
    if (int'(id[15:8]) < 40 || int'(id[15:8]) > 56) begin
      fail($sformatf("ID gives ENTRIES %0d, outside 40 to 56", id[15:8]));
    end else begin
      entries = int'(id[15:8]);
      model.entries = entries;
    end
    expect_ctrl("CTRL after both resets");

    // a write of the reset value measures the slave's handshake latency
    write_ctrl(CTRL_MERGE);
    for (int k = 0; k < 64; k++) begin
      addr_pool[k] = fresh_addr();
    end
  endtask

  task automatic finish_run();
    gen_traffic = 0;
    auto_acks = 1;
    if (!auto_credits) begin
      push_credits(CREDITS - model.credits);
      auto_credits = 1;
    end
    wait_idle();
    check_counters();
    check_errors();
    expect_ctrl("CTRL at the end");
    $display("summary: %0d stores accepted, %0d lines sent, %0d cases and %0d lines checked, %0d merges seen, %0d answers checked",
             accepts.size(), sends.size(), cases_checked, lines_checked, merges_seen, answers_checked);
    if (model.errors == 0 && bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", model.errors + bench_errors);
    end
    $finish;
  endtask

  // Reset value: CTRL reads 0x1 (checked by start_run), and stores merge
  task automatic run_reset_value();
    begin_round();
    pairs_and_stream(0);
    expect_round_occupancy("reset value");
    end_round("reset value");
    if (combining && merges_seen == 0) begin
      fail("no store merged with CTRL at its reset value");
    end
  endtask

  // Read back, with ENABLE kept apart, and the bit's effect on merging
  task automatic run_readback();
    write_ctrl(CTRL_NO_MERGE);
    expect_ctrl("COMBINE_OFF written 1");
    write_ctrl(CTRL_MERGE);
    expect_ctrl("COMBINE_OFF written 0");
    write_ctrl(32'h0000_0002);
    expect_ctrl("COMBINE_OFF 1 with ENABLE 0");
    cycles(8);
    if (st_ready) begin
      fail("st_ready high with CTRL.ENABLE written 0");
    end
    write_ctrl(32'hFFFF_FFFF);
    expect_ctrl("CTRL written all ones");
    write_ctrl(32'hFFFF_FFFC);
    expect_ctrl("CTRL written with both fields 0");
    write_ctrl(CTRL_NO_MERGE);
    expect_ctrl("COMBINE_OFF written 1 again");

    begin_round();
    pairs_and_stream(0);
    expect_round_occupancy("readback, bit written 1");
    end_round("readback, bit written 1");
    if (combining && !HAS_SWITCH && merges_seen == 0) begin
      fail("no store merged after a write of CTRL bit 1 to a revision without the bit");
    end
    if (HAS_SWITCH && merges_seen != 0) begin
      fail("stores merged with COMBINE_OFF 1");
    end

    write_ctrl(CTRL_MERGE);
    expect_ctrl("COMBINE_OFF written 0 again");
    begin_round();
    pairs_and_stream(4);
    expect_round_occupancy("readback, bit written 0");
    end_round("readback, bit written 0");
    if (combining && merges_seen == 0) begin
      fail("no store merged with COMBINE_OFF 0");
    end
  endtask

  // WSTRB[0] low leaves both fields alone, also in a stream of stores
  task automatic run_strobe();
    write_ctrl(32'h0000_0002, 4'b1110);
    expect_ctrl("COMBINE_OFF 1 written with WSTRB[0] low");
    write_ctrl(32'h0000_0003, 4'b0001);
    expect_ctrl("COMBINE_OFF 1 written with WSTRB[0] alone");
    write_ctrl(32'h0000_0000, 4'b1110);
    expect_ctrl("CTRL 0 written with WSTRB[0] low");
    write_ctrl(32'h0000_0000, 4'b0000);
    expect_ctrl("CTRL 0 written with no strobe");
    cycles(8);
    if (!st_ready) begin
      fail("st_ready low after writes with WSTRB[0] low");
    end

    begin_round();
    plan_of(-4, 9);
    switch_case(5'd0, 1'b1, 32'h0000_0000, 4'b1110, "strobe, bit 1 and a write of 0 with WSTRB[0] low");
    switch_case(5'd1, 1'b0, 32'h0000_0002, 4'b1110, "strobe, bit 0 and a write of 1 with WSTRB[0] low");
    switch_case(5'd2, 1'b1, 32'h0000_0001, 4'b0001, "strobe, bit 1 and a write of 0 with WSTRB[0] alone");
    expect_round_occupancy("strobe");
    end_round("strobe");
    expect_ctrl("CTRL after the strobe cases");
  endtask

  // Stop and start: stores that would merge all allocate with the bit at 1,
  // the exact store that a write applies to, and merges after clearing
  // into entries opened while the bit was 1
  task automatic run_stop_start();
    logic [40:0] line_zero;
    logic [40:0] line_one;
    logic [40:0] line_a;
    logic [40:0] line_b;
    begin_round();
    write_ctrl(CTRL_NO_MERGE);
    expect_ctrl("stop");

    note("six stores of one line and three of another, the bit set");
    line_zero = fresh_addr();
    line_one = fresh_addr();
    slot_store(0, make_store(5'd0, line_zero, 2'd0, 1'b0, byte_range(0, 15)));
    slot_store(1, make_store(5'd0, line_zero, 2'd1, 1'b0, byte_range(8, 31)));
    slot_store(2, make_store(5'd0, line_zero, 2'd0, 1'b0, byte_range(32, 47)));
    slot_store(3, make_store(5'd1, line_one, 2'd2, 1'b0, byte_range(0, 63)));
    slot_store(4, make_store(5'd0, line_zero, 2'd2, 1'b0, byte_range(40, 79)));
    slot_store(5, make_store(5'd1, line_one, 2'd0, 1'b0, byte_range(64, 127)));
    slot_store(6, make_store(5'd1, line_one, 2'd1, 1'b0, byte_range(16, 95)));
    slot_store(7, make_store(5'd0, line_zero, 2'd0, 1'b0, byte_range(64, 100)));
    slot_store(8, make_store(5'd0, line_zero, 2'd3, 1'b0, byte_range(100, 127)));
    slots_push();
    expect_round_occupancy("stop, nine stores");

    note("a stream of stores through a write that clears the bit");
    plan_of(-4, 9);
    switch_case(5'd2, 1'b1, CTRL_MERGE, 4'hF, "start, stream");
    expect_round_occupancy("start, after the stream");

    note("merges into entries opened while the bit was set");
    push_store(make_store(5'd0, line_zero, 2'd1, 1'b0, byte_range(0, 7)));
    push_store(make_store(5'd1, line_one, 2'd0, 1'b0, byte_range(120, 127)));
    wait_commands();
    expect_round_occupancy("start, merges into older entries");

    note("the rules that stop a merge");
    line_a = fresh_addr();
    slot_store(0, make_store(5'd3, line_a, 2'd0, 1'b0, byte_range(0, 31)));
    slot_store(2, make_store(5'd3, line_a, 2'd1, 1'b0, byte_range(16, 47)));
    slot_lookup(2, make_lookup(5'd3, line_a, '1));
    slot_store(6, make_store(5'd3, line_a, 2'd0, 1'b0, byte_range(48, 63)));
    line_a = fresh_addr();
    slot_store(1, make_store(5'd4, line_a, 2'd0, 1'b0, byte_range(0, 31)));
    slot_store(3, make_store(5'd4, line_a, 2'd1, 1'b1, byte_range(32, 47)));
    slot_store(7, make_store(5'd4, line_a, 2'd0, 1'b0, byte_range(48, 63)));
    slot_store(8, make_store(5'd4, line_a, 2'd2, 1'b0, byte_range(60, 90)));
    line_a = fresh_addr();
    line_b = fresh_addr();
    slot_store(4, make_store(5'd5, line_a, 2'd0, 1'b0, byte_range(0, 31)));
    slot_store(5, make_store(5'd5, line_b, 2'd0, 1'b0, byte_range(0, 31)));
    slot_store(9, make_store(5'd5, line_a, 2'd1, 1'b0, byte_range(32, 63)));
    line_a = fresh_addr();
    slot_store(10, make_store(5'd6, line_a, 2'd0, 1'b0, byte_range(0, 31)));
    slot_store(11, make_store(5'd7, line_a, 2'd1, 1'b0, byte_range(8, 63)));
    slot_store(12, make_store(5'd6, line_a, 2'd2, 1'b0, byte_range(16, 47)));
    slots_push();
    expect_round_occupancy("start, stopping rules");

    note("a stream of stores through a write that sets the bit");
    plan_of(-4, 9);
    switch_case(5'd8, 1'b0, CTRL_NO_MERGE, 4'hF, "stop, stream");
    push_store(make_store(5'd0, line_zero, 2'd0, 1'b0, byte_range(8, 15)));
    wait_commands();
    cycles(4);
    for (int w = 0; w <= 8; w++) begin
      for (int k = round_accepts; k < accepts.size(); k++) begin
        if (accepts[k].store.wave == 5'(w)) begin
          push_lookup_command(make_lookup(5'(w), accepts[k].store.addr, '1));
          break;
        end
      end
    end
    expect_round_occupancy("stop again");
    end_round("stop and start");
    write_ctrl(CTRL_MERGE);
  endtask

  function automatic void push_lookup_command(lookup_t l);
    command_t command;
    command = idle_command();
    command.has_lookup = 1;
    command.lookup = l;
    commands.push_back(command);
    commands.push_back(idle_command());
  endfunction

  // The write at every edge around a merge's decision, both ways
  task automatic edge_cases(bit old_bit);
    int count;
    int first;
    int total;
    string direction;
    direction = old_bit ? "1->0" : "0->1";
    total = 20;
    first = 0;
    while (first < total) begin
      begin_round();
      count = 0;
      while (count < 10 && first + count < total) begin
        case_plan(first + count);
        switch_case(5'(count), old_bit, old_bit ? CTRL_MERGE : CTRL_NO_MERGE, 4'hF,
                    $sformatf("edges %s, case %0d (%s)", direction, first + count, plan_text()));
        count++;
      end
      expect_round_occupancy($sformatf("edges %s, cases %0d to %0d", direction, first, first + count - 1));
      end_round($sformatf("edges %s", direction));
      first += count;
    end
  endtask

  // Pairs with the second store at e-2 to e+2 and 0 to 2 idle cycles
  // between them, then runs of three and four stores a cycle apart
  function automatic void case_plan(int index);
    int gap;
    int second;
    plan.delete();
    if (index < 15) begin
      gap = index / 5;
      second = index % 5 - 2;
      plan.push_back(second - 1 - gap);
      plan.push_back(second);
    end else if (index < 19) begin
      plan_of(index - 17, 3);
    end else begin
      plan_of(-1, 4);
    end
  endfunction

  function automatic string edge_text(int offset);
    if (offset == 0) begin
      return "e";
    end
    return offset > 0 ? $sformatf("e+%0d", offset) : $sformatf("e-%0d", -offset);
  endfunction

  function automatic string plan_text();
    string text;
    text = "stores at";
    foreach (plan[k]) begin
      text = {text, " ", edge_text(plan[k])};
    end
    return text;
  endfunction

  task automatic run_edges();
    edge_cases(1'b0);
    edge_cases(1'b1);
    write_ctrl(CTRL_MERGE);
  endtask

  // Kept over a core reset, cleared by the AXI4-Lite reset with stores flowing
  task automatic run_resets();
    int waited;

    note("core reset with the bit set");
    write_ctrl(CTRL_NO_MERGE);
    wait_idle();
    reset_left = 8;
    waited = 0;
    while ((core_running || reset_left > 0 || !rst_n) && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    waited = 0;
    while (!core_running && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    cycles(4);
    expect_ctrl("CTRL after a core reset");
    begin_round();
    pairs_and_stream(0);
    expect_round_occupancy("after the core reset");
    end_round("after the core reset");
    if (HAS_SWITCH && merges_seen != 0) begin
      fail("stores merged after a core reset with COMBINE_OFF 1");
    end

    axi_reset_stream(0);
    write_ctrl(CTRL_NO_MERGE);
    axi_reset_stream(1);

    note("the bit set again after the AXI4-Lite reset");
    write_ctrl(CTRL_NO_MERGE);
    expect_ctrl("COMBINE_OFF written 1 after the AXI4-Lite reset");
    begin_round();
    pairs_and_stream(0);
    expect_round_occupancy("bit set after the AXI4-Lite reset");
    end_round("bit set after the AXI4-Lite reset");
    write_ctrl(CTRL_MERGE);
  endtask

  // Pairs to fresh lines, one store a cycle, with axi_rst_n low for eight
  // AXI4-Lite periods in the middle of them. A shift of one cycle puts the
  // second stores of the pairs on the other cycles of the AXI4-Lite period.
  task automatic axi_reset_stream(int shift);
    int before_reset;
    int in_reset;
    int after_reset;
    longint second_at;
    longint reset_end;
    logic [40:0] line;
    note($sformatf("AXI4-Lite reset with stores flowing, shift %0d", shift));
    expect_ctrl("CTRL before the AXI4-Lite reset");
    begin_round();
    for (int k = 0; k < 26; k++) begin
      line = fresh_addr();
      slot_store(shift + 2 * k, make_store(5'(k % 8), line, 2'(below(4)), 1'b0, some_bytes()));
      slot_store(shift + 2 * k + 1, make_store(5'(k % 8), line, 2'(below(4)), 1'b0, some_bytes()));
    end
    axi_sample_point();
    slots_push();
    repeat (11) @(negedge clk);
    axi_rst_n = 1'b0;
    cycles(16);
    axi_rst_n = 1'b1;
    reset_end = cycle + 1;
    wait_commands();
    expect_ctrl("CTRL after the AXI4-Lite reset");
    before_reset = 0;
    in_reset = 0;
    after_reset = 0;
    for (int k = round_accepts + 1; k < accepts.size(); k += 2) begin
      second_at = accepts[k].cycle;
      if (second_at <= axi_reset_edge + 2) begin
        before_reset++;
      end else if (second_at >= axi_reset_edge + 5 && second_at < reset_end) begin
        in_reset++;
      end else if (second_at > reset_end + 4) begin
        after_reset++;
      end
    end
    if (before_reset < 3 || in_reset < 3 || after_reset < 3) begin
      fail($sformatf("AXI4-Lite reset: %0d pairs before, %0d in and %0d after the reset, planned at least 3 of each",
                     before_reset, in_reset, after_reset));
    end
    expect_round_occupancy($sformatf("after the AXI4-Lite reset, shift %0d", shift));
    end_round($sformatf("AXI4-Lite reset, shift %0d", shift));
  endtask

  // Random traffic with the bit set, against the model with merging off
  bit reader_on = 0;
  bit reader_busy = 0;

  task automatic background_reads();
    reader_busy = 1;
    while (reader_on) begin
      if (below(4) == 0) begin
        expect_ctrl("CTRL during traffic");
      end else begin
        check_counter(below(COUNTERS));
      end
      cycles(between(5, 40));
    end
    reader_busy = 0;
  endtask

  function automatic void random_knobs(int profile);
    case (profile)
      1: begin
        wave_count = 4;
        addr_count = 6;
        release_rate = 60;
        store_rate = 700;
        lookup_rate = 500;
        hit_rate = 400;
        pair_rate = 300;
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
        pair_rate = 250;
        ack_min = 4;
        ack_max = 80;
        credit_min = 1;
        credit_max = 40;
        step_rate = 600;
      end
      default: begin
        wave_count = 2;
        addr_count = 3;
        release_rate = 40;
        store_rate = 600;
        lookup_rate = 700;
        hit_rate = 600;
        pair_rate = 350;
        ack_min = 1;
        ack_max = 12;
        credit_min = 1;
        credit_max = 6;
        step_rate = 300;
      end
    endcase
  endfunction

  task automatic run_random();
    write_ctrl(CTRL_NO_MERGE);
    expect_ctrl("CTRL before traffic");
    wave_base = below(24);
    random_knobs(seed % 3);
    auto_acks = 1;
    auto_credits = 1;
    gen_traffic = 1;
    reader_on = 1;
    fork
      background_reads();
    join_none
    for (int phase = 0; phase < 4; phase++) begin
      if (phase == 2) begin
        store_rate = 1000;
        ack_max = ack_max * 2;
      end else if (phase == 3) begin
        random_knobs(seed % 3);
        store_rate = store_rate / 2;
      end
      cycles(600);
    end
    reader_on = 0;
    gen_traffic = 0;
    while (reader_busy) begin
      @(negedge clk);
    end
    wait_idle();
    check_occupancy();
    $display("random: %0d stores, %0d of them to the line of their wave's pending youngest entry with the bit set, %0d merges seen",
             model.accepted, held_apart, model.merged);
    if (HAS_SWITCH && held_apart < 50) begin
      fail($sformatf("random traffic gave only %0d stores that the bit had to keep apart", held_apart));
    end
  endtask

  initial begin
    int unsigned name_hash;
    model = new(56);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    name_hash = 0;
    for (int k = 0; k < test_name.len(); k++) begin
      name_hash = name_hash * 31 + int'(test_name[k]);
    end
    rng = {32'h9E37_79B9 ^ 32'(seed), name_hash ^ 32'h7F4A_7C15};
    $display("quire_sb_combine_off_tb: test %s, seed %0d", test_name, seed);
    start_run();
    case (test_name)
      "reset_value": run_reset_value();
      "readback": run_readback();
      "strobe": run_strobe();
      "stop_start": run_stop_start();
      "edges": run_edges();
      "resets": run_resets();
      "random": run_random();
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
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
