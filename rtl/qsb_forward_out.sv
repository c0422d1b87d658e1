// West forward output registers, stage 4 of the lookup pipeline
module qsb_forward_out
  import qsb_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  // lookup in stage 4 and the bank data of its row
  input  logic                 answer_valid,
  input  logic                 answer_hit,
  input  logic [MASK_BITS-1:0] answer_mask,
  input  logic [TAG_BITS-1:0]  answer_tag,
  input  logic [DATA_BITS-1:0] bank_data,
  input  logic [MASK_BITS-1:0] bank_mask,
  // port
  output logic                 fw_valid,
  output logic                 fw_hit,
  output logic                 fw_partial,
  output logic [TAG_BITS-1:0]  fw_tag,
  output logic [DATA_BITS-1:0] fw_data,
  output logic [MASK_BITS-1:0] fw_mask
);

  always_ff @(posedge clk) begin
    if (reset) begin
      fw_valid   <= 1'b0;
      fw_hit     <= 1'b0;
      fw_partial <= 1'b0;
      fw_mask    <= '0;
    end else begin
      fw_valid   <= answer_valid;
      fw_hit     <= answer_hit;
      fw_partial <= answer_hit & (|(answer_mask & ~bank_mask));
      fw_mask    <= bank_mask & {MASK_BITS{answer_hit}};
    end
  end

  // tag holds without a lookup, data without a hit
  always_ff @(posedge clk) begin
    if (answer_valid) begin
      fw_tag <= answer_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_hit) begin
      fw_data <= bank_data;
    end
  end

endmodule
