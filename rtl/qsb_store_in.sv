// Store input stage. A line is accepted into the west input register when st_valid meets the registered
// st_ready, together with the free entry chosen for it a cycle earlier, and in the next cycle it is written
// to the entry's tags and to its row in every bank. The next free entry is chosen twice each cycle, once
// from the entries that are free and not being written and once also without the entry that an acceptance
// in this cycle takes, so the late st_valid only selects between the two. With write combining the line
// also meets its wave's youngest entry in that cycle, the merge decision is registered with the line, and
// the banks are written a cycle later, either into the target through the byte mask or whole into the
// line's own entry.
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
  // entry write
  output logic                    write,
  output logic [ROW_BITS-1:0]     write_row,
  output logic [ADDRESS_BITS-1:0] write_address,
  output logic [WAVE_BITS-1:0]    write_wave,
  output logic [SCOPE_BITS-1:0]   write_scope,
  output logic                    write_release,
  // bank write
  output logic                    bank_write,
  output logic [ROW_BITS-1:0]     bank_row,
  output logic [DATA_BITS-1:0]    bank_data,
  output logic [MASK_BITS-1:0]    bank_mask,
  output logic [MASK_BITS-1:0]    bank_bytes,
  // merge compare: lookups in forward stages 1 to 3 and the entries
  input  logic [2:0]                           lookup_valid,
  input  logic [2:0][ADDRESS_BITS-1:0]         lookup_line,
  input  logic [2:0][WAVE_BITS-1:0]            lookup_wave,
  input  logic [ENTRIES-1:0]                   mergeable,
  input  logic [ENTRIES-1:0]                   sending,
  input  logic [ENTRIES-1:0][ADDRESS_BITS-1:0] entry_address,
  input  logic [ENTRIES-1:0][WAVE_BITS-1:0]    entry_wave,
  // merge, in the cycle of its bank write
  output logic                    merge,
  output logic [ENTRIES-1:0]      merge_entry,
  output logic [ENTRIES-1:0]      merge_spare,
  output logic [SCOPE_BITS-1:0]   merge_scope,
  output logic [WAVE_BITS-1:0]    merge_wave,
  output logic                    line_added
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

  // entry write
  assign write         = stage_valid_q;
  assign write_row     = stage_row_q;
  assign write_address = stage_address_q;
  assign write_wave    = stage_wave_q;
  assign write_scope   = stage_scope_q;
  assign write_release = stage_release_q;

  if (WRITE_COMBINING) begin : g_combine

    // merge target: the wave's youngest entry, on the same line
    logic [ENTRIES-1:0] target;
    logic [2:0]         lookup_same_line;
    logic               merge_next;

    always_comb begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        target[entry] = mergeable[entry]
                      & (entry_address[entry] == stage_address_q)
                      & (entry_wave[entry] == stage_wave_q);
      end
    end

    // A lookup made in this cycle is still at the port (forward stage 1), so its line and wave come into
    // this compare straight from the pins.
    always_comb begin
      for (int stage = 0; stage < 3; stage++) begin
        lookup_same_line[stage] = lookup_valid[stage]
                                & (lookup_line[stage] == stage_address_q)
                                & (lookup_wave[stage] == stage_wave_q);
      end
    end

    assign merge_next = ~stage_release_q & (|target) & ~(|lookup_same_line);

    // decision register
    logic                    combine_valid_q;
    logic                    combine_merge_q;
    logic [ENTRIES-1:0]      combine_target_q;
    logic [ROW_BITS-1:0]     combine_row_q;
    logic [WAVE_BITS-1:0]    combine_wave_q;
    logic [SCOPE_BITS-1:0]   combine_scope_q;
    logic [DATA_BITS-1:0]    combine_data_q;
    logic [MASK_BITS-1:0]    combine_mask_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        combine_valid_q <= 1'b0;
        combine_merge_q <= 1'b0;
      end else begin
        combine_valid_q <= stage_valid_q;
        combine_merge_q <= stage_valid_q & merge_next;
      end
    end

    always_ff @(posedge clk) begin
      if (stage_valid_q) begin
        combine_target_q <= target;
        combine_row_q    <= stage_row_q;
        combine_wave_q   <= stage_wave_q;
        combine_scope_q  <= stage_scope_q;
        combine_data_q   <= stage_data_q;
        combine_mask_q   <= stage_mask_q;
      end
    end

    // A target that the selector picked in the deciding cycle is sending now, and its row can be read at
    // this edge. The merge is then cancelled and the line goes whole to the entry reserved at acceptance.
    logic cancel;

    assign cancel = |(combine_target_q & sending);
    assign merge  = combine_merge_q & ~cancel;

    // bank write
    assign bank_write = combine_valid_q;
    assign bank_row   = merge ? encode_row(BANK_ROWS'(combine_target_q)) : combine_row_q;
    assign bank_data  = combine_data_q;
    assign bank_mask  = combine_mask_q;
    assign bank_bytes = combine_mask_q | {MASK_BITS{~merge}};

    // The line's own entry took its tags in the deciding cycle, and a merge gives it back here.
    assign merge_entry = combine_target_q & {ENTRIES{merge}};
    assign merge_spare = ENTRIES'(decode_row(combine_row_q)) & {ENTRIES{merge}};
    assign merge_scope = combine_scope_q;
    assign merge_wave  = combine_wave_q;
    assign line_added  = combine_valid_q & ~merge;

  end else begin : g_whole

    // Base revision: every line is written whole in the cycle of its tags.
    logic unused_merge_inputs;

    assign unused_merge_inputs = ^{lookup_valid, lookup_line, lookup_wave, mergeable, sending,
                                   entry_address, entry_wave};

    assign bank_write = stage_valid_q;
    assign bank_row   = stage_row_q;
    assign bank_data  = stage_data_q;
    assign bank_mask  = stage_mask_q;
    assign bank_bytes = '1;

    assign merge       = 1'b0;
    assign merge_entry = '0;
    assign merge_spare = '0;
    assign merge_scope = '0;
    assign merge_wave  = '0;
    assign line_added  = stage_valid_q;

  end

endmodule
