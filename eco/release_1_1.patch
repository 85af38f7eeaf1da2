Release 1.1: error capture registers ERR_ADDR and ERR_INFO.
Applied by make (mk/eco.mk) to a copy of the sources under build/eco1/src.

diff --git a/design.json b/design.json
index 2bb3ea1..42c9142 100644
--- a/design.json
+++ b/design.json
@@ -10,6 +10,7 @@
     "rtl/dmc_clock_gate.sv",
     "rtl/dmc_clock_mux.sv",
     "rtl/dmc_crc8.sv",
+    "rtl/dmc_err_capture.sv",
     "rtl/dmc_formatter.sv",
     "rtl/dmc_lane.sv",
     "rtl/dmc_queue_age.sv",
diff --git a/doc/interface.rst b/doc/interface.rst
index f929cf8..054de82 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -589,7 +589,8 @@ answer in the first access cycle.
      - core
      - WO
      - bit 0 ``LOAD``: copy the timing registers into the core and set
-       ``INIT_DONE``; bit 1 ``CLEAR``: clear all counters. Reads 0.
+       ``INIT_DONE``; bit 1 ``CLEAR``: clear all counters and the error
+       capture. Reads 0.
    * - 0x008
      - ``STATUS``
      - core
@@ -664,6 +665,18 @@ answer in the first access cycle.
      - core
      - RW
      - [15:0] lane words dropped by a full elastic buffer
+   * - 0x054
+     - ``ERR_ADDR``
+     - core
+     - RO
+     - [21:0] block address of the captured word's read
+   * - 0x058
+     - ``ERR_INFO``
+     - core
+     - RW
+     - [7:0] ``ID``, [10:8] ``WORD``, bit 16 ``UNCORR``, bit 30
+       ``OVERFLOW``, bit 31 ``VALID``. A write of any value clears the
+       capture.
 
 The timing registers reset to the defaults of the table above, with ``wdl`` = 4
 and ``t_refi`` = 312 (3.9 us, the DDR2 interval above 85 C). A timing field
@@ -723,6 +736,57 @@ applied, so you can poll them.
 The recheck of the driven address and the address check of the read data both
 see the flipped bit, as they would see a fault on the pins.
 
+Error capture
+~~~~~~~~~~~~~
+
+``ERR_ADDR`` and ``ERR_INFO`` keep the first error word since the capture was
+last cleared, so that software can find the read that failed. An error word is
+a host word taken at the host port (``host_rd_valid`` and ``host_rd_ready`` both
+1 at a rising edge of ``core_clk``) whose own check found it corrected or
+uncorrectable. For words 0 to 6 of a read this is the status on
+``host_rd_status``. The eighth word carries the worst status of its read on
+``host_rd_status``, but it is an error word only if its own data was corrected
+or uncorrectable. After a lane overflow every word is uncorrectable, as given
+under Read-data port.
+
+The capture works as follows:
+
+* With ``VALID`` at 0, an error word is captured. ``ERR_ADDR`` takes the block
+  address of its read as the host gave it on ``host_req_addr``, never the
+  address driven to the DRAM, which a pin fault or ``FAULT.ROW`` and
+  ``FAULT.COL`` can change. ``ID`` takes the read's ID, ``WORD`` the word's
+  number (0 to 7) and ``UNCORR`` its status (0 corrected, 1 uncorrectable).
+  ``VALID`` is set and ``OVERFLOW`` is 0.
+* With ``VALID`` at 1, every further error word sets ``OVERFLOW``.
+* If the capture holds a corrected word, the first uncorrectable word replaces
+  it, so that the worst error is kept. ``OVERFLOW`` is set as for any further
+  word. The capture then holds an uncorrectable word, so later words only set
+  ``OVERFLOW``.
+
+A write of any value to ``ERR_INFO``, and a write to ``CTRL`` with ``CLEAR``
+set, clears the capture. While ``VALID`` is 0, ``ERR_ADDR`` and ``ERR_INFO`` read
+0. The clear takes effect at one rising edge of ``core_clk`` during the
+register access. An error word taken at that same edge is kept: it becomes the
+first capture after the clear, with ``OVERFLOW`` at 0. Error words taken after
+your last read of ``ERR_INFO`` and before the clear's edge are cleared with the
+capture. The counters and ``IRQ_STATUS`` still show them. The counters take a
+word two edges after it is taken, so a word taken at the edge just before the
+clear's edge is counted after a ``CTRL.CLEAR``, while the capture drops it.
+
+The two registers are read in two accesses, and a capture can be made or
+replaced between them. Read ``ERR_INFO``, then ``ERR_ADDR``, then ``ERR_INFO``
+again. If both reads of ``ERR_INFO`` are equal, the address belongs to them.
+Otherwise repeat the three reads. A capture and a replacement each change
+``ERR_INFO``, and a capture can be replaced only once, so the second try
+succeeds unless you clear in between.
+
+``rst_core_n`` clears the capture, and ``rst_apb_n`` alone leaves it. A clear
+that the core has made before ``rst_apb_n`` stays made, although its APB
+transfer does not end. The capture changes nothing else. The counters,
+``IRQ_STATUS`` and ``apb_irq`` take every word as before, so ``CNT_CORR`` and
+``CNT_UNCORR`` also count the eighth word of a read by its status on
+``host_rd_status``.
+
 CRC recheck of the driven address
 ---------------------------------
 
