# ============================================================================
# cts.tcl: clock tree, then setup and hold repair
# ============================================================================

source flow/common.tcl
source flow/clock_tree_tools.tcl

read_corner_views {SS FF}
read_db $result_dir/4_place.odb
read_wire_rc
set_wire_rc -clock -layer $clock_wire_layer
read_constraints $::env(SDC_FILE)
free_test_inputs

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_clock_layer-$max_routing_layer

set block      [ord::get_db_block]
set clock_root [[$block findBTerm clk] getNet]

# ----------------------------------------------------------------------------
# Memories off the tree
# ----------------------------------------------------------------------------

set detached {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_leaf_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_root} {
            $iterm disconnect
            lappend detached $iterm
        }
    }
}
puts "Memory clock pins taken off the tree: [llength $detached]"

# ----------------------------------------------------------------------------
# Root, gates, taps and blocks
# ----------------------------------------------------------------------------

# The port drives one root buffer at the pin, so that the port's own driver
# sees one load and the block feeds start from a strong net.
set tap_root    $clock_root
set pin_box     [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set moved_cells 0
if {[info exists clock_pin_root]} {
    set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkroot_clk]
    $root_buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $root_buffer setPlacementStatus PLACED
    set root_net [odb::dbNet_create $block clkroot_clk_net]
    $root_net setSigType CLOCK
    foreach iterm [$clock_root getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $root_net
        }
    }
    [$root_buffer findITerm A] connect $clock_root
    [$root_buffer findITerm Y] connect $root_net
    set tap_root $root_net
    set moved_cells 1
}

# Hardened blocks leave the tree and get feeds of their own after it.
set fed {}
if {[info exists clock_feed_masters]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $clock_feed_masters} {
            set iterm [$inst findITerm clk]
            $iterm disconnect
            lappend fed $iterm
        }
    }
}

