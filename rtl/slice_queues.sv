// ============================================================================
// slice_queues.sv: queue counts, head windows and tails
// ============================================================================

module slice_queues #(
  parameter  int GROUPS      = 12,
  localparam int QUEUES      = 4 * GROUPS,
  localparam int GROUP_WIDTH = $clog2(GROUPS)
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [QUEUES-1:0]         grant_queue,
  input  logic [QUEUES-1:0]         grant_last,

  input  logic                      insert_valid,
  input  logic [8:0]                insert_handle,
  input  logic [GROUP_WIDTH-1:0]    insert_group,
  input  logic [1:0]                insert_priority,
  output logic [QUEUES-1:0]         insert_queue,
  input  logic                      insert_granted,

  output logic                      refill_request,
  output logic [8:0]                refill_handle,
  input  logic [8:0]                refill_data,

  output logic                      link_post,
  output logic [8:0]                link_address,
  output logic [8:0]                link_data,

  output logic [QUEUES-1:0]         queue_nonzero,
  output logic [QUEUES-1:0]         queue_ready,
  output logic [QUEUES-1:0][8:0]    head_handle
);

  // --------------------------------------------------------------------------
  // Queue state
  // --------------------------------------------------------------------------

  // Counts, valid bits and handles are stored without the last cycle's grant,
  // which the view below applies, so that only the ready and nonzero flags
  // take the grant in the cycle that makes it. An insert into a full window
  // of a granted queue lands behind the shift, and its handle is then the
  // queue's tail.
  logic [QUEUES-1:0][9:0]      count;
  logic [QUEUES-1:0][2:0]      slot_valid;
  logic [QUEUES-1:0][2:0][8:0] slot_handle;
  logic [QUEUES-1:0]           tail_follows;
  logic [QUEUES-1:0][8:0]      tail;
  logic [QUEUES-1:0]           nonzero;
  logic [QUEUES-1:0]           ready;
  logic [QUEUES-1:0]           refill_pending;

  logic [QUEUES-1:0][9:0]      count_view;
  logic [QUEUES-1:0][2:0]      valid_view;
  logic [QUEUES-1:0][2:0][8:0] handle_view;

  for (genvar q = 0; q < QUEUES; q++) begin : g_view
    assign count_view[q]  = count[q] - 10'(grant_last[q]);
    assign valid_view[q]  = grant_last[q] ? {tail_follows[q], slot_valid[q][2:1]} : slot_valid[q];
    assign handle_view[q] = grant_last[q] ? {tail[q], slot_handle[q][2:1]} : slot_handle[q];
    assign head_handle[q] = handle_view[q][0];
  end

  assign queue_nonzero = nonzero;
  assign queue_ready   = ready;

  // --------------------------------------------------------------------------
  // Insert decode
  // --------------------------------------------------------------------------

  logic [QUEUES-1:0] insert_select;

  for (genvar q = 0; q < QUEUES; q++) begin : g_insert
    assign insert_select[q] = insert_valid
                            & (insert_group == GROUP_WIDTH'(q / 4))
                            & (insert_priority == 2'(q % 4));
  end

  assign insert_queue = insert_select;

  // --------------------------------------------------------------------------
  // Refill request
  // --------------------------------------------------------------------------

  logic [QUEUES-1:0]      refill_wanted;
  logic [QUEUES-1:0]      refill_select;
  logic [QUEUES-1:0][8:0] last_handle;

  // The need is registered for both views of the next cycle, so the refill
  // pick starts from flops.
  logic [QUEUES-1:0] need_unshifted;
  logic [QUEUES-1:0] need_shifted;

  for (genvar q = 0; q < QUEUES; q++) begin : g_want
    assign refill_wanted[q] = (grant_last[q] ? need_shifted[q] : need_unshifted[q]) & ~refill_pending[q];
    assign last_handle[q]   = valid_view[q][1] ? handle_view[q][1] : handle_view[q][0];
  end

  slice_first_set #(.WIDTH(QUEUES)) u_refill_pick (
    .request (refill_wanted),
    .first   (refill_select),
    .below   (),
    .any     (refill_request)
  );

  always_comb begin
    refill_handle = '0;
    for (int q = 0; q < QUEUES; q++)
      refill_handle |= {9{refill_select[q]}} & last_handle[q];
  end

  // --------------------------------------------------------------------------
  // Link post
  // --------------------------------------------------------------------------

  // An insert goes straight into the window only when every handle ahead of
  // it is already there. Behind a refill still owed, the new handle must be
  // linked, because the refill appends in chain order.
  logic [QUEUES-1:0] window_complete;

  for (genvar q = 0; q < QUEUES; q++) begin : g_complete
    assign window_complete[q] = (count_view[q] == 10'd0)
                              | ((count_view[q] == 10'd1) & valid_view[q][0])
                              | ((count_view[q] == 10'd2) & valid_view[q][1])
                              | ((count_view[q] == 10'd3) & valid_view[q][2]);
  end

  // A window holding three posts unless the grant takes one of them
  logic post_always;
  logic post_ungranted;

  always_comb begin
    post_always    = 1'b0;
    post_ungranted = 1'b0;
    link_address   = '0;
    for (int q = 0; q < QUEUES; q++) begin
      post_always    |= insert_select[q] & (~window_complete[q] | (count_view[q] >= 10'd4));
      post_ungranted |= insert_select[q] & (count_view[q] == 10'd3);
      link_address   |= {9{insert_select[q]}} & tail[q];
    end
  end

  assign link_post = post_always | (post_ungranted & ~insert_granted);
  assign link_data = insert_handle;

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  // Both outcomes of the flags are prepared from flops, and the grant only selects
  logic [QUEUES-1:0][9:0]      next_count;
  logic [QUEUES-1:0][2:0]      next_valid;
  logic [QUEUES-1:0][2:0][8:0] next_handle;
  logic [QUEUES-1:0]           next_follows;
  logic [QUEUES-1:0]           next_need_unshifted;
  logic [QUEUES-1:0]           next_need_shifted;
  logic [QUEUES-1:0]           next_nonzero;
  logic [QUEUES-1:0]           next_ready;
  logic [QUEUES-1:0]           next_pending;
  logic [QUEUES-1:0]           nonzero_granted;
  logic [QUEUES-1:0]           nonzero_idle;
  logic [QUEUES-1:0]           ready_granted;
  logic [QUEUES-1:0]           ready_idle;

  assign next_pending = refill_select;

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic [1:0][2:0] shifted;
    logic [1:0][2:0] append;
    logic [1:0][2:0] place;
    logic [1:0][2:0] valid;
    logic [1:0][9:0] total;
    logic [1:0]      ready_after;

    // Slot valid bits after the shift, and where refill data and an insert land
    assign shifted[0] = valid_view[q];
    assign shifted[1] = {1'b0, valid_view[q][2:1]};

    for (genvar s = 0; s < 2; s++) begin : g_outcome
      assign append[s][0] = refill_pending[q] & ~shifted[s][0];
      assign append[s][1] = refill_pending[q] &  shifted[s][0] & ~shifted[s][1];
      assign append[s][2] = refill_pending[q] &  shifted[s][0] &  shifted[s][1] & ~shifted[s][2];

      for (genvar i = 0; i < 3; i++) begin : g_slot
        assign place[s][i] = insert_select[q] & window_complete[q] & (count_view[q] == 10'(i + s));
      end

      assign valid[s] = shifted[s] | append[s] | place[s];
      assign total[s] = count_view[q] + 10'(insert_select[q]) - 10'(s);

      // Ready with two handles in front, or one whose successor is known or arriving
      assign ready_after[s] = (valid[s][0] & valid[s][1])
                            | (valid[s][0] & ~valid[s][1] & ((total[s] == 10'd1) | next_pending[q]));
    end

    // The stored state is the outcome without a grant
    for (genvar i = 0; i < 3; i++) begin : g_handle
      assign next_handle[q][i] = ({9{append[0][i]}} & refill_data)
                               | ({9{place[0][i]}} & insert_handle)
                               | ({9{~append[0][i] & ~place[0][i]}} & handle_view[q][i]);
    end

    assign next_count[q]   = total[0];
    assign next_valid[q]   = valid[0];
    assign next_follows[q] = place[1][2];

    // Refill need without and with the next cycle's shift
    logic [9:0] shifted_count;
    logic [2:0] shifted_valid;

    assign shifted_count = total[0] - 10'd1;
    assign shifted_valid = {place[1][2], valid[0][2:1]};

    assign next_need_unshifted[q] = valid[0][0]
                                  & (((total[0] >= 10'd3) & ~(valid[0][1] & valid[0][2]))
                                  |  ((total[0] == 10'd2) & ~valid[0][1]));
    assign next_need_shifted[q]   = shifted_valid[0]
                                  & (((shifted_count >= 10'd3) & ~(shifted_valid[1] & shifted_valid[2]))
                                  |  ((shifted_count == 10'd2) & ~shifted_valid[1]));
    assign nonzero_granted[q] = total[1] != 10'd0;
    assign nonzero_idle[q]    = total[0] != 10'd0;
    assign ready_granted[q]   = ready_after[1];
    assign ready_idle[q]      = ready_after[0];
  end

  slice_grant_select #(.WIDTH(QUEUES)) u_nonzero_select (
    .grant    (grant_queue),
    .granted  (nonzero_granted),
    .idle     (nonzero_idle),
    .selected (next_nonzero)
  );

  slice_grant_select #(.WIDTH(QUEUES)) u_ready_select (
    .grant    (grant_queue),
    .granted  (ready_granted),
    .idle     (ready_idle),
    .selected (next_ready)
  );

  // --------------------------------------------------------------------------
  // State registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count          <= '0;
      slot_valid     <= '0;
      tail_follows   <= '0;
      need_unshifted <= '0;
      need_shifted   <= '0;
      nonzero        <= '0;
      ready          <= '0;
      refill_pending <= '0;
    end else begin
      count          <= next_count;
      slot_valid     <= next_valid;
      tail_follows   <= next_follows;
      need_unshifted <= next_need_unshifted;
      need_shifted   <= next_need_shifted;
      nonzero        <= next_nonzero;
      ready          <= next_ready;
      refill_pending <= next_pending;
    end
  end

  // Handles mean nothing without their valid bits, so they are not reset
  always_ff @(posedge clk) begin
    slot_handle <= next_handle;
    for (int q = 0; q < QUEUES; q++) begin
      if (insert_select[q])
        tail[q] <= insert_handle;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A random start is not judged before the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  for (genvar q = 0; q < QUEUES; q++) begin : g_check
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        if (grant_queue[q])
          assert (nonzero[q] && ready[q] && valid_view[q][0]);
        if (refill_pending[q])
          assert (!(&valid_view[q]));
      end
    end
  end

endmodule
