Layout runs
===========

Each row is one run of the layout flow on the full design, at 8 threads. Slack
is the flow's own, at the slow corner (setup) and at the slow and fast corners
(hold), from its own extraction; sign-off's figures are in ``signoff.csv``
once a whole sign-off has been recorded. Overflow is the global-route overflow
in tracks at the end of that stage, with the first pass in brackets. Cells
count placed standard cells without taps; utilization is cells and macros over
the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS / TNS (ns)
     - Hold slow / fast (ns)
     - Overflow
     - DRC
     - Cells / util
   * - 01_base
     - first run of the routed settings on the full netlist
     - global route
     - -3.71 / -1109 after the tree
     - +0.26 / +0.07
     - 3,683 (3,326)
     - not run
     - 56,769 / 50.9%
   * - 02_density38
     - placement density 0.38
     - global route
     - +1.21 / 0
     - not read
     - 6,393 (6,794)
     - not run
     - not read
   * - 12_ch170
     - inner channel 175 um, placer aimed at 80% of its routing capacity
     - global route
     - not read
     - not read
     - 732 (1,504)
     - not run
     - not read
   * - 15_strip40
     - 40 um soft strip west of the SRAMs
     - global route
     - not read
     - not read
     - 271 (338)
     - not run
     - not read
   * - 23_lane25
     - lane fences at 25%
     - GDS, ECO tried
     - +0.55 / 0
     - +0.40 / +0.09
     - 120 (231)
     - 0
     - 57,206 / 50.5%
   * - 28_adj
     - layer derating 0.35, 0.35, 0.25, 0.10
     - GDS
     - +1.29 / 0
     - +0.42 / +0.11
     - 14 (42)
     - 0
     - 57,197 / 50.6%
   * - 30_clkinv
     - clock buffers and inverters for the tree
     - GDS
     - +0.66 / 0
     - +0.49 / +0.10
     - 26
     - 0
     - 56,962 / 50.4%
   * - 32_final
     - slow clock gates get their own clock buffer
     - GDS, DEF, ECO (no change)
     - +1.14 / 0
     - +0.52 / +0.125
     - 19 (39)
     - 0
     - 57,247 / 50.6%

The runs below were made from a clean checkout by ``make route`` or ``make
signoff``, at the commit named. The release of ``68c709e`` gave the same
layout as run 41, and release 1.0 the same layout as ``cf57a63`` (run 51).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS / TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells / util
   * - release ``2dcfe7d``
     - QUEUE_DEPTH 28, reset and power fixes of the RTL
     - GDS, whole sign-off
     - +1.118 / 0 (sign-off, ss)
     - +0.073 (sign-off, ff)
     - 19
     - 0 router markers
     - 52,429 / 51.2% (sign-off)
   * - ``9f3bfb9``
     - sixth clock gate
     - GDS, idle power
     - +1.197 / 0 (flow, ss)
     - +0.136 (flow, ff)
     - 12
     - 0 router markers
     - not read / 51.5%
   * - release ``68c709e``
     - seven gates and the always-open one, turnaround rule, outline fixed
     - GDS, whole sign-off (SIGNOFF PASS), own checks, views
     - +0.591 / 0 (sign-off, ss)
     - +0.113 (sign-off, ff)
     - 3 (18)
     - 0 router markers
     - 54,758 / 51.5% (sign-off)
   * - release ``cf57a63``
     - slew plan, QUEUE_DEPTH 24, density 0.375, lane fences at 18%
     - GDS, whole sign-off with the lock compared (SIGNOFF PASS), views
     - +1.346 / 0 (sign-off, ss)
     - +0.068 (sign-off, ff)
     - 0 (0)
     - 0 router markers
     - 38,042 / 48.3% (sign-off)
   * - release 1.0, ``512da17``
     - none to the layout; SRAM slew check prints its verdict
     - GDS, whole sign-off and release run (SIGNOFF PASS), own checks, views
     - +1.346 / 0 (sign-off, ss)
     - +0.068 (sign-off, ff)
     - 0 (0)
     - 0 router markers
     - 38,042 / 48.3% (sign-off)