@@ -751,7 +815,8 @@ synchronously inside the block.
      - The queue, all requests in flight and their data, the scheduler and
        bank state, the formatter (``phy_cke`` = 0, deselect on both slots),
        the read path, the elastic buffers and lane domains, counters,
-       ``STATUS``, ``IRQ_STATUS``, ``FAULT`` and the core's timing copy.
+       ``STATUS``, ``IRQ_STATUS``, ``FAULT``, the error capture and the
+       core's timing copy.
        DRAM contents are lost, because CKE drops.
      - The APB registers keep their values. A core register access in
        progress ends with ``apb_pslverr`` = 1. ``apb_irq`` falls.
@@ -790,9 +855,10 @@ host request presented in the first cycle after ``rst_core_n`` rises waits for
 Scan
 ----
 
-In shift mode every flip-flop is on one of nine chains from ``scan_in[i]`` to
-``scan_out[i]``: chains 0 to 4 hold the core domain, chains 5 to 7 the lane
+In shift mode every flip-flop of the logic is on one of nine chains from
+``scan_in[i]`` to ``scan_out[i]``: chains 0 to 4 hold the core domain, chains 5 to 7 the lane
 domains 0 to 2 and chain 8 the APB domain. Each flip-flop shifts on the rising
-edge of ``scan_clk``. The internal resets follow ``rst_core_n`` and
+edge of ``scan_clk``. The unused spare flip-flops that the layout holds for
+later changes are on no chain. The internal resets follow ``rst_core_n`` and
 ``rst_apb_n`` directly while ``scan_mode`` is 1, so the tester holds both high
 while it shifts. In functional mode ``scan_out`` has no defined value.
diff --git a/rtl/dmc.sv b/rtl/dmc.sv
index e5455d7..bc4d3f1 100644
--- a/rtl/dmc.sv
+++ b/rtl/dmc.sv
@@ -248,6 +248,9 @@ module dmc #(
   logic        wlast_mismatch;
   logic        cke_state;
   logic        regs_cg_request;
+  logic        err_clear;
+  logic [21:0] err_addr;
+  logic [31:0] err_info;
 
   dmc_apb_regs u_apb_regs (
     .apb_clk         (clk_apb),
@@ -279,6 +282,8 @@ module dmc #(
     .fault_data_done (fault_data_done),
     .fault_row_done  (fault_row_done),
     .fault_col_done  (fault_col_done),
+    .err_addr        (err_addr),
+    .err_info        (err_info),
     .timing          (timing),
     .init_done       (init_done),
     .started         (started),
@@ -293,6 +298,7 @@ module dmc #(
     .fault_col_arm   (fault_col_arm),
     .fault_data_bit  (fault_data_bit),
     .fault_addr_bit  (fault_addr_bit),
+    .err_clear       (err_clear),
     .cg_request      (regs_cg_request)
   );
 
@@ -594,6 +600,9 @@ module dmc #(
     .rb_slot_free     (rb_slot_free),
     .ecc_corr_word    (ecc_corr_word),
     .ecc_uncorr_word  (ecc_uncorr_word),
+    .err_clear        (err_clear),
+    .err_addr         (err_addr),
+    .err_info         (err_info),
     .lane_ovf         (lane_ovf),
     .cg_en_read       (cg_en_read),
     .cg_en_host       (cg_en_host)
