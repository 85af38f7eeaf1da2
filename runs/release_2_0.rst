Release 2.0: the DDR2-400 grade
===============================

Release 2.0 is the RTL of the implementation plan (Speed grade 400, Release
2.0 as built) in a new layout in the slot of release 1.2. These runs took it
from the patch to global routing, where the RTL was frozen, and then to the
routed layout that sign-off reads. The classes are those of
``worst_paths.rst``, read with the grade's constraints.

Function of the patch
---------------------

``make g400-bench-runs`` and ``make g400-bench-cases`` ran the grade's bench
on the copy with the four patches, at 10 and at 12.5 ns.

.. list-table::
   :header-rows: 1

   * - Runs
     - 10 ns
     - 12.5 ns
   * - the twelve runs of the design description, but for the two below
     - pass
     - pass
   * - ``test=reset_transfer +seed=10``
     - pass
     - fail
   * - review cases 13 to 23, but for ``test=stream``
     - pass
     - pass
   * - ``test=stream +seed=15``
     - fail
     - fail

The sign-off bench runs at 10 ns. At 12.5 ns ``test=reset_transfer`` stops at
"rst_apb_n 75 ns into CTRL.CLEAR: the clear is not made, although an earlier
pulse found it made". Release 1.2's own RTL fails the same check at 12.5 ns
with seeds 3, 4 and 7, and 2.0 with seeds 5, 6, 9 and 10 of 1 to 12, always
at the 75 ns pulse. The moved cycles of the pick bring the pulse onto that
phase; the cause lies in the register handshake of 1.0 and is listed in
``bench_findings.rst``.

``test=stream`` fails as on 1.2: with the lanes at 0.98 of the core period,
``host_rd_valid`` is low for one cycle between words 1 and 2 of the 64-read
stream. A trace at 0.98 showed the PHY model's lane words 1 and 2 of the
first read 19.6 ns apart; the word missed a lane edge by about 0.1 ns, and
the elastic buffer, the return buffer and the port all follow that hole.
The first bursts of the stream are 8 cycles apart, reads and writes, at both
lane shares.

