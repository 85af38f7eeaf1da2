// APB master
`timescale 1ns/1ps
module tb_apb_master (
  input  logic        apb_clk,
  input  logic        rst_apb_n,

  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);
  import tb_dmc_pkg::*;

  int      timeout_cycles = 2000;
  bit      armed = 1'b0;
  bit      busy = 1'b0;
  bit      free_toggle = 1'b0;
  realtime setup_time = 0.0;
  realtime end_time = 0.0;
  int      wait_cycles = 0;
  int      transfers = 0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  function automatic void release_bus();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endfunction

  // request from the test, served one at a time
  bit          request_write = 1'b0;
  logic [11:0] request_addr = '0;
  logic [31:0] request_data = '0;
  bit          request_toggle = 1'b0;
  logic [31:0] result_data = '0;
  bit          result_error = 1'b0;
  bit          result_aborted = 1'b0;
  bit          done_toggle = 1'b0;

  function automatic void start(bit write, logic [11:0] addr, logic [31:0] write_data);
    request_write = write;
    request_addr = addr;
    request_data = write_data;
    request_toggle = ~request_toggle;
  endfunction

  // one transfer, cut off when rst_apb_n falls
  task automatic transfer();
    result_data = '0;
    result_error = 1'b0;
    result_aborted = 1'b0;
    @(negedge apb_clk);
    if (!rst_apb_n) begin
      result_aborted = 1'b1;
      return;
    end

    // setup phase
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = request_write;
    apb_paddr = request_addr;
    apb_pwdata = request_write ? request_data : 32'h0;
    setup_time = $realtime;
    @(negedge apb_clk);
    if (!rst_apb_n) begin
      result_aborted = 1'b1;
      release_bus();
      return;
    end

    // access phase until pready
    apb_penable = 1'b1;
    wait_cycles = 0;
    forever begin
      @(posedge apb_clk or negedge rst_apb_n);
      if (!rst_apb_n) begin
        result_aborted = 1'b1;
        release_bus();
        return;
      end
      if (apb_pready === 1'b1) begin
        result_data = apb_prdata;
        result_error = apb_pslverr;
        end_time = $realtime;
        break;
      end
      wait_cycles++;
      if (wait_cycles > timeout_cycles) begin
        bench_error($sformatf("APB: no pready for %s 0x%03h after %0d cycles", request_write ? "write" : "read",
                              request_addr, wait_cycles));
        result_aborted = 1'b1;
        release_bus();
        return;
      end
    end
    transfers++;
    @(negedge apb_clk);
    release_bus();
  endtask

  initial begin
    forever begin
      @(request_toggle);
      transfer();
      done_toggle = ~done_toggle;
    end
  end

  // chain of transfers from the test, apb_psel held high from each access phase into the next setup phase
  bit          chain_write[$];
  logic [11:0] chain_addr[$];
  logic [31:0] chain_wdata[$];
  logic [31:0] chain_rdata[$];
  bit          chain_error[$];
  int          chain_waits[$];
  realtime     chain_setup[$];
  bit          chain_aborted = 1'b0;
  bit          chain_toggle = 1'b0;
  bit          chain_done = 1'b0;

  task automatic transfer_chain();
    chain_rdata.delete();
    chain_error.delete();
    chain_waits.delete();
    chain_setup.delete();
    chain_aborted = 1'b0;
    @(negedge apb_clk);
    if (!rst_apb_n) begin
      chain_aborted = 1'b1;
      return;
    end
    foreach (chain_addr[i]) begin
      // setup phase
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = chain_write[i];
      apb_paddr = chain_addr[i];
      apb_pwdata = chain_write[i] ? chain_wdata[i] : 32'h0;
      chain_setup.push_back($realtime);
      @(negedge apb_clk);

      // access phase until pready
      apb_penable = 1'b1;
      wait_cycles = 0;
      forever begin
        @(posedge apb_clk or negedge rst_apb_n);
        if (!rst_apb_n) begin
          chain_aborted = 1'b1;
          release_bus();
          return;
        end
        if (apb_pready === 1'b1) begin
          chain_rdata.push_back(apb_prdata);
          chain_error.push_back(apb_pslverr);
          chain_waits.push_back(wait_cycles);
          break;
        end
        wait_cycles++;
        if (wait_cycles > timeout_cycles) begin
          bench_error($sformatf("APB: no pready for transfer %0d to 0x%03h after %0d cycles, apb_psel held since the previous transfer",
                                i + 1, chain_addr[i], wait_cycles));
          chain_aborted = 1'b1;
          release_bus();
          return;
        end
      end
      transfers++;
      @(negedge apb_clk);
    end
    release_bus();
  endtask

  initial begin
    forever begin
      @(chain_toggle);
      transfer_chain();
      chain_done = ~chain_done;
    end
  end

  // count setup phases that follow an ended access phase with apb_psel still high
  int held_setups = 0;
  bit access_ended = 1'b0;

  always @(posedge apb_clk) begin
    if (access_ended && apb_psel && !apb_penable)
      held_setups++;
    access_ended = apb_psel && apb_penable && apb_pready === 1'b1;
  end

  // read data is 0 outside the access phase of a read
  always @(posedge apb_clk) begin
    if (armed && rst_apb_n && !(apb_psel && apb_penable && !apb_pwrite) && apb_prdata !== 32'h0)
      bench_error($sformatf("APB: apb_prdata 0x%08h outside the access phase of a read", apb_prdata));
  end

endmodule
