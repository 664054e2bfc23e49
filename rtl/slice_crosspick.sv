// ============================================================================
// slice_crosspick.sv: cross-core round robin and grant register
// ============================================================================

module slice_crosspick #(
  parameter  int GROUPS       = 12,
  localparam int QUEUES       = 4 * GROUPS,
  localparam int GROUP_WIDTH  = $clog2(GROUPS),
  localparam int QUEUE_WIDTH  = GROUP_WIDTH + 2
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [15:0]                  pick_valid,
  input  logic [15:0][QUEUES-1:0]      pick,
  input  logic [QUEUES-1:0][8:0]       head_handle,
  input  logic [15:0]                  insert_hit,

  output logic [15:0]                  winner,
  output logic [QUEUES-1:0]            grant_queue,
  output logic                         insert_granted,

  output logic                         grant_valid,
  output logic [3:0]                   grant_core,
  output logic [8:0]                   grant_handle,
  output logic [GROUP_WIDTH-1:0]       grant_group,
  output logic [1:0]                   grant_priority,
  output logic [15:0]                  grant_core_select,
  output logic [QUEUES-1:0]            grant_queue_select
);

  // --------------------------------------------------------------------------
  // Core round robin
  // --------------------------------------------------------------------------

  // Core j is ahead of core c when it comes first counting from the pointer.
  // The order is decoded from the pointer flops, so each winner waits on the
  // pick-valid bits for a single AND-OR only.
  logic [15:0]       pointer_mask;
  logic [15:0][15:0] ahead;
  logic [15:0]       blocked;
  logic              winner_any;
  logic [15:0]       next_pointer_mask;

  for (genvar c = 0; c < 16; c++) begin : g_order
    for (genvar j = 0; j < 16; j++) begin : g_other
      if (j < c) begin : g_lower
        assign ahead[c][j] = pointer_mask[j] | ~pointer_mask[c];
      end else if (j > c) begin : g_upper
        assign ahead[c][j] = pointer_mask[j] & ~pointer_mask[c];
      end else begin : g_self
        assign ahead[c][j] = 1'b0;
      end
    end

    assign blocked[c] = |(pick_valid & ahead[c]);
  end

  // Last select stage of the loop
  assign winner     = pick_valid & ~blocked;
  assign winner_any = |pick_valid;

  // Pointer past the winner, as a mask of the cores at or after it
  for (genvar c = 0; c < 16; c++) begin : g_next
    if (c == 0) begin : g_first
      assign next_pointer_mask[c] = winner[15];
    end else begin : g_rest
      assign next_pointer_mask[c] = |winner[c-1:0] | winner[15];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pointer_mask <= '1;
    else if (winner_any)
      pointer_mask <= next_pointer_mask;
  end

  // --------------------------------------------------------------------------
  // Winner select
  // --------------------------------------------------------------------------

  always_comb begin
    grant_queue = '0;
    for (int c = 0; c < 16; c++)
      grant_queue |= {QUEUES{winner[c]}} & pick[c];
  end

  assign insert_granted = |(winner & insert_hit);

  // --------------------------------------------------------------------------
  // Grant register
  // --------------------------------------------------------------------------

  logic [15:0][8:0]             pick_handle;
  logic [15:0][QUEUE_WIDTH-1:0] pick_index;

  for (genvar c = 0; c < 16; c++) begin : g_fields
    slice_pick_fields #(.GROUPS(GROUPS)) u_fields (
      .pick        (pick[c]),
      .head_handle (head_handle),
      .handle      (pick_handle[c]),
      .queue_index (pick_index[c])
    );
  end

  logic [3:0]             core_index;
  logic [QUEUE_WIDTH-1:0] queue_index;
  logic [8:0]             handle;

  always_comb begin
    core_index  = '0;
    queue_index = '0;
    handle      = '0;
    for (int c = 0; c < 16; c++) begin
      core_index  |= {4{winner[c]}} & 4'(c);
      queue_index |= {QUEUE_WIDTH{winner[c]}} & pick_index[c];
      handle      |= {9{winner[c]}} & pick_handle[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid        <= 1'b0;
      grant_core         <= '0;
      grant_handle       <= '0;
      grant_group        <= '0;
      grant_priority     <= '0;
      grant_core_select  <= '0;
      grant_queue_select <= '0;
    end else begin
      grant_valid        <= winner_any;
      grant_core         <= core_index;
      grant_handle       <= handle;
      grant_group        <= queue_index[QUEUE_WIDTH-1:2];
      grant_priority     <= queue_index[1:0];
      grant_core_select  <= winner;
      grant_queue_select <= grant_queue;
    end
  end

endmodule
