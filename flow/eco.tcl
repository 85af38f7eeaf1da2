# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl

# Read the routed design of the run in ECO_FROM
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_FROM)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(DMC_TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Read sign-off's parasitics where given, else extract them
proc read_parasitics {} {
  if {[env_var_exists_and_non_empty ECO_SPEF_DIR]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
    }
  } else {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  }
}
read_parasitics

proc report_slack {when} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO %s, %s corner: setup %.3f ns (total %.2f), hold %.3f ns (total %.2f)" $when $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
report_slack before

# Record every cell's master and place, fillers aside
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Repair only the ends that fail, setup a few cells at a time, since the
# rest of the routed layout is to stay as it is
proc worst {side} {
  set slack 1e9
  foreach corner $::env(CORNERS) {
    set slack [expr {min($slack, [worst_slack $side -corner $corner])}]
  }
  return $slack
}
remove_fillers
global_route -start_incremental
if {[worst -max] < 0} {
  repair_timing -setup -few_cells -verbose
}
set hold_margin 0.05
if {[env_var_exists_and_non_empty ECO_HOLD_MARGIN]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
if {[worst -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}

# Place new and resized cells, with the others held where they stand
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed or moved
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach name [array names before] {
  if {[$block findInst $name] eq "NULL"} {
    incr changed_cells
  }
}
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $changed_cells cells added, changed or removed, [dict size $changed_nets] nets to route again"

# Route the changed nets again
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# Repair antennas on the new wires
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill the rows again and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report on new extraction and write the layout for the fill and final steps
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_slack after
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
