# Slew at the SRAM inputs

# Check the inputs
foreach variable {CHECK_LEFS CHECK_DEF CHECK_CORNER CHECK_LIBS CHECK_SDC CHECK_RCX_RULES CHECK_WORK CHECK_SRAM_SLEW} {
  if {![info exists ::env($variable)] || $::env($variable) eq {}} {
    puts "FAIL $variable is not set"
    exit 2
  }
}
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_DEF) $::env(CHECK_LIBS) $::env(CHECK_SDC) $::env(CHECK_RCX_RULES)] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 2
  }
}
set corner $::env(CHECK_CORNER)
set limit $::env(CHECK_SRAM_SLEW)
file mkdir $::env(CHECK_WORK)

# Load the routed layout
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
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


# Extract the wires
set spef [file join $::env(CHECK_WORK) sram_slew_$corner.spef]
extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
write_spef $spef
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
# Tie cells and undriven pins have no wires, but a name that does not match
# leaves many nets without them
set net_count [llength [$block getNets]]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || $unannotated - [open_outputs] > 0.01 * $net_count} {
  puts "FAIL parasitics do not cover the design: $annotation"
  exit 1
}

# Read the slew of every SRAM input, clocks included
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] != 6} {
  puts "FAIL expected six SRAM macros, found [llength $macros]"
  exit 1
}
set failed 0
set worst 0.0
set pin_count 0
foreach macro $macros {
  set macro_worst 0.0
  set macro_pin {}
  foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq {}} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    incr pin_count
    if {$slew > $macro_worst} {
      set macro_worst $slew
      set macro_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      puts [format "FAIL %s: slew %.3f ns over %.3f ns" [get_full_name $pin] $slew $limit]
      incr failed
    }
  }
  puts [format "SRAM %-30s slowest input %.3f ns at %s" $macro $macro_worst $macro_pin]
  set worst [expr {max($worst, $macro_worst)}]
}
if {$pin_count < 6 * 50} {
  puts "FAIL only $pin_count connected SRAM inputs read"
  exit 1
}

puts [format "FIGURE sram_input_slew_max_%s_ns %.3f" $corner $worst]
if {$failed} {
  puts "SRAM SLEW FAIL at $corner: $failed of $pin_count inputs over $limit ns"
  exit 1
}
puts "SRAM SLEW PASS at $corner: $pin_count inputs within $limit ns"
