Integration notes
=================

Duffeyra-DMC is delivered as one hard block with GDS, LEF, a Liberty timing
model for each corner, the block SDC for each mode and the final netlist. This
page lists what the SoC must provide and what you must keep when you place the
block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - What the SoC provides
   * - ``core_clk``
     - 80 MHz from the SoC clock generator, at the middle of the north edge.
       The block's insertion delay is at most 3.5 ns, to match its neighbors.
   * - ``lane_clk0`` to ``lane_clk2``
     - The PHY's divided read strobes, one for each byte lane, 80 MHz
       nominal, between 12.25 and 12.75 ns while they run.
   * - ``apb_clk``
     - 50 MHz peripheral bus clock, asynchronous.
   * - ``scan_clk``
     - 25 MHz from the test controller, used only with ``scan_mode`` = 1.
   * - ``rst_core_n``, ``rst_apb_n``
     - Active low, asynchronous, each at least 100 ns with ``core_clk`` and
       ``apb_clk`` running. After ``rst_core_n`` software must initialize the
       DRAM again, because CKE drops and the contents are lost.

The PHY's obligations
---------------------

* It takes the command in slot 0 of each core cycle and treats slot 1 as
  deselect.
* It transfers the write data of a WR issued in cycle t in cycles t + ``wdl``
  and t + ``wdl`` + 1, where ``wdl`` is the value in ``TIMING2``.
* For each RD it delivers two words on every lane, in burst order, within 24
  core cycles of the RD, with the three lanes within 2 core cycles of each
  other.
* It may stop a lane clock right after the edge of the last word, and must
  keep it stopped while no read is in flight.
* It drives ``laneN_data`` and ``laneN_valid`` 4.5 ns after the rising edge
  of ``lane_clkN`` at the block's pin at the latest.

Pins
----

Host ports, ``core_clk`` and ``rst_core_n`` are on the north edge, the PHY
command group in the west part of the south edge followed by byte lanes 0, 1
and 2, the APB port with ``apb_clk`` and ``rst_apb_n`` on the west edge, and the
scan ports on the east edge. Signals use met1 to met4. The port budgets that
the block was signed off with are in the SDC of each mode.

Power
-----

The block's grid uses met4 stripes and met5 straps, with met5 over every SRAM.
Its supplies are ``VDD`` and ``VSS`` for the cells and ``vccd1`` and ``vssd1``
of the SRAMs, joined to them in the block. Lay the SoC's met5 straps over the
block's straps at the same pitch and connect them there.
