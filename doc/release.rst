Releases
========

Duffeyra-DMC is the address-protected DDR2 command and data path in sky130hd
at 80 MHz, one flat block of 2248.895 by 1506.005 um with six SRAM macros,
five clock domains and nine scan chains. Releases 1.3 at 80 MHz and 2.1, the
DDR2-400 grade at 100 MHz, are current and signed off. Releases 1.2 and 2.0,
which they mend, are superseded. ``make signoff`` rebuilds 1.0 from the frozen
RTL and scripts, makes 1.1 on its routed database and 1.2 on the routed
database of 1.1, compares the views of all three with the committed ones,
builds 1.3 and 2.1 from their own netlists in the slot of 1.2 and signs off
both in full. ``make signoff-earlier`` signs off 1.0, 1.1 and 1.2 in full
(SIGNOFF PASS for all three in a clean clone of ``132dd3f``).

Releases 1.3 and 2.1
--------------------

Release 1.3 is release 1.2's RTL with ``eco/release_1_3.patch`` and release
2.1 is release 2.0's with ``eco/release_2_1.patch``. Both mend faults of
their predecessors against the interface specification, and both are new
layouts in the slot of 1.2, made by the flow that made 2.0: the 82 flops that
the mends add fit no spare group. Release 1.3 times the lane clocks at
12.25 ns, the short end of the window that the specification allows, where
1.2 timed them at 12.5 ns. The own checks of both measure idle power at the
slow corner, at which the requirements set every target; 1.2 and 2.0 were
measured at the typical corner.

.. list-table:: Mends of 1.3 and 2.1
   :header-rows: 1

   * - Fault of 1.2 and 2.0
     - Mend
     - Bench that fails before the mend
   * - A younger request precharged the bank whose open row the oldest
       request hit, while that request was a write waiting for its data
     - the flag that holds back younger PREs also takes in the oldest entry
     - ``tests/oldest_write_row_tb.sv`` (``make fix-tests``)
   * - Two lane words dropped on consecutive lane edges could go unseen, with
       no ``LANE_OVF``, no count and later words not marked
     - a two-bit Gray count of drops for each lane, synchronized bit by bit
     - ``tests/lane_overflow_unit_tb.sv``, 160 phases of the lane clock
   * - ``rst_apb_n`` falling just before the core edge of a register write
       could corrupt what the core took, the timing copy included
     - only ``rst_core_n`` clears the register handshake, and the APB end
       holds its own copy of the timing registers for ``CTRL.LOAD``
     - sign-off's crossing check with the entries of 1.3 and 2.1 (``make
       fix-crossings``); ``tests/apb_reset_unit_tb.sv`` on three broken
       copies of the mend
   * - 2.0 only: the read-data fields kept the last word for up to a core
       cycle after ``rst_core_n`` fell
     - the output register that the reset selects is reset
     - ``tests/read_port_reset_unit_tb.sv``

What software sees changes in three places. A register write in flight
when ``rst_apb_n`` falls is made at one core edge or not at all, a ``CMD`` is
issued once or not at all and a ``CTRL.LOAD`` copies every timing value or
none, so the restriction of 1.1 to 2.0 on ``rst_apb_n`` during a
``CTRL.CLEAR`` is gone. Two drops one lane edge apart are both counted. The
timing copy that ``CTRL.LOAD`` takes is that of the timing registers when its
transfer starts. The patches also carry the specification's rules that a
reader had to guess before: the PHY's read latency, when ``host_req_ready``
is 1 and when a request's room is free, the oldest request and readiness,
the refresh, wait states, interrupt latency, fault injection and the
``t_refi`` that follows a ``CTRL.LOAD`` in 1.3.

