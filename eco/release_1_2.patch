diff --git a/doc/interface.rst b/doc/interface.rst
index 7a8e3cc..142f616 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -655,12 +655,14 @@ answer in the first access cycle.
      - ``CNT_CORR``
      - core
      - RW
-     - [15:0] host words returned with status corrected
+     - [15:0] host words taken whose own data was corrected (Error
+       capture)
    * - 0x04C
      - ``CNT_UNCORR``
      - core
      - RW
-     - [15:0] host words returned with status uncorrectable
+     - [15:0] host words taken whose own data was uncorrectable (Error
+       capture)
    * - 0x050
      - ``CNT_LANE_OVF``
      - core
@@ -770,23 +772,43 @@ set, clears the capture. While ``VALID`` is 0, ``ERR_ADDR`` and ``ERR_INFO`` rea
 register access. An error word taken at that same edge is kept: it becomes the
 first capture after the clear, with ``OVERFLOW`` at 0. Error words taken after
 your last read of ``ERR_INFO`` and before the clear's edge are cleared with the
-capture. The counters and ``IRQ_STATUS`` still show them. The counters take a
-word two edges after it is taken, so a word taken at the edge just before the
-clear's edge is counted after a ``CTRL.CLEAR``, while the capture drops it.
+capture. ``IRQ_STATUS`` still shows them.
+
+``CNT_CORR`` and ``CNT_UNCORR`` count the error words as the capture takes
+them, each by its own status: a word whose own data was corrected counts in
+``CNT_CORR``, one whose own data was uncorrectable in ``CNT_UNCORR``. The
+eighth word of a read is therefore counted by its own data, never by the worst
+status that it carries on ``host_rd_status``. A counter takes a word at the
+rising edge after the word's take. A clear of a counter, by ``CTRL.CLEAR`` or by
+a write to the counter, takes effect at one rising edge of ``core_clk``: every
+word taken before that edge is dropped, and every word taken at that edge or
+later is counted. ``CTRL.CLEAR`` clears the counters and the capture at the same
+edge, so the two treat every error word alike: a word that the clear drops
+from the capture is not counted after it, and a word that is counted after it
+is captured or sets ``OVERFLOW``. From a ``CTRL.CLEAR`` until the next write to
+``ERR_INFO``, ``CNT_CORR`` or ``CNT_UNCORR``, ``VALID`` reads 1 whenever either
+counter reads more than 0, and ``UNCORR`` reads 1 whenever ``CNT_UNCORR`` does.
+``VALID`` is set at the edge of the take, and the counter one edge later.
 
 The two registers are read in two accesses, and a capture can be made or
 replaced between them. Read ``ERR_INFO``, then ``ERR_ADDR``, then ``ERR_INFO``
 again. If both reads of ``ERR_INFO`` are equal, the address belongs to them.
-Otherwise repeat the three reads. A capture and a replacement each change
-``ERR_INFO``, and a capture can be replaced only once, so the second try
-succeeds unless you clear in between.
-
-``rst_core_n`` clears the capture, and ``rst_apb_n`` alone leaves it. A clear
-that the core has made before ``rst_apb_n`` stays made, although its APB
-transfer does not end. The capture changes nothing else. The counters,
-``IRQ_STATUS`` and ``apb_irq`` take every word as before, so ``CNT_CORR`` and
-``CNT_UNCORR`` also count the eighth word of a read by its status on
-``host_rd_status``.
+Otherwise repeat the three reads. Between two clears ``ERR_INFO`` changes at
+most three times (the capture, the first ``OVERFLOW`` and one replacement), so
+the fourth try succeeds at the latest unless you clear in between. Read the
+counters before ``ERR_INFO``: a word taken between the two reads would
+otherwise show in the counter but not in the capture that you read first.
+
+``rst_core_n`` clears the capture and the counters, and ``rst_apb_n`` alone
+leaves both. A ``CTRL.CLEAR`` that the core has made before ``rst_apb_n`` falls
+stays made, although its APB transfer does not end, and one that the core has
+not made by then is never made. It clears the counters and the capture
+together or not at all. Software that resets the APB domain during a clear
+cannot tell which happened, so it writes ``CTRL.CLEAR`` again after the reset.
+
+The capture changes nothing else. ``IRQ_STATUS`` and ``apb_irq`` take every
+word by its status on ``host_rd_status``, so the eighth word of a read also
+sets the flag of its read's worst status.
 
 CRC recheck of the driven address
 ---------------------------------
