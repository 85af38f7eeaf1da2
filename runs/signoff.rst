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
