# ============================================================================
# sched_top_wire_rc.tcl: wire model of the top's long-net layers
# ============================================================================

source $::platform_dir/setRC.tcl

# The top's long nets run on M4 and M6 along the strips and on M7 over the
# slices, where no repeater can stand. On the kit's signal model a 222 um
# crossing misses the slew limit however strongly it is driven, so each
# repair round dropped repeaters over the slices, which were then moved to
# the slices' edges and piled up there. The signal model is the average of
# M4 to M7 instead; short nets change little, since their delay is set by
# their drivers.
set_wire_rc -signal -layers {M4 M5 M6 M7}
