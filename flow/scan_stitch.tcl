# Scan chain stitching

# Follow a clock pin back through buffers and gates to the clock mux that
# feeds it, and return the functional clock port behind that mux.
proc clock_root {iterm} {
  global clock_root_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 931 "Clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is open."
  }
  if {[info exists clock_root_of_net($net)]} {
    return $clock_root_of_net($net)
  }
  set root {}
  foreach bterm [$net getBTerms] {
    set root [list [$bterm getName] {}]
  }
  if {$root eq {}} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      utl::error FLW 932 "Clock net [$net getName] has no driver."
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[$master findMTerm A0] ne "NULL" && [$master findMTerm A1] ne "NULL"} {
      foreach pin {A0 A1} {
        set port [lindex [clock_root [$cell findITerm $pin]] 0]
        if {$port ne "scan_clk"} {
          set root [list $port [$cell getName]]
        }
      }
    } elseif {[$master findMTerm CLK] ne "NULL"} {
      set root [clock_root [$cell findITerm CLK]]
    } else {
      set inputs {}
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
      if {[llength $inputs] != 1} {
        utl::error FLW 933 "Clock path through [$cell getName] ([$master getName]) cannot be traced."
      }
      set root [clock_root [lindex $inputs 0]]
    }
  }
  set clock_root_of_net($net) $root
  return $root
}

proc output_net {block flop} {
  foreach pin {Q Q_N} {
    set iterm [$flop findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 934 "Scan flop [$flop getName] drives nothing."
}

# Return the flop or tie that drives a data input, through buffers
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      return constant
    }
    set master [$driver getMaster]
    if {[$master findMTerm CLK] ne "NULL"} {
      return $driver
    }
    set inputs {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] == 0} {
      return constant
    }
    if {[llength $inputs] > 1} {
      return logic
    }
    set net [[lindex $inputs 0] getNet]
  }
  return constant
}

# Return the first flop whose data input a net reaches, through buffers
proc data_sink {net} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set cell [$load getInst]
    set master [$cell getMaster]
    if {[[$load getMTerm] getName] eq "D" && [$master findMTerm CLK] ne "NULL"} {
      return $cell
    }
  }
  foreach load [$net getITerms] {
    set cell [$load getInst]
    set master [$cell getMaster]
    if {![$load isInputSignal] || [$master findMTerm CLK] ne "NULL"} {
      continue
    }
    set outputs {}
    set inputs 0
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
      incr inputs [$iterm isInputSignal]
    }
    if {$inputs == 1 && [llength $outputs] == 1} {
      set sink [data_sink [lindex $outputs 0]]
      if {$sink ne {}} {
        return $sink
      }
    }
  }
  return {}
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops as a snake over an even number of strips, so that the chain
# starts and ends on the east side next to its scan ports
proc serpentine {units} {
  if {$units eq {}} {
    return {}
  }
  set xs [lmap unit $units {lindex $unit 1}]
  set ys [lmap unit $units {lindex $unit 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set strips [expr {max(2, 2 * int(round(sqrt([llength $units] * double($height) / $width) / 2)))}]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members($strip) {}
  }
  foreach unit $units {
    set strip [expr {min($strips - 1, int(([lindex $unit 2] - $y0) * double($strips) / $height))}]
    lappend members($strip) $unit
  }
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    if {$strip % 2 == 0} {
      set sorted [lsort -integer -decreasing -index 1 $members($strip)]
    } else {
      set sorted [lsort -integer -index 1 $members($strip)]
    }
    foreach unit $sorted {
      lappend order {*}[lindex $unit 0]
    }
  }
  return $order
}

set block [ord::get_db_block]
array unset ::clock_root_of_net

# Find every scan flop and its clock domain
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops $inst
    set domain($inst) [lindex [clock_root [$inst findITerm CLK]] 0]
    set mux [lindex [clock_root [$inst findITerm CLK]] 1]
    if {$mux eq {}} {
      utl::error FLW 935 "Flop [$inst getName] is clocked from $domain($inst) without a clock mux."
    }
  }
}
if {$flops eq {}} {
  utl::error FLW 936 "No scan flops to stitch."
}

