// The 16 data banks and 2 mask banks, with the shared read port. Row r of every bank belongs to entry r.
// A line is written whole (every bit of the row), and a forward hit takes the read port ahead of the
// drain pick.
module qsb_bank_array
  import qsb_pkg::*;
(
  input  logic                 clk,
  input  logic                 test_enable,
  // write
  input  logic                 write,
  input  logic [ROW_BITS-1:0]  write_row,
  input  logic [DATA_BITS-1:0] write_data,
  input  logic [MASK_BITS-1:0] write_mask,
  // read
  input  logic                 forward_read,
  input  logic [ROW_BITS-1:0]  forward_row,
  input  logic                 drain_read,
  input  logic [ROW_BITS-1:0]  drain_row,
  output logic [DATA_BITS-1:0] read_data,
  output logic [MASK_BITS-1:0] read_mask
);

  // read-port arbitration
  logic                read_enable;
  logic [ROW_BITS-1:0] read_row;

  assign read_enable = forward_read | drain_read;
  assign read_row    = forward_read ? forward_row : drain_row;

  // data banks, bytes 8b to 8b+7 in bank b
  for (genvar bank = 0; bank < DATA_BANKS; bank++) begin : g_data_bank
    qsb_sram_64x64 u_bank (
      .clk          (clk),
      .test_enable  (test_enable),
      .write_enable (write),
      .write_address(write_row),
      .write_data   (write_data[bank*BANK_BITS +: BANK_BITS]),
      .write_mask   ({BANK_BITS{1'b1}}),
      .read_enable  (read_enable),
      .read_address (read_row),
      .read_data    (read_data[bank*BANK_BITS +: BANK_BITS])
    );
  end

  // mask banks, byte-valid bits 64m to 64m+63 in bank m
  for (genvar bank = 0; bank < MASK_BANKS; bank++) begin : g_mask_bank
    qsb_sram_64x64 u_bank (
      .clk          (clk),
      .test_enable  (test_enable),
      .write_enable (write),
      .write_address(write_row),
      .write_data   (write_mask[bank*BANK_BITS +: BANK_BITS]),
      .write_mask   ({BANK_BITS{1'b1}}),
      .read_enable  (read_enable),
      .read_address (read_row),
      .read_data    (read_mask[bank*BANK_BITS +: BANK_BITS])
    );
  end

endmodule
