diff --git a/doc/interface.rst b/doc/interface.rst
index 142f616..c581efc 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -2,17 +2,39 @@ Duffeyra-DMC interface specification
 =====================================
 
 Duffeyra-DMC is the command and data path of a DDR2 memory controller for one
-channel of x16 data plus an x8 check device at 320 MT/s. It takes 64-byte read
-and write requests from the host, queues them, schedules DDR2 commands and
-drives the PHY over a 1:2 command and write-data bus. Read data comes back on
-three byte lanes, each in its own strobe clock domain, and is checked and
-corrected at the host port against the address that was issued. This document
-gives everything that can be seen at the ports and registers. You can verify
-the block from it alone. The microarchitecture, floorplan and budgets are in
-the implementation plan.
+channel of x16 data plus an x8 check device at 320 MT/s or 400 MT/s. It takes
+64-byte read and write requests from the host, queues them, schedules DDR2
+commands and drives the PHY over a 1:2 command and write-data bus. Read data
+comes back on three byte lanes, each in its own strobe clock domain, and is
+checked and corrected at the host port against the address that was issued.
+This document gives everything that can be seen at the ports and registers. You
+can verify the block from it alone. The microarchitecture, floorplan and
+budgets are in the implementation plan.
 
 All timing in this document is in core clock cycles unless a unit is given. A
-core cycle is 12.5 ns and holds two DRAM clock cycles (tCK = 6.25 ns).
+core cycle holds two DRAM clock cycles. The block runs in one of two speed
+grades, which differ only in the periods of the core and lane clocks:
+
+.. list-table:: Speed grades
+   :header-rows: 1
+
+   * - Grade
+     - Data rate
+     - Core period
+     - tCK
+   * - 80 MHz
+     - 320 MT/s
+     - 12.5 ns
+     - 6.25 ns
+   * - DDR2-400
+     - 400 MT/s
+     - 10.0 ns
+     - 5.0 ns
+
+Releases 1.0 to 1.2 are specified for the 80 MHz grade. DDR2-400 is added in
+release 2.0, with the same ports, registers and reset values. Every
+requirement holds in both grades as written, in cycles or in ns, such as the
+port timing and the reset lengths.
 
 Clocks and modes
 ----------------
@@ -21,22 +43,28 @@ Clocks and modes
    :header-rows: 1
 
    * - Clock
-     - Period
+     - Period at 80 MHz
+     - Period in DDR2-400
      - Source and rules
    * - ``core_clk``
      - 12.5 ns
+     - 10.0 ns
      - SoC clock generator. Clocks the queue, scheduler, write path, formatter, read path and the core side of the registers.
    * - ``lane_clk0`` to ``lane_clk2``
      - 12.5 ns nominal
+     - 10.0 ns nominal
      - From the PHY, one divided read strobe for each byte lane. Asynchronous to
        the core and to each other, with any phase. It runs only while a read
        is in flight and may stop right after the edge that samples the last
-       word of the last read. Its period must lie between 12.25 and 12.75 ns
-       while it runs.
+       word of the last read. While it runs, its period must lie within 2% of
+       the core period: between 12.25 and 12.75 ns at 80 MHz, and between 9.8
+       and 10.2 ns in DDR2-400.
    * - ``apb_clk``
+     - 20 ns
      - 20 ns
      - SoC peripheral bus, asynchronous to every other clock.
    * - ``scan_clk``
+     - 40 ns
      - 40 ns
      - Test controller. Used only in shift mode.
 
@@ -424,7 +452,10 @@ Timing kept by the scheduler
 
 Each value is a minimum number of core cycles from the first command to the
 second. The defaults meet a DDR2 device at 320 MT/s with CL = 3, AL = 0 and
-BL = 8 at tCK = 6.25 ns.
+BL = 8 at tCK = 6.25 ns, so they belong to the 80 MHz grade. The registers
+reset to them in both grades. In DDR2-400 you must write every timing register
+before you write ``CTRL.LOAD``, with the values given in the integration notes
+(Timing values for DDR2-400).
 
 .. list-table::
    :header-rows: 1
@@ -682,8 +713,8 @@ answer in the first access cycle.
        capture.
 
 The timing registers reset to the defaults of the table above, with ``wdl`` = 4
-and ``t_refi`` = 312 (3.9 us, the DDR2 interval above 85 C). A timing field
-written below its minimum is stored as the minimum: 4 for ``wdl``, 64 for
+and ``t_refi`` = 312 (3.9 us at 80 MHz, the DDR2 interval above 85 C). A timing
+field written below its minimum is stored as the minimum: 4 for ``wdl``, 64 for
 ``t_refi``, 2 for ``t_ras`` and 1 for every other field. A ``t_ras`` of 1 would
 let an entry precharge the row it has just opened, because the row-hit flags
 are recomputed one cycle after an ACT. The core uses its own copy of the
diff --git a/tb/bench.mk b/tb/bench.mk
index 4cb3865..600e170 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -2,6 +2,8 @@
 
 BENCH_DIR ?= build/bench
 BENCH_THREADS ?= 4
+BENCH_PERIOD_NS ?= 12.5
+BENCH_LOG_DIR ?= $(BENCH_DIR)
 PDK_ROOT ?= /opt/pdk
 BENCH_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
 BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
@@ -21,6 +23,9 @@ BENCH_FILES = \
 # the runs that design.json lists
 BENCH_RUNS ?= $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
 
