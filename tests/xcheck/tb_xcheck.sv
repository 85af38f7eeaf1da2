// Four-state reset check
`timescale 1ns/1ps

module tb_xcheck;

  localparam real RESET_NS  = 200.0;
  localparam int  RUN_CYCLES = 200;

  // clocks and resets, unknown until the resets are asserted
  logic        core_clk = 1'b0;
  logic        rst_core_n = 1'bx;
  logic        lane_clk0 = 1'b0;
  logic        lane_clk1 = 1'b0;
  logic        lane_clk2 = 1'b0;
  logic        apb_clk = 1'b0;
  logic        rst_apb_n = 1'bx;

  // host, idle and not ready for read data
  logic        host_req_valid = 1'b0;
  logic        host_req_ready;
  logic        host_req_write = 1'b0;
  logic [21:0] host_req_addr = '0;
  logic [7:0]  host_req_id = '0;
  logic [7:0]  host_req_crc = '0;
  logic        host_wr_valid = 1'b0;
  logic        host_wr_ready;
  logic [63:0] host_wr_data = '0;
  logic        host_wr_last = 1'b0;
  logic        host_rd_valid;
  logic        host_rd_ready = 1'b0;
  logic [63:0] host_rd_data;
  logic [7:0]  host_rd_id;
  logic        host_rd_last;
  logic [1:0]  host_rd_status;

  // PHY
  logic [1:0]  phy_cke;
  logic [1:0]  phy_cs_n;
  logic [1:0]  phy_ras_n;
  logic [1:0]  phy_cas_n;
  logic [1:0]  phy_we_n;
  logic [1:0]  phy_odt;
  logic [5:0]  phy_ba;
  logic [27:0] phy_addr;
  logic [1:0]  phy_cmd_par;
  logic        phy_wr_en;
  logic [95:0] phy_wr_data;
  logic [11:0] phy_wr_par;
  logic [31:0] lane0_data = '0;
  logic        lane0_valid = 1'b0;
  logic [31:0] lane1_data = '0;
  logic        lane1_valid = 1'b0;
  logic [31:0] lane2_data = '0;
  logic        lane2_valid = 1'b0;

  // APB, idle
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  // scan off
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  dmc dut (.*);

  // run every clock, the lanes at phases of their own
  always #6.25 core_clk = !core_clk;
  initial begin
    #1.3;
    forever #6.25 lane_clk0 = !lane_clk0;
  end
  initial begin
    #3.1;
    forever #6.30 lane_clk1 = !lane_clk1;
  end
  initial begin
    #4.7;
    forever #6.20 lane_clk2 = !lane_clk2;
  end
  always #10.0 apb_clk = !apb_clk;
  always #20.0 scan_clk = !scan_clk;

  // control outputs that must be known once reset has acted
  localparam int CONTROLS = 21;
  logic [CONTROLS-1:0] controls;
  string names [CONTROLS] = '{
    "host_req_ready", "host_wr_ready", "host_rd_valid",
    "phy_cke[0]", "phy_cke[1]", "phy_cs_n[0]", "phy_cs_n[1]",
    "phy_ras_n[0]", "phy_ras_n[1]", "phy_cas_n[0]", "phy_cas_n[1]",
    "phy_we_n[0]", "phy_we_n[1]", "phy_odt[0]", "phy_odt[1]",
    "phy_cmd_par[0]", "phy_cmd_par[1]", "phy_wr_en",
    "apb_pready", "apb_pslverr", "apb_irq"
  };
  assign controls = {
    host_req_ready, host_wr_ready, host_rd_valid,
    phy_cke[0], phy_cke[1], phy_cs_n[0], phy_cs_n[1],
    phy_ras_n[0], phy_ras_n[1], phy_cas_n[0], phy_cas_n[1],
    phy_we_n[0], phy_we_n[1], phy_odt[0], phy_odt[1],
    phy_cmd_par[0], phy_cmd_par[1], phy_wr_en,
    apb_pready, apb_pslverr, apb_irq
  };

  logic checking = 1'b0;
  real  first_unknown [CONTROLS];
  int   samples;

  initial begin
    foreach (first_unknown[index])
      first_unknown[index] = -1.0;
  end

  // sample on the falling edge of the core and APB clocks
  task automatic sample();
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[CONTROLS - 1 - index]) && first_unknown[index] < 0.0)
        first_unknown[index] = $realtime;
    end
  endtask

  always @(negedge core_clk) if (checking) sample();
  always @(negedge apb_clk) if (checking) sample();

  initial begin
    int unknown;

    // assert both resets from the unknown start, then release them in turn
    $display("xcheck: netlist from X, both resets asserted at 5 ns for %0.1f ns", RESET_NS);
    #5.0;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    #(RESET_NS);
    @(negedge core_clk);
    rst_core_n = 1'b1;
    @(negedge apb_clk);
    rst_apb_n = 1'b1;
    $display("xcheck: resets released at %0.1f ns, checking %0d core cycles", $realtime, RUN_CYCLES);
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    // report every output that was unknown
    unknown = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (first_unknown[index] >= 0.0) begin
        $error("xcheck: %s is unknown after reset, first at %0.1f ns", names[index], first_unknown[index]);
        unknown++;
      end
    end
    $display("xcheck: %0d control outputs, %0d samples after reset, last values %b", CONTROLS, samples, controls);
    $display("FIGURE xcheck_unknown_outputs %0d", unknown);
    if (unknown)
      $fatal(1, "XCHECK FAIL: %0d control outputs unknown", unknown);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
