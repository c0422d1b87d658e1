// Entry table of the pool, holding every entry's line tags, state, widest acknowledged scope and release
// hold in flops. An entry is written one cycle after its store is accepted, picked and sent by the drain
// selector, and freed in the cycle after the registered acknowledgment that reaches its own scope. We keep
// release order with a per-entry count of the older entries of its wave that hold it, which are the older
// releases for a plain line and every older entry for a release. The count starts from per-wave counts at
// allocation and is counted down as those entries are freed. With write combining every store still takes
// its entry here, and a store that merges gives it back a cycle later, when the target takes its scope.
module qsb_entry_table
  import qsb_pkg::*;
#(
  parameter int ENTRIES = 48
) (
  input  logic                                  clk,
  input  logic                                  reset,
  // allocation
  input  logic                                  write,
  input  logic [ROW_BITS-1:0]                   write_row,
  input  logic [ADDRESS_BITS-1:0]               write_address,
  input  logic [WAVE_BITS-1:0]                  write_wave,
  input  logic [SCOPE_BITS-1:0]                 write_scope,
  input  logic                                  write_release,
  output logic [ENTRIES-1:0]                    allocate_entry,
  output logic [ENTRIES-1:0]                    free,
  // merge
  input  logic                                  write_merge,
  input  logic                                  merge,
  input  logic [ENTRIES-1:0]                    merge_entry,
  input  logic [ENTRIES-1:0]                    merge_spare,
  input  logic [SCOPE_BITS-1:0]                 merge_scope,
  input  logic [WAVE_BITS-1:0]                  merge_wave,
  input  logic                                  line_added,
  output logic [ENTRIES-1:0]                    mergeable,
  output logic [ENTRIES-1:0]                    takeable,
  // drain
  output logic [ENTRIES-1:0]                    candidate,
  input  logic [ENTRIES-1:0]                    pick,
  output logic                                  release_held,
  input  logic                                  sent,
  input  logic [ROW_BITS-1:0]                   sent_row,
  input  logic [ROW_BITS-1:0]                   read_row,
  output logic [ADDRESS_BITS-1:0]               read_address,
  output logic [WAVE_BITS-1:0]                  read_wave,
  output logic [SCOPE_BITS-1:0]                 read_scope,
  output logic                                  read_release,
  // acknowledgments
  input  logic                                  ack_valid,
  input  logic [ROW_BITS-1:0]                   ack_id,
  input  logic [SCOPE_BITS-1:0]                 ack_scope,
  output logic                                  ack_id_error,
  output logic                                  ack_state_error,
  output logic                                  release_freed,
  // forwarding
  output logic [ENTRIES-1:0]                    forwardable,
  output logic [ENTRIES-1:0][ADDRESS_BITS-1:0]  entry_address,
  output logic [ENTRIES-1:0][WAVE_BITS-1:0]     entry_wave,
  // status
  output logic [COUNT_BITS-1:0]                 entries_held
);

  logic [ENTRIES-1:0][1:0]              state_q;
  logic [ENTRIES-1:0][ADDRESS_BITS-1:0] address_q;
  logic [ENTRIES-1:0][WAVE_BITS-1:0]    wave_q;
  logic [ENTRIES-1:0][SCOPE_BITS-1:0]   scope_q;
  logic [ENTRIES-1:0]                   release_q;
  logic [ENTRIES-1:0][SCOPE_BITS-1:0]   reached_q;
  logic [ENTRIES-1:0]                   acked_q;
  logic [ENTRIES-1:0][ROW_BITS-1:0]     older_q;
  logic [WAVES-1:0][ROW_BITS-1:0]       wave_held_q;
  logic [WAVES-1:0][ROW_BITS-1:0]       wave_releases_q;
  logic [COUNT_BITS-1:0]                held_count_q;
  logic                                 ack_valid_q;
  logic [ROW_BITS-1:0]                  ack_id_q;
  logic [SCOPE_BITS-1:0]                ack_scope_q;

  // acknowledgment input register
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_valid) begin
      ack_id_q    <= ack_id;
      ack_scope_q <= ack_scope;
    end
  end

  // row decodes
  logic [ENTRIES-1:0] sent_entry;
  logic [ENTRIES-1:0] ack_entry;

  assign allocate_entry = ENTRIES'(decode_row(write_row)) & {ENTRIES{write}};
  assign sent_entry     = ENTRIES'(decode_row(sent_row)) & {ENTRIES{sent}};
  assign ack_entry      = ENTRIES'(decode_row(ack_id_q)) & {ENTRIES{ack_valid_q}};

  // acknowledgment of drained entries
  logic [ENTRIES-1:0]                 pending;
  logic [ENTRIES-1:0]                 ack_hit;
  logic [ENTRIES-1:0][SCOPE_BITS-1:0] reached_next;
  logic [ENTRIES-1:0]                 free_now;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free[entry]         = state_q[entry] == ENTRY_FREE;
      pending[entry]      = state_q[entry] == ENTRY_PENDING;
      ack_hit[entry]      = ack_entry[entry] & (state_q[entry] == ENTRY_DRAINED);
      reached_next[entry] = (ack_scope_q > reached_q[entry]) ? ack_scope_q : reached_q[entry];
      free_now[entry]     = ack_hit[entry] & (reached_next[entry] >= scope_q[entry]);
    end
  end

  assign ack_id_error    = ack_valid_q & (ack_id_q >= ROW_BITS'(ENTRIES));
  assign ack_state_error = ack_valid_q & (ack_id_q < ROW_BITS'(ENTRIES)) & ~(|ack_hit);

  // The entry freed by this cycle's acknowledgment is registered as a free event, and the hold counts
  // follow the event a cycle later to keep the acknowledgment path short. A line written before the event
  // counts the freed entry and is counted down by the event with the other entries of its wave.
  logic                 free_valid;
  logic                 free_release;
  logic [WAVE_BITS-1:0] free_wave;
  logic                 event_valid_q;
  logic                 event_release_q;
  logic [WAVE_BITS-1:0] event_wave_q;

  always_comb begin
    free_wave = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_wave = free_wave | (wave_q[entry] & {WAVE_BITS{free_now[entry]}});
    end
  end

  assign free_valid    = |free_now;
  assign free_release  = |(free_now & release_q);
  assign release_freed = free_release;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid_q <= 1'b0;
    end else begin
      event_valid_q <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (free_valid) begin
      event_release_q <= free_release;
      event_wave_q    <= free_wave;
    end
  end

  // release holds
  logic [ENTRIES-1:0]  release_count_down;
  logic [ENTRIES-1:0]  unheld_next;
  logic [ROW_BITS-1:0] older_start;
  logic                write_event_same_wave;
  logic                write_merge_same_wave;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      release_count_down[entry] = event_valid_q
                                & (event_wave_q == wave_q[entry])
                                & (release_q[entry] | event_release_q);
      unheld_next[entry]        = (older_q[entry] == '0)
                                | ((older_q[entry] == ROW_BITS'(1)) & release_count_down[entry]);
    end
  end

  assign write_event_same_wave = event_valid_q
                               & (event_wave_q == write_wave)
                               & (write_release | event_release_q);
  assign write_merge_same_wave = merge & (merge_wave == write_wave);
  assign older_start           = (write_release ? wave_held_q[write_wave] - ROW_BITS'(write_merge_same_wave)
                                                : wave_releases_q[write_wave])
                               - ROW_BITS'(write_event_same_wave);
  assign release_held          = (|(release_q & ~free & ~free_now)) | (write & write_release);

  // The own entry of a merging store must never be picked. The decision comes late in the cycle of its
  // allocation and keeps it out of the next cycle's eligible vector, and the merge a cycle later keeps it out
  // until it is free.
  assign candidate = ((pending & unheld_next)
                     | (allocate_entry & {ENTRIES{(older_start == '0) & ~write_merge}}))
                   & ~merge_spare;

  // entry state
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (reset) begin
        state_q[entry] <= ENTRY_FREE;
      end else if (allocate_entry[entry]) begin
        state_q[entry] <= ENTRY_PENDING;
      end else if (pick[entry]) begin
        state_q[entry] <= ENTRY_SENDING;
      end else if (sent_entry[entry]) begin
        state_q[entry] <= ENTRY_DRAINED;
      end else if (free_now[entry] | merge_spare[entry]) begin
        state_q[entry] <= ENTRY_FREE;
      end
    end
  end

  // tags, reached scope and hold count
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate_entry[entry]) begin
        address_q[entry] <= write_address;
        wave_q[entry]    <= write_wave;
        scope_q[entry]   <= write_scope;
        release_q[entry] <= write_release;
      end else if (merge_entry[entry] & (merge_scope > scope_q[entry])) begin
        scope_q[entry] <= merge_scope;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate_entry[entry]) begin
        reached_q[entry] <= SCOPE_WAVEFRONT;
        acked_q[entry]   <= 1'b0;
      end else if (ack_hit[entry]) begin
        reached_q[entry] <= reached_next[entry];
        acked_q[entry]   <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate_entry[entry]) begin
        older_q[entry] <= older_start;
      end else if (release_count_down[entry]) begin
        older_q[entry] <= older_q[entry] - ROW_BITS'(1);
      end
    end
  end

  // per-wave counts of held entries and held releases
  logic [WAVES-1:0] wave_written;
  logic [WAVES-1:0] wave_freed;
  logic [WAVES-1:0] wave_merged;

  always_comb begin
    for (int wave = 0; wave < WAVES; wave++) begin
      wave_written[wave] = write & (write_wave == WAVE_BITS'(wave));
      wave_freed[wave]   = event_valid_q & (event_wave_q == WAVE_BITS'(wave));
      wave_merged[wave]  = merge & (merge_wave == WAVE_BITS'(wave));
    end
  end

  always_ff @(posedge clk) begin
    for (int wave = 0; wave < WAVES; wave++) begin
      if (reset) begin
        wave_held_q[wave]     <= '0;
        wave_releases_q[wave] <= '0;
      end else begin
        wave_held_q[wave]     <= wave_held_q[wave]
                               + ROW_BITS'(wave_written[wave])
                               - ROW_BITS'(wave_freed[wave])
                               - ROW_BITS'(wave_merged[wave]);
        wave_releases_q[wave] <= wave_releases_q[wave]
                               + ROW_BITS'(wave_written[wave] & write_release)
                               - ROW_BITS'(wave_freed[wave] & event_release_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_count_q <= '0;
    end else begin
      held_count_q <= held_count_q + COUNT_BITS'(line_added) - COUNT_BITS'(free_valid);
    end
  end

  assign entries_held = held_count_q;

  // tags of the row being sent
  logic [ENTRIES-1:0] read_entry;

  assign read_entry = ENTRIES'(decode_row(read_row));

  always_comb begin
    read_address = '0;
    read_wave    = '0;
    read_scope   = '0;
    read_release = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      read_address = read_address | (address_q[entry] & {ADDRESS_BITS{read_entry[entry]}});
      read_wave    = read_wave | (wave_q[entry] & {WAVE_BITS{read_entry[entry]}});
      read_scope   = read_scope | (scope_q[entry] & {SCOPE_BITS{read_entry[entry]}});
      read_release = read_release | (release_q[entry] & read_entry[entry]);
    end
  end

  // lookup view
  assign forwardable   = ~free & ~acked_q & ~ack_hit;
  assign entry_address = address_q;
  assign entry_wave    = wave_q;

  // Merge targets. Each entry flags whether it is the youngest of its wave; a store that merges took that
  // flag at allocation, so the target gets it back in the cycle of the merge. Once the youngest entry of a
  // wave is picked, every older entry of the wave is too, so a freed youngest entry hands its flag to no one.
  if (WRITE_COMBINING) begin : g_youngest
    logic [ENTRIES-1:0] youngest_q;
    logic [ENTRIES-1:0] youngest;

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (allocate_entry[entry]) begin
          youngest_q[entry] <= 1'b1;
        end else if (write & (wave_q[entry] == write_wave)) begin
          youngest_q[entry] <= 1'b0;
        end else if (merge_entry[entry]) begin
          youngest_q[entry] <= 1'b1;
        end
      end
    end

    assign youngest  = (youngest_q & ~merge_spare) | merge_entry;
    assign mergeable = pending & ~release_q & youngest;
    assign takeable  = pending & ~release_q;
  end else begin : g_no_youngest
    assign mergeable = '0;
    assign takeable  = '0;
  end

endmodule
