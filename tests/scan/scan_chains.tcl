# Scan chains of a layout

foreach variable {CHECK_LEFS CHECK_DEF CHECK_NETLIST CHECK_CHAINS} {
  if {![info exists ::env($variable)] || $::env($variable) eq {}} {
    puts "FAIL $variable is not set"
    exit 2
  }
}
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_DEF)] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 2
  }
}

# Load the layout
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Write the netlist for simulation
file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog $::env(CHECK_NETLIST)
puts "Scan chains: netlist written to $::env(CHECK_NETLIST)"

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# Return 1 for an inverter, 0 for a buffer or delay cell and -1 for other cells
proc buffer_inversion {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {__(inv|bufinv|clkinv|clkinvlp)_} $master]} {
    return 1
  }
  if {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|probe_p)_} $master]} {
    return 0
  }
  return -1
}

# Follow a net through buffers and inverters to the next scan data pin or
# scan_out port, returning {kind target inversion}
proc next_stage {net port inversion} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      lappend found [list port $port $inversion]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst]} {
      if {$pin eq "SCD"} {
        lappend found [list flop $inst $inversion]
      }
      continue
    }
    set stage_inversion [buffer_inversion $inst]
    if {$stage_inversion < 0} {
      continue
    }
    set inputs 0
    set output {}
    foreach other [$inst getITerms] {
      incr inputs [$other isInputSignal]
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set output [$other getNet]
      }
    }
    if {$inputs != 1 || $output eq {}} {
      continue
    }
    set after [next_stage $output $port [expr {$inversion ^ $stage_inversion}]]
    if {$after ne {}} {
      lappend found $after
    }
  }
  if {[llength $found] > 1} {
    puts "FAIL net [$net getName] reaches [llength $found] scan stages"
    exit 1
  }
  return [lindex $found 0]
}

# Trace each chain from scan_in to scan_out
set chains 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    incr chains
  }
}
if {$chains == 0} {
  puts "FAIL the layout has no scan_in port"
  exit 1
}
set scan_flops 0
foreach inst [$block getInsts] {
  incr scan_flops [is_scan_flop $inst]
}
set plusargs [open $::env(CHECK_CHAINS) w]
puts $plusargs "+chains=$chains"
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversion 0
  set first {}
  while {1} {
    if {$net eq "NULL"} {
      puts "FAIL chain $chain is open after $length flops"
      exit 1
    }
    set stage [next_stage $net $port $inversion]
    if {$stage eq {}} {
      puts "FAIL chain $chain ends after $length flops at net [$net getName], short of $port"
      exit 1
    }
    lassign $stage kind target inversion
    if {$kind eq "port"} {
      break
    }
    incr length
    if {$first eq {}} {
      set first [$target getName]
    }
    if {$length > $scan_flops} {
      puts "FAIL chain $chain loops"
      exit 1
    }
    set net "NULL"
    foreach output {Q Q_N} {
      set iterm [$target findITerm $output]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {$output eq "Q_N"} {
          set inversion [expr {!$inversion}]
        }
        break
      }
    }
  }
  puts [format "Scan chains: chain %d has %d flops, %s, first %s" $chain $length \
    [expr {$inversion ? "inverting" : "not inverting"}] $first]
  puts $plusargs "+chain_length_$chain=$length"
  puts $plusargs "+chain_inversion_$chain=$inversion"
  incr total $length
}
close $plusargs
puts "Scan chains: $total of $scan_flops scan flops on $chains chains, lengths in $::env(CHECK_CHAINS)"
if {$total != $scan_flops} {
  puts "FAIL [expr {$scan_flops - $total}] scan flops are on no chain"
  exit 1
}
