Release 1.0
===========

Release 1.0 of Duffeyra-DMC is the routed layout of commit ``512da17``: the
address-protected DDR2 command and data path in sky130hd at 80 MHz, one flat
block of 2248.895 by 1506.005 um with six SRAM macros, five clock domains and
nine scan chains, with a request queue of 24 entries. It is signed off with
nothing open. Every target of the requirements holds in both modes, and every
own check passes on the same layout.

How it was made
---------------

The release was built from an empty build folder in a clean clone of commit
``512da17``, placed where sign-off compares the project's copy of the
specification's limits:

.. code-block:: text

   make signoff THREADS=8
   signoff run signoff/dmc.toml -j 8 --release --out build/signoff/release

``make signoff`` synthesized the RTL, ran the flow to GDS, wrote and checked
the hand-off views, ran the whole sign-off and then every own check on the
routed layout. It took 55 minutes at 8 threads and ended with SIGNOFF PASS,
31 checks passed, and the own checks passing. Its record check compared the
figures with ``runs/signoff.csv``, which the whole sign-off of commit
``cf57a63`` wrote, and passed. The release run then judged the same build again with the
release bars and planted the project's eight faults. It took 39
minutes, and its check lines were:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 6 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  design       14 of 14 items passed, 25 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  antenna      1 of 1 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  crossings    12 of 12 items passed, 194 s
   PASS  grid         7 of 7 items passed, 340 s
   PASS  placement    4 of 4 items passed, 544 s
   PASS  coverage     3 of 3 items passed, 647 s
   PASS  bench        20 of 20 items passed, 661 s
   PASS  macros       7 of 7 items passed, 671 s
   PASS  parasitics   3 of 3 items passed, 688 s
   PASS  electrical   19 of 19 items passed, 689 s
   PASS  slack        45 of 45 items passed, 691 s
   PASS  corners      12 of 12 items passed, 692 s
   PASS  power        8 of 8 items passed, 762 s
   PASS  routing      6 of 6 items passed, 796 s
   PASS  rtl          7 of 7 items passed, 817 s
   PASS  gatesim      24 of 24 items passed, 852 s
   PASS  ir           2 of 2 items passed, 939 s
   PASS  clocks       22 of 22 items passed, 999 s
   PASS  exceptions   3 of 3 items passed, 999 s
   PASS  constrained  19 of 19 items passed, 1000 s
   PASS  sdc          25 of 25 items passed, 1000 s
   PASS  mutants      2 of 2 items passed, 1073 s
   PASS  lvs          10 of 10 items passed, 1225 s
   PASS  drc          3 of 3 items passed, 1978 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 360 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dmc: 32 passed; not applicable: frozen, levels

The layout is the one that the whole sign-off of commit ``cf57a63`` passed
(run 51 of the run table). The commits since then left the RTL, the
constraints and the flow as they were. They added the testbench's APB and
``t_ras`` sequences, the SRAM input slew check, the release faults, the GDS,
netlist and parasitics of ``make handoff``, and documents, and the release
rebuilt the same layout and views. A first release run, of commit
``3681ac1``, failed on one fault: the SRAM slew check caught its bad input,
but its output showed only the first failing pins, so the verdict that the
fault looks for was cut off. Commit ``512da17`` prints the verdict after
those pins, and the release was built again from an empty build folder.

Every sign-off figure of release 1.0 equals that of the whole sign-off of
``cf57a63``, except the RTL simulation's run time and coverage, which the new
sequences raised from 99.3% to 99.6% of lines and from 99.1% to 99.3% of
branches.

What is handed over
-------------------

The LEF abstract, the timing models and the SDCs are committed under
``views/``. Each starts with a line that names the target that generated it.
The whole sign-off compares each committed view with the one just built
(``[[rebuilt]]`` in ``signoff/dmc.toml``), and the release run found all of
them equal. The GDS, the netlist and the parasitics are build products of
``make signoff``, which ``make handoff`` collects in ``build/views/``.

