// Four-state check that the control outputs are known once both resets have acted
module quire_sb_xcheck_tb;

  localparam int RESET_CYCLES = 10;
  localparam int CHECK_CYCLES = 40;


  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          axi_rst_n = 1'b0;
  logic          axi_clk_en = 1'b1;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic          st_valid = 1'b0;
  logic          st_ready;
  logic [40:0]   st_addr = '0;
  logic [4:0]    st_wave = '0;
  logic [1:0]    st_scope = '0;
  logic          st_release = 1'b0;
  logic [1023:0] st_data = '0;
  logic [127:0]  st_mask = '0;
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
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [11:0]   s_axi_awaddr = '0;
  logic [2:0]    s_axi_awprot = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b1;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [11:0]   s_axi_araddr = '0;
  logic [2:0]    s_axi_arprot = '0;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b1;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;

  quire_sb dut (.*);

  always #0.533 clk = ~clk;

  // parent's divider
  always @(posedge clk) begin
    axi_clk_en <= ~axi_clk_en;
  end

  initial begin
    int unknown;
    int hits;
    bit skip_reset;
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
    end
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    unknown = 0;
    hits = 0;
    for (int k = 0; k < CHECK_CYCLES; k++) begin
      @(negedge clk);

      // a partial line and lookups of it, so that bank reads reach the outputs
      st_valid = (k == 8);
      st_addr = 41'h155;
      st_wave = 5'd3;
      st_scope = 2'd1;
      st_mask = {64'h0, 64'h0000_FFFF_0000_00FF};
      st_data = {32{32'hA5C3_0F69}};
      lk_valid = (k == 6 || k == 10 || k == 12);
      lk_addr = {41'h155, 7'h0};
      lk_wave = 5'd3;
      lk_mask = {128{1'b1}};
      lk_tag = 8'(k);
      dr_credit = (k == 20);
      hits += int'(fw_valid === 1'b1 && fw_hit === 1'b1);
      if ($isunknown({st_ready, fw_valid, fw_hit, fw_partial, dr_valid, s_axi_awready, s_axi_wready,
                      s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
        unknown++;
        $error("control output unknown after reset: st_ready %b fw_valid %b fw_hit %b fw_partial %b dr_valid %b awready %b wready %b arready %b bvalid %b rvalid %b",
               st_ready, fw_valid, fw_hit, fw_partial, dr_valid, s_axi_awready, s_axi_wready, s_axi_arready,
               s_axi_bvalid, s_axi_rvalid);
      end
    end
    if (hits == 0) begin
      $error("the lookups of the stored line gave no hit");
    end
    if (unknown == 0 && hits > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output, %0d hits", unknown, hits);
    end
    $finish;
  end

endmodule
