# Clock gates closed in the idle window
#
# The wrapper holds the locked bench's top unchanged and watches the block's
# registered gate enables through the idle window of test=workload. It is
# built with the bench's files on release 1.0 and on release 2.1, and on a
# broken copy for each clock-gate mutant that survived the release's sign-off,
# where it must fail. A broken copy is one sed script applied to one file.
# The builds run side by side, GATE_IDLE_JOBS at a time on one thread each.

GATE_IDLE_DIR = $(DMC_BUILD)/gate_idle
GATE_IDLE_JOBS ?= $(THREADS)
GATE_IDLE_TB = tests/gate_idle/gate_idle_tb.sv
GATE_IDLE_CELLS = $(or $(PDK_ROOT),/opt/pdk)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
# The C++ is compiled without optimisation. The bench's tests land in one C++
# file of 13 MB on 2.0, which took 17 minutes to compile at the default -Os on
# one thread, and the slower run stops at the idle window's end.
GATE_IDLE_BUILD = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module gate_idle_tb --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -j 1 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
GATE_IDLE_RTL = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'
GATE_IDLE_BENCH = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))'

# design description, bench folder and core period of each release
GATE_IDLE_DESIGN_1.0 = design.json
GATE_IDLE_BENCH_DIR_1.0 = tb
GATE_IDLE_PERIOD_1.0 = 12.5
GATE_IDLE_DESIGN_2.1 = $(G400_DESIGN)
GATE_IDLE_BENCH_DIR_2.1 = $(G400_SRC)/tb
GATE_IDLE_PERIOD_2.1 = 10

# surviving gate mutants of each release, and the file that each script breaks
GATE_IDLE_BAD_1.0 = bank_busy queue_valid read_en
GATE_IDLE_BAD_2.1 = bank_busy queue_valid
GATE_IDLE_FILE_bank_busy = dmc_scheduler.sv
GATE_IDLE_FILE_queue_valid = dmc_req_queue.sv
GATE_IDLE_FILE_read_en = dmc_write_path.sv

GATE_IDLE_RUNS = $(foreach release,1.0 2.1,$(GATE_IDLE_DIR)/$(release)/real/verdict.txt \
  $(foreach case,$(GATE_IDLE_BAD_$(release)),$(GATE_IDLE_DIR)/$(release)/$(case)/verdict.txt))

.PHONY: gate-idle
gate-idle: $(G400_DESIGN)
	@rm -rf $(GATE_IDLE_DIR)
	@echo "gate-idle: $(words $(GATE_IDLE_RUNS)) builds, $(GATE_IDLE_JOBS) at a time, logs in $(GATE_IDLE_DIR)"
	@$(MAKE) --no-print-directory -j $(GATE_IDLE_JOBS) -O $(GATE_IDLE_RUNS)
	@echo "gate-idle: the gates close in the idle window of 1.0 and 2.1, and each broken copy fails"

# one build and run, as RELEASE/real or RELEASE/CASE
gate_idle_release = $(patsubst %/,%,$(dir $*))
gate_idle_case = $(notdir $*)

$(GATE_IDLE_DIR)/%/verdict.txt: $(GATE_IDLE_TB)
	@rm -rf $(@D) && mkdir -p $(@D)
	@rtl="$$($(GATE_IDLE_RTL) $(GATE_IDLE_DESIGN_$(gate_idle_release)))"; \
	  bench="$$($(GATE_IDLE_BENCH) $(GATE_IDLE_DESIGN_$(gate_idle_release)))"; \
	  if [ $(gate_idle_case) != real ]; then \
	    file=$(GATE_IDLE_FILE_$(gate_idle_case)); script=tests/cases/gate_idle_$(gate_idle_case).sed; \
	    test -n "$$file" || { echo "gate-idle $*: no file named for the case"; exit 1; }; \
	    mkdir -p $(@D)/rtl && cp $$rtl $(@D)/rtl/; \
	    original=$$(echo $$rtl | tr ' ' '\n' | grep "/$$file$$"); \
	    sed -i -f $$script $(@D)/rtl/$$file; \
	    ! cmp -s $$original $(@D)/rtl/$$file || { echo "gate-idle $*: $$script changes nothing"; exit 1; }; \
	    rtl="$$(for source in $$rtl; do echo $(@D)/rtl/$${source##*/}; done)"; \
	  fi; \
	  echo "gate-idle $*: building, log in $(@D)/build.log"; \
	  $(GATE_IDLE_BUILD) -I$(GATE_IDLE_BENCH_DIR_$(gate_idle_release)) --Mdir $(@D)/obj -o gate_idle \
	    $$rtl $$bench $(GATE_IDLE_BENCH_DIR_$(gate_idle_release))/models/sky130_sram_1kbyte_1rw1r_32x256_8.v $(GATE_IDLE_TB) \
	    -v $(GATE_IDLE_CELLS)/primitives.v -v $(GATE_IDLE_CELLS)/sky130_fd_sc_hd.v \
	    > $(@D)/build.log 2>&1 || { grep -B2 -A6 "%Error" $(@D)/build.log | head -40; exit 1; }
	@$(@D)/obj/gate_idle +test=workload +seed=1 +period_ns=$(GATE_IDLE_PERIOD_$(gate_idle_release)) > $(@D)/run.log 2>&1 || true
	@grep "gate idle: " $(@D)/run.log | sed 's/^ */  /'
	@if [ $(gate_idle_case) = real ]; then \
	  grep -qx "GATE IDLE PASS" $(@D)/run.log && ! grep -q "GATE IDLE FAIL" $(@D)/run.log \
	    || { echo "gate-idle $*: FAIL on release $(gate_idle_release)"; exit 1; }; \
	  echo "gate-idle $*: GATE IDLE PASS on release $(gate_idle_release)" | tee $@; \
	else \
	  grep -qx "GATE IDLE FAIL" $(@D)/run.log && ! grep -q "GATE IDLE PASS" $(@D)/run.log \
	    || { echo "gate-idle $*: FAIL, the check passes on the broken copy"; exit 1; }; \
	  echo "gate-idle $*: GATE IDLE FAIL on the broken copy, as it must" | tee $@; \
	fi
