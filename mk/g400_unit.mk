# Release 2.1: unit benches of the units that 2.0 changed
#
# Each bench is built with every RTL file of 2.1, the kit's cell models and
# the bench's SRAM model, and run once on the copy of 2.1 and once on each
# broken copy named for it, which must fail. A broken copy is one sed script
# applied to one file.

G400_UNIT_DIR = $(G400_DIR)/unit
G400_UNITS = read_port write_port refresh pick
G400_UNIT_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
G400_UNIT_BUILD = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
  -v $(G400_UNIT_CELLS)/primitives.v -v $(G400_UNIT_CELLS)/sky130_fd_sc_hd.v -v $(G400_SRC)/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

# broken copies of each unit, as script:file
G400_UNIT_BAD_read_port = read_port_credit_five.sed:dmc_read_return.sv
G400_UNIT_BAD_write_port = write_port_ready_count.sed:dmc_write_path.sv
G400_UNIT_BAD_refresh = refresh_due_on_time.sed:dmc_refresh.sv refresh_no_reload.sed:dmc_refresh.sv
G400_UNIT_BAD_pick = pick_grant_on_burst_slot.sed:dmc_scheduler.sv refresh_due_on_time.sed:dmc_refresh.sv

.PHONY: g400-unit $(addprefix g400-unit-,$(G400_UNITS))
g400-unit: $(addprefix g400-unit-,$(G400_UNITS))
	@echo "g400-unit: every unit bench passes on 2.1 and fails on each broken copy"

$(addprefix g400-unit-,$(G400_UNITS)): g400-unit-%: $(G400_DESIGN)
	@rm -rf $(G400_UNIT_DIR)/$* && mkdir -p $(G400_UNIT_DIR)/$*
	@echo "g400-unit $*: building on release 2.1, logs in $(G400_UNIT_DIR)/$*"
	@rtl="$$(python3 -c 'import json; print(" ".join(json.load(open("$(G400_DESIGN)"))["files"]))')"; \
	  $(G400_UNIT_BUILD) --top-module $*_unit_tb --Mdir $(G400_UNIT_DIR)/$*/good -o unit $$rtl $(G400_SRC)/tests/$*_unit_tb.sv \
	    > $(G400_UNIT_DIR)/$*/good_build.log 2>&1 || { tail -20 $(G400_UNIT_DIR)/$*/good_build.log; exit 1; }
	@$(G400_UNIT_DIR)/$*/good/unit +seed=1 > $(G400_UNIT_DIR)/$*/good.log 2>&1 || true
	@grep -qx 'UNIT PASS' $(G400_UNIT_DIR)/$*/good.log && ! grep -q 'UNIT FAIL' $(G400_UNIT_DIR)/$*/good.log \
	  || { grep -m5 ERROR $(G400_UNIT_DIR)/$*/good.log; tail -3 $(G400_UNIT_DIR)/$*/good.log; echo "g400-unit $*: FAIL on release 2.1"; exit 1; }
	@echo "g400-unit $*: UNIT PASS on release 2.1"
	@test -n "$(G400_UNIT_BAD_$*)" || { echo "g400-unit $*: FAIL, no broken copy named"; exit 1; }
	@for bad in $(G400_UNIT_BAD_$*); do \
	  script=$${bad%%:*}; file=$${bad##*:}; name=$${script%.sed}; \
	  rm -rf $(G400_UNIT_DIR)/$*/$$name && mkdir -p $(G400_UNIT_DIR)/$*/$$name/rtl; \
	  cp $(G400_SRC)/rtl/*.sv $(G400_UNIT_DIR)/$*/$$name/rtl/; \
	  sed -i -f $(G400_SRC)/tests/cases/$$script $(G400_UNIT_DIR)/$*/$$name/rtl/$$file; \
	  ! cmp -s $(G400_SRC)/rtl/$$file $(G400_UNIT_DIR)/$*/$$name/rtl/$$file || { echo "g400-unit $*: $$script changes nothing"; exit 1; }; \
	  rtl="$$(python3 -c 'import json; print(" ".join(json.load(open("$(G400_DESIGN)"))["files"]))' | sed 's#$(G400_SRC)/rtl/#$(G400_UNIT_DIR)/$*/'$$name'/rtl/#g')"; \
	  $(G400_UNIT_BUILD) --top-module $*_unit_tb --Mdir $(G400_UNIT_DIR)/$*/$$name/obj -o unit $$rtl $(G400_SRC)/tests/$*_unit_tb.sv \
	    > $(G400_UNIT_DIR)/$*/$$name/build.log 2>&1 || { tail -20 $(G400_UNIT_DIR)/$*/$$name/build.log; exit 1; }; \
	  $(G400_UNIT_DIR)/$*/$$name/obj/unit +seed=1 > $(G400_UNIT_DIR)/$*/$$name/run.log 2>&1 || true; \
	  if grep -q 'UNIT FAIL' $(G400_UNIT_DIR)/$*/$$name/run.log && ! grep -qx 'UNIT PASS' $(G400_UNIT_DIR)/$*/$$name/run.log; then \
	    echo "g400-unit $*: fails on $$name, as it must: $$(grep -m1 ERROR $(G400_UNIT_DIR)/$*/$$name/run.log | cut -c1-150)"; \
	  else echo "g400-unit $*: FAIL, the bench passes on $$name"; exit 1; fi; \
	done
