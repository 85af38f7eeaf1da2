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

Views
-----

The LEF, the timing models and the mode SDCs are written from the routed
layout by ``make handoff``, which also checks them. ``make signoff`` builds
them after the layout. They are placed in ``build/views/`` and are never
committed.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents and how it is made
   * - Abstract
     - ``dmc.lef``
     - Macro ``dmc`` of class BLOCK with the size of the routed die, every
       port as a pin on its edge, and ``VDD`` and ``VSS`` on the met5 straps.
       Every layer from li1 to met5 is blocked over the whole block.
   * - Timing models
     - ``dmc_ss_100C_1v60.lib``, ``dmc_tt_025C_1v80.lib``,
       ``dmc_ff_n40C_1v95.lib``
     - One cell ``dmc`` in the library ``dmc_<corner>``, written in
       functional mode with the corner's cell library and with parasitics
       extracted by the kit's maximum, nominal and minimum RC rules.
   * - Constraints
     - ``dmc_func.sdc``, ``dmc_shift.sdc``
     - The constraints of each mode as the routed layout resolves them, in
       plain SDC. Port budgets refer to a register clock pin near the mean
       clock arrival (``-reference_pin``), and the clocks are propagated.

Each timing model was written in a session that held its own corner only.
A model written with several corners loaded can give the fast view the slow
corner's clock-to-output delays, which hides hold misses at the top. The
check of ``make handoff`` therefore times every model alone and requires the
fast corner's clock-to-output to be below the slow corner's at every output.
It also requires the LEF's size to equal the die of the routed DEF and every
port to be a pin of the LEF and of each model.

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
  shift mode has no model; its port budgets are in ``dmc_shift.sdc``.
* A model holds no path exception that names pins or ports with ``-to`` or
  ``-through``, such as the bound on ``scan_out`` in functional mode. Those
  paths are timed there as ordinary ones, so set such exceptions again in
  the top's constraints where they still apply.
* The SRAMs have a typical Liberty only, so every model times them with it
  and with the constraints' derate of 10% each way.
* The SDCs name pins inside the block, so they apply with the block's
  netlist and not with the timing models.
