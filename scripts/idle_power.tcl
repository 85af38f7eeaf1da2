# Idle against full-load power

set ratio_limit_pct 15.0
set window_tolerance_ns 1.0
if {[info exists ::env(CHECK_WINDOW_TOLERANCE_PS)]} {
  set window_tolerance_ns [expr {$::env(CHECK_WINDOW_TOLERANCE_PS) / 1000.0}]
}

# Check the inputs
foreach variable {CHECK_CORNER CHECK_LIBS CHECK_SDC CHECK_SCOPE CHECK_IDLE_ACTIVITY CHECK_IDLE_WINDOW CHECK_LOAD_ACTIVITY CHECK_LOAD_WINDOW} {
  if {![info exists ::env($variable)] || $::env($variable) eq {}} {
    puts "FAIL $variable is not set"
    exit 2
  }
}
foreach variable {CHECK_NETLIST CHECK_SPEF CHECK_DEF CHECK_LEFS CHECK_WIRE_RC CHECK_RCX_RULES CHECK_WORK} {
  if {![info exists ::env($variable)]} {
    set ::env($variable) {}
  }
}
if {$::env(CHECK_SPEF) ne {}} {
  set design_files [concat $::env(CHECK_NETLIST) $::env(CHECK_SPEF)]
  if {[llength $design_files] != 2} {
    puts "FAIL CHECK_NETLIST must name the netlist that CHECK_SPEF was extracted from"
    exit 2
  }
} else {
  set design_files [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_WIRE_RC) $::env(CHECK_RCX_RULES)]
  foreach variable {CHECK_DEF CHECK_LEFS CHECK_WIRE_RC CHECK_RCX_RULES CHECK_WORK} {
    if {$::env($variable) eq {}} {
      puts "FAIL without CHECK_SPEF, $variable must be set to extract or estimate parasitics from the layout"
      exit 2
    }
  }
}
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_SDC) $::env(CHECK_IDLE_ACTIVITY) $::env(CHECK_LOAD_ACTIVITY) $design_files] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 2
  }
}
set windows [dict create idle [list $::env(CHECK_IDLE_ACTIVITY) $::env(CHECK_IDLE_WINDOW)] \
  load [list $::env(CHECK_LOAD_ACTIVITY) $::env(CHECK_LOAD_WINDOW)]]
dict for {window setting} $windows {
  lassign $setting file bounds
  if {[llength $bounds] != 2 || ![string is double -strict [lindex $bounds 0]]
      || ![string is double -strict [lindex $bounds 1]] || [lindex $bounds 1] <= [lindex $bounds 0]} {
    puts "FAIL the $window window must be a start and a later end in ns, not '$bounds'"
    exit 2
  }
}

# Count the outputs that drive no net, such as those of spare cells, which
# have no wires to annotate
proc open_outputs {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}


# Check that the parasitics cover the design, since a name that does not
# match leaves its net without wires and makes it look fast
proc check_annotation {net_count} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "FAIL cannot read the parasitic annotation: $annotation"
    exit 1
  }
  set unannotated [expr {max(0, $unannotated - [open_outputs])}]
  if {$unannotated > 0.01 * $net_count} {
    puts "FAIL $unannotated of $net_count nets have no parasitics"
    exit 1
  }
  return $unannotated
}

# Load the design
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {$::env(CHECK_SPEF) ne {}} {
  read_verilog $::env(CHECK_NETLIST)
  link_design dmc
  set ::clock_tree_built 1
  foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted, read from $::env(CHECK_SPEF), [check_annotation [llength [get_nets *]]] drivers unannotated"
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]

  # A routed layout has wires on its signal nets.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set ::clock_tree_built $routed
  foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
  }
  if {$routed} {
    file mkdir $::env(CHECK_WORK)
    set extracted [file join $::env(CHECK_WORK) dmc_$::env(CHECK_CORNER).spef]
    extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
    write_spef $extracted
    read_spef $extracted
    set parasitics "extracted with [file tail $::env(CHECK_RCX_RULES)] into $extracted"
    append parasitics ", [check_annotation [llength [$block getNets]]] drivers unannotated"
  } else {
    source $::env(CHECK_WIRE_RC)
    estimate_parasitics -placement
    set parasitics "estimated from the placement of $::env(CHECK_DEF)"
  }
}
puts "Power: corner $::env(CHECK_CORNER), parasitics $parasitics"

