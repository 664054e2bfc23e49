// ============================================================================
// slice_pick_fields.sv: head handle and queue number of one core's pick
// ============================================================================

// Each core's fields are selected from its pick while the cross-core pick
// runs, so the winner then selects among 16 prepared values. Synthesis keeps
// this module whole until mapping, so that the select stays ahead of the
// winner and is not folded back behind the granted queue's one-hot bits.
module slice_pick_fields #(
  parameter  int GROUPS      = 12,
  localparam int QUEUES      = 4 * GROUPS,
  localparam int QUEUE_WIDTH = $clog2(GROUPS) + 2
) (
  input  logic [QUEUES-1:0]      pick,
  input  logic [QUEUES-1:0][8:0] head_handle,
  output logic [8:0]             handle,
  output logic [QUEUE_WIDTH-1:0] queue_index
);

  always_comb begin
    handle      = '0;
    queue_index = '0;
    for (int q = 0; q < QUEUES; q++) begin
      handle      |= {9{pick[q]}} & head_handle[q];
      queue_index |= {QUEUE_WIDTH{pick[q]}} & QUEUE_WIDTH'(q);
    end
  end

endmodule
