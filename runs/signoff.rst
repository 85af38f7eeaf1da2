Sign-off runs
=============

The whole sign-off of the routed layout of commit ``2dcfe7d`` (``make signoff`` from a clean checkout, 8 threads) printed these check lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 12 s
   FAIL  structure    5 of 6 items passed, 42 s
           fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable, apb_pwdata[29], apb_pwdata
   PASS  bench        20 of 20 items passed, 95 s
   PASS  crossings    12 of 12 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 247 s
   ERROR power        0 of 1 items passed, 320 s
   ERROR ir           0 of 1 items passed, 321 s
   PASS  antenna      1 of 1 items passed, 333 s
   PASS  coverage     3 of 3 items passed, 343 s
   PASS  parasitics   3 of 3 items passed, 361 s
   PASS  electrical   19 of 19 items passed, 363 s
   PASS  slack        45 of 45 items passed, 365 s
   PASS  corners      12 of 12 items passed, 367 s
   PASS  grid         7 of 7 items passed, 457 s
   PASS  placement    4 of 4 items passed, 508 s
   PASS  routing      6 of 6 items passed, 592 s
   PASS  macros       7 of 7 items passed, 600 s
   PASS  gatesim      24 of 24 items passed, 621 s
   PASS  rtl          7 of 7 items passed, 640 s
   PASS  clocks       22 of 22 items passed, 685 s
   PASS  constrained  19 of 19 items passed, 686 s
   PASS  exceptions   3 of 3 items passed, 686 s
   PASS  sdc          25 of 25 items passed, 686 s
   PASS  mutants      2 of 2 items passed, 810 s
   FAIL  lvs          9 of 10 items passed, 1132 s
           fail gds/wires: 5 shapes of the database are missing from the GDS: met1 fill, which belongs on layer 36/28, met2 fill, which belongs on layer 41/28, met
   FAIL  drc          2 of 3 items passed, 1811 s
           fail gds/wires: 5 shapes of the database are missing from the GDS: met1 fill, which belongs on layer 36/28, met2 fill, which belongs on layer 41/28, met
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL dmc (not signed off): 23 passed; failed: structure, power, ir, drc, lvs, record; not applicable: lock, frozen, rebuilt, levels, faults

Structure failed on six unread inputs, which are now listed with their reasons; power and IR did not start because the workload was named without its seed; DRC and LVS failed only because the fill left the merge on no layer. After those fixes (commit ``41b443a``) the same layout gave:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 47 s
   PASS  power        8 of 8 items passed, 499 s
   PASS  ir           2 of 2 items passed, 625 s
   PASS  lvs          10 of 10 items passed, 1195 s

The lock check reads N/A in these runs because they ran in a checkout outside the project's own folder; it passes in CI.

The DRC of the GDS with fill then ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1905 s

Whole sign-off of commit ``68c709e``
------------------------------------

A first whole run on the layout of the seventh gate (run 35_gate7, in the
working checkout) failed bench, coverage, mutants and gatesim on a testbench
that was being extended at the time, and electrical on 19 pins at 0.536 ns
against the 0.5 ns slew limit at the slow corner. Every layout check passed,
and IR drop read 0.16% with the grid fed at the ends of its met5 straps.

The release run of commit ``68c709e`` (``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in a clean clone, 80 minutes with the own checks)
printed these check lines. The clone did not stand where the lock is
compared, so the lock check was not applicable there (its line is left out):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  bench        20 of 20 items passed, 183 s
   PASS  crossings    12 of 12 items passed, 309 s
   PASS  antenna      1 of 1 items passed, 335 s
   PASS  placement    4 of 4 items passed, 339 s
   PASS  coverage     3 of 3 items passed, 407 s
   PASS  grid         7 of 7 items passed, 576 s
   PASS  parasitics   3 of 3 items passed, 767 s
   PASS  electrical   19 of 19 items passed, 768 s
   PASS  gatesim      24 of 24 items passed, 772 s
   PASS  macros       7 of 7 items passed, 773 s
   PASS  slack        45 of 45 items passed, 775 s
   PASS  power        8 of 8 items passed, 780 s
   PASS  corners      12 of 12 items passed, 782 s
   PASS  routing      6 of 6 items passed, 961 s
   PASS  rtl          7 of 7 items passed, 973 s
   PASS  ir           2 of 2 items passed, 1077 s
   PASS  exceptions   3 of 3 items passed, 1089 s
   PASS  clocks       22 of 22 items passed, 1091 s
   PASS  constrained  19 of 19 items passed, 1092 s
   PASS  sdc          25 of 25 items passed, 1092 s
   PASS  mutants      2 of 2 items passed, 1201 s
   PASS  lvs          10 of 10 items passed, 1728 s
   PASS  drc          3 of 3 items passed, 2646 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check reads N/A because the clone stands outside the project's own
