# Run-time SRAM views

SRAM_MASTER ?= sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEW_DIR ?= build/synth/views
SRAM_LEF := $(SRAM_VIEW_DIR)/$(SRAM_MASTER).lef
SRAM_LIB := $(SRAM_VIEW_DIR)/$(SRAM_MASTER).lib

.PHONY: views
views: $(SRAM_LEF) $(SRAM_LIB)

# Add an antenna gate area to every input pin, since the kit's LEF has none
# and the router would otherwise see no antenna load on nets into the SRAMs.
$(SRAM_LEF): $(SRAM_KIT_DIR)/lef/$(SRAM_MASTER).lef
	@echo "views: antenna gate areas into $@"
	mkdir -p $(@D)
	awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@.tmp
	inputs=$$(grep -c 'DIRECTION INPUT' $<); added=$$(grep -c 'ANTENNAGATEAREA 0.06' $@.tmp); \
	  test "$$inputs" -gt 0 && test "$$inputs" -eq "$$added" || { echo "views: $$added antenna areas for $$inputs inputs"; exit 1; }
	mv $@.tmp $@

# Take out the 0.04 ns slew limit on the address and mask pins, which no cell
# meets. The SDC's design limit holds those pins instead.
$(SRAM_LIB): $(SRAM_KIT_DIR)/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib
	@echo "views: SRAM Liberty without the pin slew limit into $@"
	mkdir -p $(@D)
	sed -e '/^ *max_transition *: *0\.04 *;/d' $< > $@.tmp
	removed=$$(($$(grep -c 'max_transition' $<) - $$(grep -c 'max_transition' $@.tmp))); \
	  test "$$removed" -eq 3 || { echo "views: removed $$removed slew limits, expected 3"; exit 1; }
	! grep -q 'max_transition *: *0\.04' $@.tmp
	mv $@.tmp $@