The runs below used the netlist with the seventh clock gate (commit
``da79557``), runs 39 and 40 the pick's turnaround rule as well, and run 41
also the eighth gate. Each was made at 8 threads, or 4 where marked.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS / TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells / util
   * - 33_keep02
     - placement keeps only its repair at 20% overflow or less
     - placement
     - -0.34 / not read (placed)
     - not read
     - not run
     - not run
     - 51,618 placed, no change
   * - 34_keep0
     - placement keeps none of its repairs
     - GDS
     - +0.873 / 0
     - +0.111
     - 2,007 (1,773)
     - 0
     - 56,983 / 52.1%
   * - 35_gate7
     - stock placement repair again
     - GDS, own checks, whole sign-off
     - +0.448 / 0
     - +0.112
     - 27 (45)
     - 0
     - 53,735 / 51.2%
   * - 36_adj30
     - layer derating 0.30, 0.30, 0.20, 0.10 (4 threads)
     - GDS
     - +0.391 / 0
     - +0.111
     - 5 (17)
     - 0
     - 53,718 / 51.1%
   * - 37_adj25
     - derating 0.25, 0.25, 0.15, 0.10; outline given as die and core area
       (4 threads)
     - GDS
     - +0.276 / 0
     - +0.105
     - 2 (3)
     - 0
     - 53,710 / 51.1%
   * - 38_lane22
     - lane fences at 22%, repairs 15% inside the slew limit (4 threads)
     - GDS
     - +0.656 / 0
     - +0.126
     - 1 (1)
     - 0
     - 53,781 / 51.1%
   * - 39_turn
     - the pick's bus-turnaround rule
     - GDS, own checks, partial sign-off
     - +0.834 / 0
     - +0.105
     - 1 (1)
     - 0
     - 55,708 / 51.5%
   * - 40_ndr
     - clock tree slew aim 0.15 ns, non-default rule on all its upper nets
     - GDS, clock check
     - +0.556 / 0
     - +0.129
     - 1 (7)
     - 0
     - 56,387 / not read
   * - 41_gate8
     - an always-open gate for the free-running registers
     - GDS, clock check
     - +0.492 / 0
     - +0.115
     - 3 (18)
     - 0
     - 54,758 / 51.5%

Run 33 moved nothing: the large repair of placement ran at 17% overflow and was
kept. Run 34 left all buffering to the repairs after placement and the tree,
which added 4,000 more cells than the placer's own and crowded the west band.
Runs 36 to 38 took the overflow down step by step. Its last gcells lay in the
lane fences, among the elastic buffers' data wires, and taller fences cleared
all but one track. Run 37 gave the outline as die and core area, in place of a
utilization and aspect ratio, and produced the same rows, so the outline can be
fixed at RTL freeze without moving the layout.