diff --git a/rtl/dmc_apb_regs.sv b/rtl/dmc_apb_regs.sv
index 76ad39a..a61fd14 100644
--- a/rtl/dmc_apb_regs.sv
+++ b/rtl/dmc_apb_regs.sv
@@ -34,6 +34,8 @@ module dmc_apb_regs
   input  logic        fault_data_done,
   input  logic        fault_row_done,
   input  logic        fault_col_done,
+  input  logic [21:0] err_addr,
+  input  logic [31:0] err_info,
 
   output timing_t     timing,
   output logic        init_done,
@@ -49,6 +51,7 @@ module dmc_apb_regs
   output logic        fault_col_arm,
   output logic [4:0]  fault_data_bit,
   output logic [3:0]  fault_addr_bit,
+  output logic        err_clear,
   output logic        cg_request
 );
 
@@ -146,6 +149,8 @@ module dmc_apb_regs
     .fault_data_done (fault_data_done),
     .fault_row_done  (fault_row_done),
     .fault_col_done  (fault_col_done),
+    .err_addr        (err_addr),
+    .err_info        (err_info),
     .timing          (timing),
     .init_done       (init_done),
     .started         (started),
@@ -160,6 +165,7 @@ module dmc_apb_regs
     .fault_col_arm   (fault_col_arm),
     .fault_data_bit  (fault_data_bit),
     .fault_addr_bit  (fault_addr_bit),
+    .err_clear       (err_clear),
     .cg_request      (cg_request)
   );
 
