# Floorplan and scan check

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Read the layouts after floorplan and placement, the settings and the LEFs
# from the environment, failing on any that is missing
foreach variable {FLOORPLAN_DEF PLACED_DEF FLOW_CONFIG CHECK_LEFS} {
  if {![info exists ::env($variable)] || $::env($variable) eq {}} {
    puts "FAIL $variable is not set"
    exit 2
  }
}
foreach file [concat $::env(FLOORPLAN_DEF) $::env(PLACED_DEF) $::env(FLOW_CONFIG) $::env(CHECK_LEFS)] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 2
  }
}

# Targets
set utilization_min 40.0
set utilization_max 50.0
set routing_layers {met1 met4}
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set column_gap_min 60.0
set tap_row_min 14.0
set chain_count 9
set scan_enable_fanout_max 64
set port_edges {
  host_* north core_clk north rst_core_n north
  phy_* south lane?_* south lane_clk? south
  apb_* west apb_clk west rst_apb_n west
  scan_* east
}

# Check the routing layers in the settings
puts "Settings: $::env(FLOW_CONFIG)"
set settings [dict create]
set channel [open $::env(FLOW_CONFIG)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel
foreach {name expected} [list MIN_ROUTING_LAYER [lindex $routing_layers 0] MAX_ROUTING_LAYER [lindex $routing_layers 1]] {
  if {![dict exists $settings $name]} {
    fail "$name is not set in the settings"
  } elseif {[dict get $settings $name] ne $expected} {
    fail "$name is [dict get $settings $name], planned $expected"
  } else {
    pass "$name is $expected"
  }
}

# Load the placed design
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "Placed design: $::env(PLACED_DEF)"
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# Check utilization of cells and SRAMs over the core at the floorplan, taps left out
puts "Floorplan: $::env(FLOORPLAN_DEF)"
set cell_area 0.0
set macro_area 0.0
set in_components 0
set channel [open $::env(FLOORPLAN_DEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      fail "floorplan cell master $master_name is in no LEF"
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
close $channel
if {$cell_area == 0.0} {
  fail "no cells read from the floorplan"
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set message [format "utilization %.1f%% at the floorplan (cells %.0f um2, SRAMs %.0f um2), planned %.0f to %.0f%%" \
  $utilization $cell_area $macro_area $utilization_min $utilization_max]
if {$utilization < $utilization_min || $utilization > $utilization_max} {
  fail $message
} else {
  pass $message
}

# Check each SRAM's orientation, row and column
set orientation {rb R0 wb MX}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {u_read_path.*u_(rb)([0-9]).*u_macro|u_write_path.*u_(wb)([0-9]).*u_macro} [plain [$inst getName]] \
        -> read_buffer read_lane write_buffer write_lane]} {
    fail "SRAM [$inst getName] belongs to no return or write buffer"
    continue
  }
  set buffer [expr {$read_buffer ne {} ? $read_buffer : $write_buffer}]
  set lane [expr {$read_lane ne {} ? $read_lane : $write_lane}]
  set macro($buffer$lane) $inst
  set actual [$inst getOrient]
  if {$actual ne [dict get $orientation $buffer]} {
    fail "[plain [$inst getName]] is $actual, planned [dict get $orientation $buffer]"
  } else {
    pass "[plain [$inst getName]] is $actual"
  }
}
if {[array size macro] != 6} {
  fail "found [array size macro] of the six SRAMs"
}
foreach lane {0 1 2} {
  if {![info exists macro(rb$lane)] || ![info exists macro(wb$lane)]} {
    continue
  }
  set upper [$macro(rb$lane) getBBox]
  set lower [$macro(wb$lane) getBBox]
  if {[$upper xMin] != [$lower xMin] || [$upper yMin] <= [$lower yMax]} {
    fail "lane $lane: the return buffer is not above its write buffer in one column"
  } else {
    pass [format "lane %d column at x %.2f um, return buffer above write buffer" $lane [um [$upper xMin]]]
  }
  if {$lane > 0 && [info exists macro(rb[expr {$lane - 1}])]} {
    set gap [um [expr {[$upper xMin] - [[$macro(rb[expr {$lane - 1}]) getBBox] xMax]}]]
    if {$gap < $column_gap_min} {
      fail [format "columns %d and %d are %.2f um apart, planned at least %.0f um" [expr {$lane - 1}] $lane $gap $column_gap_min]
    } else {
      pass [format "columns %d and %d are %.2f um apart" [expr {$lane - 1}] $lane $gap]
    }
  }
}

# Check halos, channel blockages and the rows beside the SRAMs
foreach key [lsort [array names macro]] {
  set inst $macro($key)
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] <= 0 || [$halo yMin] <= 0} {
    fail "[plain [$inst getName]] has no halo"
    continue
  }
  set keepout($key) [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  foreach {name gap} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                        south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
    if {$gap > 0 && [um $gap] < $tap_row_min} {
      fail [format "%s leaves %.2f um to the %s core edge, rows under %.0f um get no tap" \
        [plain [$inst getName]] [um $gap] $name $tap_row_min]
    }
  }
}
pass "[array size keepout] SRAMs have halos"
set soft_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_blockages [$blockage getBBox]
  }
}
foreach row {rb wb} {
  foreach lane {0 1} {
    if {![info exists macro($row$lane)] || ![info exists macro($row[expr {$lane + 1}])]} {
      continue
    }
    set x0 [[$macro($row$lane) getBBox] xMax]
    set x1 [[$macro($row[expr {$lane + 1}]) getBBox] xMin]
    set y [expr {([[$macro($row$lane) getBBox] yMin] + [[$macro($row$lane) getBBox] yMax]) / 2}]
    set covered 0
    foreach box $soft_blockages {
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] <= $y && [$box yMax] >= $y} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "no soft blockage in the channel east of $row$lane"
    } else {
      pass "soft blockage in the channel east of $row$lane"
    }
  }
}

