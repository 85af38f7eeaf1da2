# Functional mode, release 1.3 at 80 MHz

# Scan off
# Functional mode holds the clock muxes on the functional clocks and keeps the
# clock gates and flops out of scan.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Core clock
set core_period 12.5
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Lane clocks
# Each lane clock is timed at the short end of its window, 2% under the core
# period, since the PHY may run it anywhere inside that window.
set lane_period [expr {0.98 * $core_period}]
create_clock -name lane_clk0 -period $lane_period [get_ports lane_clk0]
create_clock -name lane_clk1 -period $lane_period [get_ports lane_clk1]
create_clock -name lane_clk2 -period $lane_period [get_ports lane_clk2]

# APB clock
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]

# Uncertainty
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate the clocks once the tree is built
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

# Host ports, north edge
set core_reference [at_mean_arrival core_clk]
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$core_reference -max 6.5 $host_inputs
set_input_delay {*}$core_reference -min 0.0 $host_inputs
set_output_delay {*}$core_reference -max 6.5 $host_outputs
set_output_delay {*}$core_reference -min 0.0 $host_outputs

# PHY command and write data, south edge
set_output_delay {*}$core_reference -max 4.5 [get_ports phy_*]
set_output_delay {*}$core_reference -min 0.0 [get_ports phy_*]

# Read lanes, each against its own lane clock at the pin
foreach lane {0 1 2} {
  set_input_delay -clock lane_clk$lane -max 4.5 [get_ports lane${lane}_*]
  set_input_delay -clock lane_clk$lane -min 0.0 [get_ports lane${lane}_*]
}

# APB, west edge
set apb_reference [at_mean_arrival apb_clk]
set apb_inputs [get_ports -filter "direction == input" apb_p*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_reference -max 10.0 $apb_inputs
set_input_delay {*}$apb_reference -min 0.0 $apb_inputs
set_output_delay {*}$apb_reference -max 10.0 $apb_outputs
set_output_delay {*}$apb_reference -min 0.0 $apb_outputs

# Resets
# Both resets are asynchronous and, with scan_mode low, reach only the clear
# pins of the reset synchronizers. Their release is retimed there, so a bound
# of 10 ns only keeps the nets short; hold is left to the synchronizers.
set resets [get_ports {rst_core_n rst_apb_n}]
set_max_delay 10.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Scan ports
# Once the chains are stitched, scan_in reaches scan data pins that the low
# scan_en deselects, and nothing samples scan_out. Both are bounded to one
# core period so that their paths stay timed. Before stitching scan_in drives
# nothing and scan_out is tied low, so there is nothing to bound.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]} {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
  set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
}

# First stages of the synchronizers on one clock
proc synchronizer_inputs {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[string match *stage1_q* [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  if {![llength $found]} {
    error "no synchronizer first stage on $clock"
  }
  return $found
}

# Gray pointers between the lanes and the core
# Each lane's write pointer and overflow toggle, and the core's read pointer
# into that lane, enter two-flop synchronizers, one bit changing at a time.
# Every bit is bounded at 6.0 ns, the specification's limit for the pointer
# buses, and hold is left to the synchronizer.
foreach lane {0 1 2} {
  set_max_delay 6.0 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [synchronizer_inputs core_clk]
  set_false_path -hold -from [get_clocks lane_clk$lane] -to [synchronizer_inputs core_clk]
  set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [synchronizer_inputs lane_clk$lane]
  set_false_path -hold -from [get_clocks core_clk] -to [synchronizer_inputs lane_clk$lane]
}

# Elastic-buffer words
# The core reads a lane word only after the write pointer that covers it has
# passed both synchronizer stages, which is two core edges after the word was
# written. One core period keeps the words well inside that.
foreach lane {0 1 2} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
}

# Lane resets
# The core clears each lane domain asynchronously. The clear falls again one
# cycle into the start-up count and is released for good only at its end,
# while the lane clock is stopped, before the first read. One core period bounds the clear to every lane flop.
foreach lane {0 1 2} {
  set lane_clears [all_registers -clock lane_clk$lane -async_pins]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $lane_clears
  set_false_path -hold -from [get_clocks core_clk] -to $lane_clears
}

# Request, acknowledge and interrupt status between the core and APB
# The handshake's request and acknowledge and the interrupt status flags
# enter two-flop synchronizers. They are bounded at the shorter period of the
# two clocks, so that each adds at most one edge of latency.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [synchronizer_inputs core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [synchronizer_inputs core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [synchronizer_inputs apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [synchronizer_inputs apb_clk]

# Held data between the core and APB
# The data buses are held from before the request toggles until the
# acknowledge returns, and the receiving side samples them at least one core
# period after the request is first sampled. The bound keeps 2.5 ns of that
# period for setup and uncertainty.
set held_bound [expr {$core_period - 2.5}]
set_max_delay $held_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay $held_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
