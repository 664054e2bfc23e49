// ============================================================================
// slice_grant_select.sv: next flag of each queue, selected by its grant
// ============================================================================

// The flags' outcomes with and without a grant are formed from registers,
// and the grant, which comes last in the loop, only selects between them.
// Synthesis keeps this module whole until mapping, so that the select is
// not folded back into the logic that forms the outcomes.
module slice_grant_select #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] grant,
  input  logic [WIDTH-1:0] granted,
  input  logic [WIDTH-1:0] idle,
  output logic [WIDTH-1:0] selected
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    assign selected[i] = grant[i] ? granted[i] : idle[i];
  end

endmodule
