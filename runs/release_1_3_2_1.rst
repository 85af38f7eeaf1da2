Releases 1.3 and 2.1: four mends in new layouts
===============================================

Releases 1.3 and 2.1 mend four faults of 1.2 and 2.0 that were found against
the interface specification, measure idle power at the slow corner and time
the lane clocks of the 80 MHz grade at the short end of their window. Each
fault has a bench that fails on the release that it mends and passes on the
mended one (``make fix-tests`` and ``make fix-crossings``). Both releases are
new layouts in the slot of 1.2, made by the flow that made 2.0: 1.3 adds 82
flops to 1.2, which no spare group can hold, and 2.1 the same 82 to 2.0.

The faults and their mends
--------------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Bench, and what it shows on the old release
   * - A younger request precharges the bank whose open row the oldest
       request hits, while that request is a write waiting for its data
       (both releases)
     - the flag that holds back younger PREs took in only entries whose data
       was present
     - the flag also takes in the oldest entry (``dmc_req_queue.sv``)
     - ``oldest_write_row_tb``: "BENCH ERROR PRE to bank 3 at cycle 673,
       after the held write was accepted at cycle 666 and before its first
       WR" (1.2; 2.0 at cycle 700)
   * - The read-data fields keep the last word for up to a core cycle after
       ``rst_core_n`` falls (2.0)
     - the reset selects output register 0, which had no reset
     - register 0 is reset; register 1 is shown only after a take from
       register 0, whose loading edge has zeroed it (``dmc_read_return.sv``)
     - ``read_port_reset_unit_tb``: "ERROR [power-up] fields not 0 with
       host_rd_valid low"
   * - Two words dropped on consecutive lane edges can go unseen: no
       ``LANE_OVF``, no count (both)
     - two flips of the overflow toggle one lane period apart can fall
       between two core edges and cancel
     - a two-bit Gray count of drops for each lane, synchronized bit by bit;
       the core counts the steps between samples (``dmc_lane.sv``,
       ``dmc_read_align.sv``)
     - ``lane_overflow_unit_tb``, lane at 0.98 of the core period, 160
       phases: phases 26 to 28 missed, "IRQ_STATUS.LANE_OVF 0, CNT_LANE_OVF
       0"
   * - ``rst_apb_n`` falling just before the core edge of a register write can
       corrupt what the core takes (both)
     - ``rst_apb_n`` cleared the core end of the handshake asynchronously and
       reset the load's data while a load was in flight
     - only ``rst_core_n`` clears either end of the handshake; the APB end
       takes the access and a copy of the timing registers into its hold
       while its request is low, and neither is cleared by ``rst_apb_n``
       (``dmc_apb_regs.sv``, ``dmc_regs_apb.sv``, ``dmc_regs_core.sv``)
     - sign-off's crossing check with the entries of 1.3 and 2.1: "fail
       unlisted/func: 80 crossings with no [[crossing]] entry: rst_apb_n
       (asynchronous) to u_apb_regs.u_handshake_rst_apb ..."; the register
       bench without delays passes on the old RTL and fails on two broken
       copies of the mend

The flop count grows by 70 for the hold of the timing registers and by 12
for the Gray counts and their synchronizers: 7,376 to 7,458 registers from
1.2 to 1.3, and 7,518 to 7,600 from 2.0 to 2.1.

The benches on the mended copies: the sign-off runs of 1.3 and 2.1 passed
the twelve runs of the design description (and on 2.1 the review cases of
its configuration). ``make g400-bench-runs`` and ``make g400-bench-cases`` on
2.1 passed every run at 10 and at 12.5 ns except ``test=stream +seed=15``,
which fails at both periods as on 2.0. ``test=reset_transfer +seed=10``, which
failed on 2.0 at 12.5 ns, now passes there. The run was not traced to show
why, beyond the change of the handshake: in the same case on 1.3 at 12.5 ns,
a build of the locked bench outside make found a clear cut off by
``rst_apb_n`` made in 23 of its steps and dropped in 6, against 14 and 14 on
1.2.

What was measured for the specification
---------------------------------------

