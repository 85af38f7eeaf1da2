# Unplaced database of a synthesized netlist

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(SRAM_LIB)

# Link it in the outline of the release
read_verilog $::env(NETLIST)
link_design dmc
initialize_floorplan -die_area {0 0 2248.895 1506.005} -core_area {10.12 10.88 2238.82 1496.0} -site unithd

write_def $::env(OUT_DEF)
puts "netlist_db: wrote $::env(OUT_DEF) from $::env(NETLIST)"
