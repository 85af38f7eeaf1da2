# Testbench runs in Poppy

POPPY ?= poppy
SIM_DIR ?= build/bench/poppy
SIM_SEED ?= 3
SIM_PDK_ROOT ?= $(or $(PDK_ROOT),/opt/pdk)
SIM_CELLS = $(SIM_PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_BENCH = tb/tb_dmc_pkg.sv tb/tb_clocks.sv tb/tb_lane_phy.sv tb/tb_ddr2_model.sv tb/tb_host.sv \
  tb/tb_apb_master.sv tb/tb_ref_model.sv tb/tb_scoreboard.sv tb/tb_dmc.sv

.PHONY: sim-reset-random

$(SIM_DIR)/files.f: design.json $(SIM_BENCH)
	mkdir -p $(SIM_DIR)
	{ echo "-Itb"; echo "-DFUNCTIONAL"; echo "-DUNIT_DELAY="; \
	  for file in $(SIM_RTL) $(SIM_BENCH) tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v; do echo $$file; done; \
	  echo "-v $(SIM_CELLS)/primitives.v"; echo "-v $(SIM_CELLS)/sky130_fd_sc_hd.v"; } > $@

# short reset test from a random start state of the block
sim-reset-random: $(SIM_DIR)/files.f
	@echo "sim-reset-random: seed $(SIM_SEED), log in $(SIM_DIR)/reset_random.log"
	$(POPPY) sim -f $(SIM_DIR)/files.f --top tb_dmc --seed $(SIM_SEED) --threads 4 \
	  --two-state=random:$(SIM_SEED) --two-state-module dmc \
	  +test=reset_random +seed=$(SIM_SEED) +period_ns=12.5 > $(SIM_DIR)/reset_random.log 2>&1 || \
	  { tail -20 $(SIM_DIR)/reset_random.log; exit 1; }
	grep -v "^- " $(SIM_DIR)/reset_random.log | grep -v "^poppy" | tail -1 | grep -qx "BENCH PASS" || \
	  { tail -20 $(SIM_DIR)/reset_random.log; exit 1; }
	grep -c "BENCH ERROR" $(SIM_DIR)/reset_random.log | grep -qx 0
