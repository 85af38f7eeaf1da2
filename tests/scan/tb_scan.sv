// Scan shift testbench
`timescale 1ns/1ps

module tb_scan;

  localparam int  CHAINS     = 9;
  localparam int  MAX_LENGTH = 4096;
  localparam int  MARGIN     = 96;
  localparam real PERIOD_NS  = 40.0;

  // clocks and resets
  logic        core_clk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        lane_clk0 = 1'b0;
  logic        lane_clk1 = 1'b0;
  logic        lane_clk2 = 1'b0;
  logic        apb_clk = 1'b0;
  logic        rst_apb_n = 1'b1;

  // host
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

  // APB
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  // scan, in shift mode throughout
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  dmc dut (.*);

  always #(PERIOD_NS / 2.0) scan_clk = !scan_clk;

  int unsigned length [CHAINS];
  bit          inversion [CHAINS];
  bit          pattern [CHAINS][MAX_LENGTH + MARGIN];
  logic        observed [CHAINS][MAX_LENGTH + MARGIN];
  int          longest;
  int          cycles;
  int          failures;
  int unsigned state;

  initial begin
    int chains;
    int value;

    // read the chain lengths found in the netlist
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "scan: expected +chains=%0d from the chain report", CHAINS);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), value) || value < 1 || value > MAX_LENGTH)
        $fatal(1, "scan: no usable length for chain %0d", chain);
      length[chain] = value;
      if (!$value$plusargs($sformatf("chain_inversion_%0d=%%d", chain), value))
        $fatal(1, "scan: no inversion for chain %0d", chain);
      inversion[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + MARGIN;

    // draw a pattern for each chain
    state = 32'h2545_f491;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
    $display("scan: %0d chains, longest %0d flops, shifting %0d cycles of %0.1f ns", CHAINS, longest, cycles, PERIOD_NS);

    // sample scan_out before each rising edge, then drive the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 500 == 0)
        $display("scan: cycle %0d at %0.1f ns", cycle, $realtime);
    end

    // every bit must come out exactly one chain length after it went in
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first_wrong;
      wrong = 0;
      first_wrong = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] !== (pattern[chain][cycle - length[chain]] ^ inversion[chain])) begin
          if (first_wrong < 0)
            first_wrong = cycle;
          wrong++;
        end
      end
      if (wrong) begin
        $error("scan: chain %0d (%0d flops) does not flush: %0d of %0d bits wrong, first at cycle %0d (%b)",
               chain, length[chain], wrong, cycles - length[chain], first_wrong, observed[chain][first_wrong]);
        failures++;
      end else begin
        $display("scan: chain %0d flushes after exactly %0d cycles, %0d bits compared",
                 chain, length[chain], cycles - length[chain]);
      end
    end
    $display("FIGURE scan_chains_flushed %0d", CHAINS - failures);
    if (failures)
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $display("SCAN PASS");
    $finish;
  end

endmodule
