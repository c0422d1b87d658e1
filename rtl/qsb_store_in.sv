// Store input stage. A line is accepted into the west input register when st_valid meets the registered
// st_ready, together with the free entry chosen for it a cycle earlier, and in the next cycle it is written
// to the entry's tags and to its row in every bank. The next free entry is chosen twice each cycle, once
// from the entries that are free and not being written and once also without the entry that an acceptance
// in this cycle takes, so the late st_valid only selects between the two.
module qsb_store_in
  import qsb_pkg::*;
#(
  parameter int ENTRIES = 48
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    enable,
  // port
  input  logic                    st_valid,
  output logic                    st_ready,
  input  logic [ADDRESS_BITS-1:0] st_addr,
  input  logic [WAVE_BITS-1:0]    st_wave,
  input  logic [SCOPE_BITS-1:0]   st_scope,
  input  logic                    st_release,
  input  logic [DATA_BITS-1:0]    st_data,
  input  logic [MASK_BITS-1:0]    st_mask,
  // free entries
  input  logic [ENTRIES-1:0]      free,
  // entry and bank write
  output logic                    write,
  output logic [ROW_BITS-1:0]     write_row,
  output logic [ADDRESS_BITS-1:0] write_address,
  output logic [WAVE_BITS-1:0]    write_wave,
  output logic [SCOPE_BITS-1:0]   write_scope,
  output logic                    write_release,
  output logic [DATA_BITS-1:0]    write_data,
  output logic [MASK_BITS-1:0]    write_mask
);

  logic                    ready_q;
  logic [ROW_BITS-1:0]     allocate_row_q;
  logic                    stage_valid_q;
  logic [ROW_BITS-1:0]     stage_row_q;
  logic [ADDRESS_BITS-1:0] stage_address_q;
  logic [WAVE_BITS-1:0]    stage_wave_q;
  logic [SCOPE_BITS-1:0]   stage_scope_q;
  logic                    stage_release_q;
  logic [DATA_BITS-1:0]    stage_data_q;
  logic [MASK_BITS-1:0]    stage_mask_q;

  logic accept;

  assign accept   = st_valid & ready_q;
  assign st_ready = ready_q;

  // input register
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stage_row_q     <= allocate_row_q;
      stage_address_q <= st_addr;
      stage_wave_q    <= st_wave;
      stage_scope_q   <= st_scope;
      stage_release_q <= st_release;
      stage_data_q    <= st_data;
      stage_mask_q    <= st_mask;
    end
  end

  // Free-entry choice for the next cycle. An entry freed by an acknowledgment is written again at least
  // three cycles after the last lookup that can have matched it read its row, so it needs no hold here.
  logic [BANK_ROWS-1:0] available;
  logic [BANK_ROWS-1:0] available_after;
  logic [BANK_ROWS-1:0] first_choice;
  logic [BANK_ROWS-1:0] second_choice;
  logic [ROW_BITS-1:0]  allocate_row_next;
  logic                 allocate_ready_next;

  assign available       = BANK_ROWS'(free) & ~(decode_row(stage_row_q) & {BANK_ROWS{stage_valid_q}});
  assign available_after = available & ~decode_row(allocate_row_q);
  assign first_choice    = lowest_one(available);
  assign second_choice   = lowest_one(available_after);

  assign allocate_row_next   = accept ? encode_row(second_choice) : encode_row(first_choice);
  assign allocate_ready_next = accept ? (|available_after) : (|available);

  always_ff @(posedge clk) begin
    allocate_row_q <= allocate_row_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= enable & allocate_ready_next;
    end
  end

  // entry and bank write
  assign write         = stage_valid_q;
  assign write_row     = stage_row_q;
  assign write_address = stage_address_q;
  assign write_wave    = stage_wave_q;
  assign write_scope   = stage_scope_q;
  assign write_release = stage_release_q;
  assign write_data    = stage_data_q;
  assign write_mask    = stage_mask_q;

endmodule
