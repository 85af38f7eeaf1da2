# Scan shift mode

# Scan shift
# Shift mode turns every clock mux to scan_clk, holds the clock gates open and
# selects the scan data pin of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.4 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Slew limits
# Data nets take the kit's own limit at the slow corner, 1.5 ns, inside the
# range of its delay tables. Timing repair sharpens the edges of the paths
# that need it, and a tighter limit on every net only added buffers.
set_max_transition 1.5 [current_design]

# Clock nets stay within 0.5 ns, three times the tree's own aim, so that no
# clock edge is left to data repair.
set_max_transition -clock_path 0.5 [all_clocks]

# Outputs stay within 0.5 ns, since the neighbour's first cell times from
# the edge that the block's Liberty model gives.
set_max_transition 0.5 [all_outputs]

# An SDC sets no limit on a macro pin. The SRAM inputs are held to 0.5 ns by
# the run-time copy of the SRAM's Liberty, and sign-off holds them to the
# design limit.

# Drivers and loads at the boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan ports, east edge
# The test controller drives scan_in and samples scan_out 10 ns from the
# scan_clk edge each way, a quarter of the period.
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 10.0 [get_ports scan_in*]
set_input_delay {*}$scan_reference -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan_reference -max 10.0 [get_ports scan_out*]
set_output_delay {*}$scan_reference -min 0.0 [get_ports scan_out*]

# Resets
# The reset synchronizers are bypassed in scan mode, so each reset port drives
# the clear pins of its domains directly. The tester holds both resets
# inactive while it shifts, and one scan period bounds the release.
set resets [get_ports {rst_core_n rst_apb_n}]
set_max_delay 40.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Functional ports
# While the chains shift, the functional inputs reach only data pins that
# scan_en deselects, and nothing samples the functional outputs. One scan
# period keeps their paths timed.
set functional_inputs [get_ports -filter "direction == input" {host_* lane0_* lane1_* lane2_* apb_p*}]
set functional_outputs [get_ports -filter "direction == output" {host_* phy_* apb_*}]
set_max_delay 40.0 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 40.0 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs
