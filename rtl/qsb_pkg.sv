// Quire-SB widths, scope and entry-state codes, and row helpers
package qsb_pkg;

  // line and port widths
  localparam int ADDRESS_BITS = 41;
  localparam int WAVE_BITS    = 5;
  localparam int WAVES        = 32;
  localparam int SCOPE_BITS   = 2;
  localparam int TAG_BITS     = 8;
  localparam int DATA_BITS    = 1024;
  localparam int MASK_BITS    = 128;

  // banks
  localparam int ROW_BITS    = 6;
  localparam int BANK_ROWS   = 64;
  localparam int BANK_BITS   = 64;
  localparam int DATA_BANKS  = DATA_BITS / BANK_BITS;
  localparam int MASK_BANKS  = MASK_BITS / BANK_BITS;

  // counts up to 64 entries and 31 credits
  localparam int COUNT_BITS  = 7;
  localparam int CREDIT_BITS = 5;

  // scopes, narrowest first
  localparam logic [SCOPE_BITS-1:0] SCOPE_WAVEFRONT = 2'd0;
  localparam logic [SCOPE_BITS-1:0] SCOPE_WORKGROUP = 2'd1;
  localparam logic [SCOPE_BITS-1:0] SCOPE_AGENT     = 2'd2;
  localparam logic [SCOPE_BITS-1:0] SCOPE_SYSTEM    = 2'd3;

  // revision: write combining in the final drop only
`ifdef QSB_WRITE_COMBINING
  localparam bit WRITE_COMBINING = 1'b1;
`else
  localparam bit WRITE_COMBINING = 1'b0;
`endif

  // entry states
  localparam logic [1:0] ENTRY_FREE    = 2'd0;
  localparam logic [1:0] ENTRY_PENDING = 2'd1;
  localparam logic [1:0] ENTRY_SENDING = 2'd2;
  localparam logic [1:0] ENTRY_DRAINED = 2'd3;

  // one-hot row to row number
  function automatic logic [ROW_BITS-1:0] encode_row(input logic [BANK_ROWS-1:0] one_hot);
    logic [ROW_BITS-1:0] row;
    row = '0;
    for (int index = 0; index < BANK_ROWS; index++) begin
      row = row | (one_hot[index] ? ROW_BITS'(index) : '0);
    end
    return row;
  endfunction

  // row number to one-hot row
  function automatic logic [BANK_ROWS-1:0] decode_row(input logic [ROW_BITS-1:0] row);
    return BANK_ROWS'(1) << row;
  endfunction

  // lowest set bit, through a log-depth prefix OR
  function automatic logic [BANK_ROWS-1:0] lowest_one(input logic [BANK_ROWS-1:0] vector);
    logic [BANK_ROWS-1:0] below;
    below = vector << 1;
    for (int shift = 1; shift < BANK_ROWS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return vector & ~below;
  endfunction

endpackage