# Annotate the driver of every net in the activity file's scope. The
# simulator writes net activity only, so each net's toggles and time at 1 go
# onto the pin that drives it, and the loads take them from there.
proc annotate {file bounds} {
  set scope [split $::env(CHECK_SCOPE) /]
  set channel [open $file]
  set stack {}
  set duration {}
  set timescale {}
  set annotated 0
  set missing 0
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq {} || [regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VENDOR|VERSION|DATE|DIVIDER)\M} $line]} {
      continue
    }
    if {[regexp {^\(TIMESCALE\s+([0-9.]+)\s*(s|ms|us|ns|ps|fs)\)$} $line -> value unit]} {
      set timescale [expr {$value * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
    } elseif {[regexp {^\(DURATION\s+([0-9.eE+]+)\)$} $line -> duration]} {
      continue
    } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
      lappend stack [string map {\\ {}} $name]
    } elseif {[regexp {^\((NET|PORT)$} $line]} {
      lappend stack "."
    } elseif {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\((\S+)((?:\s+\((?:T0|T1|TX|TZ|TC|IG|TB)\s+[0-9]+\))+)\)$} $line -> name counts]} {
      if {[lrange $stack 0 end-1] ne $scope} {
        continue
      }
      set values [dict create T0 0 T1 0 TC 0]
      foreach {- key count} [regexp -all -inline {\((\w+)\s+([0-9]+)\)} $counts] {
        dict set values $key $count
      }
      if {$duration eq {} || $timescale eq {}} {
        puts "FAIL $file: net activity ahead of TIMESCALE and DURATION"
        exit 1
      }
      set known [expr {[dict get $values T0] + [dict get $values T1]}]
      set duty [expr {$known > 0 ? double([dict get $values T1]) / $known : 0.0}]
      set density [expr {[dict get $values TC] / ($duration * $timescale)}]
      set net_name [string map {\\ {}} $name]
      set driver [driver_pin $net_name]
      if {$driver eq {}} {
        if {$missing < 5} {
          puts "Power: $net_name of [file tail $file] is not a driven net of the design"
        }
        incr missing
        continue
      }
      sta::set_power_pin_activity $driver $density $duty
      incr annotated
    } else {
      puts "FAIL $file:$line_number: cannot read '$line'"
      exit 1
    }
  }
  close $channel
  if {$duration eq {} || $timescale eq {}} {
    puts "FAIL $file has no TIMESCALE or DURATION"
    exit 1
  }

  # The activity must cover exactly the window
  set covered_ns [expr {$duration * $timescale * 1e9}]
  set window_ns [expr {[lindex $bounds 1] - [lindex $bounds 0]}]
  if {abs($covered_ns - $window_ns) > $::window_tolerance_ns} {
    puts [format "FAIL %s covers %.1f ns, but the window from %s to %s ns is %.1f ns" \
      $file $covered_ns {*}$bounds $window_ns]
    exit 1
  }
  return [list $annotated $missing $covered_ns]
}

proc driver_pin {net_name} {
  set net [get_nets -quiet $net_name]
  if {$net eq {}} {
    return {}
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1} {
    return [lindex $drivers 0]
  }
  set port [get_ports -quiet $net_name]
  if {$port ne {} && [get_property $port direction] eq "input"} {
    return [sta::get_port_pin $port]
  }
  return {}
}

# Count the nets that carry activity
set driven_nets 0
foreach net [get_nets *] {
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == output"]] == 1
      || [get_ports -quiet [get_full_name $net]] ne {}} {
    incr driven_nets
  }
}

