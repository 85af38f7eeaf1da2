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

# Save the whole die
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
set die [[ord::get_db_block] getDieArea]
save_image -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width $width $::env(IMAGE_FILE)
