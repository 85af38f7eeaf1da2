# Database to DEF and Verilog

# Open tools can't read the place-and-route tool's database, so each stage
# that they judge is handed over as DEF, with its netlist beside it.
read_db $::env(ODB_FILE)
puts "export: [llength [[ord::get_db_block] getInsts]] instances from $::env(ODB_FILE)"
write_def $::env(DEF_FILE)
if {[info exists ::env(VERILOG_FILE)]} {
  write_verilog $::env(VERILOG_FILE)
}
