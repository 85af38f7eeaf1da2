# DDR2-400 grade: bench runs and comparison
#
# The runs and review cases take the grade's bench on release 2.1. The
# comparison takes the grade's bench on the RTL of 1.2 (the bench copy)
# against release 1.2's own bench, so that both see the same RTL.

G400_BENCH_DIR = $(G400_DIR)/bench
G400_BENCH = $(G400_BENCH_DIR)/obj/tb_dmc
G400_BASE_BENCH_DIR = $(G400_DIR)/bench_eco2
G400_BASE_BENCH = $(G400_BASE_BENCH_DIR)/obj/tb_dmc
G400_BASE_PERIOD = 12.5
G400_COPY_BENCH_DIR = $(G400_COPY_DIR)/bench
G400_COPY_BENCH = $(G400_COPY_BENCH_DIR)/obj/tb_dmc
G400_BENCH_MAKE = $(MAKE) --no-print-directory -C $(G400_SRC) -f tb/bench.mk BENCH_DIR=$(DMC_HOME)/$(G400_BENCH_DIR)

.PHONY: g400-bench-build g400-bench-runs g400-bench-cases g400-bench-lane-window g400-bench-compare \
  g400-bench-compare-bad-input g400-bench-all

# The grade's bench on 2.1 and on the bench copy, and release 1.2's bench
g400-bench-build: $(G400_BENCH) $(G400_COPY_BENCH) $(G400_BASE_BENCH)

$(G400_BENCH): $(G400_DESIGN)
	@echo "g400: grade's bench on release 2.1 in $(G400_BENCH_DIR)"
	$(G400_BENCH_MAKE) bench-build

$(G400_COPY_BENCH): $(G400_COPY_DESIGN)
	@echo "g400: grade's bench on the RTL of 1.2 in $(G400_COPY_BENCH_DIR)"
	$(MAKE) --no-print-directory -C $(G400_COPY_SRC) -f tb/bench.mk BENCH_DIR=$(DMC_HOME)/$(G400_COPY_BENCH_DIR) bench-build

$(G400_BASE_BENCH): $(ECO2_DESIGN)
	@echo "g400: release 1.2's bench in $(G400_BASE_BENCH_DIR)"
	$(MAKE) --no-print-directory -C $(ECO2_SRC) -f tb/bench.mk BENCH_DIR=$(DMC_HOME)/$(G400_BASE_BENCH_DIR) bench-build

# The twelve runs of design.json at 10 ns and at 12.5 ns
g400-bench-runs: $(G400_BENCH)
	@echo "g400-bench-runs: at $(G400_PERIOD) ns, logs in $(G400_BENCH_DIR)/runs_$(G400_PERIOD)"
	$(G400_BENCH_MAKE) bench-runs BENCH_PERIOD_NS=$(G400_PERIOD) BENCH_LOG_DIR=$(DMC_HOME)/$(G400_BENCH_DIR)/runs_$(G400_PERIOD)
	@echo "g400-bench-runs: at $(G400_BASE_PERIOD) ns, logs in $(G400_BENCH_DIR)/runs_$(G400_BASE_PERIOD)"
	$(G400_BENCH_MAKE) bench-runs BENCH_PERIOD_NS=$(G400_BASE_PERIOD) BENCH_LOG_DIR=$(DMC_HOME)/$(G400_BENCH_DIR)/runs_$(G400_BASE_PERIOD)

# Review cases at both periods
# Both periods run even when the first fails, so that a finding is seen at each.
g400-bench-cases: $(G400_BENCH)
	@failed=0; \
	for period in $(G400_PERIOD) $(G400_BASE_PERIOD); do \
	  echo "g400-bench-cases: at $$period ns, logs in $(G400_BENCH_DIR)/cases_$$period"; \
	  $(G400_BENCH_MAKE) bench-cases BENCH_PERIOD_NS=$$period BENCH_LOG_DIR=$(DMC_HOME)/$(G400_BENCH_DIR)/cases_$$period \
	    || failed=1; \
	done; \
	[ $$failed = 0 ]

