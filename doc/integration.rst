Integration notes
=================

Duffeyra-DMC is one flat hard block, macro ``dmc`` of class BLOCK, in
sky130hd at 80 MHz. It holds six SRAM macros, five clock domains and nine
scan chains, and it is delivered with GDS, a LEF abstract, a Liberty timing
model for each corner, the block SDC of each mode, the final netlist and the
extracted parasitics. This page gives what you need to place, power, clock
and time the block at the SoC level.

Every figure on this page comes from release 1.0, the layout of commit
``512da17``. That layout was rebuilt from a clean clone by ``make signoff``,
which ended with SIGNOFF PASS, and then judged again by ``signoff run
signoff/dmc.toml --release``, which also ended with SIGNOFF PASS. The own
checks and the hand-off views of the same clone are the sources named in each
table, and the release notes give the run in full. A later layout must
replace a table together with the run name in its caption.

Release 1.1 is the same block with the error capture registers and 384
spare cells added on the routed layout of 1.0 (release notes, Release 1.1).
Its outline, ports, pin shapes, pin order, grid and supply pins are those of
1.0, checked by sign-off's ``frozen`` check, so the tables of pins, power
and the outline hold for it unchanged. Its timing views are under
``views/release_1_1/``, and its own figures (slack, clock trees, power) are
in the release notes, where they differ from this page's by at most the
amounts given there. Its LEF differs from 1.0's only in the antenna figures
of 11 pins.

Release 1.2 is the layout of 1.1 with ten of its spare gates joined by metal
alone, so that the ECC counters take error words as the capture does (release
notes, Release 1.2). No cell is added, removed, moved or resized, and the
base layers, outline, ports, pins, pin order, clock tree, met5 and via4 are
those of 1.1, checked by sign-off's ``frozen`` check. Its timing views are
under ``views/release_1_2/``, and its LEF equals 1.1's below the title line.
What this page says of 1.1 holds for 1.2. The section on spare cells is of
release 1.2 and marks the spares that it uses.

Releases 1.3 at 80 MHz and 2.1, the DDR2-400 grade at 100 MHz, are new layouts
in the slot of 1.2. Their outline, ports, pin shapes, pin order, met5 grid and
supply pins are those of 1.2, checked by sign-off's ``frozen`` check, so the
tables of pins, power and the outline hold for them unchanged. They mend four
faults of 1.2 and 2.0 (release notes, Releases 1.3 and 2.1), two of which
change what software sees: a register write in flight when ``rst_apb_n``
falls is made whole or not at all (Resets), and two lane words dropped one
lane edge apart are both counted. Their timing views are under
``views/release_1_3/`` and ``views/release_2_1/``, and each LEF differs from
1.2's only in the antenna figures of the pins. Their own figures are in the
release notes. Both place the spare groups of 1.1 again.

Outline and keep-outs
---------------------

The die is fixed at RTL freeze. Place the block with its north edge up
(orientation N). The pin table below describes that orientation.

.. list-table:: Outline, release 1.0, commit ``512da17``
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Die
     - 2248.895 x 1506.005 um from (0, 0), 3,386,847 um2
     - ``flow/config.mk``, routed DEF
   * - Core
     - (10.120, 10.880) to (2238.820, 1496.000), 2228.700 x 1485.120 um
     - ``flow/config.mk``
   * - Margin from die edge to core
     - west 10.120, south 10.880, east 10.075, north 10.005 um
     - ``flow/config.mk``
   * - Signal routing inside the block
     - met1 to met4
     - ``flow/config.mk``
   * - met5 inside the block
     - supply straps only, no signal wires
     - ``flow/pdn.tcl``, sign-off wire length on met5 0 um
   * - Obstructions of the abstract
     - nwell, pwell, li1 and met1 to met5, each over the whole die
     - ``dmc.lef`` of the hand-off views

The block keeps its own placement blockages, fences and SRAM halos inside
the core, so you need no keep-out inside it. The whole die is blocked on
every layer, so the SoC must not place cells or route wires over the block.
The only shapes that you may add over it are the SoC's met5 supply straps,
and only where they lie exactly on the block's straps of the same net (see
Power). Every signal pin sits on the die edge, so leave room outside each
edge for the routes that reach its pins.

Pins
----

The host ports, ``core_clk`` and ``rst_core_n`` are on the north edge. The
south edge carries the PHY command group in its west part, followed by byte
lanes 0, 1 and 2, each under its own SRAM column with its share of the write
data, its read data and its lane clock. The APB port, ``apb_clk`` and
``rst_apb_n`` are on the upper half of the west edge, and the scan ports are
on the east edge. North and south pins are met2 rectangles of 0.14 by
0.49 um, west and east pins met3 rectangles of 0.80 by 0.30 um, each centered
on a routing track and touching the die edge. The LEF carries the antenna
data of every pin.

The table below is generated by ``scripts/pin_table.py`` from the LEF
abstract of the hand-off views and the port budgets of the sign-off limits.
After a rebuild, run ``python3 scripts/pin_table.py`` and paste its output
here. This table was generated from the abstract of release 1.0, the layout
of commit ``512da17``. Each row is one bus or one port. A bus is split into rows
where more than four other ports lie between two of its bits, so that the
interleaved ``scan_in`` and ``scan_out`` pins keep one row each. The
position is the center of the pin along its edge, x for the north and south
edges and y for the west and east edges, and a bus gives the positions of its
lowest and highest bit. Every one of the 551 signal pins of that abstract
matches the pin of the routed DEF in layer and rectangle.

The budget is the external delay that the block was signed off with, as the
maximum input or output delay, with a minimum of 0 ns for every port. It is
counted from the clock edge at a register of the block near the mean clock
arrival, so your launching and capturing registers must see the clock at
about the same time as the block's registers (see Clocks). The lane inputs
are the exception, because they are timed against their own lane clock at
the block's pin. A row marked shift mode is timed only in shift mode. In
functional mode ``scan_in`` and ``scan_out`` are bounded at 12.5 ns only to
keep their nets short.