# Check that every port is on its planned edge and each lane under its column
set tolerance [[[[ord::get_db] getTech] findLayer met2] getPitch]
set misplaced 0
set lane_ports_outside 0
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set name [plain [$bterm getName]]
  set edge {}
  foreach {pattern planned} $port_edges {
    if {[string match $pattern $name]} {
      set edge $planned
      break
    }
  }
  set box [$bterm getBBox]
  set actual {}
  if {[$box yMax] >= [$die yMax] - $tolerance} {
    set actual north
  } elseif {[$box yMin] <= [$die yMin] + $tolerance} {
    set actual south
  } elseif {[$box xMin] <= [$die xMin] + $tolerance} {
    set actual west
  } elseif {[$box xMax] >= [$die xMax] - $tolerance} {
    set actual east
  }
  if {$edge eq {} || $actual ne $edge} {
    fail "port $name is on edge '$actual', planned '$edge'"
    incr misplaced
  }
  foreach layer [list [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]] {
    set level [$layer getRoutingLevel]
    if {$level < [[[[ord::get_db] getTech] findLayer [lindex $routing_layers 0]] getRoutingLevel]
        || $level > [[[[ord::get_db] getTech] findLayer [lindex $routing_layers 1]] getRoutingLevel]} {
      fail "port $name is on [$layer getName], outside [join $routing_layers ..]"
    }
  }
  if {[regexp {^(?:lane([0-9])_|lane_clk([0-9])$)} $name -> data_lane clock_lane]
      && [info exists macro(wb$data_lane$clock_lane)]} {
    set column [$macro(wb$data_lane$clock_lane) getBBox]
    if {[$box xMin] < [$column xMin] || [$box xMax] > [$column xMax]} {
      fail "port $name lies outside the column of its lane"
      incr lane_ports_outside
    }
  }
}
if {$misplaced == 0} {
  pass "$signal_ports ports on their planned edges"
}
if {$lane_ports_outside == 0} {
  pass "every lane port lies under its column"
}
set clock_x [um [[[$block findBTerm core_clk] getBBox] xCenter]]
set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
if {abs($clock_x - $middle) > [um [expr {4 * $tolerance}]]} {
  fail [format "core_clk at x %.2f um, planned at the middle %.2f um" $clock_x $middle]
} else {
  pass [format "core_clk at x %.2f um, middle of the north edge" $clock_x]
}

