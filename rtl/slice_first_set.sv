// ============================================================================
// slice_first_set.sv: parallel-prefix lowest set bit
// ============================================================================

module slice_first_set #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] first,
  output logic [WIDTH-1:0] below,
  output logic             any
);

  localparam int STAGES = $clog2(WIDTH);

  // Prefix OR of the bits below each position
  logic [STAGES:0][WIDTH-1:0] prefix;

  assign prefix[0] = {request[WIDTH-2:0], 1'b0};

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << s)) begin : g_merge
        assign prefix[s+1][i] = prefix[s][i] | prefix[s][i - (1 << s)];
      end else begin : g_keep
        assign prefix[s+1][i] = prefix[s][i];
      end
    end
  end

  assign below = prefix[STAGES];
  assign first = request & ~below;
  assign any   = below[WIDTH-1] | request[WIDTH-1];

endmodule
