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

Seventh gate and taller lane fences
-----------------------------------

With the sixth gate (commit ``9f3bfb9``) the end of global routing had grown
to 209 tracks in the incremental pass after timing repair, and the seventh
gate's first run (35_gate7) ended with 27 tracks over 26 gcell edges, every
one of them with free tracks left. The congestion report put them at the
mouths of the west band and in the lane fences. Lower derating of met1 to met3
(0.30, 0.30 and 0.20, then 0.25, 0.25 and 0.15) gave global routing the room
that the detailed router had been leaving unused, and took the end to 5 and
then 2 tracks, all in the lane fences, among the elastic buffers' data wires.
Sizing those fences at 22% instead of 25% left one track on one gcell edge.
Detailed routing stayed clean in every run and took under 20 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Derating met1 / met2 / met3 / met4
     - Lane fences
     - Overflow, first pass
     - Overflow, end
   * - 35_gate7
     - 0.35 / 0.35 / 0.25 / 0.10
     - 25%
     - 45
     - 27
   * - 36_adj30
     - 0.30 / 0.30 / 0.20 / 0.10
     - 25%
     - 17
     - 5
   * - 37_adj25
     - 0.25 / 0.25 / 0.15 / 0.10
     - 25%
     - 3
     - 2
   * - 38_lane22
     - 0.25 / 0.25 / 0.15 / 0.10
     - 22%
     - 1
     - 1
   * - 39_turn
     - 0.25 / 0.25 / 0.15 / 0.10
     - 22%
     - 1
     - 1

The last track moved with the netlist (a lane fence in run 38, the west band in
run 39) until the runs below.

Overflow cleared
----------------

The slew plan took about a quarter of the placed cells out (``sizing.rst``).
At the same placement density the queue's age and conflict matrices then
packed tighter in the west band, and their vertical wires overflowed by 189
tracks at depth 24 (run 44), against 3 on the release layout. The congestion
report's gcells lay at x 150 to 600 um and y 450 to 750 um, with nets such as
``u_req_queue.u_age.g_row[1].g_col[3].g_pair.first_q`` and
``u_req_queue.bank_q[38]``. So the cause was wire demand per area of the
matrices, not the band's outline, and the fix gives the band's cells more of
its area. The west band is 598 um wide and was about 30% filled.

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Lane fences
     - Overflow, first pass
     - Overflow, end
     - Where
   * - 44_depth24
     - 0.50
     - 22%
     - 227
     - 189
     - west band, queue
   * - 45_d40
     - 0.40
     - 22%
     - 17
     - 9
     - west band, lane 0 fence, channel mouth
   * - 47_d35
     - 0.35
     - 22%
     - 11
     - 4
     - lane 0 fence west edge
   * - 48_route
     - 0.40, routability-driven
     - 22%
     - 18
     - 13
     - west band
   * - 49_lane18
     - 0.40
     - 18%
     - 2
     - 2
     - west band
   * - 50_d375, 51_recovered
     - 0.375
     - 18%
     - 0
     - 0
     - none

Lane 0's fence overflowed on its west edge, where the PHY write-data wires
pass it on their way to the south pins, so the fences went from 22% to 18%
and grew taller. Run 02 had made overflow worse with a lower density, but then
the buffers of the 0.5 ns limit filled the band, and lower density pushed
logic round the SRAM block's corners. A density of 0.35 cost 0.7 ns of setup
slack against 0.375 (runs 47 and 50), since the matrices' wires grow longer.

The layer derating stays at 0.25, 0.25, 0.15 and 0.10 on met1 to met4. With
it, global routing puts its tightest gcell of run 51 at 98% of what detailed
routing can fill (``GRT-9011``, at 427.8, 565.8 um), and detailed routing ends
with no violation in its first 64 iterations. Less derating would let global
routing plan more wires into those gcells than that.

.. code-block:: text

   Total          1488020        433501           29.13%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (427.8, 565.8) (455.4, 593.4) um: 98% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.
