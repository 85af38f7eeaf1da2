# Testbench build and runs in Verilator

BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
PDK_ROOT ?= /opt/pdk
BENCH_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# bench sources in compile order
BENCH_FILES = \
  tb/tb_dmc_pkg.sv \
  tb/tb_clocks.sv \
  tb/tb_lane_phy.sv \
  tb/tb_ddr2_model.sv \
  tb/tb_host.sv \
  tb/tb_apb_master.sv \
  tb/tb_ref_model.sv \
  tb/tb_scoreboard.sv \
  tb/tb_dmc.sv

# the runs that design.json lists
BENCH_RUNS ?= $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

BENCH_BINARY = $(BENCH_DIR)/obj/tb_dmc

.PHONY: bench-build bench-runs
bench-build: $(BENCH_BINARY)

# kit cells from the kit's functional models, the SRAM from the bench's own model
$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES) tb/ref_ecc_tables.svh tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module tb_dmc --timescale 1ns/1ps -Itb -DFUNCTIONAL -DUNIT_DELAY= \
	  -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/obj -o tb_dmc \
	  $(BENCH_RTL) $(BENCH_FILES) tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	  -v $(BENCH_CELLS)/primitives.v -v $(BENCH_CELLS)/sky130_fd_sc_hd.v \
	  > $(BENCH_DIR)/build.log 2>&1 || { grep -B2 -A6 "%Error" $(BENCH_DIR)/build.log | head -60; exit 1; }

# each run must end with BENCH PASS; the time of all runs is printed
bench-runs: $(BENCH_BINARY)
	@start=$$(date +%s.%N); failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | tr -d '+' | tr '=' '-' | tr ',' '_'); \
	  one=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args +period_ns=12.5 > $(BENCH_DIR)/$$name.log 2>&1; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)$$" $(BENCH_DIR)/$$name.log | tail -1); \
	  printf "%-40s %-11s %6.1f s\n" "$$args" "$${verdict:-no verdict}" $$(echo "$$(date +%s.%N) - $$one" | bc); \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	printf "all runs %6.1f s\n" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	exit $$failed

# the bench must fail on a block whose start-up count is too short
BENCH_BAD = $(BENCH_DIR)/bad
bench-bad-input:
	rm -rf $(BENCH_BAD)
	mkdir -p $(BENCH_BAD)/rtl
	cp $(BENCH_RTL) $(BENCH_BAD)/rtl/
	sed -i -f tests/cases/bench_short_startup.sed $(BENCH_BAD)/rtl/dmc_pkg.sv
	! cmp -s rtl/dmc_pkg.sv $(BENCH_BAD)/rtl/dmc_pkg.sv
	$(MAKE) -f tb/bench.mk BENCH_DIR=$(BENCH_BAD) BENCH_RTL="$(addprefix $(BENCH_BAD)/,$(BENCH_RTL))" bench-build
	$(BENCH_BAD)/obj/tb_dmc +test=reset_random +seed=1 +period_ns=12.5 > $(BENCH_BAD)/run.log 2>&1 || true
	grep -q "inside the start-up count" $(BENCH_BAD)/run.log
	grep -qx "BENCH FAIL" $(BENCH_BAD)/run.log
	@echo "bench-bad-input: the bench fails on a short start-up count, as it must"

.PHONY: bench-bad-input

# each case breaks a copy of the RTL as a missing rule or a surviving mutant would, and its run must then fail
BENCH_FAULTS = starve_rule starve_read_rule tras_clamp lane1_scan apb_scan lane2_reset bank7_row faw_window \
  apb_late_idle apb_psel_edge tras_row_event

fault_file_starve_rule = rtl/dmc_scheduler.sv
fault_sed_starve_rule  = s/assign pre_young_ok = pre_ok & ~ready_hit_bank;/assign pre_young_ok = pre_ok;/
fault_run_starve_rule  = +test=order +seed=3
fault_says_starve_rule = PRE to bank 0 at cycle

fault_file_starve_read_rule = rtl/dmc_scheduler.sv
fault_sed_starve_read_rule  = s/assign wr_young_ok  = wr_first_ok & {8{!oldest_hit_read}};/assign wr_young_ok  = wr_first_ok;/
fault_run_starve_read_rule  = +test=starve_read +seed=3
fault_says_starve_read_rule = BENCH ERROR oldest read

fault_file_tras_clamp = rtl/dmc_regs_apb.sv
fault_sed_tras_clamp  = s/at_least(12'(apb_pwdata\[20:16\]), 12'd2)/at_least(12'(apb_pwdata[20:16]), 12'd1)/
fault_run_tras_clamp  = +test=order +seed=3
fault_says_tras_clamp = after t_ras 1 and t_rcd 1