A bench of its own, not committed, measured the figures that the
specification now gives, on 1.2 and 2.0 and again on the mended copies, at
each release's period with ``apb_clk`` at 20 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 and 1.3 at 12.5 ns
     - 2.0 and 2.1 at 10 ns
   * - ``host_req_ready``, last RD or WR on the pins to 1 (queue full)
     - 0 cycles (790 reads, 744 writes)
     - 0 cycles, one write at 1 where a write hold fell in the same cycle
   * - ``host_req_ready``, write buffer room to 1, before the last data
     - 2 cycles (a queue of 40 built for the purpose)
     - 2 cycles
   * - ``apb_pready`` low, core register, 400 phases of ``apb_clk``
     - 5 to 6, with ``apb_psel`` held 6 to 7, after ``rst_apb_n`` 7 to 8
     - the same
   * - Event to ``IRQ_STATUS``
     - 1 to 2 core edges, ``LANE_OVF`` 3.01 to 3.99 cycles
     - 2 core edges
   * - ``IRQ_STATUS`` to ``apb_irq``
     - 42.05 to 59.55 ns, 2.98 cycles of ``apb_clk`` at most
     - the same
   * - End of ``rst_apb_n`` to ``apb_irq``
     - 80.0 to 99.5 ns, 4.97 cycles of ``apb_clk``
     - the same

Not measured: ``LANE_OVF`` after the mend in that bench (the path from the
synchronized count to the flag keeps its registers), and the rules of the
oldest request, readiness and the refresh, whose figures come from the
traces that found them.

Read return
-----------

``make read-return`` runs the bench's ``test=latency +seed=2``, from the last
word at the lane ports to the last corrected word on the host port with the
host ready, with the lane clocks held at 0.98, 1.00 and 1.02 of the core
period, and once with the test's own lane periods (0.992 to 0.999 of the
period), as sign-off runs it. Release 1.3 runs the grade's bench on a copy of
its sources, since 1.2's bench has no setting for the lane period; at 12.5 ns
the grade's bench gives the same port digests as 1.2's (``make
g400-bench-compare``). In a clean clone of ``6e2cec8`` (31 minutes, both
benches built; every run BENCH PASS, 711 reads each):

.. code-block:: text

   read-return: r13 at 12.5 ns, lanes 0.98 BENCH PASS  9.26 cycles over 711 reads
   read-return: r13 at 12.5 ns, lanes 1.00 BENCH PASS  8.54 cycles over 711 reads
   read-return: r13 at 12.5 ns, lanes 1.02 BENCH PASS  9.06 cycles over 711 reads
   read-return: r13 at 12.5 ns, lanes own  BENCH PASS  9.22 cycles over 711 reads
   read-return: g400 at 10.0 ns, lanes 0.98 BENCH PASS  9.20 cycles over 711 reads
   read-return: g400 at 10.0 ns, lanes 1.00 BENCH PASS  8.50 cycles over 711 reads
   read-return: g400 at 10.0 ns, lanes 1.02 BENCH PASS  9.00 cycles over 711 reads
   read-return: g400 at 10.0 ns, lanes own  BENCH PASS  9.10 cycles over 711 reads

The release runs' bench logs give the same 9.22 and 9.10 cycles for the
test's own lane periods. The same runs on the grade's bench built from the
sources of 2.0 (``build/g400/release_2_0/src``; no make target builds it)
gave 9.20, 8.50, 9.00 and 9.10 cycles: the mends leave the read return as it
was, and with the lanes at exactly the core period it is 8.50 cycles, not
the 9.10 of the test's own lane periods.

Idle power at the slow corner
-----------------------------

``make check-power`` takes the corner from ``CHECKS_POWER_CORNER``. On the
layouts of 1.2 and 2.0, rebuilt from their commits, the idle share was:

.. list-table::
   :header-rows: 1

   * - Layout
     - tt, 25 C, 1.80 V
     - ss, 100 C, 1.60 V
   * - 1.2 at 12.5 ns
     - 12.68% (4.286 of 33.816 mW)
     - 13.57% (3.717 of 27.380 mW)
   * - 2.0 at 10 ns
     - 11.50% (4.768 of 41.455 mW)
     - 12.21% (4.081 of 33.413 mW)

Leakage grows at the slow corner, but switching power falls with the lower
supply, so the share rises by less than one point. The own checks of 1.3 and
2.1 run at the slow corner.
