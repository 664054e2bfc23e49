// ============================================================================
// slice_params_tb.sv: slice counter layout check at one group count
// ============================================================================

`timescale 1ns/1ps

module slice_params_tb #(
  parameter int GROUPS_PER_SLICE = 16
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int GROUP_BITS     = $clog2(GROUPS_PER_SLICE);
  localparam int LANES          = (GROUPS_PER_SLICE + 3) / 4;
  localparam int COUNTER_BITS   = (64 / LANES > 16) ? 16 : 64 / LANES;
  localparam int CORES          = 16;
  localparam int QUEUES         = 4 * GROUPS_PER_SLICE;
  localparam int BACKLOG        = 8;
  localparam int PHASE_CYCLES   = 2000;
  localparam int RELEASE_DELAY  = 3;
  localparam int HANDLES        = 512;

  localparam realtime PERIOD    = 1.0;
  localparam realtime DRIVE     = 0.1;

  // Counter layout rule: four words per core and priority fill the 128 words
  // of a register file for eight cores, and the lanes fit its 64 bits.
  if (8 * 4 * ((GROUPS_PER_SLICE + LANES - 1) / LANES) != 128 || LANES * COUNTER_BITS > 64) begin : g_layout
    $error("counter layout does not fit a 128x64 register file at G=%0d", GROUPS_PER_SLICE);
  end

  // ==========================================================================
  // Slice
  // ==========================================================================

  logic                  clk;
  logic                  rst_n;
  logic [7:0]            scan_out;
  logic [15:0]           req_valid;
  logic                  grant_valid;
  logic [3:0]            grant_core;
  logic [8:0]            grant_handle;
  logic [GROUP_BITS-1:0] grant_group;
  logic [1:0]            grant_priority;
  logic [15:0]           summary_valid;
  logic [31:0]           summary_priority;
  logic [1:0]            alloc_valid;
  logic [17:0]           alloc_handle;
  logic [1:0]            alloc_take;
  logic                  insert_valid;
  logic [8:0]            insert_handle;
  logic [GROUP_BITS-1:0] insert_group;
  logic [1:0]            insert_priority;
  logic                  release_valid;
  logic [8:0]            release_handle;
  logic                  cfg_valid;
  logic                  cfg_write;
  logic [5:0]            cfg_addr;
  logic [31:0]           cfg_wdata;
  logic [31:0]           cfg_rdata;

  sched_slice #(
    .GROUPS_PER_SLICE (GROUPS_PER_SLICE)
  ) u_slice (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .scan_enable      (1'b0),
    .scan_in          (8'b0),
    .scan_out         (scan_out),
    .req_valid        (req_valid),
    .req_repeat       (16'b0),
    .grant_valid      (grant_valid),
    .grant_core       (grant_core),
    .grant_handle     (grant_handle),
    .grant_group      (grant_group),
    .grant_priority   (grant_priority),
    .summary_valid    (summary_valid),
    .summary_priority (summary_priority),
    .alloc_valid      (alloc_valid),
    .alloc_handle     (alloc_handle),
    .alloc_take       (alloc_take),
    .insert_valid     (insert_valid),
    .insert_handle    (insert_handle),
    .insert_group     (insert_group),
    .insert_priority  (insert_priority),
    .release_valid    (release_valid),
    .release_handle   (release_handle),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata)
  );

  // ==========================================================================
  // Harness state
  // ==========================================================================

  int          now;
  int          phase_priority;
  bit          inserting;
  bit          requesting;
  bit          counting;
  bit          taken_valid;
  logic [8:0]  taken_handle;
  int          queue_handles  [QUEUES][HANDLES];
  int          queue_head     [QUEUES];
  int          queue_tail     [QUEUES];
  int          release_handles[HANDLES];
  int          release_cycles [HANDLES];
  int          release_head;
  int          release_tail;
  int          held;
  int          grants         [CORES][GROUPS_PER_SLICE];
  int          weight         [GROUPS_PER_SLICE];
  event        step_done;

  function automatic void fail(string reason);
    $display("SLICE FAIL G=%0d: cycle %0d, %s", GROUPS_PER_SLICE, now, reason);
    $fatal(1, "SLICE FAIL");
  endfunction

  // ==========================================================================
  // Clock and cycle step
  // ==========================================================================

  initial begin : clock
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    #(DRIVE);
    step();
  end

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(step_done);
  endtask

  function automatic int queue_of(int group, int level);
    return 4 * group + level;
  endfunction

  function automatic int queue_size(int queue);
    return queue_tail[queue] - queue_head[queue];
  endfunction

  // Insert into the shortest queue of the phase's priority, so that every
  // group keeps a backlog while the cores drain it.
  function automatic int shortest_group();
    int best;

    best = 0;
    for (int g = 1; g < GROUPS_PER_SLICE; g++) begin
      if (queue_size(queue_of(g, phase_priority)) < queue_size(queue_of(best, phase_priority))) begin
        best = g;
      end
    end
    return best;
  endfunction

  task automatic step();
    now++;
    if (now > 100000) begin
      fail("watchdog");
    end

    check_grant();

    // release
    release_valid = 1'b0;
    if (release_tail > release_head && release_cycles[release_head % HANDLES] <= now) begin
      release_valid  = 1'b1;
      release_handle = 9'(release_handles[release_head % HANDLES]);
      release_head++;
    end

    // insert last cycle's handle
    insert_valid = 1'b0;
    if (taken_valid) begin
      int group;
      int queue;

      group           = shortest_group();
      queue           = queue_of(group, phase_priority);
      insert_valid    = 1'b1;
      insert_handle   = taken_handle;
      insert_group    = GROUP_BITS'(group);
      insert_priority = 2'(phase_priority);
      queue_handles[queue][queue_tail[queue] % HANDLES] = taken_handle;
      queue_tail[queue]++;
      held++;
      taken_valid = 1'b0;
    end

    // take an offered handle
    alloc_take = 2'b00;
    if (inserting && held < BACKLOG * GROUPS_PER_SLICE) begin
      for (int b = 0; b < 2; b++) begin
        if (alloc_valid[b] && alloc_take == 2'b00) begin
          alloc_take[b] = 1'b1;
          taken_handle  = alloc_handle[9 * b +: 9];
          taken_valid   = 1'b1;
        end
      end
    end

    req_valid = requesting ? 16'hFFFF : 16'h0000;
    ->step_done;
  endtask

  function automatic void check_grant();
    int queue;
    int expected;

    if (!grant_valid) begin
      return;
    end
    if (int'(grant_group) >= GROUPS_PER_SLICE) begin
      fail($sformatf("grant of group %0d", grant_group));
    end
    queue = queue_of(grant_group, grant_priority);
    if (queue_size(queue) == 0) begin
      fail($sformatf("grant from empty queue %0d", queue));
    end
    expected = queue_handles[queue][queue_head[queue] % HANDLES];
    queue_head[queue]++;
    if (grant_handle != 9'(expected)) begin
      fail($sformatf("queue %0d granted handle %0d, expected %0d", queue, grant_handle, expected));
    end
    held--;
    release_handles[release_tail % HANDLES] = grant_handle;
    release_cycles[release_tail % HANDLES]  = now + RELEASE_DELAY;
    release_tail++;
    if (counting && grant_priority == 2'(phase_priority)) begin
      grants[grant_core][grant_group]++;
    end
  endfunction

  // ==========================================================================
  // Configuration port
  // ==========================================================================

  task automatic cfg_access(logic write, logic [5:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(step_done);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    @(step_done);
    cfg_valid = 1'b0;
    read_data = cfg_rdata;
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic check_widths();
    logic [31:0] read_data;
    logic [31:0] counter_mask;
    logic [31:0] group_mask;

    counter_mask = (32'b1 << COUNTER_BITS) - 1;
    group_mask   = (32'b1 << GROUPS_PER_SLICE) - 1;

    cfg_access(1'b1, {1'b1, 5'(GROUPS_PER_SLICE - 1)}, 32'hFFFF_FFFF, read_data);
    cfg_access(1'b0, {1'b1, 5'(GROUPS_PER_SLICE - 1)}, 32'h0, read_data);
    if (read_data !== counter_mask) begin
      fail($sformatf("weight register holds %h, expected a %0d-bit counter", read_data, COUNTER_BITS));
    end

    cfg_access(1'b1, {2'b00, 4'd15}, 32'hFFFF_FFFF, read_data);
    cfg_access(1'b0, {2'b00, 4'd15}, 32'h0, read_data);
    if (read_data !== group_mask) begin
      fail($sformatf("mask register holds %h, expected %0d bits", read_data, GROUPS_PER_SLICE));
    end
  endtask

  // With every group backlogged, deficit round robin gives group g exactly
  // W(g) grants per round, so no two groups may be a full round apart.
  function automatic void check_shares();
    int low;
    int high;

    for (int c = 0; c < CORES; c++) begin
      low  = 0;
      high = 0;
      for (int g = 1; g < GROUPS_PER_SLICE; g++) begin
        if (grants[c][g] * weight[low] < grants[c][low] * weight[g]) begin
          low = g;
        end
        if (grants[c][g] * weight[high] > grants[c][high] * weight[g]) begin
          high = g;
        end
      end

      if (grants[c][high] * weight[low] - grants[c][low] * weight[high] > weight[high] * weight[low]) begin
        fail($sformatf("core %0d priority %0d: group %0d has %0d grants at weight %0d, group %0d %0d at %0d",
                       c, phase_priority, high, grants[c][high], weight[high], low, grants[c][low], weight[low]));
      end
      if (grants[c][low] / weight[low] < 2) begin
        fail($sformatf("core %0d priority %0d completed only %0d rounds", c, phase_priority,
                       grants[c][low] / weight[low]));
      end
    end
  endfunction

  task automatic run_phase(int level);
    phase_priority = level;
    foreach (grants[c, g]) grants[c][g] = 0;

    inserting = 1'b1;
    wait (held >= BACKLOG * GROUPS_PER_SLICE);

    requesting = 1'b1;
    counting   = 1'b1;
    wait_cycles(PHASE_CYCLES);
    counting  = 1'b0;
    inserting = 1'b0;
    wait_cycles(2);
    check_shares();

    while (held > 0) begin
      wait_cycles(1);
    end
    requesting = 1'b0;
    wait_cycles(RELEASE_DELAY + 4);
    $display("G=%0d priority %0d: shares follow weights on all %0d cores", GROUPS_PER_SLICE, level, CORES);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    logic [31:0] unused;

    now          = 0;
    held         = 0;
    release_head = 0;
    release_tail = 0;
    foreach (queue_head[q]) begin
      queue_head[q] = 0;
      queue_tail[q] = 0;
    end
    inserting      = 1'b0;
    requesting     = 1'b0;
    counting       = 1'b0;
    taken_valid    = 1'b0;
    rst_n          = 1'b0;
    req_valid      = '0;
    alloc_take     = '0;
    cfg_valid      = 1'b0;
    cfg_write      = 1'b0;
    cfg_addr       = '0;
    cfg_wdata      = '0;
    insert_valid   = 1'b0;
    release_valid  = 1'b0;
    phase_priority = 3;

    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(8);

    check_widths();
    for (int g = 0; g < GROUPS_PER_SLICE; g++) begin
      weight[g] = 1 + g % 3;
      cfg_access(1'b1, {1'b1, 5'(g)}, 32'(weight[g]), unused);
    end
    cfg_access(1'b1, {2'b00, 4'd15}, (32'b1 << GROUPS_PER_SLICE) - 1, unused);

    for (int level = 3; level >= 0; level--) begin
      run_phase(level);
    end

    $display("SLICE PASS G=%0d: %0d-bit weights, shares exact on %0d cores at every priority",
             GROUPS_PER_SLICE, COUNTER_BITS, CORES);
    $finish;
  end

endmodule
