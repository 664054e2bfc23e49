# ============================================================================
# synth.tcl: Yosys synthesis to scan flip-flops at the slow corner
# ============================================================================

yosys -import

set level      $::env(LEVEL)
set result_dir build/$level
set report_dir $result_dir/reports
source flow/config/platform.tcl
source flow/config/$level.tcl

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

set cell_liberty [liberty_files SS]
set macro_liberty {}
foreach macro $macro_cells {
    lappend macro_liberty $nldm_dir/$macro.lib
}
set hidden_liberty {}
foreach macro $black_box_macros {
    lappend hidden_liberty $nldm_dir/$macro.lib
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_liberty {*}$macro_liberty {*}$hidden_liberty

set slang_args [list --top $design_name --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach block $black_boxes {
    lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_name

# A black-boxed block keeps every parameter of its elaboration, localparams
# too, which the netlist readers downstream reject; it is built at its
# defaults, so they are dropped.
foreach block $black_boxes {
    set text [tee -q -s result.string dump $design_name/t:$block]
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
        lappend names $name
    }
    foreach name [lsort -unique $names] {
        setparam -unset $name $design_name/t:$block
    }
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

foreach pattern $keep_modules {
    setattr -mod -set keep_hierarchy 1 $pattern
}

# The adders are left to ABC: the kit's FA and HA cells are slow at SS.
synth -top $design_name -flatten -noabc
opt -purge

# Name each flop after the register bit that it holds, for the ECO and reports.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach pattern [concat $dont_use_cells SDFH* DFFHQNx2* DFFHQNx3* DFFASRHQN*] {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

# Map for delay without ABC's own buffering: fanout is left to repair_design,
# which sees placement. Each round rewrites the logic for depth (&syn2, &if -g
# balances sums of products) and maps it to the library for delay (&nf).
# Against a single structural mapping (dch, map), three rounds took the
# slice's placed setup from -217.0 to -133.8 ps and its area from 10,413 to
# 9,535 um2 (run record "Loop 03: slice placed slack, mapping and link
# buffer", section 3).
set abc_rounds 3
set abc_steps [list {&get -n} &st &dch &nf]
for {set round 0} {$round < $abc_rounds} {incr round} {
    lappend abc_steps &st &syn2 {&if -g -K 6} &synch2 &nf
}
lappend abc_steps &put topo {stime -c} {upsize -c} {dnsize -c}

set abc_script $result_dir/abc.script
set script [open $abc_script w]
puts $script [join $abc_steps "\n"]
close $script

set liberty_args {}
foreach file $cell_liberty {
    lappend liberty_args -liberty $file
}
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -D $clock_period_ps
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

# Every flop becomes SDFHx1 here, with SE on scan_enable and SI on a tie;
# the placement stage stitches the chains by location.
yosys cd $design_name
set flops [tee -q -s result.string select -list t:$flop_cell]
chtype -set $scan_flop_cell t:$flop_cell
foreach flop $flops {
    set name [lindex [split $flop /] end]
    connect -port $name SE scan_enable
    connect -port $name SI 1'b0
}
yosys cd ..

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $report_dir/synth_check.txt check -assert -mapped
foreach file $macro_liberty {
    lappend liberty_args -liberty $file
}
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args
puts "Scan flip-flops: [llength $flops]"

set counts {}
foreach vt $vt_flavours {
    regexp {(\d+) objects} [tee -q -s result.string select -count t:*_ASAP7_75t_$vt] -> count
    dict set counts $vt $count
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set report [open $report_dir/synth_vt.txt w]
dict for {vt count} $counts {
    puts $report [format "%-3s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $report
if {[dict get $counts SL] > $slvt_share_limit * $cells} {
    error "SLVT cells are over [expr {100 * $slvt_share_limit}]% of the standard cells"
}
write_verilog -noattr -noexpr -nohex -nodec $result_dir/1_synth.v
