# Metal-only change of release 1.2 on the routed layout of release 1.1

source $::env(SCRIPTS_DIR)/load.tcl

# Read the routed design of release 1.1
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_FROM)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(DMC_TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

proc report_slack {when} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO %s, %s corner: setup %.3f ns (total %.2f), hold %.3f ns (total %.2f)" $when $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# Record every cell, fillers, taps and decaps too
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

foreach inst [$block getInsts] {
  set before([$inst getName]) [cell_state $inst]
}
puts "ECO: [array size before] cells in the start layout"

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack before

# The database keeps the brackets of a register's name escaped
proc eco_escaped {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc eco_inst {name} {
  foreach candidate [list $name [eco_escaped $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 951 "ECO: no cell $name in the layout."
}

proc eco_iterm {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 952 "ECO: cell $name has no pin $pin."
  }
  return $iterm
}

# A net of the layout, or a new one of the change
proc eco_net {name} {
  foreach candidate [list $name [eco_escaped $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  if {![string match "eco2_*" $name]} {
    utl::error FLW 953 "ECO: no net $name in the layout."
  }
  set net [odb::dbNet_create $::block $name]
  lappend ::new_nets $net
  return $net
}

# Join the spares and cut the changed endpoints
global_route -start_incremental
source $::env(ECO_METAL)
set ::new_nets {}
set touched {}
set spares {}
foreach join $::metal_joins {
  lassign $join name pin net_name
  if {![string match "spare_*" $name]} {
    utl::error FLW 954 "ECO: $name is not a spare cell."
  }
  set inst [eco_inst $name]
  if {$inst ni $spares} {
    lappend spares $inst
    $inst setDoNotTouch 0
  }
  set iterm [eco_iterm $name $pin]
  set old [$iterm getNet]
  if {[$iterm getIoType] eq "INPUT"} {
    if {$old eq "NULL" || ![string match "spare_*_tie_*" [$old getName]]} {
      utl::error FLW 955 "ECO: input $name/$pin is not on a tie net."
    }
  } elseif {$old ne "NULL"} {
    utl::error FLW 956 "ECO: output $name/$pin drives [$old getName] already."
  }
  set net [eco_net $net_name]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend touched $old
  }
  $iterm connect $net
  lappend touched $net
}
puts "ECO: [llength $spares] spare cells joined by [llength $::metal_joins] pins"

foreach cut $::metal_cuts {
  lassign $cut name pin net_name
  set iterm [eco_iterm $name $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [string match "eco2_*" [$old getName]]} {
    utl::error FLW 957 "ECO: $name/$pin has no net of the start layout."
  }
  set net [eco_net $net_name]
  $iterm disconnect
  $iterm connect $net
  lappend touched $old $net
}
puts "ECO: [llength $::metal_cuts] endpoint pins moved to the new nets"

foreach net $::new_nets {
  if {[$net getFirstOutput] eq "NULL"} {
    utl::error FLW 958 "ECO: new net [$net getName] has no driver."
  }
}
foreach inst $spares {
  $inst setDoNotTouch 1
}

# Take the wires off every net whose pins changed
set released 0
set touched_names {}
foreach net $touched {
  if {[lsearch -exact $touched_names [$net getName]] >= 0} {
    continue
  }
  lappend touched_names [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr released
  }
}
puts "ECO: [llength $touched_names] nets touched, $released wires taken off"
set touched_file [open $::env(REPORTS_DIR)/eco_metal_nets.txt w]
puts $touched_file [join [lsort $touched_names] "\n"]
close $touched_file
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_metal.rpt

# Route the touched nets
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_metal_antennas.log

# Every cell stays as it was
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    puts "ECO: cell $name was added"
    incr changed
  } elseif {$before($name) ne [cell_state $inst]} {
    puts "ECO: cell $name changed from $before($name) to [cell_state $inst]"
    incr changed
  }
  unset -nocomplain before($name)
}
foreach name [array names before] {
  puts "ECO: cell $name was removed"
  incr changed
}
if {$changed > 0} {
  utl::error FLW 959 "ECO: $changed cells were added, removed, moved or resized."
}
puts "ECO: no cell added, removed, moved or resized"

# Report on new extraction and write the layout for the fill and final steps
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack after
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
