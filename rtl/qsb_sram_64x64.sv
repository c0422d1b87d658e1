// One 64-word by 64-bit register-file bank with gated write and read clocks
module qsb_sram_64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  // port clock gates
  qsb_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_enable),
    .test_enable(test_enable),
    .gated_clk  (write_clk)
  );

  qsb_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  // macro
  fakeregfile_64x64 u_macro (
    .wclk     (write_clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in (write_mask),
    .rclk     (read_clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data)
  );

endmodule
