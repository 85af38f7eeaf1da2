# Functional change on the routed layout of release 1.0

source $::env(SCRIPTS_DIR)/load.tcl

# Read the routed design of release 1.0
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_FROM)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(DMC_TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_slack {when} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO %s, %s corner: setup %.3f ns (total %.2f), hold %.3f ns (total %.2f)" $when $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# Record every cell's master and place, fillers aside
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
puts "ECO: [array size before] cells in the start layout"
remove_fillers
global_route -start_incremental

# Commands of the patch script
set ::eco_cells {}
array set ::eco_taps {}
set ::eco_siblings {}

# The database keeps the brackets of a register's name escaped, as the
# synthesized netlist writes them.
proc eco_escaped {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [eco_escaped $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 931 "ECO: no cell $name in the layout."
  }
  return $inst
}

proc eco_iterm {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 932 "ECO: cell $name has no pin $pin."
  }
  return $iterm
}

proc eco_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 933 "ECO: no master $master_name."
  }
  set inst [odb::dbInst_create $::block $master [eco_escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 934 "ECO: cell $name exists already."
  }
  lappend ::eco_cells $inst
}

proc eco_net {name} {
  if {[odb::dbNet_create $::block $name] eq "NULL"} {
    utl::error FLW 935 "ECO: net $name exists already."
  }
}

proc eco_find_net {name} {
  return [$::block findNet $name]
}

proc eco_pin_net {name pin} {
  set net [[eco_iterm $name $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_[incr ::eco_pin_nets]_net"]
    [eco_iterm $name $pin] connect $net
  }
  return $net
}

# An input port reaches the logic through its input buffer where it has one
proc eco_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 936 "ECO: no port $name."
  }
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match "*__diode_*" $master]} {
      continue
    }
    if {![string match "*__buf_*" $master] && ![string match "*__clkbuf_*" $master]} {
      utl::error FLW 941 "ECO: port $name reaches $master before its input buffer."
    }
    lappend buffers [$iterm getInst]
  }
  if {[llength $buffers] != 1} {
    utl::error FLW 942 "ECO: port $name has [llength $buffers] input buffers."
  }
  return [[[lindex $buffers 0] findITerm X] getNet]
}

# New loads join a net of the start layout through a buffer of their own, so
# that its driver, which stays as it is, carries one load more at most.
proc eco_tap {net} {
  if {[string match "eco*" [$net getName]] || [$net getSigType] ne "SIGNAL"} {
    return $net
  }
  set name [$net getName]
  if {![info exists ::eco_taps($name)]} {
    set tap [odb::dbNet_create $::block "eco1_tap_[array size ::eco_taps]"]
    set buffer [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__buf_2] \
      "eco1_tap_buffer_[array size ::eco_taps]"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tap
    lappend ::eco_cells $buffer
    set ::eco_taps($name) $tap
  }
  return $::eco_taps($name)
}

proc eco_connect {name pin net} {
  if {$net eq "NULL"} {
    utl::error FLW 937 "ECO: no net for $name/$pin."
  }
  set iterm [eco_iterm $name $pin]
  if {[$iterm getIoType] eq "INPUT"} {
    set net [eco_tap $net]
  }
  $iterm connect $net
}

proc eco_reconnect {name pin net} {
  set iterm [eco_iterm $name $pin]
  $iterm disconnect
  $iterm connect [eco_tap $net]
}

proc eco_connect_sibling {name pin choices} {
  lappend ::eco_siblings [list $name $pin $choices]
}

proc eco_remove {name} {
  odb::dbInst_destroy [eco_inst $name]
}

