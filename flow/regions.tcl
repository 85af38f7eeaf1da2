# Placement regions of dmc

proc cells_matching {block patterns} {
  set cells {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc cell_area {cells} {
  set area 0.0
  foreach cell $cells {
    set master [$cell getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Fence cells into a box of the given width, grown away from an edge
proc fence {block name cells x0 x1 edge_y direction {density {}}} {
  if {$density eq {}} {
    set density $::env(PLACE_DENSITY)
  }
  if {$cells eq {}} {
    utl::error FLW 921 "Region $name has no cells."
  }
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [ord::dbu_to_microns [$site getHeight]]
  set height [expr {[cell_area $cells] / ($x1 - $x0) / $density}]
  set height [expr {max(2, ceil($height / $row_height)) * $row_height}]
  if {$direction eq "up"} {
    set y0 $edge_y
    set y1 [expr {$edge_y + $height}]
  } else {
    set y0 [expr {$edge_y - $height}]
    set y1 $edge_y
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst $cell
  }
  puts [format "Region %s: %d cells, %.0f um2, (%.2f %.2f) to (%.2f %.2f) um" $name [llength $cells] \
    [cell_area $cells] $x0 $y0 $x1 $y1]
}

proc pin_span {ports} {
  set x0 {}
  set x1 {}
  foreach port $ports {
    set box [$port getBBox]
    set x0 [expr {$x0 eq {} ? [$box xMin] : min($x0, [$box xMin])}]
    set x1 [expr {$x1 eq {} ? [$box xMax] : max($x1, [$box xMax])}]
  }
  return [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1]]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# Hold each lane's elastic buffer at its read pins on the south edge
# Each buffer's 256 data bits leave its fence for the lane alignment under lane
# 1, and at the placement density global routing overflowed at the fence's
# edges. With fewer repair buffers around it, lane 0's fence at 22% still
# overflowed by one track on its west edge, where the PHY write data passes
# it; fences at 18% are taller, with room for those wires.
set lane_density 0.18
foreach lane {0 1 2} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[string match "lane${lane}_*" [$bterm getName]] || [$bterm getName] eq "lane_clk${lane}"} {
      lappend ports $bterm
    }
  }
  lassign [pin_span $ports] x0 x1
  fence $block lane$lane [cells_matching $block [list "u_lane${lane}.*" "u_lane${lane}/*"]] \
    $x0 $x1 $core_y0 up $lane_density
}

# Hold each SRAM's read-capture register, the flops that its read data
# reaches directly, beside its read-data pins
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![regexp {u_(rb|wb)([0-9])} [$inst getName] -> buffer lane]} {
    utl::error FLW 922 "SRAM [$inst getName] belongs to no return or write buffer."
  }
  set x0 {}
  set x1 {}
  set y_pins 0
  set cells {}
  foreach iterm [$inst getITerms] {
    if {![string match {dout1*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set x0 [expr {$x0 eq {} ? [$box xMin] : min($x0, [$box xMin])}]
    set x1 [expr {$x1 eq {} ? [$box xMax] : max($x1, [$box xMax])}]
    set y_pins [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set cell [$load getInst]
      if {[$load isInputSignal] && [[$cell getMaster] findMTerm CLK] ne "NULL"
          && [lsearch -exact $cells $cell] < 0} {
        lappend cells $cell
      }
    }
  }
  set macro_box [$inst getBBox]
  set halo [$inst getHalo]
  if {abs($y_pins - [$macro_box yMax]) < abs($y_pins - [$macro_box yMin])} {
    set edge [ord::dbu_to_microns [expr {[$macro_box yMax] + [$halo yMax]}]]
    set direction up
  } else {
    set edge [ord::dbu_to_microns [expr {[$macro_box yMin] - [$halo yMin]}]]
    set direction down
  }
  fence $block read_capture_${buffer}$lane $cells \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] $edge $direction
}

# Hold the core clock gates and the core clock mux beside the clock pin
set clock_cells {}
foreach inst [cells_matching $block {*u_cg_*u_icg*}] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend clock_cells $inst
  }
}
if {[llength $clock_cells] != 8} {
  utl::error FLW 923 "Expected eight core clock gates, found [llength $clock_cells]."
}
set clock_port [$block findBTerm core_clk]
foreach iterm [[$clock_port getNet] getITerms] {
  lappend clock_cells [$iterm getInst]
}
set clock_x [ord::dbu_to_microns [[$clock_port getBBox] xCenter]]
set half_width [expr {ceil(sqrt([cell_area $clock_cells] / $::env(PLACE_DENSITY)) / $site_width) * $site_width}]
fence $block core_clock_root $clock_cells [expr {$clock_x - $half_width}] [expr {$clock_x + $half_width}] \
  $core_y1 down
