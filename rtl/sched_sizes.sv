// ============================================================================
// sched_sizes.sv: group count of the top and its slices
// ============================================================================

// The slice is hardened once and placed with no parameter override, so the
// top and the slice both take the group count from here.
package sched_sizes;

  localparam int GROUPS_PER_SLICE = 12;

endpackage