.. list-table:: Signal pins
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Layer
     - Position (um)
     - Clock
     - Budget
   * - ``host_req_addr[21:0]``
     - in
     - north
     - met2
     - x 17.710 (bit 0) to 329.130 (bit 21)
     - core_clk
     - 6.5 ns
   * - ``host_req_crc[7:0]``
     - in
     - north
     - met2
     - x 344.310 (bit 0) to 447.810 (bit 7)
     - core_clk
     - 6.5 ns
   * - ``host_req_id[7:0]``
     - in
     - north
     - met2
     - x 462.990 (bit 0) to 566.950 (bit 7)
     - core_clk
     - 6.5 ns
   * - ``host_req_ready``
     - out
     - north
     - met2
     - x 581.670
     - core_clk
     - 6.5 ns
   * - ``host_req_valid``
     - in
     - north
     - met2
     - x 596.390
     - core_clk
     - 6.5 ns
   * - ``host_req_write``
     - in
     - north
     - met2
     - x 611.110
     - core_clk
     - 6.5 ns
   * - ``host_wr_data[63:0]``
     - in
     - north
     - met2
     - x 622.610 (bit 0) to 1097.790 (bit 63)
     - core_clk
     - 6.5 ns
   * - ``host_wr_last``
     - in
     - north
     - met2
     - x 1105.150
     - core_clk
     - 6.5 ns
   * - ``host_wr_ready``
     - out
     - north
     - met2
     - x 1112.510
     - core_clk
     - 6.5 ns
   * - ``host_wr_valid``
     - in
     - north
     - met2
     - x 1120.330
     - core_clk
     - 6.5 ns
   * - ``core_clk``
     - in
     - north
     - met2
     - x 1124.470
     - clock, 12.5 ns
     - none, see Clocks
   * - ``rst_core_n``
     - in
     - north
     - met2
     - x 1125.390
     - asynchronous
     - 10 ns maximum delay (40 ns in shift mode)
   * - ``host_rd_data[63:0]``
     - out
     - north
     - met2
     - x 1132.750 (bit 0) to 1993.870 (bit 63)
     - core_clk
     - 6.5 ns
   * - ``host_rd_id[7:0]``
     - out
     - north
     - met2
     - x 2007.670 (bit 0) to 2103.350 (bit 7)
     - core_clk
     - 6.5 ns
   * - ``host_rd_last``
     - out
     - north
     - met2
     - x 2117.150
     - core_clk
     - 6.5 ns
   * - ``host_rd_ready``
     - in
     - north
     - met2
     - x 2130.490
     - core_clk
     - 6.5 ns
   * - ``host_rd_status[1:0]``
     - out
     - north
     - met2
     - x 2144.290 (bit 0) to 2158.090 (bit 1)
     - core_clk
     - 6.5 ns
   * - ``host_rd_valid``
     - out
     - north
     - met2
     - x 2171.890
     - core_clk
     - 6.5 ns
   * - ``phy_cke[1:0]``
     - out
     - south
     - met2
     - x 16.330 (bit 0) to 28.750 (bit 1)
     - core_clk
     - 4.5 ns
   * - ``phy_cs_n[1:0]``
     - out
     - south
     - met2
     - x 41.170 (bit 0) to 53.590 (bit 1)
     - core_clk
     - 4.5 ns
   * - ``phy_ras_n[1:0]``
     - out
     - south
     - met2
     - x 66.010 (bit 0) to 78.430 (bit 1)
     - core_clk
     - 4.5 ns
   * - ``phy_cas_n[1:0]``
     - out
     - south
     - met2
     - x 90.850 (bit 0) to 103.270 (bit 1)
     - core_clk
     - 4.5 ns
   * - ``phy_we_n[1:0]``
     - out
     - south
     - met2
     - x 115.690 (bit 0) to 128.110 (bit 1)
     - core_clk
     - 4.5 ns
   * - ``phy_odt[1:0]``
     - out
     - south
     - met2
     - x 140.530 (bit 0) to 152.950 (bit 1)
     - core_clk
     - 4.5 ns
   * - ``phy_ba[5:0]``
     - out
     - south
     - met2
     - x 165.370 (bit 0) to 227.470 (bit 5)
     - core_clk
     - 4.5 ns
   * - ``phy_addr[27:0]``
     - out
     - south
     - met2
     - x 239.890 (bit 0) to 575.230 (bit 27)
     - core_clk
     - 4.5 ns
   * - ``phy_cmd_par[1:0]``
     - out
     - south
     - met2
     - x 587.650 (bit 0) to 600.070 (bit 1)
     - core_clk
     - 4.5 ns
   * - ``phy_wr_en``
     - out
     - south
     - met2
     - x 612.490
     - core_clk
     - 4.5 ns
   * - ``phy_wr_data[31:0]``
     - out
     - south
     - met2
     - x 622.150 (bit 0) to 834.670 (bit 31)
     - core_clk
     - 4.5 ns
   * - ``phy_wr_par[3:0]``
     - out
     - south
     - met2
     - x 841.570 (bit 0) to 861.810 (bit 3)
     - core_clk
     - 4.5 ns
   * - ``lane0_data[31:0]``
     - in
     - south
     - met2
     - x 868.710 (bit 0) to 1081.230 (bit 31)
     - lane_clk0 at its pin
     - 4.5 ns
   * - ``lane0_valid``
     - in
     - south
     - met2
     - x 1088.130
     - lane_clk0 at its pin
     - 4.5 ns
   * - ``lane_clk0``
     - in
     - south
     - met2
     - x 1095.030
     - clock, 12.5 ns nominal
     - none, see Clocks
   * - ``phy_wr_data[63:32]``
     - out
     - south
     - met2
     - x 1162.190 (bit 32) to 1374.710 (bit 63)
     - core_clk
     - 4.5 ns
   * - ``phy_wr_par[7:4]``
     - out
     - south
     - met2
     - x 1381.610 (bit 4) to 1401.850 (bit 7)
     - core_clk
     - 4.5 ns
   * - ``lane1_data[31:0]``
     - in
     - south
     - met2
     - x 1408.750 (bit 0) to 1621.270 (bit 31)
     - lane_clk1 at its pin
     - 4.5 ns
   * - ``lane1_valid``
     - in
     - south
     - met2
     - x 1628.170
     - lane_clk1 at its pin
     - 4.5 ns
   * - ``lane_clk1``
     - in
     - south
     - met2
     - x 1635.070
     - clock, 12.5 ns nominal
     - none, see Clocks
   * - ``phy_wr_data[95:64]``
     - out
     - south
     - met2
     - x 1702.230 (bit 64) to 1914.750 (bit 95)
     - core_clk
     - 4.5 ns
   * - ``phy_wr_par[11:8]``
     - out
     - south
     - met2
     - x 1921.650 (bit 8) to 1941.890 (bit 11)
     - core_clk
     - 4.5 ns
   * - ``lane2_data[31:0]``
     - in
     - south
     - met2
     - x 1948.790 (bit 0) to 2161.310 (bit 31)
     - lane_clk2 at its pin
     - 4.5 ns
   * - ``lane2_valid``
     - in
     - south
     - met2
     - x 2168.210
     - lane_clk2 at its pin
     - 4.5 ns
   * - ``lane_clk2``
     - in
     - south
     - met2
     - x 2175.110
     - clock, 12.5 ns nominal
     - none, see Clocks
   * - ``apb_clk``
     - in
     - west
     - met3
     - y 757.860
     - clock, 20 ns
     - none, see Clocks
   * - ``rst_apb_n``
     - in
     - west
     - met3
     - y 766.700
     - asynchronous
     - 10 ns maximum delay (40 ns in shift mode)
   * - ``apb_psel``
     - in
     - west
     - met3
     - y 775.540
     - apb_clk
     - 10.0 ns
   * - ``apb_penable``
     - in
     - west
     - met3
     - y 784.380
     - apb_clk
     - 10.0 ns
   * - ``apb_pwrite``
     - in
     - west
     - met3
     - y 793.220
     - apb_clk
     - 10.0 ns
   * - ``apb_paddr[11:0]``
     - in
     - west
     - met3
     - y 802.060 (bit 0) to 899.300 (bit 11)
     - apb_clk
     - 10.0 ns
   * - ``apb_pwdata[31:0]``
     - in
     - west
     - met3
     - y 908.140 (bit 0) to 1182.180 (bit 31)
     - apb_clk
     - 10.0 ns
   * - ``apb_prdata[31:0]``
     - out
     - west
     - met3
     - y 1191.020 (bit 0) to 1465.060 (bit 31)
     - apb_clk
     - 10.0 ns
   * - ``apb_pready``
     - out
     - west
     - met3
     - y 1473.900
     - apb_clk
     - 10.0 ns
   * - ``apb_pslverr``
     - out
     - west
     - met3
     - y 1482.740
     - apb_clk
     - 10.0 ns
   * - ``apb_irq``
     - out
     - west
     - met3
     - y 1491.580
     - apb_clk
     - 10.0 ns
   * - ``scan_in[8:0]``
     - in
     - east
     - met3
     - y 1390.260 (bit 0) to 46.580 (bit 8)
     - scan_clk, shift mode
     - 10.0 ns
   * - ``scan_out[8:0]``
     - out
     - east
     - met3
     - y 1460.980 (bit 0) to 116.620 (bit 8)
     - scan_clk, shift mode
     - 10.0 ns
   * - ``scan_clk``
     - in
     - east
     - met3
     - y 682.380
     - clock, 40 ns, shift mode
     - none, see Clocks
   * - ``scan_mode``
     - in
     - east
     - met3
     - y 753.100
     - static
     - none, static for a test program
   * - ``scan_en``
     - in
     - east
     - met3
     - y 823.820
     - static
     - none, static in each mode

