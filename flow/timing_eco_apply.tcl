# ============================================================================
# timing_eco_apply.tcl: the threshold swaps of flow/timing_eco.tcl on the
# routed database, read without extraction so that the router's patches stay
# ============================================================================

source flow/common.tcl

read_db $result_dir/5_3_detail_route.odb
set block [ord::get_db_block]
set db    [ord::get_db]

set swap_file [open $result_dir/5_4_swaps.txt]
set applied 0
while {[gets $swap_file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 2} {
        fail "5_4_swaps.txt: unparsed line: $line"
    }
    lassign $line name master_name
    set inst   [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL"} {
        fail "5_4_swaps.txt: no instance $name"
    }
    if {$master eq "NULL"} {
        fail "5_4_swaps.txt: no master $master_name"
    }
    if {![$inst swapMaster $master]} {
        fail "swap of $name to $master_name refused"
    }
    incr applied
}
close $swap_file
puts "Threshold swaps applied: $applied"

write_db $result_dir/5_4_timing_eco.odb
