// ============================================================================
// top_enqueue.sv: enqueue input buffer and dispatch by group
// ============================================================================

module top_enqueue #(
  parameter  int GROUPS_PER_SLICE  = 12,
  localparam int GROUP_WIDTH       = $clog2(4 * GROUPS_PER_SLICE),
  localparam int LOCAL_GROUP_WIDTH = $clog2(GROUPS_PER_SLICE)
) (
  input  logic                              clk,
  input  logic                              test_mode,
  input  logic                              reset_n,
  input  logic [3:0]                        queue_reset_n,
  input  logic                              port_reset_n,

  // Enqueue ports
  input  logic [1:0]                        enq_valid,
  output logic                              enq_ready,
  input  logic [1:0][127:0]                 enq_descriptor,
  input  logic [1:0][GROUP_WIDTH-1:0]       enq_group,
  input  logic [1:0][1:0]                   enq_priority,

  // Slice handles and inserts
  input  logic [3:0][1:0]                   alloc_valid,
  input  logic [3:0][17:0]                  alloc_handle,
  output logic [3:0][1:0]                   alloc_take,
  output logic [3:0]                        insert_valid,
  output logic [3:0][8:0]                   insert_handle,
  output logic [3:0][LOCAL_GROUP_WIDTH-1:0] insert_group,
  output logic [3:0][1:0]                   insert_priority,

  // Descriptor banks
  input  logic [7:0]                        bank_read,
  output logic [7:0]                        bank_write,
  output logic [3:0][7:0]                   bank_write_address,
  output logic [3:0][127:0]                 bank_write_data,

  // Events dropped for a bad group
  output logic [1:0]                        drop_count
);

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------

  logic [1:0]                        buffer_count;
  logic [1:0]                        buffer_count_next;
  logic                              buffer_head;
  logic                              buffer_tail;
  logic                              buffer_push;
  logic                              buffer_pop;
  logic [1:0]                        slot_clock;
  logic [1:0][1:0]                   slot_valid;
  logic [1:0][1:0][127:0]            slot_descriptor;
  logic [1:0][1:0][GROUP_WIDTH-1:0]  slot_group;
  logic [1:0][1:0][1:0]              slot_priority;

  assign buffer_tail       = buffer_head ^ buffer_count[0];
  assign buffer_push       = enq_ready & (|enq_valid);
  assign buffer_count_next = buffer_count + 2'(buffer_push) - 2'(buffer_pop);

  // Pair entries
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [1:0]                  pair_valid;
    logic [1:0][127:0]           pair_descriptor;
    logic [1:0][GROUP_WIDTH-1:0] pair_group;
    logic [1:0][1:0]             pair_priority;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_push & (buffer_tail == 1'(slot))),
      .test_enable (test_mode),
      .gated_clk   (slot_clock[slot])
    );

    always_ff @(posedge slot_clock[slot]) begin
      pair_valid      <= enq_valid;
      pair_descriptor <= enq_descriptor;
      pair_group      <= enq_group;
      pair_priority   <= enq_priority;
    end

    assign slot_valid[slot]      = pair_valid;
    assign slot_descriptor[slot] = pair_descriptor;
    assign slot_group[slot]      = pair_group;
    assign slot_priority[slot]   = pair_priority;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_count <= 2'd0;
      buffer_head  <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      buffer_head  <= buffer_head ^ buffer_pop;
    end
  end

  // Shared ready
  always_ff @(posedge clk) begin
    if (!port_reset_n)
      enq_ready <= 1'b0;
    else if (!reset_n)
      enq_ready <= 1'b1;
    else
      enq_ready <= buffer_count_next != 2'd2;
  end

  // --------------------------------------------------------------------------
  // Dispatch
  // --------------------------------------------------------------------------

  logic [1:0]                        head_valid;
  logic [1:0][127:0]                 head_descriptor;
  logic [1:0][GROUP_WIDTH-1:0]       head_group;
  logic [1:0][1:0]                   head_priority;
  logic [1:0]                        head_drop;
  logic [1:0][1:0]                   head_slice;
  logic [1:0][LOCAL_GROUP_WIDTH-1:0] head_local_group;
  logic [3:0][1:0]                   destined;
  logic [3:0][1:0]                   push_valid;
  logic [3:0][3:0]                   queue_count;
  logic [3:0]                        queue_pop;
  logic [3:0]                        room;

  assign head_valid      = slot_valid[buffer_head] & {2{buffer_count != 2'd0}};
  assign head_descriptor = slot_descriptor[buffer_head];
  assign head_group      = slot_group[buffer_head];
  assign head_priority   = slot_priority[buffer_head];

  // Group decode
  for (genvar event_index = 0; event_index < 2; event_index++) begin : g_event
    assign head_drop[event_index]        = 32'(head_group[event_index]) >= 4 * GROUPS_PER_SLICE;
    assign head_slice[event_index]       = 2'(32'(head_group[event_index]) / GROUPS_PER_SLICE);
    assign head_local_group[event_index] = LOCAL_GROUP_WIDTH'(32'(head_group[event_index]) % GROUPS_PER_SLICE);
  end

  // Room at the start of the cycle
  for (genvar slice = 0; slice < 4; slice++) begin : g_room
    assign destined[slice][0] = head_valid[0] & !head_drop[0] & (head_slice[0] == 2'(slice));
    assign destined[slice][1] = head_valid[1] & !head_drop[1] & (head_slice[1] == 2'(slice));
    assign room[slice]        = queue_count[slice] + 4'(destined[slice][0]) + 4'(destined[slice][1]) <= 4'd8;
    assign push_valid[slice]  = destined[slice] & {2{buffer_pop}};
  end

  assign buffer_pop = (buffer_count != 2'd0) & (&room);

  // Write queue fill, counted beside dispatch
  // Each write queue keeps its own count beside its banks. This copy holds
  // the same value, so that room never waits on a count from the far end
  // block, and keep stops synthesis from merging the two.
  for (genvar slice = 0; slice < 4; slice++) begin : g_count
    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n)
        queue_count[slice] <= 4'd0;
      else
        queue_count[slice] <= queue_count[slice] + 4'(push_valid[slice][0]) + 4'(push_valid[slice][1])
                            - 4'(queue_pop[slice]);
    end
  end

  // Drops are counted from a register because the counter sits in the east
  // block, across the die from dispatch.
  always_ff @(posedge clk) begin
    if (!reset_n)
      drop_count <= 2'd0;
    else if (buffer_pop)
      drop_count <= 2'(head_valid[0] & head_drop[0]) + 2'(head_valid[1] & head_drop[1]);
    else
      drop_count <= 2'd0;
  end

  // --------------------------------------------------------------------------
  // Write queues
  // --------------------------------------------------------------------------

  for (genvar slice = 0; slice < 4; slice++) begin : g_write_queue
    top_write_queue #(
      .LOCAL_GROUP_WIDTH (LOCAL_GROUP_WIDTH),
      .DEPTH             (8)
    ) u_write_queue (
      .clk                (clk),
      .test_mode          (test_mode),
      .reset_n            (queue_reset_n[slice]),
      .push_offer         (destined[slice]),
      .push               (buffer_pop),
      .push_descriptor    (head_descriptor),
      .push_group         (head_local_group),
      .push_priority      (head_priority),
      .pop                (queue_pop[slice]),
      .alloc_valid        (alloc_valid[slice]),
      .alloc_handle       (alloc_handle[slice]),
      .alloc_take         (alloc_take[slice]),
      .insert_valid       (insert_valid[slice]),
      .insert_handle      (insert_handle[slice]),
      .insert_group       (insert_group[slice]),
      .insert_priority    (insert_priority[slice]),
      .bank_read          (bank_read[2 * slice +: 2]),
      .bank_write         (bank_write[2 * slice +: 2]),
      .bank_write_address (bank_write_address[slice]),
      .bank_write_data    (bank_write_data[slice])
    );
  end

endmodule