Power
-----

The block has one supply pair. ``VDD`` and ``VSS`` feed the cells, and the
SRAMs' ``vccd1`` and ``vssd1`` are joined to them inside the block. Cell rows
carry met1 rails, which connect to vertical met4 stripes, and the met4
stripes connect to horizontal met5 straps. The met4 stripes stop at the SRAM
halos. Over each SRAM the met5 straps continue and connect to the SRAM's own
met4 supply ring. The met5 straps are the block's supply pins.

.. list-table:: Grid, ``flow/pdn.tcl`` and the routed DEF of release 1.0, commit ``512da17``
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of one net (um)
     - First center (um)
     - Count
     - Extent (um)
   * - met1 rails
     - horizontal
     - 0.48
     - 5.44 (two rows), ``VDD`` and ``VSS`` 2.72 apart
     - follows the rows
     - every row
     - the rows of the core
   * - met4 stripes
     - vertical
     - 1.60
     - 27.60 (30 met4 tracks), ``VSS`` and ``VDD`` 13.80 apart
     - ``VSS`` x 23.920, ``VDD`` x 37.720
     - 81 ``VSS``, 80 ``VDD``
     - y 13.36 to 1493.52, broken at the SRAM halos
   * - met5 straps
     - horizontal
     - 1.60
     - 27.20 (8 met5 tracks), ``VSS`` and ``VDD`` 13.60 apart
     - ``VSS`` y 24.480, ``VDD`` y 38.080
     - 55 ``VSS``, 54 ``VDD``
     - x 10.120 to 2238.820

The pin table's script lists the same straps from the abstract:

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Strap centers (um)
     - Strap extent (um)
   * - ``VDD``
     - met5
     - 54
     - y 38.080 to 1479.680
     - x 10.120 to 2238.820
   * - ``VSS``
     - met5
     - 55
     - y 24.480 to 1493.280
     - x 10.120 to 2238.820

Lay the SoC's met5 straps over the block's straps at the same pitch and
width, ``VSS`` at y = 24.48 + 27.2k um and ``VDD`` at y = 38.08 + 27.2k um,
and connect them there. The straps end 10.12 um inside the west edge and
10.075 um inside the east edge, and the static drop was computed with the
supply entering at both of those ends. ``scripts/power_sources.py`` reads the
strap ends from the routed DEF and wrote one feed point 0.8 um inside each end
of every strap (x = 10.920 and x = 2238.020 um, on the strap's center line)
into the ``[power]`` sources of ``signoff/dmc.toml``, 108 points for ``VDD``
and 110 for ``VSS``. If the SoC feeds the block elsewhere, or leaves some of
the straps unfed, the drop below does not apply and must be computed again.

.. list-table:: Power and static drop, release run of commit ``512da17``
   :header-rows: 1

   * - Figure
     - Limit
     - Value
   * - Worst static drop, ``VDD``
     - 3% per rail
     - 2.97 mV (0.165%), average 1.18 mV
   * - Worst static rise, ``VSS``
     - 3% per rail
     - 2.87 mV (0.159%), average 1.14 mV
   * - Power with the bench's workload, tt_025C_1v80
     - reported
     - 51.88 mW, of which the SRAMs 31.23 mW
   * - Power of each SRAM counted for the static drop
     - set in the sign-off limits
     - 4 mW

The drop is static, with ideal supplies at the feed points. The SRAMs have a
typical Liberty only, so their power, and with it the drop, is an estimate.


Clocks
------

Every clock port passes a clock multiplexer that selects ``scan_clk`` while
``scan_mode`` is 1. The constraints define every clock with a 50% duty
cycle and time it with 0.4 ns of setup and 0.05 ns of hold uncertainty, and
on-chip variation is derated by 5% each way.

.. list-table:: What the SoC and the PHY provide
   :header-rows: 1

   * - Clock
     - Source
     - Requirement
   * - ``core_clk``
     - SoC clock generator
     - 12.5 ns (80 MHz) at the middle of the north edge. The block was
       timed with 0.4 ns of setup uncertainty, which must cover the
       generator's jitter.
   * - ``lane_clk0`` to ``lane_clk2``
     - PHY, the divided read strobe of each byte lane
     - 12.5 ns nominal, with every period between 12.25 and 12.75 ns while
       it runs. Asynchronous to the core and to each other, with any phase.
       Running only while a read is in flight (see below).
   * - ``apb_clk``
     - SoC peripheral bus
     - 20 ns (50 MHz), asynchronous to every other clock.
   * - ``scan_clk``
     - test controller
     - 40 ns (25 MHz), used only while ``scan_mode`` is 1.

A lane clock may stop at either level after any data edge, also between
reads in flight, and restart with any phase, because no later lane edge is
needed to complete a read. It must stay stopped while no read is in flight. It must also be
stopped when the start-up count after ``rst_core_n`` ends (see Resets),
because the lane domains leave reset at that point with no synchronizer on the
release. The 32 cycles of the count cover the PHY's 24-cycle read latency of
any read in flight at the reset.

The host, PHY, APB and scan budgets count from the clock edge at a register
of the block near the mean arrival of its clock, so the SoC's registers on
``core_clk`` should see the clock at about the block's mean arrival. The
core clock's insertion delay was held below 3.5 ns to match the
neighboring blocks. ``scripts/clock_tree.tcl`` takes the insertion delay
as the latest arrival at a register clock pin (late derate included) and the
skew as the spread of the late arrivals, at one corner. The mean arrival is
sign-off's own figure, the reference of the port budgets.

.. list-table:: Clock trees, release 1.0, commit ``512da17``
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ns)
     - Earliest (ns)
     - Skew (ns)
     - Worst slew (ns)
     - Mean arrival (ns)
     - Limit (ns)
   * - ``core_clk``
     - ss_100C_1v60
     - 2.986
     - 2.693
     - 0.293
     - 0.331
     - 2.680
     - 3.5 and 0.6
   * - ``core_clk``
     - tt_025C_1v80
     - 1.635
     - 1.459
     - 0.176
     - 0.200
     - 1.460
     - 3.5 and 0.6
   * - ``core_clk``
     - ff_n40C_1v95
     - 1.096
     - 0.972
     - 0.124
     - 0.147
     - 0.981
     - 3.5 and 0.6
   * - ``lane_clk0``
     - ss_100C_1v60
     - 1.262
     - 1.252
     - 0.010
     - 0.223
     - 1.197
     - 3.0 and 0.5
   * - ``lane_clk0``
     - tt_025C_1v80
     - 0.710
     - 0.704
     - 0.007
     - 0.137
     - 0.674
     - 3.0 and 0.5
   * - ``lane_clk0``
     - ff_n40C_1v95
     - 0.484
     - 0.478
     - 0.005
     - 0.102
     - 0.460
     - 3.0 and 0.5
   * - ``lane_clk1``
     - ss_100C_1v60
     - 1.313
     - 1.296
     - 0.017
     - 0.250
     - 1.242
     - 3.0 and 0.5
   * - ``lane_clk1``
     - tt_025C_1v80
     - 0.747
     - 0.735
     - 0.012
     - 0.160
     - 0.708
     - 3.0 and 0.5
   * - ``lane_clk1``
     - ff_n40C_1v95
     - 0.514
     - 0.505
     - 0.009
     - 0.120
     - 0.488
     - 3.0 and 0.5
   * - ``lane_clk2``
     - ss_100C_1v60
     - 1.280
     - 1.268
     - 0.012
     - 0.222
     - 1.212
     - 3.0 and 0.5
   * - ``lane_clk2``
     - tt_025C_1v80
     - 0.717
     - 0.709
     - 0.008
     - 0.137
     - 0.680
     - 3.0 and 0.5
   * - ``lane_clk2``
     - ff_n40C_1v95
     - 0.487
     - 0.481
     - 0.006
     - 0.103
     - 0.463
     - 3.0 and 0.5
   * - ``apb_clk``
     - ss_100C_1v60
     - 1.513
     - 1.496
     - 0.017
     - 0.217
     - 1.433
     - reported only
   * - ``apb_clk``
     - tt_025C_1v80
     - 0.866
     - 0.855
     - 0.011
     - 0.135
     - 0.822
     - reported only
   * - ``apb_clk``
     - ff_n40C_1v95
     - 0.595
     - 0.588
     - 0.008
     - 0.099
     - 0.567
     - reported only
   * - ``scan_clk`` (shift mode)
     - ss_100C_1v60
     - 4.037
     - 3.744
     - 0.293
     - 0.331
     - 3.692
     - reported only
   * - ``scan_clk`` (shift mode)
     - tt_025C_1v80
     - 2.253
     - 2.077
     - 0.176
     - 0.200
     - 2.065
     - reported only
   * - ``scan_clk`` (shift mode)
     - ff_n40C_1v95
     - 1.527
     - 1.394
     - 0.132
     - 0.147
     - 1.399
     - reported only

