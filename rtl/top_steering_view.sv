// ============================================================================
// top_steering_view.sv: one core's grant and best slices, for one strip
// ============================================================================

module top_steering_view #(
  parameter int CORE = 0
) (
  input  logic [3:0]      summary_valid,
  input  logic [3:0][1:0] summary_level,
  input  logic [3:0]      grant_valid,
  input  logic [3:0][3:0] grant_core,

  output logic            granted,
  output logic [3:0]      best
);

  always_comb begin
    granted = 1'b0;
    for (int slice = 0; slice < 4; slice++)
      granted = granted | (grant_valid[slice] & (grant_core[slice] == 4'(CORE)));
  end

  // A slice is best when it has an eligible queue and no other slice has one
  // of a better priority.
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      best[slice] = summary_valid[slice];
      for (int other = 0; other < 4; other++)
        if (summary_valid[other] && summary_level[other] < summary_level[slice])
          best[slice] = 1'b0;
    end
  end

endmodule