# Lane clocks outside the window must fail the run at both periods
g400-bench-lane-window: $(G400_BENCH)
	$(G400_BENCH_MAKE) bench-lane-window BENCH_PERIOD_NS=$(G400_PERIOD)
	$(G400_BENCH_MAKE) bench-lane-window BENCH_PERIOD_NS=$(G400_BASE_PERIOD)

# Port digests and FIGURE lines of each run at 12.5 ns, grade's bench against release 1.2's
# A run counts as the same only when both benches print their digests. The shell variables runs, extra and
# folder give the runs, plusargs for the grade's bench alone and the folder of the logs.
define G400_COMPARE_SCRIPT
differ=0; count=0; rm -rf $$folder; mkdir -p $$folder; \
for run in $$runs; do \
  args=$$(echo $$run | tr ',' ' '); \
  name=$$(echo $$run | tr -d '+' | tr '=' '-' | tr ',' '_'); \
  $(G400_BASE_BENCH) $$args +period_ns=$(G400_BASE_PERIOD) > $$folder/$$name.base.log 2>&1; \
  $(G400_COPY_BENCH) $$args $$extra +period_ns=$(G400_BASE_PERIOD) > $$folder/$$name.g400.log 2>&1; \
  grep -E "port digests|^FIGURE " $$folder/$$name.base.log > $$folder/$$name.base.lines; \
  grep -E "port digests|^FIGURE " $$folder/$$name.g400.log > $$folder/$$name.g400.lines; \
  if grep -q "port digests" $$folder/$$name.base.lines && cmp -s $$folder/$$name.base.lines $$folder/$$name.g400.lines; then \
    verdict=same; \
  else \
    verdict=DIFFERENT; differ=1; \
  fi; \
  printf "%-32s %-9s %2d lines, 1.2: %s, grade: %s\n" "$$args" $$verdict $$(wc -l < $$folder/$$name.g400.lines) \
    "$$(grep -xE 'BENCH (PASS|FAIL)' $$folder/$$name.base.log | tail -1)" \
    "$$(grep -xE 'BENCH (PASS|FAIL)' $$folder/$$name.g400.log | tail -1)"; \
  count=$$((count + 1)); \
done; \
[ $$count -gt 0 ] || echo "no runs compared"; \
[ $$count -gt 0 ] && [ $$differ = 0 ]
endef

G400_COMPARE_DIR = $(G400_DIR)/bench_compare
G400_RUNS = $$(python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(ECO2_SRC)/design.json"))["bench"]["plusargs"]))')

g400-bench-compare: $(G400_COPY_BENCH) $(G400_BASE_BENCH)
	@echo "g400-bench-compare: port digests and FIGURE lines at $(G400_BASE_PERIOD) ns, logs in $(G400_COMPARE_DIR)"
	@runs="$(G400_RUNS)"; extra=""; folder=$(G400_COMPARE_DIR); $(G400_COMPARE_SCRIPT) \
	  || { echo "g400-bench-compare: the benches differ"; exit 1; }
	@echo "g400-bench-compare: every run has the same port digests and FIGURE lines on both benches"

# The comparison must fail when the grade's bench runs its lanes at another period
G400_COMPARE_BAD = $(G400_DIR)/bench_compare_bad

g400-bench-compare-bad-input: $(G400_COPY_BENCH) $(G400_BASE_BENCH)
	@mkdir -p $(G400_COMPARE_BAD)
	@runs="+test=latency,+seed=2 +test=crc,+seed=4"; extra=+lane_period_ns=12.4; folder=$(G400_COMPARE_BAD)/runs; \
	  ! ( $(G400_COMPARE_SCRIPT) ) > $(G400_COMPARE_BAD)/compare.log 2>&1
	grep "DIFFERENT" $(G400_COMPARE_BAD)/compare.log
	grep -q "^+test=latency +seed=2 *DIFFERENT" $(G400_COMPARE_BAD)/compare.log
	@echo "g400-bench-compare-bad-input: lanes held at 12.4 ns give other digests, and the comparison fails, as it must"

# Every bench rule of the grade
g400-bench-all: g400-bench-compare g400-bench-compare-bad-input g400-bench-runs g400-bench-lane-window g400-bench-cases
