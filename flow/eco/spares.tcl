# Spare cells of dmc

# The mix of one group, by master
set spare_mix {
  sky130_fd_sc_hd__dfrtp_1 2
  sky130_fd_sc_hd__nand2_1 4
  sky130_fd_sc_hd__nor2_1 3
  sky130_fd_sc_hd__inv_2 3
  sky130_fd_sc_hd__mux2_1 2
  sky130_fd_sc_hd__conb_1 2
}

# Group centres in um, by band: the west band (queue, scheduler, registers
# and formatter), the host band north of the return buffers, the PHY band
# south of the write buffers, and the inner channel between the two rows of
# SRAMs (write path)
set spare_groups {
  west_0 150 200   west_1 450 200   west_2 150 550   west_3 450 550
  west_4 150 900   west_5 450 900   west_6 150 1250  west_7 450 1250
  host_0 760 1380  host_1 1060 1380 host_2 1360 1380 host_3 1660 1380
  host_4 1960 1380 host_5 2180 1380
  phy_0 700 150    phy_1 1250 150   phy_2 1790 150   phy_3 980 225
  phy_4 1520 225   phy_5 2060 225
  channel_0 800 750 channel_1 1200 750 channel_2 1600 750 channel_3 2000 750
}

set ::spare_cells {}
set spare_ties 0
foreach {group x y} $spare_groups {
  set location [list [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]]

  # create the group's cells
  set cells {}
  set ties {}
  foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set kind [regsub {^sky130_fd_sc_hd__} $master_name {}]
      set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_$index"]
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      lappend ::spare_cells $inst
      if {[string match "*conb*" $master_name]} {
        set net [odb::dbNet_create $block "spare_${group}_tie_$index"]
        [$inst findITerm LO] connect $net
        lappend ties $net
      } else {
        lappend cells $inst
      }
    }
  }

  # tie every input low, half of the group to each tie cell
  set count 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} {
        continue
      }
      $iterm connect [lindex $ties [expr {$count % [llength $ties]}]]
      incr count
    }
  }
  incr spare_ties $count
}
puts "ECO: [llength $::spare_cells] spare cells in [expr {[llength $spare_groups] / 3}] groups, $spare_ties inputs tied"
