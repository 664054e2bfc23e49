# ============================================================================
# guard_layer_bad.tcl: routed slice with one guide on the guard layer
# ============================================================================

source flow/common.tcl

read_db $::env(ODB)

set block [ord::get_db_block]
set net   [$block findNet clk]
set box   [odb::Rect]
$box init 0 0 1000 1000
odb::dbGuide_create $net [[ord::get_db_tech] findLayer M8] [[ord::get_db_tech] findLayer M8] $box 0

check_guard_layer M8
