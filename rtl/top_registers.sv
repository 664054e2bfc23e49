// ============================================================================
// top_registers.sv: register file and slice configuration access
// ============================================================================

module top_registers #(
  parameter int GROUPS_PER_SLICE = 12
) (
  input  logic             clk,
  input  logic             reset_n,

  // Handshake with the APB bridge
  input  logic             request,
  input  logic             request_write,
  input  logic [9:0]       request_word,
  input  logic [31:0]      request_wdata,
  output logic             acknowledge,
  output logic             acknowledge_error,
  output logic [31:0]      acknowledge_rdata,

  // Enqueue status
  input  logic [1:0]       drop_count,

  // Slice configuration
  output logic [3:0]       cfg_valid,
  output logic [3:0]       cfg_write,
  output logic [3:0][5:0]  cfg_addr,
  output logic [3:0][31:0] cfg_wdata,
  input  logic [3:0][31:0] cfg_rdata
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int          COUNTERS_PER_WORD = (GROUPS_PER_SLICE + 3) / 4;
  localparam int          COUNTER_WIDTH     = (64 / COUNTERS_PER_WORD < 16) ? 64 / COUNTERS_PER_WORD : 16;
  localparam logic [31:0] IDENTIFIER        = 32'h5343_4844;
  localparam logic [31:0] PARAMETERS        = {16'd0, 8'(COUNTER_WIDTH), 8'(GROUPS_PER_SLICE)};

  localparam logic [9:0]  WORD_ID           = 10'h000;
  localparam logic [9:0]  WORD_PARAMS       = 10'h001;
  localparam logic [9:0]  WORD_DROPPED      = 10'h002;
  localparam logic [3:0]  PAGE_MASK         = 4'b0001;
  localparam logic [2:0]  PAGE_WEIGHT       = 3'b001;

  // --------------------------------------------------------------------------
  // Request from the APB clock domain
  // --------------------------------------------------------------------------

  logic request_sync;
  logic stale;

  // The synchronizer is not reset, so a request raised across a core reset
  // is still seen when the reset ends and can be refused as stale.
  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      stale <= 1'b1;
    else if (!request_sync)
      stale <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ACCESS,
    RESULT,
    COLLECT
  } access_state_t;

  access_state_t state;
  logic          start;
  logic          command_write;
  logic [9:0]    command_word;
  logic [31:0]   command_wdata;

  assign start = (state == IDLE) & request_sync & !acknowledge;

  // Held access, taken once the synchronized request has risen
  always_ff @(posedge clk) begin
    if (start) begin
      command_write <= request_write;
      command_word  <= request_word;
      command_wdata <= request_wdata;
    end
  end

  // Decode
  logic        is_identifier;
  logic        is_parameters;
  logic        is_dropped;
  logic        is_mask;
  logic        is_weight;
  logic        is_local;
  logic        weight_zero;
  logic        error;
  logic [1:0]  slice;
  logic [5:0]  slice_address;
  logic [6:0]  group;
  logic [15:0] dropped;
  logic [31:0] local_rdata;

  assign group         = command_word[6:0];
  assign is_identifier = command_word == WORD_ID;
  assign is_parameters = command_word == WORD_PARAMS;
  assign is_dropped    = command_word == WORD_DROPPED;
  assign is_mask       = command_word[9:6] == PAGE_MASK;
  assign is_weight     = (command_word[9:7] == PAGE_WEIGHT) & (32'(group) < 4 * GROUPS_PER_SLICE);
  assign is_local      = is_identifier | is_parameters | is_dropped;
  assign weight_zero   = command_wdata[COUNTER_WIDTH-1:0] == '0;

  assign error = stale
               | !(is_local | is_mask | is_weight)
               | (command_write & is_local)
               | (command_write & is_weight & weight_zero);

  // MASK[c][s] sits at word 4c + s of its page; WEIGHT[g] at word g.
  assign slice         = is_mask ? command_word[1:0] : 2'(32'(group) / GROUPS_PER_SLICE);
  assign slice_address = is_mask ? {2'b00, command_word[5:2]} : {1'b1, 5'(32'(group) % GROUPS_PER_SLICE)};

  always_comb begin
    local_rdata = 32'd0;
    if (is_identifier)
      local_rdata = IDENTIFIER;
    if (is_parameters)
      local_rdata = PARAMETERS;
    if (is_dropped)
      local_rdata = {16'd0, dropped};
  end

  // State, slice access and acknowledge
  logic finish;

  assign finish = ((state == DECODE) & (error | is_local)) | (state == COLLECT);

  // The core reset keeps a raised acknowledge until the synchronized request
  // falls, so the bridge completes that access with its own answer. Were it
  // cleared, the still-raised request would be answered anew as stale while
  // the bridge can capture the answer.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state     <= IDLE;
      cfg_valid <= 4'd0;
      if (!request_sync)
        acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (start)
            state <= DECODE;
        DECODE:
          if (error || is_local)
            state <= IDLE;
          else
            state <= ACCESS;
        ACCESS:
          state <= RESULT;
        RESULT:
          state <= COLLECT;
        default:
          state <= IDLE;
      endcase

      cfg_valid <= 4'd0;
      if ((state == DECODE) && !error && !is_local)
        cfg_valid[slice] <= 1'b1;

      if (finish)
        acknowledge <= 1'b1;
      else if (!request_sync)
        acknowledge <= 1'b0;
    end
  end

  // Access fields, one copy per slice
  // Each copy sits beside its slice and loads only for an access to it.
  for (genvar index = 0; index < 4; index++) begin : g_slice_access
    always_ff @(posedge clk) begin
      if (state == DECODE && slice == 2'(index)) begin
        cfg_write[index] <= command_write;
        cfg_addr[index]  <= slice_address;
        cfg_wdata[index] <= command_wdata;
      end
    end
  end

  // Slice read data
  // Each slice's read data is taken beside it in every cycle, cleared unless
  // that slice is being read, so the answer is a plain OR one cycle later
  // across the die. It is used only in COLLECT, after the read in RESULT.
  logic [3:0]       read_select;
  logic [3:0][31:0] slice_rdata;

  for (genvar index = 0; index < 4; index++) begin : g_slice_rdata
    always_ff @(posedge clk) begin
      if (state == DECODE)
        read_select[index] <= !command_write && slice == 2'(index);
    end

    always_ff @(posedge clk) begin
      slice_rdata[index] <= read_select[index] ? cfg_rdata[index] : 32'd0;
    end
  end

  // Answer, held for the bridge while the acknowledge is high
  always_ff @(posedge clk) begin
    if (state == DECODE && (error || is_local)) begin
      acknowledge_error <= error;
      acknowledge_rdata <= (error || command_write) ? 32'd0 : local_rdata;
    end else if (state == COLLECT) begin
      acknowledge_error <= 1'b0;
      acknowledge_rdata <= slice_rdata[0] | slice_rdata[1] | slice_rdata[2] | slice_rdata[3];
    end
  end

  // --------------------------------------------------------------------------
  // DROPPED counter
  // --------------------------------------------------------------------------

  logic [16:0] dropped_sum;

  assign dropped_sum = 17'(dropped) + 17'(drop_count);

  always_ff @(posedge clk) begin
    if (!reset_n)
      dropped <= 16'd0;
    else if (dropped_sum[16])
      dropped <= 16'hFFFF;
    else
      dropped <= dropped_sum[15:0];
  end

endmodule
