# Port ends at one corner against the flow's session

# Check the inputs
foreach variable {CHECK_LEFS CHECK_DEF CHECK_SDC CHECK_WIRE_RC CHECK_SLOW_LIBS CHECK_FAST_LIBS CHECK_SESSION CHECK_TABLE} {
  if {![info exists ::env($variable)] || $::env($variable) eq {}} {
    puts "FAIL $variable is not set"
    exit 2
  }
}
set session $::env(CHECK_SESSION)
if {$session ni {flow slow fast}} {
  puts "FAIL session $session is neither flow, slow nor fast"
  exit 2
}
set hook {}
if {$session eq "flow"} {
  if {![info exists ::env(CHECK_HOOK)] || $::env(CHECK_HOOK) eq {}} {
    puts "FAIL CHECK_HOOK is not set, the flow's session needs the hook's proc"
    exit 2
  }
  set hook $::env(CHECK_HOOK)
}
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_DEF) $::env(CHECK_SDC) $::env(CHECK_WIRE_RC) \
    $::env(CHECK_SLOW_LIBS) $::env(CHECK_FAST_LIBS) $hook] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 2
  }
}

# Load the libraries as the flow does, or one corner's alone
if {$session eq "flow"} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env(CHECK_[string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(CHECK_[string toupper $session]_LIBS) {
    read_liberty $lib
  }
}

# Load the layout and estimate its wires from placement
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
source $::env(CHECK_WIRE_RC)
estimate_parasitics -placement

# Read the constraints
# The flow's session reads them through the hook's proc, once for each
# corner, and a one-corner session reads them as sign-off does.
set ::env(DMC_TIMING_SDC) $::env(CHECK_SDC)
proc read_constraints {corner} {
  global session
  if {$session eq "flow"} {
    if {[catch {read_constraints_at $corner} message]} {
      puts "FAIL the hook's proc cannot read the constraints at $corner: $message"
      exit 1
    }
  } else {
    set ::clock_tree_built 1
    if {[catch {read_sdc $::env(DMC_TIMING_SDC)} message]} {
      puts "FAIL cannot read the constraints: $message"
      exit 1
    }
    estimate_parasitics -placement
  }
}
if {$session eq "flow"} {
  if {[catch {source $hook} message]} {
    puts "FAIL cannot source the hook $hook: $message"
    exit 1
  }
  if {[info commands read_constraints_at] eq {}} {
    puts "FAIL the hook $hook defines no read_constraints_at"
    exit 1
  }
}

# Write the slack of every end of a path from an input port or to an output
# port, the worst path to each end
proc write_ends {table check corner} {
  global session
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set scenes {}
  if {$session eq "flow"} {
    set scenes [list -scenes $corner]
  }
  set count 0
  foreach {kind side ports} [list input -from [all_inputs -no_clocks] output -to [all_outputs]] {
    set ends [find_timing_paths $side $ports -path_delay $delay {*}$scenes \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set clocks {}
      foreach side_clock {startpoint_clock endpoint_clock} {
        set clock [get_property $end $side_clock]
        lappend clocks [expr {$clock eq {} ? "none" : [get_name $clock]}]
      }
      puts $table [format "%s\t%s\t%s\t%s\t%.6f" $check $kind [join $clocks >] \
        [get_full_name [get_property $end endpoint]] [get_property $end slack]]
      incr count
    }
  }
  puts "Corner check: $session session, $check at $corner, $count port ends"
  return $count
}

set table [open $::env(CHECK_TABLE).tmp w]
puts $table "check\tkind\tclock\tend\tslack_ns"
set count 0
if {$session in {flow slow}} {
  read_constraints slow
  incr count [write_ends $table setup slow]
}
if {$session in {flow fast}} {
  read_constraints fast
  incr count [write_ends $table hold fast]
}
close $table
if {$count == 0} {
  puts "FAIL no port ends were timed in the $session session"
  exit 1
}
file rename -force $::env(CHECK_TABLE).tmp $::env(CHECK_TABLE)
puts "Corner check: $count port ends into $::env(CHECK_TABLE)"