if {[info exists clock_gates_at_registers]} {
    if {[info exists clock_gate_split_distance]} {
        split_clock_gates $clock_gate_split_distance $clock_gate_split_minimum
    }
    place_gates_at_registers clk
    set moved_cells 1
}
if {[info exists clock_tap_size]} {
    insert_clock_taps $tap_root [$pin_box xMin] [$pin_box yMin] $clock_tap_size [lindex $clock_buffers 0]
    set moved_cells 1
}
# The tree builder's tree of the root net spanned the die, and its inner
# buffers, whose places fell over the slices and the channels without rows,
# were legalized into the strips on both sides: on the top of run record
# "Top 09", run B, the path to one tap ran from the root at the east edge
# to the south strip, the north strip, the south strip again and up to the
# middle channel's end: 630 ps at SS over six buffers, on the tree stage's
# placement estimates. Hubs fed by repeater chains replace that tree.
set tree_nets {}
if {[info exists clock_hub_count]} {
    insert_clock_hubs $tap_root [$pin_box xMin] [$pin_box yMin] $clock_hub_count \
        $clock_hub_buffer $clock_feed_buffer $clock_feed_spacing
    set tree_nets [clock_leaf_nets [list [$clock_root getName] [$tap_root getName] clkhub_root_net]]
    set moved_cells 1
}
if {$moved_cells} {
    set_placement_padding -global -left $place_padding -right $place_padding
    detailed_placement -max_displacement $repair_displacement
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

if {![info exists clock_tree_args]} {
    set clock_tree_args {}
}
if {[llength $tree_nets] > 0} {
    puts "Nets for the tree builder: [llength $tree_nets]"
    # One string of names: as a Tcl list, names with escaped brackets are
    # braced, and the tree builder does not find them (CTS-0056).
    lappend clock_tree_args -clk_nets [join $tree_nets " "]
}
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -repair_clock_nets \
    {*}$clock_tree_args

set_propagated_clock [all_clocks]

if {[info exists clock_pin_root]} {
    set feed_source $root_net
    lassign [$root_buffer getLocation] feed_x feed_y
} else {
    set feed_source $clock_root
    set feed_x [$pin_box xMin]
    set feed_y [$pin_box yMin]
}
foreach iterm $fed {
    set name clkfeed_[string map [list "\\" "" . _ \[ _ \] _] [[$iterm getInst] getName]]
    lassign [clock_feed $feed_source $feed_x $feed_y $iterm \
                 [[ord::get_db] findMaster $clock_feed_buffer] $clock_feed_spacing $name] \
        count off length
    puts [format "%s: feed of %d buffers over %.1f um, %d off the rows" \
        [[$iterm getInst] getName] $count $length $off]
}

# The tree is legalized before its branches are measured.
if {[info exists clock_balance_cell]} {
    set_placement_padding -global -left $place_padding -right $place_padding
    detailed_placement -max_displacement $repair_displacement
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Stray sinks and branch balance
# ----------------------------------------------------------------------------

if {[info exists clock_stray_distance]} {
    separate_stray_sinks clk [[ord::get_db] findMaster [lindex $clock_buffers 0]] $clock_stray_distance
}

# Every tap, gate and block feed is held within one delay step of the latest,
# a block counting with its view's insertion delay.
if {[info exists clock_balance_cell]} {
    set insertion [dict create]
    foreach master $block_cells {
        dict set insertion $master [lindex [block_insertion_delay \
            build/$master/${master}_$clock_balance_corner.lib clk] 1]
    }
    # The tree builder's part of the tree starts at the one root load that is
    # not a block feed.
    set common ""
    if {[info exists clock_pin_root]} {
        foreach iterm [$root_net getITerms] {
            if {[$iterm isInputSignal] && ![string match clkfeed_* [[$iterm getInst] getName]]} {
                set common $iterm
            }
        }
    }
    set goal [balance_clock_branches clk $insertion $clock_balance_cell $clock_balance_step \
                  $clock_balance_passes branch $common]
    balance_clock_branches clk $insertion $clock_balance_cell $clock_balance_step \
        $clock_balance_passes leaf "" $goal
}

# ----------------------------------------------------------------------------
# Memories on the register tree
# ----------------------------------------------------------------------------

# After the balance, so that a memory's clock comes through its leaf's
# delay cells: hung before it, on the top of run record "Top 09", run B, a
# bank was clocked at 553 ps at SS, and the slices' registers up to 1,287
# ps. A leaf net qualifies when only buffers stand between it and the clock
# port's net, so no memory is hung behind a clock gate.
proc ungated_leaf {net root} {
    for {set depth 0} {$depth < 256} {incr depth} {
        if {$net eq $root} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

proc drives_register {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            return 1
        }
    }
    return 0
}

set leaves {}
foreach net [$block getNets] {
    if {$net ne $clock_root && [drives_register $net] && [ungated_leaf $net $clock_root]} {
        lappend leaves $net [[$net getFirstOutput] getInst]
    }
}
if {[llength $leaves] == 0} {
    fail "no ungated leaf of the register tree was found"
}

# Each memory gets a leaf buffer of its own, fed from the net that feeds the
# nearest leaf buffer, so its clock arrives with that leaf's registers. Hung
# on the leaf net itself, a register file's two clock pins (25 fF each) took
# the leaf's slew to 70.4 ps at TT in the first full pass.
set leaf_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set memory_leaves [dict create]
foreach iterm $detached {
    dict lappend memory_leaves [$iterm getInst] $iterm
}
dict for {memory pins} $memory_leaves {
    set x 0
    set y 0
    foreach iterm $pins {
        set pin [$iterm getBBox]
        incr x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        incr y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]

    set best {}
    set best_distance inf
    foreach {net driver} $leaves {
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]

    set name "clkbuf_[string map [list "\\" "" . _ \[ _ \] _] [$memory getName]]"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set leaf [odb::dbNet_create $block "${name}_net"]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    foreach iterm $pins {
        $iterm connect $leaf
    }
    puts [format "%s: %d clock pins on %s, fed from %s (%.1f um away)" [$memory getName] \
        [llength $pins] $name [$feed getName] [ord::dbu_to_microns $best_distance]]
}

# ----------------------------------------------------------------------------
# Scan links by leaf
# ----------------------------------------------------------------------------

# The chains were stitched by location before the tree. In the first full
# pass 2,884 of the slice's 2,988 hold buffers stood on scan inputs, where a
# link joined flops of two leaves (run record "Flow 07: slice full pass of
# the placed RTL").
source flow/scan_reorder.tcl
reorder_scan_links $scan_reorder_window

# ----------------------------------------------------------------------------
# Legalization and timing repair
# ----------------------------------------------------------------------------

set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement -max_displacement $repair_displacement

estimate_parasitics -placement
read_tree_constraints $::env(SDC_FILE)
free_test_inputs
report_stage 5_1_cts_before_repair

# Hold first, then setup. Legalizing the slice's hold buffers with the
# placement's padding moved 800 cells by more than 10 um and cost 470 ps of
# setup. The cells placed so far keep their padding as gaps, so the new ones
# are legalized without it.
set_placement_padding -global -left 0 -right 0
if {$repair_hold} {
    repair_timing -hold -hold_margin $hold_margin_ps
    detailed_placement -max_displacement $repair_displacement
    estimate_parasitics -placement
}
if {$repair_setup_args ne "none"} {
    repair_design
    repair_timing -setup {*}$repair_setup_args
    detailed_placement -max_displacement $repair_displacement
}

# Setup repair swaps some hold buffers to a faster threshold flavour, which
# left the top 3.8 ps short of hold at FF, so hold is repaired once more.
if {[info exists repair_hold_last]} {
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $hold_margin_ps
    detailed_placement -max_displacement $repair_displacement
}
global_connect

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
check_design_rules

estimate_parasitics -placement
report_stage 5_1_cts

write_db $result_dir/5_1_cts.odb
