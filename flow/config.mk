# Layout settings of dmc

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DMC_HOME := $(abspath $(FLOW_DIR)/..)
DMC_BUILD ?= $(DMC_HOME)/build

export PLATFORM = sky130hd
export DESIGN_NAME = dmc
export NUM_CORES ?= 8

# Tool locations and the synthesized netlist
-include $(DMC_HOME)/tools/flow_tools.mk
export SYNTH_NETLIST_FILES ?= $(DMC_BUILD)/synth/dmc.synth.v
export SDC_FILE ?= $(DMC_HOME)/constraints/dmc.sdc

# SRAM views
# The views are run-time copies of the kit's, with antenna gate areas added to
# the LEF and the 0.04 ns pin slew limit taken out of the Liberty.
export SRAM_MASTER = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEW_DIR ?= $(DMC_BUILD)/synth/views
SRAM_LEF ?= $(SRAM_VIEW_DIR)/$(SRAM_MASTER).lef
SRAM_LIB ?= $(SRAM_VIEW_DIR)/$(SRAM_MASTER).lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_MASTER).gds

# Timing corners
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Floorplan
# The outline is fixed at RTL freeze. It was sized for cells and SRAMs to
# cover 45% of the core, at 3:2 with the long side south and a margin of
# 10 um, and the core's corners lie on the site and row grid.
export DIE_AREA = 0 0 2248.895 1506.005
export CORE_AREA = 10.12 10.88 2238.82 1496.0
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Placement
# The placer swells cells where its own estimate of the routes is crowded,
# with or without routability-driven placement. It sees the stock layer
# derating, so it aims at 80% of that capacity to leave room for the heavier
# derating of global routing.
# The queue's age and conflict matrices join every entry to every other, and
# their vertical wires overflowed global routing in the west band at a density
# of 0.5 once the slew plan took a quarter of the buffers out (189 tracks).
# At 0.4 two tracks were left there, and 0.375 cleared them.
export PLACE_DENSITY = 0.375
export GPL_ROUTABILITY_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_grid.tcl

# Clock tree
# A skew bound of 0.4 ns leaves room within the 0.6 ns limit for routing.
# Extracted wires load the tree's nets more than the builder's estimate, so
# its stages ran at slews of 0.35 ns at the slow corner. A slew aim of
# 0.15 ns and doubled width and spacing on every net above the registers took
# 0.25 ns off the core clock's insertion delay. With both corners loaded the
# tree builder keeps to plain buffers unless given the clock buffers and
# inverters, which took another 0.3 ns off.
export PRE_CTS_TCL = $(FLOW_DIR)/padding.tcl
CLOCK_CELLS = $(foreach kind,clkbuf clkinv,$(foreach size,1 2 4 8 16,sky130_fd_sc_hd__$(kind)_$(size)))
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.4 -max_slew 0.15 -apply_ndr full \
  -buf_list "$(CLOCK_CELLS)"

# Timing repair after the tree
# The constraints are read again once the tree is built, so the flow's own
# repair of the tree step is skipped in favour of the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export DMC_TIMING_SDC := $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.15

# Electrical repair
# Estimated wires of placement and global routing read slews up to 7% faster
# than sign-off's extraction, which found 19 pins over the 0.5 ns limit at the
# slow corner. Repairs aim at 15% inside the slew limit.
export SLEW_MARGIN = 15

# Global routing
# The flow's own antenna repair is replaced by the hook's, which keeps a
# margin on the ratio.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl

# Fill
export USE_FILL = 1
