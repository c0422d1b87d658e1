// Scan shift through every chain of the gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 2048;
  localparam int EXTRA = 64;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // In shift mode the flip-flops take only their scan inputs, so every other input
  // is left open.
  quire_sb dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .axi_rst_n  (1'b1),
    .axi_clk_en (1'b0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  int parity [CHAINS];
  logic [CHAINS-1:0] history [MAX_LENGTH + EXTRA];
  logic [31:0] pattern [CHAINS];

  // Expected chains, one line each: chain, length, inversion parity
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_parity;
    int lines = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_parity) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: bad line for chain %0d in %s", chain, path);
      end
      length[chain] = chain_length;
      parity[chain] = chain_parity;
      lines++;
    end
    $fclose(file);
    if (lines != CHAINS) begin
      $fatal(1, "SCAN FAIL: %0d chains in %s, not %0d", lines, path, CHAINS);
    end
  endtask

  initial begin
    int longest = 0;
    int compared [CHAINS];
    int mismatches [CHAINS];
    int failed = 0;

    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) longest = length[chain];
      pattern[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // Shift a pseudo-random stream into each chain. After the edge of cycle t the
    // last flip-flop holds the bit shifted in at cycle t - length + 1.
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
        scan_in[chain] = pattern[chain][0];
      end
      history[cycle] = scan_in;
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          compared[chain]++;
          if (scan_out[chain] !== (history[cycle - length[chain] + 1][chain] ^ parity[chain][0])) begin
            mismatches[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: length %0d, parity %0d, %0d bits compared, %0d wrong",
               chain, length[chain], parity[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < EXTRA) failed++;
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains do not shift", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains shift", CHAINS);
    $finish;
  end

endmodule
