// APB end of the register block
module dmc_regs_apb
  import dmc_pkg::*;
  import dmc_regs_pkg::*;
(
  input  logic             apb_clk,
  input  logic             apb_rst_n,
  input  logic             core_rst_apb_n,
  input  logic             handshake_rst_n,

  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [9:0]       apb_word_addr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  output logic             apb_irq,

  output logic             req,
  output core_sel_t        held_sel,
  output logic             held_write,
  output logic [19:0]      held_wdata,
  output timing_t          timing_bus,
  input  logic             ack,
  input  logic [31:0]      ack_rdata,
  input  logic             ack_error,
  input  logic [5:0]       irq_status
);

  // synchronize the acknowledge
  logic ack_seen;

  dmc_sync u_ack_sync (
    .clk   (apb_clk),
    .rst_n (handshake_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // decode the address
  core_sel_t setup_sel;
  logic      setup_apb;

  always_comb begin
    setup_sel = SEL_NONE;
    setup_apb = 1'b0;
    unique case (apb_word_addr)
      ADDR_ID, ADDR_IRQ_ENABLE, ADDR_TIMING0, ADDR_TIMING1, ADDR_TIMING2, ADDR_TIMING3: setup_apb = 1'b1;
      ADDR_CTRL:         setup_sel = SEL_CTRL;
      ADDR_STATUS:       setup_sel = SEL_STATUS;
      ADDR_IRQ_STATUS:   setup_sel = SEL_IRQ_STATUS;
      ADDR_CMD:          setup_sel = SEL_CMD;
      ADDR_FAULT:        setup_sel = SEL_FAULT;
      ADDR_CNT_CRC:      setup_sel = SEL_CNT_CRC;
      ADDR_CNT_RECHECK:  setup_sel = SEL_CNT_RECHECK;
      ADDR_CNT_CORR:     setup_sel = SEL_CNT_CORR;
      ADDR_CNT_UNCORR:   setup_sel = SEL_CNT_UNCORR;
      ADDR_CNT_LANE_OVF: setup_sel = SEL_CNT_LANE_OVF;
      default:           setup_sel = SEL_NONE;
    endcase
  end

  // hold the APB registers
  logic [5:0] irq_enable_q;
  timing_t    timing_q;

  assign timing_bus = timing_q;

  // read the APB registers
  logic [31:0] apb_rdata;

  always_comb begin
    apb_rdata = 32'd0;
    unique case (apb_word_addr)
      ADDR_ID:         apb_rdata = ID_VALUE;
      ADDR_IRQ_ENABLE: apb_rdata = {26'd0, irq_enable_q};
      ADDR_TIMING0:    apb_rdata = {3'd0, timing_q.t_rc, 3'd0, timing_q.t_ras, 4'd0, timing_q.t_rp,
                                    4'd0, timing_q.t_rcd};
      ADDR_TIMING1:    apb_rdata = {4'd0, timing_q.t_wtr, 4'd0, timing_q.t_rtw, 3'd0, timing_q.t_faw,
                                    4'd0, timing_q.t_rrd};
      ADDR_TIMING2:    apb_rdata = {4'd0, timing_q.wdl, 4'd0, timing_q.t_mrd, 4'd0, timing_q.t_wr,
                                    4'd0, timing_q.t_rtp};
      ADDR_TIMING3:    apb_rdata = {4'd0, timing_q.t_refi, 8'd0, timing_q.t_rfc};
      default:         apb_rdata = 32'd0;
    endcase
  end

  // Start a transfer on psel alone, because a setup phase that falls in the last cycles of
  // rst_apb_n is missed and its access phase would then wait for pready forever. The state returns
  // to idle only after the access phase that ended a transfer.
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_CORE,
    APB_END
  } apb_state_t;

  apb_state_t state_q;
  logic       start;

  assign start = (state_q == APB_IDLE) && apb_psel;

  // write the APB registers
  logic       apb_write;
  logic [2:0] unused_pwdata;
  logic       unused_penable;

  assign unused_pwdata  = apb_pwdata[31:29];
  assign unused_penable = apb_penable;

  assign apb_write = start && apb_pwrite && setup_apb;

  function automatic logic [11:0] at_least(input logic [11:0] value, input logic [11:0] minimum);
    return (value < minimum) ? minimum : value;
  endfunction

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq_enable_q <= 6'h3F;
      timing_q     <= TIMING_DEFAULT;
    end else if (apb_write) begin
      unique case (apb_word_addr)
        ADDR_IRQ_ENABLE: irq_enable_q <= apb_pwdata[5:0];
        ADDR_TIMING0: begin
          timing_q.t_rcd <= 4'(at_least(12'(apb_pwdata[3:0]), 12'd1));
          timing_q.t_rp  <= 4'(at_least(12'(apb_pwdata[11:8]), 12'd1));
          timing_q.t_ras <= 5'(at_least(12'(apb_pwdata[20:16]), 12'd2));
          timing_q.t_rc  <= 5'(at_least(12'(apb_pwdata[28:24]), 12'd1));
        end
        ADDR_TIMING1: begin
          timing_q.t_rrd <= 4'(at_least(12'(apb_pwdata[3:0]), 12'd1));
          timing_q.t_faw <= 5'(at_least(12'(apb_pwdata[12:8]), 12'd1));
          timing_q.t_rtw <= 4'(at_least(12'(apb_pwdata[19:16]), 12'd1));
          timing_q.t_wtr <= 4'(at_least(12'(apb_pwdata[27:24]), 12'd1));
        end
        ADDR_TIMING2: begin
          timing_q.t_rtp <= 4'(at_least(12'(apb_pwdata[3:0]), 12'd1));
          timing_q.t_wr  <= 4'(at_least(12'(apb_pwdata[11:8]), 12'd1));
          timing_q.t_mrd <= 4'(at_least(12'(apb_pwdata[19:16]), 12'd1));
          timing_q.wdl   <= 4'(at_least(12'(apb_pwdata[27:24]), 12'd4));
        end
        ADDR_TIMING3: begin
          timing_q.t_rfc  <= 8'(at_least(12'(apb_pwdata[7:0]), 12'd1));
          timing_q.t_refi <= at_least(apb_pwdata[27:16], 12'd64);
        end
        default: ;
      endcase
    end
  end

  // hold the core access
  always_ff @(posedge apb_clk) begin
    if (start) begin
      held_sel   <= setup_sel;
      held_write <= apb_pwrite;
      held_wdata <= apb_pwdata[19:0];
    end
  end

  // A core access waits for the previous acknowledge to fall before it raises the request.
  always_ff @(posedge apb_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      req <= 1'b0;
    end else if (state_q == APB_CORE) begin
      if (!req && !ack_seen) req <= 1'b1;
      if (req && ack_seen) req <= 1'b0;
    end else begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state_q     <= APB_IDLE;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
      unique case (state_q)
        APB_IDLE: begin
          if (start) begin
            if (setup_apb) begin
              state_q    <= APB_END;
              apb_pready <= 1'b1;
              apb_prdata <= apb_pwrite ? 32'd0 : apb_rdata;
            end else if ((setup_sel == SEL_NONE) || !core_rst_apb_n) begin
              state_q     <= APB_END;
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
            end else begin
              state_q <= APB_CORE;
            end
          end
        end
        APB_CORE: begin
          if (!core_rst_apb_n) begin
            state_q     <= APB_END;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (req && ack_seen) begin
            state_q     <= APB_END;
            apb_pready  <= 1'b1;
            apb_pslverr <= ack_error;
            apb_prdata  <= (held_write || ack_error) ? 32'd0 : ack_rdata;
          end
        end
        default: begin
          state_q <= APB_IDLE;
        end
      endcase
    end
  end

  // raise the interrupt
  logic [5:0] irq_seen;

  dmc_sync #(
    .WIDTH (6)
  ) u_irq_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (irq_status),
    .q     (irq_seen)
  );

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= |(irq_seen & irq_enable_q);
    end
  end

endmodule
