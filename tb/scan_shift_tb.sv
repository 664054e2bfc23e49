// ============================================================================
// scan_shift_tb.sv: shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      CHAINS     = 8;
  localparam int      MARGIN     = 64;
  localparam int      MAX_CYCLES = 65536;
  localparam realtime PERIOD     = 10.0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  sched_top dut (
    .clk         (clk),
    .apb_clk     (clk),
    .rst_n       (1'b1),
    .apb_rst_n   (1'b1),
    .test_mode   (1'b1),
    .scan_enable (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  sched_slice dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .test_mode   (1'b1),
    .scan_enable (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Shift
  // ==========================================================================

  int chain_length   [CHAINS];
  bit chain_inverted [CHAINS];
  bit pattern        [CHAINS][MAX_CYCLES];
  int checked        [CHAINS];
  int wrong          [CHAINS];
  int given_length;
  int given_inverted;
  int cycles;
  int seed;
  int failed;
  int shifted;
  bit expected;

  initial begin
    // lengths and inversions from the chain description
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length)
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), given_inverted)) begin
        $display("SCAN FAIL no length or inversion given for chain %0d", chain);
        $finish;
      end
      chain_length[chain]   = given_length;
      chain_inverted[chain] = given_inverted;
      if (chain_length[chain] + MARGIN > cycles)
        cycles = chain_length[chain] + MARGIN;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL a chain is longer than %0d flops", MAX_CYCLES - MARGIN);
      $finish;
    end

    // A random burst leads and zeros follow. The burst passes every flop of
    // the chain while most of the logic stays quiet, which keeps the event
    // count of the gate-level run low.
    seed = 1;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain][cycle] = cycle < MARGIN ? $random(seed) : 1'b0;

    // Inputs change at the falling edge, outputs are sampled just before
    // the rising edge that ends the cycle.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #(PERIOD / 2 - 0.1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted = cycle - chain_length[chain];
        if (shifted >= 0) begin
          expected = pattern[chain][shifted] ^ chain_inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0)
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            wrong[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0s, %0d bits checked, %0d wrong", chain,
               chain_length[chain], chain_inverted[chain] ? "inverting" : "not inverting",
               checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] < MARGIN)
        failed = 1;
    end
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