Every clock was measured at all three corners, by the own checks of the
release with extraction at each corner's RC rules. ``core_clk`` reaches
6,302 registers and the 12 SRAM clock pins, each lane clock 273 registers,
``apb_clk`` 160 registers and ``scan_clk`` all 7,281 registers and the SRAM
clock pins. Sign-off reads its own clock skew as 0.269 ns and the worst
clock-pin slew as 94 ps. Earlier runs are in the run record Clock-tree
trial.


Resets
------

``rst_core_n`` resets the core and the three lane domains, and ``rst_apb_n``
resets the APB domain. Both are active low. You may assert them at any time
and release them asynchronously, because each is released through a reset
synchronizer in every domain that it clears. The release therefore takes
effect only on edges of that domain's clock. Inside the block each reset port
reaches only the synchronizers' clear pins, within 10 ns. The resets need no
order, and either one can be applied alone.

.. list-table:: Resets, from the interface specification (Initialization and resets)
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What the other domains see
   * - ``rst_core_n`` alone
     - 100 ns with ``core_clk`` and ``apb_clk`` running
     - The queue, all requests in flight and their data, the scheduler and
       bank state, the formatter (``phy_cke`` = 0, deselect in both slots),
       the read path, the elastic buffers and lane domains, the counters,
       ``STATUS``, ``IRQ_STATUS``, ``FAULT`` and the core's copy of the
       timing values. The DRAM contents are lost, because CKE drops.
     - The APB registers keep their values. A core register access in
       progress ends with ``apb_pslverr`` = 1, and ``apb_irq`` falls.
   * - ``rst_apb_n`` alone
     - 100 ns with ``core_clk`` running. ``apb_clk`` may stop during it and
       must run for the release.
     - ``IRQ_ENABLE`` and the timing registers return to their defaults.
     - The core keeps running with its own copy of the timing values.
       Traffic on the host and PHY ports continues unchanged. A core register
       write in flight is made whole or not at all.
   * - Both
     - 100 ns
     - Everything above.
     - Nothing is left.

``rst_apb_n`` clears neither end of the register handshake, so a write to a
core register that is in flight when it falls is made by the core at one
edge of ``core_clk`` or not at all. A ``CMD`` is issued once or not at all,
and a ``CTRL.LOAD`` copies every timing value or none. Software cannot read
which, so it repeats the write after the reset where it matters.

While ``rst_core_n`` is low, every host valid and ready output is 0, and the
PHY bus is deselect with CKE low. A lane clock may still run, and its words
are ignored.

.. list-table:: First access after each reset
   :header-rows: 1

   * - After
     - What happens
   * - ``rst_core_n`` rises
     - The core counts 32 core cycles and then sets ``STATUS.STARTED``. It
       issues no command and ignores lane words until then. Software then
       initializes the DRAM through ``CMD`` (CKE high, PRE all, EMRS and MRS
       with BL = 8 and sequential bursts, two REF, MRS, as the DRAM
       requires), writes the timing registers and writes ``CTRL.LOAD``.
       ``STATUS.INIT_DONE`` is then 1, refresh runs and the host request port
       opens. A host request presented earlier waits for ``INIT_DONE``. An
       access to a core register that starts within 4 ``apb_clk`` cycles may
       end with ``apb_pslverr`` = 1 and no effect. A later one is served.
   * - ``rst_apb_n`` rises
     - The APB registers answer in the first access. Every access to a core
       register is served, once the core has finished a write that the reset
       cut off.

In scan mode the synchronizers are bypassed, so each reset port drives the
clear pins of its domains directly. The tester must then hold both resets
high while it shifts.

The PHY's obligations
---------------------

The block drives the PHY over a 1:2 command and write-data bus on
``core_clk``, and the PHY returns read data on three byte lanes, each on its
own lane clock. The rules below are those of the interface specification
(DRAM commands, Write data to the PHY, Read data from the PHY).

* The PHY takes the command in slot 0 of each core cycle. Slot 1 is always
  deselect.