# Pair each synchronizer's first stage with the flop that it feeds
foreach flop $flops {
  set source [data_source [$flop findITerm D]]
  set first_stage 0
  set reset_pin [$flop findITerm RESET_B]
  if {$reset_pin eq "NULL"} {
    set reset_pin [$flop findITerm SET_B]
  }
  if {$source eq "constant" && $reset_pin ne "NULL" && [data_source $reset_pin] eq "port"} {
    set first_stage 1
  } elseif {$source ni {port constant logic} && [info exists domain($source)]
            && $domain($source) ne $domain($flop)} {
    set first_stage 1
  }
  if {!$first_stage} {
    continue
  }
  set synchronizer($flop) 1
  set follower [data_sink [output_net $block $flop]]
  if {$follower eq {} || ![info exists domain($follower)] || $domain($follower) ne $domain($flop)} {
    utl::warn FLW 937 "Synchronizer stage [$flop getName] feeds no second stage."
    continue
  }
  set second_stage($flop) $follower
  set paired($follower) $flop
}
puts "Scan stitch: [array size second_stage] synchronizer first stages kept ahead of their second stages"

# Split the flops by domain: five core chains, one for each lane and one for APB
set chain_ports {core_clk core_clk core_clk core_clk core_clk lane_clk0 lane_clk1 lane_clk2 apb_clk}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    incr chain_count
  }
}
if {$chain_count != [llength $chain_ports]} {
  utl::error FLW 938 "The design has $chain_count scan inputs for [llength $chain_ports] chains."
}
foreach port [lsort -unique $chain_ports] {
  set units($port) {}
}
foreach flop $flops {
  if {[info exists paired($flop)]} {
    continue
  }
  if {![info exists units($domain($flop))]} {
    utl::error FLW 939 "Flop [$flop getName] is clocked by $domain($flop), which has no chain."
  }
  set members [list $flop]
  if {[info exists second_stage($flop)]} {
    lappend members $second_stage($flop)
  }
  lappend units($domain($flop)) [list $members {*}[center [lindex $members end]]]
}

# Cut the core flops into bands of equal count, the first chain at the top
set core_units [lsort -integer -decreasing -index 2 $units(core_clk)]
set core_chains [llength [lsearch -all $chain_ports core_clk]]
for {set band 0} {$band < $core_chains} {incr band} {
  set first [expr {$band * [llength $core_units] / $core_chains}]
  set last [expr {($band + 1) * [llength $core_units] / $core_chains - 1}]
  set chain_units($band) [lrange $core_units $first $last]
}
for {set chain $core_chains} {$chain < $chain_count} {incr chain} {
  set chain_units($chain) $units([lindex $chain_ports $chain])
}

# Stitch each chain from scan_in to scan_out
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [serpentine $chain_units($chain)]
  if {$order eq {}} {
    utl::error FLW 940 "Chain $chain has no flops."
  }
  set last [lindex $order end]
  if {[info exists synchronizer($last)]} {
    utl::error FLW 941 "Chain $chain would end on synchronizer stage [$last getName]."
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  set length 0
  set last_place [center [lindex $order 0]]
  foreach flop $order {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $block $flop]
    set place [center $flop]
    set length [expr {$length + abs([lindex $place 0] - [lindex $last_place 0])
                      + abs([lindex $place 1] - [lindex $last_place 1])}]
    set last_place $place
  }

  # Drive scan_out from the last flop in place of the netlist's tie, through any port buffer
  set sink [$block findBTerm "scan_out\[$chain\]"]
  set sink_net [$sink getNet]
  while {$sink_net ne "NULL"} {
    set driver {}
    foreach iterm [$sink_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      break
    }
    set cell [$driver getInst]
    if {[$cell findITerm A] ne "NULL" && [[$cell getMaster] findMTerm X] ne "NULL"} {
      set sink [$cell findITerm A]
      set sink_net [$sink getNet]
      continue
    }
    set cell_inputs 0
    foreach iterm [$cell getITerms] {
      incr cell_inputs [$iterm isInputSignal]
    }
    if {$cell_inputs > 0} {
      utl::error FLW 943 "scan_out\[$chain\] is driven by [$cell getName], not by a tie."
    }
    break
  }
  $sink disconnect
  $sink connect $previous
  if {$sink_net ne "NULL" && [llength [$sink_net getITerms]] == 1 && [llength [$sink_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$sink_net getITerms] 0] getInst]
    odb::dbNet_destroy $sink_net
  }
  puts [format "Scan chain %d: %s, %d flops, %.0f um from %s to %s" $chain [lindex $chain_ports $chain] \
    [llength $order] [ord::dbu_to_microns $length] [[lindex $order 0] getName] [$last getName]]
  incr total [llength $order]
}
puts "Scan stitch: $total of [llength $flops] flops in $chain_count chains"
if {$total != [llength $flops]} {
  utl::error FLW 942 "Only $total of [llength $flops] scan flops are on a chain."
}
