// ============================================================================
// slice_reset.sv: registered reset copies, one per unit
// ============================================================================

module slice_reset #(
  parameter int COPIES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] reset_n
);

  // Each copy is placed beside the unit that it resets, so keep stops
  // synthesis from merging the copies back into one register.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      reset_n[copy] <= rst_n;
    end
  end

endmodule
