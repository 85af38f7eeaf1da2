# Constraints read over both corners at once, as the hook of releases 1.0 to 1.2 reads them

proc read_constraints_at {corner {parasitics -placement}} {
  set ::clock_tree_built 1
  read_sdc $::env(DMC_TIMING_SDC)
  estimate_parasitics $parasitics
}