folder; ``signoff run signoff/dmc.toml --only lock`` passes in the working
checkout. The run recorded its figures into ``runs/signoff.csv``. Its main
figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, ss_100C_1v60 (shift: +18.350)
     - +0.591 ns
   * - Hold slack, func, ff_n40C_1v95 (shift: +0.123)
     - +0.113 ns
   * - Clock skew, clock-pin slew at tt
     - 0.333 ns, 96 ps
   * - Static IR drop (VDD)
     - 0.167% (3.0 mV), fed at both ends of every met5 strap
   * - Power at tt (workload)
     - 52.97 mW, of which SRAMs 31.15 mW
   * - Cells, synthesized and placed
     - 35,567 and 54,758
   * - Utilization placed
     - 51.5%
   * - Coverage, lines and branches
     - 99.3% and 99.1%
   * - Mutants caught, all and control
     - 29 of 30 (96.7%), 17 of 20 (85%)

``make bad-inputs`` on the same layout ran every own check and the view check
once on its bad input, and each failed for the expected reason:

.. code-block:: text

   bad inputs: clock tree with one core clock gate slowed four times
   FAIL clock core_clk: skew 1.530 ns from u_read_path.u_rb2.u_macro/clk1 to u_write_path.u_arrival.entry_q[4][20]$_DFFE_PP_/CLK, limit 0.6
   bad inputs: idle power with the full-load activity in the idle window
   FAIL idle power is over 15.0% of full load
   bad inputs: every check failed as it must
   FAIL LEF size (100.0, 100.0) is not the die's 2248.895 by 1506.005
   FAIL host_rd_valid: latest clock-to-output at ff_n40C_1v95 9.000 ns not below ss_100C_1v60 4.210 ns
   bad inputs: the view check failed as it must

Recovered layout
----------------

The whole sign-off of the recovered layout of commit ``cf57a63`` (``make
signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone where the lock is
compared) printed these check lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 11 s
   PASS  design       14 of 14 items passed, 16 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 193 s
   PASS  crossings    12 of 12 items passed, 295 s
   PASS  bench        20 of 20 items passed, 442 s
   PASS  slack        45 of 45 items passed, 629 s
   PASS  ir           2 of 2 items passed, 825 s
   PASS  clocks       22 of 22 items passed, 869 s
   PASS  mutants      2 of 2 items passed, 961 s
   PASS  lvs          10 of 10 items passed, 1268 s
   PASS  drc          3 of 3 items passed, 2055 s
   SIGNOFF PASS dmc: 30 passed; not applicable: frozen, levels, faults, record

Placement, grid, antenna, parasitics, power, electrical, macros, corners,
coverage, gatesim, routing, constrained, exceptions, sdc, rtl and goals passed
as well. The run recorded ``signoff.csv``: setup +1.346 ns (func, ss), hold
+0.068 ns (func, ff), shift +18.279 / +0.106 ns, clock skew 0.269 ns, clock
slew 94 ps, IR drop 0.165%, 51.88 mW, 38,042 placed cells at 48.3%.

Release 1.0
-----------

Release 1.0 was built in a clean clone of commit ``512da17`` with an empty
build folder, placed where the lock is compared. ``make signoff THREADS=8``
took 55 minutes and ended with SIGNOFF PASS (31 passed; frozen, levels and
faults not applicable) and every own check passing. ``signoff run
signoff/dmc.toml -j 8 --release --out build/signoff/release`` on the same build
then took 39 minutes and printed:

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

Every sign-off figure of both runs equals that of the whole sign-off of
``cf57a63`` except the RTL simulation's run time and coverage, 99.6% of lines and 99.3% of branches after the
bench's APB and ``t_ras`` sequences. The faults' items read, for example:

