// ============================================================================
// sched_slice.sv: slice of groups, handles and the grant loop
// ============================================================================

module sched_slice #(
  parameter  int GROUPS_PER_SLICE = sched_sizes::GROUPS_PER_SLICE,
  localparam int GW               = $clog2(GROUPS_PER_SLICE)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_enable,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  input  logic [15:0]   req_valid,
  input  logic [15:0]   req_repeat,
  output logic          grant_valid,
  output logic [3:0]    grant_core,
  output logic [8:0]    grant_handle,
  output logic [GW-1:0] grant_group,
  output logic [1:0]    grant_priority,
  output logic [15:0]   summary_valid,
  output logic [31:0]   summary_priority,

  output logic [1:0]    alloc_valid,
  output logic [17:0]   alloc_handle,
  input  logic [1:0]    alloc_take,
  input  logic          insert_valid,
  input  logic [8:0]    insert_handle,
  input  logic [GW-1:0] insert_group,
  input  logic [1:0]    insert_priority,
  input  logic          release_valid,
  input  logic [8:0]    release_handle,

  input  logic          cfg_valid,
  input  logic          cfg_write,
  input  logic [5:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic [31:0]   cfg_rdata
);

  // --------------------------------------------------------------------------
  // Deficit counter layout
  // --------------------------------------------------------------------------

  function automatic int lanes_of(int groups);
    return (groups + 3) / 4;
  endfunction

  function automatic int counter_width_of(int lanes);
    return (64 / lanes < 16) ? 64 / lanes : 16;
  endfunction

  function automatic int words_of(int groups, int lanes);
    return (groups + lanes - 1) / lanes;
  endfunction

  localparam int GROUPS        = GROUPS_PER_SLICE;
  localparam int QUEUES        = 4 * GROUPS;
  localparam int LANES         = lanes_of(GROUPS);
  localparam int COUNTER_WIDTH = counter_width_of(LANES);
  localparam int WORDS         = words_of(GROUPS, LANES);

  // Eight cores and four priorities share one 128-word file
  if (GROUPS < 12 || GROUPS > 24) begin : g_groups_check
    $error("GROUPS_PER_SLICE must lie between 12 and 24");
  end

  if (8 * 4 * WORDS > 128) begin : g_words_check
    $error("deficit counters need more than 128 words");
  end

  if (LANES * COUNTER_WIDTH > 64) begin : g_lanes_check
    $error("deficit counter lanes exceed 64 bits");
  end

  // Chains are stitched in the flow
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Reset distribution
  // --------------------------------------------------------------------------

  localparam int RESET_CONFIG    = 0;
  localparam int RESET_QUEUES    = 1;
  localparam int RESET_LISTS     = 2;
  localparam int RESET_FREELIST  = 3;
  localparam int RESET_CROSSPICK = 4;
  localparam int RESET_CREDIT    = 5;
  localparam int RESET_SUMMARY   = 6;
  localparam int RESET_PICKER    = 7;
  localparam int RESET_COPIES    = RESET_PICKER + 16;

  logic [RESET_COPIES-1:0] unit_reset_n;

  // The units leave reset one cycle after rst_n rises. The top holds back
  // every request, insert and register access for that cycle.
  slice_reset #(.COPIES(RESET_COPIES)) u_reset (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (unit_reset_n)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic [15:0][GROUPS-1:0]             core_mask;
  logic [GROUPS-1:0][COUNTER_WIDTH-1:0] group_weight;

  slice_config #(
    .GROUPS        (GROUPS),
    .COUNTER_WIDTH (COUNTER_WIDTH)
  ) u_config (
    .clk          (clk),
    .rst_n        (unit_reset_n[RESET_CONFIG]),
    .test_mode    (test_mode),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .core_mask    (core_mask),
    .group_weight (group_weight)
  );

  // --------------------------------------------------------------------------
  // Queues
  // --------------------------------------------------------------------------

  logic [QUEUES-1:0]      grant_queue;
  logic [QUEUES-1:0]      grant_queue_select;
  logic [QUEUES-1:0]      insert_queue;
  logic                   insert_granted;
  logic [QUEUES-1:0]      queue_nonzero;
  logic [QUEUES-1:0]      queue_ready;
  logic [QUEUES-1:0][8:0] head_handle;
  logic                   refill_request;
  logic [8:0]             refill_handle;
  logic [8:0]             refill_data;
  logic                   link_post;
  logic [8:0]             link_address;
  logic [8:0]             link_data;
  logic                   backlog_without_post;
  logic                   backlog_with_post;
  logic                   post_held;

  slice_queues #(.GROUPS(GROUPS)) u_queues (
    .clk             (clk),
    .rst_n           (unit_reset_n[RESET_QUEUES]),
    .grant_queue     (grant_queue),
    .grant_last      (grant_queue_select),
    .insert_valid    (insert_valid),
    .insert_handle   (insert_handle),
    .insert_group    (insert_group),
    .insert_priority (insert_priority),
    .insert_queue    (insert_queue),
    .insert_granted  (insert_granted),
    .refill_request  (refill_request),
    .refill_handle   (refill_handle),
    .refill_data     (refill_data),
    .link_post       (link_post),
    .link_address    (link_address),
    .link_data       (link_data),
    .queue_nonzero   (queue_nonzero),
    .queue_ready     (queue_ready),
    .head_handle     (head_handle)
  );

  // --------------------------------------------------------------------------
  // Linked lists and free set
  // --------------------------------------------------------------------------

  slice_lists u_lists (
    .clk                  (clk),
    .rst_n                (unit_reset_n[RESET_LISTS]),
    .refill_request       (refill_request),
    .refill_handle        (refill_handle),
    .refill_data          (refill_data),
    .link_post            (link_post),
    .link_address         (link_address),
    .link_data            (link_data),
    .backlog_without_post (backlog_without_post),
    .backlog_with_post    (backlog_with_post),
    .post_held            (post_held)
  );

  slice_freelist u_freelist (
    .clk                  (clk),
    .rst_n                (unit_reset_n[RESET_FREELIST]),
    .alloc_valid          (alloc_valid),
    .alloc_handle         (alloc_handle),
    .alloc_take           (alloc_take),
    .release_valid        (release_valid),
    .release_handle       (release_handle),
    .backlog_without_post (backlog_without_post),
    .backlog_with_post    (backlog_with_post),
    .post_held            (post_held)
  );

  // --------------------------------------------------------------------------
  // Per-core pick
  // --------------------------------------------------------------------------

  logic [15:0]             request;
  logic [15:0]             winner;
  logic [15:0][QUEUES-1:0] credit;
  logic [15:0][QUEUES-1:0] pick;
  logic [15:0]             pick_valid;
  logic [15:0][3:0]        round_start;
  logic [15:0][3:0]        eligible_any;
  logic [15:0]             insert_hit;
  logic [15:0]             grant_core_select;
  logic [15:0]             stage2_core_select;
  logic [QUEUES-1:0]       stage2_queue_select;

  // A repeated request from the core granted last cycle is dropped
  assign request = req_valid & ~(req_repeat & grant_core_select);

  for (genvar c = 0; c < 16; c++) begin : g_core
    slice_picker #(.GROUPS(GROUPS)) u_picker (
      .clk           (clk),
      .rst_n         (unit_reset_n[RESET_PICKER + c]),
      .request       (request[c]),
      .won           (winner[c]),
      .mask          (core_mask[c]),
      .queue_nonzero (queue_nonzero),
      .queue_ready   (queue_ready),
      .credit        (credit[c]),
      .stage1_core   (grant_core_select[c]),
      .stage1_queue  (grant_queue_select),
      .stage2_core   (stage2_core_select[c]),
      .stage2_queue  (stage2_queue_select),
      .insert_queue  (insert_queue),
      .pick          (pick[c]),
      .pick_valid    (pick_valid[c]),
      .round_start   (round_start[c]),
      .eligible_any  (eligible_any[c]),
      .insert_hit    (insert_hit[c])
    );
  end

  // --------------------------------------------------------------------------
  // Cross-core pick
  // --------------------------------------------------------------------------

  slice_crosspick #(.GROUPS(GROUPS)) u_crosspick (
    .clk                (clk),
    .rst_n              (unit_reset_n[RESET_CROSSPICK]),
    .pick_valid         (pick_valid),
    .pick               (pick),
    .head_handle        (head_handle),
    .insert_hit         (insert_hit),
    .winner             (winner),
    .grant_queue        (grant_queue),
    .insert_granted     (insert_granted),
    .grant_valid        (grant_valid),
    .grant_core         (grant_core),
    .grant_handle       (grant_handle),
    .grant_group        (grant_group),
    .grant_priority     (grant_priority),
    .grant_core_select  (grant_core_select),
    .grant_queue_select (grant_queue_select)
  );

  // --------------------------------------------------------------------------
  // Credit
  // --------------------------------------------------------------------------

  slice_credit #(
    .GROUPS        (GROUPS),
    .LANES         (LANES),
    .COUNTER_WIDTH (COUNTER_WIDTH)
  ) u_credit (
    .clk                 (clk),
    .rst_n               (unit_reset_n[RESET_CREDIT]),
    .round_start         (round_start),
    .group_weight        (group_weight),
    .stage1_valid        (grant_valid),
    .stage1_core         (grant_core),
    .stage1_group        (grant_group),
    .stage1_priority     (grant_priority),
    .stage1_core_select  (grant_core_select),
    .stage1_queue_select (grant_queue_select),
    .credit              (credit),
    .stage2_core_select  (stage2_core_select),
    .stage2_queue_select (stage2_queue_select)
  );

  // --------------------------------------------------------------------------
  // Summary
  // --------------------------------------------------------------------------

  slice_summary u_summary (
    .clk              (clk),
    .rst_n            (unit_reset_n[RESET_SUMMARY]),
    .eligible_any     (eligible_any),
    .summary_valid    (summary_valid),
    .summary_priority (summary_priority)
  );

endmodule
