// ============================================================================
// top_apb_bridge.sv: APB slave with level handshake to the core clock
// ============================================================================

module top_apb_bridge (
  input  logic        apb_clk,
  input  logic        reset_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [9:0]  apb_word,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Handshake with the register file
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_word,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic        acknowledge_error,
  input  logic [31:0] acknowledge_rdata
);

  logic acknowledge_sync;
  logic busy;
  logic start;
  logic complete;

  sync_2ff u_acknowledge_sync (
    .clk (apb_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // An access also starts in its access phase, so that one whose setup
  // phase fell while the bridge's synchronized reset still acted is taken.
  assign start    = apb_psel & !busy & !apb_pready;
  assign complete = request & acknowledge_sync;

  // Held access
  always_ff @(posedge apb_clk) begin
    if (start) begin
      request_write <= apb_pwrite;
      request_word  <= apb_word;
      request_wdata <= apb_pwdata;
    end
  end

  // Four-phase handshake
  // The next request waits for the previous acknowledge to fall, so the
  // core side never sees one level stand for two accesses.
  always_ff @(posedge apb_clk) begin
    if (!reset_n) begin
      busy    <= 1'b0;
      request <= 1'b0;
    end else begin
      if (start)
        busy <= 1'b1;
      else if (complete)
        busy <= 1'b0;

      if (complete)
        request <= 1'b0;
      else if (busy && !acknowledge_sync)
        request <= 1'b1;
    end
  end

  // Completion
  // The error and read data load only on the synchronized acknowledge and
  // then hold, which is legal because APB reads them only with pready.
  always_ff @(posedge apb_clk) begin
    if (!reset_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= complete;
      if (complete)
        apb_pslverr <= acknowledge_error;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (complete)
      apb_prdata <= acknowledge_rdata;
  end

endmodule
