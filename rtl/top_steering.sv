// ============================================================================
// top_steering.sv: pull counts and slice requests per core
// ============================================================================

module top_steering (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 port_reset_n,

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

  // --------------------------------------------------------------------------
  // Tie rotation
  // --------------------------------------------------------------------------

  // One rotation count for all cores spreads cores with equal choices over
  // the slices. A pointer per core that moves past the chosen slice leaves
  // every core on the same pointer after any cycle with one best slice.
  logic [1:0] rotation;

  always_ff @(posedge clk) begin
    if (!reset_n)
      rotation <= 2'd0;
    else if (|req_valid)
      rotation <= rotation + 2'd1;
  end

  for (genvar core = 0; core < 16; core++) begin : g_core
    logic            accepted;
    logic            pull_accepted;
    logic [2:0]      outstanding;
    logic [2:0]      outstanding_next;
    logic [2:0]      pending;
    logic [2:0]      pending_next;
    logic            granted;
    logic [3:0]      eligible;
    logic [3:0][1:0] level;
    logic [3:0]      best;
    logic [1:0]      start;
    logic [1:0]      chosen;
    logic [3:0]      presented;
    logic            fresh;
    logic            repeated;
    logic [3:0]      request;
    logic [3:0]      repeat_bit;

    // ------------------------------------------------------------------------
    // Pull register and counts
    // ------------------------------------------------------------------------

    // A pull stays outstanding until its descriptor leaves the port, and
    // pending until the slice's grant register shows its grant.
    assign accepted         = pull_valid[core] & pull_ready[core];
    assign outstanding_next = outstanding + 3'(accepted) - 3'(delivered[core]);

    always_comb begin
      granted = 1'b0;
      for (int slice = 0; slice < 4; slice++)
        granted = granted | (grant_valid[slice] & (grant_core[slice] == 4'(core)));
    end

    assign pending_next = pending + 3'(pull_accepted) - 3'(granted);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pull_accepted <= 1'b0;
        outstanding   <= 3'd0;
        pending       <= 3'd0;
      end else begin
        pull_accepted <= accepted;
        outstanding   <= outstanding_next;
        pending       <= pending_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!port_reset_n)
        pull_ready[core] <= 1'b0;
      else if (!reset_n)
        pull_ready[core] <= 1'b1;
      else
        pull_ready[core] <= outstanding_next < 3'd4;
    end

    // ------------------------------------------------------------------------
    // Best slice
    // ------------------------------------------------------------------------

    for (genvar slice = 0; slice < 4; slice++) begin : g_summary
      assign eligible[slice] = summary_valid[slice][core];
      assign level[slice]    = summary_priority[slice][2 * core +: 2];
    end

    always_comb begin
      for (int slice = 0; slice < 4; slice++) begin
        best[slice] = eligible[slice];
        for (int other = 0; other < 4; other++)
          if (eligible[other] && level[other] < level[slice])
            best[slice] = 1'b0;
      end
    end

    // Tie pick from the core's place in the rotation
    assign start = rotation + 2'(core);

    always_comb begin
      chosen = start;
      for (int step = 3; step >= 0; step--)
        if (best[start + 2'(step)])
          chosen = start + 2'(step);
    end

    // ------------------------------------------------------------------------
    // Next request
    // ------------------------------------------------------------------------

    // A repeat also needs a pull that is not yet granted, or a dropped
    // repeat would be offered again after the grant of its original.
    for (genvar slice = 0; slice < 4; slice++) begin : g_presented
      assign presented[slice] = req_valid[slice][core];
    end

    assign fresh    = (pending_next > 3'(|presented)) & (|best);
    assign repeated = !fresh & (pending_next != 3'd0) & (|(presented & best));

    always_comb begin
      for (int slice = 0; slice < 4; slice++) begin
        request[slice]    = (fresh & (chosen == 2'(slice))) | (repeated & presented[slice]);
        repeat_bit[slice] = repeated & presented[slice];
      end
    end

    // Request registers drive the slices' grant loops directly.
    for (genvar slice = 0; slice < 4; slice++) begin : g_request
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          req_valid[slice][core]  <= 1'b0;
          req_repeat[slice][core] <= 1'b0;
        end else begin
          req_valid[slice][core]  <= request[slice];
          req_repeat[slice][core] <= repeat_bit[slice];
        end
      end
    end
  end

endmodule