.. list-table:: Hand-off views of release 1.0
   :header-rows: 1

   * - View
     - File
     - Size (bytes)
     - Source
   * - Abstract
     - ``views/dmc.lef``
     - 265,932
     - ``make handoff``, written at tt_025C_1v80 from the routed layout, committed
   * - Timing model, slow
     - ``views/dmc_ss_100C_1v60.lib``
     - 1,340,776
     - ``make handoff``, a session with the slow corner only, committed
   * - Timing model, typical
     - ``views/dmc_tt_025C_1v80.lib``
     - 1,555,697
     - ``make handoff``, a session with the typical corner only, committed
   * - Timing model, fast
     - ``views/dmc_ff_n40C_1v95.lib``
     - 1,571,185
     - ``make handoff``, a session with the fast corner only, committed
   * - Constraints, functional mode
     - ``views/dmc_func.sdc``
     - 250,301
     - ``make handoff``, ``constraints/dmc_func.sdc`` as the routed layout resolves it, committed
   * - Constraints, shift mode
     - ``views/dmc_shift.sdc``
     - 81,580
     - ``make handoff``, ``constraints/dmc_shift.sdc`` as the routed layout resolves it, committed
   * - GDS with fill
     - ``build/views/dmc.gds``
     - 113,635,264
     - ``make route``, collected by ``make handoff``
   * - Netlist
     - ``build/views/dmc.v``
     - 17,242,536
     - ``make route``, collected by ``make handoff``
   * - Parasitics, slow
     - ``build/views/dmc_ss_100C_1v60.spef``
     - 76,697,903
     - ``make handoff``, from the session of the slow timing model
   * - Parasitics, typical
     - ``build/views/dmc_tt_025C_1v80.spef``
     - 74,075,192
     - ``make handoff``, from the session of the typical timing model
   * - Parasitics, fast
     - ``build/views/dmc_ff_n40C_1v95.spef``
     - 71,027,033
     - ``make handoff``, from the session of the fast timing model

``doc/integration.rst`` describes each view, the pins, the grid, the clocks,
the resets, the PHY's obligations, scan and the SRAMs, with the figures of
this release.

Figures against the targets
---------------------------

Every figure below is from the release (commit ``512da17``): sign-off's from
the release run, the own checks' from ``make signoff`` in the same clone. The
targets hold at ss_100C_1v60 with 5% on-chip variation each way, hold also at
ff_n40C_1v95, with 0.4 ns of setup and 0.05 ns of hold uncertainty on every
clock.

.. list-table:: Targets against the release
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
     - Source
   * - Setup slack, both modes
     - 0 ns at ss_100C_1v60
     - +1.346 ns (functional), +18.279 ns (shift)
     - release run
   * - Hold slack, both modes
     - 0 ns at every corner
     - +0.068 ns (functional, ff_n40C_1v95), +0.106 ns (shift, ff_n40C_1v95)
     - release run
   * - Clock periods
     - core and lane clocks 12.5 ns, ``apb_clk`` 20 ns, ``scan_clk`` 40 ns
     - as required, in both modes' SDC
     - release run
   * - ``core_clk`` insertion delay
     - 3.5 ns
     - 2.986 ns (ss, latest register clock pin with derates)
     - ``scripts/clock_tree.tcl``
   * - ``core_clk`` skew
     - 0.6 ns
     - 0.293 ns (ss), sign-off's clock skew 0.269 ns
     - ``scripts/clock_tree.tcl``, release run
   * - Lane clock insertion delay and skew
     - 3.0 ns and 0.5 ns
     - 1.313 ns and 0.017 ns (``lane_clk1``, ss)
     - ``scripts/clock_tree.tcl``
   * - Gray pointer buses, every bit and bit-to-bit skew
     - 6.0 ns and 1.0 ns
     - 1.404 ns and 0.185 ns (core read pointer into lane 1, ss)
     - ``scripts/gray_skew.tcl``
   * - Idle standard-cell power
     - 15% of full load
     - 12.84% (4.242 of 33.049 mW, tt_025C_1v80)
     - ``scripts/idle_power.tcl``
   * - Static IR drop, each SRAM at 4 mW
     - 3% per rail
     - 0.165% (``VDD``, 2.97 mV), 0.159% (``VSS``, 2.87 mV)
     - release run
   * - Read return, last lane word to last corrected host word
     - 12 core cycles
     - 9.22 cycles worst over 711 reads
     - bench, ``test=latency``, release run
   * - Row-hit throughput
     - one 64-byte request per 8 core cycles
     - 8.00 cycles a request
     - bench, ``test=workload``, release run
   * - Queue depth
     - 24 to 48 accepted after trial synthesis
     - 24
     - ``rtl/dmc.sv``
   * - SRAM macros
     - six 256x32
     - six ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - release run
   * - Placed cells
     - about 37,000
     - 38,042 (30,765 synthesized), 48.3% of the core
     - release run
   * - Outline
     - about 3:2, long side south, die at most 3,386,900 um2
     - 2248.895 by 1506.005 um (1.49:1), 3,386,847 um2
     - release run
   * - Signal layers
     - met1 to met4
     - met1 to met4, no wire on met5
     - release run
   * - Power grid
     - met4 and met5, shared with the SoC's straps
     - met4 stripes and met5 straps, the met5 straps as the supply pins
     - release run, ``views/dmc.lef``
   * - DRC and LVS
     - clean
     - 0 markers of 236 rules, LVS 0 opens and 0 shorts
     - release run
   * - Coverage and mutants
     - 90% of lines and branches, 85% of mutants and 70% of control mutants
     - 99.6% and 99.3%, 96.7% and 85%
     - release run

