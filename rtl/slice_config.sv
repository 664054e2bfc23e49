// ============================================================================
// slice_config.sv: core masks and group weights
// ============================================================================

module slice_config #(
  parameter int GROUPS        = 12,
  parameter int COUNTER_WIDTH = 16
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  input  logic                                cfg_valid,
  input  logic                                cfg_write,
  input  logic [5:0]                          cfg_addr,
  input  logic [31:0]                         cfg_wdata,
  output logic [31:0]                         cfg_rdata,

  output logic [15:0][GROUPS-1:0]             core_mask,
  output logic [GROUPS-1:0][COUNTER_WIDTH-1:0] group_weight
);

  logic mask_access;
  logic weight_access;
  logic read_access;

  assign mask_access   = cfg_valid & ~cfg_addr[5];
  assign weight_access = cfg_valid &  cfg_addr[5];
  assign read_access   = cfg_valid & ~cfg_write;

  // --------------------------------------------------------------------------
  // Masks
  // --------------------------------------------------------------------------

  // Reset also runs through the gates, so each enable holds it open during reset
  for (genvar c = 0; c < 16; c++) begin : g_mask
    logic              enable;
    logic              gated_clk;
    logic [GROUPS-1:0] mask;

    assign enable = ~rst_n | (mask_access & cfg_write & (cfg_addr[3:0] == 4'(c)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n)
        mask <= '1;
      else
        mask <= cfg_wdata[GROUPS-1:0];
    end

    assign core_mask[c] = mask;
  end

  // --------------------------------------------------------------------------
  // Weights
  // --------------------------------------------------------------------------

  for (genvar g = 0; g < GROUPS; g++) begin : g_weight
    logic                     enable;
    logic                     gated_clk;
    logic [COUNTER_WIDTH-1:0] weight;

    assign enable = ~rst_n | (weight_access & cfg_write & (cfg_addr[4:0] == 5'(g)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n)
        weight <= COUNTER_WIDTH'(1);
      else
        weight <= cfg_wdata[COUNTER_WIDTH-1:0];
    end

    assign group_weight[g] = weight;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic        read_enable;
  logic        read_clk;

  // The weight is an AND-OR of one-hot address matches, so that mapping
  // builds a tree and not a chain of selects, one per group.
  logic [COUNTER_WIDTH-1:0] weight_value;

  always_comb begin
    weight_value = '0;
    for (int g = 0; g < GROUPS; g++)
      weight_value |= {COUNTER_WIDTH{cfg_addr[4:0] == 5'(g)}} & group_weight[g];
  end

  always_comb begin
    read_value = '0;
    if (weight_access)
      read_value[COUNTER_WIDTH-1:0] = weight_value;
    else
      read_value[GROUPS-1:0] = core_mask[cfg_addr[3:0]];
  end

  assign read_enable = ~rst_n | read_access;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n)
      cfg_rdata <= '0;
    else
      cfg_rdata <= read_value;
  end

endmodule