# Find the logic that drives nothing before the patch
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    if {[llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
    return 0
  }
  set name [$master getName]
  foreach pattern {*__df* *__sdf* *__dlx* *__dlr* *__sdlclkp* *__dlclkp* *__conb_* *__tap* *__diode*} {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

set dead_at_start {}
foreach inst [$block getInsts] {
  if {[sweepable $inst] && [drives_nothing $inst]} {
    lappend dead_at_start [$inst getName]
  }
}
puts "ECO: [llength $dead_at_start] cells drove nothing before the patch"

# Apply the patch
source $::env(ECO_PATCH)
puts "ECO: [llength $::eco_cells] cells created by the patch"

# Sweep the logic that the patch left without loads
set swept {}
set sweep_nets {}
while 1 {
  set round {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $dead_at_start} {
      continue
    }
    if {[sweepable $inst] && [drives_nothing $inst]} {
      lappend round $inst
    }
  }
  if {$round eq {}} {
    break
  }
  foreach inst $round {
    lappend swept [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend sweep_nets $net
      }
    }
    odb::dbInst_destroy $inst
  }
}
puts "ECO: [llength $swept] cells swept"
set swept_file [open $::env(REPORTS_DIR)/eco_swept.txt w]
puts $swept_file [join [lsort $swept] "\n"]
close $swept_file
foreach net [lsort -unique $sweep_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Put each new cell at the middle of the placed pins that it joins
proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_cells [lsearch -all -inline -not -exact $::eco_cells NULL]
foreach inst $new_cells {
  set estimate($inst) {}
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_cells {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[info exists estimate($other_inst)]} {
          if {$estimate($other_inst) eq {}} {
            continue
          }
          lassign $estimate($other_inst) x y
        } else {
          lassign [pin_center $other] x y
        }
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
    }
    if {$count > 0} {
      set estimate($inst) [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }
  }
}
foreach inst $new_cells {
  if {$estimate($inst) eq {}} {
    utl::error FLW 938 "ECO: [$inst getName] joins no placed cell."
  }
  lassign $estimate($inst) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Take clock, reset and scan enable from the nearest register of the same net
proc nearest {inst choices} {
  lassign [$inst getLocation] x y
  set best {}
  set best_distance {}
  foreach choice $choices {
    lassign $choice name pin
    set other [$::block findInst [eco_escaped $name]]
    if {$other eq "NULL"} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $choice
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    utl::error FLW 939 "ECO: no register beside [$inst getName]."
  }
  return $best
}

# Give the new flops of each clock gate leaf buffers of their own, in groups
# of at most 12 flops that lie together, each buffer driven from the net
# above the nearest leaf buffer of that gate, as that leaf buffer is. The
# leaves of the start layout keep their loads and slews.
proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $direction && [$iterm getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  utl::error FLW 944 "ECO: [$inst getName] has no signal $direction."
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set clock_groups {}
foreach sibling $::eco_siblings {
  lassign $sibling name pin choices
  set inst [eco_inst $name]
  if {$pin eq "CLK"} {
    set clock_choices([eco_escaped $name]) $choices
    set key [lindex $choices 0 0]
    if {![info exists clock_flops($key)]} {
      lappend clock_groups $key
    }
    lappend clock_flops($key) $inst
  } else {
    lassign [nearest $inst $choices] other other_pin
    [eco_iterm $name $pin] connect [[eco_iterm $other $other_pin] getNet]
  }
}

# A group reaches at most 60 um from its first flop, so that its leaf wire
# stays as short as the start layout's.
set group_reach [expr {60 * $dbu}]
set clock_buffers 0
foreach key $clock_groups {
  # the leaf buffers of this gate
  set leaves {}
  foreach choice $clock_choices([[lindex $clock_flops($key) 0] getName]) {
    set driver [[[eco_iterm {*}$choice] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set leaves [[$driver getInst] getName] [$driver getInst]
    }
  }
  set leaves [dict values $leaves]

  # group the new flops, nearest first, from the lowest corner
  set waiting [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {($ax + $ay) - ($bx + $by)}
  }}} $clock_flops($key)]
  while {[llength $waiting] > 0} {
    set seed [lindex $waiting 0]
    set ranked [lsort -integer -index 0 [lmap flop $waiting {list [distance $seed $flop] $flop}]]
    set group {}
    set waiting {}
    foreach entry $ranked {
      lassign $entry d flop
      if {[llength $group] < 12 && $d <= $group_reach} {
        lappend group $flop
      } else {
        lappend waiting $flop
      }
    }

    # a leaf buffer at the group's centre, of the nearest leaf's master and on
    # that leaf's input net
    set xs 0
    set ys 0
    foreach flop $group {
      lassign [$flop getLocation] x y
      incr xs $x
      incr ys $y
    }
    set x [expr {$xs / [llength $group]}]
    set y [expr {$ys / [llength $group]}]
    set nearest_leaf {}
    set nearest_distance {}
    foreach leaf $leaves {
      lassign [$leaf getLocation] lx ly
      set d [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$nearest_distance eq {} || $d < $nearest_distance} {
        set nearest_leaf $leaf
        set nearest_distance $d
      }
    }
    set buffer [odb::dbInst_create $block [$nearest_leaf getMaster] "eco1_clock_leaf_$clock_buffers"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [signal_iterm $buffer INPUT] connect [[signal_iterm $nearest_leaf INPUT] getNet]
    set net [odb::dbNet_create $block "eco1_clock_net_$clock_buffers"]
    $net setSigType CLOCK
    [signal_iterm $buffer OUTPUT] connect $net
    foreach flop $group {
      [$flop findITerm CLK] connect $net
    }
    lappend ::eco_cells $buffer
    incr clock_buffers
  }
}
puts "ECO: $clock_buffers clock leaf buffers for the new flops"

# Stitch each new flop into the chain ahead of the nearest flop of its clock
# A synchronizer's stages stay next to each other in their chain.
set stitched 0
foreach inst $new_cells {
  set name [$inst getName]
  if {![info exists clock_choices($name)]} {
    continue
  }
  set choices {}
  foreach choice $clock_choices($name) {
    if {![string match "*sync*" [lindex $choice 0]]} {
      lappend choices $choice
    }
  }
  set next [lindex [nearest $inst $choices] 0]
  set scan_in [[eco_iterm $next SCD] getNet]
  set driver [$scan_in getFirstOutput]
  if {$driver ne "NULL" && [string match "*sync*" [[$driver getInst] getName]]} {
    utl::error FLW 940 "ECO: $next follows a synchronizer in its chain."
  }
  [eco_iterm $name SCD] connect $scan_in
  [eco_iterm $name SCE] connect [[eco_iterm $next SCE] getNet]
  set scan_out [eco_iterm $next SCD]
  $scan_out disconnect
  $scan_out connect [eco_pin_net $name Q]
  incr stitched
}
puts "ECO: $stitched new flops stitched into the chains"

# Spare cells, in groups where later fixes would land
source $::env(ECO_SPARES)

# Repair the new nets, with the start cells held as they are, then place new
# and resized cells with every start cell LOCKED where it stands
set held {}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])]} {
    lappend held $inst
  }
}

