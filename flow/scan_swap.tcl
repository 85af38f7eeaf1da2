# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap every flop for its scan twin, keeping its name and connections
set swapped 0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm D] eq "NULL" || [$master findMTerm CLK] eq "NULL"} {
    continue
  }
  if {[$master findMTerm SCD] ne "NULL"} {
    continue
  }
  if {![regexp {^(.*__)(e?df\w+)$} [$master getName] -> library_prefix cell]} {
    utl::error FLW 911 "Flop [$inst getName] of [$master getName] has no known scan twin."
  }
  set twin [$db findMaster "${library_prefix}s${cell}"]
  if {$twin eq "NULL"} {
    utl::error FLW 912 "No scan twin ${library_prefix}s${cell} for flop [$inst getName]."
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }

  # Hold the flop on its own output until the chains are stitched
  set output [$scan_flop findITerm Q]
  if {[$output getNet] eq "NULL"} {
    set output [$scan_flop findITerm Q_N]
  }
  [$scan_flop findITerm SCD] connect [$output getNet]
  [$scan_flop findITerm SCE] connect $scan_enable
  dict incr counts [$twin getName]
  incr swapped
}

foreach {twin count} $counts {
  puts "Scan swap: $count x $twin"
}
puts "Scan swap: $swapped flops"
if {$swapped == 0} {
  utl::error FLW 913 "No flop was swapped for a scan flop."
}
