// Store input stage. A line is accepted into the west input register when st_valid meets
// st_ready, together with the free entry chosen for it a cycle earlier, and in the next cycle it is written
// to the entry's tags and to its row in every bank. The next free entry is chosen twice each cycle, once
// from the entries that are free and not being written and once also without the entry that an acceptance
// in this cycle takes, so the late st_valid only selects between the two. With write combining the wave's
// open entry is found at acceptance, its line is compared with the store's in the next cycle, and the
// banks are written in that same cycle, either into the target through the byte mask or whole into the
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
  // merge compare: lookups at the port and in forward stage 2, and the entries
  input  logic [1:0]                           lookup_valid,
  input  logic [1:0][ADDRESS_BITS-1:0]         lookup_line,
  input  logic [1:0][WAVE_BITS-1:0]            lookup_wave,
  input  logic [ENTRIES-1:0]                   mergeable,
  input  logic [ENTRIES-1:0]                   takeable,
  input  logic [ENTRIES-1:0][ADDRESS_BITS-1:0] entry_address,
  input  logic [ENTRIES-1:0][WAVE_BITS-1:0]    entry_wave,
  // merge decision, in the cycle of the bank write
  output logic                    write_merge,
  // merge, a cycle after its bank write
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

  // The reset clears ready_q only at the end of its first cycle, so st_ready is gated by the
  // reset itself and takes no store in that cycle. The registers keep the ungated acceptance,
  // which spares a term on every enable of the input register: in that cycle the reset clears
  // every register that a store would set, and the line's data are qualified by those.
  assign accept   = st_valid & ready_q;
  assign st_ready = ready_q & ~reset;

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

    // candidate: the wave's open entry, found at acceptance
    logic [ENTRIES-1:0] candidate_next;
    logic               follow_next;
    logic [1:0]         lookup_ahead;

    always_comb begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        candidate_next[entry] = mergeable[entry] & (entry_wave[entry] == st_wave);
      end
    end

    // A store of the same wave one cycle ahead is still deciding, and its entry has no flag yet. Its line
    // is compared here, so that the deciding cycle reads no entry for it.
    logic follow_line_next;

    assign follow_next      = stage_valid_q & (stage_wave_q == st_wave);
    assign follow_line_next = stage_address_q == st_addr;

    always_comb begin
      for (int stage = 0; stage < 2; stage++) begin
        lookup_ahead[stage] = lookup_valid[stage]
                            & (lookup_line[stage] == st_addr)
                            & (lookup_wave[stage] == st_wave);
      end
    end

    logic [ENTRIES-1:0] stage_candidate_q;
    logic               stage_follow_q;
    logic               stage_follow_line_q;
    logic               stage_lookup_q;

    always_ff @(posedge clk) begin
      if (accept) begin
        stage_candidate_q   <= candidate_next;
        stage_follow_q      <= follow_next;
        stage_follow_line_q <= follow_line_next;
        stage_lookup_q      <= |lookup_ahead;
      end
    end

    // decision register
    logic                    decided_valid_q;
    logic                    decided_merge_q;
    logic [ENTRIES-1:0]      decided_target_q;
    logic [ROW_BITS-1:0]     decided_row_q;
    logic [WAVE_BITS-1:0]    decided_wave_q;
    logic [SCOPE_BITS-1:0]   decided_scope_q;

    // deciding cycle
    logic [ENTRIES-1:0]      followed;
    logic [ENTRIES-1:0]      target;
    logic [ADDRESS_BITS-1:0] candidate_address;
    logic                    same_line;
    logic                    target_open;
    logic                    lookup_now;
    logic                    merge_now;

    assign followed = decided_merge_q ? decided_target_q : ENTRIES'(decode_row(decided_row_q));
    assign target   = stage_follow_q ? followed : stage_candidate_q;

    always_comb begin
      candidate_address = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        candidate_address = candidate_address
                          | (entry_address[entry] & {ADDRESS_BITS{stage_candidate_q[entry]}});
      end
    end

    assign same_line = stage_follow_q ? stage_follow_line_q : (candidate_address == stage_address_q);

    // A pick of the target in the acceptance cycle reads its row at the edge of this write, and leaves it
    // sending now, so the target must still be pending.
    assign target_open = |(target & takeable);
    assign lookup_now  = lookup_valid[0]
                       & (lookup_line[0] == stage_address_q)
                       & (lookup_wave[0] == stage_wave_q);
    assign merge_now   = stage_valid_q
                       & ~stage_release_q
                       & target_open
                       & same_line
                       & ~stage_lookup_q
                       & ~lookup_now;

    always_ff @(posedge clk) begin
      if (reset) begin
        decided_valid_q <= 1'b0;
        decided_merge_q <= 1'b0;
      end else begin
        decided_valid_q <= stage_valid_q;
        decided_merge_q <= merge_now;
      end
    end

    always_ff @(posedge clk) begin
      if (stage_valid_q) begin
        decided_target_q <= target;
        decided_row_q    <= stage_row_q;
        decided_wave_q   <= stage_wave_q;
        decided_scope_q  <= stage_scope_q;
      end
    end

    // bank write
    assign bank_write  = stage_valid_q;
    assign bank_row    = merge_now ? encode_row(BANK_ROWS'(target)) : stage_row_q;
    assign bank_data   = stage_data_q;
    assign bank_mask   = stage_mask_q;
    assign bank_bytes  = stage_mask_q | {MASK_BITS{~merge_now}};
    assign write_merge = merge_now;

    // The line's own entry took its tags with the bank write, and a merge gives it back a cycle later.
    assign merge       = decided_merge_q;
    assign merge_entry = decided_target_q & {ENTRIES{decided_merge_q}};
    assign merge_spare = ENTRIES'(decode_row(decided_row_q)) & {ENTRIES{decided_merge_q}};
    assign merge_scope = decided_scope_q;
    assign merge_wave  = decided_wave_q;
    assign line_added  = decided_valid_q & ~decided_merge_q;

  end else begin : g_whole

    // Base revision: every line is written whole in the cycle of its tags.
    logic unused_merge_inputs;

    assign unused_merge_inputs = ^{lookup_valid, lookup_line, lookup_wave, mergeable, takeable,
                                   entry_address, entry_wave};

    assign bank_write = stage_valid_q;
    assign bank_row   = stage_row_q;
    assign bank_data  = stage_data_q;
    assign bank_mask  = stage_mask_q;
    assign bank_bytes = '1;

    assign write_merge = 1'b0;
    assign merge       = 1'b0;
    assign merge_entry = '0;
    assign merge_spare = '0;
    assign merge_scope = '0;
    assign merge_wave  = '0;
    assign line_added  = stage_valid_q;

  end

endmodule