* For a WR issued in cycle t, the write data comes with ``phy_wr_en`` = 1
  in cycles t + ``wdl`` and t + ``wdl`` + 1, where ``wdl`` is the field of
  ``TIMING2`` (4 after reset).
* Byte lane 0 carries DQ[7:0] of the x16 device, lane 1 DQ[15:8], and lane 2
  the x8 check device. The same order holds for ``phy_wr_data``, where lane
  L is bits [32L+31:32L] and beat k of lane L bits [32L+8k+7:32L+8k].
* For every RD the PHY delivers two words on each lane, in burst order
  (beats 0 to 3, then beats 4 to 7), on lane clock edges with
  ``laneN_valid`` = 1. Words of successive RDs follow in the order of the
  RDs.
* The PHY delivers the words of every RD at one read latency of at most 24
  core cycles: on each lane, the latencies of any two RDs differ by at most
  one core cycle. A DDR2 PHY does this when it returns data at the device's
  fixed read latency (AL + CL) with the strobe locked to the clock. The
  three lanes must deliver the same word within 2 core cycles of each other.
* The PHY delivers no other words. The block flags a word that belongs to
  no RD only when it overflows a buffer.
* Each lane's elastic buffer holds eight words. A word that arrives when its
  buffer is full is dropped and flagged (``IRQ_STATUS.LANE_OVF``), and every
  later host word is uncorrectable until ``rst_core_n``.
* ``laneN_data`` and ``laneN_valid`` must be stable from 4.5 ns after the
  rising edge of ``lane_clkN`` at the block's pin until that clock's next
  rising edge (input delay 4.5 ns maximum, 0 ns minimum).
* The lane clock follows the rules of Clocks. It may stop at either level
  after any data edge, also between reads in flight, and restart with any
  phase. It must be stopped when no read is in flight and at the end of the
  start-up count.


Timing values for DDR2-400
--------------------------

The timing registers reset to values for a DDR2 device at 320 MT/s on an
80 MHz core clock (interface specification, Timing kept by the scheduler).
The DDR2-400 grade runs ``core_clk`` at 100 MHz, 10 ns or two DRAM clocks of
tCK = 5 ns, with the same CL = 3, AL = 0 and BL = 8, so software must write
the values below before it writes ``CTRL.LOAD``. The registers and their reset
values are the same in both grades.

Each value is the device's minimum in ns divided by the core period and
rounded up. The bus turnarounds are counted in tCK first, two to a core cycle,
with WL = CL - 1 = 2 tCK. The device figures are those of the DDR2-400 speed
bin of the JEDEC DDR2 SDRAM standard (JESD79-2), for a 2 Gb x16 device with a
2 KB page, whose tRRD and tFAW also cover the x8 check device. The same rule
gives every reset value of the 80 MHz grade.

.. list-table:: Timing fields at a core period of 10 ns
   :header-rows: 1

   * - Field
     - Device minimum
     - Cycles
     - Reset value (80 MHz)
   * - ``t_rcd``
     - tRCD 15 ns
     - 2
     - 2
   * - ``t_rp``
     - tRP 15 ns
     - 2
     - 2
   * - ``t_ras``
     - tRAS 40 ns
     - 4
     - 4
   * - ``t_rc``
     - tRC 55 ns
     - 6
     - 5
   * - ``t_rrd``
     - tRRD 10 ns
     - 1
     - 1
   * - ``t_faw``
     - tFAW 50 ns
     - 5
     - 4
   * - ``t_rtw``
     - BL/2 + 2 tCK = 6 tCK
     - 3
     - 3
   * - ``t_wtr``
     - WL + BL/2 tCK + tWTR 10 ns = 8 tCK
     - 4
     - 4
   * - ``t_rtp``
     - AL + BL/2 - 2 tCK + tRTP 7.5 ns (at least 2 tCK) = 4 tCK
     - 2
     - 2
   * - ``t_wr``
     - WL + BL/2 tCK + tWR 15 ns = 9 tCK
     - 5
     - 5
   * - ``t_rfc``
     - tRFC 197.5 ns
     - 20
     - 16
   * - ``t_mrd``
     - tMRD 2 tCK
     - 1
     - 1
   * - ``t_refi``
     - tREFI 3.9 us (above 85 C)
     - 390
     - 312

``wdl`` stays at 4, since it counts the PHY's own write pipeline in core
cycles, which the grade does not change. The register words are then:

.. list-table:: Register words at a core period of 10 ns
   :header-rows: 1

   * - Register
     - Value
   * - ``TIMING0``
     - 0x06040202
   * - ``TIMING1``
     - 0x04030501
   * - ``TIMING2``
     - 0x04010502
   * - ``TIMING3``
     - 0x01860014

Until ``CTRL.LOAD``, the core times the commands from ``CMD`` with its reset
copy, in which ``t_rc``, ``t_faw`` and ``t_rfc`` are short of the device's
minimums at 100 MHz. During initialization at that rate, leave at least
200 ns after a REF from ``CMD`` before the next ``CMD`` write. The sequence
issues no ACT, so ``t_rc`` and ``t_faw`` do not arise.


Scan
----

Every flip-flop of the block is a scan flop on one of nine chains. The flow
swaps each flop for its scan twin after the floorplan (``flow/scan_swap.tcl``)
and stitches the chains by location after global placement
(``flow/scan_stitch.tcl``). Each chain holds one clock domain, runs from
``scan_in[i]`` to ``scan_out[i]`` as a snake that starts and ends by its pins
on the east edge, and keeps every synchronizer's first stage directly ahead of
its second. No chain inverts. The SRAMs are not on the chains.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks and resets
     - Timed by sign-off
   * - Functional
     - 0
     - 0
     - functional clocks, resets through the synchronizers
     - yes (mode func)
   * - Shift
     - 1
     - 1
     - ``scan_clk`` on every flop, clock gates held open, resets bypass the
       synchronizers and are held high
     - yes (mode shift)
   * - Capture
     - 1
     - 0
     - ``scan_clk`` on every flop, functional data paths selected
     - no

To shift, set ``scan_mode`` and ``scan_en`` to 1, hold both resets high and
clock ``scan_clk`` at 40 ns. Drive each ``scan_in[i]`` between 0 and 10 ns
after the rising edge of ``scan_clk``, and sample each ``scan_out[i]`` with
the same budget of 10 ns. Both budgets count
from the edge at a register near the mean arrival of ``scan_clk`` (3.692 ns
at ss_100C_1v60). Hold ``scan_en`` at 1 through the whole shift.
``scan_mode`` is static for a whole test program and is not timed. Change it
only while both resets are asserted, because it switches every clock
multiplexer at once. The bench returns from capture to functional mode in
that way. The layout's repair saw ``scan_en`` driven from ``scan_clk`` with
up to 10 ns of delay, but sign-off times no change of ``scan_en``, so the
step between shift and capture is not signed off.

A full load takes as many ``scan_clk`` cycles as the longest chain, 1,272
cycles (50.88 us). The simulation of the shift shows the SRAMs written on
``scan_clk`` while the chains shift, so the SRAM contents do not survive a
scan test. After a scan test, return to functional mode under both resets
and initialize the block and the DRAM again, as after ``rst_core_n``.

