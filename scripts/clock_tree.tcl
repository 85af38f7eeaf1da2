# Clock tree insertion delay, skew and slew

# Limits of insertion delay and skew in ns; other clocks are reported only
set limits {
  core_clk  {3.5 0.6}
  lane_clk0 {3.0 0.5}
  lane_clk1 {3.0 0.5}
  lane_clk2 {3.0 0.5}
}

# Check the inputs
foreach variable {CHECK_LEFS CHECK_DEF CHECK_MODE CHECK_CORNER CHECK_LIBS CHECK_SDC CHECK_RCX_RULES CHECK_WIRE_RC CHECK_WORK} {
  if {![info exists ::env($variable)] || $::env($variable) eq {}} {
    puts "FAIL $variable is not set"
    exit 2
  }
}
set spef {}
if {[info exists ::env(CHECK_SPEF)]} {
  set spef $::env(CHECK_SPEF)
}
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_DEF) $::env(CHECK_LIBS) $::env(CHECK_SDC) $spef] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 2
  }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
file mkdir $::env(CHECK_WORK)

# Load the layout
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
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

# Note every clock-path slew limit while the constraints are read
set clock_slew_limits {}
rename set_max_transition set_max_transition_of_sdc
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set operands [lsearch -all -inline -not -glob $args -*]
    lappend ::clock_slew_limits [lindex $operands 0] [lindex $operands 1]
  }
  uplevel 1 [list set_max_transition_of_sdc {*}$args]
}
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
rename set_max_transition {}
rename set_max_transition_of_sdc set_max_transition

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

