// ============================================================================
// four_state_unreset_top.sv: top whose grant00_valid flop has no reset
// ============================================================================

module sched_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enq0_valid,
  output logic         enq0_ready,
  input  logic [127:0] enq0_descriptor,
  input  logic [5:0]   enq0_group,
  input  logic [1:0]   enq0_priority,
  input  logic         enq1_valid,
  output logic         enq1_ready,
  input  logic [127:0] enq1_descriptor,
  input  logic [5:0]   enq1_group,
  input  logic [1:0]   enq1_priority,
  input  logic         pull00_valid, pull01_valid, pull02_valid, pull03_valid,
  input  logic         pull04_valid, pull05_valid, pull06_valid, pull07_valid,
  input  logic         pull08_valid, pull09_valid, pull10_valid, pull11_valid,
  input  logic         pull12_valid, pull13_valid, pull14_valid, pull15_valid,
  output logic         pull00_ready, pull01_ready, pull02_ready, pull03_ready,
  output logic         pull04_ready, pull05_ready, pull06_ready, pull07_ready,
  output logic         pull08_ready, pull09_ready, pull10_ready, pull11_ready,
  output logic         pull12_ready, pull13_ready, pull14_ready, pull15_ready,
  output logic         grant00_valid, grant01_valid, grant02_valid, grant03_valid,
  output logic         grant04_valid, grant05_valid, grant06_valid, grant07_valid,
  output logic         grant08_valid, grant09_valid, grant10_valid, grant11_valid,
  output logic         grant12_valid, grant13_valid, grant14_valid, grant15_valid,
  output logic [127:0] grant00_descriptor, grant01_descriptor, grant02_descriptor, grant03_descriptor,
  output logic [127:0] grant04_descriptor, grant05_descriptor, grant06_descriptor, grant07_descriptor,
  output logic [127:0] grant08_descriptor, grant09_descriptor, grant10_descriptor, grant11_descriptor,
  output logic [127:0] grant12_descriptor, grant13_descriptor, grant14_descriptor, grant15_descriptor,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic [15:0] pull_valid;
  logic [15:0] answer;
  logic        stuck;

  assign pull_valid = {pull15_valid, pull14_valid, pull13_valid, pull12_valid,
                       pull11_valid, pull10_valid, pull09_valid, pull08_valid,
                       pull07_valid, pull06_valid, pull05_valid, pull04_valid,
                       pull03_valid, pull02_valid, pull01_valid, pull00_valid};

  // Every pull is answered in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      answer <= '0;
    else
      answer <= pull_valid;
  end

  // The fault: a valid flop that reset never reaches
  always_ff @(posedge clk)
    stuck <= stuck | answer[0];

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n)
      apb_pready <= 1'b0;
    else
      apb_pready <= apb_psel & apb_penable & ~apb_pready;
  end

  assign enq0_ready  = rst_n;
  assign enq1_ready  = rst_n;
  assign apb_pslverr = 1'b0;
  assign apb_prdata  = '0;
  assign scan_out    = '0;

  assign {pull15_ready, pull14_ready, pull13_ready, pull12_ready,
          pull11_ready, pull10_ready, pull09_ready, pull08_ready,
          pull07_ready, pull06_ready, pull05_ready, pull04_ready,
          pull03_ready, pull02_ready, pull01_ready, pull00_ready} = {16{rst_n}};

  assign grant00_valid = stuck;
  assign {grant15_valid, grant14_valid, grant13_valid, grant12_valid,
          grant11_valid, grant10_valid, grant09_valid, grant08_valid,
          grant07_valid, grant06_valid, grant05_valid, grant04_valid,
          grant03_valid, grant02_valid, grant01_valid} = answer[15:1];

  assign {grant00_descriptor, grant01_descriptor, grant02_descriptor, grant03_descriptor,
          grant04_descriptor, grant05_descriptor, grant06_descriptor, grant07_descriptor,
          grant08_descriptor, grant09_descriptor, grant10_descriptor, grant11_descriptor,
          grant12_descriptor, grant13_descriptor, grant14_descriptor, grant15_descriptor} = '0;

endmodule
