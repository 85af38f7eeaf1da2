// Control and status registers
module dmc_apb_regs
  import dmc_pkg::*;
  import dmc_regs_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_clk,
  input  logic        core_clk_gated,
  input  logic        core_rst_n,
  input  logic        rst_core_n_raw,
  input  logic        rst_apb_n_raw,
  input  logic        scan_mode,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [9:0]  apb_word_addr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        crc_fail,
  input  logic        crc_fatal,
  input  logic        recheck_fail,
  input  logic        ecc_corr_word,
  input  logic        ecc_uncorr_word,
  input  logic        lane_ovf,
  input  logic        wlast_mismatch,
  input  logic        cke_state,
  input  logic        init_cmd_done,
  input  logic        fault_data_done,
  input  logic        fault_row_done,
  input  logic        fault_col_done,

  output timing_t     timing,
  output logic        init_done,
  output logic        started,
  output logic [2:0]  lane_rst_n,
  output logic        init_cmd_valid,
  output logic [2:0]  init_cmd_op,
  output logic [2:0]  init_cmd_bank,
  output logic [13:0] init_cmd_addr,
  output logic        fault_data1_arm,
  output logic        fault_data2_arm,
  output logic        fault_row_arm,
  output logic        fault_col_arm,
  output logic [4:0]  fault_data_bit,
  output logic [3:0]  fault_addr_bit,
  output logic        cg_request
);

  // bring the core reset to the APB side
  logic core_rst_apb_n;

  dmc_reset_sync u_core_rst_apb (
    .clk       (apb_clk),
    .rst_n_in  (rst_core_n_raw),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_apb_n)
  );

  // Reset both ends of the handshake from either pin. Each end synchronizes the pair itself, so its
  // flops see one released reset.
  logic both_rst_n_raw;
  logic handshake_rst_apb_n;
  logic handshake_rst_core_n;

  assign both_rst_n_raw = rst_core_n_raw && rst_apb_n_raw;

  dmc_reset_sync u_handshake_rst_apb (
    .clk       (apb_clk),
    .rst_n_in  (both_rst_n_raw),
    .scan_mode (scan_mode),
    .rst_n_out (handshake_rst_apb_n)
  );

  dmc_reset_sync u_handshake_rst_core (
    .clk       (core_clk),
    .rst_n_in  (both_rst_n_raw),
    .scan_mode (scan_mode),
    .rst_n_out (handshake_rst_core_n)
  );

  // connect the two ends
  logic        req;
  core_sel_t   held_sel;
  logic        held_write;
  logic [19:0] held_wdata;
  timing_t     timing_bus;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic [5:0]  irq_status;

  dmc_regs_apb u_apb_end (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .core_rst_apb_n  (core_rst_apb_n),
    .handshake_rst_n (handshake_rst_apb_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_word_addr   (apb_word_addr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .req             (req),
    .held_sel        (held_sel),
    .held_write      (held_write),
    .held_wdata      (held_wdata),
    .timing_bus      (timing_bus),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .irq_status      (irq_status)
  );

  dmc_regs_core u_core_end (
    .core_clk        (core_clk),
    .core_clk_gated  (core_clk_gated),
    .core_rst_n      (core_rst_n),
    .handshake_rst_n (handshake_rst_core_n),
    .req             (req),
    .held_sel        (held_sel),
    .held_write      (held_write),
    .held_wdata      (held_wdata),
    .timing_bus      (timing_bus),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .irq_status      (irq_status),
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
    .lane_rst_n      (lane_rst_n),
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
    .cg_request      (cg_request)
  );

endmodule