diff --git a/rtl/dmc.sv b/rtl/dmc.sv
index bc4d3f1..c50bc32 100644
--- a/rtl/dmc.sv
+++ b/rtl/dmc.sv
@@ -244,6 +244,9 @@ module dmc #(
   logic        recheck_fail;
   logic        ecc_corr_word;
   logic        ecc_uncorr_word;
+  logic        ecc_corr_count;
+  logic        ecc_uncorr_count;
+  logic        ecc_count_wake;
   logic        lane_ovf;
   logic        wlast_mismatch;
   logic        cke_state;
@@ -275,6 +278,9 @@ module dmc #(
     .recheck_fail    (recheck_fail),
     .ecc_corr_word   (ecc_corr_word),
     .ecc_uncorr_word (ecc_uncorr_word),
+    .ecc_corr_count  (ecc_corr_count),
+    .ecc_uncorr_count(ecc_uncorr_count),
+    .ecc_count_wake  (ecc_count_wake),
     .lane_ovf        (lane_ovf),
     .wlast_mismatch  (wlast_mismatch),
     .cke_state       (cke_state),
@@ -600,6 +606,9 @@ module dmc #(
     .rb_slot_free     (rb_slot_free),
     .ecc_corr_word    (ecc_corr_word),
     .ecc_uncorr_word  (ecc_uncorr_word),
+    .ecc_corr_count   (ecc_corr_count),
+    .ecc_uncorr_count (ecc_uncorr_count),
+    .ecc_count_wake   (ecc_count_wake),
     .err_clear        (err_clear),
     .err_addr         (err_addr),
     .err_info         (err_info),
diff --git a/rtl/dmc_apb_regs.sv b/rtl/dmc_apb_regs.sv
index a61fd14..f9fa0ad 100644
--- a/rtl/dmc_apb_regs.sv
+++ b/rtl/dmc_apb_regs.sv
@@ -27,6 +27,9 @@ module dmc_apb_regs
   input  logic        recheck_fail,
   input  logic        ecc_corr_word,
   input  logic        ecc_uncorr_word,
+  input  logic        ecc_corr_count,
+  input  logic        ecc_uncorr_count,
+  input  logic        ecc_count_wake,
   input  logic        lane_ovf,
   input  logic        wlast_mismatch,
   input  logic        cke_state,
@@ -142,6 +145,9 @@ module dmc_apb_regs
     .recheck_fail    (recheck_fail),
     .ecc_corr_word   (ecc_corr_word),
     .ecc_uncorr_word (ecc_uncorr_word),
+    .ecc_corr_count  (ecc_corr_count),
+    .ecc_uncorr_count(ecc_uncorr_count),
+    .ecc_count_wake  (ecc_count_wake),
     .lane_ovf        (lane_ovf),
     .wlast_mismatch  (wlast_mismatch),
     .cke_state       (cke_state),
