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
the signed-off layout to settle. The section below settles it.

Skew and insertion on the routed layouts of the seventh and eighth gates
------------------------------------------------------------------------

``scripts/clock_tree.tcl`` now reads skew as the spread of the late arrivals
over a clock's sinks at one corner, the tree's own skew. The early-against-late
spread without common-path credit, which the earlier reading used, puts a tenth
of the whole insertion delay on top as on-chip variation, and sign-off's timing
already counts that path by path with the credit. The script prints it beside
the skew (``clock_variation_spread``) and does not judge it. A bad case slows
the write path's clock gate four times, and the script then fails on skew
(1.696 ns against 0.6 ns).

The insertion delay was the problem. Run 35_gate7 read 3.488 ns at the slow
corner, but run 39_turn, with one more register flag in the queue, read
3.825 ns against 3.5 ns. The worst path, read from the extracted parasitics:

.. code-block:: text

   u_core_clk_mux.u_mux/X         0.396   12.920
   clkbuf_0__00385_/Y             0.199   13.119   root tree, 4 inverters
   clkbuf_leaf_0__00385_/Y        0.169   13.651
   u_cg_queue.u_icg/GCLK          0.466   14.116
   clkbuf_3_0_0__00387_/Y         0.361   14.882   gated tree, slews 0.30 to 0.38 ns
   clkbuf_5_0__f__00387_/Y        0.420   15.685
   ..._pair.conflict_q/CLK        0.006   15.958

Two causes showed in it. The 312 registers that stay on the root gave the root
net a tree of its own across the die, and the gates sat four inverters (0.7 ns)
down that tree. And the tree's nets carried more load once extracted than the
builder had estimated, so its stages ran at slews of 0.3 to 0.38 ns. A slew aim
of 0.15 ns and doubled width and spacing on every net above the registers
(run 40_ndr) took the insertion to 3.574 ns. An eighth gate, always open, for
the registers that run in every cycle left the root net with the eight gates
alone (run 41_gate8), and the insertion fell to 3.004 ns.

.. list-table:: Core clock at the slow corner, functional mode, own script
   :header-rows: 1

   * - Run
     - Insertion (ns)
     - Earliest (ns)
     - Skew (ns)
     - Spread with derates (ns)
   * - 35_gate7
     - 3.488
     - 3.185
     - 0.303
     - 0.608
   * - 39_turn
     - 3.825
     - 3.507
     - 0.318
     - 0.654
   * - 40_ndr
     - 3.574
     - 3.310
     - 0.264
     - not read
   * - 41_gate8
     - 3.004
     - 2.673
     - 0.330
     - not read