.. list-table:: Chains, release 1.0, commit ``512da17``
   :header-rows: 1

   * - Chain
     - Domain
     - ``scan_in`` pin, east edge (y um)
     - ``scan_out`` pin, east edge (y um)
     - Flops
   * - 0
     - ``core_clk``
     - 1390.260
     - 1460.980
     - 1,257
   * - 1
     - ``core_clk``
     - 1248.820
     - 1319.540
     - 1,258
   * - 2
     - ``core_clk``
     - 1107.380
     - 1178.100
     - 1,257
   * - 3
     - ``core_clk``
     - 965.260
     - 1036.660
     - 1,258
   * - 4
     - ``core_clk``
     - 611.660
     - 894.540
     - 1,272
   * - 5
     - ``lane_clk0``
     - 470.900
     - 540.940
     - 273
   * - 6
     - ``lane_clk1``
     - 329.460
     - 400.180
     - 273
   * - 7
     - ``lane_clk2``
     - 188.020
     - 258.740
     - 273
   * - 8
     - ``apb_clk``
     - 46.580
     - 116.620
     - 160

The lengths were read from the routed layout by ``tests/scan/scan_chains.tcl``
(7,281 of 7,281 scan flops on 9 chains). ``tests/scan/tb_scan.sv`` then
shifted 1,368 cycles of 40 ns through the netlist of that layout, and every
chain flushed after exactly its length (SCAN PASS). The chain pins sit in
pairs from chain 0 in the north to chain 8 in the south, and ``scan_clk``,
``scan_mode`` and ``scan_en`` lie between the two pins of chain 4. No test patterns were
generated, and capture was run only by the bench's reset test, which clocks
the block on ``scan_clk``.


SRAMs
-----

The block holds six ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros of the
sky130 SRAM library (256 words of 32 bits, one read-write and one read port,
479.78 x 397.50 um). They stand in three columns, one for each byte lane,
with the return buffer above and the write buffer below. The floorplan
(``flow/floorplan.tcl``) places them and keeps a halo of 11.04 um east and
west and 10.88 um north and south round each. The SRAMs are part of the
block and need nothing from the SoC. Their supply pins are joined to ``VDD``
and ``VSS`` inside, and the met5 straps cross every one of them.

.. list-table:: SRAM placement, routed DEF of release 1.0, commit ``512da17``
   :header-rows: 1

   * - Instance
     - Lane and use
     - Orientation
     - Lower left (um)
     - Upper right (um)
   * - ``u_read_path.u_rb0.u_macro``
     - lane 0, return buffer
     - N
     - (618.700, 838.400)
     - (1098.480, 1235.900)
   * - ``u_read_path.u_rb1.u_macro``
     - lane 1, return buffer
     - N
     - (1158.740, 838.400)
     - (1638.520, 1235.900)
   * - ``u_read_path.u_rb2.u_macro``
     - lane 2, return buffer
     - N
     - (1698.780, 838.400)
     - (2178.560, 1235.900)
   * - ``u_write_path.u_wb0.u_macro``
     - lane 0, write buffer
     - FS
     - (618.700, 265.700)
     - (1098.480, 663.200)
   * - ``u_write_path.u_wb1.u_macro``
     - lane 1, write buffer
     - FS
     - (1158.740, 265.700)
     - (1638.520, 663.200)
   * - ``u_write_path.u_wb2.u_macro``
     - lane 2, write buffer
     - FS
     - (1698.780, 265.700)
     - (2178.560, 663.200)

The kit provides the SRAM's timing at the typical corner only (TT, 1.8 V,
25 C). Every corner times the SRAMs with that view and a derate of 10% each
way, so paths through the SRAMs are estimates. The layout uses copies of the
kit's views, with antenna gate areas added to the LEF and the 0.04 ns slew
limit of the address and mask pins taken out of the Liberty. Those pins are
held to the block's 0.5 ns slew limit instead. For the static drop each SRAM
is counted at 4 mW. DRC and LVS treat the SRAM as a black box, the kit's own.

Measured figures
----------------

.. list-table:: Figures of release 1.0, commit ``512da17``
   :header-rows: 1

   * - Figure
     - Limit
     - Value
     - Corner
     - Source
   * - Setup slack, functional mode
     - 0 ns
     - +1.346 ns (shift mode +18.279 ns)
     - ss_100C_1v60
     - whole sign-off
   * - Hold slack, functional mode
     - 0 ns
     - +0.068 ns (shift mode +0.106 ns)
     - ff_n40C_1v95
     - whole sign-off
   * - Gray pointer delay, worst bit
     - 6.0 ns
     - 1.404 ns (core read pointer into lane 1, bit 2)
     - ss_100C_1v60
     - ``scripts/gray_skew.tcl``
   * - Gray pointer skew, worst bus
     - 1.0 ns
     - 0.185 ns (core read pointer into lane 1)
     - ss_100C_1v60
     - ``scripts/gray_skew.tcl``
   * - Idle standard-cell power against full load
     - 15%
     - 12.84% (4.242 of 33.049 mW)
     - tt_025C_1v80
     - ``scripts/idle_power.tcl``
   * - Static drop, ``VDD``
     - 3%
     - 0.165% (2.97 mV)
     - workload at tt_025C_1v80
     - whole sign-off
   * - Slew at the SRAM inputs, worst of 342
     - 0.5 ns
     - 0.326 ns (ss), 0.134 ns (ff)
     - ss_100C_1v60 and ff_n40C_1v95
     - ``scripts/sram_slew.tcl``
   * - Clock-to-output of the timing models, latest
     - reported
     - 5.398 ns (ss, ``phy_addr[8]``), 2.804 ns (tt), 1.814 ns (ff)
     - each corner
     - check of the hand-off views

The Gray figures cover the 24 pointer bits between the lanes and the core,
each timed from the launching clock pin to the synchronizer's first stage with
the clocks propagated. Idle means refresh only with the lane clocks stopped.
In that window the clock network takes 2.12 mW, the sequential cells 1.64 mW
and the rest 0.48 mW. The Gray check ran at the slow corner only, the SRAM
input slew at the slow and fast corners and idle power at the typical corner
only, and the other corners were not measured.


Spare cells
-----------

The layout of release 1.1 holds 384 spare cells for a later change that
should touch only metal, in 24 groups of 16 (implementation plan, Spare
cells). Each group has two flip-flops with reset (``dfrtp_1``), four
``nand2_1``, three ``nor2_1``, three ``inv_2``, two ``mux2_1`` and two tie
cells (``conb_1``). Every spare input is tied to the low output of one of the
group's tie cells, so a change that uses a spare cuts that tie and joins the
pin to its new net. The outputs of the free spares drive nothing, the spare
flip-flops are on no scan chain, and their clock pins are tied low. Cells are
named ``spare_<group>_<cell>_<n>``, for example ``spare_host_2_nand2_1_3``.

Release 1.2 uses ten of them, in the groups ``host_0``, ``west_7`` and
``west_4``, and no flip-flop (implementation plan, Change of release 1.2).
The last column lists the spares in use, which are joined to logic and
drive nets. The other 374 are free.

