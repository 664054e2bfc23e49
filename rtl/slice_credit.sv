// ============================================================================
// slice_credit.sv: credit bits and deficit counter pipeline
// ============================================================================

module slice_credit #(
  parameter  int GROUPS        = 12,
  parameter  int LANES         = 4,
  parameter  int COUNTER_WIDTH = 16,
  localparam int QUEUES        = 4 * GROUPS,
  localparam int GROUP_WIDTH   = $clog2(GROUPS),
  localparam int LANE_WIDTH    = $clog2(LANES)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [15:0][3:0]                     round_start,
  input  logic [GROUPS-1:0][COUNTER_WIDTH-1:0] group_weight,

  input  logic                                 stage1_valid,
  input  logic [3:0]                           stage1_core,
  input  logic [GROUP_WIDTH-1:0]               stage1_group,
  input  logic [1:0]                           stage1_priority,
  input  logic [15:0]                          stage1_core_select,
  input  logic [QUEUES-1:0]                    stage1_queue_select,

  output logic [15:0][QUEUES-1:0]              credit,
  output logic [15:0]                          stage2_core_select,
  output logic [QUEUES-1:0]                    stage2_queue_select
);

  // --------------------------------------------------------------------------
  // Word and lane of each group
  // --------------------------------------------------------------------------

  logic [GROUP_WIDTH-1:0] stage2_group;
  logic [1:0]             read_word;
  logic [1:0]             write_word;
  logic [LANE_WIDTH-1:0]  write_lane;

  always_comb begin
    read_word  = '0;
    write_word = '0;
    write_lane = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (stage1_group == GROUP_WIDTH'(g))
        read_word = 2'(g / LANES);
      if (stage2_group == GROUP_WIDTH'(g)) begin
        write_word = 2'(g / LANES);
        write_lane = LANE_WIDTH'(g % LANES);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: counter read
  // --------------------------------------------------------------------------

  logic [1:0][63:0] file_read_data;
  logic [1:0]       file_read_enable;
  logic [6:0]       file_read_address;

  assign file_read_enable[0] = stage1_valid & ~stage1_core[3];
  assign file_read_enable[1] = stage1_valid &  stage1_core[3];
  assign file_read_address   = {stage1_core[2:0], stage1_priority, read_word};

  // A new round of the pair in stage 1 cancels its credit update in stage 2
  logic [3:0]  stage1_priority_select;
  logic [15:0] stage1_round;
  logic        stage1_cancel;

  assign stage1_priority_select = 4'b0001 << stage1_priority;

  for (genvar c = 0; c < 16; c++) begin : g_cancel
    assign stage1_round[c] = stage1_core_select[c] & |(round_start[c] & stage1_priority_select);
  end

  assign stage1_cancel = |stage1_round;

  // F of the pair in stage 1, as it will stand at the start of stage 2. Only
  // a new round of the pair can change it in between: its one other writer is
  // the pair's own write-back, and the pair has no other grant in flight.
  logic [15:0][QUEUES-1:0] refill;
  logic                    stage1_refill;

  assign stage1_refill = |(refill[stage1_core] & stage1_queue_select) | stage1_cancel;

  logic                   stage2_valid;
  logic                   stage2_live;
  logic                   stage2_refill;
  logic [3:0]             stage2_core;
  logic [1:0]             stage2_priority;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid        <= 1'b0;
      stage2_live         <= 1'b0;
      stage2_refill       <= 1'b0;
      stage2_core         <= '0;
      stage2_group        <= '0;
      stage2_priority     <= '0;
      stage2_core_select  <= '0;
      stage2_queue_select <= '0;
    end else begin
      stage2_valid        <= stage1_valid;
      stage2_live         <= stage1_valid & ~stage1_cancel;
      stage2_refill       <= stage1_refill;
      stage2_core         <= stage1_core;
      stage2_group        <= stage1_group;
      stage2_priority     <= stage1_priority;
      stage2_core_select  <= stage1_core_select;
      stage2_queue_select <= stage1_queue_select;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: counter update and write-back
  // --------------------------------------------------------------------------

  logic [63:0]              word;
  logic [COUNTER_WIDTH-1:0] counter;
  logic [COUNTER_WIDTH-1:0] weight;
  logic [COUNTER_WIDTH-1:0] next_counter;
  logic                     weight_left;
  logic                     counter_left;
  logic                     credit_left;
  logic [63:0]              file_write_data;
  logic [63:0]              file_write_mask;
  logic [1:0]               file_write_enable;
  logic [6:0]               file_write_address;

  assign word       = stage2_core[3] ? file_read_data[1] : file_read_data[0];
  assign weight     = group_weight[stage2_group];

  always_comb begin
    counter         = '0;
    file_write_mask = '0;
    for (int l = 0; l < LANES; l++) begin
      if (write_lane == LANE_WIDTH'(l)) begin
        counter                                           = word[l*COUNTER_WIDTH +: COUNTER_WIDTH];
        file_write_mask[l*COUNTER_WIDTH +: COUNTER_WIDTH] = '1;
      end
    end
  end

  // Both sources are decremented and tested ahead of the refill select
  assign next_counter = stage2_refill ? weight - 1'b1 : counter - 1'b1;
  assign weight_left  = weight  != COUNTER_WIDTH'(1);
  assign counter_left = counter != COUNTER_WIDTH'(1);
  assign credit_left  = stage2_refill ? weight_left : counter_left;

  assign file_write_data      = 64'({LANES{next_counter}});
  assign file_write_enable[0] = stage2_valid & ~stage2_core[3];
  assign file_write_enable[1] = stage2_valid &  stage2_core[3];
  assign file_write_address   = {stage2_core[2:0], stage2_priority, write_word};

  // Cores 0 to 7 in the first file, 8 to 15 in the second
  for (genvar f = 0; f < 2; f++) begin : g_file
    regfile_128x64 u_counters (
      .clk           (clk),
      .read_enable   (file_read_enable[f]),
      .read_address  (file_read_address),
      .read_data     (file_read_data[f]),
      .write_enable  (file_write_enable[f]),
      .write_address (file_write_address),
      .write_data    (file_write_data),
      .write_mask    (file_write_mask)
    );
  end

  // --------------------------------------------------------------------------
  // Credit and refill bits
  // --------------------------------------------------------------------------

  // A new round sets the bits of its pair and overrides a write-back in the same cycle
  logic [15:0][QUEUES-1:0] next_credit;
  logic [15:0][QUEUES-1:0] next_refill;

  for (genvar c = 0; c < 16; c++) begin : g_core
    logic [QUEUES-1:0] round;
    logic [QUEUES-1:0] write_back;

    for (genvar q = 0; q < QUEUES; q++) begin : g_queue
      assign round[q] = round_start[c][q % 4];
    end

    assign write_back     = {QUEUES{stage2_live & stage2_core_select[c]}} & stage2_queue_select;
    assign next_credit[c] = round | (write_back & {QUEUES{credit_left}}) | (~write_back & credit[c]);
    assign next_refill[c] = round | (~write_back & refill[c]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      refill <= '0;
    end else begin
      credit <= next_credit;
      refill <= next_refill;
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

  // The pickers rely on a pair in flight keeping its credit bit
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!stage1_valid || |(credit[stage1_core] & stage1_queue_select));
      assert (!stage2_valid || |(credit[stage2_core] & stage2_queue_select));
    end
  end

endmodule
