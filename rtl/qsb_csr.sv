// AXI4-Lite register slave of the store buffer.
// The slave front and the configuration registers run on the gated AXI clock, while the error status
// and the event counters run on the core clock with the core reset. Both clocks come from one tree, so
// values pass between the domains as ordinary synchronous signals. A write to a core register raises a
// request flag for one AXI cycle, and the core side acts on its rising edge in the next core cycle.
module qsb_csr #(
  parameter int ENTRIES         = 48,
  parameter bit WRITE_COMBINING = 1'b0
) (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        core_reset,
  input  logic        core_reset_axi,
  input  logic        axi_reset,
  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  // configuration
  output logic        enable,
  output logic [5:0]  watermark_high,
  output logic [5:0]  watermark_low,
  output logic [15:0] timeout_cycles,
  // status and events
  input  logic        store_event,
  input  logic        drain_event,
  input  logic        lookup_event,
  input  logic        hit_event,
  input  logic        partial_event,
  input  logic        release_event,
  input  logic        ack_id_error,
  input  logic        ack_state_error,
  input  logic        credit_error,
  input  logic [6:0]  entries_held,
  input  logic [6:0]  lines_pending,
  input  logic [4:0]  credits_left
);

  // register map, in 32-bit words
  localparam logic [9:0] ID_WORD         = 10'h000;
  localparam logic [9:0] CTRL_WORD       = 10'h001;
  localparam logic [9:0] WATERMARK_WORD  = 10'h002;
  localparam logic [9:0] TIMEOUT_WORD    = 10'h003;
  localparam logic [9:0] ERR_STATUS_WORD = 10'h004;
  localparam logic [9:0] OCCUPANCY_WORD  = 10'h005;
  localparam logic [9:0] COUNTER_WORD    = 10'h008;
  localparam logic [9:0] LAST_WORD       = 10'h00D;
  localparam int         COUNTERS        = 6;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = {16'h5153, 8'(ENTRIES), 7'b0, WRITE_COMBINING};

  // byte lanes within a word and protection are not used
  logic unused_inputs;

  assign unused_inputs = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_awprot, s_axi_arprot};

  // write address decode
  logic [9:0]  write_word;
  logic        write_fire;
  logic        write_in_map;
  logic        write_to_core;

  assign write_word = s_axi_awaddr[11:2];
  assign write_fire = s_axi_awvalid && s_axi_awready;
  assign write_to_core = (write_word == ERR_STATUS_WORD) || (write_word >= COUNTER_WORD && write_word <= LAST_WORD);
  assign write_in_map = write_to_core || (write_word <= OCCUPANCY_WORD);

  // handshake outputs
  // Each register is set an AXI edge ahead of its handshake and cleared only at the end of the AXI
  // reset's first cycle, so the outputs are gated by the AXI reset itself. The readies are also gated
  // by the core reset as seen at the AXI edge where the core registers enter it, because a ready set
  // at the edge before would otherwise take an address while they are in reset.
  logic awready_q;
  logic bvalid_q;
  logic arready_q;
  logic rvalid_q;

  assign s_axi_awready = awready_q & ~axi_reset & ~core_reset_axi;
  assign s_axi_wready  = s_axi_awready;
  assign s_axi_bvalid  = bvalid_q & ~axi_reset;
  assign s_axi_arready = arready_q & ~axi_reset & ~core_reset_axi;
  assign s_axi_rvalid  = rvalid_q & ~axi_reset;

  // write channel, address and data taken together
  logic write_error;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      awready_q <= 1'b0;
      bvalid_q <= 1'b0;
      write_error <= 1'b0;
    end else begin
      awready_q <= !awready_q && s_axi_awvalid && s_axi_wvalid && !bvalid_q && !core_reset;
      if (write_fire) begin
        bvalid_q <= 1'b1;
        write_error <= !write_in_map;
      end else if (s_axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  assign s_axi_bresp = write_error ? RESP_SLVERR : RESP_OKAY;

  // configuration registers, written byte by byte
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      enable <= 1'b1;
      watermark_high <= 6'd1;
      watermark_low <= 6'd0;
      timeout_cycles <= 16'h0040;
    end else if (write_fire) begin
      if (write_word == CTRL_WORD && s_axi_wstrb[0]) begin
        enable <= s_axi_wdata[0];
      end
      if (write_word == WATERMARK_WORD && s_axi_wstrb[0]) begin
        watermark_high <= s_axi_wdata[5:0];
      end
      if (write_word == WATERMARK_WORD && s_axi_wstrb[2]) begin
        watermark_low <= s_axi_wdata[21:16];
      end
      if (write_word == TIMEOUT_WORD && s_axi_wstrb[0]) begin
        timeout_cycles[7:0] <= s_axi_wdata[7:0];
      end
      if (write_word == TIMEOUT_WORD && s_axi_wstrb[1]) begin
        timeout_cycles[15:8] <= s_axi_wdata[15:8];
      end
    end
  end

  // request to the core domain
  // The flag is high for exactly one AXI cycle, which is two core cycles, and the core side acts on its
  // rising edge only. A reset of either domain therefore never makes a stray landing.
  logic        core_request;
  logic [3:0]  core_word;
  logic [31:0] core_data;
  logic [3:0]  core_strobe;
  logic [31:0] core_bit_mask;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      core_request <= 1'b0;
    end else begin
      core_request <= write_fire && write_to_core;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_fire) begin
      core_word <= write_word[3:0];
      core_data <= s_axi_wdata;
      core_strobe <= s_axi_wstrb;
    end
  end

  assign core_bit_mask = {{8{core_strobe[3]}}, {8{core_strobe[2]}}, {8{core_strobe[1]}}, {8{core_strobe[0]}}};

  // landing in the core domain
  logic                      core_request_seen;
  logic                      core_write;
  logic [COUNTERS-1:0]       counter_events;
  logic [COUNTERS-1:0][31:0] counters;
  logic [2:0]                error_status;
  logic [2:0]                error_clear;

  // The delayed copy needs no reset, because it follows the flag, which either reset clears.
  always_ff @(posedge clk) begin
    core_request_seen <= core_request;
  end

  assign core_write = core_request && !core_request_seen;
  assign error_clear = (core_write && core_word == ERR_STATUS_WORD[3:0]) ? core_data[2:0] & core_bit_mask[2:0] : 3'b0;
  assign counter_events = {release_event, partial_event, hit_event, lookup_event, drain_event, store_event};

  // error status, set wins over clear
  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_status <= 3'b0;
    end else begin
      error_status <= (error_status & ~error_clear) | {credit_error, ack_state_error, ack_id_error};
    end
  end

  // event counters, a write wins over an event
  always_ff @(posedge clk) begin
    if (core_reset) begin
      counters <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (core_write && core_word == COUNTER_WORD[3:0] + 4'(index)) begin
          counters[index] <= (counters[index] & ~core_bit_mask) | (core_data & core_bit_mask);
        end else if (counter_events[index]) begin
          counters[index] <= counters[index] + 32'd1;
        end
      end
    end
  end

  // read data select
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_in_map;
  logic        read_fire;

  assign read_word = s_axi_araddr[11:2];
  assign read_fire = s_axi_arvalid && s_axi_arready;

  always_comb begin
    read_in_map = 1'b1;
    case (read_word)
      ID_WORD:            read_value = ID_VALUE;
      CTRL_WORD:          read_value = {31'b0, enable};
      WATERMARK_WORD:     read_value = {10'b0, watermark_low, 10'b0, watermark_high};
      TIMEOUT_WORD:       read_value = {16'b0, timeout_cycles};
      ERR_STATUS_WORD:    read_value = {29'b0, error_status};
      OCCUPANCY_WORD:     read_value = {11'b0, credits_left, 1'b0, lines_pending, 1'b0, entries_held};
      COUNTER_WORD:       read_value = counters[0];
      COUNTER_WORD + 'd1: read_value = counters[1];
      COUNTER_WORD + 'd2: read_value = counters[2];
      COUNTER_WORD + 'd3: read_value = counters[3];
      COUNTER_WORD + 'd4: read_value = counters[4];
      LAST_WORD:          read_value = counters[5];
      default: begin
        read_value = 32'b0;
        read_in_map = 1'b0;
      end
    endcase
  end

  // read channel
  logic read_error;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      s_axi_rdata <= 32'b0;
      read_error <= 1'b0;
    end else begin
      arready_q <= !arready_q && s_axi_arvalid && !rvalid_q && !core_reset;
      if (read_fire) begin
        rvalid_q <= 1'b1;
        s_axi_rdata <= read_value;
        read_error <= !read_in_map;
      end else if (s_axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  assign s_axi_rresp = read_error ? RESP_SLVERR : RESP_OKAY;

endmodule
