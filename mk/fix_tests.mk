# Tests of the mends of releases 1.3 and 2.1
#
# Each bench is built with every RTL file of a release and run once on the
# release, where it must pass, and once on the release that it mends, where it
# must fail. A unit bench needs the RTL alone; a system bench also takes the
# testbench's own components, unchanged, from the release's copy. The register
# bench across rst_apb_n runs without delays, which cannot show the fault of
# the release that it mends, so it runs instead on broken copies of the mend,
# each one sed script applied to one file, and must fail on each. To show a
# late resolution in one of the two synchronizers of rst_core_n on the APB
# side, it forces that synchronizer's first stage for one edge.

FIX_DIR = $(DMC_BUILD)/fix_tests
FIX_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
FIX_BUILD = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --timescale 1ns/1ps -j 4 -v $(FIX_CELLS)/primitives.v -v $(FIX_CELLS)/sky130_fd_sc_hd.v
FIX_SYSTEM_FILES = tb_dmc_pkg.sv tb_clocks.sv tb_lane_phy.sv tb_ddr2_model.sv tb_host.sv tb_apb_master.sv \
  tb_ref_model.sv tb_scoreboard.sv

# releases: the mended copy, the copy that it mends and the core period
FIX_RELEASES = r13 g400
FIX_NEW_r13 = $(R13_DESIGN)
FIX_OLD_r13 = $(ECO2_DESIGN)
FIX_PERIOD_r13 = 12.5
FIX_NEW_g400 = $(G400_DESIGN)
FIX_OLD_g400 = $(G400_OLD_DESIGN)
FIX_PERIOD_g400 = 10

# benches of each release, and the kind of each
FIX_TESTS_r13 = oldest_write_row lane_overflow apb_reset
FIX_TESTS_g400 = oldest_write_row read_port_reset lane_overflow apb_reset
FIX_KIND_oldest_write_row = system
FIX_KIND_read_port_reset = unit
FIX_KIND_lane_overflow = unit
FIX_KIND_apb_reset = unit
FIX_TOP_oldest_write_row = oldest_write_row_tb
FIX_TOP_read_port_reset = read_port_reset_unit_tb
FIX_TOP_lane_overflow = lane_overflow_unit_tb
FIX_TOP_apb_reset = apb_reset_unit_tb

# broken copies, as script:file, in place of the release that a bench mends
FIX_BAD_apb_reset = apb_reset_live_timing.sed:dmc_regs_apb.sv apb_reset_old_ack.sed:dmc_regs_apb.sv \
  apb_reset_held_never_reset.sed:dmc_regs_apb.sv

# Source folder of a design description
fix_src = $(patsubst %/design.json,%/src,$(1))

# Build bench $(2) of release $(1) on the RTL of design $(3) into folder $(4),
# then run it at the release's period into $(4)/run.log
define FIX_RUN
rtl="$$$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(3))"; \
  src=$(call fix_src,$(FIX_NEW_$(1))); \
  extra=; if [ "$(FIX_KIND_$(2))" = system ]; then \
    extra="-I$$$$src/tb $(addprefix $$$$src/tb/,$(FIX_SYSTEM_FILES))"; fi; \
  $(FIX_BUILD) --top-module $(FIX_TOP_$(2)) --Mdir $(4)/obj -o bench $$$$rtl $$$$extra $$$$src/tests/$(FIX_TOP_$(2)).sv \
    $$$$src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v > $(4)/build.log 2>&1 || { tail -20 $(4)/build.log; exit 1; }; \
  timeout 1800 $(4)/obj/bench +seed=1 +period_ns=$(FIX_PERIOD_$(1)) > $(4)/run.log 2>&1 || true
endef

FIX_TARGETS = $(foreach release,$(FIX_RELEASES),$(addprefix fix-test-$(release)-,$(FIX_TESTS_$(release))))

.PHONY: fix-tests $(FIX_TARGETS)
fix-tests: $(FIX_TARGETS)
	@echo "fix-tests: every bench passes on its release and fails on the release that it mends"