.. code-block:: text

   the command exited with 2 and printed 'SRAM SLEW FAIL'
   the command exited with 2 and printed 'FAIL clock core_clk: skew'
   the command exited with 2 and printed 'u_rb1.u_macro is R180, planned R0'

An earlier release run, of commit ``3681ac1``, ended with SIGNOFF FAIL on one
item of the faults check (``sram_slew_tight_limit``: the command exited with 2
and did not print 'SRAM SLEW FAIL'). The check had failed on its bad input,
with 312 of 342 inputs over the 0.05 ns limit, but its make rule showed only
the first twelve lines of the report, so the verdict line was cut off. Commit
``512da17`` prints the verdict after the failing pins, and the release was
built again from the start. The LEF, Liberty, SDC, netlist and SPEF of the two
builds are equal byte for byte, and the GDS differs only inside the time
stamps of its 419 library and structure records.

Release 1.2
-----------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit
``588f062``, placed where the lock is compared, took 110 minutes. It rebuilt
releases 1.0 and 1.1 and signed them off (SIGNOFF PASS, 30 and 31 checks
passed, their recorded figures unchanged), made release 1.2 on the layout of
1.1 and signed it off with ``signoff/dmc_eco2.toml``, and ran the own checks
on all three layouts, each beside the sign-off of the release before it.
Every own check passed on all three. The sign-off of 1.2 printed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 3 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  design       14 of 14 items passed, 16 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  antenna      1 of 1 items passed, 276 s
   PASS  frozen       8 of 8 items passed, 393 s
   PASS  grid         7 of 7 items passed, 626 s
   PASS  crossings    12 of 12 items passed, 647 s
   PASS  placement    4 of 4 items passed, 677 s
   PASS  rtl          7 of 7 items passed, 735 s
   PASS  equiv        6 of 6 items passed, 751 s
   PASS  bench        20 of 20 items passed, 752 s
   PASS  parasitics   3 of 3 items passed, 763 s
   PASS  electrical   19 of 19 items passed, 763 s
   PASS  slack        45 of 45 items passed, 764 s
   PASS  corners      12 of 12 items passed, 765 s
   PASS  macros       7 of 7 items passed, 925 s
   PASS  coverage     3 of 3 items passed, 930 s
   PASS  power        8 of 8 items passed, 1140 s
   PASS  routing      6 of 6 items passed, 1147 s
   PASS  gatesim      24 of 24 items passed, 1174 s
   PASS  ir           2 of 2 items passed, 1256 s
   PASS  clocks       22 of 22 items passed, 1265 s
   PASS  constrained  19 of 19 items passed, 1266 s
   PASS  exceptions   3 of 3 items passed, 1266 s
   PASS  sdc          25 of 25 items passed, 1266 s
   PASS  mutants      2 of 2 items passed, 1353 s
   PASS  lvs          10 of 10 items passed, 1538 s
   PASS  drc          3 of 3 items passed, 2041 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       8 faults are planted only at a release; no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmc_eco2: 31 passed; not applicable: levels, faults, record

The release run that followed (``signoff run signoff/dmc_eco2.toml -j 8
--release``, commit ``6dae2b5``, which adds the recorded figures, on the same
build) took 39 minutes and printed:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  lock         1 of 1 items passed, 3 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  design       14 of 14 items passed, 15 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  crossings    12 of 12 items passed, 126 s
   PASS  antenna      1 of 1 items passed, 155 s
   PASS  placement    4 of 4 items passed, 311 s
   PASS  equiv        6 of 6 items passed, 327 s
   PASS  frozen       8 of 8 items passed, 329 s
   PASS  grid         7 of 7 items passed, 344 s
   PASS  parasitics   3 of 3 items passed, 662 s
   PASS  electrical   19 of 19 items passed, 663 s
   PASS  slack        45 of 45 items passed, 664 s
   PASS  corners      12 of 12 items passed, 664 s
   PASS  macros       7 of 7 items passed, 682 s
   PASS  bench        20 of 20 items passed, 683 s
   PASS  coverage     3 of 3 items passed, 813 s
   PASS  power        8 of 8 items passed, 874 s
   PASS  clocks       22 of 22 items passed, 1006 s
   PASS  exceptions   3 of 3 items passed, 1007 s
   PASS  constrained  19 of 19 items passed, 1007 s
   PASS  sdc          25 of 25 items passed, 1007 s
   PASS  routing      6 of 6 items passed, 1129 s
   PASS  rtl          7 of 7 items passed, 1176 s
   PASS  ir           2 of 2 items passed, 1189 s
   PASS  gatesim      24 of 24 items passed, 1197 s
   PASS  lvs          10 of 10 items passed, 1226 s
   PASS  mutants      2 of 2 items passed, 1319 s
   PASS  drc          3 of 3 items passed, 2022 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 317 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dmc_eco2: 33 passed; not applicable: levels