The table below is generated by ``scripts/spare_table.py`` from the routed
DEF of release 1.2. After a rebuild, run ``python3 scripts/spare_table.py
build/flow/results/sky130hd/dmc/eco2/6_final.def`` and paste its output here.

.. list-table:: Spare cells, written by ``scripts/spare_table.py``
   :header-rows: 1

   * - Group
     - Band
     - Cells
     - Lower left of the group (um)
     - Upper right (um)
     - In use
   * - ``spare_channel_0_*``
     - inner channel
     - 2 conb_1, 2 dfrtp_1, 3 inv_2, 2 mux2_1, 4 nand2_1, 3 nor2_1
     - 792.1, 745.3
     - 805.5, 756.2
     - none
   * - ``spare_channel_1_*``
     - inner channel
     - 2 conb_1, 2 dfrtp_1, 3 inv_2, 2 mux2_1, 4 nand2_1, 3 nor2_1
     - 1193.7, 742.6
     - 1203.8, 756.2
     - none
   * - ``spare_channel_2_*``
     - inner channel
     - 2 conb_1, 2 dfrtp_1, 3 inv_2, 2 mux2_1, 4 nand2_1, 3 nor2_1
     - 1592.5, 742.6
     - 1605.9, 756.2
     - none
   * - ``spare_channel_3_*``
     - inner channel
     - 2 conb_1, 2 dfrtp_1, 3 inv_2, 2 mux2_1, 4 nand2_1, 3 nor2_1
     - 1992.3, 745.3
     - 2002.8, 753.4
     - none
   * - ``spare_host_0_*``
     - host band
     - 2 conb_1, 2 dfrtp_1, 3 inv_2, 2 mux2_1, 4 nand2_1, 3 nor2_1
     - 755.8, 1376.3
     - 765.0, 1384.5
     - ``spare_host_0_inv_2_0``
   * - ``spare_host_1_*``
     - host band
     - 2 conb_1, 2 dfrtp_1, 3 inv_2, 2 mux2_1, 4 nand2_1, 3 nor2_1
     - 1050.6, 1373.6
     - 1071.8, 1384.5
     - none
   * - ``spare_host_2_*``
     - host band
     - 2 conb_1, 2 dfrtp_1, 3 inv_2, 2 mux2_1, 4 nand2_1, 3 nor2_1
     - 1355.2, 1373.6
     - 1364.4, 1384.5
     - none
   * - ``spare_host_3_*``
     - host band
     - 2 conb_1, 2 dfrtp_1, 3 inv_2, 2 mux2_1, 4 nand2_1, 3 nor2_1
     - 1646.3, 1373.6
     - 1666.6, 1384.5
     - none
   * - ``spare_host_4_*``
     - host band
     - 2 conb_1, 2 dfrtp_1, 3 inv_2, 2 mux2_1, 4 nand2_1, 3 nor2_1
     - 1952.2, 1376.3
     - 1962.8, 1384.5
     - none
   * - ``spare_host_5_*``
     - host band
     - 2 conb_1, 2 dfrtp_1, 3 inv_2, 2 mux2_1, 4 nand2_1, 3 nor2_1
     - 2174.9, 1376.3
     - 2182.7, 1384.5
     - none
   * - ``spare_phy_0_*``
     - PHY band
     - 2 conb_1, 2 dfrtp_1, 3 inv_2, 2 mux2_1, 4 nand2_1, 3 nor2_1
     - 693.2, 146.9
     - 703.3, 155.0
     - none
   * - ``spare_phy_1_*``
     - PHY band
     - 2 conb_1, 2 dfrtp_1, 3 inv_2, 2 mux2_1, 4 nand2_1, 3 nor2_1
     - 1245.2, 144.2
     - 1254.0, 155.0
     - none
   * - ``spare_phy_2_*``
     - PHY band
     - 2 conb_1, 2 dfrtp_1, 3 inv_2, 2 mux2_1, 4 nand2_1, 3 nor2_1
     - 1784.3, 146.9
     - 1794.9, 155.0
     - none
   * - ``spare_phy_3_*``
     - PHY band
     - 2 conb_1, 2 dfrtp_1, 3 inv_2, 2 mux2_1, 4 nand2_1, 3 nor2_1
     - 974.3, 220.3
     - 983.9, 228.5
     - none
   * - ``spare_phy_4_*``
     - PHY band
     - 2 conb_1, 2 dfrtp_1, 3 inv_2, 2 mux2_1, 4 nand2_1, 3 nor2_1
     - 1512.9, 217.6
     - 1525.4, 231.2
     - none
   * - ``spare_phy_5_*``
     - PHY band
     - 2 conb_1, 2 dfrtp_1, 3 inv_2, 2 mux2_1, 4 nand2_1, 3 nor2_1
     - 2054.4, 220.3
     - 2064.0, 228.5
     - none
   * - ``spare_west_0_*``
     - west band
     - 2 conb_1, 2 dfrtp_1, 3 inv_2, 2 mux2_1, 4 nand2_1, 3 nor2_1
     - 143.1, 195.8
     - 154.1, 204.0
     - none
   * - ``spare_west_1_*``
     - west band
     - 2 conb_1, 2 dfrtp_1, 3 inv_2, 2 mux2_1, 4 nand2_1, 3 nor2_1
     - 445.3, 195.8
     - 456.3, 204.0
     - none
   * - ``spare_west_2_*``
     - west band
     - 2 conb_1, 2 dfrtp_1, 3 inv_2, 2 mux2_1, 4 nand2_1, 3 nor2_1
     - 144.9, 544.0
     - 154.1, 554.9
     - none
   * - ``spare_west_3_*``
     - west band
     - 2 conb_1, 2 dfrtp_1, 3 inv_2, 2 mux2_1, 4 nand2_1, 3 nor2_1
     - 446.2, 546.7
     - 456.8, 557.6
     - none
   * - ``spare_west_4_*``
     - west band
     - 2 conb_1, 2 dfrtp_1, 3 inv_2, 2 mux2_1, 4 nand2_1, 3 nor2_1
     - 144.9, 894.9
     - 162.4, 905.8
     - ``spare_west_4_inv_2_0``, ``spare_west_4_nor2_1_0``
   * - ``spare_west_5_*``
     - west band
     - 2 conb_1, 2 dfrtp_1, 3 inv_2, 2 mux2_1, 4 nand2_1, 3 nor2_1
     - 444.4, 894.9
     - 455.9, 905.8
     - none
   * - ``spare_west_6_*``
     - west band
     - 2 conb_1, 2 dfrtp_1, 3 inv_2, 2 mux2_1, 4 nand2_1, 3 nor2_1
     - 144.9, 1245.8
     - 152.7, 1253.9
     - none
   * - ``spare_west_7_*``
     - west band
     - 2 conb_1, 2 dfrtp_1, 3 inv_2, 2 mux2_1, 4 nand2_1, 3 nor2_1
     - 444.8, 1245.8
     - 454.9, 1256.6
     - ``spare_west_7_inv_2_0``, ``spare_west_7_inv_2_1``, ``spare_west_7_inv_2_2``, ``spare_west_7_nand2_1_0``, ``spare_west_7_nand2_1_1``, ``spare_west_7_nor2_1_0``, ``spare_west_7_nor2_1_1``



