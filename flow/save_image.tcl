# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Show cells, SRAMs, regions and pins, leave out wires and taps
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
foreach layer {met2 met3} {
  gui::set_display_controls "Layers/$layer" visible true
}

# Save the whole die
set die [[ord::get_db_block] getDieArea]
save_image -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 1600 $::env(IMAGE_FILE)
