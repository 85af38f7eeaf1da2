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