# Group the standard cells by the unit that their names begin with, to show
# where the idle power goes
set cells {}
set unit_of_name [dict create]
foreach cell [get_cells *] {
  if {[string match sky130_sram* [get_property $cell ref_name]]} {
    continue
  }
  lappend cells $cell
  set name [get_full_name $cell]
  if {[string first . $name] > 0} {
    dict incr unit_of_name [lindex [split $name .] 0]
  }
}
dict for {unit count} $unit_of_name {
  if {$count < 8} {
    dict unset unit_of_name $unit
  }
}
set unit_power [dict create]

# Find the power of each window, standard cells apart from macros and pads
set failures 0
set power [dict create]
dict for {window setting} $windows {
  lassign $setting file bounds
  lassign [annotate $file $bounds] annotated missing covered_ns
  set coverage [expr {100.0 * $annotated / max(1, $driven_nets)}]
  puts [format "Power: %s window %s to %s ns from %s, %d nets annotated (%.1f%% of %d), %d names not in the design" \
    $window {*}$bounds [file tail $file] $annotated $coverage $driven_nets $missing]
  if {$coverage < 95.0} {
    puts "FAIL the $window activity annotates only [format %.1f $coverage]% of the nets"
    incr failures
  }
  set groups [sta::design_power [sta::cmd_scene]]
  foreach cell $cells {
    set unit [lindex [split [get_full_name $cell] .] 0]
    if {![dict exists $unit_of_name $unit]} {
      set unit "(cells named by the tools)"
    }
    set cell_power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    if {[dict exists $unit_power "$window $unit"]} {
      set cell_power [expr {$cell_power + [dict get $unit_power "$window $unit"]}]
    }
    dict set unit_power "$window $unit" $cell_power
  }
  set total [lindex $groups 3]
  set macro [lindex $groups 19]
  set pad [lindex $groups 23]
  dict set power $window [list [lindex $groups 7] [lindex $groups 11] [lindex $groups 15] \
    [expr {$total - $macro - $pad}] $macro]
}

# Report and judge
puts ""
puts [format "%-6s %12s %12s %12s %14s %10s" window "sequential" "combinational" "clock" "standard cells" "macros"]
dict for {window values} $power {
  puts [format "%-6s %12.3f %12.3f %12.3f %14.3f %10.3f" $window {*}[lmap value $values {expr {$value * 1e3}}]]
}
puts "(mW at $::env(CHECK_CORNER))"
puts ""
puts [format "%-24s %10s %10s" unit "idle mW" "load mW"]
foreach unit [lsort [concat [dict keys $unit_of_name] [list "(cells named by the tools)"]]] {
  if {[dict exists $unit_power "idle $unit"]} {
    puts [format "%-24s %10.3f %10.3f" $unit [expr {[dict get $unit_power "idle $unit"] * 1e3}] \
      [expr {[dict get $unit_power "load $unit"] * 1e3}]]
  }
}
puts ""
set idle_mw [expr {[lindex [dict get $power idle] 3] * 1e3}]
set load_mw [expr {[lindex [dict get $power load] 3] * 1e3}]
if {$load_mw <= 0.0} {
  puts "FAIL the full-load window shows no standard-cell power"
  exit 1
}
set ratio_pct [expr {100.0 * $idle_mw / $load_mw}]
puts [format "FIGURE idle_power_mw %.3f" $idle_mw]
puts [format "FIGURE load_power_mw %.3f" $load_mw]
puts [format "FIGURE idle_power_pct %.2f" $ratio_pct]
puts [format "Power: idle %.3f mW is %.2f%% of full load %.3f mW (limit %.0f%%)" $idle_mw $ratio_pct $load_mw $ratio_limit_pct]
if {$ratio_pct > $ratio_limit_pct} {
  puts "FAIL idle power is over $ratio_limit_pct% of full load"
  incr failures
}
if {$failures} {
  puts "IDLE POWER FAIL ($failures)"
  exit 1
}
puts "IDLE POWER PASS"
