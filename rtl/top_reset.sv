// ============================================================================
// top_reset.sv: reset synchronizers and distribution registers
// ============================================================================

module top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       apb_clk,
  input  logic       apb_rst_n,
  output logic [3:0] slice_reset_n,
  output logic       west_port_reset_n,
  output logic [1:0] strip_port_reset_n,
  output logic       enqueue_reset_n,
  output logic [3:0] queue_reset_n,
  output logic [1:0] steering_reset_n,
  output logic [1:0] return_reset_n,
  output logic       register_reset_n,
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

  // First level
  // Each register is placed beside the logic that it resets, so keep stops
  // synthesis from merging the copies.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    (* keep *)
    always_ff @(posedge clk) begin
      slice_reset_n[slice] <= synchronized_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    west_port_reset_n <= synchronized_n;
  end

  for (genvar strip = 0; strip < 2; strip++) begin : g_strip_port
    (* keep *)
    always_ff @(posedge clk) begin
      strip_port_reset_n[strip] <= synchronized_n;
    end
  end

  // Second level
  // A slice registers its reset once more for its units, so the top's own
  // logic takes a second register and leaves reset on the same edge. Each
  // copy is taken from the port flags' register of its side of the die. The
  // port flags fall before any state is cleared and rise on the edge on
  // which the whole core domain leaves reset.
  (* keep *)
  always_ff @(posedge clk) begin
    enqueue_reset_n <= west_port_reset_n;
  end

  // Queues 0 and 2 are placed in the west end block, 1 and 3 in the strips
  for (genvar queue = 0; queue < 4; queue++) begin : g_queue
    (* keep *)
    always_ff @(posedge clk) begin
      if (queue % 2 == 0)
        queue_reset_n[queue] <= west_port_reset_n;
      else
        queue_reset_n[queue] <= strip_port_reset_n[queue / 2];
    end
  end

  for (genvar strip = 0; strip < 2; strip++) begin : g_strip
    (* keep *)
    always_ff @(posedge clk) begin
      steering_reset_n[strip] <= strip_port_reset_n[strip];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      return_reset_n[strip] <= strip_port_reset_n[strip];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    register_reset_n <= strip_port_reset_n[0];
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
