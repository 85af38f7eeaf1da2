# DDR2-400 grade: each review case on a broken copy of release 2.1
#
# Every fault script under tests/cases/g400_fault_*.sed plants one hand-made
# fault in the logic that 2.0 changed. Its first lines name the file it edits,
# the case that must catch it and any further plusargs:
#   # file: rtl/dmc_read_return.sv
#   # case: +test=stream +seed=15
#   # args: +lane_period_ns=9.8
# The broken copy's bench must end that case with BENCH FAIL. The copies are
# scratch; release 2.1 itself is never changed to suit a case.

G400_FAULTS = $(patsubst tests/cases/g400_fault_%.sed,%,$(wildcard tests/cases/g400_fault_*.sed))
G400_FAULT_DIR = $(G400_DIR)/faults
G400_FAULT_THREADS ?= 2

# The broken copies' benches are compiled without optimization, which takes a
# minute or two where the optimized build takes about 18.
G400_FAULT_OPT = OPT_FAST=-O0 OPT_GLOBAL=-O0

.PHONY: g400-case-faults
g400-case-faults: $(addprefix $(G400_FAULT_DIR)/,$(addsuffix /verdict,$(G400_FAULTS)))
	@echo "g400-case-faults: $(words $(G400_FAULTS)) faults"
	@test $(words $(G400_FAULTS)) -gt 0 || { echo "g400-case-faults: FAIL, no fault scripts"; exit 1; }
	@failed=0; for fault in $(G400_FAULTS); do \
	  printf "%-36s %s\n" $$fault "$$(cat $(G400_FAULT_DIR)/$$fault/verdict)"; \
	  grep -q "^caught" $(G400_FAULT_DIR)/$$fault/verdict || failed=1; \
	done; \
	[ $$failed = 0 ] || { echo "g400-case-faults: FAIL, a fault was not caught by its case"; exit 1; }
	@echo "g400-case-faults: every fault is caught by its case"

# Broken copy, its bench, and the case's verdict
$(G400_FAULT_DIR)/%/verdict: tests/cases/g400_fault_%.sed $(G400_DESIGN)
	@rm -rf $(G400_FAULT_DIR)/$* && mkdir -p $(G400_FAULT_DIR)/$*
	@file=$$(sed -n 's/^# file: *//p' $<); run=$$(sed -n 's/^# case: *//p' $<); args=$$(sed -n 's/^# args: *//p' $<); \
	  test -n "$$file" -a -n "$$run" || { echo "$*: FAIL, no file or case line in $<"; exit 1; }; \
	  cp -r $(G400_SRC) $(G400_FAULT_DIR)/$*/src; \
	  sed -i -f $< $(G400_FAULT_DIR)/$*/src/$$file; \
	  if cmp -s $(G400_SRC)/$$file $(G400_FAULT_DIR)/$*/src/$$file; then \
	    echo "not planted: $$file unchanged" > $@; exit 0; fi; \
	  diff -u $(G400_SRC)/$$file $(G400_FAULT_DIR)/$*/src/$$file > $(G400_FAULT_DIR)/$*/fault.diff; \
	  echo "g400 fault $*: $$file, $$run $$args"; \
	  $(MAKE) --no-print-directory -C $(G400_FAULT_DIR)/$*/src -f tb/bench.mk BENCH_DIR=$(DMC_HOME)/$(G400_FAULT_DIR)/$*/bench \
	    BENCH_THREADS=$(G400_FAULT_THREADS) $(G400_FAULT_OPT) bench-build > $(G400_FAULT_DIR)/$*/build.log 2>&1 \
	    || { echo "not built: the broken copy does not compile" > $@; exit 0; }; \
	  $(G400_FAULT_DIR)/$*/bench/obj/tb_dmc $$run $$args +period_ns=$(G400_PERIOD) > $(G400_FAULT_DIR)/$*/run.log 2>&1; \
	  verdict=$$(grep -xE 'BENCH (PASS|FAIL)' $(G400_FAULT_DIR)/$*/run.log | tail -1); \
	  first=$$(grep -m1 -E 'ERROR|FAIL|MISMATCH' $(G400_FAULT_DIR)/$*/run.log | cut -c1-160); \
	  case "$$verdict" in \
	    "BENCH FAIL") echo "caught: $$run $$args: $$first" > $@;; \
	    "BENCH PASS") echo "MISSED: $$run $$args passes on the broken copy" > $@;; \
	    *) echo "MISSED: $$run $$args gave no verdict" > $@;; \
	  esac
