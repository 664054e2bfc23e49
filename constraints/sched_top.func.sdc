# ============================================================================
# sched_top.func.sdc: functional-mode constraints of the top
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 1000  [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan shift and the clock gates' test enable are low in mission use, and
# the shift mode times them high.
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The descriptor banks have a typical view only, so they take twice the
# cell derate.
set typical_only [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival apb_clk]

# ----------------------------------------------------------------------------
# Enqueue ports, clk
# ----------------------------------------------------------------------------

set enqueue_inputs  [get_ports {enq*_valid enq*_descriptor enq*_group enq*_priority}]
set enqueue_outputs [get_ports enq*_ready]

set_input_delay  {*}$core_outside -max 550 $enqueue_inputs
set_input_delay  {*}$core_outside -min 0   $enqueue_inputs
set_output_delay {*}$core_outside -max 550 $enqueue_outputs
set_output_delay {*}$core_outside -min 0   $enqueue_outputs

# ----------------------------------------------------------------------------
# Pull and grant ports, clk
# ----------------------------------------------------------------------------

set pull_inputs  [get_ports pull*_valid]
set pull_outputs [get_ports {pull*_ready grant*_valid grant*_descriptor}]

set_input_delay  {*}$core_outside -max 450 $pull_inputs
set_input_delay  {*}$core_outside -min 0   $pull_inputs
set_output_delay {*}$core_outside -max 450 $pull_outputs
set_output_delay {*}$core_outside -min 0   $pull_outputs

# ----------------------------------------------------------------------------
# Core reset and test ports, clk
# ----------------------------------------------------------------------------

set test_inputs  [get_ports {rst_n test_mode scan_enable scan_in}]
set test_outputs [get_ports scan_out]

set_input_delay  {*}$core_outside -max 500 $test_inputs
set_input_delay  {*}$core_outside -min 0   $test_inputs
set_output_delay {*}$core_outside -max 500 $test_outputs
set_output_delay {*}$core_outside -min 0   $test_outputs

# ----------------------------------------------------------------------------
# APB ports, apb_clk
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]

set_input_delay  {*}$apb_outside -max 5000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

# rst_n is asynchronous and enters a two-flop synchronizer, so it is bounded
# to one clk period beyond its budget.
set_max_delay 1500 -ignore_clock_latency -from [get_ports rst_n]
# rst_n may change at any time, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# apb_rst_n is asynchronous and enters a two-flop synchronizer, so it is
# bounded to one apb_clk period beyond its budget.
set_max_delay 15000 -ignore_clock_latency -from [get_ports apb_rst_n]
# apb_rst_n may change at any time, so it has no hold check.
set_false_path -hold -from [get_ports apb_rst_n]

# ----------------------------------------------------------------------------
# APB handshake between apb_clk and clk
# ----------------------------------------------------------------------------

set bridge_request [get_cells {request_reg request_write_reg request_word*_reg request_wdata*_reg}]
set core_answer    [get_cells {acknowledge_reg acknowledge_error_reg acknowledge_rdata*_reg}]

# The request level and the access it holds reach clk within one clk period,
# so the held fields have settled before the request leaves its synchronizer.
set_max_delay 1000 -ignore_clock_latency -from $bridge_request -to [get_clocks clk]
# The held fields do not change while the request is raised, and the request
# is synchronized, so these paths have no hold check.
set_false_path -hold -from $bridge_request -to [get_clocks clk]

# The acknowledge level, read data and error reach apb_clk within one clk
# period, so the answer has settled before the acknowledge leaves its
# synchronizer.
set_max_delay 1000 -ignore_clock_latency -from $core_answer -to [get_clocks apb_clk]
# The answer does not change while the acknowledge is raised, and the
# acknowledge is synchronized, so these paths have no hold check.
set_false_path -hold -from $core_answer -to [get_clocks apb_clk]

# ----------------------------------------------------------------------------
# Scan lockup latches between clk and apb_clk
# ----------------------------------------------------------------------------

# Stitching adds the latches, so synthesis and global placement have none.
# Each latch drives only the scan input of the first flop after it, on the
# other clock, and scan_enable at 0 keeps that input out of the flop's next
# state (Tropicbird-SCHED timing constraints, section 6.1).
set clk_lockup [get_cells -quiet scan_lockup_clk]
set apb_lockup [get_cells -quiet scan_lockup_apb_clk]

if {[llength $clk_lockup] > 0} {
  # The crossing into an unused scan input keeps the handshake's bound.
  set_max_delay 1000 -ignore_clock_latency -from $clk_lockup -to [get_clocks apb_clk]
  # The scan input is unused with scan_enable at 0, so it has no hold check.
  set_false_path -hold -from $clk_lockup -to [get_clocks apb_clk]
}

if {[llength $apb_lockup] > 0} {
  # The crossing into an unused scan input keeps the handshake's bound.
  set_max_delay 1000 -ignore_clock_latency -from $apb_lockup -to [get_clocks clk]
  # The scan input is unused with scan_enable at 0, so it has no hold check.
  set_false_path -hold -from $apb_lockup -to [get_clocks clk]
}
