// ============================================================================
// four_state_tb.sv: control outputs known after reset, in Icarus
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam realtime PERIOD       = 1.0;
  localparam realtime APB_PERIOD   = 10.0;
  localparam realtime APB_PHASE    = 3.37;
  localparam int      RESET_CYCLES = 100;
  localparam int      IDLE_CYCLES  = 50;
  localparam int      RUN_CYCLES   = 500;
  localparam int      APB_TIMEOUT  = 50;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;

  logic         enq0_valid = 1'b0;
  logic         enq1_valid = 1'b0;
  logic [127:0] enq0_descriptor = '0;
  logic [127:0] enq1_descriptor = '0;
  logic [5:0]   enq0_group = '0;
  logic [5:0]   enq1_group = '0;
  logic [1:0]   enq0_priority = '0;
  logic [1:0]   enq1_priority = '0;
  wire          enq0_ready;
  wire          enq1_ready;

  logic [15:0]  pull_valid = '0;
  wire  [15:0]  pull_ready;
  wire  [15:0]  grant_valid;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  logic         test_mode = 1'b0;
  logic         scan_enable = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  sched_top dut (
    .clk (clk), .rst_n (rst_n), .apb_clk (apb_clk), .apb_rst_n (apb_rst_n),
    .enq0_valid (enq0_valid), .enq0_ready (enq0_ready), .enq0_descriptor (enq0_descriptor),
    .enq0_group (enq0_group), .enq0_priority (enq0_priority),
    .enq1_valid (enq1_valid), .enq1_ready (enq1_ready), .enq1_descriptor (enq1_descriptor),
    .enq1_group (enq1_group), .enq1_priority (enq1_priority),
    .pull00_valid (pull_valid[0]),  .pull00_ready (pull_ready[0]),  .grant00_valid (grant_valid[0]),
    .pull01_valid (pull_valid[1]),  .pull01_ready (pull_ready[1]),  .grant01_valid (grant_valid[1]),
    .pull02_valid (pull_valid[2]),  .pull02_ready (pull_ready[2]),  .grant02_valid (grant_valid[2]),
    .pull03_valid (pull_valid[3]),  .pull03_ready (pull_ready[3]),  .grant03_valid (grant_valid[3]),
    .pull04_valid (pull_valid[4]),  .pull04_ready (pull_ready[4]),  .grant04_valid (grant_valid[4]),
    .pull05_valid (pull_valid[5]),  .pull05_ready (pull_ready[5]),  .grant05_valid (grant_valid[5]),
    .pull06_valid (pull_valid[6]),  .pull06_ready (pull_ready[6]),  .grant06_valid (grant_valid[6]),
    .pull07_valid (pull_valid[7]),  .pull07_ready (pull_ready[7]),  .grant07_valid (grant_valid[7]),
    .pull08_valid (pull_valid[8]),  .pull08_ready (pull_ready[8]),  .grant08_valid (grant_valid[8]),
    .pull09_valid (pull_valid[9]),  .pull09_ready (pull_ready[9]),  .grant09_valid (grant_valid[9]),
    .pull10_valid (pull_valid[10]), .pull10_ready (pull_ready[10]), .grant10_valid (grant_valid[10]),
    .pull11_valid (pull_valid[11]), .pull11_ready (pull_ready[11]), .grant11_valid (grant_valid[11]),
    .pull12_valid (pull_valid[12]), .pull12_ready (pull_ready[12]), .grant12_valid (grant_valid[12]),
    .pull13_valid (pull_valid[13]), .pull13_ready (pull_ready[13]), .grant13_valid (grant_valid[13]),
    .pull14_valid (pull_valid[14]), .pull14_ready (pull_ready[14]), .grant14_valid (grant_valid[14]),
    .pull15_valid (pull_valid[15]), .pull15_ready (pull_ready[15]), .grant15_valid (grant_valid[15]),
    .grant00_descriptor (), .grant01_descriptor (), .grant02_descriptor (), .grant03_descriptor (),
    .grant04_descriptor (), .grant05_descriptor (), .grant06_descriptor (), .grant07_descriptor (),
    .grant08_descriptor (), .grant09_descriptor (), .grant10_descriptor (), .grant11_descriptor (),
    .grant12_descriptor (), .grant13_descriptor (), .grant14_descriptor (), .grant15_descriptor (),
    .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr), .apb_pwdata (apb_pwdata), .apb_prdata (apb_prdata),
    .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),
    .test_mode (test_mode), .scan_enable (scan_enable), .scan_in (scan_in), .scan_out (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(APB_PHASE);
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  // ==========================================================================
  // Control outputs in every cycle after the resets
  // ==========================================================================

  bit checking;
  int cycle;
  int unknown;
  int enqueues;
  int pulls;
  int grants;
  int apb_done;
  int reset_cycles;

  task automatic report_unknown(input string name, input logic value);
    if ($isunknown(value)) begin
      if (unknown < 20)
        $display("cycle %0d: %s is %b", cycle, name, value);
      unknown++;
    end
  endtask

  // Outputs are sampled one tenth of a period after the rising edge, where
  // the inputs of the cycle are also driven.
  always @(posedge clk) begin
    #(PERIOD / 10);
    cycle++;
    if (checking) begin
      report_unknown("enq0_ready", enq0_ready);
      report_unknown("enq1_ready", enq1_ready);
      for (int core = 0; core < 16; core++) begin
        report_unknown($sformatf("pull%02d_ready", core), pull_ready[core]);
        report_unknown($sformatf("grant%02d_valid", core), grant_valid[core]);
      end
      report_unknown("apb_pready", apb_pready);
      report_unknown("apb_pslverr", apb_pslverr);
      grants += $countones(grant_valid);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(PERIOD / 10);
  endtask

  task automatic enqueue(input int port, input int group, input int priority_level, input int number);
    if (port == 0) begin
      enq0_valid = 1'b1; enq0_group = 6'(group); enq0_priority = 2'(priority_level);
      enq0_descriptor = 128'(number);
    end else begin
      enq1_valid = 1'b1; enq1_group = 6'(group); enq1_priority = 2'(priority_level);
      enq1_descriptor = 128'(number);
    end
    for (int wait_count = 0; wait_count < 40; wait_count++) begin
      wait_cycles(1);
      if ((port == 0 ? enq0_ready : enq1_ready) === 1'b1) begin
        enqueues++;
        break;
      end
    end
    enq0_valid = 1'b0;
    enq1_valid = 1'b0;
  endtask

  task automatic pull(input int core);
    pull_valid[core] = 1'b1;
    for (int wait_count = 0; wait_count < 40; wait_count++) begin
      wait_cycles(1);
      if (pull_ready[core] === 1'b1) begin
        pulls++;
        break;
      end
    end
    pull_valid[core] = 1'b0;
  endtask

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    #1.0;
    apb_psel = 1'b1; apb_pwrite = write; apb_paddr = address; apb_pwdata = data;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
    for (int wait_count = 0; wait_count < APB_TIMEOUT; wait_count++) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) begin
        apb_done++;
        break;
      end
    end
    #1.0;
    apb_psel = 1'b0; apb_penable = 1'b0;
  endtask

  initial begin
    // Both resets act together for ten apb_clk cycles, so that each domain
    // has taken its reset before the core reset ends. The core reset alone
    // may be shorter (+reset_cycles=N), and the APB reset ends last.
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = RESET_CYCLES;
    wait_cycles(reset_cycles);
    rst_n = 1'b1;
    #(2 * APB_PERIOD);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    wait_cycles(1);
    checking = 1'b1;
    $display("cycle %0d: both resets have ended", cycle);

    wait_cycles(IDLE_CYCLES);

    // a few transfers on every kind of port
    fork
      begin
        apb(1'b0, 12'h000, 32'h0);
        apb(1'b1, 12'h200, 32'h2);
        apb(1'b0, 12'h200, 32'h0);
      end
      begin
        for (int number = 0; number < 8; number++)
          enqueue(number % 2, (number * 7) % 48, number % 4, number);
      end
      begin
        wait_cycles(4);
        for (int core = 0; core < 16; core += 2)
          pull(core);
      end
    join

    while (cycle < RUN_CYCLES)
      wait_cycles(1);

    $display("%0d cycles checked: %0d enqueues, %0d pulls, %0d grants, %0d APB transfers, %0d unknown values",
             cycle, enqueues, pulls, grants, apb_done, unknown);
    if (unknown != 0)
      $display("FOUR-STATE FAIL a control output was unknown after the resets");
    else if (enqueues == 0 || pulls == 0 || grants == 0 || apb_done != 3)
      $display("FOUR-STATE FAIL the transfers did not all happen");
    else
      $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