+# cases from the design review, in runs of their own
+BENCH_CASES ?= +test=torn_read,+seed=13 +test=saturation_clear,+seed=14
+
 BENCH_BINARY = $(BENCH_DIR)/obj/tb_dmc
 
 .PHONY: bench-build bench-runs
@@ -38,13 +43,14 @@ $(BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES) tb/ref_ecc_tables.svh tb/models/sky
 
 # each run must end with BENCH PASS; the time of all runs is printed
 bench-runs: $(BENCH_BINARY)
+	@mkdir -p $(BENCH_LOG_DIR)
 	@start=$$(date +%s.%N); failed=0; \
 	for run in $(BENCH_RUNS); do \
 	  args=$$(echo $$run | tr ',' ' '); \
 	  name=$$(echo $$run | tr -d '+' | tr '=' '-' | tr ',' '_'); \
 	  one=$$(date +%s.%N); \
-	  $(BENCH_BINARY) $$args +period_ns=12.5 > $(BENCH_DIR)/$$name.log 2>&1; \
-	  verdict=$$(grep -E "^BENCH (PASS|FAIL)$$" $(BENCH_DIR)/$$name.log | tail -1); \
+	  $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_LOG_DIR)/$$name.log 2>&1; \
+	  verdict=$$(grep -E "^BENCH (PASS|FAIL)$$" $(BENCH_LOG_DIR)/$$name.log | tail -1); \
 	  printf "%-40s %-11s %6.1f s\n" "$$args" "$${verdict:-no verdict}" $$(echo "$$(date +%s.%N) - $$one" | bc); \
 	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
 	done; \
@@ -60,13 +66,34 @@ bench-bad-input:
 	sed -i -f tests/cases/bench_short_startup.sed $(BENCH_BAD)/rtl/dmc_pkg.sv
 	! cmp -s rtl/dmc_pkg.sv $(BENCH_BAD)/rtl/dmc_pkg.sv
 	$(MAKE) -f tb/bench.mk BENCH_DIR=$(BENCH_BAD) BENCH_RTL="$(addprefix $(BENCH_BAD)/,$(BENCH_RTL))" bench-build
-	$(BENCH_BAD)/obj/tb_dmc +test=reset_random +seed=1 +period_ns=12.5 > $(BENCH_BAD)/run.log 2>&1 || true
+	$(BENCH_BAD)/obj/tb_dmc +test=reset_random +seed=1 +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BAD)/run.log 2>&1 || true
 	grep -q "inside the start-up count" $(BENCH_BAD)/run.log
 	grep -qx "BENCH FAIL" $(BENCH_BAD)/run.log
 	@echo "bench-bad-input: the bench fails on a short start-up count, as it must"
 
 .PHONY: bench-bad-input
 
+# the review cases, each of which must end with BENCH PASS
+bench-cases: $(BENCH_BINARY)
+	$(MAKE) -f tb/bench.mk bench-runs BENCH_RUNS="$(BENCH_CASES)"
+
+# the bench must refuse lane clocks 3% slower and 3% faster than the core clock
+BENCH_LANE_BAD = $(BENCH_DIR)/lane_window
+bench-lane-window: $(BENCH_BINARY)
+	rm -rf $(BENCH_LANE_BAD)
+	mkdir -p $(BENCH_LANE_BAD)
+	@for share in 1.03 0.97; do \
+	  lane=$$(echo "$(BENCH_PERIOD_NS) * $$share" | bc -l); \
+	  log=$(BENCH_LANE_BAD)/lane_$$share.log; \
+	  $(BENCH_BINARY) +test=lanes +seed=5 +lane_period_ns=$$lane +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
+	  grep -m 1 "BENCH ERROR lane 0 period" $$log || { echo "bench-lane-window: no refusal of lane period $$lane ns"; exit 1; }; \
+	  grep -qx "BENCH FAIL" $$log || { echo "bench-lane-window: lane period $$lane ns did not fail the run"; exit 1; }; \
+	  ! grep -qx "BENCH PASS" $$log || exit 1; \
+	done
+	@echo "bench-lane-window: lane clocks outside the window of a $(BENCH_PERIOD_NS) ns core clock fail the run, as they must"
+
+.PHONY: bench-cases bench-lane-window
+
 # each case breaks a copy of the RTL as a missing rule or a surviving mutant would, and its run must then fail
 BENCH_FAULTS = starve_rule starve_read_rule tras_clamp lane1_scan apb_scan lane2_reset bank7_row faw_window \
   apb_late_idle apb_psel_edge tras_row_event
@@ -144,7 +171,7 @@ bench-fault-$(1):
 	$(if $(fault_file2_$(1)),sed -i -e "$(fault_sed2_$(1))" $(BENCH_DIR)/fault/$(1)/$(fault_file2_$(1)))
 	$(if $(fault_file2_$(1)),! cmp -s $(fault_file2_$(1)) $(BENCH_DIR)/fault/$(1)/$(fault_file2_$(1)))
 	$(MAKE) -f tb/bench.mk BENCH_DIR=$(BENCH_DIR)/fault/$(1) BENCH_RTL="$(addprefix $(BENCH_DIR)/fault/$(1)/,$(BENCH_RTL))" bench-build
