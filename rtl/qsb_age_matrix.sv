// Age order of the entry pool. We keep one flop for every pair of entries, telling which of the two was
// allocated first, and an allocation marks the new entry younger than every other. The order gives the
// oldest entry of the drain selector's eligible vector and the youngest entry of a lookup's match vector,
// both in one cycle. Free entries carry stale order bits, which is harmless because no vector holds them.
module qsb_age_matrix #(
  parameter int ENTRIES = 48
) (
  input  logic               clk,
  input  logic               allocate,
  input  logic [ENTRIES-1:0] allocate_entry,
  input  logic [ENTRIES-1:0] eligible,
  output logic [ENTRIES-1:0] oldest,
  input  logic [ENTRIES-1:0] matched,
  output logic [ENTRIES-1:0] youngest
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // flop of the pair (first, second), first < second
  function automatic int pair_index(input int first, input int second);
    return first * ENTRIES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  logic [PAIRS-1:0]                order_q;
  logic [ENTRIES-1:0][ENTRIES-1:0] earlier;
  logic [ENTRIES-1:0][ENTRIES-1:0] later;

  // order update
  always_ff @(posedge clk) begin
    if (allocate) begin
      for (int first = 0; first < ENTRIES; first++) begin
        for (int second = first + 1; second < ENTRIES; second++) begin
          if (allocate_entry[second]) begin
            order_q[pair_index(first, second)] <= 1'b1;
          end else if (allocate_entry[first]) begin
            order_q[pair_index(first, second)] <= 1'b0;
          end
        end
      end
    end
  end

  // full matrix, earlier[i][j] set when entry i was allocated before entry j
  always_comb begin
    for (int row = 0; row < ENTRIES; row++) begin
      for (int column = 0; column < ENTRIES; column++) begin
        if (row < column) begin
          earlier[row][column] = order_q[pair_index(row, column)];
        end else if (row > column) begin
          earlier[row][column] = ~order_q[pair_index(column, row)];
        end else begin
          earlier[row][column] = 1'b0;
        end
        later[column][row] = earlier[row][column];
      end
    end
  end

  // oldest eligible and youngest match
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      oldest[entry]   = eligible[entry] & ~|(eligible & later[entry]);
      youngest[entry] = matched[entry] & ~|(matched & earlier[entry]);
    end
  end

endmodule
