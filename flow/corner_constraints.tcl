# Constraints with one corner's port references

# Read the constraints with the port references of one corner
# The port delays count from the register nearest the mean clock arrival over
# every corner of the session, while sign-off times one corner at a time and
# picks the register for that corner alone. With both corners loaded, port
# hold slack at the fast corner was up to 88 ps away from a fast-only session.
# The timer's list of corners is therefore cut to the one corner while the
# SDC is read, and restored at once. The parasitics are estimated again after
# the SDC, from placement or from the global routes.
proc read_constraints_at {corner {parasitics -placement}} {
  set scene [sta::find_scene $corner]
  if {$scene eq {} || $scene eq "NULL"} {
    error "read_constraints_at: no corner named $corner"
  }
  set ::clock_tree_built 1
  rename ::sta::scenes ::sta::session_scenes
  proc ::sta::scenes {} [list return [list $scene]]
  set failed [catch {read_sdc $::env(DMC_TIMING_SDC)} message options]
  rename ::sta::scenes {}
  rename ::sta::session_scenes ::sta::scenes
  if {$failed} {
    return -options $options $message
  }
  estimate_parasitics $parasitics
}