-	$(BENCH_DIR)/fault/$(1)/obj/tb_dmc $(fault_run_$(1)) +period_ns=12.5 > $(BENCH_DIR)/fault/$(1)/run.log 2>&1 || true
+	$(BENCH_DIR)/fault/$(1)/obj/tb_dmc $(fault_run_$(1)) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/fault/$(1)/run.log 2>&1 || true
 	grep -m 3 -F "$(fault_says_$(1))" $(BENCH_DIR)/fault/$(1)/run.log
 	grep -qx "BENCH FAIL" $(BENCH_DIR)/fault/$(1)/run.log
 	@echo "bench-fault-$(1): $(fault_run_$(1)) fails on the broken copy, as it must"
@@ -179,8 +206,8 @@ bench-survivor-$(1): $(BENCH_BINARY)
 	@differ=0; \
 	for run in $(BENCH_RUNS); do \
 	  args=$$$$(echo $$$$run | tr ',' ' '); \
-	  real=$$$$($(BENCH_BINARY) $$$$args +period_ns=12.5 | grep -E "port digests|^BENCH (PASS|FAIL)$$$$"); \
-	  copy=$$$$($(BENCH_DIR)/survivor/$(1)/obj/tb_dmc $$$$args +period_ns=12.5 | grep -E "port digests|^BENCH (PASS|FAIL)$$$$"); \
+	  real=$$$$($(BENCH_BINARY) $$$$args +period_ns=$(BENCH_PERIOD_NS) | grep -E "port digests|^BENCH (PASS|FAIL)$$$$"); \
+	  copy=$$$$($(BENCH_DIR)/survivor/$(1)/obj/tb_dmc $$$$args +period_ns=$(BENCH_PERIOD_NS) | grep -E "port digests|^BENCH (PASS|FAIL)$$$$"); \
 	  if [ "$$$$copy" = "$$$$real" ] && echo "$$$$copy" | grep -qx "BENCH PASS"; then verdict="same outputs"; else verdict="DIFFERENT"; differ=1; fi; \
 	  printf "%-40s %s\n" "$$$$args" "$$$$verdict"; \
 	done; \
diff --git a/tb/tb_clocks.sv b/tb/tb_clocks.sv
index f813964..0dd8628 100644
--- a/tb/tb_clocks.sv
+++ b/tb/tb_clocks.sv
@@ -6,17 +6,10 @@ module tb_clocks (
   output logic scan_clk
 );
 
-  real core_period_ns = 12.5;
+  real core_period_ns = tb_dmc_pkg::run_period_ns();
   real apb_period_ns = 20.0;
   real scan_period_ns = 40.0;
 
-  initial begin
-    if (!$value$plusargs("period_ns=%f", core_period_ns))
-      core_period_ns = 12.5;
-    if (core_period_ns <= 0.0)
-      core_period_ns = 12.5;
-  end
-
   // core clock from time zero
   initial begin
     core_clk = 1'b0;
