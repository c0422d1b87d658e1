// East drain output registers
module qsb_drain_out
  import qsb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  // line being sent
  input  logic                    send,
  input  logic [ROW_BITS-1:0]     send_row,
  input  logic [ADDRESS_BITS-1:0] send_address,
  input  logic [WAVE_BITS-1:0]    send_wave,
  input  logic [SCOPE_BITS-1:0]   send_scope,
  input  logic                    send_release,
  input  logic [DATA_BITS-1:0]    bank_data,
  input  logic [MASK_BITS-1:0]    bank_mask,
  // port
  output logic                    dr_valid,
  output logic [ROW_BITS-1:0]     dr_id,
  output logic [ADDRESS_BITS-1:0] dr_addr,
  output logic [WAVE_BITS-1:0]    dr_wave,
  output logic [SCOPE_BITS-1:0]   dr_scope,
  output logic                    dr_release,
  output logic [DATA_BITS-1:0]    dr_data,
  output logic [MASK_BITS-1:0]    dr_mask
);

  always_ff @(posedge clk) begin
    if (reset) begin
      dr_valid <= 1'b0;
    end else begin
      dr_valid <= send;
    end
  end

  // payload holds between lines
  always_ff @(posedge clk) begin
    if (send) begin
      dr_id      <= send_row;
      dr_addr    <= send_address;
      dr_wave    <= send_wave;
      dr_scope   <= send_scope;
      dr_release <= send_release;
      dr_data    <= bank_data;
      dr_mask    <= bank_mask;
    end
  end

endmodule
