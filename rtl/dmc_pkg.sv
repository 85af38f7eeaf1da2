// Shared types
package dmc_pkg;

  // command codes from the scheduler
  typedef enum logic [3:0] {
    CMD_NONE   = 4'd0,
    CMD_ACT    = 4'd1,
    CMD_RD     = 4'd2,
    CMD_WR     = 4'd3,
    CMD_PRE    = 4'd4,
    CMD_PREA   = 4'd5,
    CMD_REF    = 4'd6,
    CMD_MRS    = 4'd7,
    CMD_CKE_HI = 4'd8,
    CMD_CKE_LO = 4'd9
  } cmd_op_t;

  // core copy of the DRAM timing, in core cycles
  typedef struct packed {
    logic [3:0]  t_rcd;
    logic [3:0]  t_rp;
    logic [4:0]  t_ras;
    logic [4:0]  t_rc;
    logic [3:0]  t_rrd;
    logic [4:0]  t_faw;
    logic [3:0]  t_rtw;
    logic [3:0]  t_wtr;
    logic [3:0]  t_rtp;
    logic [3:0]  t_wr;
    logic [3:0]  t_mrd;
    logic [3:0]  wdl;
    logic [7:0]  t_rfc;
    logic [11:0] t_refi;
  } timing_t;

  localparam timing_t TIMING_DEFAULT = '{
    t_rcd:  4'd2,
    t_rp:   4'd2,
    t_ras:  5'd4,
    t_rc:   5'd5,
    t_rrd:  4'd1,
    t_faw:  5'd4,
    t_rtw:  4'd3,
    t_wtr:  4'd4,
    t_rtp:  4'd2,
    t_wr:   4'd5,
    t_mrd:  4'd1,
    wdl:    4'd4,
    t_rfc:  8'd16,
    t_refi: 12'd312
  };

  // command from the scheduler to the formatter
  typedef struct packed {
    logic        valid;
    cmd_op_t     op;
    logic [2:0]  bank;
    logic [13:0] addr;
    logic        write;
    logic [7:0]  id;
    logic [7:0]  crc;
    logic [21:0] block;
    logic [1:0]  burst;
    logic        first;
    logic        last;
    logic [4:0]  wb_slot;
  } sched_cmd_t;

  // host read status
  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_CORR    = 2'd1;
  localparam logic [1:0] STATUS_UNCORR  = 2'd2;

  // start-up count after rst_core_n
  localparam int STARTUP_CYCLES = 32;

endpackage
