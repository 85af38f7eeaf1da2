# Global routing setup

source [file join [file dirname [info script]] padding.tcl]

# Derate met1 to met3, which carry the cell pins and the SRAM pin escapes,
# more than met4. They are set here alone because the placer inflates cells
# by them. At these values the most crowded gcells of the block were at 96%
# of what the detailed router can fill, and it finished without violations
# in under a minute.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Repair each side at its own corner when asked to
# The stage's repair reads the constraints that the tree stage wrote, over
# both corners, so the port ends would be judged against one reference
# register for both. The repair is wrapped so that setup is repaired against
# the slow corner's references and hold against the fast corner's, as after
# the tree. The stage's own repair ends with a setup pass after the hold
# pass, and the wrapper keeps it: without it, the trial lost 0.2 ns on the
# pick's paths at the slow corner. Both corners are read again for the rest
# of the stage.
if {[info exists ::env(DMC_REPAIR_BY_CORNER)] && $::env(DMC_REPAIR_BY_CORNER)} {
  source [file join [file dirname [info script]] corner_constraints.tcl]
  rename repair_timing_helper repair_timing_both_corners
  proc repair_timing_helper {args} {
    read_constraints_at slow -global_routing
    repair_timing_both_corners -setup {*}$args
    read_constraints_at fast -global_routing
    repair_timing_both_corners -hold {*}$args
    read_constraints_at slow -global_routing
    repair_timing_both_corners -setup {*}$args
    read_sdc $::env(DMC_TIMING_SDC)
    estimate_parasitics -global_routing
  }
}
