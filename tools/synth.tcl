# Synthesis of dmc

lassign $argv out_dir sdc_file sram_lib sram_lef
set sources [lrange $argv 4 end]
if {![llength $sources]} {
  error "synth: no RTL sources given"
}
puts "synth: [llength $sources] sources into $out_dir"
file mkdir $out_dir

set_thread_count 4

# Read the slow corner first, since it sets the units, and the SRAM last
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib

# Read the wires of the process
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef -library $sram_lef

# Bar cells
# Probe and low-power cells are barred in layout too. Only plain flops with a
# Q output are mapped, since the scan swap replaces each flop by its scan twin
# (dfxtp by sdfxtp, dfrtp by sdfrtp and so on). Latches are barred,
# and delay and clock cells are left to hold repair and the clock tree.
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_*
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_*
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Keep registers as the RTL names them
# Constant and equal registers stay, so that the register-by-register checks
# pair every flop with the RTL, and no register holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_apb_n}
set_reset_gates -where_needed

# Read the design and the functional constraints
read_rtl -top dmc {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the clock muxes and gates as instantiated
set clock_cells [concat [get_cells -hierarchical *u_mux] [get_cells -hierarchical *u_icg]]
puts "synth: [llength $clock_cells] clock muxes and gates kept"
set_dont_touch $clock_cells

# Build
synthesize -stages $out_dir/stages

# Write the netlist and reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/dmc.synth.v
puts "synth: wrote $out_dir/dmc.synth.v"