diff --git a/rtl/dmc_read_path.sv b/rtl/dmc_read_path.sv
index cbd9d62..ed828c2 100644
--- a/rtl/dmc_read_path.sv
+++ b/rtl/dmc_read_path.sv
@@ -39,6 +39,9 @@ module dmc_read_path (
   output logic             rb_slot_free,
   output logic             ecc_corr_word,
   output logic             ecc_uncorr_word,
+  output logic             ecc_corr_count,
+  output logic             ecc_uncorr_count,
+  output logic             ecc_count_wake,
   input  logic             err_clear,
   output logic [21:0]      err_addr,
   output logic [31:0]      err_info,
@@ -193,6 +196,9 @@ module dmc_read_path (
     .slot_release    (slot_release),
     .ecc_corr_word   (ecc_corr_word),
     .ecc_uncorr_word (ecc_uncorr_word),
+    .ecc_corr_count  (ecc_corr_count),
+    .ecc_uncorr_count(ecc_uncorr_count),
+    .ecc_count_wake  (ecc_count_wake),
     .err_addr        (err_addr),
     .err_info        (err_info),
     .busy_next       (host_busy_next)
diff --git a/rtl/dmc_read_return.sv b/rtl/dmc_read_return.sv
index f5cbffd..be746be 100644
--- a/rtl/dmc_read_return.sv
+++ b/rtl/dmc_read_return.sv
@@ -31,6 +31,9 @@ module dmc_read_return (
   output logic             slot_release,
   output logic             ecc_corr_word,
   output logic             ecc_uncorr_word,
+  output logic             ecc_corr_count,
+  output logic             ecc_uncorr_count,
+  output logic             ecc_count_wake,
   output logic [21:0]      err_addr,
   output logic [31:0]      err_info,
   output logic             busy_next
@@ -254,6 +257,16 @@ module dmc_read_return (
     end
   end
 
+  // Words to count, by their own status as the capture takes them, at the
+  // edge of their take. The counters take them one edge later, as a clear at
+  // that edge takes them from the capture.
+  assign ecc_corr_count   = take && head_own_status_q == dmc_pkg::STATUS_CORR;
+  assign ecc_uncorr_count = take && head_own_status_q == dmc_pkg::STATUS_UNCORR;
+
+  // The counters' clock opens at the edge after a take, so the gate is asked
+  // for while the word at the port has an error of its own.
+  assign ecc_count_wake = head_own_status_q != dmc_pkg::STATUS_OK;
+
   // addresses of the reads between stage b and the port
   // At most five words are in flight from launch to take, so they belong to
   // two reads at most, and two entries hold the address of every word there.
diff --git a/rtl/dmc_regs_core.sv b/rtl/dmc_regs_core.sv
index 0b9cbeb..8cf2b75 100644
--- a/rtl/dmc_regs_core.sv
+++ b/rtl/dmc_regs_core.sv
@@ -23,6 +23,9 @@ module dmc_regs_core
   input  logic        recheck_fail,
   input  logic        ecc_corr_word,
   input  logic        ecc_uncorr_word,
+  input  logic        ecc_corr_count,
+  input  logic        ecc_uncorr_count,
+  input  logic        ecc_count_wake,
   input  logic        lane_ovf,
   input  logic        wlast_mismatch,
   input  logic        cke_state,
@@ -225,17 +228,23 @@ module dmc_regs_core
 
   // count error events
   // Each event is counted a cycle late, so that the gated clock of the counters opens on the event.
+  // An error word is counted by its own status, one edge after its take, as the error capture
+  // takes it: a clear that drops a word from the capture drops it from the counters too. The
+  // gated clock is asked for while an error word waits at the port, so that it is open at the
+  // edge after the take.
   logic [4:0] count_event;
+  logic [4:0] count_take;
   logic [4:0] count_event_q;
   logic [4:0] count_clear;
 
   assign count_event = {lane_ovf, ecc_uncorr_word, ecc_corr_word, recheck_fail, crc_fail};
+  assign count_take  = {lane_ovf, ecc_uncorr_count, ecc_corr_count, recheck_fail, crc_fail};
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       count_event_q <= 5'd0;
     end else begin
-      count_event_q <= count_event;
+      count_event_q <= count_take;
     end
   end
 
@@ -286,7 +295,7 @@ module dmc_regs_core
   assign fault_col_arm   = fault_arm_q[3];
 
   // Ask for the gated clock a cycle ahead of each access and each counted event
-  assign cg_request = req_seen || (|count_event);
+  assign cg_request = req_seen || (|count_event) || ecc_count_wake;
 
   // count start-up, release lanes
   logic [5:0] startup_count_q;
