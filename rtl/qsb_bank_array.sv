// The 16 data banks and 2 mask banks, with the shared read port. Row r of every bank belongs to entry r.
// A new line is written whole, and a forward hit takes the read port ahead of the drain pick. With write
// combining a merge writes only the store's bytes: the data banks through their write mask, and the mask
// banks with the store's mask as both data and write mask, so the row's mask becomes the OR of the two.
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
  input  logic [MASK_BITS-1:0] write_bytes,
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

  // write masks, one bit of write_bytes for each byte of data and each mask bit
  logic [DATA_BITS-1:0] data_enable;
  logic [MASK_BITS-1:0] mask_enable;

  if (WRITE_COMBINING) begin : g_byte_write
    for (genvar byte_index = 0; byte_index < MASK_BITS; byte_index++) begin : g_byte
      assign data_enable[byte_index*8 +: 8] = {8{write_bytes[byte_index]}};
    end
    assign mask_enable = write_bytes;
  end else begin : g_whole_write
    logic unused_write_bytes;

    assign unused_write_bytes = ^write_bytes;
    assign data_enable        = '1;
    assign mask_enable        = '1;
  end

  // data banks, bytes 8b to 8b+7 in bank b
  for (genvar bank = 0; bank < DATA_BANKS; bank++) begin : g_data_bank
    qsb_sram_64x64 u_bank (
      .clk          (clk),
      .test_enable  (test_enable),
      .write_enable (write),
      .write_address(write_row),
      .write_data   (write_data[bank*BANK_BITS +: BANK_BITS]),
      .write_mask   (data_enable[bank*BANK_BITS +: BANK_BITS]),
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
      .write_mask   (mask_enable[bank*BANK_BITS +: BANK_BITS]),
      .read_enable  (read_enable),
      .read_address (read_row),
      .read_data    (read_mask[bank*BANK_BITS +: BANK_BITS])
    );
  end

endmodule