Release 1.1
-----------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit
``8371c49``, placed where the lock is compared, took 112 minutes. It rebuilt
release 1.0 and signed it off with ``signoff/dmc.toml`` (SIGNOFF PASS, 30
checks passed, the same figures as release 1.0), ran the own checks on that
layout, made release 1.1 on it and signed that off with
``signoff/dmc_eco1.toml``, and ran the own checks on the layout of 1.1. Every
own check passed on both layouts. The sign-off of 1.1 printed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 3 s
   PASS  rebuilt      6 of 6 items passed, 7 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  design       14 of 14 items passed, 27 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 243 s
   PASS  bench        20 of 20 items passed, 270 s
   PASS  grid         7 of 7 items passed, 280 s
   PASS  frozen       9 of 9 items passed, 295 s
   PASS  placement    4 of 4 items passed, 314 s
   PASS  crossings    12 of 12 items passed, 329 s
   PASS  antenna      1 of 1 items passed, 344 s
   PASS  macros       7 of 7 items passed, 345 s
   PASS  coverage     3 of 3 items passed, 464 s
   PASS  parasitics   3 of 3 items passed, 610 s
   PASS  electrical   19 of 19 items passed, 611 s
   PASS  slack        45 of 45 items passed, 616 s
   PASS  corners      12 of 12 items passed, 618 s
   PASS  routing      6 of 6 items passed, 893 s
   PASS  rtl          7 of 7 items passed, 923 s
   PASS  power        8 of 8 items passed, 939 s
   PASS  clocks       22 of 22 items passed, 990 s
   PASS  constrained  19 of 19 items passed, 990 s
   PASS  sdc          25 of 25 items passed, 990 s
   PASS  exceptions   3 of 3 items passed, 990 s
   PASS  gatesim      24 of 24 items passed, 1015 s
   PASS  ir           2 of 2 items passed, 1089 s
   PASS  mutants      2 of 2 items passed, 1163 s
   PASS  lvs          10 of 10 items passed, 1232 s
   PASS  drc          3 of 3 items passed, 2198 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       8 faults are planted only at a release; no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmc_eco1: 31 passed; not applicable: levels, faults, record

The first release run (``signoff run signoff/dmc_eco1.toml -j 8 --release``,
commit ``1e1545f``, the same build) took 40 minutes and ended with one fault
not caught:

.. code-block:: text

   FAIL  faults       7 of 8 items passed, 351 s
           fail gray_far_synchronizer: the command exited with 0 and did not print 'GRAY SKEW FAIL'
   SIGNOFF FAIL dmc_eco1 (not signed off): 32 passed; failed: faults; not applicable: levels

