# Power grid of dmc

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Connect cell and SRAM supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Derive rail and strap sizes from the cells and the tracks
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set rail_box [[lindex [[$tap_master findMTerm VPWR] getMPins] 0] getGeometry]
set rail_width [ord::dbu_to_microns [[lindex $rail_box 0] getDY]]
set site_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set met4_pitch [ord::dbu_to_microns [[$tech findLayer met4] getPitch]]
set met5_pitch [ord::dbu_to_microns [[$tech findLayer met5] getPitch]]
set strap_width [ord::dbu_to_microns [[$tech findLayer met5] getWidth]]
# The straps keep one pitch of 8 met5 tracks (27.2 um) over the whole
# block, SRAMs included, so that the SoC's own met5 straps can lie on them.
set strap_pitch [expr {8 * $met5_pitch}]
set stripe_pitch [expr {30 * $met4_pitch}]

# Build the core grid, met5 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $stripe_pitch \
  -offset [expr {$stripe_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Cross every SRAM with the core's met5 straps, joined to its met4 supply ring
set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
  -halo [list $site_height $site_height $site_height $site_height] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