The own checks on bad inputs
----------------------------

The release run planted one fault from ``tests/cases/`` in a copy of the
project for each own check and ran the check there. Each check had to fail
with the message given, and each did.

.. list-table:: Faults of the release run
   :header-rows: 1

   * - Fault
     - Check
     - Bad input
     - Message
   * - ``gray_far_synchronizer``
     - Gray pointer bounds, ``make check-gray``
     - one read-pointer synchronizer moved to the far corner of the placed layout
     - ``GRAY SKEW FAIL``
   * - ``clock_slow_gate``
     - clock trees, ``make check-clock``
     - the write path's clock gate slowed four times
     - ``FAIL clock core_clk: skew``
   * - ``scan_broken_chain``
     - scan shift, ``make check-scan``
     - one scan data pin of chain 6 tied low
     - ``does not flush``
   * - ``xcheck_tied_reset``
     - four-state reset, ``make check-xcheck``
     - the reset pin of the ``host_rd_valid`` flop tied high
     - ``host_rd_valid is unknown``
   * - ``power_load_as_idle``
     - idle power, ``make check-power``
     - the full-load activity and window given as the idle ones
     - ``FAIL idle power is over``
   * - ``floorplan_turned_macro``
     - floorplan, ``make check-floorplan``
     - the lane 1 return buffer turned half round in the placed layout
     - ``u_rb1.u_macro is R180, planned R0``
   * - ``views_small_abstract``
     - hand-off views, ``make check-views``
     - an abstract of 100 by 100 um in place of the written one
     - ``FAIL LEF``
   * - ``sram_slew_tight_limit``
     - SRAM input slews, ``make check-sram-slew``
     - a limit of 0.05 ns, which no cell meets
     - ``SRAM SLEW FAIL``

Open and listed items
---------------------

Sign-off has nothing open: ``signoff/pending`` is empty and the testbench
has no pending list. The items below stay listed with their reasons.

* Four mutants of the sign-off's mutation sample survive although the bars
  pass (29 of 30 and 17 of 20 caught). One removes bank 6's row event from
  the precharge permission, which the stored minimum of ``t_ras`` makes
  redundant, and three keep a clock gate open, which only power shows.
  ``runs/bench_findings.rst`` gives each, and ``make -f tb/bench.mk
  bench-survivors`` shows each copy giving the real RTL's outputs in all
  twelve runs.
* The placed count is 38,042 cells, 3% over the planned 37,000, at a queue
  depth of 24, the lowest that the requirements accept. The buffers serve the
  slow corner's slew limits (``runs/sizing.rst``).
* The SoC's supply feed points are not known. The static drop was computed
  with the supply entering at both ends of every met5 strap, where the SoC's
  straps would join the block's.

Known limits
------------

* The SRAMs have a typical timing and power view only, so every corner times
  them with it and a derate of 10% each way, and their power and the static
  drop are estimates. DRC and LVS treat them as the kit's black boxes, and
  DRC did not check density.
* Power activity comes from a simulation without cell delays, so glitch power
  is left out. Idle power was measured at the typical corner only, and the
  Gray pointers at the slow corner only.
* Sign-off proved the synthesized netlist equal to the RTL and the routed
  netlist equal to the synthesized one with ``scan_en`` and ``scan_mode`` at 0
  only, without the ``scan_out`` outputs, and one of the 22,457 compare points
  between the RTL and the synthesized netlist (``u_formatter.recheck_fail``)
  rests on 20,000 random cycles.
  Capture mode and the change of ``scan_en`` between shift and capture are
  not timed, and no test patterns exist.
* The crossing check takes the lane resets and ``rst_core_n`` as listed with a
  reason. Gray coding, pulse widths and the stability of held data are left to
  the bench.
* The timing models are of functional mode only, and they carry no path
  exception that names pins or ports.

Rebuilding
----------

``make signoff`` in a clean clone of commit ``512da17`` rebuilds the release
to the same views. The builds of commits ``3681ac1`` and ``512da17`` gave the
same LEF, Liberty, SDC, netlist and SPEF byte for byte, and GDS that differ
only inside the time stamps of their library and structure records. The flow runs at a fixed thread count, and runs at 4 and 8
threads gave the same layout (runs 50 and 51).