Moving a cell in a routed DEF leaves its wires, so the Gray check, which
extracts the routed wires, read the same delays. The fault now also takes the
signal wires off (``tests/cases/strip_routing.awk``), so that the check
estimates them from placement. Run by hand on the layout of 1.1, the check
passed with the wires taken off (1.364 ns, skew 0.177 ns) and failed with the
synchronizer moved as well (``GRAY SKEW FAIL``, skew 1.299 ns). The release
run of commit ``658fa28`` on the same build printed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 2 s
   PASS  rebuilt      6 of 6 items passed, 6 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  design       14 of 14 items passed, 26 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  crossings    12 of 12 items passed, 130 s
   PASS  placement    4 of 4 items passed, 140 s
   PASS  grid         7 of 7 items passed, 266 s
   PASS  frozen       9 of 9 items passed, 349 s
   PASS  antenna      1 of 1 items passed, 553 s
   PASS  parasitics   3 of 3 items passed, 647 s
   PASS  electrical   19 of 19 items passed, 651 s
   PASS  slack        45 of 45 items passed, 657 s
   PASS  corners      12 of 12 items passed, 657 s
   PASS  routing      6 of 6 items passed, 756 s
   PASS  coverage     3 of 3 items passed, 764 s
   PASS  macros       7 of 7 items passed, 873 s
   PASS  equiv        6 of 6 items passed, 874 s
   PASS  rtl          7 of 7 items passed, 965 s
   PASS  clocks       22 of 22 items passed, 987 s
   PASS  constrained  19 of 19 items passed, 988 s
   PASS  sdc          25 of 25 items passed, 988 s
   PASS  exceptions   3 of 3 items passed, 988 s
   PASS  bench        20 of 20 items passed, 992 s
   PASS  gatesim      24 of 24 items passed, 1089 s
   PASS  power        8 of 8 items passed, 1096 s
   PASS  ir           2 of 2 items passed, 1212 s
   PASS  mutants      2 of 2 items passed, 1277 s
   PASS  lvs          10 of 10 items passed, 1491 s
   PASS  drc          3 of 3 items passed, 1999 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       8 of 8 items passed, 320 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dmc_eco1: 33 passed; not applicable: levels

Releases after the DDR2-400 trial
---------------------------------

The grade's work changed two flow hooks that every release reads: the
floorplan script can hold an inner channel, and the repair after the tree
can read each corner's port references on its own. Both act only when the
grade's flow asks for them. ``make signoff THREADS=8`` in a clean clone of
commit ``841fb53``, without ``--record``, so that the record check compared
every figure with ``runs/signoff.csv``, took 131 minutes beside other work
and ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS dmc: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS dmc_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dmc_eco2: 32 passed; not applicable: levels, faults

Each of the three passed ``lock``, ``rebuilt`` (6 of 6, the committed views
equal the rebuilt ones) and ``record`` (20 of 20), and 1.1 and 1.2 passed
``frozen``. Every own check passed on all three layouts.

Release 2.0
-----------

``signoff run signoff/dmc400.toml`` on the routed layout of release 2.0,
built from commit ``0c240ab``, passed every check but ``record``, which found
no row for the configuration in ``runs/signoff.csv``. A second run on the same
build with ``--record`` (commit ``a99a6c2``, whose later changes touch only
the own checks) wrote the 18 figures and gave, in 47 minutes at ten threads:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 5 s
   PASS  lock         3 of 3 items passed, 6 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  design       14 of 14 items passed, 22 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  crossings    12 of 12 items passed, 111 s
   PASS  frozen       6 of 6 items passed, 330 s
   PASS  antenna      1 of 1 items passed, 401 s
   PASS  placement    4 of 4 items passed, 579 s
   PASS  equiv        6 of 6 items passed, 631 s
   PASS  lvs          10 of 10 items passed, 1101 s
   PASS  grid         7 of 7 items passed, 1305 s
   PASS  routing      6 of 6 items passed, 1407 s
   PASS  drc          3 of 3 items passed, 1954 s
   PASS  bench        20 of 20 items passed, 1963 s
   PASS  parasitics   3 of 3 items passed, 1988 s
   PASS  electrical   19 of 19 items passed, 1989 s
   PASS  corners      12 of 12 items passed, 1989 s
   PASS  slack        45 of 45 items passed, 1989 s
   PASS  power        8 of 8 items passed, 2016 s
   PASS  macros       7 of 7 items passed, 2019 s
   PASS  coverage     3 of 3 items passed, 2042 s
   PASS  gatesim      24 of 24 items passed, 2062 s
   PASS  rtl          7 of 7 items passed, 2099 s
   PASS  ir           2 of 2 items passed, 2114 s
   PASS  clocks       22 of 22 items passed, 2201 s
   PASS  constrained  19 of 19 items passed, 2202 s
   PASS  sdc          25 of 25 items passed, 2202 s
   PASS  exceptions   3 of 3 items passed, 2202 s
   PASS  mutants      2 of 2 items passed, 2492 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       8 faults are planted only at a release; no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmc400: 31 passed; not applicable: levels, faults, record

These were not release runs: no own check's fault was planted in the layout
of 2.0.

