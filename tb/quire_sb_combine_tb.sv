// Write-combining testbench of quire_sb
module quire_sb_combine_tb;
  import qsb_reference_pkg::*;

  localparam int WATCHDOG_CYCLES = 40000;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_WATERMARK = 12'h008;
  localparam logic [11:0] REG_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_ERR_STATUS = 12'h010;
  localparam logic [11:0] REG_OCCUPANCY = 12'h014;
  localparam logic [11:0] REG_STORE_COUNT = 12'h020;

  // merge verdicts
  localparam int KEEP_OWN = 0;
  localparam int MUST_MERGE = 1;
  localparam int MAY_MERGE = 2;

  // hold modes that keep the merge targets from being picked
  localparam int HOLD_RELEASE = 0;
  localparam int HOLD_CREDITS = 1;
  localparam int HOLD_WATERMARK = 2;

  localparam logic [4:0] FILL_WAVE = 5'd31;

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
  string        test_name = "bypass";
  real          period_ns = 1.06667;
  longint       cycle = 0;
  longint       report_cycle = 0;
  qsb_reference model;
  int           entries = 56;
  bit           combining = 0;
  int           bench_errors = 0;
  int           merges_seen = 0;
  int           lines_checked = 0;
  int           answers_checked = 0;
  logic [63:0]  rng = 64'h2545_F491_4F6C_DD1D;
  int           line_serial = 0;
  logic [7:0]   next_tag = '0;
  bit           verbose = 0;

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

  typedef struct {
    logic [5:0] id;
    longint     cycle;
  } acked_t;

  accept_t accepts[$];
  sent_t   sends[$];
  look_t   looks[$];
  reply_t  replies[$];
  acked_t  acks[$];
  longint  credit_cycles[$];

  // L1 model: one acknowledgment a line at its own scope, credits after a delay
  typedef struct {
    logic [5:0]  id;
    logic [1:0]  scope;
    logic [4:0]  wave;
    logic [40:0] addr;
    longint      ready;
  } ack_plan_t;

  ack_plan_t ack_queue[$];
  longint    credit_queue[$];
  bit        ack_hold[32] = '{default: 1'b0};
  bit        auto_acks = 1;
  bit        auto_credits = 1;
  int        ack_delay = 2;
  int        credit_delay = 2;

  // directed inputs, one command a cycle; a refused store holds the queue
  typedef struct {
    bit         has_store;
    store_t     store;
    bit         keep;
    bit         has_lookup;
    lookup_t    lookup;
    bit         has_ack;
    logic [5:0] ack_id;
    logic [1:0] ack_scope;
    bit         credit;
    int         reset_cycles;
  } command_t;

  command_t commands[$];
  command_t slots[$];
  bit       offering = 0;
  bit       offer_keep = 0;
  store_t   offer;
  int       reset_left = 12;

  // st_ready by cycle from ready_log_start, while track_ready is set
  bit     track_ready = 0;
  bit     ready_log[$];
  longint ready_log_start = 0;

  // core reset tracking
  bit     checks_on = 0;
  bit     core_running = 0;
  longint reset_start = 0;
  longint reset_rise = -1;
  longint first_ready_cycle = -1;

  // next acknowledgment, first ones of an address in drain order
  function automatic int next_ack(longint now);
    bit blocked;
    for (int k = 0; k < ack_queue.size(); k++) begin
      if (ack_queue[k].ready <= now && !ack_hold[ack_queue[k].wave]) begin
        blocked = 0;
        for (int j = 0; j < k; j++) begin
          if (ack_queue[j].addr == ack_queue[k].addr) begin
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

  // sample, feed the model in the interface's order, drive the next cycle
  always @(posedge clk) begin : monitor
    longint    now;
    drain_t    drained;
    answer_t   seen;
    lookup_t   looked;
    store_t    taken;
    command_t  command;
    ack_plan_t plan;
    bit        drive_lookup;
    bit        drive_ack;
    bit        drive_credit;
    int        pick;

    now = cycle + 1;
    cycle <= now;
    report_cycle = now;
    if (track_ready) begin
      ready_log.push_back(st_ready);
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
        note($sformatf("sent id %0d wave %0d address %h scope %0d release %0d", dr_id, dr_wave, dr_addr, dr_scope, dr_release));
        if (dr_id < ID_SPACE && model.by_id[dr_id] != null) begin
          plan.id = dr_id;
          plan.scope = model.by_id[dr_id].store.scope;
          plan.wave = dr_wave;
          plan.addr = dr_addr;
          plan.ready = now + ack_delay;
          ack_queue.push_back(plan);
        end
        if (auto_credits) begin
          credit_queue.push_back(now + credit_delay);
        end
      end

      // credit and acknowledgment
      if (dr_credit) begin
        model.credit();
        credit_cycles.push_back(now);
      end
      if (ack_valid) begin
        model.ack(ack_id, ack_scope);
        acks.push_back('{id: ack_id, cycle: now});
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

      // lookup, then the merge decision of the last cycle's store
      if (lk_valid) begin
        looked.addr = lk_addr;
        looked.mask = lk_mask;
        looked.wave = lk_wave;
        looked.tag = lk_tag;
        model.lookup(looked);
        looks.push_back('{lookup: looked, cycle: now});
      end
      model.decide();

      // st_ready against the pool
      if (st_ready && !model.store_allowed()) begin
        fail($sformatf("st_ready high with all %0d entries held", entries));
      end
      if (!st_ready && checks_on && now > first_ready_cycle + 8 && model.settled_free(7) > 0) begin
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
        note($sformatf("accepted wave %0d address %h scope %0d release %0d", st_wave, st_addr, st_scope, st_release));
      end
      model.end_cycle();
    end

    // A store refused in reset is dropped unless it waits for the first
    // cycle after the reset.
    if (offering && !(st_valid && st_ready)) begin
      if (!rst_n && !offer_keep) begin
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
        offer_keep = command.keep;
      end
      if (command.has_lookup) begin
        drive_lookup = 1;
        lk_addr <= command.lookup.addr;
        lk_mask <= command.lookup.mask;
        lk_wave <= command.lookup.wave;
        lk_tag <= command.lookup.tag;
      end
      if (command.has_ack) begin
        drive_ack = 1;
        ack_id <= command.ack_id;
        ack_scope <= command.ack_scope;
      end
      drive_credit = command.credit;
      if (command.reset_cycles > 0) begin
        reset_left = command.reset_cycles;
      end
    end
    if (!drive_ack && auto_acks) begin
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
  end

  // command builders
  function automatic command_t idle_command();
    command_t command;
    command.has_store = 0;
    command.store = '0;
    command.keep = 0;
    command.has_lookup = 0;
    command.lookup = '0;
    command.has_ack = 0;
    command.ack_id = '0;
    command.ack_scope = '0;
    command.credit = 0;
    command.reset_cycles = 0;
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
    slots[slot].has_store = 1;
    slots[slot].store = s;
  endfunction

  function automatic void slot_lookup(int slot, lookup_t l);
    slot_grow(slot);
    slots[slot].has_lookup = 1;
    slots[slot].lookup = l;
  endfunction

  function automatic void slot_ack(int slot, logic [5:0] id, logic [1:0] scope);
    slot_grow(slot);
    slots[slot].has_ack = 1;
    slots[slot].ack_id = id;
    slots[slot].ack_scope = scope;
  endfunction

  function automatic void slot_credit(int slot);
    slot_grow(slot);
    slots[slot].credit = 1;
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

  function automatic void push_idle(int count);
    repeat (count) commands.push_back(idle_command());
  endfunction

  function automatic void push_credits(int count);
    command_t command;
    command = idle_command();
    command.credit = 1;
    repeat (count) commands.push_back(command);
  endfunction

  // explicit acknowledgment in place of the L1's plan
  function automatic logic [1:0] take_plan(logic [5:0] id);
    logic [1:0] scope;
    scope = 2'd3;
    for (int k = 0; k < ack_queue.size(); k++) begin
      if (ack_queue[k].id == id) begin
        scope = ack_queue[k].scope;
        ack_queue.delete(k);
        break;
      end
    end
    return scope;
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

  // drop whatever is still queued or offered
  task automatic cancel_commands();
    commands.delete();
    offering = 0;
    @(negedge clk);
    @(negedge clk);
  endtask

  task automatic wait_sent(int count);
    int waited;
    waited = 0;
    while (model.sent < count) begin
      @(negedge clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("%0d lines sent, expected %0d", model.sent, count));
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

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    int edges;
    axi_sample_point();
    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    edges = 0;
    do begin
      axi_sample_point();
      edges++;
    end while (!(s_axi_awready && s_axi_wready) && edges < 200);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (edges >= 200) begin
      fail($sformatf("write to %h not accepted", addr));
      return;
    end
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

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data, output longint handshake);
    int edges;
    data = 'x;
    handshake = -1;
    axi_sample_point();
    @(negedge clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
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

  // draining held off by the watermarks, which the count of 56 lines never
  // reaches, and by the longest time-out; or back to the reset values
  task automatic set_draining(bit on);
    if (on) begin
      write_reg(REG_WATERMARK, 32'h0000_0001);
      write_reg(REG_TIMEOUT, 32'h0000_0040);
    end else begin
      write_reg(REG_TIMEOUT, 32'h0000_FFFF);
      write_reg(REG_WATERMARK, 32'h003E_003F);
    end
    cycles(8);
  endtask

  task automatic expect_occupancy(int held, int pending, string name);
    logic [31:0] data;
    longint handshake;
    read_reg(REG_OCCUPANCY, data, handshake);
    if (int'(data[6:0]) != held || int'(data[14:8]) != pending || int'(data[20:16]) != model.credits
        || data[31:21] != '0 || data[15] || data[7]) begin
      fail($sformatf("%s: OCCUPANCY read %h, expected %0d entries held, %0d pending and %0d credits",
                     name, data, held, pending, model.credits));
    end
  endtask

  // a counter read includes every event two cycles or more before its handshake
  task automatic check_counters();
    logic [31:0] data;
    longint handshake;
    bit [31:0] low;
    bit [31:0] high;
    for (int k = 0; k < COUNTERS; k++) begin
      read_reg(REG_STORE_COUNT + 12'(4 * k), data, handshake);
      low = model.counters[k].value_at(handshake - 2);
      high = model.counters[k].value_at(handshake);
      if (data - low > high - low) begin
        fail($sformatf("counter at %h read %0d, expected %0d to %0d", REG_STORE_COUNT + 12'(4 * k), data, low, high));
      end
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

  // credits brought to an exact count
  task automatic credits_to(int target);
    int waited;
    wait_idle();
    auto_credits = 0;
    if (model.credits < target) begin
      push_credits(target - model.credits);
    end
    for (int k = target; k < model.credits; k++) begin
      push_store(make_store(FILL_WAVE, fresh_addr(), 2'd0, 1'b0, '1));
    end
    wait_commands();
    waited = 0;
    while (!(model.credits == target && model.idle() && ack_queue.size() == 0) && waited < 500) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 500) begin
      fail($sformatf("credits left at %0d, wanted %0d", model.credits, target));
    end
  endtask

  // Predicted groupings. A case's stores of one wave are placed by the rules
  // of the write-combining section, with the target picked no earlier than
  // first_pick (the wave's first line) or later_pick (its other lines). A
  // merge the rules leave open takes the next bit of a choice word.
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

  function automatic int group(int choice, longint first_pick, longint later_pick);
    int used;
    int verdict;
    int youngest;
    longint sent_at;
    longint pick;
    accept_t s;
    accept_t y;
    used = 0;
    group_target.delete();
    group_lines.delete();
    foreach (group_stores[k]) begin
      s = accepts[group_stores[k]];
      verdict = KEEP_OWN;
      if (combining && !s.store.is_release && group_lines.size() > 0) begin
        youngest = group_lines[group_lines.size() - 1];
        y = accepts[group_stores[youngest]];
        if (!y.store.is_release && y.store.addr == s.store.addr
            && !looked_between(s.store.wave, s.store.addr, s.cycle - 1, s.cycle + 1)) begin
          sent_at = group_lines.size() <= group_sends.size() ? group_sends[group_lines.size() - 1].cycle : NEVER;
          pick = group_lines.size() == 1 ? first_pick : later_pick;
          if (sent_at <= s.cycle + 1) begin
            verdict = KEEP_OWN;
          end else if (pick >= s.cycle + 1) begin
            verdict = MUST_MERGE;
          end else begin
            verdict = MAY_MERGE;
          end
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

  function automatic bit lines_match(bit report, string name);
    store_t expected;
    drain_t got;
    logic [1023:0] bits;
    if (group_lines.size() != group_sends.size()) begin
      if (report) begin
        fail($sformatf("%s: wave %0d sent %0d lines for %0d stores, expected %0d",
                       name, accepts[group_stores[0]].store.wave, group_sends.size(), group_stores.size(), group_lines.size()));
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
          fail($sformatf("%s: line %0d of wave %0d sent as address %h scope %0d release %0d mask %h%s, expected address %h scope %0d release %0d mask %h",
                         name, j, got.wave, got.addr, got.scope, got.is_release, got.mask,
                         got.mask == expected.mask && (got.data & bits) != (expected.data & bits) ? " with wrong bytes" : "",
                         expected.addr, expected.scope, expected.is_release, expected.mask));
        end
        return 0;
      end
    end
    return 1;
  endfunction

  // the answers to the wave's lookups, from the grouping that fits the lines sent
  function automatic void check_answers(logic [4:0] wave, int look_mark, string name);
    lookup_t l;
    longint t;
    int position;
    int line_index;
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
      line_index = -1;
      foreach (group_lines[j]) begin
        if (accepts[group_stores[group_lines[j]]].cycle < t && accepts[group_stores[group_lines[j]]].store.addr == l.addr[47:7]) begin
          position = group_lines[j];
          line_index = j;
        end
      end
      // a line sent before the lookup may be acknowledged; the model checks that one
      if (position >= 0 && line_index < group_sends.size() && group_sends[line_index].cycle < t) begin
        continue;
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
        fail($sformatf("%s: lookup of wave %0d in cycle %0d answered tag %h hit %0d partial %0d mask %h%s, expected tag %h hit %0d partial %0d mask %h",
                       name, wave, t, got.tag, got.hit, got.partial, got.mask,
                       got.mask == expected.mask && got.hit == expected.hit ? " with wrong bytes" : "",
                       expected.tag, expected.hit, expected.partial, expected.mask));
      end
    end
  endfunction

  // lines and answers of one wave against the allowed groupings
  function automatic void check_wave(logic [4:0] wave, int accept_mark, int send_mark, int look_mark,
                                     longint first_pick, longint later_pick, string name);
    int choice;
    int width;
    int used;
    bit matched;
    group_stores.delete();
    group_sends.delete();
    for (int k = accept_mark; k < accepts.size(); k++) begin
      if (accepts[k].store.wave == wave) begin
        group_stores.push_back(k);
      end
    end
    for (int k = send_mark; k < sends.size(); k++) begin
      if (sends[k].line.wave == wave) begin
        group_sends.push_back(sends[k]);
      end
    end
    if (group_stores.size() == 0) begin
      if (group_sends.size() != 0) begin
        fail($sformatf("%s: wave %0d sent %0d lines with no store accepted", name, wave, group_sends.size()));
      end
      group_target.delete();
      group_lines.delete();
      check_answers(wave, look_mark, name);
      return;
    end
    width = 0;
    choice = 0;
    matched = 0;
    do begin
      used = group(choice, first_pick, later_pick);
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
      void'(group(0, first_pick, later_pick));
      void'(lines_match(1, name));
      if (width > 0) begin
        fail($sformatf("%s: wave %0d fits none of the groupings that the rules allow", name, wave));
      end
      return;
    end
    lines_checked += group_lines.size();
    merges_seen += group_stores.size() - group_lines.size();
    note($sformatf("%s: wave %0d, %0d stores in %0d lines", name, wave, group_stores.size(), group_lines.size()));
    check_answers(wave, look_mark, name);
  endfunction

  function automatic int sent_of(logic [4:0] wave, int send_mark);
    int count;
    count = 0;
    for (int k = send_mark; k < sends.size(); k++) begin
      if (sends[k].line.wave == wave) begin
        count++;
      end
    end
    return count;
  endfunction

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

  // both resets, then the revision and pool size from ID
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
    $display("revision: %s", combining ? "write combining" : "base");
    if (int'(id[15:8]) < 40 || int'(id[15:8]) > 56) begin
      fail($sformatf("ID gives ENTRIES %0d, outside 40 to 56", id[15:8]));
    end else begin
      entries = int'(id[15:8]);
      model.entries = entries;
    end
  endtask

  task automatic finish_run();
    for (int w = 0; w < 32; w++) begin
      ack_hold[w] = 0;
    end
    auto_acks = 1;
    auto_credits = 1;
    wait_idle();
    check_counters();
    check_errors();
    $display("FIGURE merged_stores %0d", merges_seen);
    $display("summary: %0d stores accepted, %0d lines and %0d answers checked against the rules",
             accepts.size(), lines_checked, answers_checked);
    if (combining && merges_seen == 0) begin
      fail("no store merged");
    end
    if (!combining && merges_seen != 0) begin
      fail("a store merged in the base revision");
    end
    if (model.errors == 0 && bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Patterns of one wave: a and b are two lines of the wave, r and s
  // releases on lines a and b, v a store of another wave on line a, and a
  // digit the idle cycles before the next store.
  //
  // A store in the cycle after a release is decided from the release itself.
  // Later stores read the entries' youngest flags, so the release patterns
  // also leave one to five idle cycles after the release.
  string patterns[] = '{
    "a0a0a", "a0a1a", "a1a0a", "a2a", "a0a2a", "a2a0a", "a1a1a",
    "a0a0a0a", "a1a0a1a", "a0a0a2a",
    "a0b0a", "a0b0b", "a0b0a0b", "a1b1a1b", "a0a0b0b", "a0a1b0a", "b0a0a0a",
    "a0r0a", "r0a0a", "a0a0r0a", "a0v0a", "a0v1a",
    "a0r1a", "a0r2a", "a0r3a", "a0r5a", "a1r1a", "a0a0r1a", "a0r1a0a", "a0r2a1a",
    "a0s0a", "a0s1a", "a0s2a", "a0s3a", "a0b0s1a", "a0s1a0a"
  };

  // one pattern from slot 0 on; returns the next free slot
  function automatic int lay_pattern(string pattern, logic [4:0] wave, logic [4:0] other,
                                     logic [40:0] line_a, logic [40:0] line_b);
    int slot;
    slot = 0;
    for (int k = 0; k < pattern.len(); k++) begin
      case (pattern[k])
        "a": slot_store(slot, make_store(wave, line_a, 2'(below(4)), 1'b0, some_bytes()));
        "b": slot_store(slot, make_store(wave, line_b, 2'(below(4)), 1'b0, some_bytes()));
        "r": slot_store(slot, make_store(wave, line_a, 2'(below(4)), 1'b1, some_bytes()));
        "s": slot_store(slot, make_store(wave, line_b, 2'(below(4)), 1'b1, some_bytes()));
        "v": slot_store(slot, make_store(other, line_a, 2'(below(4)), 1'b0, some_bytes()));
        default: slot = slot + int'(pattern[k]) - 48 - 1;
      endcase
      slot++;
    end
    return slot;
  endfunction

  // Marks and hold state of a round of cases
  int     round_accepts;
  int     round_sends;
  int     round_looks;
  longint round_cleanup;

  // merge targets held for a round
  task automatic hold_targets(int mode, logic [4:0] waves[$]);
    int count_before;
    case (mode)
      HOLD_RELEASE: begin
        wait_idle();
        count_before = model.sent;
        foreach (waves[k]) begin
          ack_hold[waves[k]] = 1;
          push_store(make_store(waves[k], fresh_addr(), 2'(between(1, 3)), 1'b1, some_bytes()));
        end
        wait_commands();
        wait_sent(count_before + waves.size());
        cycles(4);
      end
      HOLD_CREDITS: credits_to(0);
      default: set_draining(0);
    endcase
    round_accepts = accepts.size();
    round_sends = sends.size();
    round_looks = looks.size();
  endtask

  // after a round: nothing of the held waves sent, then everything drains
  task automatic release_targets(int mode, logic [4:0] waves[$]);
    wait_commands();
    cycles(8);
    foreach (waves[k]) begin
      if (sent_of(waves[k], round_sends) != 0) begin
        fail($sformatf("wave %0d sent a line while its targets were held", waves[k]));
      end
    end
    round_cleanup = cycle + 1;
    case (mode)
      HOLD_RELEASE: begin
        foreach (waves[k]) begin
          ack_hold[waves[k]] = 0;
        end
      end
      HOLD_CREDITS: begin
        push_credits(CREDITS - model.credits);
        auto_credits = 1;
      end
      default: set_draining(1);
    endcase
    wait_idle();
  endtask

  function automatic string mode_name(int mode);
    case (mode)
      HOLD_RELEASE: return "release held";
      HOLD_CREDITS: return "no credit";
      default: return "watermark";
    endcase
  endfunction

  function automatic bit has_release(string pattern);
    for (int k = 0; k < pattern.len(); k++) begin
      if (pattern[k] == "r" || pattern[k] == "s") begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Three and four stores of one wave with their targets held, so that
  // every merge the rules allow must happen. A release in the pool turns
  // draining on, so the watermark mode leaves out the patterns with one.
  task automatic run_bypass();
    logic [4:0] waves[$];
    string cases[$];
    string usable[$];
    int first;
    for (int mode = HOLD_RELEASE; mode <= HOLD_WATERMARK; mode++) begin
      usable.delete();
      foreach (patterns[k]) begin
        if (mode != HOLD_WATERMARK || !has_release(patterns[k])) begin
          usable.push_back(patterns[k]);
        end
      end
      first = 0;
      while (first < usable.size()) begin
        waves.delete();
        cases.delete();
        for (int k = 0; k < 8 && first + k < usable.size(); k++) begin
          waves.push_back(5'(k));
          cases.push_back(usable[first + k]);
        end
        note($sformatf("bypass, %s: cases %0d to %0d", mode_name(mode), first, first + cases.size() - 1));
        hold_targets(mode, waves);
        foreach (cases[k]) begin
          void'(lay_pattern(cases[k], waves[k], 5'(16 + k), fresh_addr(), fresh_addr()));
          slots_push();
          push_idle(3);
        end
        release_targets(mode, waves);
        foreach (cases[k]) begin
          check_wave(waves[k], round_accepts, round_sends, round_looks, round_cleanup, round_cleanup,
                     $sformatf("bypass %s, %s", cases[k], mode_name(mode)));
          check_wave(5'(16 + k), round_accepts, round_sends, round_looks, NEVER, NEVER,
                     $sformatf("bypass %s, other wave", cases[k]));
        end
        first += cases.size();
      end
    end
  endtask

  // target picked around the deciding cycle on a single credit
  task automatic pick_trial(int count, int gap1, int gap2, int offset);
    logic [40:0] line;
    int mark_accepts;
    int mark_sends;
    int mark_looks;
    int mark_credits;
    int second;
    longint credit_at;
    longint second_at;
    string name;
    credits_to(0);
    name = $sformatf("pick, %0d stores at gaps %0d,%0d, credit at %0d", count, gap1, gap2, offset);
    line = fresh_addr();
    mark_accepts = accepts.size();
    mark_sends = sends.size();
    mark_looks = looks.size();
    mark_credits = credit_cycles.size();
    second = 8 + 1 + gap1;
    slot_store(8, make_store(5'd1, line, 2'(below(4)), 1'b0, some_bytes()));
    slot_store(second, make_store(5'd1, line, 2'(below(4)), 1'b0, some_bytes()));
    if (count > 2) begin
      slot_store(second + 1 + gap2, make_store(5'd1, line, 2'(below(4)), 1'b0, some_bytes()));
    end
    slot_credit(second + offset);
    slots_push();
    wait_commands();
    cycles(12);
    credit_at = credit_cycles.size() > mark_credits ? credit_cycles[mark_credits] : -1;
    second_at = accept_cycle_of(5'd1, mark_accepts, 1);
    if (second_at < 0 || credit_at - second_at != offset || accept_cycle_of(5'd1, mark_accepts, 0) != second_at - 1 - gap1) begin
      fail($sformatf("%s: stores or credit not at the planned cycles", name));
    end
    round_cleanup = cycle + 1;
    push_credits(CREDITS - model.credits);
    auto_credits = 1;
    wait_idle();
    check_wave(5'd1, mark_accepts, mark_sends, mark_looks, credit_at, round_cleanup, name);
  endtask

  task automatic run_pick();
    logic [40:0] line;
    int mark_accepts;
    int mark_sends;
    int count_before;
    for (int gap = 0; gap <= 3; gap++) begin
      for (int offset = -6; offset <= 2; offset++) begin
        pick_trial(2, gap, 0, offset);
      end
    end
    for (int offset = -4; offset <= 2; offset++) begin
      pick_trial(3, 0, 0, offset);
      pick_trial(3, 0, 1, offset);
      pick_trial(3, 1, 0, offset);
    end

    note("the target sent well before the store");
    credits_to(1);
    ack_hold[1] = 1;
    line = fresh_addr();
    mark_accepts = accepts.size();
    mark_sends = sends.size();
    count_before = model.sent;
    push_store(make_store(5'd1, line, 2'd1, 1'b0, some_bytes()));
    wait_commands();
    wait_sent(count_before + 1);
    push_store(make_store(5'd1, line, 2'd0, 1'b0, some_bytes()));
    wait_commands();
    cycles(6);
    round_cleanup = cycle + 1;
    ack_hold[1] = 0;
    push_credits(CREDITS - model.credits);
    auto_credits = 1;
    wait_idle();
    check_wave(5'd1, mark_accepts, mark_sends, looks.size(), 0, round_cleanup, "pick, target sent before the store");
  endtask

  // A lookup of the wave and line around the second store's acceptance
  // (cycle n). One made in n-1, n or n+1 keeps the store in its own entry.
  task automatic run_lookup();
    logic [4:0] waves[$];
    int first;
    int count;
    int offset;
    logic [40:0] line;
    logic [127:0] all_bytes;
    int planned[$];
    int kinds[$];
    longint anchor;
    // kind 0: a pair, lookup at offset; 1: three stores at gaps 0,0; 2: gaps 0,1;
    // 3: a pair, lookup of another wave in n; 4: a pair, lookup of another line in n
    for (int d = -2; d <= 2; d++) begin
      kinds.push_back(0);
      planned.push_back(d);
    end
    for (int d = -1; d <= 3; d++) begin
      kinds.push_back(1);
      planned.push_back(d);
    end
    for (int d = -1; d <= 4; d++) begin
      kinds.push_back(2);
      planned.push_back(d);
    end
    kinds.push_back(3);
    planned.push_back(0);
    kinds.push_back(4);
    planned.push_back(0);

    for (int mode = HOLD_RELEASE; mode <= HOLD_CREDITS; mode++) begin
      first = 0;
      while (first < kinds.size()) begin
        waves.delete();
        count = kinds.size() - first < 8 ? kinds.size() - first : 8;
        for (int k = 0; k < count; k++) begin
          waves.push_back(5'(k));
        end
        hold_targets(mode, waves);
        for (int k = 0; k < count; k++) begin
          line = fresh_addr();
          offset = planned[first + k];
          case (kinds[first + k])
            1, 2: begin
              slot_store(5, make_store(waves[k], line, 2'd0, 1'b0, byte_range(0, 47)));
              slot_store(6, make_store(waves[k], line, 2'd1, 1'b0, byte_range(32, 79)));
              slot_store(kinds[first + k] == 1 ? 7 : 8, make_store(waves[k], line, 2'd2, 1'b0, byte_range(64, 111)));
              all_bytes = byte_range(0, 111);
            end
            default: begin
              slot_store(0, make_store(waves[k], line, 2'd0, 1'b0, byte_range(0, 63)));
              slot_store(6, make_store(waves[k], line, 2'd2, 1'b0, byte_range(32, 95)));
              all_bytes = byte_range(0, 95);
            end
          endcase
          case (kinds[first + k])
            3: slot_lookup(6, make_lookup(5'(16 + k), line, all_bytes));
            4: slot_lookup(6, make_lookup(waves[k], fresh_addr(), all_bytes));
            default: slot_lookup(6 + offset, make_lookup(waves[k], line, all_bytes));
          endcase
          slot_lookup(16, make_lookup(waves[k], line, all_bytes));
          slots_push();
          push_idle(2);
        end
        release_targets(mode, waves);
        for (int k = 0; k < count; k++) begin
          // the planned spacing from the second store
          anchor = accept_cycle_of(waves[k], round_accepts, 1);
          if (kinds[first + k] <= 2) begin
            offset = -100;
            for (int j = round_looks; j < looks.size(); j++) begin
              if (looks[j].lookup.wave == waves[k] && offset == -100) begin
                offset = int'(looks[j].cycle - anchor);
              end
            end
            if (offset != planned[first + k]) begin
              fail($sformatf("lookup case %0d: lookup made %0d cycles from the second store, planned %0d",
                             first + k, offset, planned[first + k]));
            end
          end
          check_wave(waves[k], round_accepts, round_sends, round_looks, round_cleanup, round_cleanup,
                     $sformatf("lookup kind %0d at %0d, %s", kinds[first + k], planned[first + k], mode_name(mode)));
          check_wave(5'(16 + k), round_accepts, round_sends, round_looks, NEVER, NEVER,
                     $sformatf("lookup kind %0d, other wave", kinds[first + k]));
        end
        first += count;
      end
    end
  endtask

  // the pool filled with sent lines of one wave, their acknowledgments withheld
  task automatic fill_sent(int count);
    int count_before;
    count_before = model.sent;
    ack_hold[FILL_WAVE] = 1;
    for (int k = 0; k < count; k++) begin
      push_store(make_store(FILL_WAVE, fresh_addr(), 2'(below(4)), 1'b0, '1));
    end
    wait_commands();
    wait_sent(count_before + count);
    cycles(4);
  endtask

  // the oldest held line of the fill wave, acknowledged by an explicit command
  function automatic void slot_fill_ack(int slot);
    foreach (ack_queue[k]) begin
      if (ack_queue[k].wave == FILL_WAVE) begin
        slot_ack(slot, ack_queue[k].id, ack_queue[k].scope);
        ack_queue.delete(k);
        return;
      end
    end
    fail("no held line left to acknowledge");
  endfunction

  // Freed entries given new lines. With every other entry held by sent
  // lines, a store waiting for the entry that an acknowledgment frees must
  // take exactly that entry.
  task automatic run_reuse();
    logic [40:0] line;
    logic [40:0] other_line;
    int mark_accepts;
    int mark_sends;
    int mark_looks;
    int count_before;
    logic [5:0] freed_id;
    int index;
    longint anchor;
    longint acked_at;
    int older;
    logic [5:0] older_ids[$];

    for (int other_wave = 0; other_wave < 2; other_wave++) begin
      note(other_wave ? "a freed entry taken by another wave on the same line" : "a freed entry taken again by its wave");
      wait_idle();
      fill_sent(entries - 1);
      ack_hold[1] = 1;
      line = fresh_addr();
      count_before = model.sent;
      push_store(make_store(5'd1, line, 2'd1, 1'b0, byte_range(0, 63)));
      wait_commands();
      wait_sent(count_before + 1);
      freed_id = sends[sends.size() - 1].line.id;
      cycles(4);
      set_draining(0);
      mark_accepts = accepts.size();
      mark_sends = sends.size();
      mark_looks = looks.size();
      slot_ack(0, freed_id, take_plan(freed_id));
      slot_store(0, make_store(other_wave ? 5'd2 : 5'd1, line, 2'd0, 1'b0, byte_range(32, 95)));
      slot_fill_ack(1);
      slot_store(1, make_store(5'd1, line, 2'd2, 1'b0, byte_range(64, 127)));
      slots_push();
      if (other_wave) begin
        slot_fill_ack(0);
        slot_store(0, make_store(5'd1, line, 2'd0, 1'b0, byte_range(100, 120)));
        slots_push();
      end
      push_idle(4);
      commands.push_back(idle_command());
      slot_lookup(0, make_lookup(5'd1, line, '1));
      slot_lookup(1, make_lookup(5'd2, line, '1));
      slots_push();
      wait_commands();
      cycles(8);
      round_cleanup = cycle + 1;
      ack_hold[1] = 0;
      ack_hold[FILL_WAVE] = 0;
      set_draining(1);
      wait_idle();
      index = -1;
      for (int k = mark_sends; k < sends.size(); k++) begin
        if (sends[k].line.wave == (other_wave ? 5'd2 : 5'd1) && index < 0) begin
          index = k;
        end
      end
      if (index < 0 || sends[index].line.id != freed_id) begin
        fail($sformatf("reuse: the store after the acknowledgment did not take the freed entry %0d", freed_id));
      end
      check_wave(5'd1, mark_accepts, mark_sends, mark_looks, round_cleanup, round_cleanup,
                 other_wave ? "reuse, first wave after another took its entry" : "reuse, freed entry taken by its wave");
      check_wave(5'd2, mark_accepts, mark_sends, mark_looks, round_cleanup, round_cleanup, "reuse, second wave");
    end

    // The target's older sent lines (a release, or two other lines)
    // acknowledged from two cycles before to four cycles after the merging
    // store. No credit is left, so the merge is certain.
    for (int is_release = 0; is_release < 2; is_release++) begin
      for (int offset = -2; offset <= 3; offset++) begin
        older = is_release ? 1 : 2;
        credits_to(older);
        ack_hold[3] = 1;
        count_before = model.sent;
        for (int k = 0; k < older; k++) begin
          push_store(make_store(5'd3, fresh_addr(), 2'(2 - k), 1'(is_release), some_bytes()));
        end
        wait_commands();
        wait_sent(count_before + older);
        older_ids.delete();
        for (int k = sends.size() - older; k < sends.size(); k++) begin
          older_ids.push_back(sends[k].line.id);
        end
        cycles(3);
        mark_accepts = accepts.size();
        mark_sends = sends.size();
        mark_looks = looks.size();
        line = fresh_addr();
        slot_store(0, make_store(5'd3, line, 2'd0, 1'b0, byte_range(0, 63)));
        slot_store(6, make_store(5'd3, line, 2'd1, 1'b0, byte_range(32, 127)));
        foreach (older_ids[k]) begin
          slot_ack(6 + offset + k, older_ids[k], take_plan(older_ids[k]));
        end
        slot_lookup(12, make_lookup(5'd3, line, '1));
        slots_push();
        wait_commands();
        cycles(8);
        anchor = accept_cycle_of(5'd3, mark_accepts, 1);
        acked_at = -1;
        foreach (acks[k]) begin
          if (acks[k].id == older_ids[0] && acks[k].cycle > anchor - 10) begin
            acked_at = acks[k].cycle;
          end
        end
        if (acked_at - anchor != offset) begin
          fail($sformatf("reuse: acknowledgment %0d cycles from the store, planned %0d", acked_at - anchor, offset));
        end
        round_cleanup = cycle + 1;
        ack_hold[3] = 0;
        push_credits(CREDITS - model.credits);
        auto_credits = 1;
        wait_idle();
        check_wave(5'd3, mark_accepts, mark_sends, mark_looks, round_cleanup, round_cleanup,
                   $sformatf("reuse, older %s freed at %0d", is_release ? "release" : "lines", offset));
      end
    end
  endtask

  // Core reset with a merge in flight: rst_n low at the port from three
  // cycles before to two cycles after the second store's acceptance, which
  // puts the internal reset two cycles later in every stage of the merge.
  task automatic run_reset();
    logic [40:0] line;
    int mark_accepts;
    int mark_sends;
    int mark_looks;
    int held;
    int filled;
    int count_before;
    int waited;
    set_draining(0);
    for (int gap = 0; gap <= 1; gap++) begin
      for (int offset = -3; offset <= 2; offset++) begin
        note($sformatf("core reset at %0d from the second store, gap %0d", offset, gap));
        line = fresh_addr();
        slot_store(4, make_store(5'd5, line, 2'd0, 1'b0, byte_range(0, 63)));
        slot_store(5 + gap, make_store(5'd5, line, 2'd2, 1'b0, byte_range(32, 127)));
        slot_lookup(6 + gap, make_lookup(5'd5, line, '1));
        slot_grow(5 + gap + offset);
        slots[5 + gap + offset].reset_cycles = 6;
        slots_push();

        // The first stores after the reset wait for st_ready. They are
        // offered once the internal reset holds st_ready low, since a store
        // taken in the synchronizer's delay is dropped.
        wait_commands();
        waited = 0;
        while (core_running && waited < 20) begin
          @(negedge clk);
          waited++;
        end
        cycles(4);
        mark_accepts = accepts.size();
        mark_sends = sends.size();
        mark_looks = looks.size();
        slot_store(0, make_store(5'd5, line, 2'd1, 1'b0, byte_range(0, 31)));
        slots[0].keep = 1;
        slot_store(1, make_store(5'd5, line, 2'd0, 1'b0, byte_range(16, 79)));
        slot_lookup(4, make_lookup(5'd5, line, byte_range(0, 79)));
        slots_push();
        wait_commands();
        cycles(8);
        if (accept_cycle_of(5'd5, mark_accepts, 0) != first_ready_cycle) begin
          fail("reset: the first store after the reset was not taken in the first cycle of st_ready");
        end
        held = combining ? 1 : 2;
        expect_occupancy(held, held, $sformatf("reset at %0d, gap %0d", offset, gap));

        // exactly the rest of the pool
        count_before = accepts.size();
        for (int k = 0; k < entries - held + 3; k++) begin
          push_store(make_store(5'd6, fresh_addr(), 2'(below(4)), 1'b0, some_bytes()));
        end
        cycles(entries + 20);
        filled = accepts.size() - count_before;
        if (filled != entries - held) begin
          fail($sformatf("reset at %0d, gap %0d: %0d lines taken after the reset with %0d held, expected %0d",
                         offset, gap, filled, held, entries - held));
        end
        if (st_ready) begin
          fail("reset: st_ready high with the pool full");
        end
        cancel_commands();
        expect_occupancy(entries, entries, $sformatf("reset at %0d, gap %0d, pool full", offset, gap));
        round_cleanup = cycle + 1;
        set_draining(1);
        wait_idle();
        check_wave(5'd5, mark_accepts, mark_sends, mark_looks, round_cleanup, round_cleanup,
                   $sformatf("reset at %0d, gap %0d", offset, gap));
        check_wave(5'd6, mark_accepts, mark_sends, mark_looks, round_cleanup, round_cleanup,
                   $sformatf("reset at %0d, gap %0d, fill", offset, gap));
        set_draining(0);
      end
    end
    set_draining(1);
  endtask

  // Merged stores into a nearly full pool. Each accepted store reserves the
  // last free entry, so st_ready is low in the two cycles after it, and a
  // merged store gives it back at the end of the second.
  int spare_ready_most = 0;
  int spare_ready_least = 99;

  task automatic merge_stream(int lines_before, int count, int spacing, bit blocked, string name);
    logic [40:0] line;
    int mark_accepts;
    int mark_sends;
    int mark_looks;
    int count_before;
    int expected;
    int taken;
    int position;
    int rise;
    logic [31:0] occupancy;
    longint handshake;
    bit streaming;
    note(name);
    set_draining(0);
    mark_accepts = accepts.size();
    mark_sends = sends.size();
    mark_looks = looks.size();
    for (int k = 0; k < lines_before - 1; k++) begin
      push_store(make_store(5'd20, fresh_addr(), 2'(below(4)), 1'b0, '1));
    end
    line = fresh_addr();
    push_store(make_store(5'd21, line, 2'd0, 1'b0, byte_range(0, 7)));
    wait_commands();
    cycles(4);
    expect_occupancy(lines_before, lines_before, {name, ", before the stream"});

    count_before = accepts.size();
    for (int k = 1; k <= count; k++) begin
      slot_store(0, make_store(5'd21, line, 2'(k % 4), 1'b0, byte_range(8 * (k % 16), 8 * (k % 16) + 7 + (k % 3))));
      if (blocked) begin
        slot_lookup(0, make_lookup(5'd21, line, '1));
      end
      slots_push();
      push_idle(spacing);
    end

    // OCCUPANCY read over and over while the stores go in
    ready_log.delete();
    ready_log_start = cycle + 1;
    track_ready = 1;
    streaming = 1;
    fork
      begin
        int waited;
        waited = 0;
        while ((commands.size() > 0 || offering) && waited < 8 * count + 40) begin
          @(negedge clk);
          waited++;
        end
        cycles(8);
        streaming = 0;
      end
      begin
        while (streaming) begin
          read_reg(REG_OCCUPANCY, occupancy, handshake);
          if (combining && !blocked && (int'(occupancy[6:0]) != lines_before || int'(occupancy[14:8]) != lines_before)) begin
            fail($sformatf("%s: OCCUPANCY read %h during merges, expected %0d lines held and pending", name, occupancy, lines_before));
          end
        end
      end
    join
    track_ready = 0;
    cancel_commands();

    taken = accepts.size() - count_before;
    if (!combining || blocked) begin
      expected = entries - lines_before < count ? entries - lines_before : count;
    end else begin
      expected = count;
    end
    if (taken != expected) begin
      fail($sformatf("%s: %0d of %0d stores taken, expected %0d", name, taken, count, expected));
    end

    // st_ready after each store that took the last free entry
    if (lines_before == entries - 1) begin
      for (int k = count_before; k < accepts.size(); k++) begin
        position = int'(accepts[k].cycle - ready_log_start);
        rise = 0;
        for (int j = 1; j <= 8 && rise == 0; j++) begin
          if (position + j < ready_log.size() && ready_log[position + j]) begin
            rise = j;
          end
        end
        // The spare is free from n+3, and the free entry is registered a
        // cycle ahead of st_ready, so we allow n+4 as well.
        if (rise == 1 || rise == 2) begin
          fail($sformatf("%s: st_ready high %0d cycles after a store took the last free entry", name, rise));
        end else if (combining && !blocked) begin
          if (rise == 0 || rise > 4) begin
            fail($sformatf("%s: st_ready low until %0d cycles after a merged store took the last free entry", name, rise == 0 ? 9 : rise));
          end else begin
            spare_ready_most = rise > spare_ready_most ? rise : spare_ready_most;
            spare_ready_least = rise < spare_ready_least ? rise : spare_ready_least;
          end
        end else if (rise != 0) begin
          fail($sformatf("%s: st_ready rose %0d cycles after a store filled the pool", name, rise));
        end
      end
    end

    expect_occupancy(lines_before + (combining && !blocked ? 0 : expected), lines_before + (combining && !blocked ? 0 : expected),
                     {name, ", after the stream"});
    check_counters();
    round_cleanup = cycle + 1;
    set_draining(1);
    wait_idle();
    check_wave(5'd20, mark_accepts, mark_sends, mark_looks, round_cleanup, round_cleanup, {name, ", fill"});
    check_wave(5'd21, mark_accepts, mark_sends, mark_looks, round_cleanup, round_cleanup, name);
  endtask

  task automatic run_full();
    merge_stream(entries - 1, 12, 0, 0, "full, merges into the last free entry");
    merge_stream(entries - 2, 12, 0, 0, "full, merges with two entries free");
    merge_stream(entries - 1, 3, 2, 0, "full, merges two cycles apart");
    merge_stream(entries - 1, 3, 0, 1, "full, merge stopped by a lookup");
    if (combining) begin
      $display("FIGURE spare_ready_cycles %0d", spare_ready_most);
    end
  endtask

  initial begin
    int unsigned name_hash;
    model = new(56);
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    name_hash = 0;
    for (int k = 0; k < test_name.len(); k++) begin
      name_hash = name_hash * 31 + int'(test_name[k]);
    end
    rng = {32'h9E37_79B9, name_hash ^ 32'h7F4A_7C15};
    $display("quire_sb_combine_tb: test %s", test_name);
    start_run();
    case (test_name)
      "bypass": run_bypass();
      "pick": run_pick();
      "lookup": run_lookup();
      "reuse": run_reuse();
      "reset": run_reset();
      "full": run_full();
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
