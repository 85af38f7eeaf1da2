# Worst path of each class

# Check the inputs
foreach variable {WORST_LEFS WORST_LAYOUT WORST_CORNER WORST_MODE WORST_LIBS WORST_SDC WORST_SPEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq {}} {
    puts "FAIL $variable is not set"
    exit 2
  }
}
foreach file [concat $::env(WORST_LEFS) $::env(WORST_LAYOUT) $::env(WORST_LIBS) $::env(WORST_SDC) \
    [lsearch -all -inline -not -exact $::env(WORST_SPEF) placement]] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 2
  }
}
set corner $::env(WORST_CORNER)
set mode $::env(WORST_MODE)
set corner_checks {ss_100C_1v60 max ff_n40C_1v95 min}
if {![dict exists $corner_checks $corner]} {
  puts "FAIL corner $corner is neither the setup corner nor the hold corner ([dict keys $corner_checks])"
  exit 2
}
set path_delay [dict get $corner_checks $corner]
if {$mode ni {func shift}} {
  puts "FAIL mode $mode is neither func nor shift"
  exit 2
}

# Load the layout
# The flow's own database is written by a newer schema than openroad reads,
# so a DEF is read with the LEFs. An .odb that openroad wrote holds its LEFs.
if {[file extension $::env(WORST_LAYOUT)] eq ".odb"} {
  read_db $::env(WORST_LAYOUT)
} else {
  foreach lef $::env(WORST_LEFS) {
    read_lef $lef
  }
  read_def $::env(WORST_LAYOUT)
}
foreach lib $::env(WORST_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]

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


# Annotate the sign-off parasitics and check that they cover the design
# A layout before routing has no SPEF: WORST_SPEF=placement estimates the
# wires from placement with the platform's layer values in WORST_RC.
set net_count [llength [$block getNets]]
if {$::env(WORST_SPEF) eq "placement"} {
  if {![info exists ::env(WORST_RC)] || ![file readable $::env(WORST_RC)]} {
    puts "FAIL WORST_RC names no readable script of layer values"
    exit 2
  }
  source $::env(WORST_RC)
  estimate_parasitics -placement
  set unannotated 0
} else {
  read_spef $::env(WORST_SPEF)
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
}

# Read the mode's constraints with propagated clocks
# The parasitics go in first, because the port budgets take their reference
# pin from the clock arrivals at the time the constraints are read.
set ::clock_tree_built 1
foreach sdc $::env(WORST_SDC) {
  read_sdc $sdc
}

set check_name [expr {$path_delay eq "max" ? "setup" : "hold"}]
puts "worst paths: [file tail $::env(WORST_LAYOUT)], mode $mode, corner $corner ($check_name),\
  parasitics [file tail $::env(WORST_SPEF)], $unannotated of $net_count drivers unannotated"
puts "worst paths: clocks [lmap clock [all_clocks] {get_name $clock}]"

# Note the SRAMs, which have classes of their own
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict set macros [$inst getName] 1
  }
}
puts "worst paths: [dict size $macros] macros"