diff --git a/tb/tb_ddr2_model.sv b/tb/tb_ddr2_model.sv
index 8d2bcc3..90115eb 100644
--- a/tb/tb_ddr2_model.sv
+++ b/tb/tb_ddr2_model.sv
@@ -75,7 +75,7 @@ module tb_ddr2_model (
   bit      armed = 1'b0;
   bit      scheduler_mode = 1'b0;
   bit      idle_window = 1'b0;
-  real     core_period_ns = 12.5;
+  real     core_period_ns = run_period_ns();
   int      read_latency = 10;
   real     lane_offset_ns[3] = '{0.0, 0.0, 0.0};
   command_t command_expected[$];
@@ -263,13 +263,33 @@ module tb_ddr2_model (
     return u_lane0.idle() && u_lane1.idle() && u_lane2.idle() && read_evaluate.size() == 0;
   endfunction
 
-  function automatic void set_lanes(real period0, real period1, real period2, int preamble_max);
+  // lane periods, refused outside the window of the core period
+  function automatic bit set_lanes(real period0, real period1, real period2, int preamble_max);
+    real periods[3];
+    real low;
+    real high;
+    bit  accepted;
+    periods = '{period0, period1, period2};
+    low = LANE_LOW_SHARE * core_period_ns;
+    high = LANE_HIGH_SHARE * core_period_ns;
+    accepted = 1'b1;
+    // Allow 1 ps, the time precision, so that a period on the window's edge passes after rounding.
+    foreach (periods[lane]) begin
+      if (periods[lane] < low - 0.001 || periods[lane] > high + 0.001) begin
+        bench_error($sformatf("lane %0d period %0.3f ns is outside %0.3f to %0.3f ns, the lane window at a core period of %0.3f ns",
+                              lane, periods[lane], low, high, core_period_ns));
+        accepted = 1'b0;
+      end
+    end
+    if (!accepted)
+      return 1'b0;
     u_lane0.period_ns = period0;
     u_lane1.period_ns = period1;
     u_lane2.period_ns = period2;
     u_lane0.preamble_max = preamble_max;
     u_lane1.preamble_max = preamble_max;
     u_lane2.preamble_max = preamble_max;
+    return 1'b1;
   endfunction
 
   function automatic int lane_stops();
diff --git a/tb/tb_dmc.sv b/tb/tb_dmc.sv
index 7aa6ab6..647eeeb 100644
--- a/tb/tb_dmc.sv
+++ b/tb/tb_dmc.sv
@@ -183,7 +183,8 @@ module tb_dmc;
   string       test_name = "workload";
   int          seed = 1;
   logic [31:0] random_state = 32'h1;
-  real         period_ns = 12.5;
+  real         period_ns = run_period_ns();
+  real         scale = period_scale();
   realtime     time_limit_ns = 2.0e6;
   longint      cycle = 0;
   timing_t     timing_loaded;
@@ -590,14 +591,29 @@ module tb_dmc;
                   random_range(random_state, 0, 30), random_range(random_state, 40, 100));
   endtask
 
+  // set the lane periods, all at +lane_period_ns if it is given
+  // A refused period ends the run at once, because nothing after it would run at the clocks that it states.
+  task automatic set_lanes(real period0, real period1, real period2, int preamble_max);
+    real forced;
+    if ($value$plusargs("lane_period_ns=%f", forced)) begin
+      period0 = forced;
+      period1 = forced;
+      period2 = forced;
+    end
+    if (!u_ddr2.set_lanes(period0, period1, period2, preamble_max)) begin
+      step("lane period refused, run stopped");
+      finish_bench();
+    end
+  endtask
+
   // lane clocks near the core period, never slower than the core
   task automatic lanes_streaming();
     real top;
-    top = period_ns > 12.49 ? 12.49 : period_ns;
-    u_ddr2.set_lanes(top - 0.01 * random_range(random_state, 0, 9), top - 0.01 * random_range(random_state, 0, 9),
-                     top - 0.01 * random_range(random_state, 0, 9), 2);
+    top = 12.49 * scale;
+    set_lanes(top - 0.01 * scale * random_range(random_state, 0, 9), top - 0.01 * scale * random_range(random_state, 0, 9),
+              top - 0.01 * scale * random_range(random_state, 0, 9), 2);
     for (int lane = 0; lane < 3; lane++)
-      u_ddr2.lane_offset_ns[lane] = 0.5 * random_range(random_state, 0, 16);
+      u_ddr2.lane_offset_ns[lane] = 0.5 * scale * random_range(random_state, 0, 16);
     u_ddr2.read_latency = random_range(random_state, timing_loaded.wdl + 2, 18);
   endtask
 
@@ -933,9 +949,9 @@ module tb_dmc;
     for (int phase = 0; phase < 4; phase++) begin
       int late;
       late = phase % 3;
-      u_ddr2.set_lanes(12.49 - 0.03 * phase, 12.48 - 0.02 * phase, 12.47 - 0.01 * phase, 2);
+      set_lanes(scale * (12.49 - 0.03 * phase), scale * (12.48 - 0.02 * phase), scale * (12.47 - 0.01 * phase), 2);
       for (int lane = 0; lane < 3; lane++)
-        u_ddr2.lane_offset_ns[lane] = lane == late ? 10.0 : 0.5 * random_range(random_state, 0, 4);
+        u_ddr2.lane_offset_ns[lane] = lane == late ? 10.0 * scale : 0.5 * scale * random_range(random_state, 0, 4);
       u_ddr2.read_latency = phase == 3 ? timing_loaded.wdl + 2 : 20;
       step($sformatf("phase %0d: RD to last lane word up to %0d cycles, lane %0d latest", phase, u_ddr2.read_latency + 3, late));
       u_board.latency_check = 1'b1;
@@ -1175,11 +1191,12 @@ module tb_dmc;
       int last_lane;
       int stops;
       last_lane = i % 3;
-      u_ddr2.set_lanes(12.26 + 0.01 * random_range(random_state, 0, 48), 12.26 + 0.01 * random_range(random_state, 0, 48),
-                       12.26 + 0.01 * random_range(random_state, 0, 48), random_range(random_state, 0, 2));
+      set_lanes(scale * (12.26 + 0.01 * random_range(random_state, 0, 48)),
+                scale * (12.26 + 0.01 * random_range(random_state, 0, 48)),
+                scale * (12.26 + 0.01 * random_range(random_state, 0, 48)), random_range(random_state, 0, 2));
       for (int lane = 0; lane < 3; lane++)
-        u_ddr2.lane_offset_ns[lane] = lane == last_lane ? 8.0 + 0.5 * random_range(random_state, 0, 4)
-                                                        : 0.5 * random_range(random_state, 0, 8);
+        u_ddr2.lane_offset_ns[lane] = lane == last_lane ? scale * (8.0 + 0.5 * random_range(random_state, 0, 4))
+                                                        : scale * 0.5 * random_range(random_state, 0, 8);
       u_ddr2.read_latency = random_range(random_state, timing_loaded.wdl + 2, 19);
       stops = u_ddr2.lane_stops();
       push_read(blocks[random_range(random_state, 0, 11)], 8'(i));
@@ -1191,8 +1208,8 @@ module tb_dmc;
     step("short read streams with slow and fast lane clocks");
     for (int i = 0; i < 8; i++) begin
       real period;
-      period = i % 2 == 0 ? 12.6 : 12.3;
-      u_ddr2.set_lanes(period, period + 0.05, period - 0.05, 2);
+      period = scale * (i % 2 == 0 ? 12.6 : 12.3);
+      set_lanes(period, period + 0.05 * scale, period - 0.05 * scale, 2);
       u_ddr2.read_latency = 12;
       for (int j = 0; j < 3; j++)
         push_read(blocks[random_range(random_state, 0, 11)], 8'(j));
@@ -1207,8 +1224,8 @@ module tb_dmc;
       int reads_before;
       logic [31:0] value;
       clear_irq_and_counters();
-      u_ddr2.set_lanes(12.4, 12.45, 12.48, 0);
-      u_ddr2.lane_offset_ns = '{0.0, 10.0, 10.0};
+      set_lanes(12.4 * scale, 12.45 * scale, 12.48 * scale, 0);
+      u_ddr2.lane_offset_ns = '{0.0, 10.0 * scale, 10.0 * scale};
       u_ddr2.read_latency = 14;
       reads_before = u_ddr2.command_count[DRAM_RD];
       push_read(blocks[0], 8'd60);
@@ -1464,7 +1481,7 @@ module tb_dmc;
       traffic_start(40, traffic_default());
       cycles(40 + 50 * i);
       wait_refresh(2000);
-      #(0.5 + 2.0 * i);
+      #(scale * (0.5 + 2.0 * i));
       if (i % 2 == 0)
         core_reset(100.0);
       else
@@ -1898,6 +1915,8 @@ module tb_dmc;
     int          offset;
     int          zeros;
     logic [7:0]  met;
+    real         aligned_cycles;
+    real         aligned_drift;
     string       kind;
 
     kind = by_ctrl ? "CTRL.CLEAR" : "a write to ERR_INFO";
@@ -1908,6 +1927,10 @@ module tb_dmc;
     push_write(block, 8'd1);
     push_write(alias_block, 8'd1);
     quiesce(2000, "sweep set-up");
+    aligned_cycles = 5.0 * u_clocks.apb_period_ns / period_ns;
+    aligned_drift = aligned_cycles - real'($rtoi(aligned_cycles + 0.5));
+    if (aligned_drift > 0.001 || aligned_drift < -0.001)
+      bench_error($sformatf("five APB cycles hold %0.3f core cycles, so the clear sweeps have no fixed phase", aligned_cycles));
     @(posedge apb_bus_clk);
     sweep_anchor = $realtime;
     previous = 8;
@@ -2008,7 +2031,8 @@ module tb_dmc;
   endtask
 
   // start a register write at the sweep's phase of both clocks and release the held read offset core cycles later
-  // 100 ns holds five APB and eight core cycles, so every aligned APB edge has the same phase to the core clock.
+  // Five APB cycles (100 ns) hold a whole number of core cycles, eight at 12.5 ns and ten at 10 ns, so every
+  // aligned APB edge has the same phase to the core clock.
   task automatic sweep_write_release(input logic [11:0] addr, input logic [31:0] value, input int offset,
                                      output longint start);
     @(posedge apb_bus_clk);
@@ -2229,6 +2253,274 @@ module tb_dmc;
     clear_irq_and_counters();
   endtask
 
+  // ERR_INFO changed once inside each of three tries of the ERR_INFO, ERR_ADDR, ERR_INFO procedure
+  // Three reads wait at the host port: a corrected word that makes the capture, a corrected word that sets
+  // OVERFLOW and an uncorrectable word that replaces the capture. Each read is released a core cycle after the
+  // first read of ERR_INFO in its try ends, and the port is held again in the cycle of its eighth word, before
+  // the next read's first word is offered. The fourth try must be the first to read ERR_INFO twice alike.
+  task automatic torn_read_steps();
+    localparam int CHANGES = 3;
+    localparam int TRIES = 4;
+    logic [21:0] blocks[CHANGES];
+    logic [7:0]  ids[CHANGES] = '{8'h74, 8'h75, 8'h76};
+    logic [31:0] info_expected[CHANGES + 1];
+    logic [31:0] address_expected[CHANGES + 1];
+    logic [31:0] info_first[TRIES];
+    logic [31:0] address[TRIES];
+    logic [31:0] info_second[TRIES];
+    longint      first_end[TRIES];
+    longint      take[CHANGES];
+    int          reads_before;
+    int          tries;
+    int          served;
+    int          released;
+    bit          procedure_over;
+    string       address_seen;
+
+    step("capture: three changes of ERR_INFO, one inside each of three tries of the read procedure");
+    host_settings(1'b1, 0, 0, 100);
+    foreach (blocks[i])
+      blocks[i] = fresh_block(i + 1);
+    faulted_write(blocks[0], 1'b0, 6);
+    faulted_write(blocks[1], 1'b0, 13);
+    faulted_write(blocks[2], 1'b1, 19);
+    capture_clear_check(1'b1, "three changes set-up");
+
+    // the capture, the first OVERFLOW and the replacement, in that order
+    info_expected[0] = 32'h0;
+    info_expected[1] = error_info(1'b1, 1'b0, 1'b0, 0, ids[0]);
+    info_expected[2] = error_info(1'b1, 1'b1, 1'b0, 0, ids[0]);
+    info_expected[3] = error_info(1'b1, 1'b1, 1'b1, 0, ids[2]);
+    address_expected = '{32'h0, {10'd0, blocks[0]}, {10'd0, blocks[0]}, {10'd0, blocks[2]}};
+
+    // hold all three reads at the host port, every word in the block
+    u_host.read_hold = 1'b1;
+    reads_before = u_ddr2.command_count[DRAM_RD];
+    foreach (blocks[i])
+      push_read(blocks[i], ids[i]);
+    for (int i = 0; i < 2000 && !(u_ddr2.command_count[DRAM_RD] - reads_before >= 4 * CHANGES && u_ddr2.lanes_idle()); i++)
+      @(posedge core_clk);
+    cycles(30);
+    if (host_rd_valid !== 1'b1 || u_ddr2.command_count[DRAM_RD] - reads_before < 4 * CHANGES)
+      bench_error("three changes: the three reads are not all waiting at the host port");
+    capture_expect("three reads held at the host port", 1'b0, '0, '0, 0, 1'b0, 1'b0);
+
+    // run the procedure and release one read inside each of the first three tries
+    tries = 0;
+    served = 0;
+    procedure_over = 1'b0;
+    fork
+      begin
+        while (tries < TRIES) begin
+          reg_read(REG_ERR_INFO, info_first[tries]);
+          first_end[tries] = u_board.cycle;
+          served++;
+          reg_read(REG_ERR_ADDR, address[tries]);
+          reg_read(REG_ERR_INFO, info_second[tries]);
+          step($sformatf("three changes, try %0d: ERR_INFO 0x%08h, ERR_ADDR 0x%06h, ERR_INFO 0x%08h", tries + 1,
+                         info_first[tries], address[tries], info_second[tries]));
+          tries++;
+          if (info_first[tries - 1] === info_second[tries - 1])
+            break;
+        end
+        procedure_over = 1'b1;
+      end
+      begin
+        for (int change = 0; change < CHANGES; change++) begin
+          take[change] = -1;
+          while (served <= change && !procedure_over)
+            @(posedge core_clk);
+          if (served <= change)
+            break;
+          @(posedge core_clk);
+          #(1.0);
+          released = u_board.id_responses[ids[change]];
+          u_host.read_hold = 1'b0;
+          while (u_board.id_responses[ids[change]] == released) begin
+            @(posedge core_clk);
+            #(period_ns / 4.0);
+          end
+          u_host.read_hold = 1'b1;
+          take[change] = u_board.take_cycle[0];
+        end
+      end
+    join
+    quiesce(2000, "three changes released");
+
+    // each of the first three tries torn by its own change, the fourth read twice alike
+    for (int k = 0; k < CHANGES && k < tries; k++) begin
+      if (info_first[k] !== info_expected[k] || info_second[k] !== info_expected[k + 1])
+        bench_error($sformatf("three changes, try %0d: ERR_INFO 0x%08h, then 0x%08h, expected 0x%08h, then 0x%08h",
+                              k + 1, info_first[k], info_second[k], info_expected[k], info_expected[k + 1]));
+      if (take[k] <= first_end[k])
+        bench_error($sformatf("three changes, try %0d: word 0 of ID %0d taken at core cycle %0d, not after cycle %0d",
+                              k + 1, ids[k], take[k], first_end[k]));
+      if (address[k] !== address_expected[k] && address[k] !== address_expected[k + 1])
+        bench_error($sformatf("three changes, try %0d: ERR_ADDR 0x%08h, neither 0x%08h nor 0x%08h", k + 1, address[k],
+                              address_expected[k], address_expected[k + 1]));
+      if (address_expected[k] === address_expected[k + 1])
+        address_seen = "the same on both sides of the change";
+      else if (address[k] === address_expected[k + 1])
+        address_seen = "read after the change";
+      else
+        address_seen = "read before the change";
+      step($sformatf("three changes, try %0d torn by word 0 of ID %0d at core cycle %0d, ERR_ADDR %s", k + 1, ids[k],
+                     take[k], address_seen));
+    end
+    if (tries != TRIES || info_first[tries - 1] !== info_second[tries - 1]) begin
+      bench_error($sformatf("three changes: %0d tries, the last %s; the procedure needs four, the last read alike",
+                            tries, info_first[tries - 1] === info_second[tries - 1] ? "alike" : "torn"));
+    end else begin
+      if (info_second[tries - 1] !== info_expected[CHANGES] || address[tries - 1] !== address_expected[CHANGES])
+        bench_error($sformatf("three changes: try 4 accepted ERR_INFO 0x%08h and ERR_ADDR 0x%08h, expected 0x%08h and 0x%08h",
+                              info_second[tries - 1], address[tries - 1], info_expected[CHANGES],
+                              address_expected[CHANGES]));
+      capture_compare("three changes, try 4", info_second[tries - 1], address[tries - 1]);
+      step($sformatf("three changes: try 4 accepted ERR_ADDR 0x%06h with ERR_INFO 0x%08h", address[tries - 1],
+                     info_second[tries - 1]));
+    end
+    check_registers("three changes");
+    capture_clear_check(1'b0, "three changes");
+    clear_irq_and_counters();
+  endtask
+
+  // read the blocks in turn at full rate
+  task automatic error_stream(logic [21:0] blocks[$], int reads, string what);
+    step($sformatf("%s: %0d reads", what, reads));
+    for (int n = 0; n < reads; n++) begin
+      while (u_host.requests_waiting() >= 8)
+        @(negedge core_clk);
+      push_read(blocks[n % blocks.size()], 8'(n % 8));
+    end
+    quiesce(8000, what);
+  endtask
+
+  // flip stored bits in words of written blocks, as the DRAM would hold them after an upset
+  task automatic upset_words(logic [21:0] blocks[$], int words, bit uncorrectable);
+    foreach (blocks[i]) begin
+      for (int word = 0; word < words; word++) begin
+        u_ddr2.upset_word(blocks[i], word, uncorrectable ? 24'h3 << 10 : 24'h1 << 6);
+        u_board.u_model.upset(blocks[i], word, uncorrectable ? ST_UNCORR : ST_CORR);
+      end
+    end
+  endtask
+
+  // CTRL.CLEAR at the take of word 4 of an eight-word read, with the counter of the read's kind at its top or
+  // next to it
+  // The clear's core edge comes from the uncorrectable sweep. The words taken before that edge meet a counter
+  // that is saturated or reaches 0xFFFF, and the last of them would be counted at the clear's own edge, where
+  // the clear must win.
+  task automatic saturation_case(logic [21:0] block, bit uncorrectable, logic [7:0] id, logic [31:0] top,
+                                 string what);
+    localparam int MIDDLE = 4;
+    logic [31:0] info;
+    logic [31:0] address;
+    logic [31:0] corrected;
+    logic [31:0] uncorrectable_count;
+    logic [31:0] starting;
+    logic [31:0] subject;
+    logic [31:0] other;
+    longint      start;
+    longint      clear_cycle;
+    int          offset;
+    int          kept;
+    string       where;
+
+    counters_check($sformatf("%s, before the clear", what), corrected, uncorrectable_count);
+    starting = uncorrectable ? uncorrectable_count : corrected;
+    if (starting !== top)
+      bench_error($sformatf("%s: the counter reads 0x%04h before the read, the case needs 0x%04h", what, starting, top));
+    held_read(block, id);
+    offset = int'(clear_edge[1] - release_lag) - MIDDLE;
+    if (offset < 0) begin
+      bench_error($sformatf("%s: CTRL.CLEAR comes too early to meet word %0d", what, MIDDLE));
+      u_host.read_hold = 1'b0;
+      quiesce(2000, "held read released");
+      return;
+    end
+    sweep_clear_release(1'b1, offset, start);
+    clear_cycle = start + clear_edge[1];
+    kept = 8;
+    for (int word = 7; word >= 0; word--)
+      if (u_board.take_cycle[word] >= clear_cycle)
+        kept = word;
+    where = $sformatf("%s, CTRL.CLEAR at the take of word %0d", what, kept);
+
+    // against the model with the clear at its edge, then against the sequence
+    u_board.u_model.clear_at(clear_cycle, 1'b1, 1'b1);
+    reg_read(REG_ERR_INFO, info);
+    reg_read(REG_ERR_ADDR, address);
+    capture_compare(where, info, address);
+    counters_check(where, corrected, uncorrectable_count);
+    clear_agreement(where, corrected, uncorrectable_count, info);
+    subject = uncorrectable ? uncorrectable_count : corrected;
+    other = uncorrectable ? corrected : uncorrectable_count;
+    if (kept < 2 || kept > 5)
+      bench_error($sformatf("%s: the clear landed outside words 2 to 5, so some edge from -2 to 2 met no take", where));
+    if (subject !== 32'(8 - kept) || other !== 32'h0)
+      bench_error($sformatf("%s: %s %0d and %s %0d, the sequence needs %0d and 0", where,
+                            uncorrectable ? "CNT_UNCORR" : "CNT_CORR", subject, uncorrectable ? "CNT_CORR" : "CNT_UNCORR",
+                            other, 8 - kept));
+    if (kept < 8 && (info !== error_info(1'b1, kept < 7, uncorrectable, kept, id) || address !== {10'd0, block}))
+      bench_error($sformatf("%s: ERR_INFO 0x%08h and ERR_ADDR 0x%08h, the sequence needs 0x%08h and 0x%06h", where, info,
+                            address, error_info(1'b1, kept < 7, uncorrectable, kept, id), block));
+    step($sformatf("%s: 0x%04h before the read, takes from edge %0d to %0d of the clear, %0d after it", where, starting,
+                   -kept, 7 - kept, subject));
+    check_registers(what);
+    clear_irq_and_counters();
+  endtask
+
+  // a counter at 0xFFFF, or four words short of it, when CTRL.CLEAR lands in the middle of a read
+  task automatic saturation_clear_steps();
+    localparam int COUNTER_TOP = 65535;
+    logic [21:0] uncorrectable[$];
+    logic [21:0] corrected[$];
+    logic [21:0] partial[$];
+
+    // the clear's core edge and the release lag
+    capture_sweep_steps(1'b1);
+
+    // blocks whose eight words all read uncorrectable or all corrected, and one with three corrected words
+    host_settings(1'b1, 0, 0, 100);
+    for (int i = 0; i < 32; i++) begin
+      uncorrectable.push_back(block_address(130, i / 16, i % 16));
+      corrected.push_back(block_address(130, 2 + i / 16, i % 16));
+    end
+    partial.push_back(fresh_block(4));
+    foreach (uncorrectable[i])
+      push_write(uncorrectable[i], 8'd1);
+    foreach (corrected[i])
+      push_write(corrected[i], 8'd1);
+    push_write(partial[0], 8'd1);
+    quiesce(4000, "saturation set-up");
+    cycles(20);
+    upset_words(uncorrectable, 8, 1'b1);
+    upset_words(corrected, 8, 1'b0);
+    upset_words(partial, 3, 1'b0);
+
+    // CNT_UNCORR saturated well before the clear
+    error_stream(uncorrectable, COUNTER_TOP / 8 + 9, "CNT_UNCORR past 0xFFFF");
+    saturation_case(uncorrectable[5], 1'b1, 8'hE0, 32'hFFFF, "CNT_UNCORR saturated");
+
+    // CNT_CORR at 0xFFFB, so that the word taken just before the clear would bring it to 0xFFFF
+    error_stream(corrected, (COUNTER_TOP - 4) / 8, "CNT_CORR to 0xFFF8");
+    error_stream(partial, 1, "CNT_CORR to 0xFFFB, three words more");
+    saturation_case(corrected[5], 1'b0, 8'hE1, 32'hFFFB, "CNT_CORR four short of 0xFFFF");
+  endtask
+
+  // cases from the design review, each in a run of its own
+  task automatic test_review(string name);
+    bring_up(timing_default());
+    host_settings(1'b1, 0, 0, 100);
+    lanes_streaming();
+    case (name)
+      "torn_read":        torn_read_steps();
+      "saturation_clear": saturation_clear_steps();
+      default:            bench_error($sformatf("unknown review case %s", name));
+    endcase
+    check_registers(name);
+  endtask
+
   // an access to ERR_INFO or ERR_ADDR right after a reset, which may end with pslverr and no effect
   task automatic capture_first_access(bit write, logic [11:0] addr, string what);
     logic [31:0] value;
@@ -2299,7 +2591,7 @@ module tb_dmc;
       traffic_stop = 1'b0;
       traffic_start(100000, traffic_default());
       cycles(random_range(random_state, 150, 600));
-      #(0.1 * random_range(random_state, 0, 125));
+      #(0.1 * scale * random_range(random_state, 0, 125));
 
       case (kind)
         0: begin
@@ -3552,7 +3844,7 @@ module tb_dmc;
 
   task automatic capture_lanes();
     // The lanes are sampled on scan_clk, so their edges sit on the core clock's.
-    u_ddr2.set_lanes(period_ns, period_ns, period_ns, 2);
+    set_lanes(period_ns, period_ns, period_ns, 2);
     u_ddr2.lane_offset_ns = '{0.0, 0.0, 0.0};
     u_ddr2.read_latency = random_range(random_state, timing_loaded.wdl + 2, 18);
   endtask
@@ -3634,8 +3926,6 @@ module tb_dmc;
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
-    if (!$value$plusargs("period_ns=%f", period_ns))
-      period_ns = 12.5;
     random_state = random_seed(seed, 1);
     timing_loaded = timing_default();
 
@@ -3646,8 +3936,9 @@ module tb_dmc;
     u_ddr2.core_period_ns = period_ns;
     u_board.core_period_ns = period_ns;
     case (test_name)
-      "workload", "random", "reset_transfer": time_limit_ns = 3.0e6;
-      default: time_limit_ns = 2.0e6;
+      "workload", "random", "reset_transfer": time_limit_ns = 3.0e6 * scale;
+      "saturation_clear": time_limit_ns = 4.0e6 * scale;
+      default: time_limit_ns = 2.0e6 * scale;
     endcase
     $display("%t test %s, seed %0d, core clock %0.3f ns", $realtime, test_name, seed, period_ns);
     lanes_streaming();
@@ -3682,6 +3973,8 @@ module tb_dmc;
       "reset_random":   test_reset_random();
       "starve", "starve_read", "short_tras", "slot_reuse", "faw", "open_rows", "capture", "tras_bound",
       "apb_hold":       test_alone(test_name);
+      "torn_read", "saturation_clear":
+                        test_review(test_name);
       default:          bench_error($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
diff --git a/tb/tb_dmc_pkg.sv b/tb/tb_dmc_pkg.sv
index c48e273..51968ae 100644
--- a/tb/tb_dmc_pkg.sv
+++ b/tb/tb_dmc_pkg.sv
@@ -27,6 +27,26 @@ package tb_dmc_pkg;
   // requests the queue holds in this build
   localparam int QUEUE_DEPTH = 24;
 
+  // core period of the 80 MHz grade
+  // The bench's times are written for this period and scale with the period of the run.
+  localparam real BASE_PERIOD_NS = 12.5;
+
+  // lane clock window, as a share of the core period
+  localparam real LANE_LOW_SHARE = 0.98;
+  localparam real LANE_HIGH_SHARE = 1.02;
+
+  // core period of the run, from +period_ns
+  function automatic real run_period_ns();
+    real period;
+    if (!$value$plusargs("period_ns=%f", period) || period <= 0.0)
+      period = BASE_PERIOD_NS;
+    return period;
+  endfunction
+
+  function automatic real period_scale();
+    return run_period_ns() / BASE_PERIOD_NS;
+  endfunction
+
   // register fields
   localparam logic [31:0] CTRL_LOAD  = 32'h1;
   localparam logic [31:0] CTRL_CLEAR = 32'h2;
diff --git a/tb/tb_lane_phy.sv b/tb/tb_lane_phy.sv
index 27a0ca0..7a7f33f 100644
--- a/tb/tb_lane_phy.sv
+++ b/tb/tb_lane_phy.sv
@@ -24,7 +24,7 @@ module tb_lane_phy #(
   } lane_sample_t;
 
   // set by the device model
-  real period_ns = 12.45;
+  real period_ns = 12.45 * period_scale();
   int  preamble_max = 2;
 
   lane_word_t   pending[$];
diff --git a/tb/tb_scoreboard.sv b/tb/tb_scoreboard.sv
index a4398db..d1af216 100644
--- a/tb/tb_scoreboard.sv
+++ b/tb/tb_scoreboard.sv
@@ -31,7 +31,7 @@ module tb_scoreboard (
   bit      armed = 1'b0;
   bit      load_started = 1'b0;
   bit      latency_check = 1'b0;
-  real     core_period_ns = 12.5;
+  real     core_period_ns = run_period_ns();
 
   longint  cycle = 0;
   bit      reset_low_now = 1'b0;
