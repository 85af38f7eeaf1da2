# Hand-off views of the routed layout

VIEWS_DIR ?= $(DMC_BUILD)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_BAD = $(VIEWS_WORK)/bad
VIEWS_THREADS ?= 4
VIEWS_LAYPNR = timeout 1800 $(LAYPNR) -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_STA ?= sta

# Layout
# As in the checks, the flow's results folder may be set after this file is
# read, so prerequisites name these files in the second expansion.
VIEWS_FLOW_RESULTS ?= $(or $(FLOW_RESULTS),build/flow/results/sky130hd/dmc/base)
VIEWS_ODB ?= $(VIEWS_FLOW_RESULTS)/6_final.odb
VIEWS_DEF ?= $(VIEWS_FLOW_RESULTS)/6_final.def
.SECONDEXPANSION:

# Corners and modes, with the cell libraries and extraction rules of the checks
VIEWS_CORNERS = $(CHECKS_CORNERS)
VIEWS_SLOW = ss_100C_1v60
VIEWS_TYPICAL = tt_025C_1v80
VIEWS_FAST = ff_n40C_1v95
VIEWS_MODES = func shift
VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dmc_$(corner).lib)
VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/dmc_$(mode).sdc)
VIEWS_FILES = $(VIEWS_DIR)/dmc.lef $(VIEWS_LIBS) $(VIEWS_SDCS)
VIEWS_RUN_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/dmc_$(mode).sdc)
.SECONDARY: $(VIEWS_RUN_SDCS)

.PHONY: check-views check-views-bad

# Constraints without driving cells
# write_timing_model counts an input's driving cell into every arc from that
# input, the clock ports' too, and the top has its own drivers. Only the
# run-time copy loses the lines.
$(VIEWS_WORK)/dmc_%.sdc: constraints/dmc_%.sdc
	@echo "views: $< without set_driving_cell into $@"
	@mkdir -p $(@D)
	sed -e '/^ *set_driving_cell /d' $< > $@.tmp
	removed=$$(($$(grep -c 'set_driving_cell' $<) - $$(grep -c 'set_driving_cell' $@.tmp))); \
	  test "$$removed" -gt 0 || { echo "views: no set_driving_cell line in $<"; exit 1; }
	! grep -q 'set_driving_cell' $@.tmp
	mv $@.tmp $@

# Session environment for corner $(1), mode $(2) and work folder $(3)
VIEWS_ENV = VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$(1) VIEWS_SDC=$(VIEWS_WORK)/dmc_$(2).sdc \
  VIEWS_LIBS="$(call CHECKS_CELL_LIB,$(1)) $(SRAM_LIB)" VIEWS_RCX_RULES=$(call CHECKS_RCX_RULES,$(1)) \
  VIEWS_WORK=$(VIEWS_WORK)/$(3)

# Run one session that writes the target through the output variable $(4)
define VIEWS_RUN
@echo "views: $(@F) at $(1) in mode $(2), log in $(VIEWS_WORK)/$(3).log"
@mkdir -p $(VIEWS_WORK)/$(3)
@rm -f $@.tmp
@status=0; $(call VIEWS_ENV,$(1),$(2),$(3)) $(4)=$@.tmp $(VIEWS_LAYPNR) scripts/write_views.tcl \
  > $(VIEWS_WORK)/$(3).log 2>&1 || status=$$?; \
  grep -e '^views:' -e '^FAIL' -e 'ERROR' $(VIEWS_WORK)/$(3).log; \
  test $$status -eq 0 && grep -q '^VIEWS WRITTEN $(1)$$' $(VIEWS_WORK)/$(3).log && test -s $@.tmp
@mv $@.tmp $@
endef

# Timing view of each corner, in a session of its own
$(VIEWS_DIR)/dmc_%.lib: $$(VIEWS_ODB) $(VIEWS_WORK)/dmc_func.sdc scripts/write_views.tcl $$(SRAM_LIB)
	$(call VIEWS_RUN,$*,func,lib_$*,VIEWS_LIB_FILE)

# Abstract
$(VIEWS_DIR)/dmc.lef: $$(VIEWS_ODB) $(VIEWS_WORK)/dmc_func.sdc scripts/write_views.tcl $$(SRAM_LIB)
	$(call VIEWS_RUN,$(VIEWS_TYPICAL),func,lef,VIEWS_LEF_FILE)

# Constraints of each mode as the routed layout resolves them
$(VIEWS_DIR)/dmc_%.sdc: $$(VIEWS_ODB) $(VIEWS_WORK)/dmc_%.sdc scripts/write_views.tcl $$(SRAM_LIB)
	$(call VIEWS_RUN,$(VIEWS_TYPICAL),$*,sdc_$*,VIEWS_SDC_FILE)

# Check the views against the layout
VIEWS_CHECK = timeout 900 $(PYTHON) scripts/check_views.py --def $(VIEWS_DEF) --sta $(VIEWS_STA) \
  --slow $(VIEWS_SLOW) --fast $(VIEWS_FAST) $(foreach sdc,$(VIEWS_SDCS),--sdc $(sdc))
VIEWS_CHECK_LIBS = $(foreach corner,$(VIEWS_CORNERS),--lib $(corner)=$(VIEWS_DIR)/dmc_$(corner).lib)

check-views: $(VIEWS_FILES) $$(VIEWS_DEF) scripts/check_views.py scripts/view_timing.tcl
	@echo "views: check of $(VIEWS_DIR) against $(VIEWS_DEF), log in $(VIEWS_WORK)/check.log"
	@status=0; $(VIEWS_CHECK) --lef $(VIEWS_DIR)/dmc.lef $(VIEWS_CHECK_LIBS) --work $(VIEWS_WORK)/check \
	  > $(VIEWS_WORK)/check.log 2>&1 || status=$$?; \
	  cat $(VIEWS_WORK)/check.log; test $$status -eq 0 && grep -q '^VIEWS PASS' $(VIEWS_WORK)/check.log

# Bad inputs
# The check runs on each hand-made view in place of the written one and must
# fail for the expected reason:
#   abstract  a LEF of 100 by 100 um with two pins (tests/cases/views_small_abstract.lef)
#   timing    a fast view whose clock-to-output delays are above the slow
#             corner's, as with several corners loaded (tests/cases/views_slow_fast.lib)
check-views-bad: $(VIEWS_FILES) $$(VIEWS_DEF) scripts/check_views.py scripts/view_timing.tcl
	@mkdir -p $(VIEWS_BAD)
	@echo "bad inputs: views with an abstract smaller than the die"
	@! $(VIEWS_CHECK) --lef tests/cases/views_small_abstract.lef $(VIEWS_CHECK_LIBS) --work $(VIEWS_BAD)/abstract \
	  > $(VIEWS_BAD)/abstract.log 2>&1
	@grep -e '^FAIL LEF' -e '^VIEWS FAIL' $(VIEWS_BAD)/abstract.log
	@echo "bad inputs: views with a fast timing view slower than the slow one"
	@! $(VIEWS_CHECK) --lef $(VIEWS_DIR)/dmc.lef \
	  $(subst $(VIEWS_DIR)/dmc_$(VIEWS_FAST).lib,tests/cases/views_slow_fast.lib,$(VIEWS_CHECK_LIBS)) \
	  --work $(VIEWS_BAD)/timing > $(VIEWS_BAD)/timing.log 2>&1
	@grep -m 4 -e 'not below $(VIEWS_SLOW)' $(VIEWS_BAD)/timing.log
	@grep '^VIEWS FAIL' $(VIEWS_BAD)/timing.log
	@echo "bad inputs: the view check failed as it must"
