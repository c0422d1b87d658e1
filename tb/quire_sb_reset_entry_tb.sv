// Testbench of the cycles around the fall and rise of rst_n and axi_rst_n
module quire_sb_reset_entry_tb;

  localparam int CREDITS = 16;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_WATERMARK = 12'h008;
  localparam logic [11:0] REG_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_ERR_STATUS = 12'h010;
  localparam logic [11:0] REG_OCCUPANCY = 12'h014;
  localparam logic [11:0] REG_STORE_COUNT = 12'h020;
  localparam logic [11:0] REG_DRAIN_COUNT = 12'h024;
  localparam logic [11:0] REG_LOOKUP_COUNT = 12'h028;
  localparam logic [11:0] REG_HIT_COUNT = 12'h02C;
  localparam logic [11:0] REG_PARTIAL_COUNT = 12'h030;

  // reset values, and values written before a reset
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam logic [31:0] WATERMARK_RESET = 32'h0000_0001;
  localparam logic [31:0] TIMEOUT_RESET = 32'h0000_0040;
  localparam logic [31:0] WATERMARK_SET = 32'h0004_0002;
  localparam logic [31:0] TIMEOUT_SET = 32'h0000_0123;
  localparam logic [31:0] TIMEOUT_LATE = 32'h0000_0456;
  localparam logic [31:0] COUNT_SET = 32'h0000_1234;
  localparam logic [31:0] COUNT_LATE = 32'h0000_5555;

  localparam logic [1:0] OKAY = 2'b00;

  // ERR_STATUS bits
  localparam logic [2:0] ERR_ACK_ID = 3'b001;
  localparam logic [2:0] ERR_ACK_STATE = 3'b010;
  localparam logic [2:0] ERR_CREDIT = 3'b100;

  // position of a cycle in its AXI4-Lite cycle
  localparam int FIRST = 0;
  localparam int SECOND = 1;

  // half of a core cycle in which rst_n changes
  localparam int FIRST_HALF = 0;
  localparam int SECOND_HALF = 1;

  // a request raised as axi_rst_n rises, in place of an offset from a
  localparam int AT_RISE = 100;

  // accesses of the core reset cases
  localparam int READ_COUNT = 0;
  localparam int WRITE_COUNT = 1;
  localparam int WRITE_TIMEOUT = 2;

  // AXI4-Lite handshakes
  localparam int AW_HANDSHAKE = 0;
  localparam int W_HANDSHAKE = 1;
  localparam int B_HANDSHAKE = 2;
  localparam int AR_HANDSHAKE = 3;
  localparam int R_HANDSHAKE = 4;

  // L1 model
  localparam int CREDIT_DELAY = 2;
  localparam int ACK_DELAY = 4;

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
  string       test_name = "core_entry";
  real         period_ns = 1.06667;
  longint      cycle = 0;
  int          entries = 56;
  int          bench_errors = 0;
  int          error_cap = 12;
  int          cases_run = 0;
  bit          checks_on = 0;
  bit          verbose = 0;
  logic [63:0] rng = 64'h2545_F491_4F6C_DD1D;
  int          line_serial = 0;
  logic [7:0]  next_tag = '0;
  int          axi_parity = 1;
  int          read_latency = 0;
  int          write_latency = 0;

  // the case being run, for the messages
  string  case_label = "start";
  longint case_r = -1;
  longint case_a_end = -1;

  function automatic void note(string message);
    if (verbose) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endfunction

  // exactly one BENCH line a run
  bit ended = 0;

  function automatic void end_run(string verdict);
    if (!ended) begin
      ended = 1;
      $display("%s", verdict);
      $finish;
    end
  endfunction

  // A failing run stops below the simulator's error limit, so that it still
  // ends on its BENCH line, also when one check reports many cycles at once.
  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors > error_cap) begin
      return;
    end
    $error("%s: %s", case_label, message);
    if (bench_errors == error_cap) begin
      end_run($sformatf("BENCH FAIL %0d errors, run stopped", bench_errors));
    end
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

  function automatic logic [1023:0] byte_bits(logic [127:0] mask);
    logic [1023:0] bits;
    for (int k = 0; k < 128; k++) begin
      bits[8*k +: 8] = {8{mask[k]}};
    end
    return bits;
  endfunction

  function automatic logic [127:0] random_mask();
    int first;
    if (below(2) == 0) begin
      return '1;
    end
    first = below(120);
    return byte_range(first, first + below(128 - first));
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

  // samples at each closing edge
  typedef struct packed {
    bit rst_n;
    bit axi_rst_n;
    bit axi_clk_en;
    bit st_valid;
    bit st_ready;
    bit lk_valid;
    bit fw_valid;
    bit dr_valid;
    bit dr_credit;
    bit ack_valid;
    bit awvalid;
    bit awready;
    bit wvalid;
    bit wready;
    bit bvalid;
    bit bready;
    bit arvalid;
    bit arready;
    bit rvalid;
    bit rready;
  } sample_t;

  typedef struct {
    longint        at;
    logic [40:0]   addr;
    logic [4:0]    wave;
    logic [1:0]    scope;
    logic [127:0]  mask;
    logic [1023:0] data;
    logic [5:0]    id;
  } line_t;

  typedef struct {
    logic [47:0]  addr;
    logic [127:0] mask;
    logic [4:0]   wave;
    logic [7:0]   tag;
  } lookup_t;

  typedef struct {
    longint        at;
    logic [7:0]    tag;
    logic          hit;
    logic          partial;
    logic [127:0]  mask;
    logic [1023:0] data;
  } answer_t;

  typedef struct {
    logic [5:0] id;
    logic [1:0] scope;
    longint     due;
  } ack_t;

  typedef struct {
    longint      at;
    int          kind;
    logic [31:0] data;
    logic [1:0]  resp;
  } axi_event_t;

  sample_t    trace[$];
  line_t      accepted[$];
  line_t      drained[$];
  answer_t    answers[$];
  axi_event_t axi_events[$];

  // lines since the last core reset
  int epoch_accepted = 0;
  int epoch_drained = 0;

  // L1 model: a credit and a final acknowledgment for every line sent
  longint owed_credits[$];
  ack_t   owed_acks[$];
  bit     l1_credits = 1;
  bit     l1_acks = 1;

  // core inputs by cycle
  line_t   store_plan[longint];
  lookup_t lookup_plan[longint];
  bit      credit_plan[longint];
  ack_t    ack_plan[longint];
  longint  stream_from = NEVER;
  longint  stream_until = NEVER;
  logic [4:0] stream_wave = 5'd1;

  // inputs of the first ready cycle after a core reset
  line_t   first_store[int];
  lookup_t first_lookup[int];
  bit      first_credit[int];
  ack_t    first_ack[int];
  bit      first_ready_armed = 0;
  longint  first_ready_from = 0;
  longint  first_ready = -1;

  // AXI4-Lite master, one write and one read at a time
  typedef struct {
    bit          active;
    longint      raise;
    logic [11:0] addr;
    logic [31:0] data;
    longint      aw_at;
    longint      w_at;
  } write_slot_t;

  typedef struct {
    bit          active;
    longint      raise;
    logic [11:0] addr;
    longint      ar_at;
  } read_slot_t;

  write_slot_t write_slot = '{active: 1'b0, raise: 0, addr: '0, data: '0, aw_at: -1, w_at: -1};
  read_slot_t  read_slot = '{active: 1'b0, raise: 0, addr: '0, ar_at: -1};
  bit          bready_plan[longint];
  bit          rready_plan[longint];

  // Request streams: a write of STORE_COUNT and a read, each offered again in
  // the cycle after its handshake. The writes stop after the first one taken
  // past write_stream_last.
  longint      write_stream_from = NEVER;
  longint      read_stream_from = NEVER;
  longint      request_stream_until = NEVER;
  longint      write_stream_last = NEVER;
  logic [11:0] read_stream_addr = '0;
  logic [31:0] stream_value = 32'h5100_0000;

  // cycles and AXI4-Lite edges
  function automatic bit is_axi_edge(longint n);
    return int'(n % 2) == axi_parity;
  endfunction

  function automatic longint edge_of(longint n);
    return is_axi_edge(n) ? n : n + 1;
  endfunction

  // next cycle in a given position
  function automatic longint place_at(longint from, int position);
    longint n;
    n = from;
    while (is_axi_edge(n) != (position == SECOND)) begin
      n++;
    end
    return n;
  endfunction

  // first core cycle of an AXI4-Lite cycle, at least two cycles ahead
  function automatic longint next_raise();
    longint n;
    n = cycle + 2;
    while (!is_axi_edge(n - 1)) begin
      n++;
    end
    return n;
  endfunction

  function automatic string signed_text(string base, longint offset);
    if (offset == 0) begin
      return base;
    end
    return offset > 0 ? $sformatf("%s+%0d", base, offset) : $sformatf("%s-%0d", base, -offset);
  endfunction

  // A string literal in a conditional operator is padded to the longer one.
  function automatic string pick_text(bit condition, string yes, string no);
    if (condition) begin
      return yes;
    end
    return no;
  endfunction

  function automatic string position_name(int position);
    return pick_text(position == SECOND, "second", "first");
  endfunction

  function automatic string half_name(int half);
    return pick_text(half == SECOND_HALF, "second", "first");
  endfunction

  // cycle text for the messages
  function automatic string where(longint n);
    string text;
    text = "";
    if (case_r >= 0) begin
      text = {signed_text("r", n - case_r), ", "};
    end
    if (case_a_end >= 0) begin
      text = {text, "AXI cycle ", signed_text("a", (edge_of(n) - case_a_end) / 2), ", "};
    end
    return $sformatf("cycle %0d (%s%s core cycle, axi_clk_en %0d)", n, text, position_name(is_axi_edge(n) ? SECOND : FIRST),
                     is_axi_edge(n));
  endfunction

  // sample, record, and run the L1 model
  always @(posedge clk) begin : monitor
    longint  now;
    sample_t sample;
    line_t   line;
    answer_t answer;

    now = cycle + 1;
    cycle <= now;

    sample.rst_n = rst_n;
    sample.axi_rst_n = axi_rst_n;
    sample.axi_clk_en = axi_clk_en;
    sample.st_valid = st_valid;
    sample.st_ready = st_ready;
    sample.lk_valid = lk_valid;
    sample.fw_valid = fw_valid;
    sample.dr_valid = dr_valid;
    sample.dr_credit = dr_credit;
    sample.ack_valid = ack_valid;
    sample.awvalid = s_axi_awvalid;
    sample.awready = s_axi_awready;
    sample.wvalid = s_axi_wvalid;
    sample.wready = s_axi_wready;
    sample.bvalid = s_axi_bvalid;
    sample.bready = s_axi_bready;
    sample.arvalid = s_axi_arvalid;
    sample.arready = s_axi_arready;
    sample.rvalid = s_axi_rvalid;
    sample.rready = s_axi_rready;
    trace.push_back(sample);

    if (st_valid && st_ready) begin
      line.at = now;
      line.addr = st_addr;
      line.wave = st_wave;
      line.scope = st_scope;
      line.mask = st_mask;
      line.data = st_data;
      line.id = '0;
      accepted.push_back(line);
    end
    if (fw_valid) begin
      answer.at = now;
      answer.tag = fw_tag;
      answer.hit = fw_hit;
      answer.partial = fw_partial;
      answer.mask = fw_mask;
      answer.data = fw_data;
      answers.push_back(answer);
    end
    if (dr_valid) begin
      line.at = now;
      line.addr = dr_addr;
      line.wave = dr_wave;
      line.scope = dr_scope;
      line.mask = dr_mask;
      line.data = dr_data;
      line.id = dr_id;
      drained.push_back(line);
      owed_credits.push_back(now + CREDIT_DELAY);
      owed_acks.push_back('{id: dr_id, scope: 2'd3, due: now + ACK_DELAY});
    end

    // the L1 receiver is reset with the block
    if (!rst_n && !test_mode) begin
      owed_credits.delete();
      owed_acks.delete();
    end

    if (axi_clk_en) begin
      if (s_axi_awvalid && s_axi_awready) begin
        axi_events.push_back('{at: now, kind: AW_HANDSHAKE, data: 32'(s_axi_awaddr), resp: 2'b00});
        write_slot.aw_at = now;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        axi_events.push_back('{at: now, kind: W_HANDSHAKE, data: s_axi_wdata, resp: 2'b00});
        write_slot.w_at = now;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        axi_events.push_back('{at: now, kind: B_HANDSHAKE, data: '0, resp: s_axi_bresp});
      end
      if (s_axi_arvalid && s_axi_arready) begin
        axi_events.push_back('{at: now, kind: AR_HANDSHAKE, data: 32'(s_axi_araddr), resp: 2'b00});
        read_slot.ar_at = now;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        axi_events.push_back('{at: now, kind: R_HANDSHAKE, data: s_axi_rdata, resp: s_axi_rresp});
      end
    end
  end

  // Inputs other than rst_n change at the falling edge, half a cycle from
  // any sampling edge.
  always @(negedge clk) begin : driver
    longint  n;
    line_t   line;
    lookup_t lookup;

    n = cycle + 1;

    // first cycle with st_ready high after a core reset
    if (first_ready_armed && n >= first_ready_from && rst_n && st_ready) begin
      first_ready_armed = 0;
      first_ready = n;
      epoch_accepted = accepted.size();
      epoch_drained = drained.size();
      foreach (first_store[k]) store_plan[n + k] = first_store[k];
      foreach (first_lookup[k]) lookup_plan[n + k] = first_lookup[k];
      foreach (first_credit[k]) credit_plan[n + k] = 1'b1;
      foreach (first_ack[k]) ack_plan[n + k] = first_ack[k];
      first_store.delete();
      first_lookup.delete();
      first_credit.delete();
      first_ack.delete();
    end

    // store
    st_valid = 1'b0;
    if (store_plan.exists(n)) begin
      line = store_plan[n];
      st_valid = 1'b1;
    end else if (n >= stream_from && n < stream_until) begin
      line.addr = fresh_addr();
      line.wave = stream_wave;
      line.scope = 2'(below(4));
      line.mask = random_mask();
      line.data = random_line();
      st_valid = 1'b1;
    end
    if (st_valid) begin
      st_addr = line.addr;
      st_wave = line.wave;
      st_scope = line.scope;
      st_release = 1'b0;
      st_mask = line.mask;
      st_data = line.data;
    end

    // lookup
    lk_valid = lookup_plan.exists(n);
    if (lk_valid) begin
      lookup = lookup_plan[n];
      lk_addr = lookup.addr;
      lk_mask = lookup.mask;
      lk_wave = lookup.wave;
      lk_tag = lookup.tag;
    end

    // credit and acknowledgment, planned ones first
    dr_credit = 1'b0;
    if (credit_plan.exists(n)) begin
      dr_credit = 1'b1;
    end else if (l1_credits && owed_credits.size() > 0 && owed_credits[0] <= n) begin
      dr_credit = 1'b1;
      void'(owed_credits.pop_front());
    end
    ack_valid = 1'b0;
    if (ack_plan.exists(n)) begin
      ack_valid = 1'b1;
      ack_id = ack_plan[n].id;
      ack_scope = ack_plan[n].scope;
    end else if (l1_acks && owed_acks.size() > 0 && owed_acks[0].due <= n) begin
      ack_valid = 1'b1;
      ack_id = owed_acks[0].id;
      ack_scope = owed_acks[0].scope;
      void'(owed_acks.pop_front());
    end

    // AXI4-Lite requests are held until their handshake
    if (write_slot.active && write_slot.aw_at >= 0 && write_slot.w_at >= 0) begin
      write_slot.active = 0;
    end
    if (read_slot.active && read_slot.ar_at >= 0) begin
      read_slot.active = 0;
    end

    // request streams
    if (n >= write_stream_from && n < request_stream_until && !write_slot.active && write_slot.aw_at <= write_stream_last) begin
      stream_value++;
      write_slot = '{active: 1'b1, raise: n, addr: REG_STORE_COUNT, data: stream_value, aw_at: -1, w_at: -1};
    end
    if (n >= read_stream_from && n < request_stream_until && !read_slot.active) begin
      read_slot = '{active: 1'b1, raise: n, addr: read_stream_addr, ar_at: -1};
    end

    s_axi_awvalid = write_slot.active && n >= write_slot.raise && write_slot.aw_at < 0;
    s_axi_wvalid = write_slot.active && n >= write_slot.raise && write_slot.w_at < 0;
    s_axi_awaddr = write_slot.addr;
    s_axi_wdata = write_slot.data;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = read_slot.active && n >= read_slot.raise && read_slot.ar_at < 0;
    s_axi_araddr = read_slot.addr;
    if (bready_plan.exists(n)) begin
      s_axi_bready = bready_plan[n];
    end
    if (rready_plan.exists(n)) begin
      s_axi_rready = rready_plan[n];
    end
  end

  // rst_n changes a quarter period away from both edges, not at the falling
  // edge like the other pins, because the readies' synchronizer samples it
  // there and a change at that edge may be taken either way. A change in the
  // first half of cycle n is timed from the falling edge inside n-1, one in
  // the second half from the falling edge inside n.
  typedef struct {
    bit level;
    int half;
  } pin_change_t;

  pin_change_t rst_n_plan[longint];

  initial begin : rst_n_driver
    longint n;
    forever begin
      @(negedge clk);
      n = cycle + 1;
      if (rst_n_plan.exists(n) && rst_n_plan[n].half == SECOND_HALF) begin
        #(period_ns * 0.25);
        rst_n = rst_n_plan[n].level;
        rst_n_plan.delete(n);
        #(period_ns * 0.5);
      end else begin
        #(period_ns * 0.75);
      end
      if (rst_n_plan.exists(n + 1) && rst_n_plan[n + 1].half == FIRST_HALF) begin
        rst_n = rst_n_plan[n + 1].level;
        rst_n_plan.delete(n + 1);
      end
    end
  end

  // The AXI4-Lite outputs just before and just after every core edge that
  // is not an AXI edge must be the same.
  initial begin : axi_output_watch
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    bit          on_axi_edge;
    longint      edge_cycle;
    string       changed;
    forever begin
      @(negedge clk);
      #(period_ns * 0.45);
      awready = s_axi_awready;
      wready = s_axi_wready;
      bvalid = s_axi_bvalid;
      bresp = s_axi_bresp;
      arready = s_axi_arready;
      rvalid = s_axi_rvalid;
      rdata = s_axi_rdata;
      rresp = s_axi_rresp;
      on_axi_edge = axi_clk_en;
      edge_cycle = cycle + 1;
      @(posedge clk);
      #(period_ns * 0.05);
      if (checks_on && !on_axi_edge) begin
        changed = "";
        if (s_axi_awready !== awready) changed = {changed, " s_axi_awready"};
        if (s_axi_wready !== wready) changed = {changed, " s_axi_wready"};
        if (s_axi_bvalid !== bvalid) changed = {changed, " s_axi_bvalid"};
        if (s_axi_bresp !== bresp) changed = {changed, " s_axi_bresp"};
        if (s_axi_arready !== arready) changed = {changed, " s_axi_arready"};
        if (s_axi_rvalid !== rvalid) changed = {changed, " s_axi_rvalid"};
        if (s_axi_rdata !== rdata) changed = {changed, " s_axi_rdata"};
        if (s_axi_rresp !== rresp) changed = {changed, " s_axi_rresp"};
        if (changed != "") begin
          fail($sformatf("%s changed at the core edge ending %s, which is not an AXI edge", changed.substr(1, changed.len() - 1),
                         where(edge_cycle)));
        end
      end
    end
  end

  function automatic sample_t sample_of(longint n);
    int index;
    index = int'(n);
    return trace[index];
  endfunction

  // outputs that the reset rules hold low
  typedef enum int {ST_READY, FW_VALID, DR_VALID, AWREADY, WREADY, BVALID, ARREADY, RVALID} watched_t;

  function automatic bit watched(sample_t sample, watched_t signal);
    case (signal)
      ST_READY: return sample.st_ready;
      FW_VALID: return sample.fw_valid;
      DR_VALID: return sample.dr_valid;
      AWREADY: return sample.awready;
      WREADY: return sample.wready;
      BVALID: return sample.bvalid;
      ARREADY: return sample.arready;
      default: return sample.rvalid;
    endcase
  endfunction

  // the input that completes a handshake with it
  function automatic bit partner(sample_t sample, watched_t signal);
    case (signal)
      ST_READY: return sample.st_valid;
      AWREADY: return sample.awvalid;
      WREADY: return sample.wvalid;
      BVALID: return sample.bready;
      ARREADY: return sample.arvalid;
      RVALID: return sample.rready;
      default: return 1'b0;
    endcase
  endfunction

  function automatic string watched_name(watched_t signal);
    case (signal)
      ST_READY: return "st_ready";
      FW_VALID: return "fw_valid";
      DR_VALID: return "dr_valid";
      AWREADY: return "s_axi_awready";
      WREADY: return "s_axi_wready";
      BVALID: return "s_axi_bvalid";
      ARREADY: return "s_axi_arready";
      default: return "s_axi_rvalid";
    endcase
  endfunction

  // The first cycle in [first, last] with the output high fails, with the
  // handshake that it made, if any.
  function automatic void expect_low(watched_t signal, longint first, longint last, string rule);
    longint closing;
    string  made;
    for (longint n = first; n <= last; n++) begin
      if (n >= trace.size()) begin
        fail($sformatf("bench: cycle %0d checked before it was sampled", n));
        return;
      end
      if (watched(sample_of(n), signal)) begin
        made = "";
        if (signal == ST_READY) begin
          if (partner(sample_of(n), signal)) begin
            made = ", and a store was accepted in it";
          end
        end else if (signal != FW_VALID && signal != DR_VALID) begin
          closing = edge_of(n);
          if (closing < trace.size() && watched(sample_of(closing), signal) && partner(sample_of(closing), signal)) begin
            made = $sformatf(", and a handshake completed at the AXI edge ending cycle %0d", closing);
          end
        end
        fail($sformatf("%s high in %s%s; %s", watched_name(signal), where(n), made, rule));
        return;
      end
    end
  endfunction

  function automatic void expect_high(watched_t signal, longint first, longint last, string rule);
    for (longint n = first; n <= last; n++) begin
      if (n >= trace.size()) begin
        fail($sformatf("bench: cycle %0d checked before it was sampled", n));
        return;
      end
      if (!watched(sample_of(n), signal)) begin
        fail($sformatf("%s low in %s; %s", watched_name(signal), where(n), rule));
        return;
      end
    end
  endfunction

  // every ready and valid output of the AXI4-Lite slave
  function automatic void expect_axi_quiet(longint first, longint last);
    expect_low(AWREADY, first, last, "the readies are low from AXI cycle a+2 until the reset ends");
    expect_low(WREADY, first, last, "the readies are low from AXI cycle a+2 until the reset ends");
    expect_low(ARREADY, first, last, "the readies are low from AXI cycle a+2 until the reset ends");
    expect_low(BVALID, first, last, "the valids are low from AXI cycle a+2 until the reset ends");
    expect_low(RVALID, first, last, "the valids are low from AXI cycle a+2 until the reset ends");
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // to the falling edge inside cycle n
  task automatic wait_cycle(longint n);
    if (cycle + 1 > n) begin
      fail($sformatf("bench: cycle %0d planned after it had passed", n));
      return;
    end
    while (cycle + 1 < n) begin
      @(negedge clk);
    end
  endtask

  function automatic void l1_on(bit on);
    l1_credits = on;
    l1_acks = on;
  endfunction

  // AXI4-Lite master
  function automatic void start_write(logic [11:0] addr, logic [31:0] data, longint raise);
    if (write_slot.active && (write_slot.aw_at < 0 || write_slot.w_at < 0)) begin
      fail($sformatf("bench: write to %h started while another is open", addr));
    end
    write_slot.active = 1;
    write_slot.raise = raise;
    write_slot.addr = addr;
    write_slot.data = data;
    write_slot.aw_at = -1;
    write_slot.w_at = -1;
  endfunction

  function automatic void start_read(logic [11:0] addr, longint raise);
    if (read_slot.active && read_slot.ar_at < 0) begin
      fail($sformatf("bench: read of %h started while another is open", addr));
    end
    read_slot.active = 1;
    read_slot.raise = raise;
    read_slot.addr = addr;
    read_slot.ar_at = -1;
  endfunction

  // The edge of the address handshake, or -1 with the request withdrawn.
  // AW and W go together, as the slave raises both readies at one edge.
  task automatic wait_write(longint deadline, output longint taken);
    while ((write_slot.aw_at < 0 || write_slot.w_at < 0) && cycle < deadline) begin
      @(negedge clk);
    end
    taken = write_slot.aw_at;
    if (write_slot.aw_at != write_slot.w_at) begin
      fail($sformatf("write to %h took AW at the edge ending cycle %0d and W at the edge ending cycle %0d",
                     write_slot.addr, write_slot.aw_at, write_slot.w_at));
    end
    if (write_slot.aw_at < 0 || write_slot.w_at < 0) begin
      write_slot.active = 0;
      taken = -1;
    end
  endtask

  task automatic wait_read(longint deadline, output longint taken);
    while (read_slot.ar_at < 0 && cycle < deadline) begin
      @(negedge clk);
    end
    taken = read_slot.ar_at;
    if (taken < 0) begin
      read_slot.active = 0;
    end
  endtask

  task automatic wait_response(int kind, longint after, longint deadline, output axi_event_t found);
    found.at = -1;
    forever begin
      foreach (axi_events[k]) begin
        if (axi_events[k].kind == kind && axi_events[k].at > after) begin
          found = axi_events[k];
          return;
        end
      end
      if (cycle >= deadline) begin
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    longint     taken;
    axi_event_t response;
    start_write(addr, data, next_raise());
    wait_write(cycle + 200, taken);
    if (taken < 0) begin
      fail($sformatf("write of %h to %h not accepted", data, addr));
      return;
    end
    wait_response(B_HANDSHAKE, taken, cycle + 200, response);
    if (response.at < 0) begin
      fail($sformatf("no response to the write of %h to %h", data, addr));
    end else if (response.resp !== OKAY) begin
      fail($sformatf("write of %h to %h answered %b", data, addr, response.resp));
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    longint     taken;
    axi_event_t response;
    data = 'x;
    start_read(addr, next_raise());
    wait_read(cycle + 200, taken);
    if (taken < 0) begin
      fail($sformatf("read of %h not accepted", addr));
      return;
    end
    wait_response(R_HANDSHAKE, taken, cycle + 200, response);
    if (response.at < 0) begin
      fail($sformatf("no response to the read of %h", addr));
    end else if (response.resp !== OKAY) begin
      fail($sformatf("read of %h answered %b", addr, response.resp));
    end else begin
      data = response.data;
    end
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s read %h, expected %h", name, data, expected));
    end
  endtask

  task automatic expect_occupancy(int held, int pending, int credits, string name);
    logic [31:0] data;
    logic [31:0] expected;
    reg_read(REG_OCCUPANCY, data);
    expected = {11'b0, 5'(credits), 1'b0, 7'(pending), 1'b0, 7'(held)};
    if (data !== expected) begin
      fail($sformatf("%s: OCCUPANCY read %h (%0d held, %0d pending, %0d credits), expected %0d held, %0d pending, %0d credits",
                     name, data, data[6:0], data[14:8], data[20:16], held, pending, credits));
    end
  endtask

  task automatic set_ready(bit b_ready, bit r_ready);
    s_axi_bready = b_ready;
    s_axi_rready = r_ready;
  endtask

  // Stores off, the L1 on, every line since the last core reset sent and
  // acknowledged, and every credit back.
  task automatic settle();
    int waited;
    stream_from = NEVER;
    l1_on(1);
    set_ready(1, 1);
    waited = 0;
    while (!(accepted.size() - epoch_accepted == drained.size() - epoch_drained && owed_credits.size() == 0
             && owed_acks.size() == 0 && !st_valid && !dr_credit && !ack_valid)) begin
      @(negedge clk);
      waited++;
      if (waited > 1500) begin
        fail($sformatf("%0d lines accepted and %0d sent since the last core reset after 1500 cycles",
                       accepted.size() - epoch_accepted, drained.size() - epoch_drained));
        break;
      end
    end
    cycles(6);
  endtask

  // rst_n falls in the given half of cycle r and rises in the given half of
  // cycle r+length, so r is the first cycle that samples it low and r+length
  // the first that samples it high. Returns from the falling edge inside
  // r+length+1. With wait_ready, f is the first cycle with st_ready high
  // after that.
  task automatic core_reset(longint r, int length, int fall_half, int rise_half, bit wait_ready, output longint f);
    f = -1;
    first_ready = -1;
    first_ready_from = r + 3;
    first_ready_armed = wait_ready;
    if (cycle + 1 >= r - 1 + fall_half) begin
      fail($sformatf("bench: rst_n fall in cycle %0d planned after it had passed", r));
    end
    rst_n_plan[r] = '{level: 1'b0, half: fall_half};
    rst_n_plan[r + length] = '{level: 1'b1, half: rise_half};
    wait_cycle(r + length + 1);
    if (rst_n !== 1'b1 || rst_n_plan.num() != 0) begin
      fail($sformatf("bench: rst_n is %b in %s, with %0d changes still planned", rst_n, where(r + length + 1), rst_n_plan.num()));
      rst_n_plan.delete();
      rst_n = 1'b1;
    end
    if (!wait_ready) begin
      return;
    end
    while (first_ready < 0 && cycle < r + length + 16) begin
      @(negedge clk);
    end
    f = first_ready;
    if (f < 0) begin
      first_ready_armed = 0;
      fail($sformatf("st_ready still low in %s, 16 cycles after rst_n rose", where(r + length + 16)));
    end
  endtask

  // a hit on a line, or a miss when hit is 0
  function automatic void expect_answer(longint n, logic [7:0] tag, bit hit, line_t line, logic [127:0] lookup_mask, string what);
    answer_t got;
    int      found;
    bit      wrong;
    found = -1;
    foreach (answers[k]) begin
      if (answers[k].at == n) begin
        found = k;
      end
    end
    if (found < 0) begin
      fail($sformatf("no answer in %s to %s", where(n), what));
      return;
    end
    got = answers[found];
    wrong = got.tag !== tag || got.hit !== hit;
    if (hit) begin
      wrong |= got.mask !== line.mask || got.partial !== |(lookup_mask & ~line.mask)
               || ((got.data ^ line.data) & byte_bits(line.mask)) !== '0;
    end else begin
      wrong |= got.mask !== '0 || got.partial !== 1'b0;
    end
    if (wrong) begin
      fail($sformatf("answer in %s to %s: tag %h hit %0d partial %0d mask %h, expected tag %h %s", where(n), what,
                     got.tag, got.hit, got.partial, got.mask, tag,
                     pick_text(hit, $sformatf("hit partial %0d mask %h", |(lookup_mask & ~line.mask), line.mask), "miss")));
    end
  endfunction

  // answers that no lookup may get
  function automatic void expect_no_other_answer(longint first, longint last, longint allowed[$]);
    bit listed;
    foreach (answers[k]) begin
      if (answers[k].at >= first && answers[k].at <= last) begin
        listed = 0;
        foreach (allowed[j]) begin
          if (allowed[j] == answers[k].at) begin
            listed = 1;
          end
        end
        if (!listed) begin
          fail($sformatf("fw_valid high in %s with tag %h, an answer to a lookup of cycle %0d that must get none",
                         where(answers[k].at), answers[k].tag, answers[k].at - 4));
          return;
        end
      end
    end
  endfunction

  // lines sent in order of acceptance
  function automatic void expect_lines_sent(int accept_mark, int drain_mark, int count, string name);
    line_t expected;
    line_t got;
    if (drained.size() - drain_mark != count) begin
      fail($sformatf("%s: %0d lines sent, expected %0d", name, drained.size() - drain_mark, count));
      return;
    end
    for (int k = 0; k < count; k++) begin
      expected = accepted[accept_mark + k];
      got = drained[drain_mark + k];
      if (got.addr !== expected.addr || got.wave !== expected.wave || got.scope !== expected.scope || got.mask !== expected.mask
          || ((got.data ^ expected.data) & byte_bits(expected.mask)) !== '0) begin
        fail($sformatf("%s: line sent in cycle %0d as address %h wave %0d scope %0d mask %h, expected the line accepted in cycle %0d, address %h wave %0d scope %0d mask %h",
                       name, got.at, got.addr, got.wave, got.scope, got.mask, expected.at, expected.addr, expected.wave,
                       expected.scope, expected.mask));
        return;
      end
    end
  endfunction

  function automatic lookup_t lookup_of(line_t line, logic [127:0] mask);
    lookup_t lookup;
    lookup.addr = {line.addr, 7'(random32())};
    lookup.mask = mask;
    lookup.wave = line.wave;
    lookup.tag = next_tag;
    next_tag = next_tag + 1;
    return lookup;
  endfunction

  function automatic line_t make_line(logic [4:0] wave, logic [127:0] mask);
    line_t line;
    line.at = -1;
    line.addr = fresh_addr();
    line.wave = wave;
    line.scope = 2'(below(4));
    line.mask = mask;
    line.data = random_line();
    line.id = '0;
    return line;
  endfunction

  // both resets, then the pool size and the slave's handshake latencies
  task automatic start_run();
    logic [31:0] id;
    longint      taken;
    longint      raise;
    axi_event_t  response;
    sample_t     sample;
    first_ready_from = 0;
    first_ready_armed = 1;
    rst_n_plan[12] = '{level: 1'b1, half: FIRST_HALF};
    cycles(12);
    axi_rst_n = 1'b1;
    while (first_ready < 0 && cycle < 60) begin
      @(negedge clk);
    end
    if (first_ready < 0) begin
      fail("st_ready low 40 cycles after both resets");
    end
    sample = sample_of(cycle);
    axi_parity = sample.axi_clk_en ? int'(cycle % 2) : int'((cycle + 1) % 2);
    cycles(4);
    checks_on = 1;

    reg_read(REG_ID, id);
    if (id[31:16] !== 16'h5153 || int'(id[15:8]) < 40 || int'(id[15:8]) > 56) begin
      fail($sformatf("ID reads %h", id));
    end else begin
      entries = int'(id[15:8]);
    end

    // one read and one write from idle, to place handshakes at planned edges
    raise = next_raise();
    start_read(REG_TIMEOUT, raise);
    wait_read(cycle + 100, taken);
    read_latency = int'(taken - raise - 1) / 2;
    wait_response(R_HANDSHAKE, taken, cycle + 100, response);
    if (taken < 0 || response.at < 0 || response.data !== TIMEOUT_RESET) begin
      fail($sformatf("TIMEOUT read %h at reset (handshake in cycle %0d)", response.data, taken));
    end
    raise = next_raise();
    start_write(REG_TIMEOUT, TIMEOUT_RESET, raise);
    wait_write(cycle + 100, taken);
    write_latency = int'(taken - raise - 1) / 2;
    wait_response(B_HANDSHAKE, taken, cycle + 100, response);
    if (taken < 0 || response.at < 0) begin
      fail("write of TIMEOUT not answered at reset");
    end
    $display("ENTRIES %0d; AXI4-Lite handshakes %0d edges (read) and %0d edges (write) after the valid is first sampled",
             entries, read_latency, write_latency);
  endtask

  task automatic finish_run();
    case_label = "end of run";
    case_r = -1;
    case_a_end = -1;
    settle();
    expect_reg(REG_ERR_STATUS, 32'h0, "ERR_STATUS at the end");
    expect_occupancy(0, 0, CREDITS, "at the end");
    $display("summary: test %s, %0d cases, %0d cycles", test_name, cases_run, cycle);
    end_run(pick_text(bench_errors == 0, "BENCH PASS", $sformatf("BENCH FAIL %0d errors", bench_errors)));
  endtask

  // Core reset entry. A store is offered in every cycle from r-12, lookups
  // of a held line in r-3 to r+4, and one credit and one acknowledgment with
  // an id above the pool in cycle r+offset. After the reset the stream goes
  // on for 20 cycles with no credit returned. rst_n falls and rises in the
  // first half of its cycle for an even offset and in the second for an odd.
  task automatic core_entry_case(int position, int offset);
    line_t       held;
    lookup_t     lookup;
    logic [7:0]  tags[8];
    longint      r;
    longint      c;
    longint      f;
    longint      last;
    longint      allowed[$];
    int          taken;
    int          sent;
    int          half;
    half = (offset + 4) % 2 == 0 ? FIRST_HALF : SECOND_HALF;
    case_r = -1;
    case_a_end = -1;
    case_label = $sformatf("core_entry, r+2 in the %s core cycle of an AXI cycle, rst_n changing in the %s half of cycles r and c, credit and acknowledgment in cycle %s",
                           position_name(position), half_name(half), signed_text("r", offset));
    settle();
    l1_on(0);
    cases_run++;

    r = place_at(cycle + 48, position);
    c = r + 10;
    held = make_line(5'd5, byte_range(0, 63));
    store_plan[r - 30] = held;
    stream_wave = 5'd1;
    stream_from = r - 12;
    stream_until = NEVER;
    for (int k = -3; k <= 4; k++) begin
      lookup = lookup_of(held, held.mask);
      lookup_plan[r + k] = lookup;
      tags[k + 3] = lookup.tag;
    end
    credit_plan[r + offset] = 1'b1;
    ack_plan[r + offset] = '{id: 6'd63, scope: 2'd3, due: 0};
    case_r = r;

    core_reset(r, 10, half, half, 1, f);
    if (f < 0) begin
      return;
    end
    stream_until = f + 20;
    last = f + 70;
    wait_cycle(last + 1);

    expect_low(ST_READY, r + 2, f - 1, "st_ready is low from cycle r+2 until the reset ends");
    if (f < c + 2 || f > c + 8) begin
      fail($sformatf("first cycle with st_ready high after the reset is %s, c+%0d where c is the first cycle that samples rst_n high",
                     where(f), f - c));
    end
    expect_answer(r + 1, tags[0], 1, held, held.mask, "the lookup of cycle r-3");
    expect_answer(r + 2, tags[1], 1, held, held.mask, "the lookup of cycle r-2");
    allowed.delete();
    expect_no_other_answer(r + 3, last, allowed);
    expect_low(DR_VALID, r + 3, f - 1, "dr_valid is low from cycle r+3");

    // pool and credits after the reset
    taken = accepted.size() - epoch_accepted;
    sent = taken < CREDITS ? taken : CREDITS;
    if (taken < 16) begin
      fail($sformatf("only %0d stores accepted in the 20 cycles from the first cycle with st_ready high", taken));
    end
    expect_lines_sent(epoch_accepted, epoch_drained, sent, "lines sent after the reset with no credit returned");
    expect_occupancy(taken, taken - sent, CREDITS - sent, "after the reset");
    expect_reg(REG_ERR_STATUS, 32'h0, "ERR_STATUS after the reset");
    expect_reg(REG_STORE_COUNT, 32'(taken), "STORE_COUNT after the reset");
    expect_reg(REG_DRAIN_COUNT, 32'(sent), "DRAIN_COUNT after the reset");
    expect_reg(REG_LOOKUP_COUNT, 32'h0, "LOOKUP_COUNT after the reset");
    expect_reg(REG_HIT_COUNT, 32'h0, "HIT_COUNT after the reset");

    settle();
    expect_lines_sent(epoch_accepted, epoch_drained, taken, "lines sent after the reset");
    expect_occupancy(0, 0, CREDITS, "after the reset, every line acknowledged");
    note($sformatf("%s: first st_ready at c+%0d", case_label, f - c));
  endtask

  task automatic run_core_entry();
    for (int position = FIRST; position <= SECOND; position++) begin
      for (int offset = -3; offset <= 4; offset++) begin
        core_entry_case(position, offset);
      end
    end
  endtask

  // Core reset exit, with the pool full so that st_ready is low at r+2 in
  // every revision. With taken 0, lookups, credits and acknowledgments with
  // an id above the pool are made in every cycle of the internal reset
  // (r+2 to c+1) and must be ignored; in the first cycle with st_ready high
  // an acknowledgment names an entry that is not drained. With taken 1,
  // a credit and an id above the pool come in that first cycle alone.
  // rst_n changes in the first half of its cycle with taken 0 and in the
  // second with taken 1.
  task automatic core_exit_case(int position, bit taken);
    line_t       line;
    lookup_t     miss;
    lookup_t     hit;
    longint      r;
    longint      c;
    longint      f;
    longint      last;
    longint      allowed[$];
    int          mark;
    int          quiet;
    int          waited;
    case_r = -1;
    case_a_end = -1;
    case_label = $sformatf("core_exit, r+2 in the %s core cycle of an AXI cycle, rst_n changing in the %s half of cycles r and c, %s",
                           position_name(position), half_name(taken ? SECOND_HALF : FIRST_HALF),
                           pick_text(taken, "credit and acknowledgment in the first cycle with st_ready high",
                                     "lookups, credits and acknowledgments in every cycle of the internal reset"));
    settle();
    cases_run++;

    // fill the pool: credits come back, acknowledgments are held
    l1_acks = 0;
    mark = accepted.size();
    stream_wave = 5'd2;
    stream_from = cycle + 2;
    stream_until = NEVER;
    quiet = 0;
    waited = 0;
    while (quiet < 8 && waited < 400) begin
      @(negedge clk);
      quiet = st_ready ? 0 : quiet + 1;
      waited++;
    end
    stream_from = NEVER;
    cycles(4);
    if (accepted.size() - mark != entries) begin
      fail($sformatf("the pool took %0d lines with no acknowledgment, ENTRIES is %0d", accepted.size() - mark, entries));
    end
    l1_on(0);

    r = place_at(cycle + 6, position);
    c = r + 10;
    line = make_line(5'd3, byte_range(16, 95));
    miss = lookup_of(line, '1);
    hit = lookup_of(line, line.mask);
    if (!taken) begin
      for (longint n = r + 2; n <= c + 1; n++) begin
        lookup_plan[n] = lookup_of(line, '1);
        credit_plan[n] = 1'b1;
        ack_plan[n] = '{id: 6'd63, scope: 2'd3, due: 0};
      end
      first_ack[0] = '{id: 6'd5, scope: 2'd3, due: 0};
    end else begin
      first_credit[0] = 1'b1;
      first_ack[0] = '{id: 6'd63, scope: 2'd3, due: 0};
    end
    first_store[0] = line;
    first_lookup[0] = miss;
    first_lookup[1] = hit;
    case_r = r;

    core_reset(r, 10, taken ? SECOND_HALF : FIRST_HALF, taken ? SECOND_HALF : FIRST_HALF, 1, f);
    if (f < 0) begin
      return;
    end
    last = f + 30;
    wait_cycle(last + 1);

    expect_low(ST_READY, r + 2, f - 1, "st_ready is low from cycle r+2 until the reset ends");
    if (f < c + 2 || f > c + 8) begin
      fail($sformatf("first cycle with st_ready high after the reset is %s, c+%0d where c is the first cycle that samples rst_n high",
                     where(f), f - c));
    end
    expect_low(DR_VALID, r + 3, f, "dr_valid is low from cycle r+3");
    if (accepted.size() - epoch_accepted != 1 || accepted[epoch_accepted].at != f) begin
      fail($sformatf("%0d stores accepted after the reset, expected the one offered in the first cycle with st_ready high (%s)",
                     accepted.size() - epoch_accepted, where(f)));
    end
    expect_lines_sent(epoch_accepted, epoch_drained, 1, "the store of the first cycle with st_ready high");
    expect_answer(f + 4, miss.tag, 0, line, miss.mask, "the lookup of the first cycle with st_ready high");
    expect_answer(f + 5, hit.tag, 1, line, hit.mask, "the lookup of the cycle after it");
    allowed = '{f + 4, f + 5};
    expect_no_other_answer(r + 3, last, allowed);
    expect_reg(REG_ERR_STATUS, 32'(taken ? ERR_CREDIT | ERR_ACK_ID : ERR_ACK_STATE), "ERR_STATUS after the reset");
    expect_occupancy(1, 0, CREDITS - 1, "after the reset");
    expect_reg(REG_STORE_COUNT, 32'h1, "STORE_COUNT after the reset");
    expect_reg(REG_DRAIN_COUNT, 32'h1, "DRAIN_COUNT after the reset");
    expect_reg(REG_LOOKUP_COUNT, 32'h2, "LOOKUP_COUNT after the reset");
    expect_reg(REG_HIT_COUNT, 32'h1, "HIT_COUNT after the reset");
    expect_reg(REG_PARTIAL_COUNT, 32'h0, "PARTIAL_COUNT after the reset");

    reg_write(REG_ERR_STATUS, 32'h7);
    settle();
    expect_reg(REG_ERR_STATUS, 32'h0, "ERR_STATUS cleared");
    expect_occupancy(0, 0, CREDITS, "after the reset, the line acknowledged");
    note($sformatf("%s: first st_ready at c+%0d", case_label, f - c));
  endtask

  task automatic run_core_exit();
    for (int position = FIRST; position <= SECOND; position++) begin
      core_exit_case(position, 0);
      core_exit_case(position, 1);
    end
  endtask

  // The AXI4-Lite port and the core reset. The readies close at the first
  // AXI edge after the falling edge that first samples rst_n low. With r+2
  // the first core cycle of an AXI cycle the last address is taken at the
  // end of r+1, whichever half of r the pin falls in. With r+2 the second,
  // it is taken at the end of r when the pin falls in the first half of r,
  // and at the end of r+2 when it falls in the second. The next address is
  // taken at the edge that ends the first AXI cycle starting in q+3 or
  // later, q being the first cycle that samples rst_n high.
  function automatic longint last_open_edge(longint r, int fall_half);
    if (!is_axi_edge(r + 2)) begin
      return r + 1;
    end
    return fall_half == FIRST_HALF ? r : r + 2;
  endfunction

  function automatic longint reopen_edge(longint q);
    return edge_of(q + 4);
  endfunction

  function automatic string exit_text(longint n, longint q);
    return $sformatf("cycle %0d (%s)", n, signed_text("q", n - q));
  endfunction

  function automatic string closed_text(longint r, longint q, longint last_allowed);
    return $sformatf("no address is taken after the AXI edge ending cycle %s until the edge ending %s",
                     signed_text("r", last_allowed - r), exit_text(reopen_edge(q), q));
  endfunction

  // readies low in every AXI cycle between those two edges
  function automatic void expect_port_closed(longint r, longint q, longint last_allowed);
    longint first;
    longint last;
    string  rule;
    first = last_allowed + 1;
    last = reopen_edge(q) - 2;
    rule = $sformatf("the readies are low in every AXI cycle that starts between cycle %s and %s", signed_text("r", first - r),
                     exit_text(last - 1, q));
    expect_low(AWREADY, first, last, rule);
    expect_low(WREADY, first, last, rule);
    expect_low(ARREADY, first, last, rule);
  endfunction

  // One access planned at the last AXI edge that the position of r+2 and the
  // half of r in which rst_n falls allow (step 1), the edge before it (step
  // 0) and the one after it (step 2), which must wait for the end of the
  // reset. rst_n rises in the first half of q, where the readies' synchronizer
  // sees it soonest. CTRL.ENABLE is 0, so st_ready stays low and no store is
  // counted.
  task automatic core_axi_case(int position, int fall_half, int access, int step);
    longint      r;
    longint      c;
    longint      f;
    longint      target;
    longint      last_allowed;
    longint      reopen;
    longint      raise;
    longint      taken;
    int          latency;
    axi_event_t  response;
    logic [31:0] expected;
    string       access_text;
    case_r = -1;
    case_a_end = -1;
    case_label = "core_axi, setup";
    settle();
    reg_write(REG_STORE_COUNT, COUNT_SET);
    reg_write(REG_TIMEOUT, TIMEOUT_SET);
    cases_run++;

    r = place_at(cycle + 24, position);
    c = r + 12;
    last_allowed = last_open_edge(r, fall_half);
    reopen = reopen_edge(c);
    target = last_allowed + 2 * (step - 1);
    latency = access == READ_COUNT ? read_latency : write_latency;
    raise = target - 1 - 2 * latency;
    case (access)
      READ_COUNT: access_text = "read of STORE_COUNT";
      WRITE_COUNT: access_text = "write of STORE_COUNT";
      default: access_text = "write of TIMEOUT";
    endcase
    case_label = $sformatf("core_axi, r+2 in the %s core cycle of an AXI cycle, rst_n falling in the %s half of cycle r, %s planned at the AXI edge ending cycle %s",
                           position_name(position), half_name(fall_half), access_text, signed_text("r", target - r));
    case_r = r;
    if (access == READ_COUNT) begin
      start_read(REG_STORE_COUNT, raise);
    end else if (access == WRITE_COUNT) begin
      start_write(REG_STORE_COUNT, COUNT_LATE, raise);
    end else begin
      start_write(REG_TIMEOUT, TIMEOUT_LATE, raise);
    end

    core_reset(r, 12, fall_half, FIRST_HALF, 0, f);
    if (access == READ_COUNT) begin
      wait_read(c + 60, taken);
      if (taken >= 0) begin
        wait_response(R_HANDSHAKE, taken, c + 100, response);
      end
    end else begin
      wait_write(c + 60, taken);
      if (taken >= 0) begin
        wait_response(B_HANDSHAKE, taken, c + 100, response);
      end
    end

    if (taken < 0) begin
      fail($sformatf("the %s was not accepted by %s, 60 cycles after rst_n rose", access_text, where(c + 60)));
      return;
    end
    if (response.at < 0 || response.resp !== OKAY) begin
      fail($sformatf("the %s accepted in %s got %s", access_text, where(taken),
                     pick_text(response.at < 0, "no response", $sformatf("response %b", response.resp))));
    end
    if (taken < target) begin
      fail($sformatf("bench: the %s was accepted in %s, before the planned edge", access_text, where(taken)));
    end
    if (taken > last_allowed && taken < reopen) begin
      fail($sformatf("the %s was accepted at the AXI edge ending %s; %s", access_text, where(taken), closed_text(r, c, last_allowed)));
    end else if (taken != target && step <= 1) begin
      fail($sformatf("the %s planned at the AXI edge ending %s was accepted in %s instead", access_text, where(target),
                     where(taken)));
    end
    while (cycle < reopen) begin
      @(negedge clk);
    end
    expect_port_closed(r, c, last_allowed);
    $display("%s: accepted at the edge ending cycle %s (%s)", case_label, signed_text("r", taken - r), signed_text("q", taken - c));

    // the register before the reset up to the last edge, its reset value after
    if (access == READ_COUNT) begin
      expected = taken <= last_allowed ? COUNT_SET : 32'h0;
      if (response.at >= 0 && response.data !== expected) begin
        fail($sformatf("STORE_COUNT read at the AXI edge ending %s returned %h, expected %h", where(taken), response.data,
                       expected));
      end
    end

    // A write taken after the last edge is one taken after the reset, which
    // must land. One taken by then is cleared with the counter.
    expected = access == WRITE_COUNT && taken > last_allowed ? COUNT_LATE : 32'h0;
    expect_reg(REG_STORE_COUNT, expected, "STORE_COUNT after the core reset");
    expect_reg(REG_TIMEOUT, access == WRITE_TIMEOUT ? TIMEOUT_LATE : TIMEOUT_SET, "TIMEOUT after the core reset");
  endtask

  task automatic run_core_axi();
    case_label = "core_axi, setup";
    reg_write(REG_CTRL, 32'h0);
    cycles(8);
    if (st_ready) begin
      fail("st_ready high with CTRL.ENABLE 0");
    end
    for (int position = SECOND; position >= FIRST; position--) begin
      for (int half = FIRST_HALF; half <= SECOND_HALF; half++) begin
        for (int access = READ_COUNT; access <= WRITE_TIMEOUT; access++) begin
          for (int step = 0; step <= 2; step++) begin
            core_axi_case(position, half, access, step);
          end
        end
      end
    end
    case_label = "core_axi, end";
    case_r = -1;
    reg_write(REG_CTRL, CTRL_RESET);
    expect_reg(REG_CTRL, CTRL_RESET, "CTRL after the core resets");
  endtask

  // The value that a read of STORE_COUNT taken at the given edge returns,
  // from the writes of the same side of the reset taken at earlier edges.
  function automatic logic [31:0] count_at(longint at, longint last_allowed, logic [31:0] prior_value, axi_event_t writes[$]);
    logic [31:0] value;
    value = at <= last_allowed ? prior_value : 32'h0;
    foreach (writes[k]) begin
      if (writes[k].at < at && (at <= last_allowed || writes[k].at > last_allowed)) begin
        value = writes[k].data;
      end
    end
    return value;
  endfunction

  // A write of STORE_COUNT and a read of a core register offered at every
  // AXI edge from 24 cycles before r until after the reset, each write with
  // a value of its own. The writes stop after the first one taken past the
  // last allowed edge. With the slave's latencies each stream takes a
  // request every third AXI edge, so the streams start in six phases: each
  // at each of three edges, with the read on the write's edge or one after.
  // rst_n falls in the given half of r and rises in the first half of q.
  task automatic core_register_case(int position, int fall_half, int length, logic [11:0] read_addr, int phase,
                                    output bit write_at_last, output bit read_at_last);
    longint      r;
    longint      q;
    longint      f;
    longint      start;
    longint      base;
    longint      last_allowed;
    longint      reopen;
    longint      stream_end;
    longint      taken;
    logic [31:0] prior_value;
    logic [31:0] expected;
    axi_event_t  addresses[$];
    axi_event_t  writes[$];
    axi_event_t  write_responses[$];
    axi_event_t  reads[$];
    axi_event_t  read_responses[$];
    int          first_write;
    int          first_read;
    int          last_write;
    int          last_read;
    bit          is_count;
    bit          closed_ok;
    string       read_name;
    write_at_last = 0;
    read_at_last = 0;
    is_count = read_addr == REG_STORE_COUNT;
    read_name = pick_text(is_count, "STORE_COUNT", "ERR_STATUS");
    case_r = -1;
    case_a_end = -1;
    case_label = "core_register, setup";
    settle();
    reg_write(REG_STORE_COUNT, COUNT_SET);

    // a credit above CREDITS sets ERR_STATUS.CREDIT
    if (!is_count) begin
      credit_plan[cycle + 2] = 1'b1;
      cycles(6);
    end
    prior_value = is_count ? COUNT_SET : 32'(ERR_CREDIT);
    cases_run++;

    r = place_at(cycle + 40, position);
    q = r + length;
    last_allowed = last_open_edge(r, fall_half);
    reopen = reopen_edge(q);
    stream_end = reopen + 24;
    case_label = $sformatf("core_register, r+2 in the %s core cycle of an AXI cycle, rst_n falling in the %s half of cycle r and low for %0d cycles, read of %s, phase %0d",
                           position_name(position), half_name(fall_half), length, read_name, phase);
    case_r = r;
    start = cycle;
    base = place_at(r - 24, FIRST);
    read_stream_addr = read_addr;
    write_stream_last = last_allowed;
    request_stream_until = stream_end;
    write_stream_from = base + 2 * (phase % 3);
    read_stream_from = base + 2 * ((phase + phase / 3) % 3);

    core_reset(r, length, fall_half, FIRST_HALF, 0, f);
    wait_cycle(stream_end);
    wait_write(stream_end + 40, taken);
    wait_read(stream_end + 40, taken);
    write_stream_from = NEVER;
    read_stream_from = NEVER;
    request_stream_until = NEVER;
    write_stream_last = NEVER;
    cycles(12);

    foreach (axi_events[k]) begin
      if (axi_events[k].at > start) begin
        case (axi_events[k].kind)
          AW_HANDSHAKE: addresses.push_back(axi_events[k]);
          W_HANDSHAKE: writes.push_back(axi_events[k]);
          B_HANDSHAKE: write_responses.push_back(axi_events[k]);
          AR_HANDSHAKE: reads.push_back(axi_events[k]);
          default: read_responses.push_back(axi_events[k]);
        endcase
      end
    end

    // no address between the last allowed edge and the reopening
    closed_ok = 1;
    foreach (axi_events[k]) begin
      if (closed_ok && axi_events[k].at > last_allowed && axi_events[k].at < reopen
          && (axi_events[k].kind == W_HANDSHAKE || axi_events[k].kind == AR_HANDSHAKE)) begin
        fail($sformatf("%s taken at the AXI edge ending %s; %s",
                       pick_text(axi_events[k].kind == W_HANDSHAKE, $sformatf("the write of %h to STORE_COUNT", axi_events[k].data),
                                 $sformatf("the read of %s", read_name)),
                       where(axi_events[k].at), closed_text(r, q, last_allowed)));
        closed_ok = 0;
      end
    end
    if (closed_ok) begin
      expect_port_closed(r, q, last_allowed);
    end

    // AW and W together, and one OKAY response for each handshake
    if (addresses.size() != writes.size()) begin
      fail($sformatf("%0d write addresses and %0d write data taken", addresses.size(), writes.size()));
    end else begin
      foreach (writes[k]) begin
        if (addresses[k].at != writes[k].at) begin
          fail($sformatf("write address taken in %s and its data in %s", where(addresses[k].at), where(writes[k].at)));
          break;
        end
      end
    end
    foreach (writes[k]) begin
      if (k >= write_responses.size() || write_responses[k].at <= writes[k].at
          || (k + 1 < writes.size() && write_responses[k].at >= writes[k + 1].at)) begin
        fail($sformatf("the write of %h taken at the AXI edge ending %s got no response before the next write",
                       writes[k].data, where(writes[k].at)));
        break;
      end
      if (write_responses[k].resp !== OKAY) begin
        fail($sformatf("the write of %h taken at the AXI edge ending %s got response %b", writes[k].data, where(writes[k].at),
                       write_responses[k].resp));
        break;
      end
    end
    if (write_responses.size() > writes.size()) begin
      fail($sformatf("%0d write responses for %0d writes", write_responses.size(), writes.size()));
    end
    foreach (reads[k]) begin
      if (k >= read_responses.size() || read_responses[k].at <= reads[k].at
          || (k + 1 < reads.size() && read_responses[k].at >= reads[k + 1].at)) begin
        fail($sformatf("the read of %s taken at the AXI edge ending %s got no response before the next read", read_name,
                       where(reads[k].at)));
        break;
      end
      if (read_responses[k].resp !== OKAY) begin
        fail($sformatf("the read of %s taken at the AXI edge ending %s got response %b", read_name, where(reads[k].at),
                       read_responses[k].resp));
        break;
      end
    end
    if (read_responses.size() > reads.size()) begin
      fail($sformatf("%0d read responses for %0d reads", read_responses.size(), reads.size()));
    end

    // Reads up to the last allowed edge see the register before the reset,
    // and later ones its reset value or a write taken after the reset.
    foreach (reads[k]) begin
      if (k >= read_responses.size()) begin
        break;
      end
      if (is_count) begin
        expected = count_at(reads[k].at, last_allowed, prior_value, writes);
      end else begin
        expected = reads[k].at <= last_allowed ? prior_value : 32'h0;
      end
      if (read_responses[k].data !== expected) begin
        fail($sformatf("the read of %s taken at the AXI edge ending %s returned %h, expected %h (%s)", read_name,
                       where(reads[k].at), read_responses[k].data, expected,
                       pick_text(reads[k].at <= last_allowed, "the value before the reset", "the value after the reset")));
        break;
      end
    end

    // the last handshakes before the reset and the first after it
    first_write = -1;
    last_write = -1;
    foreach (writes[k]) begin
      if (writes[k].at <= last_allowed) begin
        last_write = k;
      end else if (first_write < 0) begin
        first_write = k;
      end
    end
    first_read = -1;
    last_read = -1;
    foreach (reads[k]) begin
      if (reads[k].at <= last_allowed) begin
        last_read = k;
      end else if (first_read < 0) begin
        first_read = k;
      end
    end
    write_at_last = last_write >= 0 && writes[last_write].at == last_allowed;
    read_at_last = last_read >= 0 && reads[last_read].at == last_allowed;
    $display("%s: last write before the reset at %s, last read at %s, first write after it at %s, first read at %s", case_label,
             pick_text(last_write < 0, "none", signed_text("r", writes[last_write].at - r)),
             pick_text(last_read < 0, "none", signed_text("r", reads[last_read].at - r)),
             pick_text(first_write < 0, "none", signed_text("q", writes[first_write].at - q)),
             pick_text(first_read < 0, "none", signed_text("q", reads[first_read].at - q)));
    if (first_read < 0) begin
      fail($sformatf("no read of %s taken after the reset by %s", read_name, where(stream_end + 40)));
    end

    // the first write after the reset lands, and nothing is counted after it
    if (first_write < 0) begin
      fail($sformatf("no write of STORE_COUNT taken after the reset by %s", where(stream_end + 40)));
    end else begin
      expect_reg(REG_STORE_COUNT, writes[first_write].data,
                 $sformatf("STORE_COUNT after the write of %h taken at the AXI edge ending %s", writes[first_write].data,
                           where(writes[first_write].at)));
    end
  endtask

  task automatic run_core_register();
    int          lengths[2] = '{4, 3};
    logic [11:0] read_addrs[2] = '{REG_STORE_COUNT, REG_ERR_STATUS};
    bit          write_at_last;
    bit          read_at_last;
    bit          writes_seen;
    bit          reads_seen;
    int          last_offset;
    case_label = "core_register, setup";
    reg_write(REG_CTRL, 32'h0);
    cycles(8);
    if (st_ready) begin
      fail("st_ready high with CTRL.ENABLE 0");
    end
    for (int position = SECOND; position >= FIRST; position--) begin
      for (int half = FIRST_HALF; half <= SECOND_HALF; half++) begin
        foreach (lengths[l]) begin
          foreach (read_addrs[a]) begin
            writes_seen = 0;
            reads_seen = 0;
            for (int phase = 0; phase < 6; phase++) begin
              core_register_case(position, half, lengths[l], read_addrs[a], phase, write_at_last, read_at_last);
              writes_seen |= write_at_last;
              reads_seen |= read_at_last;
            end

            // No request taken at the last allowed edge in any phase means
            // that the slave closed early, or that the phases missed the
            // edge and left it unchecked.
            if (!writes_seen || !reads_seen) begin
              last_offset = position == FIRST ? 1 : (half == FIRST_HALF ? 0 : 2);
              fail($sformatf("with r+2 in the %s core cycle, rst_n falling in the %s half of r and low for %0d cycles, no phase had %s taken at the last allowed edge, the end of cycle %s",
                             position_name(position), half_name(half), lengths[l], pick_text(!writes_seen, "a write", "a read"),
                             signed_text("r", last_offset)));
            end
          end
        end
      end
    end
    case_label = "core_register, end";
    case_r = -1;
    reg_write(REG_CTRL, CTRL_RESET);
    expect_reg(REG_CTRL, CTRL_RESET, "CTRL after the core resets");
  endtask

  // The AXI4-Lite reset. axi_rst_n falls in the given position of AXI cycle
  // a and rises in the first core cycle of AXI cycle a+8, so the internal
  // reset is high in AXI cycles a+2 to a+9. Stores flow all the while.
  longint fall;
  longint rise;
  int     case_accepted;
  int     case_drained;

  task automatic axi_case_begin(string label);
    case_r = -1;
    case_a_end = -1;
    case_label = label;
    settle();
    cases_run++;
    reg_write(REG_WATERMARK, WATERMARK_SET);
    reg_write(REG_TIMEOUT, TIMEOUT_SET);
  endtask

  task automatic axi_reset_pulse(int position);
    case_accepted = accepted.size();
    case_drained = drained.size();
    stream_wave = 5'd2;
    stream_from = cycle + 3;
    stream_until = NEVER;
    fall = place_at(cycle + 16, position);
    case_a_end = edge_of(fall);
    rise = case_a_end + 15;
    stream_until = rise + 12;
  endtask

  // responses of one kind
  function automatic void responses_of(int kind, longint after, output axi_event_t found[$]);
    found.delete();
    foreach (axi_events[k]) begin
      if (axi_events[k].kind == kind && axi_events[k].at > after) begin
        found.push_back(axi_events[k]);
      end
    end
  endfunction

  // AW, W and AR raised so that they are first sampled at AXI edge a+raise_at
  // (or as the pin rises), with or without a write response held back.
  task automatic axi_request_case(int position, bit pending, int raise_at);
    longint     a_end;
    longint     raise;
    longint     start;
    longint     write_at;
    longint     read_at;
    longint     last;
    longint     window_last;
    axi_event_t responses[$];
    bit         write_before;
    bit         write_after;
    bit         read_before;
    bit         read_after;
    int         late;
    string      raise_text;
    string      label;
    raise_text = pick_text(raise_at == AT_RISE, "as axi_rst_n rises",
                           $sformatf("first seen at the AXI edge ending %s", signed_text("a", raise_at)));
    label = $sformatf("axi_request, axi_rst_n falls in the %s core cycle of AXI cycle a, AW, W and AR %s, %s",
                      position_name(position), raise_text,
                      pick_text(pending, "a write response held (bvalid high, bready low)", "no response held"));
    axi_case_begin(label);
    if (pending) begin
      set_ready(0, 1);
      start_write(REG_TIMEOUT, TIMEOUT_SET, next_raise());
      wait_write(cycle + 100, write_at);
      while (!s_axi_bvalid && cycle < write_at + 40) begin
        @(negedge clk);
      end
      if (!s_axi_bvalid) begin
        fail("setup: no write response");
      end
    end
    start = cycle;
    axi_reset_pulse(position);
    a_end = case_a_end;
    window_last = a_end + 18;
    raise = raise_at == AT_RISE ? rise : a_end + 2 * raise_at - 1;
    start_write(REG_TIMEOUT, TIMEOUT_LATE, raise);
    start_read(REG_WATERMARK, raise);
    if (pending) begin
      bready_plan[rise] = 1'b1;
    end

    wait_cycle(fall);
    axi_rst_n = 1'b0;
    wait_cycle(rise);
    axi_rst_n = 1'b1;
    last = rise + 40;
    wait_write(last, write_at);
    wait_read(last, read_at);
    wait_cycle(last + 1);

    expect_axi_quiet(a_end + 3, window_last);
    write_before = write_at >= 0 && write_at <= a_end + 2;
    write_after = write_at > window_last;
    read_before = read_at >= 0 && read_at <= a_end + 2;
    read_after = read_at > window_last;
    if (write_at < 0) begin
      fail($sformatf("the write was not accepted by %s", where(last)));
    end
    if (read_at < 0) begin
      fail($sformatf("the read was not accepted by %s", where(last)));
    end
    $display("%s: AW and W at %s, AR at %s", case_label,
             pick_text(write_at < 0, "none", signed_text("a", (write_at - a_end) / 2)),
             pick_text(read_at < 0, "none", signed_text("a", (read_at - a_end) / 2)));

    // a response up to a+1, or none at all, for a transfer taken by a+1
    responses_of(B_HANDSHAKE, start, responses);
    late = 0;
    foreach (responses[k]) begin
      if (responses[k].at <= a_end + 2) begin
        if (!write_before || responses[k].at <= write_at) begin
          fail($sformatf("write response in %s with no write open", where(responses[k].at)));
        end else if (responses[k].resp !== OKAY) begin
          fail($sformatf("write response %b in %s", responses[k].resp, where(responses[k].at)));
        end
      end else if (responses[k].at > window_last) begin
        if (!write_after || responses[k].at <= write_at) begin
          fail($sformatf("write response in %s after the AXI4-Lite reset, for a transfer taken before it", where(responses[k].at)));
        end else if (responses[k].resp !== OKAY) begin
          fail($sformatf("write response %b in %s", responses[k].resp, where(responses[k].at)));
        end
        late++;
      end
    end
    if (write_after && late != 1) begin
      fail($sformatf("the write accepted in %s after the reset got %0d responses", where(write_at), late));
    end
    expect_low(BVALID, window_last + 1, write_after ? write_at : last, "no response is given for a write taken before the reset");

    responses_of(R_HANDSHAKE, start, responses);
    late = 0;
    foreach (responses[k]) begin
      if (responses[k].at <= a_end + 2) begin
        if (!read_before || responses[k].at <= read_at) begin
          fail($sformatf("read response in %s with no read open", where(responses[k].at)));
        end else if (responses[k].resp !== OKAY || responses[k].data !== WATERMARK_SET) begin
          fail($sformatf("WATERMARK read %h (%b) in %s, expected %h", responses[k].data, responses[k].resp,
                         where(responses[k].at), WATERMARK_SET));
        end
      end else if (responses[k].at > window_last) begin
        if (!read_after || responses[k].at <= read_at) begin
          fail($sformatf("read response in %s after the AXI4-Lite reset, for a transfer taken before it", where(responses[k].at)));
        end else if (responses[k].resp !== OKAY || responses[k].data !== WATERMARK_RESET) begin
          fail($sformatf("WATERMARK read %h (%b) in %s after the reset, expected %h", responses[k].data, responses[k].resp,
                         where(responses[k].at), WATERMARK_RESET));
        end
        late++;
      end
    end
    if (read_after && late != 1) begin
      fail($sformatf("the read accepted in %s after the reset got %0d responses", where(read_at), late));
    end
    expect_low(RVALID, window_last + 1, read_after ? read_at : last, "no response is given for a read taken before the reset");

    // a write taken by a+1 is undone by the reset
    expect_high(ST_READY, fall, rise + 8, "the core domain goes on storing through the AXI4-Lite reset");
    if (write_before || write_after) begin
      expect_reg(REG_TIMEOUT, write_after ? TIMEOUT_LATE : TIMEOUT_RESET, "TIMEOUT after the AXI4-Lite reset");
    end
    expect_reg(REG_WATERMARK, WATERMARK_RESET, "WATERMARK after the AXI4-Lite reset");
    expect_reg(REG_CTRL, CTRL_RESET, "CTRL after the AXI4-Lite reset");
    settle();
    expect_lines_sent(case_accepted, case_drained, accepted.size() - case_accepted, "lines stored through the AXI4-Lite reset");
  endtask

  task automatic run_axi_request();
    for (int position = FIRST; position <= SECOND; position++) begin
      for (int pending = 0; pending <= 1; pending++) begin
        for (int raise_at = -2; raise_at <= 3; raise_at++) begin
          axi_request_case(position, pending, raise_at);
        end
        axi_request_case(position, pending, AT_RISE);
      end
    end
  endtask

  // A write response and a read response held at the fall, with bready and
  // rready raised so that they are first seen at AXI edge a+raise_at.
  task automatic axi_response_case(int position, int raise_at);
    longint     a_end;
    longint     raise;
    longint     start;
    longint     write_at;
    longint     read_at;
    longint     last;
    axi_event_t responses[$];
    string      label;
    int         waited;
    label = $sformatf("axi_response, axi_rst_n falls in the %s core cycle of AXI cycle a, bvalid and rvalid held, bready and rready first seen at the AXI edge ending %s",
                      position_name(position), signed_text("a", raise_at));
    axi_case_begin(label);
    set_ready(0, 0);
    start_write(REG_TIMEOUT, TIMEOUT_LATE, next_raise());
    start_read(REG_WATERMARK, next_raise());
    wait_write(cycle + 100, write_at);
    wait_read(cycle + 100, read_at);
    waited = 0;
    while (!(s_axi_bvalid && s_axi_rvalid) && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (!(s_axi_bvalid && s_axi_rvalid)) begin
      fail("setup: responses not held");
    end
    start = cycle;
    axi_reset_pulse(position);
    a_end = case_a_end;
    raise = a_end + 2 * raise_at - 1;
    bready_plan[raise] = 1'b1;
    rready_plan[raise] = 1'b1;

    wait_cycle(fall);
    axi_rst_n = 1'b0;
    wait_cycle(rise);
    axi_rst_n = 1'b1;
    last = rise + 40;
    wait_cycle(last + 1);

    // a response held at the fall is taken by a+1 or never
    expect_axi_quiet(a_end + 3, a_end + 18);
    responses_of(B_HANDSHAKE, start, responses);
    if (raise_at <= 1) begin
      if (responses.size() != 1 || responses[0].at != a_end + 2 * raise_at || responses[0].resp !== OKAY) begin
        fail($sformatf("%0d write responses, expected one taken at the AXI edge ending %s", responses.size(),
                       where(a_end + 2 * raise_at)));
      end
    end else if (responses.size() != 0 && responses[responses.size() - 1].at > a_end + 18) begin
      fail($sformatf("write response taken in %s, after the reset", where(responses[responses.size() - 1].at)));
    end
    expect_low(BVALID, a_end + 19, last, "no response is given after the reset for a write taken before it");
    responses_of(R_HANDSHAKE, start, responses);
    if (raise_at <= 1) begin
      if (responses.size() != 1 || responses[0].at != a_end + 2 * raise_at || responses[0].resp !== OKAY
          || responses[0].data !== WATERMARK_SET) begin
        fail($sformatf("%0d read responses (first %h), expected one with %h taken at the AXI edge ending %s", responses.size(),
                       responses.size() > 0 ? responses[0].data : 32'hx, WATERMARK_SET, where(a_end + 2 * raise_at)));
      end
    end else if (responses.size() != 0 && responses[responses.size() - 1].at > a_end + 18) begin
      fail($sformatf("read response taken in %s, after the reset", where(responses[responses.size() - 1].at)));
    end
    expect_low(RVALID, a_end + 19, last, "no response is given after the reset for a read taken before it");

    expect_high(ST_READY, fall, rise + 8, "the core domain goes on storing through the AXI4-Lite reset");
    expect_reg(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after the AXI4-Lite reset");
    expect_reg(REG_WATERMARK, WATERMARK_RESET, "WATERMARK after the AXI4-Lite reset");
    settle();
    expect_lines_sent(case_accepted, case_drained, accepted.size() - case_accepted, "lines stored through the AXI4-Lite reset");
  endtask

  task automatic run_axi_response();
    for (int position = FIRST; position <= SECOND; position++) begin
      for (int raise_at = -2; raise_at <= 3; raise_at++) begin
        axi_response_case(position, raise_at);
      end
    end
  endtask

  // test_mode high: both pins pulsed low with stores, lookups and register
  // accesses going on, which must all behave as usual.
  task automatic run_test_mode();
    lookup_t     lookup;
    line_t       absent;
    longint      start;
    longint      r;
    longint      raise;
    longint      write_at;
    longint      read_at;
    longint      looked[$];
    logic [7:0]  tags[$];
    axi_event_t  response;
    logic [31:0] watermark;
    int          mark_accepted;
    int          mark_drained;
    case_label = "test_mode";
    settle();
    reg_write(REG_TIMEOUT, TIMEOUT_SET);
    test_mode = 1'b1;
    cycles(4);

    mark_accepted = accepted.size();
    mark_drained = drained.size();
    start = cycle + 4;
    stream_wave = 5'd4;
    stream_from = start;
    stream_until = start + 100;
    absent = make_line(5'd6, '1);
    for (longint n = start; n < start + 96; n += 2) begin
      lookup = lookup_of(absent, '1);
      lookup_plan[n] = lookup;
      looked.push_back(n);
      tags.push_back(lookup.tag);
    end

    for (int position = FIRST; position <= SECOND; position++) begin
      cases_run++;
      r = place_at(start + 10 + 40 * position, position);
      case_r = r;
      case_a_end = edge_of(r);
      case_label = $sformatf("test_mode, both pins low from cycle r in the %s core cycle of AXI cycle a, rst_n changing in the %s half",
                             position_name(position), half_name(position == FIRST ? FIRST_HALF : SECOND_HALF));
      raise = case_a_end + 3;
      watermark = position == FIRST ? 32'h0001_0001 : 32'h0002_0001;
      start_write(REG_WATERMARK, watermark, raise);
      start_read(REG_TIMEOUT, raise);
      rst_n_plan[r] = '{level: 1'b0, half: position == FIRST ? FIRST_HALF : SECOND_HALF};
      rst_n_plan[r + 12] = '{level: 1'b1, half: position == FIRST ? FIRST_HALF : SECOND_HALF};
      wait_cycle(r);
      axi_rst_n = 1'b0;
      wait_cycle(r + 12);
      axi_rst_n = 1'b1;
      wait_write(r + 40, write_at);
      wait_read(r + 40, read_at);
      if (write_at != raise + 1 + 2 * write_latency || read_at != raise + 1 + 2 * read_latency) begin
        fail($sformatf("write accepted at the AXI edge ending cycle %0d and read at cycle %0d, expected %0d and %0d as outside reset",
                       write_at, read_at, raise + 1 + 2 * write_latency, raise + 1 + 2 * read_latency));
      end
      wait_response(B_HANDSHAKE, write_at, r + 60, response);
      if (response.at < 0 || response.resp !== OKAY) begin
        fail("write to WATERMARK not answered OKAY");
      end
      wait_response(R_HANDSHAKE, read_at, r + 60, response);
      if (response.at < 0 || response.resp !== OKAY || response.data !== TIMEOUT_SET) begin
        fail($sformatf("TIMEOUT read %h (%b), expected %h", response.data, response.resp, TIMEOUT_SET));
      end
    end
    wait_cycle(start + 110);
    test_mode = 1'b0;
    case_label = "test_mode, after the pulses";
    case_r = -1;
    case_a_end = -1;

    expect_high(ST_READY, start, start + 99, "st_ready keeps its usual behaviour with test_mode high");
    if (accepted.size() - mark_accepted != 100) begin
      fail($sformatf("%0d stores accepted in 100 cycles of stores with room in the pool", accepted.size() - mark_accepted));
    end
    foreach (looked[k]) begin
      expect_answer(looked[k] + 4, tags[k], 0, absent, '1, $sformatf("the lookup of cycle %0d", looked[k]));
    end
    expect_reg(REG_TIMEOUT, TIMEOUT_SET, "TIMEOUT");
    expect_reg(REG_WATERMARK, watermark, "WATERMARK");
    expect_reg(REG_CTRL, CTRL_RESET, "CTRL");
    settle();
    expect_lines_sent(mark_accepted, mark_drained, 100, "lines stored with test_mode high");
    expect_reg(REG_STORE_COUNT, 32'd100, "STORE_COUNT");
    expect_reg(REG_DRAIN_COUNT, 32'd100, "DRAIN_COUNT");
    expect_reg(REG_LOOKUP_COUNT, 32'(looked.size()), "LOOKUP_COUNT");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("error_cap=%d", error_cap));
    $display("quire_sb_reset_entry_tb: test %s", test_name);
    trace.push_back('0);
    start_run();
    case (test_name)
      "core_entry": run_core_entry();
      "core_exit": run_core_exit();
      "core_axi": run_core_axi();
      "core_register": run_core_register();
      "axi_request": run_axi_request();
      "axi_response": run_axi_response();
      "test_mode": run_test_mode();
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
    end_run("BENCH FAIL watchdog");
  end

endmodule
