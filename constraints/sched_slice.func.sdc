# ============================================================================
# sched_slice.func.sdc: functional-mode constraints of the slice
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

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

# The linked-list and deficit arrays have a typical view only, so they take
# twice the cell derate.
set typical_only [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Requests
# ----------------------------------------------------------------------------

# The requests enter the grant loop, so the top drives them straight from a
# register beside the slice.
set requests [get_ports {req_valid req_repeat}]

set_input_delay {*}$outside -max 140 $requests
set_input_delay {*}$outside -min 0   $requests

# ----------------------------------------------------------------------------
# Grants and summaries
# ----------------------------------------------------------------------------

set grants [get_ports {grant_valid grant_core grant_handle grant_group grant_priority summary_valid summary_priority}]

set_output_delay {*}$outside -max 790 $grants
set_output_delay {*}$outside -min 0   $grants

# ----------------------------------------------------------------------------
# Handle allocation
# ----------------------------------------------------------------------------

set offers [get_ports {alloc_valid alloc_handle}]
set takes  [get_ports alloc_take]

set_output_delay {*}$outside -max 790 $offers
set_output_delay {*}$outside -min 0   $offers

# A take comes back from the top's write-queue binding in the cycle of the
# offer, with no register on the way.
set_input_delay {*}$outside -max 450 $takes
set_input_delay {*}$outside -min 0   $takes

# ----------------------------------------------------------------------------
# Inserts, releases and reset
# ----------------------------------------------------------------------------

set queue_updates [get_ports {insert_valid insert_handle insert_group insert_priority release_valid release_handle rst_n}]

set_input_delay {*}$outside -max 220 $queue_updates
set_input_delay {*}$outside -min 0   $queue_updates

# ----------------------------------------------------------------------------
# Configuration bus
# ----------------------------------------------------------------------------

set configuration [get_ports {cfg_valid cfg_write cfg_addr cfg_wdata}]
set read_data     [get_ports cfg_rdata]

set_input_delay  {*}$outside -max 400 $configuration
set_input_delay  {*}$outside -min 0   $configuration
set_output_delay {*}$outside -max 790 $read_data
set_output_delay {*}$outside -min 0   $read_data

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_inputs  [get_ports {scan_in scan_enable test_mode}]
set scan_outputs [get_ports scan_out]

set_input_delay  {*}$outside -max 500 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 500 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs
