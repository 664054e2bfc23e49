// ============================================================================
// slice_summary.sv: registered best eligible priority per core
// ============================================================================

module slice_summary (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0][3:0] eligible_any,
  output logic [15:0]      summary_valid,
  output logic [31:0]      summary_priority
);

  logic [15:0]      best_valid;
  logic [15:0][1:0] best_priority;

  // Priority 0 first
  for (genvar c = 0; c < 16; c++) begin : g_core
    assign best_valid[c]       = |eligible_any[c];
    assign best_priority[c][1] = ~eligible_any[c][0] & ~eligible_any[c][1];
    assign best_priority[c][0] = ~eligible_any[c][0] & (eligible_any[c][1] | ~eligible_any[c][2]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_valid    <= '0;
      summary_priority <= '0;
    end else begin
      summary_valid    <= best_valid;
      summary_priority <= best_priority;
    end
  end

endmodule