# Annotate parasitics
if {$spef ne {}} {
  read_spef $spef
  set parasitics "extracted, read from $spef"
} elseif {$routed} {
  set extracted [file join $::env(CHECK_WORK) dmc_$corner.spef]
  extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
  write_spef $extracted
  read_spef $extracted
  set parasitics "extracted with [file tail $::env(CHECK_RCX_RULES)] into $extracted"
} else {
  source $::env(CHECK_WIRE_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement, since the layout has no routing"
}
if {$spef ne {} || $routed} {
  append parasitics ", [check_annotation [llength [$block getNets]]] drivers unannotated"
}
puts "Clock tree: [file tail $::env(CHECK_DEF)], mode $mode, corner $corner, parasitics $parasitics"

# Resolve the clock-path slew limit of each clock, the tightest winning
set slew_limit [dict create]
foreach {value objects} $clock_slew_limits {
  set clock_names {}
  foreach object $objects {
    if {[sta::is_object $object] && [sta::object_type $object] eq "Clock"} {
      lappend clock_names [get_name $object]
    }
  }
  if {![llength $clock_names]} {
    set clock_names [lmap clock [all_clocks] {get_name $clock}]
  }
  foreach name $clock_names {
    if {![dict exists $slew_limit $name] || $value < [dict get $slew_limit $name]} {
      dict set slew_limit $name $value
    }
  }
}
if {[dict size $slew_limit]} {
  puts "Clock tree: clock-path slew limits from the constraints: $slew_limit"
} else {
  puts "Clock tree: the constraints set no clock-path slew limit, so slews are reported only"
}

proc has_clock {pin clock} {
  foreach arriving [get_property $pin clocks] {
    if {[get_name $arriving] eq $clock} {
      return 1
    }
  }
  return 0
}

proc worst_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set failures 0
set report_file [file join $::env(CHECK_WORK) clock_${mode}_$corner.tsv]
set report [open $report_file w]
puts $report "clock\tpin\tkind\tlatency_late_ns\tlatency_early_ns\tslew_ns"
puts ""
puts [format "%-10s %6s %6s %9s %9s %8s %8s  %s" clock sinks pins "insertion" "earliest" skew slew limits]

foreach clock [all_clocks] {
  set name [get_name $clock]

  # Walk the tree from the port through buffers, gates and muxes to the
  # register and SRAM clock pins
  set tree_pins {}
  set sinks {}
  set front [get_property $clock sources]
  array unset seen
  array unset is_sink
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      if {[get_property $driver is_port]} {
        set bterm [$block findBTerm [get_full_name $driver]]
        set net [get_nets -quiet [[$bterm getNet] getName]]
      } else {
        set net [get_nets -quiet -of_objects $driver]
      }
      if {$net eq {}} {
        puts "FAIL clock $name: [get_full_name $driver] drives no net"
        incr failures
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_name [get_full_name $load]
        if {[info exists seen($load_name)] || [get_property $load is_port]} {
          continue
        }
        set seen($load_name) 1
        lappend tree_pins $load
        set outputs {}
        foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
          if {[has_clock $output $name]} {
            lappend outputs $output
          }
        }
        if {[llength $outputs]} {
          foreach output $outputs {
            if {![info exists seen([get_full_name $output])]} {
              set seen([get_full_name $output]) 1
              lappend tree_pins $output
              lappend next $output
            }
          }
        } elseif {[get_property $load is_register_clock]} {
          lappend sinks $load
          set is_sink($load_name) 1
        }
      }
    }
    set front $next
  }
  if {![llength $sinks]} {
    puts "FAIL clock $name reaches no register clock pin"
    incr failures
    continue
  }

  # Take insertion delay as the latest late arrival, and skew as the spread of
  # the late arrivals over the sinks. The tree's skew is one reading of every
  # sink. Early against late arrival, with no credit for the common path, would
  # add a tenth of the whole insertion delay as on-chip variation, which the
  # sign-off timing already counts path by path with that credit. That spread is
  # printed as well, but not judged.
  set latest {}
  set earliest_late {}
  set earliest {}
  foreach sink $sinks {
    set late [get_property $sink arrival_max_rise]
    set early [get_property $sink arrival_min_rise]
    if {$latest eq {} || $late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $sink]]
    }
    if {$earliest_late eq {} || $late < [lindex $earliest_late 0]} {
      set earliest_late [list $late [get_full_name $sink]]
    }
    if {$earliest eq {} || $early < [lindex $earliest 0]} {
      set earliest [list $early [get_full_name $sink]]
    }
    puts $report [format "%s\t%s\tsink\t%.4f\t%.4f\t%.4f" $name [get_full_name $sink] $late $early [worst_slew $sink]]
  }
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest_late 0]}]
  set variation_spread [expr {$insertion - [lindex $earliest 0]}]

  # Read the slew at every pin of the tree
  set slowest {0.0 {}}
  set over 0
  foreach pin $tree_pins {
    set slew [worst_slew $pin]
    if {$slew > [lindex $slowest 0]} {
      set slowest [list $slew [get_full_name $pin]]
    }
    if {[dict exists $slew_limit $name] && $slew > [dict get $slew_limit $name]} {
      if {$over < 10} {
        puts [format "FAIL clock %s: slew %.3f ns at %s, limit %.3f" $name $slew [get_full_name $pin] [dict get $slew_limit $name]]
      }
      incr over
    }
    if {![info exists is_sink([get_full_name $pin])]} {
      puts $report [format "%s\t%s\ttree\t\t\t%.4f" $name [get_full_name $pin] $slew]
    }
  }
  if {$over > 10} {
    puts "FAIL clock $name: [expr {$over - 10}] more pins over the slew limit, all in the pin report"
  }
  incr failures $over

  # Judge against the limits
  set marks {}
  if {[dict exists $limits $name]} {
    lassign [dict get $limits $name] insertion_limit skew_limit
    lappend marks [format "%.1f/%.1f" $insertion_limit $skew_limit]
    if {$insertion > $insertion_limit} {
      puts [format "FAIL clock %s: insertion delay %.3f ns at %s, limit %.1f" $name $insertion [lindex $latest 1] $insertion_limit]
      lappend marks "insertion over"
      incr failures
    }
    if {$skew > $skew_limit} {
      puts [format "FAIL clock %s: skew %.3f ns from %s to %s, limit %.1f" $name $skew [lindex $earliest_late 1] [lindex $latest 1] $skew_limit]
      lappend marks "skew over"
      incr failures
    }
  } else {
    lappend marks "reported"
  }
  if {[dict exists $slew_limit $name]} {
    lappend marks [format "slew %.3f" [dict get $slew_limit $name]]
    if {$over} {
      lappend marks "slew over at $over pins"
    }
  }
  puts [format "%-10s %6d %6d %9.3f %9.3f %8.3f %8.3f  %s" $name [llength $sinks] [llength $tree_pins] \
    $insertion [lindex $earliest_late 0] $skew [lindex $slowest 0] [join $marks {, }]]
  puts "           latest at [lindex $latest 1], slowest slew at [lindex $slowest 1]"
  puts [format "FIGURE clock_insertion_%s_%s_ns %.3f" $name $corner $insertion]
  puts [format "FIGURE clock_skew_%s_%s_ns %.3f" $name $corner $skew]
  puts [format "FIGURE clock_variation_spread_%s_%s_ns %.3f" $name $corner $variation_spread]
  puts [format "FIGURE clock_slew_%s_%s_ns %.3f" $name $corner [lindex $slowest 0]]
}
close $report
puts "Clock tree: latency and slew of every pin in $report_file"

puts ""
if {$failures} {
  puts "CLOCK TREE FAIL ($failures) in mode $mode at $corner"
  exit 1
}
puts "CLOCK TREE PASS in mode $mode at $corner"
