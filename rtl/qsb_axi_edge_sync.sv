// Two-flop synchronizer with its first stage on the falling core edge and its second at the AXI edges
// The first stage samples half a core cycle after the rising edge at which another first stage of the
// same pin may take it, so at the next AXI edge the second stage never holds less than that one's
// second stage takes there.
module qsb_axi_edge_sync (
  input  logic clk,
  input  logic axi_clk,
  input  logic d,
  output logic q
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(negedge clk) begin
    stage1_q <= d;
  end

  always_ff @(posedge axi_clk) begin
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule
