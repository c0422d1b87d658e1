// Drain selector. Each cycle the registered eligible vector goes through the age matrix, the oldest entry
// is registered as the pick and its eligibility is cleared for the next cycle. Everything else that gates a
// pick (credits, watermarks, timeout, release override) is computed a cycle ahead into single flags. The
// registered pick reads the banks in the next cycle unless a forward hit owns the read port, in which case
// it waits in its register.
module qsb_drain_select
  import qsb_pkg::*;
#(
  parameter int ENTRIES = 48,
  parameter int CREDITS = 16
) (
  input  logic                   clk,
  input  logic                   reset,
  // eligibility and pick
  input  logic [ENTRIES-1:0]     candidate,
  output logic [ENTRIES-1:0]     eligible,
  input  logic [ENTRIES-1:0]     oldest,
  output logic [ENTRIES-1:0]     pick,
  input  logic                   allocate,
  input  logic                   release_held,
  // configuration
  input  logic [5:0]             watermark_high,
  input  logic [5:0]             watermark_low,
  input  logic [15:0]            timeout_cycles,
  // read port
  input  logic                   forward_read,
  output logic                   drain_read,
  output logic [ROW_BITS-1:0]    drain_row,
  output logic                   send_valid,
  output logic [ROW_BITS-1:0]    send_row,
  // credits
  input  logic                   sent,
  input  logic                   credit,
  output logic                   credit_error,
  output logic [COUNT_BITS-1:0]  lines_pending,
  output logic [CREDIT_BITS-1:0] credits_left
);

  localparam logic [CREDIT_BITS-1:0] CREDITS_FULL = CREDIT_BITS'(CREDITS);

  logic [ENTRIES-1:0]     eligible_q;
  logic [ENTRIES-1:0]     picked_q;
  logic                   pick_valid_q;
  logic                   send_valid_q;
  logic [ROW_BITS-1:0]    send_row_q;
  logic                   drain_on_q;
  logic                   drain_mode_q;
  logic                   credit_ok_q;
  logic                   credit_q;
  logic [CREDIT_BITS-1:0] credit_count_q;
  logic [CREDIT_BITS-1:0] unreserved_q;
  logic [COUNT_BITS-1:0]  queued_q;
  logic [COUNT_BITS-1:0]  pending_q;
  logic [15:0]            idle_q;

  // pick
  logic                   pick_allowed;
  logic                   pick_made;
  logic [ENTRIES-1:0]     eligible_next;

  assign pick_allowed  = drain_on_q & credit_ok_q & ~(pick_valid_q & forward_read);
  assign pick_made     = pick_allowed & (|eligible_q);
  assign pick          = oldest & {ENTRIES{pick_allowed}};
  assign eligible_next = candidate & ~pick;
  assign eligible      = eligible_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      eligible_q   <= '0;
      pick_valid_q <= 1'b0;
    end else begin
      eligible_q   <= eligible_next;
      pick_valid_q <= pick_made | (pick_valid_q & forward_read);
    end
  end

  always_ff @(posedge clk) begin
    if (pick_made) begin
      picked_q <= oldest;
    end
  end

  // read port and the cycle of bank data
  assign drain_read = pick_valid_q & ~forward_read;
  assign drain_row  = encode_row(BANK_ROWS'(picked_q));

  always_ff @(posedge clk) begin
    if (reset) begin
      send_valid_q <= 1'b0;
    end else begin
      send_valid_q <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read) begin
      send_row_q <= drain_row;
    end
  end

  assign send_valid = send_valid_q;
  assign send_row   = send_row_q;

  // Credits are counted twice. The credit count follows the port (spent at dr_valid) and judges returned
  // credits, while the unreserved count is spent at the pick, so a line in flight is never given a credit
  // that another pick has taken.
  logic                   credit_accept;
  logic [CREDIT_BITS-1:0] unreserved_kept;
  logic [CREDIT_BITS-1:0] unreserved_picked;
  logic [CREDIT_BITS-1:0] unreserved_next;

  assign credit_accept     = credit_q & (credit_count_q != CREDITS_FULL);
  assign credit_error      = credit_q & (credit_count_q == CREDITS_FULL);
  assign unreserved_kept   = unreserved_q + CREDIT_BITS'(credit_accept);
  assign unreserved_picked = unreserved_kept - CREDIT_BITS'(1);
  assign unreserved_next   = pick_made ? unreserved_picked : unreserved_kept;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q       <= 1'b0;
      credit_count_q <= CREDITS_FULL;
      unreserved_q   <= CREDITS_FULL;
      credit_ok_q    <= (CREDITS != 0);
    end else begin
      credit_q       <= credit;
      credit_count_q <= credit_count_q - CREDIT_BITS'(sent) + CREDIT_BITS'(credit_accept);
      unreserved_q   <= unreserved_next;
      credit_ok_q    <= pick_made ? (unreserved_picked != '0) : (unreserved_kept != '0);
    end
  end

  assign credits_left = credit_count_q;

  // queued (not picked) and pending (not sent) line counts
  logic [COUNT_BITS-1:0] queued_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      queued_q  <= '0;
      pending_q <= '0;
    end else begin
      queued_q  <= queued_next;
      pending_q <= pending_q + COUNT_BITS'(allocate) - COUNT_BITS'(send_valid_q);
    end
  end

  assign lines_pending = pending_q;

  // The timeout counts cycles with queued lines and no pick. It holds draining on until a line is picked,
  // so below the low watermark each expiry sends exactly one line.
  logic expired;

  assign expired = (queued_q != '0) & (idle_q >= timeout_cycles);

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_q <= '0;
    end else if (pick_made | (queued_q == '0)) begin
      idle_q <= '0;
    end else if (!expired) begin
      idle_q <= idle_q + 16'd1;
    end
  end

  // The watermarks compare the queued count after this cycle's pick, so that draining stops with exactly
  // the low watermark's number of lines left unsent. Both outcomes of the pick are prepared, and the pick
  // only selects between them.
  logic mode_kept;
  logic mode_picked;
  logic drain_mode_next;

  if (WRITE_COMBINING) begin : g_late_allocate

    // A line is counted in the cycle of its bank write, once the merge is known, and that comes late.
    // The queued count is prepared one below, at and one above the register, and the allocation and the
    // pick only select.
    logic [COUNT_BITS-1:0] queued_below;
    logic [COUNT_BITS-1:0] queued_above;
    logic                  mode_below;
    logic                  mode_level;
    logic                  mode_above;

    assign queued_below = queued_q - COUNT_BITS'(1);
    assign queued_above = queued_q + COUNT_BITS'(1);

    assign mode_below = (queued_below >= COUNT_BITS'(watermark_high))
                      | (drain_mode_q & (queued_below > COUNT_BITS'(watermark_low)));
    assign mode_level = (queued_q >= COUNT_BITS'(watermark_high))
                      | (drain_mode_q & (queued_q > COUNT_BITS'(watermark_low)));
    assign mode_above = (queued_above >= COUNT_BITS'(watermark_high))
                      | (drain_mode_q & (queued_above > COUNT_BITS'(watermark_low)));

    assign mode_kept       = (allocate ? mode_above : mode_level) | expired;
    assign mode_picked     = allocate ? mode_level : mode_below;
    assign drain_mode_next = pick_made ? mode_picked : mode_kept;
    assign queued_next     = pick_made ? (allocate ? queued_q : queued_below)
                                       : (allocate ? queued_above : queued_q);

  end else begin : g_early_allocate

    logic [COUNT_BITS-1:0] queued_kept;
    logic [COUNT_BITS-1:0] queued_picked;

    assign queued_kept   = queued_q + COUNT_BITS'(allocate);
    assign queued_picked = queued_kept - COUNT_BITS'(1);

    assign mode_kept       = (queued_kept >= COUNT_BITS'(watermark_high))
                           | expired
                           | (drain_mode_q & (queued_kept > COUNT_BITS'(watermark_low)));
    assign mode_picked     = (queued_picked >= COUNT_BITS'(watermark_high))
                           | (drain_mode_q & (queued_picked > COUNT_BITS'(watermark_low)));
    assign drain_mode_next = pick_made ? mode_picked : mode_kept;
    assign queued_next     = pick_made ? queued_picked : queued_kept;

  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_mode_q <= 1'b0;
      drain_on_q   <= 1'b0;
    end else begin
      drain_mode_q <= drain_mode_next;
      drain_on_q   <= drain_mode_next | release_held;
    end
  end

endmodule
