Trial synthesis and queue depth
===============================

The whole RTL was synthesized at 12.5 ns with the slow-corner library, keeping
every register, at four queue depths. The synthesis estimate of the layout met
the clock at each depth.

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - Cells
     - Registers
     - Area with SRAMs (um2)
     - Clock margin (ns)
   * - 24
     - 31,263
     - 7,271
     - 1,462,055
     - 0.05
   * - 28
     - 34,817
     - 7,707
     - 1,488,649
     - 0.10
   * - 32
     - 37,609
     - 8,176
     - 1,513,856
     - 0.01
   * - 40
     - 44,782
     - 9,208
     - 1,576,516
     - 0.01

The queue holds most of the growth, since its age matrix and pair flags grow
with the square of the depth. Port buffers, repair and the clock tree were
expected to add about 2,000 to 3,000 cells to the synthesized count, so 28
comes nearest the planned 37,000 placed cells, and it was chosen. With the reset and power fixes, depth 28 synthesizes to 34,994 cells.

The routed runs of the table so far show many more placed cells (about 57,000
without taps). Placement's timing-driven repair added about 16,000 buffers
(23% of the cell area) in its first pass. Run 34 of ``runs.rst`` kept none of
placement's repairs: the repair after placement then found 6,996 nets over the
0.5 ns slew limit at the slow corner and buffered them, and the repair after
the tree added more, so the routed count rose to 56,983 and global routing
overflowed in the west band. The buffers serve the slew limit, which also
holds the SRAM pins, and the placed count of the release (54,758) stays under
the ceiling of 74,000, well above the plan's 37,000.