Known limits and open items
---------------------------

Release 1.0 is signed off with nothing open, and the items below are what
that sign-off and the own checks left estimated or unchecked.

* The SoC's own supply feed points are not known. The static drop assumes a
  feed at both ends of every met5 strap.
* The SRAMs have typical timing and power views only. Paths through them,
  their power and the static drop are estimates.
* Power activity comes from a simulation without cell delays, so glitch power
  is left out.
* DRC and LVS treat the SRAMs as black boxes, and DRC did not check density.
  The router's checker skips some LEF58_ENCLOSURE rules of the LEF, and nets
  with a non-default rule were held to the LEF's spacing, not to that rule's.
* Sign-off proved the synthesized netlist equal to the RTL and the routed
  netlist equal to the synthesized one with ``scan_en`` and ``scan_mode`` at 0
  only, and did not compare the ``scan_out`` outputs. One of the 22,457
  compare points between the RTL and the synthesized netlist
  (``u_formatter.recheck_fail``) rests on 20,000 random cycles rather than a
  proof. The project's own equivalence proof of the placed netlist in CI does not
  decide that point either. Its log shows two verdicts, both EQUIVALENT with
  ``scan_en`` at 0: the placed netlist against the synthesized one in strict
  mode, register by register (16,617 compare points, all compared), and the
  synthesized netlist against the RTL in replace mode, with registers not
  paired (636 compare points at the outputs and macro pins, all compared).
  The first pairs ``recheck_fail`` only between two netlists. The second
  names no register, so it covers ``recheck_fail`` only through what the
  outputs show of it.
* The crossing check takes the lane resets and ``rst_core_n`` as listed with
  a reason, not verified. Gray coding, pulse widths and the stability of held
  data are left to the bench.
* Capture mode and the change of ``scan_en`` between shift and capture are
  not timed, and no test patterns exist.
* Four mutants of the release run's mutation sample survive although the
  bars pass (29 of 30 and 17 of 20 caught). One removes bank 6's row event
  from the precharge permission, which changes nothing at the ports while
  ``t_ras`` is legal, and the other three keep a clock gate open, which only
  power shows. The record of RTL faults found by the bench gives each.
* The placed design has 38,042 cells against the planned 37,000 (3% over; the
  ceiling of 74,000 holds). Placement's timing repair adds buffers for the
  slow corner's slew limits, and the queue depth of 24 is the lowest that
  the requirements accept (implementation plan, RTL freeze).
* The Gray check ran at the slow corner only, the SRAM input slew at the
  slow and fast corners and idle power at the typical corner only. For
  releases 1.3 and 2.1 idle power is measured at the slow corner, where the
  requirements set every target.

Hand-off views
--------------

``make handoff`` writes the LEF, the timing models and the mode SDCs from the
routed layout into ``build/views/`` and then checks them. ``make signoff``
runs it after the layout. The rules are in ``tools/views.mk`` and the sessions
in ``scripts/write_views.tcl``. The views of release 1.0 are committed under
``views/``, each with a first line that names the target that generated it.
The whole sign-off compares every committed view with the one just built
(``[[rebuilt]]`` in ``signoff/dmc.toml``), and the release run found them
equal.

.. list-table:: Views, written by ``make handoff``
   :header-rows: 1

   * - View
     - File in ``views/`` and ``build/views/``
     - How it is made
   * - Abstract
     - ``dmc.lef``
     - Macro ``dmc`` of class BLOCK with the size of the routed die, every
       port as a pin on its edge with its antenna data, and ``VDD`` and
       ``VSS`` on the met5 straps. Every layer from li1 to met5 is blocked
       over the whole block. Written in a session at tt_025C_1v80 in
       functional mode.
   * - Timing models
     - ``dmc_ss_100C_1v60.lib``, ``dmc_tt_025C_1v80.lib``,
       ``dmc_ff_n40C_1v95.lib``
     - One cell ``dmc`` in the library ``dmc_<corner>``, written in
       functional mode with propagated clocks. Each model is written in a
       session that holds only its own corner, with that corner's cell
       library and parasitics extracted by the kit's maximum, nominal or
       minimum RC rules.
   * - Constraints
     - ``dmc_func.sdc``, ``dmc_shift.sdc``
     - The constraints of each mode as the routed layout resolves them, in
       plain SDC, with the clocks propagated. Port budgets refer to a
       register clock pin near the mean clock arrival
       (``-reference_pin``).

Every session reads its SDC from a copy of ``constraints/dmc_func.sdc`` or
``constraints/dmc_shift.sdc`` without the ``set_driving_cell`` line, so no
view carries a driving cell.

The check of ``make handoff`` (``scripts/check_views.py``) requires the LEF's
size to equal the die of the routed DEF, every port to be a pin of the LEF and
of each model, and the fast corner's clock-to-output to be below the slow
corner's at every output. A model written with several corners loaded can
give the fast view the slow corner's clock-to-output delays, which hides hold
misses at the top. In the release run the check compared 279 outputs and
ended with VIEWS PASS.

The GDS, the netlist and the parasitics are not committed. ``make handoff``
copies them into ``build/views/`` beside the views above, and the release
notes give their sizes.

.. list-table:: Other views, in ``build/views/``
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - GDS with fill
     - ``dmc.gds``
     - The flow's final GDS (``make route``), with the SRAM GDS merged and
       the pin shapes on the datatype that the DRC deck reads.
   * - Netlist
     - ``dmc.v``
     - The flow's final netlist, without supply pins. Sign-off writes a copy
       with supply pins to ``build/signoff/dmc/layout/final.pg.v``.
   * - Parasitics
     - ``dmc_ss_100C_1v60.spef``, ``dmc_tt_025C_1v80.spef``,
       ``dmc_ff_n40C_1v95.spef``
     - Extracted in the session that wrote the corner's timing model, with
       the kit's maximum, nominal or minimum RC rules. Sign-off extracts its
       own into ``build/signoff/dmc/parasitics/``.

Note the following when you time the block at the top:

* The timing models and the SDCs carry no driving cell. The block's own
  constraints drive every input with a ``sky130_fd_sc_hd__buf_4`` of the
  slow library, and a model written with it would count that buffer into
  every arc from an input, the clock ports included. Your top's drivers take
  its place.
* Clock-to-output arcs include the block's clock insertion delay, which the
  clock pins also give as their clock tree path. Time the top with
  propagated clocks, because with ideal clocks the timer takes the insertion
  off the arcs.
* The models are of functional mode (``scan_mode`` and ``scan_en`` at 0). The
  shift mode has no model, and its port budgets are in ``dmc_shift.sdc``.
* A model holds no path exception that names pins or ports with ``-to`` or
  ``-through``, such as the bound on ``scan_out`` in functional mode. Those
  paths are timed there as ordinary ones, so set such exceptions again in
  the top's constraints where they still apply.
* The SRAMs have a typical Liberty only, so every model times them with it
  and with the constraints' derate of 10% each way.
* The SDCs name pins inside the block, so they apply with the block's
  netlist and not with the timing models.
