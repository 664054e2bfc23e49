// ============================================================================
// top_write_queue.sv: per-slice descriptor write queue and handle binding
// ============================================================================

module top_write_queue #(
  parameter  int LOCAL_GROUP_WIDTH = 4,
  parameter  int DEPTH             = 8,
  localparam int INDEX_WIDTH       = $clog2(DEPTH),
  localparam int COUNT_WIDTH       = $clog2(DEPTH + 1)
) (
  input  logic                              clk,
  input  logic                              test_mode,
  input  logic                              reset_n,

  // Events in acceptance order, event 0 first
  input  logic [1:0]                        push_offer,
  input  logic                              push,
  input  logic [1:0][127:0]                 push_descriptor,
  input  logic [1:0][LOCAL_GROUP_WIDTH-1:0] push_group,
  input  logic [1:0][1:0]                   push_priority,
  output logic                              pop,

  // Slice handles and inserts
  input  logic [1:0]                        alloc_valid,
  input  logic [17:0]                       alloc_handle,
  output logic [1:0]                        alloc_take,
  output logic                              insert_valid,
  output logic [8:0]                        insert_handle,
  output logic [LOCAL_GROUP_WIDTH-1:0]      insert_group,
  output logic [1:0]                        insert_priority,

  // Descriptor banks of the slice
  input  logic [1:0]                        bank_read,
  output logic [1:0]                        bank_write,
  output logic [7:0]                        bank_write_address,
  output logic [127:0]                      bank_write_data
);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [1:0]                              push_valid;
  logic [COUNT_WIDTH-1:0]                  count;
  logic [INDEX_WIDTH-1:0]                  head;
  logic [INDEX_WIDTH-1:0]                  tail;
  logic [DEPTH-1:0]                        entry_clock;
  logic [DEPTH-1:0][127:0]                 entry_descriptor;
  logic [DEPTH-1:0][LOCAL_GROUP_WIDTH-1:0] entry_group;
  logic [DEPTH-1:0][1:0]                   entry_priority;

  assign push_valid = push_offer & {2{push}};

  // Each entry loads only on its gated edge, so its data needs no hold path.
  // The push arrives late from dispatch across the die, so it only enables
  // the gate, and the data select uses the offer.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                         offers_first;
    logic                         offers_second;
    logic [127:0]                 descriptor;
    logic [LOCAL_GROUP_WIDTH-1:0] group;
    logic [1:0]                   level;

    assign offers_first  = push_offer[0] & (tail == INDEX_WIDTH'(entry));
    assign offers_second = push_offer[1] & (tail + INDEX_WIDTH'(push_offer[0]) == INDEX_WIDTH'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (offers_first | offers_second)),
      .test_enable (test_mode),
      .gated_clk   (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      if (offers_first) begin
        descriptor <= push_descriptor[0];
        group      <= push_group[0];
        level      <= push_priority[0];
      end else begin
        descriptor <= push_descriptor[1];
        group      <= push_group[1];
        level      <= push_priority[1];
      end
    end

    assign entry_descriptor[entry] = descriptor;
    assign entry_group[entry]      = group;
    assign entry_priority[entry]   = level;
  end

  // --------------------------------------------------------------------------
  // Write stage
  // --------------------------------------------------------------------------

  // The head entry moves into a stage register a cycle before its write,
  // because the east slices' entries are placed beside dispatch and their
  // banks across the die.
  logic                         write;
  logic                         stage_valid;
  logic                         stage_clock;
  logic [127:0]                 stage_descriptor;
  logic [LOCAL_GROUP_WIDTH-1:0] stage_group;
  logic [1:0]                   stage_priority;

  assign pop = (count != '0) & (!stage_valid | write);

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_mode),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_descriptor <= entry_descriptor[head];
    stage_group      <= entry_group[head];
    stage_priority   <= entry_priority[head];
  end

  // --------------------------------------------------------------------------
  // Handle binding at the stage
  // --------------------------------------------------------------------------

  logic [1:0] bank_free;
  logic       last_bank;
  logic       second_bank;
  logic [8:0] handle;

  // A read owns its bank for the cycle; with both banks free, alternate.
  assign bank_free   = alloc_valid & ~bank_read;
  assign write       = stage_valid & (|bank_free);
  assign second_bank = bank_free[1] & (!bank_free[0] | !last_bank);
  assign handle      = second_bank ? alloc_handle[17:9] : alloc_handle[8:0];

  assign alloc_take         = {write & second_bank, write & !second_bank};
  assign bank_write         = alloc_take;
  assign bank_write_address = handle[8:1];
  assign bank_write_data    = stage_descriptor;

  // Pointers, count and stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head        <= '0;
      tail        <= '0;
      count       <= '0;
      stage_valid <= 1'b0;
      last_bank   <= 1'b1;
    end else begin
      head        <= head + INDEX_WIDTH'(pop);
      tail        <= tail + INDEX_WIDTH'(push_valid[0]) + INDEX_WIDTH'(push_valid[1]);
      count       <= count + COUNT_WIDTH'(push_valid[0]) + COUNT_WIDTH'(push_valid[1]) - COUNT_WIDTH'(pop);
      stage_valid <= (count != '0) | (stage_valid & !write);
      if (write)
        last_bank <= second_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Insert register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n)
      insert_valid <= 1'b0;
    else
      insert_valid <= write;
  end

  always_ff @(posedge clk) begin
    if (write) begin
      insert_handle   <= handle;
      insert_group    <= stage_group;
      insert_priority <= stage_priority;
    end
  end

endmodule