# Check that no cell lies in a keep-out
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach key [array names keepout] {
    lassign $keepout($key) x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {$intruders < 10} {
        fail "cell [plain [$inst getName]] lies in the keep-out of $key"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no cell in an SRAM keep-out"
} else {
  fail "$intruders cells in SRAM keep-outs"
}

# Follow each chain from scan_in through the flops to scan_out
# Return the next scan flop or scan output that a net reaches, through buffers
# and inverters
proc next_stage {net} {
  set nets [list $net]
  while {$nets ne {}} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [plain [$bterm getName]]]} {
          return [list port [plain [$bterm getName]]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          return [list flop $cell]
        }
        set inputs 0
        set outputs {}
        foreach other [$cell getITerms] {
          incr inputs [$other isInputSignal]
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend outputs [$other getNet]
          }
        }
        if {$inputs == 1 && [llength $outputs] == 1} {
          lappend next [lindex $outputs 0]
        }
      }
    }
    set nets $next
  }
  return {}
}

# Return the clock port behind a clock pin, passing clock muxes on their functional input
proc clock_port {iterm} {
  global clock_port_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {![info exists clock_port_of_net($net)]} {
    set clock_port_of_net($net) [trace_clock_net $net]
  }
  return $clock_port_of_net($net)
}

proc trace_clock_net {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [plain [$bterm getName]]
    }
    set cell {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set cell [$candidate getInst]
      }
    }
    if {$cell eq {}} {
      return {}
    }
    set master [$cell getMaster]
    if {[$master findMTerm A0] ne "NULL" && [$master findMTerm A1] ne "NULL"} {
      foreach pin {A0 A1} {
        set port [clock_port [$cell findITerm $pin]]
        if {$port ne "scan_clk"} {
          return $port
        }
      }
      return {}
    }
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

set chain_clocks {core_clk core_clk core_clk core_clk core_clk lane_clk0 lane_clk1 lane_clk2 apb_clk}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set chains 0
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm NULL
  foreach candidate [$block getBTerms] {
    if {[plain [$candidate getName]] eq "scan_in\[$chain\]"} {
      set bterm $candidate
    }
  }
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set foreign 0
  set end {}
  while {1} {
    set step [next_stage $net]
    if {$step eq {}} {
      break
    }
    lassign $step kind object
    if {$kind eq "port"} {
      set end $object
      break
    } else {
      incr length
      if {$length > $scan_flops} {
        break
      }
      set clock [clock_port [$object findITerm CLK]]
      if {$clock ne [lindex $chain_clocks $chain]} {
        incr foreign
      }
      set output [$object findITerm Q]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        set output [$object findITerm Q_N]
      }
      set net [$output getNet]
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] ends after $length flops at '$end'"
  } elseif {$foreign > 0} {
    fail "chain $chain has $foreign of $length flops clocked from outside [lindex $chain_clocks $chain]"
  } else {
    pass "chain $chain: $length flops on [lindex $chain_clocks $chain] from scan_in\[$chain\] to $end"
    incr chains
    incr chained $length
  }
}
if {$chains != $chain_count} {
  fail "$chains of $chain_count chains are whole"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
} else {
  pass "all $scan_flops scan flops are on the $chain_count chains"
}

# Check that scan_en reaches every scan flop through a buffer tree
set nets [list [[$block findBTerm scan_en] getNet]]
set enabled 0
set widest 0
set depth 0
while {$nets ne {}} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        if {[[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
          incr enabled
        }
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $next
  incr depth
}
set message "scan_en reaches $enabled of $scan_flops scan enables in $depth levels, widest net $widest loads, planned at most $scan_enable_fanout_max"
if {$enabled != $scan_flops || $widest > $scan_enable_fanout_max} {
  fail $message
} else {
  pass $message
}

if {$failures > 0} {
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: passed"
exit 0
