// ============================================================================
// slice_picker.sv: per-core priority and group pick
// ============================================================================

module slice_picker #(
  parameter  int GROUPS      = 12,
  localparam int QUEUES      = 4 * GROUPS,
  localparam int GROUP_WIDTH = $clog2(GROUPS)
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              request,
  input  logic              won,
  input  logic [GROUPS-1:0] mask,
  input  logic [QUEUES-1:0] queue_nonzero,
  input  logic [QUEUES-1:0] queue_ready,
  input  logic [QUEUES-1:0] credit,
  input  logic              stage1_core,
  input  logic [QUEUES-1:0] stage1_queue,
  input  logic              stage2_core,
  input  logic [QUEUES-1:0] stage2_queue,
  input  logic [QUEUES-1:0] insert_queue,

  output logic [QUEUES-1:0] pick,
  output logic              pick_valid,
  output logic [3:0]        round_start,
  output logic [3:0]        eligible_any,
  output logic              insert_hit
);

  // --------------------------------------------------------------------------
  // Queue vectors by priority
  // --------------------------------------------------------------------------

  logic [3:0][GROUPS-1:0] eligible;
  logic [3:0][GROUPS-1:0] credited;
  logic [3:0][GROUPS-1:0] candidate;
  logic [3:0][GROUPS-1:0] fresh;
  logic [3:0]             credited_any;
  logic [3:0]             candidate_any;
  logic [3:0]             fresh_any;

  // A ready queue always has events, and a queue in flight for this core always has
  // its credit bit set, so neither the new round's set nor the wait test needs the
  // in-flight exclusion; only the credited candidates do.
  for (genvar p = 0; p < 4; p++) begin : g_priority
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign eligible[p][g]  = queue_nonzero[4*g+p] & mask[g];
      assign credited[p][g]  = eligible[p][g] & credit[4*g+p];
      assign fresh[p][g]     = queue_ready[4*g+p] & mask[g];
      assign candidate[p][g] = fresh[p][g] & credit[4*g+p]
                             & ~(stage1_core & stage1_queue[4*g+p])
                             & ~(stage2_core & stage2_queue[4*g+p]);
    end

    assign eligible_any[p]  = |eligible[p];
    assign credited_any[p]  = |credited[p];
    assign candidate_any[p] = |candidate[p];
    assign fresh_any[p]     = |fresh[p];
  end

  // --------------------------------------------------------------------------
  // Priority pick
  // --------------------------------------------------------------------------

  logic [3:0] level;
  logic [3:0] level_any;

  assign level[0] = eligible_any[0];
  assign level[1] = eligible_any[1] & ~eligible_any[0];
  assign level[2] = eligible_any[2] & ~|eligible_any[1:0];
  assign level[3] = eligible_any[3] & ~|eligible_any[2:0];

  // Pick valid from the reductions alone, ahead of the group picks
  assign level_any  = level & ((credited_any & candidate_any) | (~credited_any & fresh_any));
  assign pick_valid = request & |level_any;

  assign round_start = {4{request}} & level & ~credited_any;

  // --------------------------------------------------------------------------
  // Group picks
  // --------------------------------------------------------------------------

  // Every priority is picked in parallel, so the priority test only steers
  // the results.
  logic [3:0][GROUPS-1:0] choice;
  logic [3:0][GROUPS-1:0] pointer_mask;
  logic [3:0][GROUPS-1:0] group_pick;

  for (genvar p = 0; p < 4; p++) begin : g_choice
    assign choice[p] = credited_any[p] ? candidate[p] : fresh[p];
  end

  slice_round_robin #(.WIDTH(GROUPS)) u_group_pick [3:0] (
    .request      (choice),
    .pointer_mask (pointer_mask),
    .grant        (group_pick)
  );

  for (genvar p = 0; p < 4; p++) begin : g_pick_priority
    for (genvar g = 0; g < GROUPS; g++) begin : g_pick_group
      assign pick[4*g+p] = level[p] & group_pick[p][g];
    end
  end

  // The cross-core pick tells from this whether the inserted queue is granted,
  // without waiting for the grant vector.
  assign insert_hit = |(pick & insert_queue);

  // --------------------------------------------------------------------------
  // Round-robin pointers
  // --------------------------------------------------------------------------

  // Each pointer is stored as a group number and decoded to a mask of the
  // groups at or after it. The decode runs from flops while the flags are
  // still on their way, and it saves eight flops per pointer.
  logic [3:0][GROUP_WIDTH-1:0] pointer;
  logic [3:0][GROUP_WIDTH-1:0] next_pointer;

  for (genvar p = 0; p < 4; p++) begin : g_pointer
    for (genvar g = 0; g < GROUPS; g++) begin : g_mask
      assign pointer_mask[p][g] = GROUP_WIDTH'(g) >= pointer[p];
    end

    // The group after the pick, wrapping to 0
    always_comb begin
      next_pointer[p] = '0;
      for (int g = 0; g < GROUPS - 1; g++)
        next_pointer[p] |= {GROUP_WIDTH{group_pick[p][g]}} & GROUP_WIDTH'(g + 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (won && level[p])
          pointer[p] <= next_pointer[p];
      end
    end
  end

endmodule
