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

The two runs below were made from a clean checkout by ``make route``, at the
commit named.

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

Placement-only trials (runs 03 to 11, 13, 14, 16 to 21 and 25 to 27, and
seeds of 22, 24 and 29) are not listed; their logs showed no change worth a
record. Runs 01 to 32 used the netlist of QUEUE_DEPTH 32 before the reset and
power fixes of the RTL.

Records
-------

* ``sizing.rst``: trial synthesis and the queue depth.
* ``congestion.rst``: the global-route overflow, runs 01 to 28.
* ``clock_tree.rst``: the clock-tree trial and runs 30 and 32.
* ``idle_power.rst``: the idle-power estimate and the flops on the core root.
* ``bench_findings.rst``: RTL faults that the bench and the reviews found.
* ``signoff.rst``: the check lines of the sign-off runs.
