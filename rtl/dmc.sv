// Duffeyra-DMC top level
module dmc #(
  parameter int QUEUE_DEPTH = 24
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        rst_core_n,
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        apb_clk,
  input  logic        rst_apb_n,

  // host request, north
  input  logic        host_req_valid,
  output logic        host_req_ready,
  input  logic        host_req_write,
  input  logic [21:0] host_req_addr,
  input  logic [7:0]  host_req_id,
  input  logic [7:0]  host_req_crc,

  // host write data, north
  input  logic        host_wr_valid,
  output logic        host_wr_ready,
  input  logic [63:0] host_wr_data,
  input  logic        host_wr_last,

  // host read data, north
  output logic        host_rd_valid,
  input  logic        host_rd_ready,
  output logic [63:0] host_rd_data,
  output logic [7:0]  host_rd_id,
  output logic        host_rd_last,
  output logic [1:0]  host_rd_status,

  // PHY command, south
  output logic [1:0]  phy_cke,
  output logic [1:0]  phy_cs_n,
  output logic [1:0]  phy_ras_n,
  output logic [1:0]  phy_cas_n,
  output logic [1:0]  phy_we_n,
  output logic [1:0]  phy_odt,
  output logic [5:0]  phy_ba,
  output logic [27:0] phy_addr,
  output logic [1:0]  phy_cmd_par,

  // PHY write data, south
  output logic        phy_wr_en,
  output logic [95:0] phy_wr_data,
  output logic [11:0] phy_wr_par,

  // read lanes, south
  input  logic [31:0] lane0_data,
  input  logic        lane0_valid,
  input  logic [31:0] lane1_data,
  input  logic        lane1_valid,
  input  logic [31:0] lane2_data,
  input  logic        lane2_valid,

  // APB, west
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // scan, east
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  import dmc_pkg::*;

  // Hold scan_out at 0. Placement stitches the chains later and connects scan_in and scan_out then.
  logic [10:0] unused_inputs;

  assign unused_inputs = {scan_in, apb_paddr[1:0]};
  assign scan_out      = 9'd0;

  // select the clock roots
  logic clk_core;
  logic clk_free;
  logic clk_lane0;
  logic clk_lane1;
  logic clk_lane2;
  logic clk_apb;

  dmc_clock_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_core)
  );

  dmc_clock_mux u_lane_clk_mux0 (
    .clk_func  (lane_clk0),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_lane0)
  );

  dmc_clock_mux u_lane_clk_mux1 (
    .clk_func  (lane_clk1),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_lane1)
  );

  dmc_clock_mux u_lane_clk_mux2 (
    .clk_func  (lane_clk2),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_lane2)
  );

  dmc_clock_mux u_apb_clk_mux (
    .clk_func  (apb_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_apb)
  );

  // synchronize the resets
  logic rst_n;
  logic apb_rst_n;

  dmc_reset_sync u_core_rst_sync (
    .clk       (clk_free),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  dmc_reset_sync u_apb_rst_sync (
    .clk       (clk_apb),
    .rst_n_in  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // gate the core clock
  // The registers that run in every cycle take their clock from a gate that is
  // always open, so that the root net reaches only the gates beside the clock
  // pin and every core register sits the same depth below it.
  dmc_clock_gate u_cg_free (
    .clk         (clk_core),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (clk_free)
  );

  logic cg_en_queue;
  logic cg_en_write;
  logic cg_en_format;
  logic cg_en_read;
  logic cg_en_host;
  logic cg_en_sched;
  logic cg_en_flags;
  logic clk_queue;
  logic clk_write;
  logic clk_format;
  logic clk_read;
  logic clk_host;
  logic clk_sched;
  logic clk_flags;

  dmc_clock_gate u_cg_queue (
    .clk         (clk_core),
    .enable      (cg_en_queue),
    .test_enable (scan_en),
    .gclk        (clk_queue)
  );

  dmc_clock_gate u_cg_write (
    .clk         (clk_core),
    .enable      (cg_en_write),
    .test_enable (scan_en),
    .gclk        (clk_write)
  );

  dmc_clock_gate u_cg_format (
    .clk         (clk_core),
    .enable      (cg_en_format),
    .test_enable (scan_en),
    .gclk        (clk_format)
  );

  dmc_clock_gate u_cg_read (
    .clk         (clk_core),
    .enable      (cg_en_read),
    .test_enable (scan_en),
    .gclk        (clk_read)
  );

  dmc_clock_gate u_cg_host (
    .clk         (clk_core),
    .enable      (cg_en_host),
    .test_enable (scan_en),
    .gclk        (clk_host)
  );

  dmc_clock_gate u_cg_sched (
    .clk         (clk_core),
    .enable      (cg_en_sched),
    .test_enable (scan_en),
    .gclk        (clk_sched)
  );

  dmc_clock_gate u_cg_flags (
    .clk         (clk_core),
    .enable      (cg_en_flags),
    .test_enable (scan_en),
    .gclk        (clk_flags)
  );

  // connect the registers
  timing_t     timing;
  logic        init_done;
  logic        started;
  logic [2:0]  lane_rst_core_n;
  logic        init_cmd_valid;
  logic [2:0]  init_cmd_op;
  logic [2:0]  init_cmd_bank;
  logic [13:0] init_cmd_addr;
  logic        init_cmd_done;
  logic        fault_data1_arm;
  logic        fault_data2_arm;
  logic        fault_row_arm;
  logic        fault_col_arm;
  logic [4:0]  fault_data_bit;
  logic [3:0]  fault_addr_bit;
  logic        fault_data_done;
  logic        fault_row_done;
  logic        fault_col_done;
  logic        crc_fail;
  logic        crc_fatal;
  logic        recheck_fail;
  logic        ecc_corr_word;
  logic        ecc_uncorr_word;
  logic        lane_ovf;
  logic        wlast_mismatch;
  logic        cke_state;
  logic        regs_cg_request;

  dmc_apb_regs u_apb_regs (
    .apb_clk         (clk_apb),
    .apb_rst_n       (apb_rst_n),
    .core_clk        (clk_free),
    .core_clk_gated  (clk_sched),
    .core_rst_n      (rst_n),
    .rst_core_n_raw  (rst_core_n),
    .rst_apb_n_raw   (rst_apb_n),
    .scan_mode       (scan_mode),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_word_addr   (apb_paddr[11:2]),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .crc_fail        (crc_fail),
    .crc_fatal       (crc_fatal),
    .recheck_fail    (recheck_fail),
    .ecc_corr_word   (ecc_corr_word),
    .ecc_uncorr_word (ecc_uncorr_word),
    .lane_ovf        (lane_ovf),
    .wlast_mismatch  (wlast_mismatch),
    .cke_state       (cke_state),
    .init_cmd_done   (init_cmd_done),
    .fault_data_done (fault_data_done),
    .fault_row_done  (fault_row_done),
    .fault_col_done  (fault_col_done),
    .timing          (timing),
    .init_done       (init_done),
    .started         (started),
    .lane_rst_n      (lane_rst_core_n),
    .init_cmd_valid  (init_cmd_valid),
    .init_cmd_op     (init_cmd_op),
    .init_cmd_bank   (init_cmd_bank),
    .init_cmd_addr   (init_cmd_addr),
    .fault_data1_arm (fault_data1_arm),
    .fault_data2_arm (fault_data2_arm),
    .fault_row_arm   (fault_row_arm),
    .fault_col_arm   (fault_col_arm),
    .fault_data_bit  (fault_data_bit),
    .fault_addr_bit  (fault_addr_bit),
    .cg_request      (regs_cg_request)
  );

  // queue and schedule requests
  logic        wb_room;
  logic [4:0]  wb_next_slot;
  logic        wb_filled;
  logic [4:0]  wb_filled_slot;
  logic        wb_alloc_next;
  logic        wb_alloc;
  logic [21:0] wb_alloc_block;
  logic        rb_slot_free;
  sched_cmd_t  cmd;
  logic        act_next;
  logic        queue_busy;

  logic [7:0]                              bank_open;
  logic [7:0][13:0]                        bank_row;
  logic [7:0]                              row_event;
  logic                                    row_event_open;
  logic [13:0]                             row_event_row;
  logic [QUEUE_DEPTH-1:0]                  entry_active;
  logic [QUEUE_DEPTH-1:0]                  entry_free;
  logic [QUEUE_DEPTH-1:0]                  entry_ready;
  logic [QUEUE_DEPTH-1:0]                  entry_write;
  logic [QUEUE_DEPTH-1:0]                  entry_row_hit;
  logic [QUEUE_DEPTH-1:0]                  entry_oldest;
  logic [QUEUE_DEPTH-1:0][7:0]             entry_bank;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] entry_older;
  logic [7:0]                              oldest_miss_bank;
  logic [7:0]                              ready_hit_bank;
  logic                                    oldest_hit_write;
  logic                                    oldest_hit_read;
  logic [QUEUE_DEPTH-1:0][21:0]            entry_block;
  logic [QUEUE_DEPTH-1:0][7:0]             entry_id;
  logic [QUEUE_DEPTH-1:0][7:0]             entry_crc;
  logic [QUEUE_DEPTH-1:0][4:0]             entry_wb_slot;

  dmc_req_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_req_queue (
    .clk            (clk_free),
    .clk_gated      (clk_queue),
    .clk_flags      (clk_flags),
    .rst_n          (rst_n),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_write (host_req_write),
    .host_req_addr  (host_req_addr),
    .host_req_id    (host_req_id),
    .host_req_crc   (host_req_crc),
    .init_done      (init_done),
    .wb_room        (wb_room),
    .wb_next_slot   (wb_next_slot),
    .wb_filled      (wb_filled),
    .wb_filled_slot (wb_filled_slot),
    .wb_alloc_next  (wb_alloc_next),
    .wb_alloc       (wb_alloc),
    .wb_alloc_block (wb_alloc_block),
    .crc_fail       (crc_fail),
    .crc_fatal        (crc_fatal),
    .cg_en            (cg_en_queue),
    .flags_cg_en      (cg_en_flags),
    .bank_open        (bank_open),
    .bank_row         (bank_row),
    .row_event        (row_event),
    .row_event_open   (row_event_open),
    .row_event_row    (row_event_row),
    .entry_active     (entry_active),
    .entry_free       (entry_free),
    .queue_busy       (queue_busy),
    .entry_ready      (entry_ready),
    .entry_write      (entry_write),
    .entry_row_hit    (entry_row_hit),
    .entry_oldest     (entry_oldest),
    .entry_bank       (entry_bank),
    .entry_older      (entry_older),
    .oldest_miss_bank (oldest_miss_bank),
    .ready_hit_bank   (ready_hit_bank),
    .oldest_hit_write (oldest_hit_write),
    .oldest_hit_read  (oldest_hit_read),
    .entry_block      (entry_block),
    .entry_id         (entry_id),
    .entry_crc        (entry_crc),
    .entry_wb_slot    (entry_wb_slot)
  );

  dmc_scheduler #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_scheduler (
    .clk            (clk_free),
    .clk_gated      (clk_sched),
    .clk_row        (clk_format),
    .rst_n          (rst_n),
    .timing         (timing),
    .started        (started),
    .init_done      (init_done),
    .init_cmd_valid (init_cmd_valid),
    .init_cmd_op    (init_cmd_op),
    .init_cmd_bank  (init_cmd_bank),
    .init_cmd_addr  (init_cmd_addr),
    .init_cmd_done  (init_cmd_done),
    .rb_slot_free     (rb_slot_free),
    .cmd              (cmd),
    .act_next         (act_next),
    .queue_busy       (queue_busy),
    .entry_ready      (entry_ready),
    .entry_write      (entry_write),
    .entry_row_hit    (entry_row_hit),
    .entry_oldest     (entry_oldest),
    .entry_bank       (entry_bank),
    .entry_older      (entry_older),
    .oldest_miss_bank (oldest_miss_bank),
    .ready_hit_bank   (ready_hit_bank),
    .oldest_hit_write (oldest_hit_write),
    .oldest_hit_read  (oldest_hit_read),
    .entry_block      (entry_block),
    .entry_id         (entry_id),
    .entry_crc        (entry_crc),
    .entry_wb_slot    (entry_wb_slot),
    .bank_open        (bank_open),
    .bank_row         (bank_row),
    .row_event        (row_event),
    .row_event_open   (row_event_open),
    .row_event_row    (row_event_row),
    .entry_active     (entry_active),
    .entry_free       (entry_free),
    .cg_request       (regs_cg_request),
    .cg_en            (cg_en_sched)
  );

  // drive the command pins
  logic        rd_issue_next;
  logic        rd_issue_valid;
  logic [21:0] rd_issue_block;
  logic [1:0]  rd_issue_burst;
  logic [7:0]  rd_issue_id;
  logic        rd_issue_first;
  logic        wr_issue_next;
  logic        wr_issue_valid;
  logic [4:0]  wr_issue_slot;
  logic [1:0]  wr_issue_burst;
  logic        wr_issue_last;

  dmc_formatter u_formatter (
    .clk            (clk_free),
    .clk_gated      (clk_format),
    .clk_command    (clk_sched),
    .rst_n          (rst_n),
    .cmd            (cmd),
    .act_next       (act_next),
    .wdl            (timing.wdl),
    .fault_row_arm  (fault_row_arm),
    .fault_col_arm  (fault_col_arm),
    .fault_addr_bit (fault_addr_bit),
    .phy_cke        (phy_cke),
    .phy_cs_n       (phy_cs_n),
    .phy_ras_n      (phy_ras_n),
    .phy_cas_n      (phy_cas_n),
    .phy_we_n       (phy_we_n),
    .phy_odt        (phy_odt),
    .phy_ba         (phy_ba),
    .phy_addr       (phy_addr),
    .phy_cmd_par    (phy_cmd_par),
    .fault_row_done (fault_row_done),
    .fault_col_done (fault_col_done),
    .recheck_fail   (recheck_fail),
    .cke_state      (cke_state),
    .rd_issue_next  (rd_issue_next),
    .rd_issue_valid (rd_issue_valid),
    .rd_issue_block (rd_issue_block),
    .rd_issue_burst (rd_issue_burst),
    .rd_issue_id    (rd_issue_id),
    .rd_issue_first (rd_issue_first),
    .wr_issue_next  (wr_issue_next),
    .wr_issue_valid (wr_issue_valid),
    .wr_issue_slot  (wr_issue_slot),
    .wr_issue_burst (wr_issue_burst),
    .wr_issue_last  (wr_issue_last),
    .cg_en          (cg_en_format)
  );

  // buffer the write data
  dmc_write_path u_write_path (
    .clk             (clk_free),
    .clk_gated       (clk_write),
    .rst_n           (rst_n),
    .host_wr_valid   (host_wr_valid),
    .host_wr_ready   (host_wr_ready),
    .host_wr_data    (host_wr_data),
    .host_wr_last    (host_wr_last),
    .wb_alloc_next   (wb_alloc_next),
    .wb_alloc        (wb_alloc),
    .wb_alloc_block  (wb_alloc_block),
    .wb_room         (wb_room),
    .wb_next_slot    (wb_next_slot),
    .wb_filled       (wb_filled),
    .wb_filled_slot  (wb_filled_slot),
    .wr_issue_next   (wr_issue_next),
    .wr_issue_valid  (wr_issue_valid),
    .wr_issue_slot   (wr_issue_slot),
    .wr_issue_burst  (wr_issue_burst),
    .wr_issue_last   (wr_issue_last),
    .wdl             (timing.wdl),
    .fault_data1_arm (fault_data1_arm),
    .fault_data2_arm (fault_data2_arm),
    .fault_data_bit  (fault_data_bit),
    .fault_data_done (fault_data_done),
    .phy_wr_en       (phy_wr_en),
    .phy_wr_data     (phy_wr_data),
    .phy_wr_par      (phy_wr_par),
    .wlast_mismatch  (wlast_mismatch),
    .cg_en           (cg_en_write)
  );

  // Lane resets come from the core registers. The tester drives them from the reset pin while it shifts.
  logic [2:0] lane_rst_n;

  assign lane_rst_n = scan_mode ? {3{rst_core_n}} : lane_rst_core_n;

  // capture the read lanes
  logic [3:0]       rd_ptr_gray0;
  logic [3:0]       rd_ptr_gray1;
  logic [3:0]       rd_ptr_gray2;
  logic [3:0]       wr_ptr_gray0;
  logic [3:0]       wr_ptr_gray1;
  logic [3:0]       wr_ptr_gray2;
  logic [7:0][31:0] ebuf_data0;
  logic [7:0][31:0] ebuf_data1;
  logic [7:0][31:0] ebuf_data2;
  logic             overflow_toggle0;
  logic             overflow_toggle1;
  logic             overflow_toggle2;

  dmc_lane u_lane0 (
    .lane_clk        (clk_lane0),
    .lane_rst_n      (lane_rst_n[0]),
    .lane_data       (lane0_data),
    .lane_valid      (lane0_valid),
    .rd_ptr_gray     (rd_ptr_gray0),
    .wr_ptr_gray     (wr_ptr_gray0),
    .ebuf_data       (ebuf_data0),
    .overflow_toggle (overflow_toggle0)
  );

  dmc_lane u_lane1 (
    .lane_clk        (clk_lane1),
    .lane_rst_n      (lane_rst_n[1]),
    .lane_data       (lane1_data),
    .lane_valid      (lane1_valid),
    .rd_ptr_gray     (rd_ptr_gray1),
    .wr_ptr_gray     (wr_ptr_gray1),
    .ebuf_data       (ebuf_data1),
    .overflow_toggle (overflow_toggle1)
  );

  dmc_lane u_lane2 (
    .lane_clk        (clk_lane2),
    .lane_rst_n      (lane_rst_n[2]),
    .lane_data       (lane2_data),
    .lane_valid      (lane2_valid),
    .rd_ptr_gray     (rd_ptr_gray2),
    .wr_ptr_gray     (wr_ptr_gray2),
    .ebuf_data       (ebuf_data2),
    .overflow_toggle (overflow_toggle2)
  );

  // check and return read data
  dmc_read_path u_read_path (
    .clk              (clk_free),
    .clk_gated_read   (clk_read),
    .clk_gated_host   (clk_host),
    .rst_n            (rst_n),
    .started          (started),
    .wr_ptr_gray0     (wr_ptr_gray0),
    .wr_ptr_gray1     (wr_ptr_gray1),
    .wr_ptr_gray2     (wr_ptr_gray2),
    .ebuf_data0       (ebuf_data0),
    .ebuf_data1       (ebuf_data1),
    .ebuf_data2       (ebuf_data2),
    .overflow_toggle0 (overflow_toggle0),
    .overflow_toggle1 (overflow_toggle1),
    .overflow_toggle2 (overflow_toggle2),
    .rd_ptr_gray0     (rd_ptr_gray0),
    .rd_ptr_gray1     (rd_ptr_gray1),
    .rd_ptr_gray2     (rd_ptr_gray2),
    .rd_issue_next    (rd_issue_next),
    .rd_issue         (rd_issue_valid),
    .rd_issue_block   (rd_issue_block),
    .rd_issue_burst   (rd_issue_burst),
    .rd_issue_id      (rd_issue_id),
    .rd_issue_first   (rd_issue_first),
    .host_rd_valid    (host_rd_valid),
    .host_rd_ready    (host_rd_ready),
    .host_rd_data     (host_rd_data),
    .host_rd_id       (host_rd_id),
    .host_rd_last     (host_rd_last),
    .host_rd_status   (host_rd_status),
    .rb_slot_free     (rb_slot_free),
    .ecc_corr_word    (ecc_corr_word),
    .ecc_uncorr_word  (ecc_uncorr_word),
    .lane_ovf         (lane_ovf),
    .cg_en_read       (cg_en_read),
    .cg_en_host       (cg_en_host)
  );

endmodule
