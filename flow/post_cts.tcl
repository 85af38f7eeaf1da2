# Timing repair after the clock tree

source [file join [file dirname [info script]] padding.tcl]

# Give every clock gate a sharp edge
# The tree builder can leave a gate on a long leaf net, whose slow edge
# breaks the typical corner's 150 ps at its clock pin. A clock buffer
# beside such a gate takes it off that net.
estimate_parasitics -placement
set block [ord::get_db_block]
set gate_buffers 0
foreach pin [get_pins -hierarchical *u_icg/CLK] {
  if {[get_property $pin slew_max] <= 0.22} {
    continue
  }
  set gate [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$gate getBBox]
  insert_buffer -load_pins $pin -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name clock_gate_buffer$gate_buffers -net_name clock_gate_net$gate_buffers
  incr gate_buffers
}
puts "Clock gates given a buffer of their own: $gate_buffers"

# Delay the scheduler's gated tree when asked to
if {[info exists ::env(DMC_SCHEDULER_TREE_DELAY)] && $::env(DMC_SCHEDULER_TREE_DELAY) ne {}} {
  source [file join [file dirname [info script]] pick_trees.tcl]
}

# Repair each side at its own corner when asked to, else both at once
if {[info exists ::env(DMC_REPAIR_BY_CORNER)] && $::env(DMC_REPAIR_BY_CORNER)} {
  source [file join [file dirname [info script]] post_cts_corners.tcl]
} else {
  # Read the constraints again with the tree in place, so that the port delays
  # count from the registers' mean clock arrival
  set ::clock_tree_built 1
  read_sdc $::env(DMC_TIMING_SDC)
  estimate_parasitics -placement

  # Repair setup and hold at both corners
  repair_timing_helper
  detailed_placement
  check_placement -verbose

  # Report slack after the repair, which the stage's own report predates
  report_tns
  report_worst_slack -max
  report_worst_slack -min
}
