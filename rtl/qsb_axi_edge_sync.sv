// Two-flop synchronizer with its second stage at the AXI edges
module qsb_axi_edge_sync (
  input  logic clk,
  input  logic axi_clk,
  input  logic d,
  output logic q
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= d;
  end

  always_ff @(posedge axi_clk) begin
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule
