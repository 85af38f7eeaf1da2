// Clock gates in the idle window
`timescale 1ns/1ps
module gate_idle_tb;
  import tb_dmc_pkg::*;

  localparam int GATES = 7;
  localparam int SCHED = 5;
  localparam string NAMES [GATES] = '{"queue", "write", "format", "read", "host", "sched", "flags"};

  tb_dmc u_bench ();

  logic [GATES-1:0] enable;

  assign enable = {u_bench.dut.cg_en_flags, u_bench.dut.cg_en_sched, u_bench.dut.cg_en_host, u_bench.dut.cg_en_read,
                   u_bench.dut.cg_en_format, u_bench.dut.cg_en_write, u_bench.dut.cg_en_queue};

  int  edges = 0;
  int  open_edges [GATES];
  int  spans [GATES];
  int  run [GATES];
  int  longest [GATES];
  bit  open_first [GATES];
  bit  open_last [GATES];
  int  refs_start;
  bit  in_window = 1'b0;
  bit  judged = 1'b0;
  real start_ns;

  initial begin
    for (int g = 0; g < GATES; g++) begin
      open_edges[g] = 0;
      spans[g] = 0;
      run[g] = 0;
      longest[g] = 0;
      open_first[g] = 1'b0;
      open_last[g] = 1'b0;
    end
  end

  // Count open edges of each gate
  // The enable is sampled before the core edge's own updates, which is the value that the gate's
  // latch holds for that edge.
  always @(posedge u_bench.dut.clk_core) begin
    if (u_bench.u_ddr2.idle_window && !judged) begin
      if (!in_window) begin
        in_window = 1'b1;
        start_ns = $realtime;
        refs_start = u_bench.u_ddr2.command_count[DRAM_REF];
        $display("%t gate idle: window opens", $realtime);
      end
      for (int g = 0; g < GATES; g++) begin
        if (enable[g]) begin
          open_edges[g]++;
          if (run[g] == 0)
            spans[g]++;
          run[g]++;
          if (run[g] > longest[g])
            longest[g] = run[g];
          if (edges == 0)
            open_first[g] = 1'b1;
        end else begin
          run[g] = 0;
        end
        open_last[g] = enable[g];
      end
      edges++;
    end else if (in_window && !judged) begin
      judge();
    end
  end

  // Judge the window
  // Only the refresh timer runs while the block is idle, and it wakes the scheduler alone. A REF with
  // every bank closed holds that gate open for t_rfc + 1 edges, from the due point to the end of the
  // t_rfc wait. A PRE all ahead of it adds its own edge and t_rp. The bound of t_rfc + t_rp + 4 edges
  // a span leaves two edges beyond that. The other gates open only for a request, an ACT or read data,
  // so they must stay closed.
  task automatic judge();
    int refs;
    int bound;
    int allowed;
    int failed;
    string verdict;

    judged = 1'b1;
    failed = 0;
    refs = u_bench.u_ddr2.command_count[DRAM_REF] - refs_start;
    bound = int'(u_bench.dut.timing.t_rfc) + int'(u_bench.dut.timing.t_rp) + 4;
    $display("%t gate idle: window closes after %0d core edges from %0.1f ns, %0d REF, t_rfc %0d, t_rp %0d",
             $realtime, edges, start_ns, refs, u_bench.dut.timing.t_rfc, u_bench.dut.timing.t_rp);

    if (errors != 0) begin
      $display("gate idle: the bench counted %0d errors by the window's end", errors);
      failed++;
    end
    if (refs < 4) begin
      $display("gate idle: the window holds %0d REF, fewer than the bench's 4", refs);
      failed++;
    end

    for (int g = 0; g < GATES; g++) begin
      if (g == SCHED) begin
        // Count a span cut by either end of the window as a refresh outside it
        allowed = refs + int'(open_first[g]) + int'(open_last[g]);
        verdict = (longest[g] <= bound && spans[g] <= allowed) ? "ok" : "FAIL";
        $display("gate idle: %-6s low on %4d of %4d edges (%6.2f%%), %0d open spans of at most %0d edges (bound %0d spans of %0d): %s",
                 NAMES[g], edges - open_edges[g], edges, 100.0 * real'(edges - open_edges[g]) / real'(edges),
                 spans[g], longest[g], allowed, bound, verdict);
      end else begin
        verdict = (open_edges[g] == 0) ? "ok" : "FAIL";
        $display("gate idle: %-6s low on %4d of %4d edges (%6.2f%%), %0d open spans of at most %0d edges (bound none): %s",
                 NAMES[g], edges - open_edges[g], edges, 100.0 * real'(edges - open_edges[g]) / real'(edges),
                 spans[g], longest[g], verdict);
      end
      if (verdict != "ok")
        failed++;
    end

    if (failed == 0) begin
      $display("GATE IDLE PASS");
      $finish;
    end else begin
      $display("GATE IDLE FAIL");
      $fatal(0, "%0d failures in the idle window", failed);
    end
  endtask

  // Fail a run that ends before the window closes
  final begin
    if (!judged) begin
      $display("gate idle: the run ended %s", in_window ? "inside the idle window" : "before the idle window");
      $display("GATE IDLE FAIL");
    end
  end

endmodule