A one-cycle wait in the skid buffer for a word that reaches an empty port
passed ``test=stream`` at both periods, at one more cycle of read return
(``test=latency`` 9.10 to 10.10, ``test=lane_stop`` 9.40 to 10.30 cycles at
10 ns). With it, ``test=fault +seed=8`` failed at both periods in its clear
sweep ("sweep offset 10: no capture", then "WORD 6 after 8 at the offset
before, a word's edge was skipped"), and so did a wait for the first word of
a read alone. The bench's DRAM commands at that offset:

.. code-block:: text

   with the wait                              without it
   127950 ACT ba4 row 0026 (row fault used)  127930 ACT ba4 row 0026 (row fault used)
   127990 PRE all                            127950..128010 RD x4, uncorrectable data
   128010 REF                                128030 PRE all
   128170 ACT ba4 row 002e                   128050 REF
   128190..128250 RD x4, clean data

The wait moves the held read's ACT two cycles later against the refresh
grid, and the refresh then falls between the ACT that carried the planted
fault and the first burst. The specification allows that refresh, but the
sweep expects the faulted ACT to serve the read. The capture, the clear's
edge (19 in both) and the other offsets behaved alike with and without the
wait. Since the run is one of sign-off's, the wait was taken out, and
``test=stream`` stays a listed miss (``signoff/pending``).

``make g400-unit`` runs the unit benches of the changed units on 2.0 and on
broken copies:

.. code-block:: text

   g400-unit read_port: UNIT PASS on release 2.0
   g400-unit read_port: fails on read_port_credit_five, as it must: ERROR [stream] a word at every edge expected ...
   g400-unit write_port: UNIT PASS on release 2.0
   g400-unit write_port: fails on write_port_ready_count, as it must: ERROR at cycle 41: host_wr_ready 1, expected 0 with 0 words owed
   g400-unit refresh: UNIT PASS on release 2.0
   g400-unit refresh: fails on refresh_due_on_time, as it must: ERROR whole run: due rose in cycle 110, the early flag was 0 and 1 ...
   g400-unit refresh: fails on refresh_no_reload, as it must: ERROR t_refi 100 to 70 ... next due point 79 cycles after ...
   g400-unit pick: UNIT PASS on release 2.0
   g400-unit pick: fails on pick_grant_on_burst_slot, as it must: ERROR a grant in the slot of a burst
   g400-unit pick: fails on refresh_due_on_time, as it must: ERROR grant of kind 2 dropped in stage two

Review cases on broken copies
-----------------------------

``make g400-case-faults`` plants one hand-made fault of the changed logic in a
scratch copy for each case (``tests/cases/g400_fault_*.sed``), builds the
bench on it and runs the case at 10 ns. Every case failed on its fault:

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - First error on the broken copy
   * - ``torn_read``
     - the capture reads the register now at the port
     - ERR_INFO 0x80000775, expected 0x80000074
   * - ``saturation_clear``
     - counter events from the take at the port, one edge early
     - CNT_UNCORR reads 0, expected 1
   * - ``stream``
     - the read-data port's credit stays at five
     - read return of 13.00 cycles (the case also fails on 2.0 itself, by
       one pause; this error is of another kind)
   * - ``stream``
     - first bursts held one more cycle after a request's last burst
     - first bursts 9 apart instead of 8
   * - ``lane_stop``
     - an output register keeps its word after it leaves
     - fields not 0 while ``host_rd_valid`` is 0
   * - ``write_port``
     - ready from the owed count alone
     - a word taken after every owed word
   * - ``capture_edges``
     - the counters' gate asked for from the word at the port
     - CNT_CORR 0, expected 1
   * - ``act_spacing``
     - the ACT go bit without the form of the grant in flight
     - t_faw 4 cycles against 5
   * - ``bank_conflict``
     - stage one reads the column bound of the current cycle
     - ACT to RD 3 against t_rcd 2
   * - ``refresh_grant``
     - no early due flag and no drop in stage two
     - RD after the due point, before the REF
   * - ``pick_sweep``
     - stage one chooses for a slot of the request in progress
     - WR with no such request waiting
   * - ``reset_points``
     - the burst-slot registers kept over ``rst_core_n``
     - RD inside the start-up count

Three faults pass the bench and are caught only by a unit bench: the take
register without reset (the reset synchronizer's two edges clear it while
``host_rd_valid`` is 0), the due flag raised on time rather than two cycles
early (stage two's drop then hides it), and the stage-one valid bit without
reset (the owed PRE all blocks any stale grant after a reset). A mutant of
these places will survive the bench for the same reasons.

The flow's fixes
----------------

Three changes of the flow come from the trial of 1.2 at 10 ns
(``speed_grade_400.rst``). All are behind the grade's variables in
``mk/g400.mk``, so the flows of 1.0 to 1.2 do not change.

* The always-open gate already sat beside the other seven gates, in the
  clock-root fence by the pin, in 1.2's layout and in the trial. The gap at
  the pick's registers comes from the always-open tree spanning the die. The
  flow's timer prices those long clock wires low: it read the gap as -0.05 ns
  in the trial, where the DEF read 0.12 ns. ``flow/pick_trees.tcl`` puts one
  ``clkbuf_2`` ahead of the scheduler's gate. On the trial of 1.2 the worst
  pick path then launched 0.28 ns after its capture, against 0.40 ns without.
  The 0.1 ns of the plan was not reached in that reading. With the pick in two
  stages, the class keeps 0.62 ns at global routing.
* The global-route stage's repair reads each corner's port references on its
  own (``flow/global_route.tcl``), setup at the slow corner, hold at the fast
  one and setup again.
* ``flow/lane_inputs.tcl`` pads each lane input for hold on its own net,
  between the pin and its port buffer, with ``buf_1`` steps and a
  ``clkdlybuf4s50_1`` only where setup keeps 0.5 ns. The repair had put each
  data bit's delay after the select in front of every elastic-buffer flop,
  which the valid's path also passes. On 2.0, ``lane0_valid`` takes six
  ``buf_1`` and keeps 0.170 ns of hold at the fast corner and 2.035 ns of
  setup at the slow one, by the flow's reading.

``make g400-corner-check`` compares every port end of the flow's session after
the tree, with the constraints read at one corner at a time through
``flow/corner_constraints.tcl``, against one-corner sessions. On the tree of
2.0:

.. code-block:: text

   setup at slow: 10403 port ends, largest offset +0.0 ps at u_apb_regs.u_apb_end.apb_prdata[0]$_DFF_PP0_/D, 0 over 5 ps
   hold at fast: 8867 port ends, largest offset +0.0 ps at u_apb_regs.u_apb_end.apb_prdata[0]$_DFF_PP0_/D, 0 over 5 ps
   CORNER CHECK PASS

``make g400-corner-check-bad`` reads the constraints over both corners at once,
as the hook of 1.0 to 1.2 does, and the check fails:

.. code-block:: text

   FAIL setup output end scan_out[2] (scan_clk>scan_clk): flow 26.6917 ns, slow only 26.7208 ns, -29.1 ps
   CORNER CHECK FAIL (1)

On the tree of the trial of 1.2 the same hook left 816 setup ends over 5 ps
(up to 145.8 ps at ``phy_wr_data[0]``). The check also fails on a missing
table, a slack that is not a number and a session with no hold ends.

Global routing and the RTL freeze
---------------------------------

``make g400-grt`` synthesized 2.0 (30,872 cells, 7,518 registers) and placed
it with the spare groups of 1.1 (384 cells in 24 groups), through the tree,
the repairs and global routing, in about four minutes at 8 threads. Wires
were estimated from placement on the database after global routing.

.. list-table:: Worst slack by class (ns)
   :header-rows: 1

   * - Class
     - 1.2 at 10 ns, trial run B
     - 2.0
   * - Register to register on ``core_clk``, slow
     - +0.039
     - +0.689
   * - Queue to scheduler through the pick, slow
     - +0.202
     - +1.071
   * - Host inputs, slow
     - -0.582 (``host_rd_ready``)
     - +0.428 (``host_req_valid``)
   * - ``host_rd_ready``, slow
     - -0.582
     - +0.771
   * - ``host_wr_valid``, slow
     - +0.099
     - +1.393
   * - Counter events, slow
     - +0.450
     - +4.901
   * - Lane inputs, slow
     - +0.373
     - +1.683
   * - Held data, APB to core, slow
     - +1.33
     - +1.070
   * - Host outputs, slow
     - +0.9
     - +0.795
   * - Worst hold, functional mode, fast
     - +0.101
     - +0.094 (host inputs)
   * - Worst hold, shift mode, fast
     - +0.072
     - +0.065 (scan chain)
   * - Flow's own worst setup after global routing
     - -0.468
     - +0.396
   * - Overflow at the end of global routing
     - 2 tracks
     - 2 tracks
   * - Placed cells without taps and SRAMs
     - 39,364
     - 37,465

The column of 2.0 is the run on the RTL without the read-data port's wait,
which the layout reads. The run on the RTL of commit ``a628ea3``, with the
wait, met every class as well (the least: host inputs +0.121 ns at the slow
corner, hold +0.100 ns at the fast one, the flow's own worst setup +0.24 ns),
and the RTL of 2.0 was frozen on it (implementation plan, RTL freeze of
release 2.0). The host inputs keep the least setup, at ``host_req_valid``,
whose input register stays as the plan proposed.

Routing and sign-off
--------------------

``make g400-route`` routed the layout at 8 threads: the flow's own worst setup
+0.42 ns after routing, no router violation, 37,550 placed cells (48.0% of
the core with the SRAMs). ``make g400-handoff`` wrote the views. The LEF's
pins and obstructions equal release 1.2's; only the pins' antenna figures
differ. ``signoff run signoff/dmc400.toml`` on that build (commit
``0c240ab``) gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 5 s
   PASS  rebuilt      6 of 6 items passed, 12 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  design       14 of 14 items passed, 18 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  frozen       6 of 6 items passed, 361 s
   PASS  placement    4 of 4 items passed, 662 s
   PASS  equiv        6 of 6 items passed, 1802 s
   PASS  crossings    12 of 12 items passed, 1844 s
   PASS  antenna      1 of 1 items passed, 1908 s
   PASS  lvs          10 of 10 items passed, 2380 s
   PASS  bench        20 of 20 items passed, 2521 s
   PASS  electrical   19 of 19 items passed, 2616 s
   PASS  parasitics   3 of 3 items passed, 2616 s
   PASS  corners      12 of 12 items passed, 2617 s
   PASS  slack        45 of 45 items passed, 2618 s
   PASS  power        8 of 8 items passed, 2655 s
   PASS  rtl          7 of 7 items passed, 2687 s
   PASS  routing      6 of 6 items passed, 2722 s
   PASS  grid         7 of 7 items passed, 2742 s
   PASS  macros       7 of 7 items passed, 2764 s
   PASS  gatesim      24 of 24 items passed, 2765 s
   PASS  coverage     3 of 3 items passed, 2768 s
   PASS  clocks       22 of 22 items passed, 2845 s
   PASS  constrained  19 of 19 items passed, 2846 s
   PASS  exceptions   3 of 3 items passed, 2846 s
   PASS  sdc          25 of 25 items passed, 2846 s
   PASS  ir           2 of 2 items passed, 2849 s
   PASS  mutants      2 of 2 items passed, 2935 s
   PASS  drc          3 of 3 items passed, 3202 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       8 faults are planted only at a release; no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL dmc400 (not signed off): 31 passed; failed: record; not applicable: levels, faults

The record check failed because ``runs/signoff.csv`` had no row for the
configuration; the run with ``--record`` on the same build wrote it
(``signoff.rst``). Sign-off's worst paths: setup +0.410 ns at the slow corner
in functional mode, hold +0.086 ns at the fast corner from ``host_wr_data[5]``
into the write-data port's input register, shift mode +18.141 ns and
+0.115 ns. The two surviving mutants are clock-gate enables stuck at 1
(``u_scheduler`` wake, from ``bank_busy``, and ``u_req_queue``'s flags gate),
which keep a gate open and change power, not the ports.

``make g400-checks`` ran every own check on the layout: Gray pointers 1.501 ns
and 0.301 ns of skew, the clock trees in both modes at the three corners
(``core_clk`` 2.873 ns of insertion and 0.299 ns of skew at the slow corner),
SRAM input slews 0.321 ns (ss) and 0.159 ns (ff), the scan shift through the
nine chains, the four-state reset, idle power 11.50% of full load and the
floorplan check. The power check first failed on its own window tolerance:
at 10 ns the simulator's last event before a window's end lay 1.7 ns ahead of
it, over the 1 ns that held at 12.5 ns. The grade's checks now allow 2.5 ns,
a quarter of the period, and the defaults of 1.0 to 1.2 stay at 1 ns.

With the lanes held at 1.02 of the period, ``test=workload`` fails in the
bench's PHY model ("read 240 delivered 241.00 ns after RD") on the RTL of
1.2 as on 2.0: a sustained read stream outruns lanes slower than the core.
The design description runs it with the lanes at their default.
