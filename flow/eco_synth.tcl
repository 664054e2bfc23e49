# ============================================================================
# eco_synth.tcl: refused-core logic mapped with the flow's settings
# ============================================================================

yosys -import

source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set module     slice_crosspick_refused
set result_dir $::env(ECO_DIR)

# ----------------------------------------------------------------------------
# Read and generic synthesis
# ----------------------------------------------------------------------------

set cell_liberty [liberty_files SS]
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_liberty
read_slang --top $module -D SYNTHESIS $result_dir/eco_refused.sv
setattr -unset init
hierarchy -check -top $module

synth -top $module -flatten -noabc
opt -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Flip-flops and logic mapping
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach pattern [concat $dont_use_cells SDFH* DFFHQNx2* DFFHQNx3* DFFASRHQN*] {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero

# The base slice's ABC rounds, so the new cells are mapped as the loop was
set abc_steps [list {&get -n} &st &dch &nf]
for {set round 0} {$round < 3} {incr round} {
    lappend abc_steps &st &syn2 {&if -g -K 6} &synch2 &nf
}
lappend abc_steps &put topo {stime -c} {upsize -c} {dnsize -c}
set abc_script $result_dir/eco_abc.script
set script [open $abc_script w]
puts $script [join $abc_steps "\n"]
close $script

set liberty_args {}
foreach file $cell_liberty {
    lappend liberty_args -liberty $file
}
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

# SI stays a constant here; the splice links each new flop into a chain.
yosys cd $module
set flops [tee -q -s result.string select -list t:$flop_cell]
chtype -set $scan_flop_cell t:$flop_cell
foreach flop $flops {
    set name [lindex [split $flop /] end]
    connect -port $name SE scan_enable
    connect -port $name SI 1'b0
}
yosys cd ..

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $result_dir/eco_refused_stat.txt stat {*}$liberty_args
puts "Scan flip-flops: [llength $flops]"
write_json $result_dir/eco_refused.json
write_verilog -noattr -noexpr -nohex -nodec $result_dir/eco_refused.v