diff --git a/rtl/dmc_err_capture.sv b/rtl/dmc_err_capture.sv
new file mode 100644
index 0000000..2685a56
--- /dev/null
+++ b/rtl/dmc_err_capture.sv
@@ -0,0 +1,76 @@
+// Read error capture
+module dmc_err_capture (
+  input  logic        clk,
+  input  logic        clk_gated,
+  input  logic        rst_n,
+
+  input  logic        take,
+  input  logic [1:0]  status,
+  input  logic [7:0]  id,
+  input  logic [21:0] block,
+  input  logic        clear,
+
+  output logic [21:0] err_addr,
+  output logic [31:0] err_info
+);
+
+  logic [2:0]  take_word_q;
+  logic        error_word;
+  logic        uncorr_word;
+  logic        valid_q;
+  logic        overflow_q;
+  logic        uncorr_q;
+  logic        capture;
+  logic [21:0] addr_q;
+  logic [7:0]  id_q;
+  logic [2:0]  word_q;
+
+  // count the words taken at the port
+  // Every read returns eight words, so the count names the word at the port.
+  always_ff @(posedge clk_gated or negedge rst_n) begin
+    if (!rst_n) begin
+      take_word_q <= 3'd0;
+    end else if (take) begin
+      take_word_q <= take_word_q + 3'd1;
+    end
+  end
+
+  // decide the capture
+  assign error_word  = take && (status != dmc_pkg::STATUS_OK);
+  assign uncorr_word = status == dmc_pkg::STATUS_UNCORR;
+
+  // A word taken at the edge of a clear is kept as the first capture after it.
+  assign capture = error_word && (!valid_q || clear || (!uncorr_q && uncorr_word));
+
+  // The flags run on the free clock, because a clear can arrive while the host
+  // return's gate is closed.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      valid_q    <= 1'b0;
+      overflow_q <= 1'b0;
+    end else begin
+      valid_q    <= error_word || (valid_q && !clear);
+      overflow_q <= !clear && (overflow_q || (error_word && valid_q));
+    end
+  end
+
+  // take the fields
+  always_ff @(posedge clk_gated or negedge rst_n) begin
+    if (!rst_n) begin
+      addr_q   <= 22'd0;
+      id_q     <= 8'd0;
+      word_q   <= 3'd0;
+      uncorr_q <= 1'b0;
+    end else if (capture) begin
+      addr_q   <= block;
+      id_q     <= id;
+      word_q   <= take_word_q;
+      uncorr_q <= uncorr_word;
+    end
+  end
+
+  // read 0 while empty
+  assign err_addr = valid_q ? addr_q : 22'd0;
+  assign err_info = valid_q ? {valid_q, overflow_q, 13'd0, uncorr_q, 5'd0, word_q, id_q} : 32'd0;
+
+endmodule
diff --git a/rtl/dmc_read_path.sv b/rtl/dmc_read_path.sv
index 2182738..cbd9d62 100644
--- a/rtl/dmc_read_path.sv
+++ b/rtl/dmc_read_path.sv
@@ -39,6 +39,9 @@ module dmc_read_path (
   output logic             rb_slot_free,
   output logic             ecc_corr_word,
   output logic             ecc_uncorr_word,
+  input  logic             err_clear,
+  output logic [21:0]      err_addr,
+  output logic [31:0]      err_info,
   output logic             lane_ovf,
   output logic             cg_en_read,
   output logic             cg_en_host
@@ -180,6 +183,7 @@ module dmc_read_path (
     .id_slot         (id_slot),
     .id              (id),
     .overflow_seen   (overflow_seen),
+    .err_clear       (err_clear),
     .host_rd_valid   (host_rd_valid),
     .host_rd_ready   (host_rd_ready),
     .host_rd_data    (host_rd_data),
@@ -189,6 +193,8 @@ module dmc_read_path (
     .slot_release    (slot_release),
     .ecc_corr_word   (ecc_corr_word),
     .ecc_uncorr_word (ecc_uncorr_word),
+    .err_addr        (err_addr),
+    .err_info        (err_info),
     .busy_next       (host_busy_next)
   );
 
diff --git a/rtl/dmc_read_return.sv b/rtl/dmc_read_return.sv
index 23652b8..f5cbffd 100644
--- a/rtl/dmc_read_return.sv
+++ b/rtl/dmc_read_return.sv
@@ -18,6 +18,7 @@ module dmc_read_return (
   input  logic [7:0]       id,
 
   input  logic             overflow_seen,
+  input  logic             err_clear,
 
   // host read data
   output logic             host_rd_valid,
@@ -30,6 +31,8 @@ module dmc_read_return (
   output logic             slot_release,
   output logic             ecc_corr_word,
   output logic             ecc_uncorr_word,
+  output logic [21:0]      err_addr,
+  output logic [31:0]      err_info,
   output logic             busy_next
 );
 
@@ -71,6 +74,8 @@ module dmc_read_return (
   host_word_t       c_word;
 
   host_word_t [SKID-1:0] skid_q;
+  logic [SKID-1:0][1:0] skid_own_status_q;
+  logic [1:0]       head_own_status_q;
   logic [1:0]       skid_head_q;
   logic [1:0]       skid_tail_q;
   logic [2:0]       skid_count_q;
@@ -204,7 +209,8 @@ module dmc_read_return (
   for (genvar entry = 0; entry < SKID; entry++) begin : g_skid
     always_ff @(posedge clk_gated) begin
       if (skid_push && skid_tail_q == 2'(entry)) begin
-        skid_q[entry] <= c_word;
+        skid_q[entry]            <= c_word;
+        skid_own_status_q[entry] <= word_status;
       end
     end
   end
@@ -221,6 +227,20 @@ module dmc_read_return (
     end
   end
 
+  // Each word keeps its own status beside the one at the port, because the
+  // eighth word shows the worst of its read.
+  always_ff @(posedge clk_gated or negedge rst_n) begin
+    if (!rst_n) begin
+      head_own_status_q <= dmc_pkg::STATUS_OK;
+    end else if (from_skid) begin
+      head_own_status_q <= skid_own_status_q[skid_head_q];
+    end else if (from_stage) begin
+      head_own_status_q <= word_status;
+    end else if (head_free) begin
+      head_own_status_q <= dmc_pkg::STATUS_OK;
+    end
+  end
+
   // events as each word leaves
   assign slot_release = take && host_rd_last;
 
@@ -234,6 +254,50 @@ module dmc_read_return (
     end
   end
 
+  // addresses of the reads between stage b and the port
+  // At most five words are in flight from launch to take, so they belong to
+  // two reads at most, and two entries hold the address of every word there.
+  logic [1:0][21:0] read_block_q;
+  logic             read_block_wr_q;
+  logic             read_block_rd_q;
+  logic             read_first;
+
+  assign read_first = b_valid_q && (b_pos_q[2:0] == 3'd0);
+
+  always_ff @(posedge clk_gated or negedge rst_n) begin
+    if (!rst_n) begin
+      read_block_wr_q <= 1'b0;
+      read_block_rd_q <= 1'b0;
+    end else begin
+      if (read_first) begin
+        read_block_wr_q <= !read_block_wr_q;
+      end
+      if (take && host_rd_last) begin
+        read_block_rd_q <= !read_block_rd_q;
+      end
+    end
+  end
+
+  always_ff @(posedge clk_gated) begin
+    if (read_first) begin
+      read_block_q[read_block_wr_q] <= block;
+    end
+  end
+
+  // capture the first error word
+  dmc_err_capture u_err_capture (
+    .clk       (clk),
+    .clk_gated (clk_gated),
+    .rst_n     (rst_n),
+    .take      (take),
+    .status    (head_own_status_q),
+    .id        (host_rd_id),
+    .block     (read_block_q[read_block_rd_q]),
+    .clear     (err_clear),
+    .err_addr  (err_addr),
+    .err_info  (err_info)
+  );
+
   // keep the gate open while words wait or move
   assign busy_next = unread || rb_wr_en || launch || m_valid_q || b_valid_q || c_valid_q
                   || head_valid_next || skid_count_next != 3'd0;
diff --git a/rtl/dmc_regs_apb.sv b/rtl/dmc_regs_apb.sv
index 00b9c8e..7624ebb 100644
--- a/rtl/dmc_regs_apb.sv
+++ b/rtl/dmc_regs_apb.sv
@@ -58,6 +58,8 @@ module dmc_regs_apb
       ADDR_CNT_CORR:     setup_sel = SEL_CNT_CORR;
       ADDR_CNT_UNCORR:   setup_sel = SEL_CNT_UNCORR;
       ADDR_CNT_LANE_OVF: setup_sel = SEL_CNT_LANE_OVF;
+      ADDR_ERR_ADDR:     setup_sel = SEL_ERR_ADDR;
+      ADDR_ERR_INFO:     setup_sel = SEL_ERR_INFO;
       default:           setup_sel = SEL_NONE;
     endcase
   end
diff --git a/rtl/dmc_regs_core.sv b/rtl/dmc_regs_core.sv
index 9a8e53a..0b9cbeb 100644
--- a/rtl/dmc_regs_core.sv
+++ b/rtl/dmc_regs_core.sv
@@ -30,6 +30,8 @@ module dmc_regs_core
   input  logic        fault_data_done,
   input  logic        fault_row_done,
   input  logic        fault_col_done,
+  input  logic [21:0] err_addr,
+  input  logic [31:0] err_info,
 
   output timing_t     timing,
   output logic        init_done,
@@ -45,6 +47,7 @@ module dmc_regs_core
   output logic        fault_col_arm,
   output logic [4:0]  fault_data_bit,
   output logic [3:0]  fault_addr_bit,
+  output logic        err_clear,
   output logic        cg_request
 );
 
@@ -88,6 +91,8 @@ module dmc_regs_core
       SEL_CNT_CORR:     core_rdata = {16'd0, count_q[2]};
       SEL_CNT_UNCORR:   core_rdata = {16'd0, count_q[3]};
       SEL_CNT_LANE_OVF: core_rdata = {16'd0, count_q[4]};
+      SEL_ERR_ADDR:     core_rdata = {10'd0, err_addr};
+      SEL_ERR_INFO:     core_rdata = err_info;
       default:          core_rdata = 32'd0;
     endcase
   end
@@ -248,6 +253,9 @@ module dmc_regs_core
     end
   end
 
+  // clear the error capture
+  assign err_clear = clear || (write_strobe && (held_sel == SEL_ERR_INFO));
+
   // arm and clear faults
   logic write_fault;
 
diff --git a/rtl/dmc_regs_pkg.sv b/rtl/dmc_regs_pkg.sv
index 7e3a9a3..723611c 100644
--- a/rtl/dmc_regs_pkg.sv
+++ b/rtl/dmc_regs_pkg.sv
@@ -18,6 +18,8 @@ package dmc_regs_pkg;
   localparam logic [9:0] ADDR_CNT_CORR     = 10'h012;
   localparam logic [9:0] ADDR_CNT_UNCORR   = 10'h013;
   localparam logic [9:0] ADDR_CNT_LANE_OVF = 10'h014;
+  localparam logic [9:0] ADDR_ERR_ADDR     = 10'h015;
+  localparam logic [9:0] ADDR_ERR_INFO     = 10'h016;
 
   localparam logic [31:0] ID_VALUE = 32'h444D_4331;
 
@@ -33,7 +35,9 @@ package dmc_regs_pkg;
     SEL_CNT_RECHECK  = 4'd7,
     SEL_CNT_CORR     = 4'd8,
     SEL_CNT_UNCORR   = 4'd9,
-    SEL_CNT_LANE_OVF = 4'd10
+    SEL_CNT_LANE_OVF = 4'd10,
+    SEL_ERR_ADDR     = 4'd11,
+    SEL_ERR_INFO     = 4'd12
   } core_sel_t;
 
   // number the interrupt bits
