# ============================================================================
# loop_bad_pattern.tcl: grant-loop pattern that matches no register
# ============================================================================

set loop_paths {
    {queue_state_renamed*}  {queue_state_renamed*}
}
