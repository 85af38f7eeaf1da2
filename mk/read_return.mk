# Read return of releases 1.3 and 2.1, from the last lane word to the last
# corrected host word, as the bench's test=latency measures it
#
# Each release runs test=latency +seed=2 with its lane clocks held at 0.98,
# 1.00 and 1.02 of its core period (+lane_period_ns of the grade's bench), and
# once with the test's own lane periods, as sign-off runs it. Release 1.3 runs
# the grade's bench, which at 12.5 ns gives the same port digests as 1.2's own
# bench (make g400-bench-compare), on a copy of its sources; release 2.1 runs
# its own bench. The worst read return of each run is printed; a run without
# BENCH PASS or without its summary line fails the target.

READ_RETURN_DIR = $(DMC_BUILD)/read_return
READ_RETURN_R13_SRC = $(READ_RETURN_DIR)/r13_src
READ_RETURN_R13_BENCH = $(READ_RETURN_DIR)/r13_bench/obj/tb_dmc
READ_RETURN_SHARES = 0.98 1.00 1.02

.PHONY: read-return

# 1.3's sources with the grade's bench in place of 1.2's
$(READ_RETURN_R13_BENCH): $(R13_DESIGN) $(G400_COPY_DESIGN)
	rm -rf $(READ_RETURN_R13_SRC)
	mkdir -p $(READ_RETURN_DIR)
	cp -r $(R13_SRC) $(READ_RETURN_R13_SRC)
	rm -rf $(READ_RETURN_R13_SRC)/tb
	cp -r $(G400_COPY_SRC)/tb $(READ_RETURN_R13_SRC)/tb
	$(MAKE) --no-print-directory -C $(READ_RETURN_R13_SRC) -f tb/bench.mk BENCH_THREADS=$(THREADS) \
	  BENCH_DIR=$(READ_RETURN_DIR)/r13_bench bench-build

# args: release name, bench binary, core period in ns
define READ_RETURN_RUNS
	@mkdir -p $(READ_RETURN_DIR)/$(1)
	@failed=0; \
	for share in $(READ_RETURN_SHARES) own; do \
	  if [ $$share = own ]; then lanes=""; else lanes=+lane_period_ns=$$(echo "$$share * $(3)" | bc -l); fi; \
	  log=$(READ_RETURN_DIR)/$(1)/latency_$$share.log; \
	  $(2) +test=latency +seed=2 +period_ns=$(3) $$lanes > $$log 2>&1; \
	  verdict=$$(grep -xE "BENCH (PASS|FAIL)" $$log | tail -1); \
	  worst=$$(sed -n 's/.*summary: worst read return \([0-9.]*\) core cycles over \([0-9]*\) reads.*/\1 cycles over \2 reads/p' $$log); \
	  printf "read-return: %s at %s ns, lanes %-4s %-11s %s\n" $(1) $(3) $$share "$${verdict:-no verdict}" "$${worst:-no summary line}"; \
	  [ "$$verdict" = "BENCH PASS" ] && [ -n "$$worst" ] || failed=1; \
	done; \
	[ $$failed = 0 ]
endef

read-return: $(READ_RETURN_R13_BENCH) $(G400_BENCH)
	$(call READ_RETURN_RUNS,r13,$(READ_RETURN_R13_BENCH),12.5)
	$(call READ_RETURN_RUNS,g400,$(G400_BENCH),$(G400_PERIOD))
