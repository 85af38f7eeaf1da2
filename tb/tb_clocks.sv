// Core, APB and scan clocks
`timescale 1ns/1ps
module tb_clocks (
  output logic core_clk,
  output logic apb_clk,
  output logic scan_clk
);

  real core_period_ns = 12.5;
  real apb_period_ns = 20.0;
  real scan_period_ns = 40.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 12.5;
    if (core_period_ns <= 0.0)
      core_period_ns = 12.5;
  end

  // core clock from time zero
  initial begin
    core_clk = 1'b0;
    #(0.001);
    forever begin
      #(core_period_ns / 2.0) core_clk = 1'b1;
      #(core_period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // APB clock with its own phase
  initial begin
    apb_clk = 1'b0;
    #(3.3);
    forever begin
      #(apb_period_ns / 2.0) apb_clk = 1'b1;
      #(apb_period_ns / 2.0) apb_clk = 1'b0;
    end
  end

  // scan clock runs but is selected only in shift mode
  initial begin
    scan_clk = 1'b0;
    #(7.1);
    forever begin
      #(scan_period_ns / 2.0) scan_clk = 1'b1;
      #(scan_period_ns / 2.0) scan_clk = 1'b0;
    end
  end

endmodule
