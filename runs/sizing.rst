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

Slew plan and placed size
-------------------------

``make inventory`` (``scripts/cell_inventory.py``) sorts the final cells of a
routed layout by the stage that inserted them, by region and, for repair
buffers, by the limit that each buffer tree serves. On the release layout of
commit ``68c709e`` (run 41) it gave:

.. code-block:: text

   stage                 west band  inner channel  lane fences  capture fences  clock root  elsewhere    all
   synthesis                 17213           4571          819             192           9       8013  30817
   floorplan                    46             33            0               0           0         47    126
   placement                  6894           1679            8             158           0       3157  11896
   placement_repair            413            114           30               2           0        149    708
   clock_tree                 8136           1020           57              41           0       1564  10818
   global_route                103             25           28               1           0        172    329
   detailed_route               24             17            1               0           0         22     64
   all                       32829           7459          943             394           9      13124  54758

   serves     cells  by stage
   function   30817  synthesis 30817
   setup       9390  clock_tree 9390
   slew        6049  placement 5567, placement_repair 439, floorplan 30, global_route 13
   fan-out     3221  placement 3079, placement_repair 62, floorplan 44, global_route 36
   long wire   2829  placement 2618, placement_repair 161, global_route 41, floorplan 9
   clock tree   991  clock_tree 991
   hold         680  clock_tree 437, global_route 210, placement 33
   port         443  placement 443

The clock-tree stage holds the tree and the setup repair after it, which
rebuilt 4,186 cones of logic and replaced many of placement's buffers.
Placement's first timing-driven repair, at 0.425 ns on every net, added 11,896
cells. The largest trees were ``scan_en`` (1,141 buffers for 7,725 loads), the
core reset after its scan multiplexer (236 for 1,213) and about twenty queue
broadcasts, the conflict and age pairs' row and bank compares, with 21 to 42
buffers for 70 to 180 loads each.

With the slew plan of the implementation plan, the same netlist at depth 28
placed 41,981 cells (run 42), with setup slack after routing up from +0.49 to
+1.15 ns. Placement's repair then added 3,795 cells, and the largest trees
became ``scan_en`` (522 buffers) and the core reset (96). No data broadcast
kept more than 18 buffers, so no registered copies were added to the queue;
``scan_en`` and the reset are static in functional mode, and their trees hold
about 15 and 13 loads a buffer. A limit of 1.0 ns (run 43) placed 2,550 cells
more for 0.33 ns more slack that nothing needs.

Depth
-----

On that flow the placed count is about 6,400 cells over synthesis at depth 28,
not the 2,000 to 3,000 that chose 28. Depth 24 placed 38,467 cells (run 44)
and 38,042 once the overflow was cleared (run 51), against 41,981 to 42,126 at
depth 28 (runs 42 and 46). Depth 32 would place about 45,000, so it was not
run. QUEUE_DEPTH is 24, the lowest depth that the requirements accept and the
nearest to 37,000 placed cells. The bench passes all twelve runs at 24 with
the row-hit throughput unchanged (``FIGURE request_cycles 8.00``), since peak
throughput does not depend on depth.

Depth 24 synthesizes to 30,771 cells, and the placed count of run 51 stays
about 1,000 cells, 3%, over the plan's 37,000. Of the 7,271 cells over
synthesis, the scan enable's and the core reset's trees take 623, the clock
trees 904, hold repair 576, port buffers 288 and the setup repair after the
tree 2,216 (``make inventory`` on run 51); none of these scales with depth.
