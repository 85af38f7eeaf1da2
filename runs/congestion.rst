Global-route overflow
=====================

Run 01 put the routed settings on the full netlist and ended global routing
with 3,683 tracks of overflow. The congestion report's hot gcells lay in two
places: inside the west band, where the queue and scheduler sit at the full
placement density and drive long rebuffered broadcast nets of about 280 um, and
along the inner channel between the SRAM rows, where the write path's logic
meets its registers.

Lowering the placement density made it worse (run 02: 6,794 in the first
pass), because logic spilled round the corners of the SRAM block. Widening the
inner channel from 127 to 175 um and aiming the placer at 80% of the routing
capacity that it sees took the first pass from 3,326 to 1,504 (run 12).

The tightest gcells then sat at the west mouth of the inner channel, beside the
write buffer's corner. A 40 um soft strip west of the SRAM block cleared them
(run 15: 732 to 271). Each lane's 256 buffer bits leave its fence for the lane
alignment under lane 1 and overflowed at the fence edges; taller fences at 25%
cut that from about 150 to 43 (run 23), while 35% made it worse. Derating met1
to met3 by 0.35, 0.35 and 0.25 instead of 0.40, 0.35 and 0.30 (run 28) left 14
tracks, and the router's own check put the most crowded gcells at 91 to 93% of
what detailed routing can fill. Detailed routing then ended with no violation
in about 12 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow, first pass
     - Overflow, end
   * - 01_base
     - 3,326
     - 3,683
   * - 12_ch170
     - 1,504
     - 732
   * - 15_strip40
     - 338
     - 271
   * - 23_lane25
     - 231
     - 120
   * - 28_adj
     - 42
     - 14
   * - 32_final
     - 39
     - 19

Routability-driven placement, placer aims of 0.7 and 0.9, cell padding,
densities of 0.45 and 0.55 (0.55 broke detailed placement), a 60 um strip and
a partial blockage over the west band did not help. The last 15 to 50 tracks
(over four seeds) are still open: reaching zero needs more area in the west
band or less wiring in the queue.
