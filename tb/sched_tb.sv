// ============================================================================
// sched_tb.sv: self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module sched_tb;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // The bench does not import the design's sizes package, because the
  // netlists that sign-off simulates carry none. A build for another group
  // count sets G here and in a copy of that package.
`ifdef GROUP_COUNT
  localparam int GROUPS_PER_SLICE = `GROUP_COUNT;
`else
  localparam int GROUPS_PER_SLICE = 12;
`endif
  localparam int SLICES           = 4;
  localparam int CORES            = 16;
  localparam int PORTS            = 2;
  localparam int GROUPS           = SLICES * GROUPS_PER_SLICE;
  localparam int QUEUES           = 4 * GROUPS;
  localparam int GROUP_BITS       = $clog2(GROUPS);
  localparam int LANES            = (GROUPS_PER_SLICE + 3) / 4;
  localparam int COUNTER_BITS     = (64 / LANES > 16) ? 16 : 64 / LANES;
  localparam int MAX_PULLS        = 4;
  localparam int PULL_RING        = 8;
  localparam int MAX_DIRECTED     = 4096;

  localparam int MAX_EVENTS       = 65536;
  localparam int MAX_STREAM       = 131072;
  localparam int MAX_PULL_WORDS   = 65536;
  localparam int MAX_TRACE        = 262144;
  localparam int MAX_CONFIG       = 1024;

  localparam logic [15:0] STREAM_IDLE  = 16'hFFFE;
  localparam logic [15:0] STREAM_END   = 16'hFFFF;
  localparam logic [16:0] PULL_END     = 17'h1_0000;
  localparam logic [79:0] TRACE_END    = '1;
  localparam logic [47:0] CONFIG_END   = '1;

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_PARAMS  = 12'h004;
  localparam logic [11:0] ADDR_DROPPED = 12'h008;
  localparam logic [11:0] ADDR_MASK    = 12'h100;
  localparam logic [11:0] ADDR_WEIGHT  = 12'h200;

  localparam logic [31:0] ID_VALUE     = 32'h5343_4844;
  localparam logic [31:0] PARAMS_VALUE = {16'b0, 8'(COUNTER_BITS), 8'(GROUPS_PER_SLICE)};
  localparam logic [31:0] MASK_BITS    = (32'b1 << GROUPS_PER_SLICE) - 1;
  localparam logic [31:0] WEIGHT_BITS  = (32'b1 << COUNTER_BITS) - 1;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam realtime APB_PERIOD      = 10.0;
  localparam realtime APB_PHASE       = 3.37;
  localparam realtime APB_DRIVE_DELAY = 1.0;
  localparam int      APB_TIMEOUT     = 200;
  localparam int      RESET_ACTS      = 4;
  localparam int      RESET_RELEASES  = 3;
  localparam int      READY_DEADLINE  = 10;
  localparam int      PROBE_DEADLINE  = 32;
  localparam int      SUMMARY_DELAY   = 6;
  localparam int      STEER_WAIT_MAX  = 8;
  localparam int      STALL_MIN       = 200;
  localparam int      REFUSED_CORE    = 8;
  localparam int      REFUSED_WAIT    = 15;
  localparam int      SINGLE_WAIT     = 8;
  localparam int      SLICE_HOLDS     = 512 + 1 + 8 + 2;
  localparam int      FILL_EVENTS     = SLICE_HOLDS + 8;
  localparam int      FILL_QUIET      = 40;
  localparam int      PAIRED_BOUND    = 11;

  // Offsets of a core reset from an access's setup phase, in clk cycles.
  // The request reaches the register file in about cycle 22, the reset
  // about 6 cycles after it is requested, and the bridge completes in
  // about cycle 50. Up to SWEEP_FRESH the reset ends before the request
  // arrives, and from SWEEP_ACKNOWLEDGED it finds every access answered.
  localparam int      SWEEP_FRESH        = 11;
  localparam int      SWEEP_ACKNOWLEDGED = 23;
  localparam int      SWEEP_LAST         = 48;

  realtime clk_period;
  realtime drive_delay;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                  clk;
  logic                  rst_n;
  logic                  apb_clk;
  logic                  apb_rst_n;

  logic                  enq_valid        [PORTS];
  logic                  enq_ready        [PORTS];
  logic [127:0]          enq_descriptor   [PORTS];
  logic [GROUP_BITS-1:0] enq_group        [PORTS];
  logic [1:0]            enq_priority     [PORTS];

  logic [CORES-1:0]      pull_valid;
  logic [CORES-1:0]      pull_ready;
  logic [CORES-1:0]      grant_valid;
  logic [127:0]          grant_descriptor [CORES];

  logic                  apb_psel;
  logic                  apb_penable;
  logic                  apb_pwrite;
  logic [11:0]           apb_paddr;
  logic [31:0]           apb_pwdata;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;

  logic [7:0]            scan_out;

  sched_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .enq0_valid         (enq_valid[0]),
    .enq0_ready         (enq_ready[0]),
    .enq0_descriptor    (enq_descriptor[0]),
    .enq0_group         (enq_group[0]),
    .enq0_priority      (enq_priority[0]),
    .enq1_valid         (enq_valid[1]),
    .enq1_ready         (enq_ready[1]),
    .enq1_descriptor    (enq_descriptor[1]),
    .enq1_group         (enq_group[1]),
    .enq1_priority      (enq_priority[1]),
    .pull00_valid       (pull_valid[0]),
    .pull00_ready       (pull_ready[0]),
    .grant00_valid      (grant_valid[0]),
    .grant00_descriptor (grant_descriptor[0]),
    .pull01_valid       (pull_valid[1]),
    .pull01_ready       (pull_ready[1]),
    .grant01_valid      (grant_valid[1]),
    .grant01_descriptor (grant_descriptor[1]),
    .pull02_valid       (pull_valid[2]),
    .pull02_ready       (pull_ready[2]),
    .grant02_valid      (grant_valid[2]),
    .grant02_descriptor (grant_descriptor[2]),
    .pull03_valid       (pull_valid[3]),
    .pull03_ready       (pull_ready[3]),
    .grant03_valid      (grant_valid[3]),
    .grant03_descriptor (grant_descriptor[3]),
    .pull04_valid       (pull_valid[4]),
    .pull04_ready       (pull_ready[4]),
    .grant04_valid      (grant_valid[4]),
    .grant04_descriptor (grant_descriptor[4]),
    .pull05_valid       (pull_valid[5]),
    .pull05_ready       (pull_ready[5]),
    .grant05_valid      (grant_valid[5]),
    .grant05_descriptor (grant_descriptor[5]),
    .pull06_valid       (pull_valid[6]),
    .pull06_ready       (pull_ready[6]),
    .grant06_valid      (grant_valid[6]),
    .grant06_descriptor (grant_descriptor[6]),
    .pull07_valid       (pull_valid[7]),
    .pull07_ready       (pull_ready[7]),
    .grant07_valid      (grant_valid[7]),
    .grant07_descriptor (grant_descriptor[7]),
    .pull08_valid       (pull_valid[8]),
    .pull08_ready       (pull_ready[8]),
    .grant08_valid      (grant_valid[8]),
    .grant08_descriptor (grant_descriptor[8]),
    .pull09_valid       (pull_valid[9]),
    .pull09_ready       (pull_ready[9]),
    .grant09_valid      (grant_valid[9]),
    .grant09_descriptor (grant_descriptor[9]),
    .pull10_valid       (pull_valid[10]),
    .pull10_ready       (pull_ready[10]),
    .grant10_valid      (grant_valid[10]),
    .grant10_descriptor (grant_descriptor[10]),
    .pull11_valid       (pull_valid[11]),
    .pull11_ready       (pull_ready[11]),
    .grant11_valid      (grant_valid[11]),
    .grant11_descriptor (grant_descriptor[11]),
    .pull12_valid       (pull_valid[12]),
    .pull12_ready       (pull_ready[12]),
    .grant12_valid      (grant_valid[12]),
    .grant12_descriptor (grant_descriptor[12]),
    .pull13_valid       (pull_valid[13]),
    .pull13_ready       (pull_ready[13]),
    .grant13_valid      (grant_valid[13]),
    .grant13_descriptor (grant_descriptor[13]),
    .pull14_valid       (pull_valid[14]),
    .pull14_ready       (pull_ready[14]),
    .grant14_valid      (grant_valid[14]),
    .grant14_descriptor (grant_descriptor[14]),
    .pull15_valid       (pull_valid[15]),
    .pull15_ready       (pull_ready[15]),
    .grant15_valid      (grant_valid[15]),
    .grant15_descriptor (grant_descriptor[15]),
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .test_mode          (1'b0),
    .scan_enable        (1'b0),
    .scan_in            (8'b0),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef enum logic [2:0] {
    EVENT_FREE,
    EVENT_PENDING,
    EVENT_DELIVERED,
    EVENT_LOST,
    EVENT_DROPPED
  } event_state_t;

  typedef enum logic [1:0] {
    CORE_RUNNING,
    CORE_RESET_ENTRY,
    CORE_IN_RESET,
    CORE_RESET_EXIT
  } core_state_t;

  typedef enum logic [1:0] {
    FIRST_NONE,
    FIRST_PROBE,
    FIRST_TRACE
  } first_cycle_t;

  typedef enum logic [2:0] {
    SOURCE_NONE,
    SOURCE_FILE,
    SOURCE_RANDOM,
    SOURCE_DIRECTED,
    SOURCE_STAGED,
    SOURCE_MATCHED,
    SOURCE_PAIRED
  } source_t;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_SETUP,
    APB_ACCESS,
    APB_COMPLETE
  } apb_state_t;

  string        test_name;
  string        case_directory;
  string        revision;

  // cycle count and reset tracking
  int           now;
  int           cycle_zero;
  int           watchdog_cycle;
  core_state_t  core_state;
  first_cycle_t first_cycle_action;
  int           reset_request;
  int           reset_low_left;
  int           reset_fall_cycle;
  int           reset_rise_cycle;
  int           first_ready_cycle;
  int           probe_check_cycle;
  int           probe_index       [PORTS];
  int           core_resets_seen;
  bit           reset_has_acted;
  event         engine_done;

  // stimulus sources
  source_t      enqueue_source;
  source_t      pull_source;
  int           enqueue_percent;
  int           pull_percent;
  bit           random_valid      [PORTS];
  int           random_group      [PORTS];
  int           random_priority   [PORTS];
  int           directed_group    [PORTS][MAX_DIRECTED];
  int           directed_priority [PORTS][MAX_DIRECTED];
  int           directed_count    [PORTS];
  int           directed_next     [PORTS];
  int           paired_group;
  int           paired_core;
  int           paired_index;
  int           paired_cycle;

  // events
  event_state_t event_state       [PORTS][MAX_EVENTS];
  int           event_group       [PORTS][MAX_EVENTS];
  int           event_priority    [PORTS][MAX_EVENTS];
  int           event_sequence    [PORTS][MAX_EVENTS];
  int           event_cycle       [PORTS][MAX_EVENTS];
  int           event_count       [PORTS];
  int           events_pending;
  int           events_dropped;
  int           queue_accepted    [QUEUES];
  int           queue_delivered   [QUEUES];

  // pulls
  int           pulls_accepted    [CORES];
  int           pulls_answered    [CORES];
  int           pull_cycle        [CORES][PULL_RING];
  int           outstanding_max   [CORES];
  int           latency_max       [CORES];

  // register mirror and mask history
  logic [31:0]  mask_mirror       [CORES * SLICES];
  logic [31:0]  weight_mirror     [GROUPS];
  bit           mask_write_open;
  int           mask_write_index;
  logic [31:0]  mask_write_value;
  int           mask_last_allowed [CORES][GROUPS];

  // case files
  logic [15:0]  enq_stream0       [MAX_STREAM];
  logic [15:0]  enq_stream1       [MAX_STREAM];
  logic [16:0]  pull_words        [MAX_PULL_WORDS];
  logic [79:0]  trace_words       [MAX_TRACE];
  logic [47:0]  config_words      [MAX_CONFIG];
  logic [31:0]  window_words      [5];
  int           stream_pointer    [PORTS];
  int           pull_word_count;
  int           trace_pointer;
  int           window_first;
  int           window_length;
  int           second_first;
  int           second_length;
  int           run_length;
  bit           trace_active;
  bit           trace_finished;

  // figures
  int           window_enqueues;
  int           window_deliveries;
  int           window_latency_max;
  int           second_deliveries;
  int           steer_wait_max;
  int           refused_last_cycle;
  int           refused_served;
  int           refused_wait_run;
  int           refused_wait_max;
  int           ready_low_run;
  int           ready_low_max;

  // APB master
  apb_state_t   apb_state;
  int           apb_access_cycles;

  // register file answer
  bit           answer_open;
  logic         answer_error;
  logic [31:0]  answer_rdata;
  int           answers_held;

  // ==========================================================================
  // Failure and pass
  // ==========================================================================

  function automatic void fail(string reason);
    $display("BENCH FAIL %s: cycle %0d (trace cycle %0d), %s", test_name, now,
             cycle_zero >= 0 ? now - cycle_zero : -1, reason);
    $fatal(1, "BENCH FAIL");
  endfunction

  task automatic pass();
`ifdef ANSWER_HOLD_CHECK
    $display("answer hold: %0d answers held until the bridge completed", answers_held);
`endif
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Descriptors and queues
  // ==========================================================================

  function automatic logic [127:0] descriptor_of(int port, int index);
    logic [31:0] id;
    id = {15'b0, 1'(port), 16'(index)};
    return {id, ~id, id * 32'h9E37_79B1, id ^ 32'h5A5A_A5A5};
  endfunction

  function automatic int queue_of(int group, int level);
    return 4 * group + level;
  endfunction

  function automatic bit in_window(int trace_cycle);
    return trace_active && trace_cycle >= window_first && trace_cycle < window_first + window_length;
  endfunction

  function automatic bit in_second_window(int trace_cycle);
    return trace_active && second_length > 0 && trace_cycle >= second_first
           && trace_cycle < second_first + second_length;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    real period_ns;

    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0) begin
      $display("BENCH FAIL bad +period_ns");
      $fatal(1, "BENCH FAIL");
    end
    clk_period  = period_ns;
    drive_delay = clk_period / 10.0;

    clk = 1'b0;
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  initial begin : apb_clock
    apb_clk = 1'b0;
    #(APB_PHASE);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Initial values
  // ==========================================================================

  initial begin : bench_defaults
    rst_n              = 1'b0;
    apb_rst_n          = 1'b0;
    now                = 0;
    cycle_zero         = -1;
    watchdog_cycle     = 20000;
    core_state         = CORE_RESET_ENTRY;
    first_cycle_action = FIRST_PROBE;
    reset_request      = 0;
    reset_low_left     = 8;
    reset_fall_cycle   = 0;
    reset_rise_cycle   = -1;
    first_ready_cycle  = -1;
    probe_check_cycle  = -1;
    core_resets_seen   = 0;
    enqueue_source     = SOURCE_NONE;
    pull_source        = SOURCE_NONE;
    enqueue_percent    = 0;
    pull_percent       = 0;
    paired_group       = -1;
    paired_cycle       = -1;
    events_pending     = 0;
    events_dropped     = 0;
    mask_write_open    = 1'b0;
    trace_active       = 1'b0;
    trace_finished     = 1'b0;
    window_enqueues    = 0;
    window_deliveries  = 0;
    window_latency_max = 0;
    second_deliveries  = 0;
    steer_wait_max     = -1;
    refused_last_cycle = -1;
    refused_served     = 0;
    refused_wait_run   = 0;
    refused_wait_max   = 0;
    ready_low_run      = 0;
    ready_low_max      = 0;
    reset_has_acted    = 1'b0;
    apb_state          = APB_IDLE;
    apb_access_cycles  = 0;

    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    pull_valid  = '0;

    for (int p = 0; p < PORTS; p++) begin
      enq_valid[p]      = 1'b0;
      enq_descriptor[p] = '0;
      enq_group[p]      = '0;
      enq_priority[p]   = '0;
      random_valid[p]   = 1'b0;
      event_count[p]    = 0;
      directed_count[p] = 0;
      directed_next[p]  = 0;
      stream_pointer[p] = 0;
      for (int i = 0; i < MAX_EVENTS; i++) begin
        event_state[p][i] = EVENT_FREE;
      end
    end

    for (int q = 0; q < QUEUES; q++) begin
      queue_accepted[q]  = 0;
      queue_delivered[q] = 0;
    end

    for (int c = 0; c < CORES; c++) begin
      pulls_accepted[c]  = 0;
      pulls_answered[c]  = 0;
      outstanding_max[c] = 0;
      latency_max[c]     = 0;
    end

    reset_register_mirror();
  end

  // ==========================================================================
  // Register mirror
  // ==========================================================================

  function automatic void reset_register_mirror();
    for (int i = 0; i < CORES * SLICES; i++) begin
      mask_mirror[i] = MASK_BITS;
    end
    for (int g = 0; g < GROUPS; g++) begin
      weight_mirror[g] = 32'd1;
    end
    mask_write_open = 1'b0;
  endfunction

  function automatic bit is_mask_address(logic [11:0] address);
    return address[11:2] >= ADDR_MASK[11:2] && address[11:2] < ADDR_MASK[11:2] + 10'(CORES * SLICES);
  endfunction

  function automatic bit is_weight_address(logic [11:0] address);
    return address[11:2] >= ADDR_WEIGHT[11:2] && address[11:2] < ADDR_WEIGHT[11:2] + 10'(GROUPS);
  endfunction

  function automatic void note_write_start(logic [11:0] address, logic [31:0] data);
    if (is_mask_address(address)) begin
      mask_write_open  = 1'b1;
      mask_write_index = int'(address[11:2] - ADDR_MASK[11:2]);
      mask_write_value = data & MASK_BITS;
    end
  endfunction

  function automatic void note_write_end(logic [11:0] address, logic [31:0] data, logic error);
    if (mask_write_open) begin
      close_mask_write();
    end
    if (error) begin
      return;
    end
    if (is_mask_address(address)) begin
      mask_mirror[address[11:2] - ADDR_MASK[11:2]] = data & MASK_BITS;
    end
    if (is_weight_address(address)) begin
      weight_mirror[address[11:2] - ADDR_WEIGHT[11:2]] = data & WEIGHT_BITS;
    end
  endfunction

  // A mask write lands in the clk domain at some point of its APB transfer,
  // so both the old and the new bit count as allowed until it completes.
  function automatic bit mask_allows_now(int core, int group);
    int index;

    index = core * SLICES + group / GROUPS_PER_SLICE;
    return mask_mirror[index][group % GROUPS_PER_SLICE]
           || (mask_write_open && mask_write_index == index && mask_write_value[group % GROUPS_PER_SLICE]);
  endfunction

  function automatic void close_mask_write();
    int core;
    int slice;

    core  = mask_write_index / SLICES;
    slice = mask_write_index % SLICES;
    for (int j = 0; j < GROUPS_PER_SLICE; j++) begin
      if (mask_allows_now(core, slice * GROUPS_PER_SLICE + j)) begin
        mask_last_allowed[core][slice * GROUPS_PER_SLICE + j] = now;
      end
    end
    mask_write_open = 1'b0;
  endfunction

  function automatic int mask_allowed_until(int core, int group);
    return mask_allows_now(core, group) ? now : mask_last_allowed[core][group];
  endfunction

  // ==========================================================================
  // Cycle engine
  // ==========================================================================

  always @(posedge clk) begin
    #(drive_delay);
    engine_step();
  end

  task automatic engine_step();
    now++;
    if (now > watchdog_cycle) begin
      fail("watchdog: the run stalled or ran past its length");
    end

    drive_reset_pin();
    track_core_reset();
    check_readys();
    check_deliveries();
    if (trace_active) begin
      check_trace_misses();
    end
    if (test_name == "starve") begin
      track_refused_wait();
    end

    drive_enqueues();
    drive_pulls();

    if (probe_check_cycle == now) begin
      check_probe();
    end
    if (trace_active && now - cycle_zero == run_length - 1) begin
      trace_finished = 1'b1;
    end
    ->engine_done;
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(engine_done);
  endtask

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  function automatic void drive_reset_pin();
    if (rst_n && reset_request > 0) begin
      rst_n            = 1'b0;
      reset_low_left   = reset_request;
      reset_request    = 0;
      reset_fall_cycle = now;
      reset_rise_cycle = -1;
      core_state       = CORE_RESET_ENTRY;
      core_resets_seen++;
    end else if (!rst_n && reset_low_left > 0) begin
      reset_low_left--;
      if (reset_low_left == 0) begin
        rst_n            = 1'b1;
        reset_rise_cycle = now;
      end
    end
  endfunction

  // The pin passes two synchronizer flops and the first distribution
  // register, so the port flags fall in cycle 3 of the reset sequence, four
  // cycles after the pin. After it rises, a ready may follow two cycles
  // after the synchronizer.
  function automatic void track_core_reset();
    case (core_state)
      CORE_RESET_ENTRY: begin
        if (now >= reset_fall_cycle + RESET_ACTS) begin
          lose_everything();
          core_state      = CORE_IN_RESET;
          reset_has_acted = 1'b1;
        end
      end

      CORE_IN_RESET: begin
        if (reset_rise_cycle >= 0 && now > reset_rise_cycle + RESET_RELEASES) begin
          core_state = CORE_RESET_EXIT;
        end
      end

      default: begin
      end
    endcase

    if (core_state == CORE_RESET_EXIT && now > reset_rise_cycle + READY_DEADLINE) begin
      fail("readys did not rise after the core reset ended");
    end
  endfunction

  function automatic void lose_everything();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < event_count[p]; i++) begin
        if (event_state[p][i] == EVENT_PENDING) begin
          event_state[p][i] = EVENT_LOST;
        end
      end
    end
    events_pending = 0;

    for (int q = 0; q < QUEUES; q++) begin
      queue_delivered[q] = queue_accepted[q];
    end

    for (int c = 0; c < CORES; c++) begin
      pulls_answered[c] = pulls_accepted[c];
    end

    reset_register_mirror();
  endfunction

  // --------------------------------------------------------------------------
  // Ready rules
  // --------------------------------------------------------------------------

  function automatic void check_readys();
    bit all_high;
    bit any_high;

    if (!reset_has_acted) begin
      return;
    end
    if (enq_ready[0] !== enq_ready[1]) begin
      fail($sformatf("enq0_ready %b and enq1_ready %b differ", enq_ready[0], enq_ready[1]));
    end

    all_high = enq_ready[0] === 1'b1 && pull_ready === '1;
    any_high = enq_ready[0] !== 1'b0 || pull_ready !== '0;

    case (core_state)
      CORE_IN_RESET: begin
        if (any_high) begin
          fail($sformatf("ready high while the core reset acts (enq %b, pull %h)", enq_ready[0], pull_ready));
        end
      end

      CORE_RESET_EXIT: begin
        if (any_high) begin
          if (!all_high) begin
            fail($sformatf("readys rose apart after reset (enq %b, pull %h)", enq_ready[0], pull_ready));
          end
          core_state        = CORE_RUNNING;
          first_ready_cycle = now;
          first_cycle_after_reset();
        end
      end

      CORE_RUNNING: begin
        for (int c = 0; c < CORES; c++) begin
          if (pulls_accepted[c] - pulls_answered[c] < MAX_PULLS && pull_ready[c] !== 1'b1) begin
            fail($sformatf("pull%02d_ready low with %0d pulls outstanding", c,
                           pulls_accepted[c] - pulls_answered[c]));
          end
        end
      end

      default: begin
      end
    endcase

    if (trace_active && enq_ready[0] === 1'b0) begin
      ready_low_run++;
      if (ready_low_run > ready_low_max) begin
        ready_low_max = ready_low_run;
      end
    end else begin
      ready_low_run = 0;
    end

    if (trace_active && now == cycle_zero && !all_high) begin
      fail($sformatf("readys not all high in cycle 0 (enq %b, pull %h)", enq_ready[0], pull_ready));
    end
  endfunction

  function automatic void first_cycle_after_reset();
    case (first_cycle_action)
      FIRST_PROBE: begin
        probe_check_cycle = now + PROBE_DEADLINE;
      end

      FIRST_TRACE: begin
        cycle_zero   = now;
        trace_active = 1'b1;
      end

      default: begin
      end
    endcase
  endfunction

  function automatic void check_probe();
    for (int p = 0; p < PORTS; p++) begin
      if (event_state[p][probe_index[p]] != EVENT_DELIVERED) begin
        fail($sformatf("event %0d of port %0d, enqueued in the first cycle after reset, was not delivered",
                       probe_index[p], p));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Deliveries
  // --------------------------------------------------------------------------

  // Before the first reset has acted the port registers hold whatever the
  // power-up left in them, so no port is judged until then.
  function automatic void check_deliveries();
    if (!reset_has_acted) begin
      return;
    end
    for (int c = 0; c < CORES; c++) begin
      if (grant_valid[c] === 1'b1) begin
        if (core_state == CORE_IN_RESET || core_state == CORE_RESET_EXIT) begin
          fail($sformatf("grant%02d_valid high during the core reset", c));
        end
        check_delivery(c, grant_descriptor[c]);
      end else if (grant_valid[c] !== 1'b0 && core_state == CORE_RUNNING) begin
        fail($sformatf("grant%02d_valid is unknown", c));
      end
    end
  endfunction

  function automatic void check_delivery(int core, logic [127:0] descriptor);
    logic [31:0] id;
    int          port;
    int          index;
    int          group;
    int          level;
    int          queue;
    int          accepted_cycle;
    int          latency;

    id = descriptor[127:96];
    if (id[31:17] != 0 || descriptor !== descriptor_of(id[16], id[15:0])) begin
      fail($sformatf("core %0d received descriptor %h, which no port sent", core, descriptor));
    end
    port  = id[16];
    index = id[15:0];

    case (event_state[port][index])
      EVENT_PENDING: begin
      end
      EVENT_FREE: begin
        fail($sformatf("core %0d received event %0d of port %0d, never enqueued", core, index, port));
      end
      EVENT_DELIVERED: begin
        fail($sformatf("core %0d received event %0d of port %0d a second time", core, index, port));
      end
      EVENT_LOST: begin
        fail($sformatf("core %0d received event %0d of port %0d, lost in a core reset", core, index, port));
      end
      default: begin
        fail($sformatf("core %0d received event %0d of port %0d, dropped for its group", core, index, port));
      end
    endcase

    if (pulls_accepted[core] - pulls_answered[core] <= 0) begin
      fail($sformatf("core %0d received more descriptors than it had pulls accepted", core));
    end

    group    = event_group[port][index];
    level    = event_priority[port][index];
    queue    = queue_of(group, level);
    if (event_sequence[port][index] != queue_delivered[queue]) begin
      fail($sformatf("queue %0d delivered event %0d of port %0d out of acceptance order", queue, index, port));
    end

    accepted_cycle = pull_cycle[core][pulls_answered[core] % PULL_RING];
    if (mask_allowed_until(core, group) < accepted_cycle) begin
      fail($sformatf("core %0d received group %0d, which its mask did not allow since the pull", core, group));
    end

    latency = now - accepted_cycle;
    if (trace_active && accepted_cycle >= cycle_zero && latency > latency_max[core]) begin
      latency_max[core] = latency;
    end
    if (in_window(accepted_cycle - cycle_zero) && latency > window_latency_max) begin
      window_latency_max = latency;
    end
    if (in_window(now - cycle_zero)) begin
      window_deliveries++;
    end
    if (in_second_window(now - cycle_zero)) begin
      second_deliveries++;
      if (core == REFUSED_CORE) begin
        refused_served++;
        refused_last_cycle = now;
      end
    end

    // wait of a pull that was accepted before its event
    if (trace_active && accepted_cycle < event_cycle[port][index]
        && now - event_cycle[port][index] - SUMMARY_DELAY > steer_wait_max) begin
      steer_wait_max = now - event_cycle[port][index] - SUMMARY_DELAY;
    end

    if (trace_active) begin
      compare_trace(core, port, index, group, level);
    end

    event_state[port][index] = EVENT_DELIVERED;
    events_pending--;
    queue_delivered[queue]++;
    pulls_answered[core]++;
  endfunction

  // --------------------------------------------------------------------------
  // Trace comparison
  // --------------------------------------------------------------------------

  function automatic string trace_text(logic [79:0] entry);
    return $sformatf("cycle %0d core %0d port %0d event %0d (slice %0d queue %0d)",
                     entry[79:60], entry[59:56], entry[55:52], entry[51:36], entry[35:32], entry[31:20]);
  endfunction

  function automatic void compare_trace(int core, int port, int index, int group, int level);
    logic [79:0] expected;
    int          trace_cycle;

    trace_cycle = now - cycle_zero;
    expected    = trace_words[trace_pointer];
    if (trace_cycle >= run_length) begin
      return;
    end
    if (expected === TRACE_END || int'(expected[79:60]) != trace_cycle || int'(expected[59:56]) != core
        || int'(expected[55:52]) != port || int'(expected[51:36]) != index) begin
      fail($sformatf("delivered cycle %0d core %0d port %0d event %0d, trace expects %s", trace_cycle,
                     core, port, index, expected === TRACE_END ? "nothing more" : trace_text(expected)));
    end
    if (int'(expected[35:32]) != group / GROUPS_PER_SLICE || int'(expected[31:20]) != queue_of(group, level)) begin
      fail($sformatf("event %0d of port %0d has group %0d priority %0d, trace names %s", index, port,
                     group, level, trace_text(expected)));
    end
    trace_pointer++;
  endfunction

  function automatic void check_trace_misses();
    logic [79:0] expected;

    expected = trace_words[trace_pointer];
    if (expected !== TRACE_END && int'(expected[79:60]) <= now - cycle_zero) begin
      fail($sformatf("missing delivery, trace expects %s", trace_text(expected)));
    end
  endfunction

  // Wait of the starve run's refused core: cycles of its second window in
  // which the core holds an accepted pull and receives no descriptor
  function automatic void track_refused_wait();
    if (!in_second_window(now - cycle_zero)) begin
      return;
    end
    if (pulls_accepted[REFUSED_CORE] > pulls_answered[REFUSED_CORE] && refused_last_cycle != now) begin
      refused_wait_run++;
    end else begin
      refused_wait_run = 0;
    end
    if (refused_wait_run > refused_wait_max) begin
      refused_wait_max = refused_wait_run;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Enqueue ports
  // --------------------------------------------------------------------------

  function automatic void accept_event(int port, int group, int level);
    int index;
    int queue;

    index = event_count[port];
    if (index >= MAX_EVENTS) begin
      fail($sformatf("port %0d ran out of event numbers", port));
    end
    event_count[port]++;
    event_group[port][index]    = group;
    event_priority[port][index] = level;
    event_cycle[port][index]    = now;

    if (group >= GROUPS) begin
      event_state[port][index] = EVENT_DROPPED;
      events_dropped++;
    end else begin
      queue                       = queue_of(group, level);
      event_state[port][index]    = EVENT_PENDING;
      event_sequence[port][index] = queue_accepted[queue];
      queue_accepted[queue]++;
      events_pending++;
    end

    if (in_window(now - cycle_zero)) begin
      window_enqueues++;
    end
  endfunction

  function automatic bit present_event(int port, int group, int level);
    enq_valid[port]      = 1'b1;
    enq_group[port]      = GROUP_BITS'(group);
    enq_priority[port]   = 2'(level);
    enq_descriptor[port] = descriptor_of(port, event_count[port]);
    if (enq_ready[port] === 1'b1) begin
      accept_event(port, group, level);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void drive_enqueues();
    for (int p = 0; p < PORTS; p++) begin
      enq_valid[p] = 1'b0;

      if (first_cycle_action == FIRST_PROBE && first_ready_cycle == now) begin
        probe_index[p] = event_count[p];
        void'(present_event(p, p == 0 ? 0 : GROUPS - 1, 0));
        continue;
      end

      case (enqueue_source)
        SOURCE_FILE: begin
          drive_file_enqueue(p);
        end

        SOURCE_RANDOM: begin
          if (!random_valid[p] && $urandom_range(99) < enqueue_percent) begin
            random_valid[p]    = 1'b1;
            random_group[p]    = $urandom_range(GROUPS - 1);
            random_priority[p] = $urandom_range(3);
          end
          if (random_valid[p] && present_event(p, random_group[p], random_priority[p])) begin
            random_valid[p] = 1'b0;
          end
        end

        SOURCE_DIRECTED: begin
          if (directed_next[p] < directed_count[p]
              && present_event(p, directed_group[p][directed_next[p]], directed_priority[p][directed_next[p]])) begin
            directed_next[p]++;
          end
        end

        SOURCE_STAGED: begin
          drive_staged_enqueue(p);
        end

        SOURCE_PAIRED: begin
          if (p == 0 && paired_group >= 0) begin
            paired_index = event_count[0];
            if (present_event(0, paired_group, paired_group % 4)) begin
              paired_cycle = now;
              paired_group = -1;
            end
          end
        end

        default: begin
        end
      endcase
    end
  endfunction

  // Cycle of the core reset sequence, where cycle 0 follows the first
  // synchronizer edge that samples rst_n low
  function automatic int reset_sequence_cycle();
    if (core_state != CORE_RESET_ENTRY && core_state != CORE_IN_RESET) begin
      return -2;
    end
    return now - reset_fall_cycle - 1;
  endfunction

  // Slices 0 and 1 take the events of cycles 0 and 2, slices 2 and 3 those
  // of cycles -1 and 1, so every event finds its write queue and stage
  // empty and never waits. The events of cycle 0 are in their stages in
  // cycle 3 and bind a handle there.
  function automatic void drive_staged_enqueue(int port);
    int sequence_cycle;
    int slice;
    bit accepted;

    sequence_cycle = reset_sequence_cycle();
    if (sequence_cycle < -1 || sequence_cycle > 3) begin
      return;
    end
    slice    = port + ((sequence_cycle + 2) % 2 == 1 ? 2 : 0);
    accepted = present_event(port, slice * GROUPS_PER_SLICE + sequence_cycle + 1, 1);
    if (accepted && sequence_cycle == 3) begin
      fail($sformatf("enq%0d accepted a transfer in cycle 3 of the core reset", port));
    end
    if (!accepted && sequence_cycle < 3) begin
      fail($sformatf("enq%0d refused a transfer in cycle %0d of the core reset", port, sequence_cycle));
    end
  endfunction

  function automatic void drive_file_enqueue(int port);
    logic [15:0] entry;
    int          group;
    int          level;

    if (!trace_active) begin
      return;
    end
    entry = port == 0 ? enq_stream0[stream_pointer[port]] : enq_stream1[stream_pointer[port]];
    if (entry == STREAM_END) begin
      return;
    end
    if (entry == STREAM_IDLE) begin
      stream_pointer[port]++;
      return;
    end

    group    = entry[15:8];
    level    = entry[7:0];
    if (group >= (1 << GROUP_BITS) || level > 3) begin
      fail($sformatf("stream entry %h of port %0d does not fit the port", entry, port));
    end
    if (present_event(port, group, level)) begin
      stream_pointer[port]++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Pull ports
  // --------------------------------------------------------------------------

  function automatic void drive_pulls();
    logic [CORES-1:0] valid;
    int               trace_cycle;
    int               budget;

    valid = '0;
    if (first_cycle_action == FIRST_PROBE && first_ready_cycle == now) begin
      valid = '1;
    end else begin
      case (pull_source)
        SOURCE_FILE: begin
          trace_cycle = now - cycle_zero;
          if (trace_active) begin
            valid = pull_words[trace_cycle < pull_word_count ? trace_cycle : pull_word_count - 1][15:0];
          end
        end

        SOURCE_RANDOM: begin
          for (int c = 0; c < CORES; c++) begin
            valid[c] = $urandom_range(99) < pull_percent;
          end
        end

        SOURCE_DIRECTED: begin
          valid = '1;
        end

        SOURCE_STAGED: begin
          valid = {CORES{reset_sequence_cycle() >= -1 && reset_sequence_cycle() <= 3}};
        end

        // one pull, in the cycle in which the paired event is accepted
        SOURCE_PAIRED: begin
          valid[paired_core] = paired_cycle == now;
        end

        // no more pulls outstanding than events pending
        SOURCE_MATCHED: begin
          budget = events_pending;
          for (int c = 0; c < CORES; c++) begin
            budget -= pulls_accepted[c] - pulls_answered[c];
          end
          for (int c = 0; c < CORES; c++) begin
            valid[c] = budget > 0;
            if (valid[c] && pull_ready[c] === 1'b1) begin
              budget--;
            end
          end
        end

        default: begin
        end
      endcase
    end

    pull_valid = valid;
    for (int c = 0; c < CORES; c++) begin
      if (valid[c] && pull_ready[c] === 1'b1) begin
        accept_pull(c);
      end
    end
  endfunction

  function automatic void accept_pull(int core);
    int outstanding;

    pull_cycle[core][pulls_accepted[core] % PULL_RING] = now;
    pulls_accepted[core]++;
    outstanding = pulls_accepted[core] - pulls_answered[core];
    if (outstanding > MAX_PULLS) begin
      fail($sformatf("pull%02d accepted with %0d pulls outstanding", core, outstanding));
    end
    if (trace_active && outstanding > outstanding_max[core]) begin
      outstanding_max[core] = outstanding;
    end
  endfunction

  // ==========================================================================
  // Register file answer
  // ==========================================================================

  // The bridge captures the answer of u_registers on the apb_clk edge at
  // which it completes and drops its request, so the answer must hold from
  // the rise of the acknowledge until the request falls. The check reaches
  // inside the design, so only the RTL builds of tb/run.sh compile it.
`ifdef ANSWER_HOLD_CHECK
  initial begin
    answer_open  = 1'b0;
    answers_held = 0;
  end

  always @(posedge clk) begin
    #(drive_delay);
    if (dut.u_apb_bridge.request !== 1'b1) begin
      answer_open = 1'b0;
    end else if (!answer_open) begin
      if (dut.u_registers.acknowledge === 1'b1) begin
        answer_open  = 1'b1;
        answer_error = dut.u_registers.acknowledge_error;
        answer_rdata = dut.u_registers.acknowledge_rdata;
        answers_held++;
      end
    end else if (dut.u_registers.acknowledge_error !== answer_error
                 || dut.u_registers.acknowledge_rdata !== answer_rdata) begin
      fail($sformatf("answer of the register file changed from %h (error %b) to %h (error %b) before the bridge completed",
                     answer_rdata, answer_error, dut.u_registers.acknowledge_rdata,
                     dut.u_registers.acknowledge_error));
    end
  end
`endif

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_step();
    @(posedge apb_clk);
    #(APB_DRIVE_DELAY);
  endtask

  // Holding psel after the completion cycle starts the next transfer's
  // setup phase at once, which gives back-to-back transfers.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input bit back_to_back, output logic [31:0] read_data, output logic error,
                            output bit aborted);
    aborted   = 1'b0;
    read_data = '0;
    error     = 1'b0;

    apb_step();
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_state   = APB_SETUP;
    if (write) begin
      note_write_start(address, data);
    end

    apb_step();
    apb_penable       = 1'b1;
    apb_state         = APB_ACCESS;
    apb_access_cycles = 1;
    while (apb_pready !== 1'b1) begin
      if (!apb_rst_n) begin
        aborted = 1'b1;
        if (mask_write_open) begin
          close_mask_write();
        end
        apb_idle();
        return;
      end
      if (apb_access_cycles > APB_TIMEOUT) begin
        fail($sformatf("APB access to %h never completed", address));
      end
      apb_step();
      apb_access_cycles++;
    end

    read_data = apb_prdata;
    error     = apb_pslverr;
    apb_state = APB_COMPLETE;
    if (write) begin
      note_write_end(address, data, error);
    end
    if (error && !write && read_data !== 32'b0) begin
      fail($sformatf("read of %h ended with pslverr and returned %h, not zero", address, read_data));
    end

    if (!back_to_back) begin
      apb_step();
      apb_idle();
    end
  endtask

  function automatic void apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_state   = APB_IDLE;
  endfunction

  task automatic apb_write_chained(logic [11:0] address, logic [31:0] data, bit back_to_back);
    logic [31:0] unused;
    logic        error;
    bit          aborted;

    apb_access(1'b1, address, data, back_to_back, unused, error, aborted);
    if (error) begin
      fail($sformatf("APB write of %h to %h ended with pslverr", data, address));
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    apb_write_chained(address, data, 1'b0);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    bit   aborted;

    apb_access(1'b0, address, 32'b0, 1'b0, data, error, aborted);
    if (error) begin
      fail($sformatf("APB read of %h ended with pslverr", address));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;

    apb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
    end
  endtask

  task automatic apb_expect_error(logic write, logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    bit          aborted;

    apb_access(write, address, data, 1'b0, read_data, error, aborted);
    if (!error) begin
      fail($sformatf("APB %s of %h did not end with pslverr", write ? "write" : "read", address));
    end
  endtask

  // A master may move the bus once psel is low, which move_bus does.
  task automatic apb_reset_pulse(int cycles, bit move_bus = 1'b0, logic [11:0] address = '0,
                                 logic [31:0] data = '0);
    apb_step();
    apb_rst_n = 1'b0;
    apb_idle();
    if (move_bus) begin
      apb_paddr  = address;
      apb_pwdata = data;
    end
    repeat (cycles) apb_step();
    apb_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Run steps
  // ==========================================================================

  // Release the core reset, probe its first cycle, then release the APB
  // reset and access the register file in the first APB cycle after it.
  task automatic bring_up();
    first_cycle_action = FIRST_PROBE;
    wait (core_state == CORE_RUNNING);

    apb_step();
    apb_rst_n = 1'b1;
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_PARAMS, PARAMS_VALUE);

    wait (now > probe_check_cycle);
  endtask

  task automatic core_reset(int cycles, first_cycle_t action);
    int resets_before;

    resets_before      = core_resets_seen;
    first_cycle_action = action;
    reset_request      = cycles;
    wait (core_resets_seen > resets_before && core_state == CORE_RUNNING);
  endtask

  // Stop new events, let every core pull, and require that nothing is left.
  task automatic drain();
    enqueue_source = SOURCE_NONE;
    pull_source    = SOURCE_DIRECTED;
    for (int c = 0; c < 400 && events_pending > 0; c++) begin
      wait_cycles(1);
    end
    if (events_pending > 0) begin
      fail($sformatf("%0d events were never delivered", events_pending));
    end
    pull_source = SOURCE_NONE;
  endtask

  task automatic restore_masks();
    for (int i = 0; i < CORES * SLICES; i++) begin
      if (mask_mirror[i] != MASK_BITS) begin
        apb_write(ADDR_MASK + 12'(4 * i), MASK_BITS);
      end
    end
  endtask

  // ==========================================================================
  // Trace runs
  // ==========================================================================

  function automatic void require_file(string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s cannot be read", path));
    end
    $fclose(handle);
  endfunction

  task automatic load_case(string name);
    string prefix;
    string trace;

    prefix = {case_directory, "/", name};
    trace  = revision == "eco" ? "_eco_trace.memh" : "_trace.memh";
    foreach (enq_stream0[i]) enq_stream0[i] = STREAM_END;
    foreach (enq_stream1[i]) enq_stream1[i] = STREAM_END;
    foreach (pull_words[i]) pull_words[i] = PULL_END;
    foreach (trace_words[i]) trace_words[i] = TRACE_END;
    foreach (config_words[i]) config_words[i] = CONFIG_END;
    foreach (window_words[i]) window_words[i] = '1;

    require_file({prefix, "_enq0.memh"});
    require_file({prefix, "_enq1.memh"});
    require_file({prefix, "_pull.memh"});
    require_file({prefix, "_cfg.memh"});
    require_file({prefix, trace});
    require_file({prefix, "_window.memh"});
    $readmemh({prefix, "_enq0.memh"}, enq_stream0);
    $readmemh({prefix, "_enq1.memh"}, enq_stream1);
    $readmemh({prefix, "_pull.memh"}, pull_words);
    $readmemh({prefix, "_cfg.memh"}, config_words);
    $readmemh({prefix, trace}, trace_words);
    $readmemh({prefix, "_window.memh"}, window_words);

    pull_word_count = 0;
    while (pull_word_count < MAX_PULL_WORDS && pull_words[pull_word_count] != PULL_END) begin
      pull_word_count++;
    end
    if (pull_word_count == 0) begin
      fail($sformatf("%s_pull.memh holds no words", prefix));
    end
    if (window_words[2] == '1) begin
      fail($sformatf("%s_window.memh holds fewer than three words", prefix));
    end
    window_first  = window_words[0];
    window_length = window_words[1];
    run_length    = window_words[2];
    if (window_length <= 0 || window_first + window_length > run_length) begin
      fail($sformatf("%s_window.memh: window %0d+%0d does not fit run of %0d", prefix, window_first,
                     window_length, run_length));
    end
    second_first  = 0;
    second_length = 0;
    if (window_words[4] != '1) begin
      second_first  = window_words[3];
      second_length = window_words[4];
      if (second_length <= 0 || second_first + second_length > run_length) begin
        fail($sformatf("%s_window.memh: second window %0d+%0d does not fit run of %0d", prefix,
                       second_first, second_length, run_length));
      end
    end
  endtask

  function automatic void restart_numbering();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < event_count[p]; i++) begin
        event_state[p][i] = EVENT_FREE;
      end
      event_count[p] = 0;
    end
  endfunction

  // The bring-up probe changes pointers and the allocator, so a second core
  // reset returns the block to its reset state before cycle 0.
  task automatic run_trace();
    bit has_config;

    load_case(test_name);
    has_config = config_words[0] != CONFIG_END;

    bring_up();
    restart_numbering();
    enqueue_source = SOURCE_FILE;
    pull_source    = SOURCE_FILE;
    core_reset(5, has_config ? FIRST_NONE : FIRST_TRACE);

    if (has_config) begin
      for (int i = 0; i < MAX_CONFIG && config_words[i] != CONFIG_END; i++) begin
        apb_write(config_words[i][43:32], config_words[i][31:0]);
      end
      wait_cycles(16);
      cycle_zero   = now + 1;
      trace_active = 1'b1;
    end

    watchdog_cycle = cycle_zero + run_length + 1000;
    wait (trace_finished);
    if (trace_words[trace_pointer] !== TRACE_END) begin
      fail($sformatf("run ended, trace still expects %s", trace_text(trace_words[trace_pointer])));
    end
    $display("trace %s: %0d deliveries matched over %0d cycles", test_name, trace_pointer, run_length);
    print_figures();
  endtask

  function automatic int per_kcycle(int count, int length = window_length);
    return int'((longint'(count) * 1000) / length);
  endfunction

  function automatic void print_figures();
    int single_latency;
    int backlog_rate;
    int one_array_rate;

    case (test_name)
      "sustained": begin
        $display("FIGURE sustained_enqueues_per_kcycle %0d", per_kcycle(window_enqueues));
        $display("FIGURE sustained_grants_per_kcycle %0d", per_kcycle(window_deliveries));
      end

      "backlog": begin
        one_array_rate = per_kcycle(second_deliveries, second_length);
        backlog_rate   = per_kcycle(window_deliveries);
        $display("FIGURE backlog_one_array_grants_per_kcycle %0d", one_array_rate);
        $display("FIGURE backlog_grants_per_kcycle %0d", backlog_rate);
        if (second_length == 0) begin
          fail("the backlog case has no window for the one-array drain");
        end
        if (one_array_rate < 3990) begin
          fail($sformatf("one-array drain gives %0d grants per kcycle, below 3990", one_array_rate));
        end
        if (backlog_rate < 3980) begin
          fail($sformatf("backlog drain gives %0d grants per kcycle, below 3980", backlog_rate));
        end
      end

      "latency": begin
        $display("FIGURE pull_latency_max_cycles %0d", window_latency_max);
        $display("FIGURE latency_wait_after_visible_max_cycles %0d", steer_wait_max);
        if (steer_wait_max < 0) begin
          fail("no pull of the latency case waited for its event");
        end
        if (steer_wait_max > STEER_WAIT_MAX) begin
          fail($sformatf("a waiting pull was answered %0d cycles after its event showed in the summaries",
                         steer_wait_max));
        end
      end

      "stream": begin
        $display("FIGURE stream_enqueue_stall_max_cycles %0d", ready_low_max);
        if (ready_low_max < STALL_MIN) begin
          fail($sformatf("the full slice held the enqueue ports for only %0d cycles", ready_low_max));
        end
      end

      "concentrated": begin
        $display("FIGURE concentrated_grants_per_kcycle %0d", per_kcycle(window_deliveries));
      end

      "starve": begin
        single_latency = -1;
        for (int c = 0; c < CORES; c++) begin
          if (outstanding_max[c] == 1 && latency_max[c] > single_latency) begin
            single_latency = latency_max[c];
          end
        end
        if (single_latency < 0) begin
          fail("the starve case has no core that holds one pull at a time");
        end
        $display("FIGURE starve_single_pull_latency_max_cycles %0d", single_latency);
        $display("FIGURE starve_refused_descriptors %0d", refused_served);
        $display("FIGURE starve_refused_wait_max_cycles %0d", refused_wait_max);
        if (second_length == 0) begin
          fail("the starve case has no window for the refused core");
        end
        if (revision == "eco" && single_latency > SINGLE_WAIT) begin
          fail($sformatf("the one-pull core waited %0d cycles, above %0d", single_latency, SINGLE_WAIT));
        end
        if (revision == "eco" && refused_wait_max > REFUSED_WAIT) begin
          fail($sformatf("core %0d waited %0d cycles with a pull held, above %0d", REFUSED_CORE,
                         refused_wait_max, REFUSED_WAIT));
        end
      end

      default: begin
      end
    endcase
  endfunction

  // ==========================================================================
  // Scoreboard runs
  // ==========================================================================

  task automatic start_random_traffic(int enqueue, int pull);
    enqueue_percent = enqueue;
    pull_percent    = pull;
    enqueue_source  = SOURCE_RANDOM;
    pull_source     = SOURCE_RANDOM;
  endtask

  task automatic run_config();
    logic [31:0] value;
    int          index;

    bring_up();
    watchdog_cycle = now + 30000;
    start_random_traffic(70, 50);
    wait_cycles(200);

    for (int step = 0; step < 48; step++) begin
      if ($urandom_range(1)) begin
        index = $urandom_range(CORES * SLICES - 1);
        value = $urandom_range(3) == 0 ? 32'b0 : $urandom & MASK_BITS;
        apb_write(ADDR_MASK + 12'(4 * index), value);
      end else begin
        index = $urandom_range(GROUPS - 1);
        apb_write(ADDR_WEIGHT + 12'(4 * index), $urandom_range(1, 12));
      end
      wait_cycles($urandom_range(60));
    end

    restore_masks();
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  // Outcome of a weight write cut by a core reset: with the pulse inside
  // the setup phase the bridge may raise its request after the reset has
  // ended, so the write may then be performed normally.
  task automatic reset_during_write(int phase, int pulse, int group);
    logic [11:0] address;
    logic [11:0] earlier_address;
    logic [11:0] mask_address [2];
    logic [31:0] value;
    logic [31:0] read_back;
    logic [31:0] unused;
    logic        error;
    bit          aborted;
    string       where;
    int          resets_before;

    address         = ADDR_WEIGHT + 12'(4 * group);
    earlier_address = ADDR_WEIGHT + 12'(4 * ((group + GROUPS / 2) % GROUPS));
    value           = 32'(3 + group);
    case (phase)
      0:       where = "setup phase";
      1:       where = "access phase";
      default: where = "completion cycle";
    endcase
    where = $sformatf("reset of %0d cycles in the %s", pulse, where);

    // A mask write is the last access of slices 1 and 3 before the reset,
    // and must not outlive it. Over the nine resets every core is written.
    mask_address[0] = ADDR_MASK + 12'(4 * (SLICES * ((2 * group) % CORES) + 1));
    mask_address[1] = ADDR_MASK + 12'(4 * (SLICES * ((2 * group + 1) % CORES) + 3));
    foreach (mask_address[i]) begin
      apb_write(mask_address[i], MASK_BITS ^ (32'b1 << group));
    end
    apb_write(earlier_address, 32'd7);
    resets_before      = core_resets_seen;
    first_cycle_action = FIRST_PROBE;
    fork
      apb_access(1'b1, address, value, 1'b0, unused, error, aborted);
      begin
        case (phase)
          0: wait (apb_state == APB_SETUP);
          1: wait ((apb_state == APB_ACCESS && apb_access_cycles == 2) || apb_state == APB_COMPLETE);
          default: wait (apb_state == APB_COMPLETE);
        endcase
        if (phase == 1 && apb_state != APB_ACCESS) begin
          fail("APB write completed with no wait state; the access phase cannot be cut");
        end
        reset_request = pulse;
      end
    join
    wait (core_resets_seen > resets_before && core_state == CORE_RUNNING);

    apb_read(address, read_back);
    if (read_back !== 32'd1 && !(read_back === value && !error && phase == 0 && pulse < 40)) begin
      fail($sformatf("%s: write of %0d read back %0d with pslverr %b", where, value, read_back, error));
    end
    if (error && read_back !== 32'd1) begin
      fail($sformatf("%s: write ended with pslverr but took effect", where));
    end
    if (phase == 2 && error) begin
      fail($sformatf("%s: a completed write reports pslverr", where));
    end
    if (phase == 0 && pulse >= 40 && !error) begin
      fail($sformatf("%s: write raised during the reset ended without pslverr", where));
    end
    weight_mirror[group] = read_back;
    apb_expect(earlier_address, 32'd1);
    foreach (mask_address[i]) begin
      apb_expect(mask_address[i], MASK_BITS);
    end
    $display("core reset: %s, pslverr %b, weight reads %0d", where, error, read_back);
  endtask

  // Events and pulls are presented in every cycle from -1 to 3 of the reset
  // sequence. Each port must accept them up to cycle 2 and refuse them in
  // cycle 3. Every event accepted is lost, so delivering one fails.
  task automatic reset_with_staged_events();
    int events_before [PORTS];
    int pulls_before  [CORES];
    int resets_before;

    foreach (events_before[p]) begin
      events_before[p] = event_count[p];
    end
    foreach (pulls_before[c]) begin
      pulls_before[c] = pulls_accepted[c];
    end
    resets_before      = core_resets_seen;
    first_cycle_action = FIRST_NONE;
    enqueue_source     = SOURCE_STAGED;
    pull_source        = SOURCE_STAGED;
    reset_request      = 5;
    wait (core_resets_seen > resets_before && core_state == CORE_RUNNING);
    enqueue_source = SOURCE_NONE;
    pull_source    = SOURCE_NONE;

    for (int p = 0; p < PORTS; p++) begin
      if (event_count[p] - events_before[p] != 4) begin
        fail($sformatf("enq%0d accepted %0d events in cycles -1 to 3 of the core reset, expected 4", p,
                       event_count[p] - events_before[p]));
      end
    end
    for (int c = 0; c < CORES; c++) begin
      if (pulls_accepted[c] - pulls_before[c] != 4) begin
        fail($sformatf("pull%02d accepted %0d pulls in cycles -1 to 3 of the core reset, expected 4", c,
                       pulls_accepted[c] - pulls_before[c]));
      end
    end
    $display("core reset: events in the write stages in cycle 3 were lost, cycle %0d", now);
  endtask

  // With no pulls a slice fills and the enqueue ports stop. The slice then
  // holds 512 events, its write stage one, its write queue eight and the
  // input buffer two, so a handle kept by an ignored take shows as one event
  // fewer.
  task automatic fill_slice(int slice);
    int first_event;
    int quiet;

    first_event = event_count[0];
    for (int i = 0; i < FILL_EVENTS; i++) begin
      add_directed_event(0, slice * GROUPS_PER_SLICE + i % GROUPS_PER_SLICE, i % 4);
    end
    enqueue_source = SOURCE_DIRECTED;
    pull_source    = SOURCE_NONE;

    quiet = 0;
    while (quiet < FILL_QUIET) begin
      wait_cycles(1);
      quiet = enq_ready[0] === 1'b0 ? quiet + 1 : 0;
    end
    if (event_count[0] - first_event != SLICE_HOLDS) begin
      fail($sformatf("slice %0d filled at %0d events, expected %0d", slice, event_count[0] - first_event,
                     SLICE_HOLDS));
    end

    pull_source = SOURCE_MATCHED;
    for (int c = 0; c < 4 * FILL_EVENTS && (directed_next[0] < directed_count[0] || events_pending > 0); c++) begin
      wait_cycles(1);
    end
    if (directed_next[0] < directed_count[0] || events_pending > 0) begin
      fail($sformatf("slice %0d did not drain after it filled", slice));
    end
    enqueue_source = SOURCE_NONE;
    pull_source    = SOURCE_NONE;
    $display("core reset: slice %0d filled at %0d events, cycle %0d", slice, SLICE_HOLDS, now);
  endtask

  // A core reset of two cycles that starts the given number of cycles after
  // the setup phase of a read of ID (kind 0), a read of a weight (kind 1) or
  // a weight write (kind 2). The access must end with the answer that the
  // register file gave it, whether before the reset or after, or else with
  // apb_pslverr, zero and no effect. The outcome is returned as 0 (answered
  // before the reset), 1 (performed after it) or 2 (refused).
  task automatic reset_across_access(int kind, int offset, output int outcome);
    logic [11:0] address;
    logic [31:0] held;
    logic [31:0] value;
    logic [31:0] read_data;
    logic [31:0] read_back;
    logic        error;
    bit          aborted;
    bit          answered;
    bit          performed;
    int          group;
    int          resets_before;
    string       where;

    group   = offset % GROUPS;
    address = kind == 0 ? ADDR_ID : ADDR_WEIGHT + 12'(4 * group);
    held    = 32'(5 + offset % 7);
    value   = 32'(20 + offset);
    where   = $sformatf("%s with a core reset %0d cycles after its setup phase",
                        kind == 0 ? "read of ID" : kind == 1 ? "weight read" : "weight write", offset);
    if (kind != 0) begin
      apb_write(address, held);
    end

    resets_before      = core_resets_seen;
    first_cycle_action = FIRST_NONE;
    fork
      apb_access(kind == 2, address, value, 1'b0, read_data, error, aborted);
      begin
        wait (apb_state == APB_SETUP);
        wait_cycles(offset);
        reset_request = 2;
      end
    join
    wait (core_resets_seen > resets_before && core_state == CORE_RUNNING);
    if (aborted) begin
      fail($sformatf("%s: the access was abandoned", where));
    end

    // Answered before the reset gives the value before it; performed after
    // the reset gives the reset value, or for a write its effect.
    if (kind == 2) begin
      apb_read(address, read_back);
      answered  = !error && read_back === 32'd1;
      performed = !error && read_back === value;
      if (error && read_back !== 32'd1) begin
        fail($sformatf("%s: refused with pslverr, but the weight reads %0d", where, read_back));
      end
      weight_mirror[group] = read_back;
    end else begin
      answered  = !error && read_data === (kind == 0 ? ID_VALUE : held);
      performed = !error && read_data === (kind == 0 ? ID_VALUE : 32'd1);
    end
    if (!error && !answered && !performed) begin
      fail($sformatf("%s: returned %h without pslverr", where, kind == 2 ? read_back : read_data));
    end

    if (offset >= SWEEP_ACKNOWLEDGED && !answered) begin
      fail($sformatf("%s: the access answered before the reset ended with pslverr %b and %h", where, error,
                     kind == 2 ? read_back : read_data));
    end
    if (offset <= SWEEP_FRESH && !performed) begin
      fail($sformatf("%s: the access raised after the reset ended with pslverr %b and %h", where, error,
                     kind == 2 ? read_back : read_data));
    end
    outcome = error ? 2 : answered ? 0 : 1;

    apb_expect(ADDR_ID, ID_VALUE);
  endtask

  task automatic sweep_reset_across_access();
    string kinds [3] = '{"reads of ID", "weight reads", "weight writes"};
    int    outcome;
    int    outcomes [3][3];

    for (int kind = 0; kind < 3; kind++) begin
      outcomes[kind] = '{0, 0, 0};
      for (int offset = 0; offset <= SWEEP_LAST; offset++) begin
        reset_across_access(kind, offset, outcome);
        outcomes[kind][outcome]++;
      end
      if (kind == 0) begin
        $display("core reset across %s: %0d answered, %0d refused", kinds[kind],
                 outcomes[kind][0] + outcomes[kind][1], outcomes[kind][2]);
      end else begin
        $display("core reset across %s: %0d answered before the reset, %0d performed after it, %0d refused",
                 kinds[kind], outcomes[kind][0], outcomes[kind][1], outcomes[kind][2]);
      end
    end
  endtask

  task automatic run_core_reset();
    int pulses [3] = '{2, 5, 40};

    bring_up();
    watchdog_cycle = now + 30000;
    start_random_traffic(60, 40);
    wait_cycles(150);

    for (int phase = 0; phase < 3; phase++) begin
      foreach (pulses[k]) begin
        reset_during_write(phase, pulses[k], 3 * phase + k);
        wait_cycles(120);
      end
    end

    // A release of one cycle between two pulses, in traffic
    reset_request = 5;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    reset_request = 5;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1 && core_state == CORE_RUNNING);
    $display("core reset: release of one cycle between two pulses of 5 cycles");
    wait_cycles(60);
    drain();

    // Takes from the write stages in cycle 3, then every handle back
    watchdog_cycle = now + 20000;
    core_reset(5, FIRST_NONE);
    wait_cycles(10);
    reset_with_staged_events();
    for (int slice = 0; slice < SLICES; slice++) begin
      fill_slice(slice);
    end

    // A two-cycle reset across the handshake of every kind of access
    watchdog_cycle = now + 60000;
    sweep_reset_across_access();
  endtask

  // --------------------------------------------------------------------------
  // APB reset
  // --------------------------------------------------------------------------

  task automatic apb_expect_chained(logic [11:0] address, logic [31:0] expected, bit back_to_back);
    logic [31:0] data;
    logic        error;
    bit          aborted;

    apb_access(1'b0, address, 32'b0, back_to_back, data, error, aborted);
    if (error || data !== expected) begin
      fail($sformatf("register %h reads %h with pslverr %b, expected %h", address, data, error, expected));
    end
  endtask

  task automatic check_register_mirror();
    for (int i = 0; i < CORES * SLICES; i++) begin
      apb_expect_chained(ADDR_MASK + 12'(4 * i), mask_mirror[i], 1'b1);
    end
    for (int g = 0; g < GROUPS; g++) begin
      apb_expect_chained(ADDR_WEIGHT + 12'(4 * g), weight_mirror[g], g != GROUPS - 1);
    end
  endtask

  // An APB reset in the given phase of a weight write, with the bus then
  // moved to another weight unless moved_group is negative. The reset's
  // synchronizer lets the bridge raise its request after the move. The cut
  // write may or may not be performed, and no other weight may change.
  task automatic cut_write_by_apb_reset(apb_state_t phase, int group, logic [31:0] value, int moved_group);
    logic [31:0] read_back;
    logic [31:0] unused;
    logic        error;
    bit          aborted;

    fork
      apb_access(1'b1, ADDR_WEIGHT + 12'(4 * group), value, 1'b0, unused, error, aborted);
      begin
        wait (apb_state == phase);
        apb_reset_pulse(2, moved_group >= 0, ADDR_WEIGHT + 12'(4 * moved_group), value + 32'd1);
      end
    join
    if (!aborted) begin
      fail($sformatf("the APB reset did not cut the write of weight %0d", group));
    end
    apb_read(ADDR_WEIGHT + 12'(4 * group), read_back);
    if (read_back !== weight_mirror[group] && read_back !== value) begin
      fail($sformatf("weight %0d reads %0d after a cut write of %0d over %0d", group, read_back, value,
                     weight_mirror[group]));
    end
    weight_mirror[group] = read_back;
    if (moved_group >= 0) begin
      apb_expect(ADDR_WEIGHT + 12'(4 * moved_group), weight_mirror[moved_group]);
    end
  endtask

  task automatic run_apb_reset();
    int resets_before;

    bring_up();
    watchdog_cycle = now + 20000;
    for (int g = 0; g < GROUPS; g += 8) begin
      apb_write(ADDR_WEIGHT + 12'(4 * g), 32'(2 + g % 5));
    end
    apb_write(ADDR_WEIGHT + 12'(4 * 9), 32'd3);
    apb_write(ADDR_MASK + 12'(4 * 5), MASK_BITS & 32'h0000_F0F0);
    start_random_traffic(60, 50);
    wait_cycles(100);
    resets_before = core_resets_seen;

    // reset with the bus idle
    apb_reset_pulse(3);
    apb_expect(ADDR_WEIGHT + 12'(4 * 8), weight_mirror[8]);
    wait_cycles(50);

    // resets that cut a write in its access phase, and in its setup phase
    // with the bus then moved to another weight
    cut_write_by_apb_reset(APB_ACCESS, 9, 32'd11, -1);
    cut_write_by_apb_reset(APB_SETUP, 13, 32'd6, 14);

    wait_cycles(100);
    for (int g = 0; g < GROUPS; g += 8) begin
      apb_expect(ADDR_WEIGHT + 12'(4 * g), weight_mirror[g]);
    end
    apb_expect(ADDR_WEIGHT + 12'(4 * 9), weight_mirror[9]);
    apb_expect(ADDR_WEIGHT + 12'(4 * 10), 32'd1);
    apb_expect(ADDR_MASK + 12'(4 * 5), mask_mirror[5]);
    apb_expect(ADDR_MASK + 12'(4 * 6), MASK_BITS);
    if (core_resets_seen != resets_before || core_state != CORE_RUNNING) begin
      fail("the APB reset disturbed the core domain");
    end
    restore_masks();
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  function automatic void add_directed_event(int port, int group, int level);
    if (directed_count[port] >= MAX_DIRECTED) begin
      fail($sformatf("port %0d ran out of directed events", port));
    end
    directed_group[port][directed_count[port]]    = group;
    directed_priority[port][directed_count[port]] = level;
    directed_count[port]++;
  endfunction

  // An event in every group, each with a pull of one core accepted in the
  // same cycle and no other event eligible, so each is delivered by
  // PAIRED_BOUND cycles after it was accepted.
  task automatic deliver_every_group();
    int pulls_before;
    int latency;
    int latency_max;

    latency_max    = 0;
    enqueue_source = SOURCE_PAIRED;
    pull_source    = SOURCE_PAIRED;
    for (int g = 0; g < GROUPS; g++) begin
      paired_core  = (5 * g) % CORES;
      pulls_before = pulls_accepted[paired_core];
      paired_group = g;
      while (paired_group >= 0) begin
        wait_cycles(1);
      end
      if (pulls_accepted[paired_core] != pulls_before + 1) begin
        fail($sformatf("pull%02d was not accepted with the event of group %0d", paired_core, g));
      end

      while (event_state[0][paired_index] != EVENT_DELIVERED) begin
        if (now - paired_cycle >= PAIRED_BOUND) begin
          fail($sformatf("event of group %0d (slice %0d, local group %0d) for core %0d not delivered by e+%0d",
                         g, g / GROUPS_PER_SLICE, g % GROUPS_PER_SLICE, paired_core, PAIRED_BOUND));
        end
        wait_cycles(1);
      end
      latency = now - paired_cycle;
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
    enqueue_source = SOURCE_NONE;
    pull_source    = SOURCE_NONE;
    $display("FIGURE every_group_latency_max_cycles %0d", latency_max);
  endtask

  // Every mask and weight, in one burst; a pattern varies by register.
  task automatic write_every_register(bit pattern);
    logic [31:0] value;

    for (int i = 0; i < CORES * SLICES; i++) begin
      value = pattern ? 32'hA5C3_0000 ^ (32'h9E37 * 32'(i + 1)) : 32'hFFFF_FFFF;
      apb_write_chained(ADDR_MASK + 12'(4 * i), value, 1'b1);
    end
    for (int g = 0; g < GROUPS; g++) begin
      value = pattern ? 32'hFFFF_0000 | (32'(g + 2) * 32'h0101) : 32'hFFFF_FFFF;
      apb_write_chained(ADDR_WEIGHT + 12'(4 * g), value, g != GROUPS - 1);
    end
  endtask

  task automatic run_registers();
    logic [11:0] unmapped [6] = '{12'h00C, 12'h0FC, ADDR_WEIGHT + 12'(4 * GROUPS), 12'h400, 12'hFFC, 12'h010};
    logic [31:0] values   [4];
    int          bad_groups;
    int          events_before;

    bring_up();
    watchdog_cycle = now + 90000;

    // reset values, and every group delivered
    check_register_mirror();
    deliver_every_group();

    // identification
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_PARAMS, PARAMS_VALUE);
    apb_expect_error(1'b1, ADDR_ID, 32'h1234_5678);
    apb_expect_error(1'b1, ADDR_PARAMS, 32'h0);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_PARAMS, PARAMS_VALUE);

    // dropped events
    bad_groups = 0;
    for (int g = GROUPS; g < (1 << GROUP_BITS); g++) begin
      add_directed_event(g % PORTS, g, g % 4);
      bad_groups++;
    end
    for (int i = 0; i < 8; i++) begin
      add_directed_event(i % PORTS, (i * 9) % GROUPS, i % 4);
    end
    events_before  = event_count[0] + event_count[1];
    enqueue_source = SOURCE_DIRECTED;
    while (directed_next[0] < directed_count[0] || directed_next[1] < directed_count[1]) begin
      wait_cycles(1);
    end
    drain();
    if (event_count[0] + event_count[1] - events_before != bad_groups + 8) begin
      fail("directed events were not all accepted");
    end
    if (events_dropped != bad_groups) begin
      fail($sformatf("bench dropped %0d events, expected %0d", events_dropped, bad_groups));
    end
    apb_expect(ADDR_DROPPED, 32'(bad_groups));
    apb_expect_error(1'b1, ADDR_DROPPED, 32'h0);

    // masks and weights at all ones, then weights with bits CW-1:0 clear
    write_every_register(1'b0);
    check_register_mirror();
    for (int g = 0; g < GROUPS; g++) begin
      apb_expect_error(1'b1, ADDR_WEIGHT + 12'(4 * g), ~WEIGHT_BITS);
    end
    check_register_mirror();
    write_every_register(1'b1);

    apb_write(ADDR_WEIGHT, WEIGHT_BITS);
    apb_expect(ADDR_WEIGHT, WEIGHT_BITS);
    apb_expect_error(1'b1, ADDR_WEIGHT + 12'(4 * 3), 32'h0);
    apb_expect(ADDR_WEIGHT + 12'(4 * 3), weight_mirror[3]);

    // address bits 1:0
    apb_expect(ADDR_MASK + 12'(4 * 6 + 1), mask_mirror[6]);
    apb_expect(ADDR_WEIGHT + 12'(4 * 6 + 3), weight_mirror[6]);

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], 32'h0);
      apb_expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF);
    end

    // write and read back to back
    foreach (values[i]) begin
      values[i] = $urandom & MASK_BITS;
      apb_write_chained(ADDR_MASK + 12'(4 * (20 + i)), values[i], 1'b1);
      apb_expect_chained(ADDR_MASK + 12'(4 * (20 + i)), values[i], 1'b1);
    end
    check_register_mirror();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin : run
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("cases=%s", case_directory)) begin
      case_directory = "tests/cases";
    end
    if (!$value$plusargs("revision=%s", revision)) begin
      revision = "base";
    end
    if (revision != "base" && revision != "eco") begin
      fail($sformatf("unknown revision '%s'", revision));
    end
    trace_pointer = 0;

    case (test_name)
      "sustained",
      "backlog",
      "latency",
      "concentrated",
      "stream",
      "starve",
      "newround",
      "mixed": run_trace();
      "config": run_config();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "registers": run_registers();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase

    pass();
  end

endmodule