proc repair_round {when} {
  foreach inst $::held {
    $inst setDoNotTouch 1
  }
  foreach inst $::spare_cells {
    $inst setDoNotTouch 1
  }
  report_slack "$when, before repair"
  repair_design -slew_margin $::env(SLEW_MARGIN)
  repair_timing -setup -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  foreach inst $::held {
    $inst setDoNotTouch 0
    $inst setPlacementStatus LOCKED
  }
  source [file join [file dirname [info script]] .. padding.tcl]
  detailed_placement
  foreach inst $::held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Take the wires off every net whose pins changed or moved
proc release_changed_nets {} {
  set changed_nets {}
  set ::added 0
  set ::moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    if {[info exists ::before($name)]} {
      if {$::before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        set touched 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [string match "eco*" [$net getName]]} {
            set touched 1
          }
        }
        if {!$touched} {
          continue
        }
      } else {
        incr ::moved
      }
    } else {
      incr ::added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      dict set changed_nets [$net getName] $net
    }
  }
  set released 0
  foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  puts "ECO: $::added cells added, $::moved start cells changed, [llength $::swept] removed, [dict size $changed_nets] nets changed, $released wires taken off"
  return [dict size $changed_nets]
}

# First round on placement estimates
estimate_parasitics -placement
repair_round "after the patch"
release_changed_nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_1.rpt

# Second round on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_round "after global routing"
release_changed_nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
estimate_parasitics -global_routing
report_slack "at global routing"

# Route the changed nets again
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
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack after
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
