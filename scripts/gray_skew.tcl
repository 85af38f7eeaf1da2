# Gray pointer delay and skew

set delay_limit 6.0
set skew_limit 1.0
set bus_count 6

# Check the inputs
foreach variable {CHECK_LEFS CHECK_DEF CHECK_CORNER CHECK_LIBS CHECK_SDC CHECK_RCX_RULES CHECK_WIRE_RC CHECK_WORK} {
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
set corner $::env(CHECK_CORNER)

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

# Read the functional constraints, with propagated clocks once routed
set ::clock_tree_built $routed
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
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

# Annotate parasitics
if {$spef ne {}} {
  read_spef $spef
  set parasitics "extracted, read from $spef"
} elseif {$routed} {
  file mkdir $::env(CHECK_WORK)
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
puts "Gray pointers: [file tail $::env(CHECK_DEF)] at $corner, parasitics $parasitics"
puts "Gray pointers: clocks [expr {$routed ? {propagated} : {ideal}}], delay counted from the launching clock pin"

# Find the pointer registers and the first synchronizer stages
set launchers [get_cells -quiet {u_lane0.wr_ptr_gray* u_lane1.wr_ptr_gray* u_lane2.wr_ptr_gray* u_read_path.*rd_ptr_gray*}]
set first_stages [get_pins -quiet {*stage1_q*/D}]
puts "Gray pointers: [llength $launchers] pointer registers, [llength $first_stages] synchronizer first stages"
if {![llength $launchers] || ![llength $first_stages]} {
  puts "FAIL no Gray pointer registers or no synchronizers in the layout"
  exit 1
}

# Measure each bit as set_max_delay -ignore_clock_latency counts it, the
# later of its rising and falling arrival at the synchronizer
set failures 0
set buses {}
foreach launcher $launchers {
  set ends [find_timing_paths -from $launcher -to $first_stages -path_delay max \
    -group_path_count 16 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] != 1} {
    puts "FAIL [get_full_name $launcher] reaches [llength $ends] synchronizer first stages, not one"
    incr failures
    continue
  }
  set endpoint [get_property [lindex $ends 0] endpoint]
  set delay {}
  foreach edge {-rise_to -fall_to} {
    foreach path_end [find_timing_paths -from $launcher $edge $endpoint -path_delay max] {
      set arrival [expr {([$path_end data_arrival_time] - [$path_end source_clk_latency]) * 1e9}]
      if {$delay eq {} || $arrival > $delay} {
        set delay $arrival
      }
    }
  }
  if {$delay eq {}} {
    puts "FAIL no timed path from [get_full_name $launcher] to [get_full_name $endpoint]"
    incr failures
    continue
  }
  set receiver [regsub {\.stage1_q.*$} [get_full_name $endpoint] {}]
  if {[dict exists $buses $receiver]} {
    dict lappend buses $receiver [list [get_full_name $endpoint] [get_full_name $launcher] $delay]
  } else {
    dict set buses $receiver [list [list [get_full_name $endpoint] [get_full_name $launcher] $delay]]
  }
}

# Report each bus
set worst_delay 0.0
set worst_skew 0.0
puts ""
puts [format "%-42s %-28s %-40s %8s" "bus (receiving synchronizer)" "bit" "from" "delay ns"]
foreach receiver [lsort [dict keys $buses]] {
  set bits [dict get $buses $receiver]
  set delays {}
  foreach bit [lsort -index 0 $bits] {
    lassign $bit endpoint launcher delay
    set mark [expr {$delay > $delay_limit ? "  over" : ""}]
    puts [format "%-42s %-28s %-40s %8.3f%s" $receiver [regsub {^.*\.(stage1_q\[[0-9]+\]).*$} $endpoint {\1}] \
      [regsub {\$.*$} $launcher {}] $delay $mark]
    lappend delays $delay
    if {$delay > $delay_limit} {
      incr failures
    }
  }
  set skew [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]
  set worst_delay [expr {max($worst_delay, [tcl::mathfunc::max {*}$delays])}]
  set worst_skew [expr {max($worst_skew, $skew)}]
  puts [format "%-42s %-28s %-40s %8.3f%s" $receiver "skew" "" $skew [expr {$skew > $skew_limit ? "  over" : ""}]]
  if {$skew > $skew_limit} {
    incr failures
  }
  if {[llength $bits] < 2} {
    puts "FAIL bus $receiver has [llength $bits] bit"
    incr failures
  }
}
puts ""
if {[dict size $buses] != $bus_count} {
  puts "FAIL found [dict size $buses] Gray pointer buses, planned $bus_count"
  incr failures
}

puts [format "FIGURE gray_max_delay_ns %.3f" $worst_delay]
puts [format "FIGURE gray_max_skew_ns %.3f" $worst_skew]
puts [format "Gray pointers: worst delay %.3f ns (limit %.1f), worst skew %.3f ns (limit %.1f)" \
  $worst_delay $delay_limit $worst_skew $skew_limit]
if {$failures} {
  puts "GRAY SKEW FAIL ($failures)"
  exit 1
}
puts "GRAY SKEW PASS"
