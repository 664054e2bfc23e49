# ============================================================================
# sched_top.shift.sdc: scan-shift constraints of the top
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift selects the scan inputs of every flop and holds every clock gate
# open, as the tester does.
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports test_mode]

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
# Core clock ports, clk
# ----------------------------------------------------------------------------

set core_inputs  [get_ports {enq*_valid enq*_descriptor enq*_group enq*_priority pull*_valid rst_n test_mode scan_enable scan_in}]
set core_outputs [get_ports {enq*_ready pull*_ready grant*_valid grant*_descriptor scan_out}]

set_input_delay  {*}$core_outside -max 5000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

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
set_max_delay 15000 -ignore_clock_latency -from [get_ports rst_n]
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

# The handshake carries no data in shift, where every flop takes its scan
# input, so it keeps the mission-mode bound of one clk period.
set_max_delay 1000 -ignore_clock_latency -from $bridge_request -to [get_clocks clk]
# The handshake carries no data in shift, so it has no hold check.
set_false_path -hold -from $bridge_request -to [get_clocks clk]

# The answer carries no data in shift, where every flop takes its scan
# input, so it keeps the mission-mode bound of one clk period.
set_max_delay 1000 -ignore_clock_latency -from $core_answer -to [get_clocks apb_clk]
# The answer carries no data in shift, so it has no hold check.
set_false_path -hold -from $core_answer -to [get_clocks apb_clk]
