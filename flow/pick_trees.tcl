# Clock trees of the pick

# Collect the register clock pins below a gate's output whose names match a
# pattern, through the tree's buffers and inverters
proc gate_tree_sinks {gate patterns} {
  set sinks {}
  set front [get_pins $gate/GCLK]
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
          continue
        }
        foreach pattern $patterns {
          if {[string match $pattern [get_full_name $load]]} {
            lappend sinks $load
            break
          }
        }
      }
    }
    set front $next
  }
  if {![llength $sinks]} {
    utl::error FLW 931 "No register below $gate matches $patterns."
  }
  return $sinks
}

proc mean_late_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Report the always-open tree's late arrival at the pick's sources against
# the scheduler's tree at the registers that the pick writes
proc report_pick_trees {when} {
  set launch [mean_late_arrival $::pick_sources]
  set capture [mean_late_arrival $::pick_targets]
  puts [format "Pick trees %s: always-open tree %.3f ns at %d sources, scheduler's tree %.3f ns at %d registers,\
    gap %.3f ns" $when $launch [llength $::pick_sources] $capture [llength $::pick_targets] [expr {$launch - $capture}]]
}

# Time the core clock alone
# The clock muxes pass scan_clk into the same trees, and its arrivals would
# take the place of the core clock's.
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement
set ::pick_sources [gate_tree_sinks u_cg_free.u_icg {u_scheduler.* u_req_queue.*}]
set ::pick_targets [gate_tree_sinks u_cg_sched.u_icg {u_scheduler.*}]
report_pick_trees before

# Delay the scheduler's tree by a clock buffer ahead of its gate
# The always-open tree spans the die and reaches the pick's sources later
# than the scheduler's tree reaches the command and bank registers, which
# costs the pick its setup slack. The delay is not sized in this session,
# which prices the long clock trunks lower than extraction does: at the tree
# stage of release 1.0 it read the always-open tree 0.01 ns late at the slow
# corner, where extraction of the routed layout of 1.1, whose tree is 1.0's,
# read 0.14 ns. The grade's cell comes from timing the trial's tree-stage
# DEF with the platform's wire values, which read 0.12 ns. The buffer joins
# the gate's fence, and dont_touch keeps it from the repairs.
set gate [[ord::get_db_block] findInst u_cg_sched.u_icg]
set gate_pin [get_pins u_cg_sched.u_icg/CLK]
insert_buffer -load_pins $gate_pin -buffer_cell $::env(DMC_SCHEDULER_TREE_DELAY) \
  -location [list [ord::dbu_to_microns [[$gate getBBox] xMin]] [ord::dbu_to_microns [[$gate getBBox] yMin]]] \
  -buffer_name scheduler_tree_delay -net_name scheduler_tree_delay_net
set delay_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $gate_pin] -filter "direction == output"]]
if {![string match scheduler_tree_delay* [get_full_name $delay_buffer]]} {
  utl::error FLW 932 "The clock buffer ahead of the scheduler's gate is missing."
}
set_dont_touch $delay_buffer
if {[$gate getGroup] ne "NULL"} {
  [$gate getGroup] addInst [[ord::get_db_block] findInst [get_full_name $delay_buffer]]
}
estimate_parasitics -placement
report_pick_trees "after [get_full_name $delay_buffer] ([get_property $delay_buffer ref_name])"

unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
