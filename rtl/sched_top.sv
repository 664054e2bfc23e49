// ============================================================================
// sched_top.sv: weighted-group event scheduler top level
// ============================================================================

module sched_top #(
  localparam int GROUPS_PER_SLICE  = sched_sizes::GROUPS_PER_SLICE,
  localparam int GROUP_WIDTH       = $clog2(4 * GROUPS_PER_SLICE),
  localparam int LOCAL_GROUP_WIDTH = $clog2(GROUPS_PER_SLICE)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Enqueue port 0
  input  logic                   enq0_valid,
  output logic                   enq0_ready,
  input  logic [127:0]           enq0_descriptor,
  input  logic [GROUP_WIDTH-1:0] enq0_group,
  input  logic [1:0]             enq0_priority,

  // Enqueue port 1
  input  logic                   enq1_valid,
  output logic                   enq1_ready,
  input  logic [127:0]           enq1_descriptor,
  input  logic [GROUP_WIDTH-1:0] enq1_group,
  input  logic [1:0]             enq1_priority,

  // Pull and grant ports, north edge
  input  logic                   pull00_valid,
  output logic                   pull00_ready,
  output logic                   grant00_valid,
  output logic [127:0]           grant00_descriptor,
  input  logic                   pull01_valid,
  output logic                   pull01_ready,
  output logic                   grant01_valid,
  output logic [127:0]           grant01_descriptor,
  input  logic                   pull02_valid,
  output logic                   pull02_ready,
  output logic                   grant02_valid,
  output logic [127:0]           grant02_descriptor,
  input  logic                   pull03_valid,
  output logic                   pull03_ready,
  output logic                   grant03_valid,
  output logic [127:0]           grant03_descriptor,
  input  logic                   pull04_valid,
  output logic                   pull04_ready,
  output logic                   grant04_valid,
  output logic [127:0]           grant04_descriptor,
  input  logic                   pull05_valid,
  output logic                   pull05_ready,
  output logic                   grant05_valid,
  output logic [127:0]           grant05_descriptor,
  input  logic                   pull06_valid,
  output logic                   pull06_ready,
  output logic                   grant06_valid,
  output logic [127:0]           grant06_descriptor,
  input  logic                   pull07_valid,
  output logic                   pull07_ready,
  output logic                   grant07_valid,
  output logic [127:0]           grant07_descriptor,

  // Pull and grant ports, south edge
  input  logic                   pull08_valid,
  output logic                   pull08_ready,
  output logic                   grant08_valid,
  output logic [127:0]           grant08_descriptor,
  input  logic                   pull09_valid,
  output logic                   pull09_ready,
  output logic                   grant09_valid,
  output logic [127:0]           grant09_descriptor,
  input  logic                   pull10_valid,
  output logic                   pull10_ready,
  output logic                   grant10_valid,
  output logic [127:0]           grant10_descriptor,
  input  logic                   pull11_valid,
  output logic                   pull11_ready,
  output logic                   grant11_valid,
  output logic [127:0]           grant11_descriptor,
  input  logic                   pull12_valid,
  output logic                   pull12_ready,
  output logic                   grant12_valid,
  output logic [127:0]           grant12_descriptor,
  input  logic                   pull13_valid,
  output logic                   pull13_ready,
  output logic                   grant13_valid,
  output logic [127:0]           grant13_descriptor,
  input  logic                   pull14_valid,
  output logic                   pull14_ready,
  output logic                   grant14_valid,
  output logic [127:0]           grant14_descriptor,
  input  logic                   pull15_valid,
  output logic                   pull15_ready,
  output logic                   grant15_valid,
  output logic [127:0]           grant15_descriptor,

  // APB
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_enable,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  // --------------------------------------------------------------------------
  // Port vectors
  // --------------------------------------------------------------------------

  logic [15:0]          pull_valid;
  logic [15:0]          pull_ready;
  logic [15:0]          grant_port_valid;
  logic [15:0][127:0]   grant_port_descriptor;

  // Pull ports
  assign pull_valid[0]  = pull00_valid;
  assign pull_valid[1]  = pull01_valid;
  assign pull_valid[2]  = pull02_valid;
  assign pull_valid[3]  = pull03_valid;
  assign pull_valid[4]  = pull04_valid;
  assign pull_valid[5]  = pull05_valid;
  assign pull_valid[6]  = pull06_valid;
  assign pull_valid[7]  = pull07_valid;
  assign pull_valid[8]  = pull08_valid;
  assign pull_valid[9]  = pull09_valid;
  assign pull_valid[10] = pull10_valid;
  assign pull_valid[11] = pull11_valid;
  assign pull_valid[12] = pull12_valid;
  assign pull_valid[13] = pull13_valid;
  assign pull_valid[14] = pull14_valid;
  assign pull_valid[15] = pull15_valid;
  assign pull00_ready   = pull_ready[0];
  assign pull01_ready   = pull_ready[1];
  assign pull02_ready   = pull_ready[2];
  assign pull03_ready   = pull_ready[3];
  assign pull04_ready   = pull_ready[4];
  assign pull05_ready   = pull_ready[5];
  assign pull06_ready   = pull_ready[6];
  assign pull07_ready   = pull_ready[7];
  assign pull08_ready   = pull_ready[8];
  assign pull09_ready   = pull_ready[9];
  assign pull10_ready   = pull_ready[10];
  assign pull11_ready   = pull_ready[11];
  assign pull12_ready   = pull_ready[12];
  assign pull13_ready   = pull_ready[13];
  assign pull14_ready   = pull_ready[14];
  assign pull15_ready   = pull_ready[15];

  // Grant ports
  assign grant00_valid      = grant_port_valid[0];
  assign grant01_valid      = grant_port_valid[1];
  assign grant02_valid      = grant_port_valid[2];
  assign grant03_valid      = grant_port_valid[3];
  assign grant04_valid      = grant_port_valid[4];
  assign grant05_valid      = grant_port_valid[5];
  assign grant06_valid      = grant_port_valid[6];
  assign grant07_valid      = grant_port_valid[7];
  assign grant08_valid      = grant_port_valid[8];
  assign grant09_valid      = grant_port_valid[9];
  assign grant10_valid      = grant_port_valid[10];
  assign grant11_valid      = grant_port_valid[11];
  assign grant12_valid      = grant_port_valid[12];
  assign grant13_valid      = grant_port_valid[13];
  assign grant14_valid      = grant_port_valid[14];
  assign grant15_valid      = grant_port_valid[15];
  assign grant00_descriptor = grant_port_descriptor[0];
  assign grant01_descriptor = grant_port_descriptor[1];
  assign grant02_descriptor = grant_port_descriptor[2];
  assign grant03_descriptor = grant_port_descriptor[3];
  assign grant04_descriptor = grant_port_descriptor[4];
  assign grant05_descriptor = grant_port_descriptor[5];
  assign grant06_descriptor = grant_port_descriptor[6];
  assign grant07_descriptor = grant_port_descriptor[7];
  assign grant08_descriptor = grant_port_descriptor[8];
  assign grant09_descriptor = grant_port_descriptor[9];
  assign grant10_descriptor = grant_port_descriptor[10];
  assign grant11_descriptor = grant_port_descriptor[11];
  assign grant12_descriptor = grant_port_descriptor[12];
  assign grant13_descriptor = grant_port_descriptor[13];
  assign grant14_descriptor = grant_port_descriptor[14];
  assign grant15_descriptor = grant_port_descriptor[15];

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic [3:0] slice_reset_n;
  logic       west_port_reset_n;
  logic [1:0] strip_port_reset_n;
  logic       enqueue_reset_n;
  logic [3:0] queue_reset_n;
  logic [1:0] steering_reset_n;
  logic [1:0] return_reset_n;
  logic       register_reset_n;
  logic       apb_reset_n;

  top_reset u_reset (
    .clk                (clk),
    .rst_n              (rst_n),
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .slice_reset_n      (slice_reset_n),
    .west_port_reset_n  (west_port_reset_n),
    .strip_port_reset_n (strip_port_reset_n),
    .enqueue_reset_n    (enqueue_reset_n),
    .queue_reset_n      (queue_reset_n),
    .steering_reset_n   (steering_reset_n),
    .return_reset_n     (return_reset_n),
    .register_reset_n   (register_reset_n),
    .apb_reset_n        (apb_reset_n)
  );

  // --------------------------------------------------------------------------
  // Slice signals
  // --------------------------------------------------------------------------

  logic [3:0][15:0]                  req_valid;
  logic [3:0][15:0]                  req_repeat;
  logic [3:0]                        grant_valid;
  logic [3:0][3:0]                   grant_core;
  logic [3:0][8:0]                   grant_handle;
  logic [3:0][15:0]                  summary_valid;
  logic [3:0][31:0]                  summary_priority;
  logic [3:0][1:0]                   alloc_valid;
  logic [3:0][17:0]                  alloc_handle;
  logic [3:0][1:0]                   alloc_take;
  logic [3:0]                        insert_valid;
  logic [3:0][8:0]                   insert_handle;
  logic [3:0][LOCAL_GROUP_WIDTH-1:0] insert_group;
  logic [3:0][1:0]                   insert_priority;
  logic [3:0]                        release_valid;
  logic [3:0][8:0]                   release_handle;
  logic [3:0]                        cfg_valid;
  logic [3:0]                        cfg_write;
  logic [3:0][5:0]                   cfg_addr;
  logic [3:0][31:0]                  cfg_wdata;
  logic [3:0][31:0]                  cfg_rdata;
  logic [3:0][7:0]                   slice_scan_out;

  // Chain k runs from scan_in[k] through chain k of u_slice0 to u_slice3.
  // Placement splices the top's own flops in ahead of scan_out, so every
  // slice scan input keeps the driver given here.
  assign scan_out = slice_scan_out[3];

  // --------------------------------------------------------------------------
  // Enqueue and descriptor store
  // --------------------------------------------------------------------------

  logic [7:0]           bank_read;
  logic [3:0][7:0]      bank_read_address;
  logic [7:0][127:0]    bank_read_data;
  logic [7:0]           bank_write;
  logic [3:0][7:0]      bank_write_address;
  logic [3:0][127:0]    bank_write_data;
  logic [1:0]           drop_count;
  logic                 enq_ready;

  assign enq0_ready = enq_ready;
  assign enq1_ready = enq_ready;

  top_enqueue #(
    .GROUPS_PER_SLICE (GROUPS_PER_SLICE)
  ) u_enqueue (
    .clk                (clk),
    .test_mode          (test_mode),
    .reset_n            (enqueue_reset_n),
    .queue_reset_n      (queue_reset_n),
    .port_reset_n       (west_port_reset_n),
    .enq_valid          ({enq1_valid, enq0_valid}),
    .enq_ready          (enq_ready),
    .enq_descriptor     ({enq1_descriptor, enq0_descriptor}),
    .enq_group          ({enq1_group, enq0_group}),
    .enq_priority       ({enq1_priority, enq0_priority}),
    .alloc_valid        (alloc_valid),
    .alloc_handle       (alloc_handle),
    .alloc_take         (alloc_take),
    .insert_valid       (insert_valid),
    .insert_handle      (insert_handle),
    .insert_group       (insert_group),
    .insert_priority    (insert_priority),
    .bank_read          (bank_read),
    .bank_write         (bank_write),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .drop_count         (drop_count)
  );

  top_store u_store (
    .clk                (clk),
    .bank_read          (bank_read),
    .bank_read_address  (bank_read_address),
    .bank_write         (bank_write),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_read_data     (bank_read_data)
  );

  // --------------------------------------------------------------------------
  // Steering and return
  // --------------------------------------------------------------------------

  top_steering u_steering (
    .clk              (clk),
    .reset_n          (steering_reset_n),
    .port_reset_n     (strip_port_reset_n),
    .pull_valid       (pull_valid),
    .pull_ready       (pull_ready),
    .delivered        (grant_port_valid),
    .summary_valid    (summary_valid),
    .summary_priority (summary_priority),
    .grant_valid      (grant_valid),
    .grant_core       (grant_core),
    .req_valid        (req_valid),
    .req_repeat       (req_repeat)
  );

  top_return u_return (
    .clk               (clk),
    .test_mode         (test_mode),
    .reset_n           (return_reset_n),
    .port_reset_n      (strip_port_reset_n),
    .grant_valid       (grant_valid),
    .grant_core        (grant_core),
    .grant_handle      (grant_handle),
    .bank_read         (bank_read),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .release_valid     (release_valid),
    .release_handle    (release_handle),
    .port_valid        (grant_port_valid),
    .port_descriptor   (grant_port_descriptor)
  );

  // --------------------------------------------------------------------------
  // APB and registers
  // --------------------------------------------------------------------------

  logic        request;
  logic        request_write;
  logic [9:0]  request_word;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        acknowledge_error;
  logic [31:0] acknowledge_rdata;

  top_apb_bridge u_apb_bridge (
    .apb_clk           (apb_clk),
    .reset_n           (apb_reset_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_word          (apb_paddr[11:2]),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .request           (request),
    .request_write     (request_write),
    .request_word      (request_word),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_rdata (acknowledge_rdata)
  );

  top_registers #(
    .GROUPS_PER_SLICE (GROUPS_PER_SLICE)
  ) u_registers (
    .clk               (clk),
    .reset_n           (register_reset_n),
    .request           (request),
    .request_write     (request_write),
    .request_word      (request_word),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_rdata (acknowledge_rdata),
    .drop_count        (drop_count),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  sched_slice u_slice0 (
    .clk              (clk),
    .rst_n            (slice_reset_n[0]),
    .test_mode        (test_mode),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in),
    .scan_out         (slice_scan_out[0]),
    .req_valid        (req_valid[0]),
    .req_repeat       (req_repeat[0]),
    .grant_valid      (grant_valid[0]),
    .grant_core       (grant_core[0]),
    .grant_handle     (grant_handle[0]),
    .grant_group      (),
    .grant_priority   (),
    .summary_valid    (summary_valid[0]),
    .summary_priority (summary_priority[0]),
    .alloc_valid      (alloc_valid[0]),
    .alloc_handle     (alloc_handle[0]),
    .alloc_take       (alloc_take[0]),
    .insert_valid     (insert_valid[0]),
    .insert_handle    (insert_handle[0]),
    .insert_group     (insert_group[0]),
    .insert_priority  (insert_priority[0]),
    .release_valid    (release_valid[0]),
    .release_handle   (release_handle[0]),
    .cfg_valid        (cfg_valid[0]),
    .cfg_write        (cfg_write[0]),
    .cfg_addr         (cfg_addr[0]),
    .cfg_wdata        (cfg_wdata[0]),
    .cfg_rdata        (cfg_rdata[0])
  );

  sched_slice u_slice1 (
    .clk              (clk),
    .rst_n            (slice_reset_n[1]),
    .test_mode        (test_mode),
    .scan_enable      (scan_enable),
    .scan_in          (slice_scan_out[0]),
    .scan_out         (slice_scan_out[1]),
    .req_valid        (req_valid[1]),
    .req_repeat       (req_repeat[1]),
    .grant_valid      (grant_valid[1]),
    .grant_core       (grant_core[1]),
    .grant_handle     (grant_handle[1]),
    .grant_group      (),
    .grant_priority   (),
    .summary_valid    (summary_valid[1]),
    .summary_priority (summary_priority[1]),
    .alloc_valid      (alloc_valid[1]),
    .alloc_handle     (alloc_handle[1]),
    .alloc_take       (alloc_take[1]),
    .insert_valid     (insert_valid[1]),
    .insert_handle    (insert_handle[1]),
    .insert_group     (insert_group[1]),
    .insert_priority  (insert_priority[1]),
    .release_valid    (release_valid[1]),
    .release_handle   (release_handle[1]),
    .cfg_valid        (cfg_valid[1]),
    .cfg_write        (cfg_write[1]),
    .cfg_addr         (cfg_addr[1]),
    .cfg_wdata        (cfg_wdata[1]),
    .cfg_rdata        (cfg_rdata[1])
  );

  sched_slice u_slice2 (
    .clk              (clk),
    .rst_n            (slice_reset_n[2]),
    .test_mode        (test_mode),
    .scan_enable      (scan_enable),
    .scan_in          (slice_scan_out[1]),
    .scan_out         (slice_scan_out[2]),
    .req_valid        (req_valid[2]),
    .req_repeat       (req_repeat[2]),
    .grant_valid      (grant_valid[2]),
    .grant_core       (grant_core[2]),
    .grant_handle     (grant_handle[2]),
    .grant_group      (),
    .grant_priority   (),
    .summary_valid    (summary_valid[2]),
    .summary_priority (summary_priority[2]),
    .alloc_valid      (alloc_valid[2]),
    .alloc_handle     (alloc_handle[2]),
    .alloc_take       (alloc_take[2]),
    .insert_valid     (insert_valid[2]),
    .insert_handle    (insert_handle[2]),
    .insert_group     (insert_group[2]),
    .insert_priority  (insert_priority[2]),
    .release_valid    (release_valid[2]),
    .release_handle   (release_handle[2]),
    .cfg_valid        (cfg_valid[2]),
    .cfg_write        (cfg_write[2]),
    .cfg_addr         (cfg_addr[2]),
    .cfg_wdata        (cfg_wdata[2]),
    .cfg_rdata        (cfg_rdata[2])
  );

  sched_slice u_slice3 (
    .clk              (clk),
    .rst_n            (slice_reset_n[3]),
    .test_mode        (test_mode),
    .scan_enable      (scan_enable),
    .scan_in          (slice_scan_out[2]),
    .scan_out         (slice_scan_out[3]),
    .req_valid        (req_valid[3]),
    .req_repeat       (req_repeat[3]),
    .grant_valid      (grant_valid[3]),
    .grant_core       (grant_core[3]),
    .grant_handle     (grant_handle[3]),
    .grant_group      (),
    .grant_priority   (),
    .summary_valid    (summary_valid[3]),
    .summary_priority (summary_priority[3]),
    .alloc_valid      (alloc_valid[3]),
    .alloc_handle     (alloc_handle[3]),
    .alloc_take       (alloc_take[3]),
    .insert_valid     (insert_valid[3]),
    .insert_handle    (insert_handle[3]),
    .insert_group     (insert_group[3]),
    .insert_priority  (insert_priority[3]),
    .release_valid    (release_valid[3]),
    .release_handle   (release_handle[3]),
    .cfg_valid        (cfg_valid[3]),
    .cfg_write        (cfg_write[3]),
    .cfg_addr         (cfg_addr[3]),
    .cfg_wdata        (cfg_wdata[3]),
    .cfg_rdata        (cfg_rdata[3])
  );

endmodule