define FIX_RULE
fix-test-$(1)-$(2): $(FIX_NEW_$(1)) $(FIX_OLD_$(1))
	@rm -rf $(FIX_DIR)/$(1)/$(2) && mkdir -p $(FIX_DIR)/$(1)/$(2)/new $(FIX_DIR)/$(1)/$(2)/old
	@echo "fix-test $(1) $(2): on the mended copy, logs in $(FIX_DIR)/$(1)/$(2)"
	@$(call FIX_RUN,$(1),$(2),$(FIX_NEW_$(1)),$(FIX_DIR)/$(1)/$(2)/new)
	@grep -qx 'UNIT PASS' $(FIX_DIR)/$(1)/$(2)/new/run.log && ! grep -q 'UNIT FAIL' $(FIX_DIR)/$(1)/$(2)/new/run.log \
	  || { grep -m5 ERROR $(FIX_DIR)/$(1)/$(2)/new/run.log; tail -3 $(FIX_DIR)/$(1)/$(2)/new/run.log; \
	       echo "fix-test $(1) $(2): FAIL on the mended copy"; exit 1; }
	@echo "fix-test $(1) $(2): UNIT PASS on the mended copy"
ifeq ($(FIX_BAD_$(2)),)
	@$(call FIX_RUN,$(1),$(2),$(FIX_OLD_$(1)),$(FIX_DIR)/$(1)/$(2)/old)
	@if grep -q 'UNIT FAIL' $(FIX_DIR)/$(1)/$(2)/old/run.log && ! grep -qx 'UNIT PASS' $(FIX_DIR)/$(1)/$(2)/old/run.log; then \
	  echo "fix-test $(1) $(2): fails on the release that it mends, as it must: $$$$(grep -m1 ERROR $(FIX_DIR)/$(1)/$(2)/old/run.log | cut -c1-160)"; \
	  else echo "fix-test $(1) $(2): FAIL, the bench does not fail on the release that it mends"; exit 1; fi
