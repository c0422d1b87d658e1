// Capture through the falling-edge scan flip-flops of the gate-level netlist
`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS = 16;
  localparam int MAX_HEADS = 4;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_clk_en = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  quire_sb dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .axi_rst_n  (1'b1),
    .axi_clk_en (axi_clk_en),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Falling-edge heads, one line each: the chain of the rising-edge flip-flop that
  // takes the head's output, the shift cycles from its capture to scan_out, and the
  // inversion from rst_n to scan_out
  int heads = 0;
  int chain_of [MAX_HEADS];
  int cycles_of [MAX_HEADS];
  int inversion_of [MAX_HEADS];

  task automatic read_heads();
    string path;
    int file;
    int chain;
    int cycles;
    int inversion;
    if (!$value$plusargs("heads=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +heads=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d\n", chain, cycles, inversion) == 3) begin
      if (heads == MAX_HEADS || chain < 0 || chain >= CHAINS || cycles < 0) begin
        $fatal(1, "SCAN FAIL: bad line for chain %0d in %s", chain, path);
      end
      chain_of[heads] = chain;
      cycles_of[heads] = cycles;
      inversion_of[heads] = inversion;
      heads++;
    end
    $fclose(file);
    if (heads == 0) begin
      $fatal(1, "SCAN FAIL: no falling-edge head in %s", path);
    end
  endtask

  // The tester drives every input just after the rising edge, as the shift-mode
  // constraints allow. With scan_en low for one cycle, a falling-edge head takes
  // rst_n at the falling edge inside it, and the flip-flop that it drives takes the
  // head's output at the rising edge that ends it. Shifting then brings that bit to
  // scan_out. The AXI phase input is held high in the capture cycle, so that the
  // AXI-edge clock gate passes that rising edge.
  initial begin
    int longest = 0;
    int captures = 0;
    int wrong = 0;

    read_heads();
    for (int head = 0; head < heads; head++) begin
      if (cycles_of[head] > longest) longest = cycles_of[head];
    end
    repeat (4) @(posedge clk);

    for (int value = 0; value < 2; value++) begin
      #1;
      scan_en = 1'b0;
      axi_clk_en = 1'b1;
      rst_n = value[0];
      @(posedge clk);
      #1;
      scan_en = 1'b1;
      axi_clk_en = 1'b0;
      rst_n = 1'b1;
      for (int cycle = 0; cycle <= longest; cycle++) begin
        for (int head = 0; head < heads; head++) begin
          if (cycle == cycles_of[head]) begin
            captures++;
            if (scan_out[chain_of[head]] !== (value[0] ^ inversion_of[head][0])) begin
              $display("head %0d: rst_n = %0d captured, scan_out[%0d] shows %b after %0d shift cycles",
                       head, value, chain_of[head], scan_out[chain_of[head]], cycle);
              wrong++;
            end
          end
        end
        @(posedge clk);
        #1;
      end
      @(posedge clk);
    end

    if (wrong != 0) begin
      $display("SCAN FAIL: %0d of %0d captures at falling-edge heads are wrong", wrong, captures);
      $fatal(1);
    end
    $display("SCAN PASS: %0d captures at falling-edge heads", captures);
    $finish;
  end

endmodule
