# Floorplan of dmc

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_near {value step} {
  return [expr {round($value / $step) * $step}]
}

proc find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Pattern $pattern matches [llength $found] macros, expected one."
  }
  return [lindex $found 0]
}

# Take the lowest routing layer of a direction above the bottom one for pins
proc pin_layer {direction} {
  set tech [[ord::get_db] getTech]
  set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $bottom
        && [$layer getDirection] eq $direction} {
      return $layer
    }
  }
  utl::error FLW 906 "No $direction routing layer for the ports."
}

# Spread ports evenly between two points of one die edge, on the pin layer's tracks
proc place_ports {block side from to names} {
  set die [$block getDieArea]
  if {$side in {north south}} {
    set layer [pin_layer VERTICAL]
  } else {
    set layer [pin_layer HORIZONTAL]
  }
  set width [ord::dbu_to_microns [$layer getWidth]]
  set pitch [ord::dbu_to_microns [$layer getPitch]]
  set tracks [$block findTrackGrid $layer]
  if {$side in {north south}} {
    set first_track [ord::dbu_to_microns [lindex [$tracks getGridX] 0]]
  } else {
    set first_track [ord::dbu_to_microns [lindex [$tracks getGridY] 0]]
  }
  set min_length [expr {[$layer getArea] / double([$layer getWidth]) / [$block getDefUnits]}]
  set length [snap_up [expr {max($min_length, 2 * $width)}] 0.005]
  set step [expr {($to - $from) / double([llength $names])}]
  if {$step < $pitch} {
    utl::error FLW 902 "[llength $names] ports do not fit on the $side edge between $from and $to um."
  }
  set index 0
  foreach name $names {
    set along [expr {$first_track + [snap_near [expr {$from + ($index + 0.5) * $step - $first_track}] $pitch]}]
    switch $side {
      north {set location [list $along [ord::dbu_to_microns [$die yMax]]]}
      south {set location [list $along [ord::dbu_to_microns [$die yMin]]]}
      east {set location [list [ord::dbu_to_microns [$die xMax]] $along]}
      west {set location [list [ord::dbu_to_microns [$die xMin]] $along]}
    }
    if {$side in {north south}} {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc port_names {block patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    if {$group eq {}} {
      utl::error FLW 903 "No port matches $pattern."
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Find the six SRAMs, one column for each byte lane
set lanes {0 1 2}
foreach lane $lanes {
  set return_macro($lane) [find_macro $block "*u_read_path*u_rb${lane}*u_macro*"]
  set write_macro($lane) [find_macro $block "*u_write_path*u_wb${lane}*u_macro*"]
}
set master [$return_macro(0) getMaster]
foreach lane $lanes {
  foreach macro [list $return_macro($lane) $write_macro($lane)] {
    if {[$macro getMaster] ne $master} {
      utl::error FLW 907 "SRAM [$macro getName] is not a [$master getName]."
    }
  }
}
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# Derive keep-outs and channels
# The halo keeps four rows clear for the pin escapes on every SRAM edge.
set halo_y [expr {4 * $row_height}]
set halo_x [snap_up $halo_y $site_width]
# Channels of 60 um between these SRAMs were seen to route, and each
# SRAM has read-port pins on its east edge and write-port pins on its west
# edge, so the east column gets the same channel to the core edge.
set column_gap [snap_up 60.0 $site_width]
# The SRAM rows route when each top edge lies 0.8 um above a multiple of
# 6.9 um, other offsets overflowed at the macro pins.
set top_edge_grid 6.9
set top_edge_offset 0.8

# Size the inner channel, where both rows' write ports face each other with
# their registers, for a column channel of wires to each row and the registers
set write_area 0.0
set write_registers {}
foreach lane $lanes {
  foreach macro [list $return_macro($lane) $write_macro($lane)] {
    foreach iterm [$macro getITerms] {
      if {![regexp {^[a-z]+0(\[|$)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set cell [$driver getInst]
        if {[$driver isOutputSignal] && [[$cell getMaster] isSequential]
            && [lsearch -exact $write_registers $cell] < 0} {
          lappend write_registers $cell
          set cell_master [$cell getMaster]
          set write_area [expr {$write_area + [ord::dbu_to_microns [$cell_master getWidth]] \
            * [ord::dbu_to_microns [$cell_master getHeight]]}]
        }
      }
    }
  }
}
set block_width [expr {3 * $macro_width + 2 * $column_gap}]
set write_rows [expr {int(ceil($write_area / ($block_width * $::env(PLACE_DENSITY)) / $row_height))}]
# The write path's own logic joins its registers in the channel. At 127 um
# the channel overflowed global routing along its length, at 175 um it did not.
set channel_logic 45.0
set inner_min [expr {2 * $column_gap + $write_rows * $row_height + $channel_logic}]
set row_pitch [snap_up [expr {$macro_height + $inner_min}] $top_edge_grid]

# Hold the channel of an earlier layout when asked to, since one more row
# moves both SRAM rows and the supply straps over them.
if {[info exists ::env(FLOORPLAN_INNER_CHANNEL)]} {
  set derived_channel [expr {$row_pitch - $macro_height}]
  set row_pitch [snap_near [expr {$macro_height + $::env(FLOORPLAN_INNER_CHANNEL)}] $top_edge_grid]
  puts "Inner channel held at [format %.2f [expr {$row_pitch - $macro_height}]] um,\
    the write registers ask for [format %.2f $derived_channel] um"
  if {$derived_channel > $row_pitch - $macro_height + 0.001} {
    utl::warn FLW 908 "The write registers ask for a wider inner channel than the held one."
  }
}
set inner_channel [expr {$row_pitch - $macro_height}]
set block_height [expr {$row_pitch + $macro_height}]
puts "SRAM write registers: [llength $write_registers] cells, [format %.0f $write_area] um2,\
  inner channel [format %.2f $inner_channel] um"

# Place the columns against the east channel, the west side takes the rest
set east_band $column_gap
set block_x0 [snap_near [expr {$core_x1 - $east_band - $block_width}] $site_width]
set west_band [expr {$block_x0 - $core_x0}]
set band_height [expr {($core_y1 - $core_y0 - $block_height) / 2}]
if {$west_band < $column_gap || $band_height < 2 * $column_gap} {
  utl::error FLW 904 "The SRAM block ([format %.0f $block_width] x [format %.0f $block_height] um)\
    leaves too little core for the west side and the bands."
}
set upper_top [expr {$core_y1 - $band_height}]
set upper_top [expr {[snap_near [expr {$upper_top - $top_edge_offset}] $top_edge_grid] + $top_edge_offset}]
set lower_top [expr {$upper_top - $row_pitch}]

# Place return buffers R0 (read port north) and write buffers MX (read port south)
foreach lane $lanes {
  set x [expr {$block_x0 + $lane * ($macro_width + $column_gap)}]
  set column_x0($lane) $x
  set column_x1($lane) [expr {$x + $macro_width}]
  place_macro -macro_name [$return_macro($lane) getName] -orientation R0 -exact \
    -location [list $x [expr {$upper_top - $macro_height}]]
  place_macro -macro_name [$write_macro($lane) getName] -orientation MX -exact \
    -location [list $x [expr {$lower_top - $macro_height}]]
  foreach macro [list $return_macro($lane) $write_macro($lane)] {
    $macro setPlacementStatus FIRM
    odb::dbBox_create $macro [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y] \
      [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y]
  }
}
set block_y0 [expr {$lower_top - $macro_height}]
set block_y1 $upper_top
puts "SRAM block at ([format %.2f $block_x0], [format %.2f $block_y0]) to\
  ([format %.2f [expr {$block_x0 + $block_width}]], [format %.2f $block_y1]) um"

# Remove rows under the SRAMs and their halos
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Block the channels beside the columns softly, leave the inner channel open
foreach lane $lanes {
  set x0 [expr {$column_x1($lane) + $halo_x}]
  if {$lane == [lindex $lanes end]} {
    set x1 $core_x1
  } else {
    set x1 [expr {$column_x0([expr {$lane + 1}]) - $halo_x}]
  }
  foreach {y0 y1} [list $block_y0 $lower_top [expr {$upper_top - $macro_height}] $upper_top] {
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  }
}

# Keep a strip west of the columns free of cells, so that wires from the
# west side can turn into the inner channel and run along the block. Without
# it global routing overflowed at the channel's west mouth.
set west_strip 40.0
create_blockage -region [list [expr {$block_x0 - $halo_x - $west_strip}] $block_y0 \
  [expr {$block_x0 - $halo_x}] $block_y1] -soft

# Place north ports: requests west, write data and read data over the columns
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set north_pitch [ord::dbu_to_microns [[pin_layer VERTICAL] getPitch]]
place_ports $block north $core_x0 $block_x0 [port_names $block {host_req_*}]
place_ports $block north $block_x0 [expr {$middle - $north_pitch}] [port_names $block {host_wr_*}]
place_ports $block north [expr {$middle - $north_pitch}] [expr {$middle + 3 * $north_pitch}] \
  [port_names $block {core_clk rst_core_n}]
place_ports $block north [expr {$middle + 3 * $north_pitch}] [expr {$block_x0 + $block_width}] \
  [port_names $block {host_rd_*}]

# Place south ports: command group west, then each byte lane under its column
place_ports $block south $core_x0 $block_x0 [port_names $block {phy_cke* phy_cs_n* phy_ras_n* phy_cas_n*
  phy_we_n* phy_odt* phy_ba* phy_addr* phy_cmd_par* phy_wr_en}]
foreach lane $lanes {
  set names {}
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend names "phy_wr_data\[$bit\]"
  }
  for {set bit [expr {4 * $lane}]} {$bit < 4 * ($lane + 1)} {incr bit} {
    lappend names "phy_wr_par\[$bit\]"
  }
  lappend names {*}[port_names $block [list "lane${lane}_data*" "lane${lane}_valid" "lane_clk${lane}"]]
  place_ports $block south $column_x0($lane) $column_x1($lane) $names
}

# Place APB ports on the upper half of the west edge
place_ports $block west [expr {($core_y0 + $core_y1) / 2}] $core_y1 \
  [port_names $block {apb_clk rst_apb_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*
    apb_prdata* apb_pready apb_pslverr apb_irq}]

# Place scan ports on the east edge, chain pairs from north to south
set chain_count [llength [port_names $block {scan_in*}]]
set names {}
for {set chain [expr {$chain_count - 1}]} {$chain >= 0} {incr chain -1} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set names [linsert $names [expr {[llength $names] / 2}] scan_clk scan_mode scan_en]
place_ports $block east $core_y0 $core_y1 $names

# Check that every port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    utl::error FLW 905 "Port [$bterm getName] has no place in the floorplan."
  }
}
