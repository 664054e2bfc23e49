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

  // The synchronizer output leads the distribution registers by one cycle.
  // Port flags take it directly, so they fall before the state is cleared
  // and rise in the first cycle after the reset.
  sync_2ff u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (port_reset_n)
  );

  // Distribution registers
  // Each register is placed beside the logic that it resets, so keep stops
  // synthesis from merging the five copies.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    (* keep *)
    always_ff @(posedge clk) begin
      slice_reset_n[slice] <= port_reset_n;
    end
  end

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
