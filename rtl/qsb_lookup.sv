// Lookup pipeline of the forward path. Stage 1 registers the lookup at the west edge, stage 2 compares its
// line address and wave with every forwardable entry and registers the youngest match from the age
// matrix, and stage 3 presents a hit's row to the banks' read port, which a hit always owns. Stage 3 also
// carries the lookup's mask and tag on to the forward output registers.
module qsb_lookup
  import qsb_pkg::*;
#(
  parameter int ENTRIES = 48
) (
  input  logic                                 clk,
  input  logic                                 reset,
  // port
  input  logic                                 lk_valid,
  input  logic [ADDRESS_BITS-1:0]              lk_line,
  input  logic [MASK_BITS-1:0]                 lk_mask,
  input  logic [WAVE_BITS-1:0]                 lk_wave,
  input  logic [TAG_BITS-1:0]                  lk_tag,
  // entries
  input  logic [ENTRIES-1:0]                   forwardable,
  input  logic [ENTRIES-1:0][ADDRESS_BITS-1:0] entry_address,
  input  logic [ENTRIES-1:0][WAVE_BITS-1:0]    entry_wave,
  output logic [ENTRIES-1:0]                   matched,
  input  logic [ENTRIES-1:0]                   youngest,
  // read port
  output logic                                 forward_read,
  output logic [ROW_BITS-1:0]                  forward_row,
  // lookup in stage 2, for the merge compare
  output logic                                 compare_valid,
  output logic [ADDRESS_BITS-1:0]              compare_line,
  output logic [WAVE_BITS-1:0]                 compare_wave,
  // to the forward output registers
  output logic                                 lookup_taken,
  output logic                                 answer_valid,
  output logic                                 answer_hit,
  output logic [MASK_BITS-1:0]                 answer_mask,
  output logic [TAG_BITS-1:0]                  answer_tag
);

  // stage 1 input register
  logic                    stage1_valid_q;
  logic [ADDRESS_BITS-1:0] stage1_address_q;
  logic [WAVE_BITS-1:0]    stage1_wave_q;
  logic [MASK_BITS-1:0]    stage1_mask_q;
  logic [TAG_BITS-1:0]     stage1_tag_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= lk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lk_valid) begin
      stage1_address_q <= lk_line;
      stage1_wave_q    <= lk_wave;
      stage1_mask_q    <= lk_mask;
      stage1_tag_q     <= lk_tag;
    end
  end

  assign lookup_taken = stage1_valid_q;

  // stage 2 compare and youngest match
  logic                 stage2_valid_q;
  logic                 stage2_hit_q;
  logic [ENTRIES-1:0]   stage2_row_q;
  logic [MASK_BITS-1:0] stage2_mask_q;
  logic [TAG_BITS-1:0]  stage2_tag_q;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      matched[entry] = stage1_valid_q
                     & forwardable[entry]
                     & (entry_address[entry] == stage1_address_q)
                     & (entry_wave[entry] == stage1_wave_q);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid_q <= 1'b0;
      stage2_hit_q   <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
      stage2_hit_q   <= |matched;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid_q) begin
      stage2_row_q  <= youngest;
      stage2_mask_q <= stage1_mask_q;
      stage2_tag_q  <= stage1_tag_q;
    end
  end

  // stage 3 bank read
  logic                 stage3_valid_q;
  logic                 stage3_hit_q;
  logic [MASK_BITS-1:0] stage3_mask_q;
  logic [TAG_BITS-1:0]  stage3_tag_q;

  assign forward_read = stage2_hit_q;
  assign forward_row  = encode_row(BANK_ROWS'(stage2_row_q));

  // lookup in stage 2, which a merge must not pass
  assign compare_valid = stage1_valid_q;
  assign compare_line  = stage1_address_q;
  assign compare_wave  = stage1_wave_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid_q <= 1'b0;
      stage3_hit_q   <= 1'b0;
    end else begin
      stage3_valid_q <= stage2_valid_q;
      stage3_hit_q   <= stage2_hit_q;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid_q) begin
      stage3_mask_q <= stage2_mask_q;
      stage3_tag_q  <= stage2_tag_q;
    end
  end

  assign answer_valid = stage3_valid_q;
  assign answer_hit   = stage3_hit_q;
  assign answer_mask  = stage3_mask_q;
  assign answer_tag   = stage3_tag_q;

endmodule