else
	@for bad in $(FIX_BAD_$(2)); do \
	  script=$$$${bad%%:*}; file=$$$${bad##*:}; name=$$$${script%.sed}; dir=$(FIX_DIR)/$(1)/$(2)/$$$$name; \
	  mkdir -p $$$$dir/src/rtl; cp $(call fix_src,$(FIX_NEW_$(1)))/rtl/*.sv $$$$dir/src/rtl/; \
	  sed -i -f $(call fix_src,$(FIX_NEW_$(1)))/tests/cases/$$$$script $$$$dir/src/rtl/$$$$file; \
	  ! cmp -s $(call fix_src,$(FIX_NEW_$(1)))/rtl/$$$$file $$$$dir/src/rtl/$$$$file || { echo "fix-test $(1) $(2): $$$$script changes nothing"; exit 1; }; \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = [f.replace(sys.argv[2], sys.argv[3], 1) for f in d["files"]]; json.dump(d, open(sys.argv[4], "w"))' \
	    $(FIX_NEW_$(1)) $(call fix_src,$(FIX_NEW_$(1)))/rtl/ $$$$dir/src/rtl/ $$$$dir/design.json; \
	  $(call FIX_RUN,$(1),$(2),$$$$dir/design.json,$$$$dir); \
	  if grep -q 'UNIT FAIL' $$$$dir/run.log && ! grep -qx 'UNIT PASS' $$$$dir/run.log; then \
	    echo "fix-test $(1) $(2): fails on $$$$name, as it must: $$$$(grep -m1 ERROR $$$$dir/run.log | cut -c1-160)"; \
	  else echo "fix-test $(1) $(2): FAIL, the bench passes on $$$$name"; exit 1; fi; \
	done
endif
endef

$(foreach release,$(FIX_RELEASES),$(foreach test,$(FIX_TESTS_$(release)),$(eval $(call FIX_RULE,$(release),$(test)))))

# Crossings of 1.2 and 2.0 judged by the entries of 1.3 and 2.1
# In 1.2 and 2.0 rst_apb_n clears the core end of the register handshake, and
# resets the data of a load in flight. The entries of 1.3 and 2.1 name the
# synchronizers that each reset may reach and let only the hold cross to the
# core, so sign-off's crossing check must pass on the netlist of each mended
# release and fail on the netlist of the release that it mends. Each netlist
# is judged in an unplaced database, in the functional mode.
FIX_XING_DIR = $(FIX_DIR)/crossings
FIX_XING_CONFIG_r13 = signoff/dmc13.toml
FIX_XING_CONFIG_g400 = signoff/dmc400.toml
FIX_XING_SYNTH_new_r13 = $(R13_SYNTH)
FIX_XING_SYNTH_old_r13 = $(ECO2_SYNTH)
FIX_XING_SYNTH_new_g400 = $(G400_SYNTH)
FIX_XING_SYNTH_old_g400 = $(G400_OLD_SYNTH)
FIX_XING_DESIGN_new_r13 = $(R13_DESIGN)
FIX_XING_DESIGN_old_r13 = $(ECO2_DESIGN)
FIX_XING_DESIGN_new_g400 = $(G400_DESIGN)
FIX_XING_DESIGN_old_g400 = $(G400_OLD_DESIGN)

# Synthesis of release 2.0, for its crossings
G400_OLD_SYNTH_DIR = $(G400_OLD_DIR)/synth
G400_OLD_SYNTH = $(G400_OLD_SYNTH_DIR)/dmc.synth.v

ifneq ($(SYNTH_DIR),$(G400_OLD_SYNTH_DIR))
$(G400_OLD_SYNTH): $(G400_OLD_DESIGN) $(TOOLS_DIR)/synth.tcl $(G400_FUNC_SDC) $(SRAM_LIB) $(SRAM_LEF)
	$(MAKE) synth SYNTH_DIR=$(G400_OLD_SYNTH_DIR) SYNTH_SDC=$(G400_FUNC_SDC) \
	  RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(G400_OLD_DESIGN)"))["files"]))')"
endif

# Judge netlist $(3) of design $(4) by the entries of release $(1) in folder $(2)
define FIX_XING_RUN
mkdir -p $(2); \
  NETLIST=$(3) SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) OUT_DEF=$(2)/dmc.def \
    $(OPENROAD) -no_splash -exit scripts/netlist_db.tcl > $(2)/netlist_db.log 2>&1 || { tail -20 $(2)/netlist_db.log; exit 1; }; \
  $(PYTHON) scripts/crossing_config.py $(FIX_XING_CONFIG_$(1)) --design $(4) --synth $(3) --def $(2)/dmc.def \
    --out $(2)/crossings.toml || exit 1; \
  status=0; $(SIGNOFF) run $(2)/crossings.toml --only crossings -j 4 --out $(2)/signoff > $(2)/signoff.log 2>&1 || status=$$$$?; \
  grep -e 'crossings' $(2)/signoff.log | grep -i -e pass -e fail | head -3; echo "exit status $$$$status" >> $(2)/signoff.log
endef

.PHONY: fix-crossings fix-crossings-r13 fix-crossings-g400
fix-crossings: fix-crossings-r13 fix-crossings-g400
	@echo "fix-crossings: the entries of 1.3 and 2.1 pass on their netlists and fail on those of 1.2 and 2.0"

define FIX_XING_RULE
fix-crossings-$(1): $(FIX_XING_SYNTH_new_$(1)) $(FIX_XING_SYNTH_old_$(1)) $(FIX_XING_DESIGN_new_$(1)) $(FIX_XING_DESIGN_old_$(1)) \
  scripts/crossing_config.py scripts/netlist_db.tcl
	@echo "fix-crossings $(1): the mended netlist, logs in $(FIX_XING_DIR)/$(1)/new"
	@$(call FIX_XING_RUN,$(1),$(FIX_XING_DIR)/$(1)/new,$(FIX_XING_SYNTH_new_$(1)),$(FIX_XING_DESIGN_new_$(1)))
	@grep -q '^exit status 0$$$$' $(FIX_XING_DIR)/$(1)/new/signoff.log && grep -q '^PASS  *crossings' $(FIX_XING_DIR)/$(1)/new/signoff.log \
	  || { tail -20 $(FIX_XING_DIR)/$(1)/new/signoff.log; echo "fix-crossings $(1): FAIL on the mended netlist"; exit 1; }
	@echo "fix-crossings $(1): the netlist of the release that it mends, logs in $(FIX_XING_DIR)/$(1)/old"
	@$(call FIX_XING_RUN,$(1),$(FIX_XING_DIR)/$(1)/old,$(FIX_XING_SYNTH_old_$(1)),$(FIX_XING_DESIGN_old_$(1)))
	@! grep -q '^exit status 0$$$$' $(FIX_XING_DIR)/$(1)/old/signoff.log && grep -q '^FAIL  *crossings' $(FIX_XING_DIR)/$(1)/old/signoff.log \
	  && grep -q 'rst_apb_n (asynchronous) to u_apb_regs.u_handshake_rst_core' $(FIX_XING_DIR)/$(1)/old/signoff.log \
	  || { tail -20 $(FIX_XING_DIR)/$(1)/old/signoff.log; echo "fix-crossings $(1): FAIL, the old netlist passes"; exit 1; }
	@echo "fix-crossings $(1): fails on the release that it mends, as it must: $$$$(grep -m1 -o 'fail unlisted.\{0,140\}' $(FIX_XING_DIR)/$(1)/old/signoff.log)"
endef

$(foreach release,$(FIX_RELEASES),$(eval $(call FIX_XING_RULE,$(release))))
