// Register map
package dmc_regs_pkg;

  // name the register words
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_STATUS       = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS   = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE   = 10'h004;
  localparam logic [9:0] ADDR_CMD          = 10'h005;
  localparam logic [9:0] ADDR_FAULT        = 10'h006;
  localparam logic [9:0] ADDR_TIMING0      = 10'h008;
  localparam logic [9:0] ADDR_TIMING1      = 10'h009;
  localparam logic [9:0] ADDR_TIMING2      = 10'h00A;
  localparam logic [9:0] ADDR_TIMING3      = 10'h00B;
  localparam logic [9:0] ADDR_CNT_CRC      = 10'h010;
  localparam logic [9:0] ADDR_CNT_RECHECK  = 10'h011;
  localparam logic [9:0] ADDR_CNT_CORR     = 10'h012;
  localparam logic [9:0] ADDR_CNT_UNCORR   = 10'h013;
  localparam logic [9:0] ADDR_CNT_LANE_OVF = 10'h014;

  localparam logic [31:0] ID_VALUE = 32'h444D_4331;

  // code the core registers
  typedef enum logic [3:0] {
    SEL_NONE         = 4'd0,
    SEL_CTRL         = 4'd1,
    SEL_STATUS       = 4'd2,
    SEL_IRQ_STATUS   = 4'd3,
    SEL_CMD          = 4'd4,
    SEL_FAULT        = 4'd5,
    SEL_CNT_CRC      = 4'd6,
    SEL_CNT_RECHECK  = 4'd7,
    SEL_CNT_CORR     = 4'd8,
    SEL_CNT_UNCORR   = 4'd9,
    SEL_CNT_LANE_OVF = 4'd10
  } core_sel_t;

  // number the interrupt bits
  localparam int IRQ_CRC_ENTRY   = 0;
  localparam int IRQ_CRC_RECHECK = 1;
  localparam int IRQ_ECC_CORR    = 2;
  localparam int IRQ_ECC_UNCORR  = 3;
  localparam int IRQ_LANE_OVF    = 4;
  localparam int IRQ_WR_LAST     = 5;

endpackage
