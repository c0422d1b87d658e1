// Quire-SB scoped store buffer. Stores enter from the west into a pool of entries whose lines live in 18
// bank macros, lookups of the same wave are answered from the youngest matching entry four cycles later,
// and the oldest eligible line drains east each cycle against credits. Both resets are synchronized in
// their own domains, and the AXI4-Lite registers run on a gated copy of the core clock.
module quire_sb
  import qsb_pkg::*;
#(
  parameter int ENTRIES = 56,
  parameter int CREDITS = 16
) (
  // clock, resets and test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        axi_clk_en,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  // store in
  input  logic        st_valid,
  output logic        st_ready,
  input  logic [40:0] st_addr,
  input  logic [4:0]  st_wave,
  input  logic [1:0]  st_scope,
  input  logic        st_release,
  input  logic [1023:0] st_data,
  input  logic [127:0]  st_mask,
  // lookup
  input  logic        lk_valid,
  input  logic [47:0] lk_addr,
  input  logic [127:0] lk_mask,
  input  logic [4:0]  lk_wave,
  input  logic [7:0]  lk_tag,
  // forward return
  output logic        fw_valid,
  output logic        fw_hit,
  output logic        fw_partial,
  output logic [7:0]  fw_tag,
  output logic [1023:0] fw_data,
  output logic [127:0]  fw_mask,
  // drain
  output logic        dr_valid,
  output logic [5:0]  dr_id,
  output logic [40:0] dr_addr,
  output logic [4:0]  dr_wave,
  output logic [1:0]  dr_scope,
  output logic        dr_release,
  output logic [1023:0] dr_data,
  output logic [127:0]  dr_mask,
  input  logic        dr_credit,
  // scope acknowledgment
  input  logic        ack_valid,
  input  logic [5:0]  ack_id,
  input  logic [1:0]  ack_scope,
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
  output logic [1:0]  s_axi_rresp
);

  // Scan chains are stitched after synthesis, and lookups use the line address only.
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, lk_addr[6:0]};
  assign scan_out      = '0;

  // AXI clock
  logic axi_clk;

  qsb_clock_gate u_axi_clock_gate (
    .clk        (clk),
    .enable     (axi_clk_en),
    .test_enable(scan_en),
    .gated_clk  (axi_clk)
  );

  // core reset
  // The AXI4-Lite readies are set an AXI edge ahead of their handshake, so they take the core reset
  // through a synchronizer of their own. Its first stage samples rst_n at the falling core edge, half a
  // cycle after the core's, and its second stage at the AXI edges, so at each AXI edge it has seen at
  // least what the core's second stage takes there.
  logic core_reset_n_sync;
  logic core_reset_n_axi;
  logic core_reset;
  logic core_reset_axi;

  qsb_sync u_core_reset_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (core_reset_n_sync)
  );

  qsb_axi_edge_sync u_core_reset_axi_sync (
    .clk    (clk),
    .axi_clk(axi_clk),
    .d      (rst_n),
    .q      (core_reset_n_axi)
  );

  assign core_reset     = ~core_reset_n_sync & ~test_mode;
  assign core_reset_axi = ~core_reset_n_axi & ~test_mode;

  // AXI reset
  logic axi_reset_n_sync;
  logic axi_reset;

  qsb_sync u_axi_reset_sync (
    .clk(axi_clk),
    .d  (axi_rst_n),
    .q  (axi_reset_n_sync)
  );

  assign axi_reset = ~axi_reset_n_sync & ~test_mode;

  // Inputs are taken from the cycle in which st_ready can first be high, one cycle after the internal
  // reset falls, because st_ready is a register that the reset clears.
  logic running_q;
  logic lookup_valid;
  logic credit_valid;
  logic ack_taken;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      running_q <= 1'b0;
    end else begin
      running_q <= 1'b1;
    end
  end

  assign lookup_valid = lk_valid & running_q;
  assign credit_valid = dr_credit & running_q;
  assign ack_taken    = ack_valid & running_q;

  // configuration
  logic        enable;
  logic [5:0]  watermark_high;
  logic [5:0]  watermark_low;
  logic [15:0] timeout_cycles;

  // store in
  logic                    write;
  logic [ROW_BITS-1:0]     write_row;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [WAVE_BITS-1:0]    write_wave;
  logic [SCOPE_BITS-1:0]   write_scope;
  logic                    write_release;
  logic                    bank_write;
  logic [ROW_BITS-1:0]     bank_row;
  logic [DATA_BITS-1:0]    bank_write_data;
  logic [MASK_BITS-1:0]    bank_write_mask;
  logic [MASK_BITS-1:0]    bank_bytes;
  logic [ENTRIES-1:0]      free;

  // merge compare and outcome
  logic [1:0]                           merge_lookup_valid;
  logic [1:0][ADDRESS_BITS-1:0]         merge_lookup_line;
  logic [1:0][WAVE_BITS-1:0]            merge_lookup_wave;
  logic [ENTRIES-1:0]                   mergeable;
  logic [ENTRIES-1:0]                   takeable;
  logic                                 write_merge;
  logic [ENTRIES-1:0][ADDRESS_BITS-1:0] entry_address;
  logic [ENTRIES-1:0][WAVE_BITS-1:0]    entry_wave;
  logic                                 merge;
  logic [ENTRIES-1:0]                   merge_entry;
  logic [ENTRIES-1:0]                   merge_spare;
  logic [SCOPE_BITS-1:0]                merge_scope;
  logic [WAVE_BITS-1:0]                 merge_wave;
  logic                                 line_added;

  qsb_store_in #(
    .ENTRIES(ENTRIES)
  ) u_store_in (
    .clk          (clk),
    .reset        (core_reset),
    .enable       (enable),
    .st_valid     (st_valid),
    .st_ready     (st_ready),
    .st_addr      (st_addr),
    .st_wave      (st_wave),
    .st_scope     (st_scope),
    .st_release   (st_release),
    .st_data      (st_data),
    .st_mask      (st_mask),
    .free         (free),
    .write        (write),
    .write_row    (write_row),
    .write_address(write_address),
    .write_wave   (write_wave),
    .write_scope  (write_scope),
    .write_release(write_release),
    .bank_write   (bank_write),
    .bank_row     (bank_row),
    .bank_data    (bank_write_data),
    .bank_mask    (bank_write_mask),
    .bank_bytes   (bank_bytes),
    .lookup_valid (merge_lookup_valid),
    .lookup_line  (merge_lookup_line),
    .lookup_wave  (merge_lookup_wave),
    .mergeable    (mergeable),
    .takeable     (takeable),
    .entry_address(entry_address),
    .entry_wave   (entry_wave),
    .write_merge  (write_merge),
    .merge        (merge),
    .merge_entry  (merge_entry),
    .merge_spare  (merge_spare),
    .merge_scope  (merge_scope),
    .merge_wave   (merge_wave),
    .line_added   (line_added)
  );

  // entry table
  logic [ENTRIES-1:0]                   allocate_entry;
  logic [ENTRIES-1:0]                   candidate;
  logic [ENTRIES-1:0]                   pick;
  logic                                 release_held;
  logic                                 send_valid;
  logic [ROW_BITS-1:0]                  send_row;
  logic [ADDRESS_BITS-1:0]              send_address;
  logic [WAVE_BITS-1:0]                 send_wave;
  logic [SCOPE_BITS-1:0]                send_scope;
  logic                                 send_release;
  logic                                 ack_id_error;
  logic                                 ack_state_error;
  logic                                 release_freed;
  logic [ENTRIES-1:0]                   forwardable;
  logic [COUNT_BITS-1:0]                entries_held;

  qsb_entry_table #(
    .ENTRIES(ENTRIES)
  ) u_entry_table (
    .clk            (clk),
    .reset          (core_reset),
    .write          (write),
    .write_row      (write_row),
    .write_address  (write_address),
    .write_wave     (write_wave),
    .write_scope    (write_scope),
    .write_release  (write_release),
    .allocate_entry (allocate_entry),
    .free           (free),
    .write_merge    (write_merge),
    .merge          (merge),
    .merge_entry    (merge_entry),
    .merge_spare    (merge_spare),
    .merge_scope    (merge_scope),
    .merge_wave     (merge_wave),
    .line_added     (line_added),
    .mergeable      (mergeable),
    .takeable       (takeable),
    .candidate      (candidate),
    .pick           (pick),
    .release_held   (release_held),
    .sent           (dr_valid),
    .sent_row       (dr_id),
    .read_row       (send_row),
    .read_address   (send_address),
    .read_wave      (send_wave),
    .read_scope     (send_scope),
    .read_release   (send_release),
    .ack_valid      (ack_taken),
    .ack_id         (ack_id),
    .ack_scope      (ack_scope),
    .ack_id_error   (ack_id_error),
    .ack_state_error(ack_state_error),
    .release_freed  (release_freed),
    .forwardable    (forwardable),
    .entry_address  (entry_address),
    .entry_wave     (entry_wave),
    .entries_held   (entries_held)
  );

  // age matrix
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] oldest;
  logic [ENTRIES-1:0] matched;
  logic [ENTRIES-1:0] youngest;

  qsb_age_matrix #(
    .ENTRIES(ENTRIES)
  ) u_age_matrix (
    .clk           (clk),
    .allocate      (write),
    .allocate_entry(allocate_entry),
    .eligible      (eligible),
    .oldest        (oldest),
    .matched       (matched),
    .youngest      (youngest)
  );

  // drain selector
  logic                   forward_read;
  logic [ROW_BITS-1:0]    forward_row;
  logic                   drain_read;
  logic [ROW_BITS-1:0]    drain_row;
  logic                   credit_error;
  logic [COUNT_BITS-1:0]  lines_pending;
  logic [CREDIT_BITS-1:0] credits_left;

  qsb_drain_select #(
    .ENTRIES(ENTRIES),
    .CREDITS(CREDITS)
  ) u_drain_select (
    .clk           (clk),
    .reset         (core_reset),
    .candidate     (candidate),
    .eligible      (eligible),
    .oldest        (oldest),
    .pick          (pick),
    .allocate      (line_added),
    .release_held  (release_held),
    .watermark_high(watermark_high),
    .watermark_low (watermark_low),
    .timeout_cycles(timeout_cycles),
    .forward_read  (forward_read),
    .drain_read    (drain_read),
    .drain_row     (drain_row),
    .send_valid    (send_valid),
    .send_row      (send_row),
    .sent          (dr_valid),
    .credit        (credit_valid),
    .credit_error  (credit_error),
    .lines_pending (lines_pending),
    .credits_left  (credits_left)
  );

  // lookup pipeline
  logic                 lookup_taken;
  logic                 answer_valid;
  logic                 answer_hit;
  logic [MASK_BITS-1:0] answer_mask;
  logic [TAG_BITS-1:0]  answer_tag;

  // a lookup at the port is in stage 1
  assign merge_lookup_valid[0] = lookup_valid;
  assign merge_lookup_line[0]  = lk_addr[47:7];
  assign merge_lookup_wave[0]  = lk_wave;

  qsb_lookup #(
    .ENTRIES(ENTRIES)
  ) u_lookup (
    .clk          (clk),
    .reset        (core_reset),
    .lk_valid     (lookup_valid),
    .lk_line      (lk_addr[47:7]),
    .lk_mask      (lk_mask),
    .lk_wave      (lk_wave),
    .lk_tag       (lk_tag),
    .forwardable  (forwardable),
    .entry_address(entry_address),
    .entry_wave   (entry_wave),
    .matched      (matched),
    .youngest     (youngest),
    .forward_read (forward_read),
    .forward_row  (forward_row),
    .compare_valid(merge_lookup_valid[1]),
    .compare_line (merge_lookup_line[1]),
    .compare_wave (merge_lookup_wave[1]),
    .lookup_taken (lookup_taken),
    .answer_valid (answer_valid),
    .answer_hit   (answer_hit),
    .answer_mask  (answer_mask),
    .answer_tag   (answer_tag)
  );

  // banks
  logic [DATA_BITS-1:0] bank_data;
  logic [MASK_BITS-1:0] bank_mask;

  qsb_bank_array u_bank_array (
    .clk         (clk),
    .test_enable (scan_en),
    .write       (bank_write),
    .write_row   (bank_row),
    .write_data  (bank_write_data),
    .write_mask  (bank_write_mask),
    .write_bytes (bank_bytes),
    .forward_read(forward_read),
    .forward_row (forward_row),
    .drain_read  (drain_read),
    .drain_row   (drain_row),
    .read_data   (bank_data),
    .read_mask   (bank_mask)
  );

  // output registers
  qsb_drain_out u_drain_out (
    .clk         (clk),
    .reset       (core_reset),
    .send        (send_valid),
    .send_row    (send_row),
    .send_address(send_address),
    .send_wave   (send_wave),
    .send_scope  (send_scope),
    .send_release(send_release),
    .bank_data   (bank_data),
    .bank_mask   (bank_mask),
    .dr_valid    (dr_valid),
    .dr_id       (dr_id),
    .dr_addr     (dr_addr),
    .dr_wave     (dr_wave),
    .dr_scope    (dr_scope),
    .dr_release  (dr_release),
    .dr_data     (dr_data),
    .dr_mask     (dr_mask)
  );

  qsb_forward_out u_forward_out (
    .clk         (clk),
    .reset       (core_reset),
    .answer_valid(answer_valid),
    .answer_hit  (answer_hit),
    .answer_mask (answer_mask),
    .answer_tag  (answer_tag),
    .bank_data   (bank_data),
    .bank_mask   (bank_mask),
    .fw_valid    (fw_valid),
    .fw_hit      (fw_hit),
    .fw_partial  (fw_partial),
    .fw_tag      (fw_tag),
    .fw_data     (fw_data),
    .fw_mask     (fw_mask)
  );

  // registers and counters
  qsb_csr #(
    .ENTRIES        (ENTRIES),
    .WRITE_COMBINING(WRITE_COMBINING)
  ) u_csr (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .core_reset     (core_reset),
    .core_reset_axi (core_reset_axi),
    .axi_reset      (axi_reset),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .enable         (enable),
    .watermark_high (watermark_high),
    .watermark_low  (watermark_low),
    .timeout_cycles (timeout_cycles),
    .store_event    (write),
    .drain_event    (dr_valid),
    .lookup_event   (lookup_taken),
    .hit_event      (fw_hit),
    .partial_event  (fw_partial),
    .release_event  (release_freed),
    .ack_id_error   (ack_id_error),
    .ack_state_error(ack_state_error),
    .credit_error   (credit_error),
    .entries_held   (entries_held),
    .lines_pending  (lines_pending),
    .credits_left   (credits_left)
  );

endmodule
