# Cell and net listing of one layout stage

foreach variable {INVENTORY_ODB INVENTORY_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq {}} {
    puts "FAIL $variable is not set"
    exit 2
  }
}
if {![file readable $::env(INVENTORY_ODB)]} {
  puts "FAIL cannot read $::env(INVENTORY_ODB)"
  exit 2
}
set with_nets [expr {[info exists ::env(INVENTORY_NETS)] && $::env(INVENTORY_NETS)}]

read_db $::env(INVENTORY_ODB)
set block [ord::get_db_block]
set out [open $::env(INVENTORY_OUT).tmp w]

# List the core outline, the regions and the macros
set core [$block getCoreArea]
puts $out [format "core %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out [format "region %s %.3f %.3f %.3f %.3f" [$region getName] [ord::dbu_to_microns [$box xMin]] \
      [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}

# List every instance with its master and place
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $out [format "inst %s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [$master getName] [$master getType] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# List the signal nets with their driver first
if {$with_nets} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        lappend drivers $pin
      } else {
        lappend loads $pin
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers "port/[$bterm getName]"
      } else {
        lappend loads "port/[$bterm getName]"
      }
    }
    puts $out "net [$net getName] [llength $drivers] [join $drivers { }] [join $loads { }]"
  }
}
close $out
file rename -force $::env(INVENTORY_OUT).tmp $::env(INVENTORY_OUT)
puts "inventory: [llength [$block getInsts]] instances of $::env(INVENTORY_ODB) in $::env(INVENTORY_OUT)"