# Register pins other than the SRAMs', by kind (clock, data, async, or one
# data pin such as D or SCD), name pattern and clock
# Clocks are name patterns, and a pattern that names no clock finds no pins.
proc registers {kind pattern {clocks {}} {exclude {}}} {
  set options {}
  if {$clocks ne {}} {
    set clock_list [get_clocks -quiet $clocks]
    if {![llength $clock_list]} {
      return {}
    }
    lappend options -clock $clock_list
  }
  switch $kind {
    clock {lappend options -clock_pins}
    async {lappend options -async_pins}
    default {lappend options -data_pins}
  }
  set found {}
  foreach pin [all_registers {*}$options] {
    if {[dict exists $::macros [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    set name [get_full_name $pin]
    if {$kind ni {clock async data} && ![string match */$kind $name]} {
      continue
    }
    if {[string match $pattern $name] && ($exclude eq {} || ![string match $exclude $name])} {
      lappend found $pin
    }
  }
  return $found
}

# Report the worst path of one class
# A class that is timed for setup only, because the constraints take its
# hold check off, is reported at its max-delay bound in the hold run.
set failures 0
set summary {}
proc report_class {title checks args} {
  global path_delay mode corner
  set delay $path_delay
  set note {}
  if {$delay eq "min" && $checks eq "setup"} {
    set delay max
    set note ", no hold check in the constraints, so the max bound at this corner"
  }
  puts ""
  puts "=== $title ($mode, $corner, path_delay $delay$note)"
  set counts {}
  foreach {option value} $args {
    if {![llength $value]} {
      puts "FAIL class \"$title\": $option matches nothing"
      incr ::failures
      return
    }
    lappend counts "$option [llength $value]"
  }
  puts "worst paths: [join $counts {, }] pins or ports"
  set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1]
  if {![llength $ends]} {
    puts "FAIL class \"$title\": no timed path"
    incr ::failures
    return
  }
  # Take the worst over the path groups, one path each
  set end [lindex $ends 0]
  foreach other $ends {
    if {[get_property $other slack] < [get_property $end slack]} {
      set end $other
    }
  }
  lappend ::summary [list $title $delay [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  puts "worst paths: [llength $ends] path groups, worst first"
  report_checks {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
}

# Core and SRAMs
set core_clock [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]
report_class "Register to register on $core_clock" both \
  -from [registers clock * $core_clock] -to [registers D * $core_clock]
report_class "Queue to scheduler through the pick" both \
  -from [registers clock u_req_queue.* $core_clock] -to [registers D u_scheduler.* $core_clock]
report_class "SRAM read, from the SRAM clock pins" both \
  -from [get_pins -quiet *u_macro*/clk*]
report_class "SRAM write, into the write port" both \
  -to [get_pins -quiet {*u_macro*/din0* *u_macro*/addr0* *u_macro*/csb0 *u_macro*/web0 *u_macro*/wmask0*}]
report_class "SRAM read address, into the read port" both \
  -to [get_pins -quiet {*u_macro*/addr1* *u_macro*/csb1}]

# Ports
# In shift mode the functional ports have a max-delay bound and no hold check.
set port_checks [expr {$mode eq "func" ? "both" : "setup"}]
report_class "Host inputs" $port_checks -from [get_ports -quiet -filter "direction == input" host_*]
report_class "Host outputs" $port_checks -to [get_ports -quiet -filter "direction == output" host_*]
report_class "PHY outputs" $port_checks -to [get_ports -quiet -filter "direction == output" phy_*]
report_class "Lane inputs" $port_checks -from [get_ports -quiet -regexp {lane[0-9]+_.*}]
report_class "APB inputs" $port_checks -from [get_ports -quiet -filter "direction == input" apb_p*]
report_class "APB outputs" $port_checks -to [get_ports -quiet -filter "direction == output" apb_*]
report_class "Reset ports to the clear pins" setup \
  -from [get_ports -quiet rst_*_n] -to [registers async *]

# Scan shift
if {$mode eq "shift"} {
  report_class "Scan chain, register to register" both \
    -from [registers clock * scan_clk] -to [registers SCD * scan_clk]
  report_class "Scan inputs" both -from [get_ports -quiet scan_in*]
  report_class "Scan outputs" both -to [get_ports -quiet scan_out*]
}

# Counter events, which the host's take reaches within one cycle
if {$mode eq "func"} {
  report_class "Counter events" both -to [registers D *count_event_q* core_clk]
}

# Crossings
if {$mode eq "func"} {
  report_class "Gray pointers, lane to core" setup \
    -from [registers clock * lane_clk*] -to [registers D *_ptr_sync.stage1_q* core_clk]
  report_class "Gray pointers, core to lane" setup \
    -from [registers clock * core_clk] -to [registers D *_ptr_sync.stage1_q* lane_clk*]
  report_class "Elastic buffer words, lane to core" setup \
    -from [registers clock *ebuf_data* lane_clk*] -to [registers D * core_clk *stage1_q*]
  report_class "Handshake and interrupt status, APB to core" setup \
    -from [registers clock * apb_clk] -to [registers D *stage1_q* core_clk]
  report_class "Handshake and interrupt status, core to APB" setup \
    -from [registers clock * core_clk] -to [registers D *stage1_q* apb_clk]
  report_class "Held data, APB to core" setup \
    -from [registers clock * apb_clk] -to [registers D * core_clk *stage1_q*]
  report_class "Held data, core to APB" setup \
    -from [registers clock * core_clk] -to [registers D * apb_clk *stage1_q*]
  report_class "Reset release to the core and APB clears" both \
    -from [registers clock *] -to [concat [registers async * core_clk] [registers async * apb_clk]]
  report_class "Lane clears from the core" setup \
    -from [registers clock * core_clk] -to [registers async * lane_clk*]
}

# Worst slack of each host, PHY and lane port bus, when asked for
if {[info exists ::env(WORST_PORT_BUSES)] && $::env(WORST_PORT_BUSES)} {
  set buses {}
  foreach port [get_ports -quiet -regexp {(host|phy|lane[0-9]+)_.*}] {
    regsub {\[[0-9]+\]$} [get_full_name $port] {} bus
    dict lappend buses $bus $port
  }
  puts ""
  puts "=== Port buses ($mode, $corner, path_delay $path_delay)"
  foreach bus [lsort [dict keys $buses]] {
    set ports [dict get $buses $bus]
    set direction [get_property [lindex $ports 0] direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $side $ports -path_delay $path_delay -group_path_count 1]
    if {![llength $ends]} {
      puts [format "port bus %-22s %-6s %9s" $bus $direction "untimed"]
      continue
    }
    set end [lindex $ends 0]
    foreach other $ends {
      if {[get_property $other slack] < [get_property $end slack]} {
        set end $other
      }
    }
    puts [format "port bus %-22s %-6s %9.3f  %s -> %s" $bus $direction [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# Summarize
puts ""
puts [format "%-48s %-4s %9s  %s" class delay "slack ns" "startpoint -> endpoint"]
foreach line $summary {
  lassign $line title delay slack from to
  puts [format "%-48s %-4s %9.3f  %s -> %s" $title $delay $slack $from $to]
}
puts ""
if {$failures} {
  puts "WORST PATHS FAIL ($failures) in mode $mode at $corner"
  exit 1
}
puts "WORST PATHS DONE in mode $mode at $corner, [llength $summary] classes"
