// ============================================================================
// flat_timing_unlinked_slice.v: slice netlist under another module name
// ============================================================================

module sched_slice_renamed (clk);
  input clk;
endmodule
