// Core end of the register block
module dmc_regs_core
  import dmc_pkg::*;
  import dmc_regs_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_clk_gated,
  input  logic        core_rst_n,
  input  logic        handshake_rst_n,

  input  logic        req,
  input  core_sel_t   held_sel,
  input  logic        held_write,
  input  logic [19:0] held_wdata,
  input  timing_t     timing_bus,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  output logic [5:0]  irq_status,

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

  // synchronize the request
  logic req_seen;
  logic req_seen_q;

  dmc_sync u_req_sync (
    .clk   (core_clk),
    .rst_n (handshake_rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // The access waits a cycle after the request is seen, so that the gated clock of the registers it
  // writes is open by then.
  always_ff @(posedge core_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      req_seen_q <= 1'b0;
    end else begin
      req_seen_q <= req_seen;
    end
  end

  // hold the core registers
  logic [5:0]  irq_status_q;
  logic [15:0] count_q [5];
  logic [3:0]  fault_arm_q;

  // select the read data
  logic [31:0] core_rdata;

  always_comb begin
    core_rdata = 32'd0;
    unique case (held_sel)
      SEL_STATUS:       core_rdata = {28'd0, cke_state, crc_fatal, started, init_done};
      SEL_IRQ_STATUS:   core_rdata = {26'd0, irq_status_q};
      SEL_FAULT:        core_rdata = {12'd0, fault_addr_bit, 3'd0, fault_data_bit, 4'd0, fault_arm_q};
      SEL_CNT_CRC:      core_rdata = {16'd0, count_q[0]};
      SEL_CNT_RECHECK:  core_rdata = {16'd0, count_q[1]};
      SEL_CNT_CORR:     core_rdata = {16'd0, count_q[2]};
      SEL_CNT_UNCORR:   core_rdata = {16'd0, count_q[3]};
      SEL_CNT_LANE_OVF: core_rdata = {16'd0, count_q[4]};
      default:          core_rdata = 32'd0;
    endcase
  end

  // serve one access for each request
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_COMMAND,
    CORE_ACK
  } core_state_t;

  core_state_t state_q;
  logic        access;
  logic        write_strobe;
  logic        command_write;
  logic        command_op_valid;

  assign access           = (state_q == CORE_IDLE) && req_seen_q;
  assign command_write    = held_write && (held_sel == SEL_CMD);
  assign command_op_valid = (held_wdata[2:0] >= 3'd1) && (held_wdata[2:0] <= 3'd5);
  assign write_strobe     = access && held_write && !(command_write && init_done);

  always_ff @(posedge core_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      state_q        <= CORE_IDLE;
      ack            <= 1'b0;
      ack_error      <= 1'b0;
      init_cmd_valid <= 1'b0;
    end else begin
      unique case (state_q)
        CORE_IDLE: begin
          if (access) begin
            ack_error <= command_write && init_done;
            if (command_write && !init_done && command_op_valid) begin
              state_q        <= CORE_COMMAND;
              init_cmd_valid <= 1'b1;
            end else begin
              state_q <= CORE_ACK;
              ack     <= 1'b1;
            end
          end
        end
        CORE_COMMAND: begin
          if (init_cmd_done) begin
            state_q        <= CORE_ACK;
            init_cmd_valid <= 1'b0;
            ack            <= 1'b1;
          end
        end
        default: begin
          if (!req_seen) begin
            state_q <= CORE_IDLE;
            ack     <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk_gated or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      ack_rdata <= 32'd0;
    end else if (access) begin
      ack_rdata <= held_write ? 32'd0 : core_rdata;
    end
  end

  // take the command fields
  always_ff @(posedge core_clk_gated or negedge core_rst_n) begin
    if (!core_rst_n) begin
      init_cmd_op   <= 3'd0;
      init_cmd_bank <= 3'd0;
      init_cmd_addr <= 14'd0;
    end else if (access && command_write) begin
      init_cmd_op   <= held_wdata[2:0];
      init_cmd_bank <= held_wdata[5:3];
      init_cmd_addr <= held_wdata[19:6];
    end
  end

  // decode register writes
  logic write_ctrl;
  logic load;
  logic clear;

  assign write_ctrl = write_strobe && (held_sel == SEL_CTRL);
  assign load       = write_ctrl && held_wdata[0];
  assign clear      = write_ctrl && held_wdata[1];

  // load the timing copy
  always_ff @(posedge core_clk_gated or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timing <= TIMING_DEFAULT;
    end else if (load) begin
      timing <= timing_bus;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      init_done <= 1'b0;
    end else if (load) begin
      init_done <= 1'b1;
    end
  end

  // collect interrupt events
  logic [5:0] irq_events;

  assign irq_events[IRQ_CRC_ENTRY]   = crc_fail;
  assign irq_events[IRQ_CRC_RECHECK] = recheck_fail;
  assign irq_events[IRQ_ECC_CORR]    = ecc_corr_word;
  assign irq_events[IRQ_ECC_UNCORR]  = ecc_uncorr_word;
  assign irq_events[IRQ_LANE_OVF]    = lane_ovf;
  assign irq_events[IRQ_WR_LAST]     = wlast_mismatch;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq_status_q <= 6'd0;
    end else begin
      if (write_strobe && (held_sel == SEL_IRQ_STATUS)) begin
        irq_status_q <= (irq_status_q & ~held_wdata[5:0]) | irq_events;
      end else begin
        irq_status_q <= irq_status_q | irq_events;
      end
    end
  end

  assign irq_status = irq_status_q;

  // count error events
  // Each event is counted a cycle late, so that the gated clock of the counters opens on the event.
  logic [4:0] count_event;
  logic [4:0] count_event_q;
  logic [4:0] count_clear;

  assign count_event = {lane_ovf, ecc_uncorr_word, ecc_corr_word, recheck_fail, crc_fail};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_event_q <= 5'd0;
    end else begin
      count_event_q <= count_event;
    end
  end

  for (genvar counter = 0; counter < 5; counter++) begin : g_counter
    assign count_clear[counter] = clear || (write_strobe && (held_sel == core_sel_t'(4'(SEL_CNT_CRC) + 4'(counter))));

    always_ff @(posedge core_clk_gated or negedge core_rst_n) begin
      if (!core_rst_n) begin
        count_q[counter] <= 16'd0;
      end else if (count_clear[counter]) begin
        count_q[counter] <= 16'd0;
      end else if (count_event_q[counter] && (count_q[counter] != 16'hFFFF)) begin
        count_q[counter] <= count_q[counter] + 16'd1;
      end
    end
  end

  // arm and clear faults
  logic write_fault;

  assign write_fault = write_strobe && (held_sel == SEL_FAULT);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fault_arm_q <= 4'd0;
    end else begin
      fault_arm_q <= (write_fault ? held_wdata[3:0] : fault_arm_q)
                   & ~{fault_col_done, fault_row_done, fault_data_done, fault_data_done};
    end
  end

  always_ff @(posedge core_clk_gated or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fault_data_bit <= 5'd0;
      fault_addr_bit <= 4'd0;
    end else if (write_fault) begin
      fault_data_bit <= held_wdata[12:8];
      fault_addr_bit <= held_wdata[19:16];
    end
  end

  assign fault_data1_arm = fault_arm_q[0];
  assign fault_data2_arm = fault_arm_q[1];
  assign fault_row_arm   = fault_arm_q[2];
  assign fault_col_arm   = fault_arm_q[3];

  // Ask for the gated clock a cycle ahead of each access and each counted event
  assign cg_request = req_seen || (|count_event);

  // count start-up, release lanes
  logic [5:0] startup_count_q;

  // The lane clears rise for the first cycle of the count and fall again, so that every lane flop
  // sees a falling clear after reset even where the clear was already low and the lane clock is
  // stopped (a simulation from a random start). The lanes then stay clear until the count ends.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      startup_count_q <= 6'd0;
      started         <= 1'b0;
      lane_rst_n      <= 3'b000;
    end else if (!started) begin
      startup_count_q <= startup_count_q + 6'd1;
      lane_rst_n      <= {3{startup_count_q == 6'd0}};
      if (startup_count_q == 6'(STARTUP_CYCLES - 1)) begin
        started    <= 1'b1;
        lane_rst_n <= 3'b111;
      end
    end
  end

endmodule
