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

# Hold every SRAM input to 0.5 ns, the default limit of the SRAM's own
# library, in place of the 0.04 ns on its address and mask pins, which is the
# end of its tables and which no cell meets. The SDC has no limit of its own
# for macro pins, and repairs read this one.
SRAM_PIN_SLEW = 0.5
$(SRAM_LIB): $(SRAM_KIT_DIR)/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib
	@echo "views: SRAM Liberty with a $(SRAM_PIN_SLEW) ns input slew limit into $@"
	mkdir -p $(@D)
	sed -e '/^ *max_transition *: *0\.04 *;/d' $< \
	  | awk '{ print } /^ *direction *: *input *;/ { print "        max_transition : $(SRAM_PIN_SLEW);" }' > $@.tmp
	removed=$$(grep -c 'max_transition *: *0\.04' $<); inputs=$$(grep -c 'direction *: *input' $<); \
	  added=$$(grep -c 'max_transition : $(SRAM_PIN_SLEW);' $@.tmp); \
	  test "$$removed" -eq 3 && test "$$inputs" -gt 0 && test "$$added" -eq "$$inputs" \
	  || { echo "views: removed $$removed limits of 0.04 ns (3 expected), set $$added for $$inputs inputs"; exit 1; }
	! grep -q 'max_transition *: *0\.04' $@.tmp
	mv $@.tmp $@
