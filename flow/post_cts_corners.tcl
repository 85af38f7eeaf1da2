# Timing repair after the clock tree, each side at its own corner

source [file join [file dirname [info script]] corner_constraints.tcl]

set ::clock_tree_built 1

# Repair setup against the slow corner's references
read_constraints_at slow
repair_timing_helper -setup

# Repair hold against the fast corner's references
# The setup repair can pad hold too, judged there with the slow references,
# so hold is repaired last and has the final word.
read_constraints_at fast
if {[info exists ::env(DMC_PAD_LANE_INPUTS)] && $::env(DMC_PAD_LANE_INPUTS)} {
  source [file join [file dirname [info script]] lane_inputs.tcl]
}
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Read the constraints over both corners again, as the later stages load them
read_sdc $::env(DMC_TIMING_SDC)
estimate_parasitics -placement

# Report slack after the repair, which the stage's own report predates
report_tns
report_worst_slack -max
report_worst_slack -min
