# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Show cells, SRAMs, regions and signal wires, leave out supplies, fill and taps
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Fills" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/met5" visible false

# Save the whole die, or the area in um that IMAGE_AREA gives
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if {[info exists ::env(IMAGE_AREA)]} {
  set area $::env(IMAGE_AREA)
}

# Show only the nets that IMAGE_NETS names, over the cells
if {[info exists ::env(IMAGE_NETS)]} {
  gui::set_display_controls "Nets/*" visible false
  foreach name $::env(IMAGE_NETS) {
    select -type Net -name $name -highlight 0
  }
}
save_image -area $area -width $width $::env(IMAGE_FILE)
