# Timing repair after the clock tree, each side at its own corner

# Read the constraints with the port references of one corner
# The port delays count from the register nearest the mean clock arrival over
# every corner of the session, while sign-off times one corner at a time and
# picks the register for that corner alone. With both corners loaded, port
# hold slack at the fast corner was up to 88 ps away from a fast-only session.
# The timer's list of corners is therefore cut to the one corner while the
# SDC is read, and restored at once.
proc read_constraints_at {corner} {
  set scene [sta::find_scene $corner]
  rename ::sta::scenes ::sta::session_scenes
  proc ::sta::scenes {} [list return [list $scene]]
  set failed [catch {read_sdc $::env(DMC_TIMING_SDC)} message options]
  rename ::sta::scenes {}
  rename ::sta::session_scenes ::sta::scenes
  if {$failed} {
    return -options $options $message
  }
  estimate_parasitics -placement
}

set ::clock_tree_built 1

# Repair setup against the slow corner's references
read_constraints_at slow
repair_timing_helper -setup

# Repair hold against the fast corner's references
# The setup repair can pad hold too, judged there with the slow references,
# so hold is repaired last and has the final word.
read_constraints_at fast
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