The runs below recover the placed size (``sizing.rst``) and clear the last
overflow (``congestion.rst``). Runs 42 to 50 ran in clones with the change
named; run 51 is the committed result, and it equals run 50 cell for cell.
Hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS / TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells / util
   * - 42_slew15
     - slew plan trial: 1.5 ns on every data net, depth 28 (4 threads)
     - GDS
     - +1.152 / 0
     - +0.118
     - 66 (112)
     - 0
     - 41,981 / 49.2%
   * - 43_slew10
     - as 42 with 1.0 ns on data nets (4 threads)
     - GDS
     - +1.480 / 0
     - +0.115
     - 44 (82)
     - 0
     - 44,531 / 49.7%
   * - 44_depth24
     - as 42 at QUEUE_DEPTH 24 (4 threads)
     - GDS
     - +0.718 / 0
     - +0.133
     - 189 (227)
     - 0
     - 38,467 / 48.1%
   * - 45_d40
     - as 44, placement density 0.40 (4 threads)
     - GDS
     - +1.322 / 0
     - +0.085
     - 9 (17)
     - 0
     - 38,579 / 48.2%
   * - 46_d40_28
     - as 42, placement density 0.40 (4 threads)
     - GDS
     - +1.062 / 0
     - +0.123
     - 13 (36)
     - 0
     - 42,126 / 49.2%
   * - 47_d35
     - as 44, density 0.35, SRAM inputs held to 0.5 ns (4 threads)
     - GDS
     - +0.616 / 0
     - +0.132
     - 4 (11)
     - 0
     - 37,631 / 48.1%
   * - 48_route
     - as 47 at density 0.40 with routability-driven placement (4 threads)
     - GDS
     - +1.377 / 0
     - +0.125
     - 13 (18)
     - 0
     - 38,085 / 48.1%
   * - 49_lane18
     - as 47 at density 0.40, lane fences at 18%
     - GDS
     - +1.032 / 0
     - +0.129
     - 2 (2)
     - 0
     - 37,576 / 48.1%
   * - 50_d375
     - as 49 at density 0.375 (4 threads)
     - GDS
     - +1.277 / 0
     - +0.126
     - 0 (0)
     - 0
     - 38,042 / 48.3%
   * - 51_recovered
     - commit 8f8ded1 as committed, at 8 threads
     - GDS, views, own checks
     - +1.277 / 0
     - +0.126
     - 0 (0)
     - 0
     - 38,042 / 48.3%
   * - 52_release_1_1
     - release 1.1, the change on the routed layout of release 1.0
       (``eco_release_1_1.rst``), commit 8371c49
     - GDS, views, own checks
     - +0.918 / 0
     - +0.491 / +0.141
     - incremental, 138 and 47 before its own passes
     - 0
     - 39,112 / 48.5%
   * - 53_release_1_2
     - release 1.2, the metal-only change on the routed layout of release 1.1
       (``eco_release_1_2.rst``), commit 588f062
     - GDS, views, own checks
     - +1.627 / 0
     - +0.044 / -0.062 (the flow's two-corner reading; sign-off +0.084)
     - incremental on 21 nets, none reported; one antenna jumper
     - 0
     - 39,112 / 48.5%
   * - 54_g400_both
     - DDR2-400 trial: the RTL of 1.2 synthesized at 10 ns on the floorplan
       of 1.2, repair after the tree over both corners at once
       (``speed_grade_400.rst``)
     - global route
     - -0.381 / -12.7
     - fast +0.15 after the tree
     - 5 (10,707)
     - not run
     - 39,671 / 48.5%
   * - 55_g400_by_corner
     - as 54, the repair after the tree reading each corner's port
       references on its own
     - global route
     - -0.468
     - fast +0.15 after the tree
     - 2 (10,909)
     - not run
     - 39,364 / 48.5%
   * - 56_r20_frozen
     - release 2.0 at commit ``a628ea3`` (the RTL freeze), with the grade's
       flow fixes and the spare groups (``release_2_0.rst``)
     - global route
     - +0.24
     - fast +0.10 (worst path record)
     - 2 (first pass not kept)
     - not run
     - 37,839
   * - 57_r20
     - release 2.0 without the read-data port's wait, routed to GDS; the
       layout of the release (``release_2_0.rst``)
     - GDS
     - +0.40 at global route, +0.42 after routing / 0
     - fast +0.065 at global route (worst path record)
     - 2 (10,218); router 0 violations
     - see ``signoff.rst``
     - 37,465 at global route, 37,550 routed

Placement-only trials (runs 03 to 11, 13, 14, 16 to 21 and 25 to 27, and
seeds of 22, 24 and 29) are not listed; their logs showed no change worth a
record. Runs 01 to 32 used the netlist of QUEUE_DEPTH 32 before the reset and
power fixes of the RTL.

Records
-------

* ``sizing.rst``: trial synthesis and the queue depth.
* ``congestion.rst``: the global-route overflow, runs 01 to 28 and 35 to 39.
* ``clock_tree.rst``: the clock-tree trial, runs 30 and 32, and the insertion
  delay of runs 35 to 41.
* ``idle_power.rst``: the idle-power estimate and the flops on the core root.
* ``bench_findings.rst``: RTL faults that the bench and the reviews found.
* ``signoff.rst``: the check lines of the sign-off runs.
* ``eco_release_1_1.rst``: the change of release 1.1 on the layout of 1.0,
  its trials and what failed on the way.
* ``eco_release_1_2.rst``: the metal-only change of release 1.2 on the
  layout of 1.1, the spares used, the slack before and after, and what
  failed on the way.
* ``speed_grade_400.rst``: release 1.2 at 10 ns, as routed and as a trial
  layout, and the flow's hold reading against sign-off's.
* ``release_2_0.rst``: release 2.0 from its patch to its routed layout, with
  the review cases on broken copies, the flow's fixes and the RTL freeze.
