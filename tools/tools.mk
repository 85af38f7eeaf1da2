# Tools of the dmc flow

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# Commands
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff

# Place and route runs the stock flow on laypnr (flow_tools.mk, which
# flow/config.mk reads, names it too)
LAYPNR ?= /usr/local/bin/laypnr
export OPENROAD_EXE = $(LAYPNR)

# Simulator in four states, for the reset check
POPPY_SIM = $(POPPY) sim --threads 4

# RTL in compile order, as design.json lists it
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/dmc.synth.v
SYNTH_SDC ?= constraints/dmc_func.sdc

.PHONY: synth
synth: $(SYNTH_NETLIST)

# The SRAM views come from another fragment, which may be included later.
.SECONDEXPANSION:
$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SDC) $(TOOLS_DIR)/synth.tcl $$(SRAM_LIB) $$(SRAM_LEF)
	@echo "synth: $(GATESYN), log in $(SYNTH_DIR)/synth.log"
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(GATESYN) $(TOOLS_DIR)/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SRAM_LIB) $(SRAM_LEF) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	test -s $@

# Equivalence of a netlist with the RTL (NETLIST, EQ_DIR)
# A netlist other than the synthesized one is proved against that one, which
# is proved against the RTL.
NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR ?= $(SYNTH_DIR)/eq
EQCHECK_BUDGET_S ?= 3600

.PHONY: eqcheck
eqcheck: $(NETLIST) $(SYNTH_NETLIST) $$(SRAM_LIB)
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) SRAM_LIB=$(SRAM_LIB) EQCHECK_BUDGET_S=$(EQCHECK_BUDGET_S) \
	  bash $(TOOLS_DIR)/equivalence.sh $(NETLIST) $(EQ_DIR) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(RTL_FILES)

# Own checks, layout hand-over, hand-off views and simulator runs
include $(TOOLS_DIR)/checks.mk
include $(TOOLS_DIR)/layout.mk
include $(TOOLS_DIR)/views.mk
-include $(TOOLS_DIR)/sim.mk