``make signoff THREADS=8`` in a clean clone of commit ``7fd0ead``, placed
where the lock is compared, rebuilt all four releases and took 182 minutes
beside other work (two CI runs and unit simulations). Without ``--record``,
the record check compared every figure with ``runs/signoff.csv``. It ended
with exit status 0, and every own check passed on each layout:

.. code-block:: text

   SIGNOFF PASS dmc: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS dmc_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dmc_eco2: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dmc400: 32 passed; not applicable: levels, faults

The release run of 2.0 on that build (``signoff run signoff/dmc400.toml -j 8
--release``, commit ``51b0242``) took 42 minutes. It planted the eight own
checks' faults in copies of the project with the layout of 2.0, and each
check failed as listed. Before the run, each fault's command was tried by
hand on a copy of the build: the idle power fault's check failed on the clean
copy, since it ran with the default window tolerance of 1 ns, and it now
allows the grade's 2.5 ns as ``make g400-checks`` does. The run printed:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 5 s
   PASS  lock         3 of 3 items passed, 5 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  design       14 of 14 items passed, 24 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  crossings    12 of 12 items passed, 122 s
   PASS  frozen       6 of 6 items passed, 302 s
   PASS  placement    4 of 4 items passed, 572 s
   PASS  antenna      1 of 1 items passed, 647 s
   PASS  grid         7 of 7 items passed, 682 s
   PASS  lvs          10 of 10 items passed, 1067 s
   PASS  equiv        6 of 6 items passed, 1115 s
   PASS  parasitics   3 of 3 items passed, 1395 s
   PASS  electrical   19 of 19 items passed, 1395 s
   PASS  corners      12 of 12 items passed, 1396 s
   PASS  slack        45 of 45 items passed, 1397 s
   PASS  macros       7 of 7 items passed, 1474 s
   PASS  coverage     3 of 3 items passed, 1759 s
   PASS  bench        20 of 20 items passed, 1791 s
   PASS  rtl          7 of 7 items passed, 1861 s
   PASS  routing      6 of 6 items passed, 1906 s
   PASS  gatesim      24 of 24 items passed, 1930 s
   PASS  drc          3 of 3 items passed, 1947 s
   PASS  clocks       22 of 22 items passed, 1959 s
   PASS  constrained  19 of 19 items passed, 1960 s
   PASS  exceptions   3 of 3 items passed, 1960 s
   PASS  sdc          25 of 25 items passed, 1960 s
   PASS  power        8 of 8 items passed, 2070 s
   PASS  mutants      2 of 2 items passed, 2095 s
   PASS  ir           2 of 2 items passed, 2200 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 325 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dmc400: 33 passed; not applicable: levels

Its figures equal the recorded ones: setup +0.410 ns, hold +0.086 ns, power
64.3 mW, 30,747 synthesized cells.

Releases 1.3 and 2.1
--------------------

In this checkout, ``signoff run signoff/dmc400.toml -j 8 --record`` on the
layout of 2.1 ended with SIGNOFF PASS dmc400, 31 checks passed, in 48
minutes beside the own checks and benches, and wrote the 18 figures of 2.1.
The run of ``signoff/dmc13.toml`` with ``--record`` on the layout of 1.3
passed 30 checks and wrote its 18 figures, but ``rebuilt`` failed, since the
views of 1.3 were committed only after the run began (they are those that
the same build wrote).

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone of commit
``5885a04``, where the lock is compared, rebuilt 1.0, 1.1 and 1.2, found
their views equal to the committed ones (``--only lock,rebuilt``, 6 of 6
each), built 1.3 and 2.1, ran their own checks, all passing, and then made
release runs of both. The record check compared every figure with
``runs/signoff.csv``, and each of the eight own checks' faults was planted in
a copy of the project with the layout of the release and failed as listed.
The release run of 1.3 printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 7 s
   PASS  rebuilt      6 of 6 items passed, 7 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  design       14 of 14 items passed, 23 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  frozen       6 of 6 items passed, 328 s
   PASS  equiv        6 of 6 items passed, 398 s
   PASS  placement    4 of 4 items passed, 455 s
   PASS  crossings    13 of 13 items passed, 692 s
   PASS  antenna      1 of 1 items passed, 755 s
   PASS  grid         7 of 7 items passed, 830 s
   PASS  power        8 of 8 items passed, 870 s
   PASS  coverage     3 of 3 items passed, 907 s
   PASS  parasitics   3 of 3 items passed, 980 s
   PASS  electrical   19 of 19 items passed, 980 s
   PASS  corners      12 of 12 items passed, 982 s
   PASS  slack        45 of 45 items passed, 983 s
   PASS  bench        20 of 20 items passed, 1099 s
   PASS  routing      6 of 6 items passed, 1162 s
   PASS  macros       7 of 7 items passed, 1164 s
   PASS  gatesim      24 of 24 items passed, 1213 s
   PASS  ir           2 of 2 items passed, 1250 s
   PASS  rtl          7 of 7 items passed, 1274 s
   PASS  exceptions   3 of 3 items passed, 1423 s
   PASS  clocks       22 of 22 items passed, 1424 s
   PASS  constrained  19 of 19 items passed, 1424 s
   PASS  sdc          25 of 25 items passed, 1425 s
   PASS  mutants      2 of 2 items passed, 1467 s
   PASS  lvs          10 of 10 items passed, 1486 s
   PASS  drc          3 of 3 items passed, 2011 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 378 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dmc13: 33 passed; not applicable: levels

