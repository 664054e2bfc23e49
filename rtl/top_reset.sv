// ============================================================================
// top_reset.sv: reset synchronizers and distribution registers
// ============================================================================

module top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       apb_clk,
  input  logic       apb_rst_n,
  output logic       port_reset_n,
  output logic       core_reset_n,
  output logic [3:0] slice_reset_n,
  output logic       apb_reset_n
);

  // --------------------------------------------------------------------------
  // Core clock domain
  // --------------------------------------------------------------------------

  logic synchronized_n;

  sync_2ff u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (synchronized_n)
  );

  // Distribution registers
  // Each register is placed beside the logic that it resets, so keep stops
  // synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    port_reset_n <= synchronized_n;
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    (* keep *)
    always_ff @(posedge clk) begin
      slice_reset_n[slice] <= synchronized_n;
    end
  end

  // A slice registers its reset once more for its units, so the top's own
  // logic takes a second register and leaves reset on the same edge. The
  // port flags take the first register. They fall before any state is
  // cleared and rise on the edge on which the whole core domain leaves reset.
  (* keep *)
  always_ff @(posedge clk) begin
    core_reset_n <= port_reset_n;
  end

  // --------------------------------------------------------------------------
  // APB clock domain
  // --------------------------------------------------------------------------

  sync_2ff u_apb_sync (
    .clk (apb_clk),
    .d   (apb_rst_n),
    .q   (apb_reset_n)
  );

endmodule
