// ============================================================================
// top_steering.sv: pull counts and slice requests per core
// ============================================================================

module top_steering (
  input  logic                 clk,
  input  logic [1:0]           reset_n,
  input  logic [1:0]           port_reset_n,

  // Pull ports
  input  logic [15:0]          pull_valid,
  output logic [15:0]          pull_ready,
  input  logic [15:0]          delivered,

  // Slice summaries and grant registers
  input  logic [3:0][15:0]     summary_valid,
  input  logic [3:0][31:0]     summary_priority,
  input  logic [3:0]           grant_valid,
  input  logic [3:0][3:0]      grant_core,

  // Requests to the slices
  output logic [3:0][15:0]     req_valid,
  output logic [3:0][15:0]     req_repeat
);

  // Steering is built twice, once in each strip. The north copy drives the
  // requests of slices 0 and 1 and the south copy those of slices 2 and 3,
  // so a request register sits beside its slice and only the summaries and
  // grants cross the cluster. Both copies hold the same state, and keep
  // stops synthesis from merging their registers. Each strip has its own
  // reset copy, and a core's pull register and count take that of the strip
  // of its port.
  logic [1:0][1:0]       rotation;
  logic [1:0][3:0][15:0] request_valid;
  logic [1:0][3:0][15:0] request_repeat;

  for (genvar slice = 0; slice < 4; slice++) begin : g_output
    assign req_valid[slice]  = request_valid[slice / 2][slice];
    assign req_repeat[slice] = request_repeat[slice / 2][slice];
  end

  // --------------------------------------------------------------------------
  // Tie rotation
  // --------------------------------------------------------------------------

  // One rotation count for all cores spreads cores with equal choices over
  // the slices. A pointer per core that moves past the chosen slice leaves
  // every core on the same pointer after any cycle with one best slice.
  for (genvar side = 0; side < 2; side++) begin : g_rotation
    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n[side])
        rotation[side] <= 2'd0;
      else if (|request_valid[side])
        rotation[side] <= rotation[side] + 2'd1;
    end
  end

  for (genvar core = 0; core < 16; core++) begin : g_core
    localparam int PORT_STRIP = core / 8;

    logic            accepted;
    logic [2:0]      outstanding;
    logic [2:0]      outstanding_next;
    logic [3:0]      eligible;
    logic [3:0][1:0] level;

    // ------------------------------------------------------------------------
    // Pull register and outstanding count
    // ------------------------------------------------------------------------

    // A pull stays outstanding until its descriptor leaves the port, and
    // pending until the slice's grant register shows its grant.
    assign accepted         = pull_valid[core] & pull_ready[core];
    assign outstanding_next = outstanding + 3'(accepted) - 3'(delivered[core]);

    always_ff @(posedge clk) begin
      if (!reset_n[PORT_STRIP])
        outstanding <= 3'd0;
      else
        outstanding <= outstanding_next;
    end

    always_ff @(posedge clk) begin
      if (!port_reset_n[PORT_STRIP])
        pull_ready[core] <= 1'b0;
      else if (!reset_n[PORT_STRIP])
        pull_ready[core] <= 1'b1;
      else
        pull_ready[core] <= outstanding_next < 3'd4;
    end

    // ------------------------------------------------------------------------
    // Summaries
    // ------------------------------------------------------------------------

    for (genvar slice = 0; slice < 4; slice++) begin : g_summary
      assign eligible[slice] = summary_valid[slice][core];
      assign level[slice]    = summary_priority[slice][2 * core +: 2];
    end

    // ------------------------------------------------------------------------
    // Pending count and next request, per strip
    // ------------------------------------------------------------------------

    for (genvar side = 0; side < 2; side++) begin : g_side
      logic       pull_accepted;
      logic [2:0] pending;
      logic [2:0] counted;
      logic [3:0] presented;
      logic       presented_any;
      logic       room_granted;
      logic       room_idle;
      logic       left_granted;
      logic       left_idle;
      logic       fresh;
      logic       repeated;
      logic [1:0] start;
      logic [1:0] chosen;
      logic       granted;
      logic [3:0] best;

      // Each strip forms the grant and the best slices from the slices' own
      // outputs, so that no logic is shared between the strips. The view is
      // kept as a module of its own through synthesis, which would otherwise
      // merge the copies.
      top_steering_view #(.CORE(core)) u_view (
        .summary_valid (eligible),
        .summary_level (level),
        .grant_valid   (grant_valid),
        .grant_core    (grant_core),
        .granted       (granted),
        .best          (best)
      );

      (* keep *)
      always_ff @(posedge clk) begin
        if (!reset_n[side]) begin
          pull_accepted <= 1'b0;
          pending       <= 3'd0;
        end else begin
          pull_accepted <= accepted;
          pending       <= granted ? counted - 3'd1 : counted;
        end
      end

      for (genvar slice = 0; slice < 4; slice++) begin : g_presented
        assign presented[slice] = request_valid[side][slice][core];
      end

      // Both outcomes of the grant are compared from the registers, and the
      // grant only selects, because it arrives late from across the die.
      assign counted       = pending + 3'(pull_accepted);
      assign presented_any = |presented;
      assign room_idle     = counted > 3'(presented_any);
      assign room_granted  = counted > 3'(presented_any) + 3'd1;
      assign left_idle     = counted != 3'd0;
      assign left_granted  = counted > 3'd1;

      // A repeat also needs a pull that is not yet granted, or a dropped
      // repeat would be offered again after the grant of its original.
      assign fresh    = (granted ? room_granted : room_idle) & (|best);
      assign repeated = !fresh & (granted ? left_granted : left_idle) & (|(presented & best));

      // Tie pick from the core's place in the rotation
      assign start = rotation[side] + 2'(core);

      always_comb begin
        chosen = start;
        for (int step = 3; step >= 0; step--)
          if (best[start + 2'(step)])
            chosen = start + 2'(step);
      end

      for (genvar slice = 0; slice < 4; slice++) begin : g_request
        (* keep *)
        always_ff @(posedge clk) begin
          if (!reset_n[side]) begin
            request_valid[side][slice][core]  <= 1'b0;
            request_repeat[side][slice][core] <= 1'b0;
          end else begin
            request_valid[side][slice][core]  <= (fresh & (chosen == 2'(slice))) | (repeated & presented[slice]);
            request_repeat[side][slice][core] <= repeated & presented[slice];
          end
        end
      end
    end
  end

endmodule