fault_file_lane1_scan = rtl/dmc.sv
fault_sed_lane1_scan  = /u_lane_clk_mux1 (/,/);/s/(scan_clk)/(1'b1)/
fault_run_lane1_scan  = +test=reset +seed=7
fault_says_lane1_scan = reads in capture mode: traffic did not drain

fault_file_apb_scan = rtl/dmc.sv
fault_sed_apb_scan  = /u_apb_clk_mux (/,/);/s/(scan_clk)/(1'b1)/
fault_run_apb_scan  = +test=reset +seed=7
fault_says_apb_scan = APB: no pready

fault_file_lane2_reset = rtl/dmc.sv
fault_sed_lane2_reset  = s/scan_mode ? {3{rst_core_n}} : lane_rst_core_n;/scan_mode ? {~rst_core_n, rst_core_n, rst_core_n} : lane_rst_core_n;/
fault_run_lane2_reset  = +test=reset +seed=7
fault_says_lane2_reset = reads in capture mode: traffic did not drain

# bit 2 of bank 7's row record inverted on every edge that keeps it
fault_file_bank7_row  = rtl/dmc_bank.sv
fault_sed_bank7_row   = s/^module dmc_bank (/module dmc_bank \#(parameter logic [13:0] ROW_FLIP = 14'h0) (/; s/^\( *\)row_q <= activate_row_q;/\1row_q <= activate_row_q;\n\1end else begin\n\1row_q <= row_q ^ ROW_FLIP;/
fault_file2_bank7_row = rtl/dmc_scheduler.sv
fault_sed2_bank7_row  = s/dmc_bank u_bank (/dmc_bank \#(.ROW_FLIP(b == 7 ? 14'h4 : 14'h0)) u_bank (/
fault_run_bank7_row   = +test=fault +seed=8
fault_says_bank7_row  = BENCH ERROR

fault_file_faw_window = rtl/dmc_scheduler.sv
fault_sed_faw_window  = s/faw_d\[k\] = faw_q\[k\] - 5'(faw_q\[k\] != 5'd0);/faw_d[k] = (faw_q[k] ^ ((k == 0) ? 5'd4 : 5'd0)) - 5'(faw_q[k] != 5'd0);/
fault_run_faw_window  = +test=random +seed=11
fault_says_faw_window = t_faw (first to fifth ACT) violated

# the APB end back in idle one cycle after the access phase, so a setup phase with apb_psel held is missed
fault_file_apb_late_idle = rtl/dmc_regs_apb.sv
fault_sed_apb_late_idle  = s/^          state_q <= APB_IDLE;/          state_q <= (state_q == APB_END) ? apb_state_t'(2'd3) : APB_IDLE;/
fault_run_apb_late_idle  = +test=reset_transfer +seed=10
fault_says_apb_late_idle = wait states, expected none

# a transfer started only on a rising apb_psel
fault_file_apb_psel_edge = rtl/dmc_regs_apb.sv
fault_sed_apb_psel_edge  = s/^  assign start = (state_q == APB_IDLE) && apb_psel;/  logic psel_q;\n  always_ff @(posedge apb_clk) psel_q <= apb_psel;\n  assign start = (state_q == APB_IDLE) \&\& apb_psel \&\& !psel_q;/
fault_run_apb_psel_edge  = +test=reset_transfer +seed=10
fault_says_apb_psel_edge = apb_psel held since the previous transfer

# bank 6's row_event stuck at 0 in pre_ok, with the stored t_ras minimum lowered to 1 so that the ports can show it
fault_file_tras_row_event  = rtl/dmc_regs_apb.sv
fault_sed_tras_row_event   = s/at_least(12'(apb_pwdata\[20:16\]), 12'd2)/at_least(12'(apb_pwdata[20:16]), 12'd1)/
fault_file2_tras_row_event = rtl/dmc_scheduler.sv
fault_sed2_tras_row_event  = s/assign pre_ok       = can_precharge & ~row_event & /assign pre_ok       = can_precharge \& ~(row_event \& 8'hBF) \& /
fault_run_tras_row_event   = +test=order +seed=3
fault_says_tras_row_event  = t_ras (ACT to PRE) violated, 1 cycles against 2

define bench_fault
bench-fault-$(1):
	rm -rf $(BENCH_DIR)/fault/$(1)
	mkdir -p $(BENCH_DIR)/fault/$(1)/rtl
	cp $(BENCH_RTL) $(BENCH_DIR)/fault/$(1)/rtl/
	sed -i -e "$(fault_sed_$(1))" $(BENCH_DIR)/fault/$(1)/$(fault_file_$(1))
	! cmp -s $(fault_file_$(1)) $(BENCH_DIR)/fault/$(1)/$(fault_file_$(1))
	$(if $(fault_file2_$(1)),sed -i -e "$(fault_sed2_$(1))" $(BENCH_DIR)/fault/$(1)/$(fault_file2_$(1)))
	$(if $(fault_file2_$(1)),! cmp -s $(fault_file2_$(1)) $(BENCH_DIR)/fault/$(1)/$(fault_file2_$(1)))
	$(MAKE) -f tb/bench.mk BENCH_DIR=$(BENCH_DIR)/fault/$(1) BENCH_RTL="$(addprefix $(BENCH_DIR)/fault/$(1)/,$(BENCH_RTL))" bench-build
	$(BENCH_DIR)/fault/$(1)/obj/tb_dmc $(fault_run_$(1)) +period_ns=12.5 > $(BENCH_DIR)/fault/$(1)/run.log 2>&1 || true
	grep -m 3 -F "$(fault_says_$(1))" $(BENCH_DIR)/fault/$(1)/run.log
	grep -qx "BENCH FAIL" $(BENCH_DIR)/fault/$(1)/run.log
	@echo "bench-fault-$(1): $(fault_run_$(1)) fails on the broken copy, as it must"
endef

$(foreach case,$(BENCH_FAULTS),$(eval $(call bench_fault,$(case))))

bench-faults: $(addprefix bench-fault-,$(BENCH_FAULTS))

.PHONY: bench-faults $(addprefix bench-fault-,$(BENCH_FAULTS))

# surviving mutants that the ports do not show: each copy must pass every run with the same port digests
BENCH_SURVIVORS = row_event6 read_en_gate bank_busy_gate valid_gate

survivor_file_row_event6     = rtl/dmc_scheduler.sv
survivor_sed_row_event6      = s/assign pre_ok       = can_precharge & ~row_event & /assign pre_ok       = can_precharge \& ~(row_event \& 8'hBF) \& /
survivor_file_read_en_gate   = rtl/dmc_write_path.sv
survivor_sed_read_en_gate    = s/|| read_en_next || read_en_q/|| 1'b1 || read_en_q/
survivor_file_bank_busy_gate = rtl/dmc_scheduler.sv
survivor_sed_bank_busy_gate  = s/|| (|bank_busy) ||/|| 1'b1 ||/
survivor_file_valid_gate     = rtl/dmc_req_queue.sv
survivor_sed_valid_gate      = s/flags_cg_en_q <= accept || in_valid_q || (|valid_q);/flags_cg_en_q <= accept || in_valid_q || 1'b1;/

define bench_survivor
bench-survivor-$(1): $(BENCH_BINARY)
	rm -rf $(BENCH_DIR)/survivor/$(1)
	mkdir -p $(BENCH_DIR)/survivor/$(1)/rtl
	cp $(BENCH_RTL) $(BENCH_DIR)/survivor/$(1)/rtl/
	sed -i -e "$(survivor_sed_$(1))" $(BENCH_DIR)/survivor/$(1)/$(survivor_file_$(1))
	! cmp -s $(survivor_file_$(1)) $(BENCH_DIR)/survivor/$(1)/$(survivor_file_$(1))
	$(MAKE) -f tb/bench.mk BENCH_DIR=$(BENCH_DIR)/survivor/$(1) BENCH_RTL="$(addprefix $(BENCH_DIR)/survivor/$(1)/,$(BENCH_RTL))" bench-build
	@differ=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$$$(echo $$$$run | tr ',' ' '); \
	  real=$$$$($(BENCH_BINARY) $$$$args +period_ns=12.5 | grep -E "port digests|^BENCH (PASS|FAIL)$$$$"); \
	  copy=$$$$($(BENCH_DIR)/survivor/$(1)/obj/tb_dmc $$$$args +period_ns=12.5 | grep -E "port digests|^BENCH (PASS|FAIL)$$$$"); \
	  if [ "$$$$copy" = "$$$$real" ] && echo "$$$$copy" | grep -qx "BENCH PASS"; then verdict="same outputs"; else verdict="DIFFERENT"; differ=1; fi; \
	  printf "%-40s %s\n" "$$$$args" "$$$$verdict"; \
	done; \
	[ $$$$differ = 0 ] && echo "bench-survivor-$(1): every run passes with the outputs of the real RTL"
endef

$(foreach case,$(BENCH_SURVIVORS),$(eval $(call bench_survivor,$(case))))

bench-survivors: $(addprefix bench-survivor-,$(BENCH_SURVIVORS))

.PHONY: bench-survivors $(addprefix bench-survivor-,$(BENCH_SURVIVORS))