Both releases are the routed layouts built from commit ``5885a04``. In a
clean clone of it, where the lock is compared, ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` rebuilt 1.0 to 1.2 with their views equal to the
committed ones, built 1.3 and 2.1, passed every own check on both and made a
release run of each: SIGNOFF PASS dmc13, 33 checks passed in 40 minutes, and
SIGNOFF PASS dmc400, 33 checks passed in 40 minutes. Each run found ``frozen`` passing against the
routed layout of 1.2, the six committed views equal to the rebuilt ones,
each of the eight own checks' faults caught on the release's layout and every
figure within the record (``runs/signoff.rst``). Sign-off's figures below
come from those runs and the own checks' from the same clone (``make
r13-checks``, ``make g400-checks``), the read return from ``make
read-return`` in a clean clone of ``6e2cec8`` (the bench's ``test=latency +seed=2`` with the lane clocks held
at each share of the period; sign-off's runs, with the test's own lane
periods, measured 9.22 and 9.10 cycles).

.. list-table:: Targets against releases 1.3 and 2.1
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3 (12.5 ns, lanes 12.25 ns)
     - Release 2.1 (10 ns, lanes 9.8 ns)
   * - Setup slack, functional mode
     - 0 ns
     - +0.300 ns (ss), +3.283 ns (tt), +4.135 ns (ff)
     - +0.416 ns (ss), +1.731 ns (tt), +2.243 ns (ff)
   * - Setup slack, shift mode
     - 0 ns
     - +18.139 ns (ss)
     - +18.046 ns (ss)
   * - Hold slack, both modes
     - 0 ns at every corner
     - +0.075 ns (functional, ff), +0.100 ns (shift, ff)
     - +0.089 ns (functional, ff), +0.096 ns (shift, ff)
   * - ``core_clk`` insertion delay and skew
     - 3.5 ns and 0.6 ns
     - 2.989 ns and 0.301 ns (ss, own script), sign-off's 0.292 ns
     - 2.947 ns and 0.347 ns (ss, own script), sign-off's 0.328 ns
   * - Gray pointer buses, delay and bit-to-bit skew
     - 6.0 ns and 1.0 ns
     - 1.433 ns and 0.301 ns (ss)
     - 1.678 ns and 0.113 ns (ss)
   * - SRAM input slew
     - 0.5 ns (slew plan)
     - 0.337 ns (ss), 0.142 ns (ff)
     - 0.330 ns (ss), 0.148 ns (ff)
   * - Idle standard-cell power
     - 15% of full load, at ss
     - 14.03% (3.745 of 26.694 mW)
     - 13.53% (4.658 of 34.419 mW)
   * - Static IR drop
     - 3% per rail
     - 0.165% (``VDD``, 2.97 mV)
     - 0.208% (``VDD``, 3.74 mV)
   * - Read return, lanes at 0.98, 1.00 and 1.02 of the period
     - 12 core cycles
     - 9.26, 8.54 and 9.06 cycles (``test=latency``, 711 reads)
     - 9.20, 8.50 and 9.00 cycles (``test=latency``, 711 reads)
   * - Placed cells
     - about 37,000 (ceiling 74,000)
     - 38,938 (30,939 synthesized)
     - 38,461 (30,874 synthesized)
   * - DRC, LVS and ``frozen`` against 1.2
     - clean, 6 of 6
     - clean, 6 of 6
     - clean, 6 of 6
   * - Coverage and mutants
     - 90% of lines and branches, 85% and 70% of mutants
     - 99.6% and 99.4%, 93.3% and 85%
     - 99.6% and 99.4%, 96.7% and 90%

The views of 1.3 and 2.1 are under ``views/release_1_3/`` and
``views/release_2_1/``, written by ``make r13-handoff`` and ``make
g400-handoff``. The pins and obstructions of each LEF equal 1.2's; only the
pins' antenna figures differ, since the routing is new.

Sign-off has nothing open for 1.3. For 2.1 ``signoff/pending`` keeps the key
of 2.0: ``test=stream`` fails by one cycle without a word between words 1
and 2 of a 64-read stream with the lanes at 0.98 of the period, which the
specification does not forbid. Listed:

* The mutant that leaves ``held_current`` unreset survives sign-off's bench
  on both. Without delays it only adds a wait state, and it repeats a cut
  write only when the two APB-side synchronizers of ``rst_core_n`` resolve
  one edge apart, which the register bench forces, outside sign-off's bars.
* Idle power at the slow corner keeps 0.97 points of margin on 1.3.
* ``CNT_LANE_OVF`` takes one drop a cycle and holds at most seven more, so a
  long overflow on several lanes counts fewer drops; the specification now
  says so.
* Setup slack at the slow corner is +0.300 ns on 1.3, against +0.955 ns on
  1.2; the worst path runs from the queue's oldest-hit flag into the
  scheduler's bank register.

Known limits: those of 1.2 and 2.0, without the hazard of ``rst_apb_n``
during a ``CTRL.CLEAR``. The register bench runs without delays; the
ordering of the handshake across ``rst_apb_n`` rests on sign-off's crossing
check and on the RTL, not on a timing simulation.

Release 2.0, the DDR2-400 grade
-------------------------------

Release 2.0 is superseded by 2.1, which mends it (above).

Release 2.0 runs ``core_clk`` and the lane clocks at 10 ns (400 MT/s) in a new
layout in the slot of release 1.2. Its RTL is ``eco/release_2_0.patch``, applied
after the patches of 1.1 and 1.2 and the grade's bench patch, frozen at commit
``a628ea3`` with one later change at ``61e8689``. The release is the routed
layout built from commit ``7fd0ead``, and it is signed off. In a clean clone
where the lock is compared, ``make signoff THREADS=8`` rebuilt all four
releases from the committed files and signed off each with its own
configuration, SIGNOFF PASS four times with the record check comparing every
figure, and every own check passed on each layout (182 minutes, beside
other work). The release run on that build (``signoff run signoff/dmc400.toml
-j 8 --release``, commit ``51b0242``, whose later changes from ``7fd0ead`` touch
the idle power fault's command, CI, the gate check and documents) ended with
SIGNOFF PASS dmc400, 33 checks passed, in 42 minutes: ``frozen``
against the routed layout of 1.2, the lock compared, the six committed views
equal to the rebuilt ones, each of the eight own checks' faults caught on the
layout of 2.0 and the record within its bounds (``runs/signoff.rst``).

.. list-table:: Changes of 2.0 and what they cost
   :header-rows: 1

   * - Change
     - Why
     - Measured cost
   * - Read-data port: registered take, two output registers in turn, a
       select copy for each byte, credit of six
     - ``host_rd_ready`` missed by 1.55 ns on 1.2 at 10 ns; it now reaches
       14 flops and keeps 0.77 ns at global routing
     - 90 flops; the capture one edge and the counters two edges after a
       take; no cycle on the read return (9.20 cycles)
   * - Write-data port: registered valid and last flag
     - ``host_wr_valid`` missed by 1.13 ns; it now reaches one flop
     - ``host_wr_ready`` 1 every other cycle while the host holds back the
       last word owed; ``WR_LAST`` one cycle later; no cycle to a write's
       eligibility
   * - Two-stage pick, two-form ``act_go``, early refresh flag
     - the pick missed by 1.15 ns; it keeps 1.07 ns at global routing
     - the first command five edges after a request instead of four; row-hit
       throughput 8.00 cycles as before
   * - All changes together
     - the three above
     - registers 7,376 to 7,518 (+142); synthesized cells 31,270 to 30,747
       at 10 ns; 37,550 placed cells against 1.2's 39,112; standard-cell power
       41.5 mW at full load and 4.8 mW idle at 100 MHz (11.5%)

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's figures are from the release run, the own checks' from ``make
signoff`` in the same clone (``make g400-checks``), and the read return from
the grade's bench on the RTL of 2.0 (``runs/release_1_3_2_1.rst``). The column of
1.2 repeats its release figures at 12.5 ns.

.. list-table:: Targets against release 2.0 at 10 ns
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.0
     - Release 1.2
   * - Setup slack, functional mode
     - 0 ns
     - +0.410 ns (ss), +1.685 ns (tt), +2.207 ns (ff)
     - +0.955 ns (ss)
   * - Setup slack, shift mode
     - 0 ns
     - +18.141 ns (ss)
     - +18.278 ns
   * - Hold slack, both modes
     - 0 ns at every corner
     - +0.086 ns (functional, ff), +0.115 ns (shift, ff)
     - +0.084 ns, +0.107 ns
   * - ``core_clk`` insertion delay and skew
     - 3.5 ns and 0.6 ns
     - 2.873 ns and 0.299 ns (ss, own script), sign-off's clock skew 0.283 ns
     - 3.006 ns and 0.313 ns
   * - Lane clock insertion delay and skew
     - 3.0 ns and 0.5 ns
     - 1.156 to 1.301 ns, at most 0.014 ns (ss)
     - 1.314 ns and 0.017 ns
   * - Gray pointer buses, delay and bit-to-bit skew
     - 6.0 ns and 1.0 ns
     - 1.501 ns and 0.301 ns (ss)
     - 1.404 ns and 0.185 ns
   * - SRAM input slew
     - 0.5 ns (slew plan)
     - 0.321 ns (ss), 0.159 ns (ff)
     - 0.326 ns, 0.134 ns
   * - Idle standard-cell power
     - 15% of full load
     - 11.50% (4.768 of 41.455 mW, tt)
     - 12.68%
   * - Static IR drop
     - 3% per rail
     - 0.207% (``VDD``, 3.73 mV)
     - 0.165%
   * - Read return, lanes at 0.98, 1.00 and 1.02 of the period
     - 12 core cycles
     - 9.20, 8.50 and 9.00 cycles (``test=latency``, 711 reads), 9.10 with
       the test's own lane periods
     - 9.22 cycles, with the test's own lane periods
   * - Row-hit throughput
     - 8 cycles a request
     - 8.00 cycles
     - 8.00 cycles
   * - Placed cells
     - about 37,000 (ceiling 74,000)
     - 37,550 (30,747 synthesized, spares included), 48.0% of the core
     - 39,112, 48.5%
   * - Outline and the slot of 1.2 (``frozen``)
     - outline, ports, pins, pin order, met5 and via4 of 1.2
     - 2248.895 by 1506.005 um, ``frozen`` 6 of 6
     - unchanged from 1.0
   * - DRC and LVS
     - clean
     - DRC 3 of 3 items, 0 violations, LVS 10 of 10
     - clean
   * - Coverage and mutants, RTL of 2.0
     - 90% of lines and branches, 85% and 70% of mutants
     - 99.6% and 99.4%, 100% and 90%
     - 99.6% and 99.4%, 96.7% and 85%

The views of 2.0 are under ``views/release_2_0/``, written by ``make
g400-handoff``. The pins and obstructions of its LEF equal 1.2's; only the
pins' antenna figures differ, since the routing is new.

Open and listed items
~~~~~~~~~~~~~~~~~~~~~

Sign-off has nothing open. ``signoff/pending`` lists one item under a key of
the project's own, which no check of the configuration fails:

* ``test=stream`` of the grade's bench fails by one cycle without a word
  between words 1 and 2 of a 64-read stream with the lanes at 0.98 of the
  period. The specification does not ask for an unbroken stream, and the run
  is not among sign-off's extra runs.

Listed:

* ``test=reset_transfer`` fails at 12.5 ns on 2.0 with the design
  description's seed, and on 1.2 with other seeds, since its clear sweep
  expects one phase of the two clocks throughout. It passes at 10 ns
  (``runs/bench_findings.rst``).
* Two control mutants survive on the bench, both clock-gate enables stuck
  open. ``make gate-idle`` fails on each, outside sign-off's bars.
* Three faults of the changed logic are seen only by unit benches.
* The always-open and scheduler trees at the pick's registers differ by
  0.28 ns at global routing, not the plan's 0.1 ns; the pick keeps 1.07 ns.

Known limits of 2.0, beside those of 1.2: at 100 MHz the reset copy of the
timing registers is short of tRFC, so during initialization software must
leave 200 ns after a REF sent from ``CMD`` before ``CTRL.LOAD`` (integration
notes, Timing values for DDR2-400). The first refresh after a ``CTRL.LOAD``
that changes ``t_refi`` falls due as the interface specification now states.
A fall of ``rst_apb_n`` within the setup window before the core edge that
makes a ``CTRL.CLEAR`` could leave part of the counters and capture
registers cleared, since it clears the core end of the handshake
asynchronously. This holds for 1.1 and 1.2 as well; it was found by reading
the RTL and was neither simulated with delays nor timed. Hold ``rst_apb_n``
while no clear is in flight, or clear again after it.

Release 1.2
-----------

Release 1.2 is superseded by 1.3, which mends it (above). Its layout stays the
slot of 1.3 and 2.1, and ``make signoff`` rebuilds it.

Release 1.2 is the routed layout of commit ``588f062``: release 1.1 with ten
of its spare gates joined by metal alone, so that ``CNT_CORR`` and
``CNT_UNCORR`` take every error word as the error capture does. It is signed
off with nothing open. No cell was added, removed, moved or resized, and
sign-off's ``frozen`` check found the base layers, the outline, ports, pins,
pin order, clock tree, met5 and via4 of 1.1 kept.

The defect and what changed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 counted a word two edges after its take and by its status at the
port, while the capture took it at its take and by its own status. The
failing case, as safety software would meet it: software writes
``CTRL.CLEAR``, and an uncorrectable word is taken one edge before the
clear's edge. The capture drops the word with the clear, but the counter
takes it one edge later, so afterwards ``CNT_UNCORR`` reads 1 and
``ERR_INFO.VALID`` reads 0. An uncorrectable read has been counted whose
address can never be found. The eighth word of a read gave the same result
after a clear between an earlier error word and the eighth, since the
counters took the eighth word by its read's worst status.

In release 1.2 the counters take each error word one edge after its take, by
its own status, so a clear at any edge drops a word from the counters and the
capture together or keeps it in both (interface specification, Error
capture). ``IRQ_STATUS``, the interrupts, a write to ``ERR_INFO``, the ports,
the read return and the row-hit throughput are unchanged. The review of the
change (design review, C1 to C10) also corrected the specification's bound
on the tries of the two-access read (four, not two) and said what a
``rst_apb_n`` during a clear leaves.

How it was made
~~~~~~~~~~~~~~~

The change of the RTL, the reference model, the testbench, a unit bench and
the specification is ``eco/release_1_2.patch``, which ``make`` applies after
``eco/release_1_1.patch`` to a copy under ``build/eco2/src``. The copy is
synthesized on its own for sign-off's equivalence check. Three register
inputs change, and the layout of 1.1 already carried every term that they
need, so ``scripts/eco_metal.py`` builds the fix from ten spare gates of the
groups ``host_0``, ``west_7`` and ``west_4`` and ``flow/eco/eco_metal.tcl``
joins them on the routed database of 1.1 and routes the 21 nets whose pins
changed (implementation plan, Change of release 1.2). No spare flip-flop is
used, so every flip-flop of the logic stays on the scan chains.
``runs/eco_release_1_2.rst`` records the change.

The release was built from an empty build folder in a clean clone of commit
``588f062``, placed where sign-off compares the project's copy of the
specification's limits:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS=--record
   signoff run signoff/dmc_eco2.toml -j 8 --release --out build/signoff/release_1_2

``make signoff`` rebuilt release 1.0 and signed it off (SIGNOFF PASS, 30
checks passed), made release 1.1 and signed it off (SIGNOFF PASS, 31 checks
passed), made release 1.2 on the layout of 1.1, wrote and checked its views
and signed it off with ``signoff/dmc_eco2.toml`` (SIGNOFF PASS, 31 checks
passed, ``frozen`` passing), and ran every own check on the three layouts.
The figures of 1.0 and 1.1 came out as recorded. All of it took 110 minutes
at 8 threads and exited 0. The figures of release 1.2 were recorded in
``runs/signoff.csv`` (commit ``6dae2b5``), and the release run of that commit
on the same build judged it with the release bars, the lock compared and the
project's eight faults planted in the layout of 1.2. It took 39 minutes, and
its check lines were:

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

The frozen layout
~~~~~~~~~~~~~~~~~

``[frozen]`` in ``signoff/dmc_eco2.toml`` starts from the routed DEF of
release 1.1 and keeps the ports, the pin shapes, the pin order, the outline,
the base layers (the same cells in the same places, fill included), the
clock tree and the met5 straps with their via4. It has no ``except`` list.

.. list-table:: The change against release 1.1
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.2
   * - Cells added, removed, moved, resized
     - 0 each
     - 0 each; ten spare gates joined, no spare flip-flop
   * - Nets routed again
     - at most 100
     - 64 (21 whose pins changed, 43 neighbours)
   * - Base layers, met5 and via4
     - unchanged
     - unchanged
   * - Ports, pins, pin order, outline, clock tree
     - unchanged
     - unchanged

.. list-table:: Slack before and after the change, sign-off, 5% OCV
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
   * - Setup, functional, ss_100C_1v60
     - +0.957 ns
     - +0.955 ns
   * - Setup, shift, ss_100C_1v60
     - +18.278 ns
     - +18.278 ns
   * - Hold, functional, ff_n40C_1v95
     - +0.083 ns
     - +0.084 ns
   * - Hold, shift, ff_n40C_1v95
     - +0.107 ns
     - +0.107 ns

The worst setup path is 1.1's, from ``host_rd_ready`` into the host output
register. The changed register inputs keep at least 2.40 ns of setup slack
at the slow corner and 0.40 ns of hold slack at the fast one
(``runs/eco_release_1_2.rst``).

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's figures are from ``make signoff`` of ``588f062`` and the release
run of release 1.2, the own checks' from ``make signoff`` in the same clone.
The column of 1.1 repeats its release figures.

.. list-table:: Targets against release 1.2
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2
     - Release 1.1
   * - Setup slack, both modes
     - 0 ns at ss_100C_1v60
     - +0.955 ns (functional), +18.278 ns (shift)
     - +0.957 ns, +18.278 ns
   * - Hold slack, both modes
     - 0 ns at every corner
     - +0.084 ns (functional, ff), +0.107 ns (shift, ff)
     - +0.083 ns, +0.107 ns
   * - ``core_clk`` insertion delay
     - 3.5 ns
     - 3.006 ns (ss, own script)
     - 3.005 ns
   * - ``core_clk`` skew
     - 0.6 ns
     - 0.313 ns (ss, own script), sign-off's clock skew 0.285 ns
     - 0.312 ns, 0.284 ns
   * - Clock pin slew, typical corner
     - 150 ps (sign-off)
     - 114 ps
     - 114 ps
   * - Lane clock insertion delay and skew
     - 3.0 ns and 0.5 ns
     - 1.314 ns and 0.017 ns (``lane_clk1``, ss)
     - 1.314 ns and 0.017 ns
   * - Gray pointer buses, delay and bit-to-bit skew
     - 6.0 ns and 1.0 ns
     - 1.404 ns and 0.185 ns (ss)
     - 1.404 ns and 0.185 ns
   * - SRAM input slew
     - 0.5 ns (slew plan)
     - 0.326 ns (ss), 0.134 ns (ff)
     - 0.326 ns, 0.134 ns
   * - Idle standard-cell power
     - 15% of full load
     - 12.68% (4.286 of 33.816 mW, tt)
     - 12.67%
   * - Static IR drop, each SRAM at 4 mW
     - 3% per rail
     - 0.165% (``VDD``, 2.98 mV)
     - 0.165%
   * - Read return
     - 12 core cycles
     - 9.22 cycles worst over 711 reads
     - 9.22 cycles
   * - Row-hit throughput
     - 8 cycles a request
     - 8.00 cycles
     - 8.00 cycles
   * - Placed cells
     - about 37,000 (ceiling 74,000)
     - 39,112 (31,174 synthesized from the copy with both patches), 48.5%
       of the core
     - 39,112, 48.5%
   * - Outline
     - fixed at RTL freeze
     - 2248.895 by 1506.005 um, unchanged
     - same
   * - Scan
     - every flip-flop of the logic on nine chains
     - the chains of 1.1, flushed by the shift simulation; the 48 spare
       flip-flops are on no chain and none is in use
     - same
   * - DRC and LVS
     - clean
     - DRC 3 of 3 items, 0 violations, LVS 10 of 10
     - clean
   * - Coverage and mutants, patched RTL
     - 90% of lines and branches, 85% and 70% of mutants
     - 99.6% and 99.4%, 96.7% and 85%
     - 99.6% and 99.4%, 96.7% and 85%

What is handed over
~~~~~~~~~~~~~~~~~~~

The LEF abstract, the timing models and the SDCs of release 1.2 are
committed under ``views/release_1_2/``, and ``[[rebuilt]]`` in
``signoff/dmc_eco2.toml`` compares them with the views that ``make
eco2-handoff`` writes into ``build/eco2/views/``. The LEF of 1.2 equals 1.1's
below its title line, so an SoC that placed 1.1 keeps its placement, pins
and antenna figures. The timing models differ from 1.1's in the last digits
of some table values. ``make eco2-handoff`` also collects the GDS, the
netlist and each corner's parasitics.

Open and listed items
~~~~~~~~~~~~~~~~~~~~~

Sign-off has nothing open: ``signoff/pending`` is empty. The items of 1.1
stay listed, with these of the change:

* The same four mutants survive on the bench of 1.2, and none of the 50
  drawn lies in the changed logic. Four hand-made faults of it each failed
  the bench (``runs/bench_findings.rst``), and the unit bench fails on a copy
  that counts two edges late.
* The reference model leaves a counter unchecked until the next clear after
  an eighth word whose own status it cannot tell.
* Saturation at 0xFFFF around a clear, and a torn read with all three
  changes of ``ERR_INFO`` between the reads of three tries, are not tested
  (design review, C4 and C10).
* The flow's own timing, with both corners in one session, reads -0.062 ns of
  hold at the fast corner before and after the change; sign-off, one corner
  at a time, reads +0.084 ns.

Known limits
~~~~~~~~~~~~

The limits of releases 1.0 and 1.1 apply. The routed netlist of 1.2 is
proven by sign-off's equiv and rtl checks; the project's own equivalence
proof in CI runs on the netlist of release 1.0. The change's comparison of
functions draws random vectors and only suggests which register inputs
changed; sign-off's equivalence check of the routed netlist against the
patched synthesis decides it.


Release 1.1
-----------

Release 1.1 is the routed layout of commit ``8371c49``: release 1.0 with
the error capture registers ``ERR_ADDR`` and ``ERR_INFO`` and 384 spare cells,
added by a scripted change on the routed database of 1.0. It is signed off
with nothing open. Every target holds in both modes, every own check passes
on its layout, and sign-off's ``frozen`` check found the start layout kept as
its configuration asks.

What changed and why
~~~~~~~~~~~~~~~~~~~~

The counters and interrupt flags of release 1.0 tell software that a read
came back corrected or uncorrectable, but not which read. The safety
software needs the address to retire a failing row, and the word number to
tell a pin fault, where every word of a read fails through the address
check, from a weak cell. Release 1.1 keeps the first error word since the
last clear: its read's block address and ID, its word number and status, a
``VALID`` bit and an ``OVERFLOW`` bit, with an uncorrectable word replacing a
held corrected one once (interface specification, Error capture). Ports,
interrupts, counters, the read return and the row-hit throughput are
unchanged.

A later fix should need only metal masks, so the same change places 384
spare cells (NAND2, NOR2, inverters, MUX2, flip-flops with reset and tie
cells) in 24 groups over the west band, the host band, the PHY band and the
inner channel (implementation plan, Spare cells). The integration notes list
them.

How it was made
~~~~~~~~~~~~~~~

The RTL of release 1.0 is frozen and its scripts stay as they are, so
``make`` rebuilds the database of 1.0. The change of the RTL, the reference
model, the testbench and the specification is ``eco/release_1_1.patch``,
which ``make`` applies to a copy under ``build/eco1/src``. The copy is
synthesized on its own, and ``flow/eco/eco_function.tcl`` carries the
changed cones into the routed database, sweeps the dead logic, adds the
spares, places only the new cells with every start cell LOCKED, stitches the
95 new flip-flops into the scan chains, gives them 13 clock leaf buffers of
their own, repairs, routes only the changed nets, fills and writes the GDS.
``runs/eco_release_1_1.rst`` records the trials.

The release was built from an empty build folder in a clean clone of commit
``8371c49``, placed where sign-off compares the project's copy of the
specification's limits:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS=--record
   signoff run signoff/dmc_eco1.toml -j 8 --release --out build/signoff/release_1_1

``make signoff`` rebuilt release 1.0 and signed it off (SIGNOFF PASS, 30
checks passed, every figure equal to 1.0's), ran every own check on its
layout, made release 1.1, wrote and checked its views, signed it off with
``signoff/dmc_eco1.toml`` (SIGNOFF PASS, 31 checks passed, ``frozen``
passing) and ran every own check on its layout. All of it took 112 minutes
at 8 threads and exited 0. The figures of release 1.1 were recorded in
``runs/signoff.csv`` (commit ``1e1545f``), and a release run then judged the
same build with the release bars, the lock compared and the project's eight
faults planted in the layout of 1.1. It passed every check but one fault: the
Gray fault moved a synchronizer in the routed DEF, whose wires stayed as they
were, so the Gray check read the same delays and passed. Commit ``658fa28``
takes the signal wires off in that fault, so that the check estimates them
from placement (it passes on the unmoved layout without wires, at 1.364 ns
and 0.177 ns, and fails with the synchronizer moved, at a skew of 1.299 ns),
and changes nothing that the build reads. The release run of ``658fa28`` on
the same build took 38 minutes, and its check lines were:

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

The frozen layout
~~~~~~~~~~~~~~~~~

``[frozen]`` in ``signoff/dmc_eco1.toml`` starts from the routed DEF of release
1.0 and keeps the ports, the pin shapes, the pin order, the outline, the
placement of every start cell, the clock tree and the met5 straps with their
via4. Its ``except`` list names the sinks and leaf buffers that the clock
tree gains and the 124 start cells that the change left without loads and
swept, with the reason.

.. list-table:: The change against release 1.0
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1
   * - Cells added
     - at most 1,300
     - 1,194 (384 spares, 95 flip-flops, 13 clock leaf buffers, the copied
       cones, joins, repair buffers and antenna diodes)
   * - Start cells moved
     - 0
     - 0
   * - Start cells resized
     - 0
     - 0
   * - Start cells removed
     - the dead logic
     - 124
   * - Nets routed again
     - at most 2,200
     - 1,924
   * - met5 and via4
     - unchanged
     - unchanged
   * - Ports, pins, pin order, outline
     - unchanged
     - unchanged

.. list-table:: Slack before and after the change, sign-off, 5% OCV
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - Setup, functional, ss_100C_1v60
     - +1.346 ns
     - +0.957 ns
   * - Setup, shift, ss_100C_1v60
     - +18.279 ns
     - +18.278 ns
   * - Hold, functional, ff_n40C_1v95
     - +0.068 ns
     - +0.083 ns
   * - Hold, shift, ff_n40C_1v95
     - +0.106 ns
     - +0.107 ns

The worst setup path of 1.1 runs from ``host_rd_ready`` into the host output
register, as in 1.0, and lost 0.39 ns to the load of the capture on that
input.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's figures are from the release run of release 1.1, the own checks'
from ``make signoff`` in the same clone. The column of 1.0 repeats its
release figures.

.. list-table:: Targets against release 1.1
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
     - Release 1.0
   * - Setup slack, both modes
     - 0 ns at ss_100C_1v60
     - +0.957 ns (functional), +18.278 ns (shift)
     - +1.346 ns, +18.279 ns
   * - Hold slack, both modes
     - 0 ns at every corner
     - +0.083 ns (functional, ff), +0.107 ns (shift, ff)
     - +0.068 ns, +0.106 ns
   * - ``core_clk`` insertion delay
     - 3.5 ns
     - 3.005 ns (ss, own script)
     - 2.986 ns
   * - ``core_clk`` skew
     - 0.6 ns
     - 0.312 ns (ss, own script), sign-off's clock skew 0.284 ns
     - 0.293 ns, 0.269 ns
   * - Clock pin slew, typical corner
     - 150 ps (sign-off)
     - 114 ps
     - 94 ps
   * - Lane clock insertion delay and skew
     - 3.0 ns and 0.5 ns
     - 1.314 ns and 0.017 ns (``lane_clk1``, ss)
     - 1.313 ns and 0.017 ns
   * - Gray pointer buses, delay and bit-to-bit skew
     - 6.0 ns and 1.0 ns
     - 1.404 ns and 0.185 ns (ss)
     - 1.404 ns and 0.185 ns
   * - SRAM input slew
     - 0.5 ns (slew plan)
     - 0.326 ns (ss), 0.134 ns (ff)
     - 0.326 ns, 0.134 ns
   * - Idle standard-cell power
     - 15% of full load
     - 12.67% (4.286 of 33.815 mW, tt)
     - 12.84%
   * - Static IR drop, each SRAM at 4 mW
     - 3% per rail
     - 0.165% (``VDD``, 2.98 mV)
     - 0.165%
   * - Read return
     - 12 core cycles
     - 9.22 cycles worst over 711 reads
     - 9.22 cycles
   * - Row-hit throughput
     - 8 cycles a request
     - 8.00 cycles
     - 8.00 cycles
   * - Placed cells
     - about 37,000 (ceiling 74,000)
     - 39,112 (31,458 synthesized from the patched copy), 48.5% of the core
     - 38,042, 48.3%
   * - Outline
     - fixed at RTL freeze
     - 2248.895 by 1506.005 um, unchanged
     - same
   * - Scan
     - every flip-flop of the logic on nine chains
     - chains of 1,265, 1,345, 1,257, 1,258, 1,272, 273, 273, 273 and 160
       flops, flushed by the shift simulation; the 48 spare flip-flops are
       on no chain
     - 1,257 to 1,272 in the core chains
   * - DRC and LVS
     - clean
     - DRC 3 of 3 items, 0 violations, LVS 10 of 10
     - clean
   * - Coverage and mutants, patched RTL
     - 90% of lines and branches, 85% and 70% of mutants
     - 99.6% and 99.4%, 96.7% and 85%
     - 99.6% and 99.3%, 96.7% and 85%

What is handed over
~~~~~~~~~~~~~~~~~~~

The LEF abstract, the timing models and the SDCs of release 1.1 are
committed under ``views/release_1_1/``, beside those of 1.0 under
``views/``, and ``[[rebuilt]]`` in ``signoff/dmc_eco1.toml`` compares them
with the views that ``make eco-handoff`` writes into ``build/eco1/views/``;
the release run found all six equal. ``make eco-handoff`` also collects the
GDS, the netlist and each corner's parasitics there.

The LEF of 1.1 is not equal to 1.0's. Its macro size, pins, pin shapes and
blockages are, but the antenna figures of 11 pins differ (``host_req_id[3]``,
``host_req_id[6]``, ``host_wr_data[37]``, ``host_wr_data[43]``,
``host_wr_data[53]`` and six of ``lane0_data``), because the router moved
those ports' nets to make room while it routed the changed nets beside them.
An SoC that placed 1.0 must read the new LEF for its antenna check.

Open and listed items
~~~~~~~~~~~~~~~~~~~~~

Sign-off has nothing open: ``signoff/pending`` is empty. The items of 1.0
stay listed, with these of the change:

* The same four mutants survive on the patched bench (29 of 30 and 17 of 20
  caught). The two drawn in the capture were caught, and the unit bench
  (``make eco-unit``) catches five hand-made faults of the capture, among
  them a clear that wins over a take at one edge.
* The placed count is 39,112, 6% over the planned 37,000, with the 384
  spares and the capture on top of 1.0's 38,042.
* Chain 1 holds 1,345 flops against 1,257 to 1,272 in the other core chains,
  since most new flops lie beside its flops in the host band.
* ``rst_apb_n`` during the APB transfer of a clear is not tested on 1.1
  (design review E7). The bench of 1.2 tests it (C6).

Known limits
~~~~~~~~~~~~

The limits of release 1.0 apply, and these:

* Sign-off's rtl check still rests one compare point between the RTL and the
  synthesized netlist (``u_formatter.recheck_fail``) on 20,000 random cycles.
  The project's own equivalence proof of the placed netlist in CI does not
  decide it either: its log gives two verdicts, both EQUIVALENT with
  ``scan_en`` at 0, the placed netlist against the synthesized one register
  by register (16,617 compare points, all compared) and the synthesized
  netlist against the RTL with registers not paired (636 compare points at
  the outputs and macro pins, all compared). The first pairs the register
  only between two netlists, and the second names no register, so it covers
  the point only through what the outputs show of it. That proof runs on the
  netlist of release 1.0; the routed netlist of 1.1 is proven by sign-off's
  equiv and rtl checks alone.
* The change's comparison of functions draws random vectors and only
  suggests which register inputs changed. Sign-off's equivalence check of the
  routed netlist against the patched synthesis decides it, and passed.

Release 1.0
-----------

Release 1.0 of Duffeyra-DMC is the routed layout of commit ``512da17``: the
address-protected DDR2 command and data path in sky130hd at 80 MHz, one flat
block of 2248.895 by 1506.005 um with six SRAM macros, five clock domains and
nine scan chains, with a request queue of 24 entries. It is signed off with
nothing open. Every target of the requirements holds in both modes, and every
own check passes on the same layout.

How it was made
~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~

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
~~~~~~~~~~

``make signoff`` in a clean clone of commit ``512da17`` rebuilds the release
to the same views. The builds of commits ``3681ac1`` and ``512da17`` gave the
same LEF, Liberty, SDC, netlist and SPEF byte for byte, and GDS that differ
only inside the time stamps of their library and structure records. The flow runs at a fixed thread count, and runs at 4 and 8
threads gave the same layout (runs 50 and 51).