The release run of 2.1 that followed printed:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  lock         3 of 3 items passed, 5 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  design       14 of 14 items passed, 24 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  crossings    13 of 13 items passed, 141 s
   PASS  antenna      1 of 1 items passed, 179 s
   PASS  frozen       6 of 6 items passed, 303 s
   PASS  equiv        6 of 6 items passed, 608 s
   PASS  placement    4 of 4 items passed, 1078 s
   PASS  lvs          10 of 10 items passed, 1158 s
   PASS  grid         7 of 7 items passed, 1285 s
   PASS  parasitics   3 of 3 items passed, 1310 s
   PASS  electrical   19 of 19 items passed, 1310 s
   PASS  corners      12 of 12 items passed, 1311 s
   PASS  slack        45 of 45 items passed, 1312 s
   PASS  macros       7 of 7 items passed, 1312 s
   PASS  bench        20 of 20 items passed, 1354 s
   PASS  rtl          7 of 7 items passed, 1414 s
   PASS  drc          3 of 3 items passed, 1905 s
   PASS  coverage     3 of 3 items passed, 1910 s
   PASS  power        8 of 8 items passed, 1957 s
   PASS  gatesim      24 of 24 items passed, 1960 s
   PASS  routing      6 of 6 items passed, 1970 s
   PASS  clocks       22 of 22 items passed, 2063 s
   PASS  constrained  19 of 19 items passed, 2067 s
   PASS  exceptions   3 of 3 items passed, 2067 s
   PASS  sdc          25 of 25 items passed, 2067 s
   PASS  ir           2 of 2 items passed, 2075 s
   PASS  mutants      2 of 2 items passed, 2098 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 238 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dmc400: 33 passed; not applicable: levels

The whole run took 116 minutes and ended with exit status 0.

Releases 1.0, 1.1 and 1.2 signed off again
------------------------------------------

``make signoff-earlier THREADS=8`` in a clean clone of commit ``132dd3f``
rebuilt releases 1.0, 1.1 and 1.2 to GDS with their views (each view check
VIEWS PASS), ran the own checks of 1.0, then signed off each release in full
with the own checks of the next beside it. It ended with exit status 0 in
114 minutes:

.. code-block:: text

   SIGNOFF PASS dmc: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS dmc_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS dmc_eco2: 32 passed; not applicable: levels, faults

The own checks of each layout printed GRAY SKEW PASS, CLOCK TREE PASS in both
modes at all three corners, SRAM SLEW PASS at the slow and fast corners,
SCAN PASS, XCHECK PASS and IDLE POWER PASS, and the floorplan check of 1.1
and 1.2 passed. These were not release runs, so no own check's fault was
planted. An earlier run, of commit ``43ede22``, signed off 1.0 (SIGNOFF
PASS dmc, 31 passed) but stopped the own checks of 1.1 at "FAIL cannot read
build/flow/results/sky130hd/dmc/base/2_floorplan.def", since the target did
not make that file; it was stopped there, and ``132dd3f`` makes it first.
