// ============================================================================
// top_return.sv: descriptor return from the banks to the grant ports
// ============================================================================

module top_return (
  input  logic                 clk,
  input  logic                 test_mode,
  input  logic [1:0]           reset_n,
  input  logic [1:0]           port_reset_n,

  // Slice grant registers
  input  logic [3:0]           grant_valid,
  input  logic [3:0][3:0]      grant_core,
  input  logic [3:0][8:0]      grant_handle,

  // Descriptor banks
  output logic [7:0]           bank_read,
  output logic [3:0][7:0]      bank_read_address,
  input  logic [7:0][127:0]    bank_read_data,

  // Handles back to the slices
  output logic [3:0]           release_valid,
  output logic [3:0][8:0]      release_handle,

  // Grant ports
  output logic [15:0]          port_valid,
  output logic [15:0][127:0]   port_descriptor
);

  // --------------------------------------------------------------------------
  // Per slice: bank read, return register, release register
  // --------------------------------------------------------------------------

  logic [3:0]           read_valid;
  logic [3:0][3:0]      read_core;
  logic [3:0][8:0]      read_handle;
  logic [3:0]           return_clock;
  logic [3:0][15:0]     return_port;
  logic [3:0][127:0]    return_descriptor;

  // Each strip has its own reset copy. A slice's registers beside its banks
  // take that of the slice's row, and a port's registers that of its strip.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    localparam int ROW = slice / 2;

    logic [127:0] descriptor;

    // Bank read from the grant register
    assign bank_read[2 * slice]     = grant_valid[slice] & !grant_handle[slice][0];
    assign bank_read[2 * slice + 1] = grant_valid[slice] & grant_handle[slice][0];
    assign bank_read_address[slice] = grant_handle[slice][8:1];

    // Read stage
    always_ff @(posedge clk) begin
      if (!reset_n[ROW])
        read_valid[slice] <= 1'b0;
      else
        read_valid[slice] <= grant_valid[slice];
    end

    always_ff @(posedge clk) begin
      if (grant_valid[slice]) begin
        read_core[slice]   <= grant_core[slice];
        read_handle[slice] <= grant_handle[slice];
      end
    end

    // Return register beside the banks
    clock_gate u_return_gate (
      .clk         (clk),
      .enable      (read_valid[slice]),
      .test_enable (test_mode),
      .gated_clk   (return_clock[slice])
    );

    always_ff @(posedge return_clock[slice]) begin
      descriptor <= bank_read_data[2 * slice + 32'(read_handle[slice][0])];
    end

    assign return_descriptor[slice] = descriptor;

    // Destination port, decoded a stage early
    // The port selects are spread over both strips, so each takes its own
    // flop rather than a compare of the core number.
    for (genvar core = 0; core < 16; core++) begin : g_port_bit
      always_ff @(posedge clk) begin
        if (!reset_n[core / 8])
          return_port[slice][core] <= 1'b0;
        else
          return_port[slice][core] <= read_valid[slice] & (read_core[slice] == 4'(core));
      end
    end

    // Release register
    always_ff @(posedge clk) begin
      if (!reset_n[ROW])
        release_valid[slice] <= 1'b0;
      else
        release_valid[slice] <= read_valid[slice];
    end

    always_ff @(posedge clk) begin
      if (read_valid[slice])
        release_handle[slice] <= read_handle[slice];
    end
  end

  // --------------------------------------------------------------------------
  // Per port: select by slice, port register
  // --------------------------------------------------------------------------

  // Every slice-to-port path has the same latency, so at most one slice
  // returns to a port in a cycle and the select is a plain AND-OR.
  logic [15:0] port_clock;

  for (genvar core = 0; core < 16; core++) begin : g_port
    localparam int PORT_STRIP = core / 8;

    logic [3:0]   hit;
    logic [127:0] selected;
    logic [127:0] descriptor;

    always_comb begin
      selected = 128'd0;
      for (int slice = 0; slice < 4; slice++) begin
        hit[slice] = return_port[slice][core];
        selected   = selected | ({128{hit[slice]}} & return_descriptor[slice]);
      end
    end

    clock_gate u_port_gate (
      .clk         (clk),
      .enable      (|hit),
      .test_enable (test_mode),
      .gated_clk   (port_clock[core])
    );

    always_ff @(posedge port_clock[core]) begin
      descriptor <= selected;
    end

    assign port_descriptor[core] = descriptor;

    always_ff @(posedge clk) begin
      if (!port_reset_n[PORT_STRIP] || !reset_n[PORT_STRIP])
        port_valid[core] <= 1'b0;
      else
        port_valid[core] <= |hit;
    end
  end

endmodule
