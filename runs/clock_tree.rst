Clock-tree trial
================

The plan budgets the core clock's insertion at about 3.0 ns at the slow corner
(mux 0.5, gate 0.55, trunk 1.6, leaf 0.35 ns) against the limit of 3.5 ns. The
trial on the floorplan with the final tree settings (skew bound 0.4 ns, slew
aim 0.2 ns) gave 3.13 to 3.24 ns with 115 ps of skew; the default settings gave
3.53 to 3.61 ns. A tree spanning the die costs about 3.1 to 3.2 ns at a 0.2 ns
slew aim, so the plan's 3.0 ns is not confirmed, although the limit holds.

With both corners loaded the tree builder kept to plain buffers. Giving it the
clock buffers and inverters (run 30) took 0.33 ns off its estimate. Two clock
gates then sat on a 1 mm leaf net, and one gate's clock pin reached 215 ps at
the typical corner against sign-off's 150 ps; the hook after the tree now gives
such a gate its own clock buffer (run 32), and every one of the 8,181 clock
pins is at most 137 ps at the typical corner.

.. list-table:: Run 32_final, slow corner, flow extraction
   :header-rows: 1

   * - Clock
     - Insertion, no derate (ns)
     - Insertion with 5% derates (ns)
     - Skew, no derate (ns)
   * - core_clk
     - 2.83 to 3.24
     - 2.69 to 3.40
     - 0.41
   * - lane_clk0 to lane_clk2
     - 1.11 to 1.15
     - 1.05 to 1.21
     - 0.02
   * - apb_clk
     - 1.34 to 1.35
     - not read
     - 0.01
   * - scan_clk
     - 3.60 to 4.06
     - 3.42 to 4.27
     - 0.46

The core clock's spread with the early and late derates, and without credit
for the common path, is 0.71 ns, over the 0.6 ns skew limit. Whether the
limit is read with or without the derates is for ``scripts/clock_tree.tcl`` on
the signed-off layout to settle; until then it is listed as open.
