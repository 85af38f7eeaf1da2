DDR2-400 grade: release 1.2 at 10 ns
=====================================

These runs measure where the RTL of release 1.2 stands with ``core_clk`` and
the lane clocks at 10 ns, before any change for the grade. The classes are
those of ``worst_paths.rst``, read by ``scripts/worst_paths.tcl`` at the slow
corner for setup and the fast corner for hold, in both modes, with the grade's
constraints (``constraints/dmc400_func.sdc``, lanes at 9.8 ns, and
``constraints/dmc_shift.sdc``). The implementation plan (Speed grade 400)
gives the budgets and the fixes.

Release 1.2 as routed
---------------------

``make g400-record-paths`` times the routed layout of 1.2 (the build of commit
588f062) with sign-off's parasitics of that layout against the grade's
functional constraints. It is the layout repaired for 12.5 ns, so it shows
what the period alone does.

.. code-block:: text

   Register to register on core_clk   max  -1.152  u_scheduler.rd_first_go_q -> u_scheduler.cmd_q[56]
   Queue to scheduler through the pick max -1.140  u_req_queue.oldest_miss_q[1] -> u_scheduler.cmd_q[57]
   Host inputs                        max  -1.545  host_rd_ready -> u_read_path.u_return.host_rd_data[55]
   Lane inputs                        max  -1.325  lane0_valid -> u_lane0.ebuf_data[169]
   Counter events                     max  -0.097  host_rd_ready -> u_apb_regs.u_core_end.count_event_q[2]
   Held data, APB to core             max   0.003  u_apb_regs.u_apb_end.held_sel[2] -> u_err_capture.addr_q[8]
   port bus host_wr_valid             input -1.126 host_wr_valid -> u_write_path.u_arrival.count_q[5]
   port bus host_req_valid            input -0.196 host_req_valid -> u_req_queue.ready_q
   port bus lane1_valid               input -0.867 ; lane2_valid -0.429

The pick's path launches at 2.962 ns on the tree of the always-open gate
(``u_cg_free``) and is captured at 2.485 ns on the scheduler's gated tree
(``u_cg_sched``), 0.48 ns of skew, with 38 cells between. ``lane0_valid``
passes three ``dlygate4sd3_1`` of hold repair, 1.09, 1.20 and 1.22 ns at the
slow corner. Every hold class passes at the fast corner (at least +0.084 ns).

The trial
---------

``make g400-synth`` synthesized the RTL of 1.2 with the grade's functional
constraints: 31,270 cells, 7,376 of them registers, the clock of 9.8 ns met
by synthesis's own estimate with 0.008 ns to spare. ``make g400-grt`` placed it
on the floorplan of 1.2, with the inner channel held at 175.2 um (the write
registers asked for 175.2 um too), and ran the clock tree, the repair after
it and global routing. Run A repaired both corners at once, as the flow of
releases 1.0 to 1.2 does; run B read each corner's port references on its
own in the repair after the tree (``flow/post_cts_corners.tcl``). Both took
under 4 minutes from the netlist at 8 threads. The wires were estimated from
placement on the database after global routing.

.. list-table::
   :header-rows: 1

   * - Class, functional mode, slow corner
     - Run A
     - Run B
   * - Register to register on ``core_clk``
     - -0.121
     - +0.039
   * - Queue to scheduler through the pick
     - +0.055
     - +0.202
   * - Host inputs (``host_rd_ready``)
     - -0.537
     - -0.582
   * - ``host_wr_valid``
     - +0.018
     - +0.099
   * - ``host_req_valid``
     - +0.162
     - +0.226
   * - Counter events
     - +0.417
     - +0.450
   * - Lane inputs
     - +0.302
     - +0.373
   * - Held data, APB to core
     - +1.360
     - +1.329
   * - Worst hold, functional / shift (fast corner)
     - +0.101 / +0.070
     - +0.101 / +0.072
   * - Flow's own worst setup after global route
     - -0.381
     - -0.468
   * - Placed cells (hold buffers)
     - 39,671 (443)
     - 39,364 (453)
   * - Global-route overflow, end (first pass)
     - 5 tracks (10,707)
     - 2 tracks (10,909)

In shift mode at the slow corner, run B keeps at least +25.4 ns (the scan
inputs, bounded at 10 ns from ``scan_clk``), and at the fast corner at least
+0.072 ns. Only ``host_rd_ready`` misses in run B. Its path after the 6.5 ns outside
runs through nine cells into the error capture's address registers
(``u_err_capture.addr_q``), and the first four, which spread the ready to its
loads, take 1.0 ns. Detailed routing was not run, since the trial is not
near closure at that port.

Flow against sign-off at the fast corner
----------------------------------------

The metal-only change of 1.2 printed -0.062 ns of hold at the fast corner,
where sign-off reads +0.084 ns. Both were read again on the routed layouts of
1.1 and 1.2:

.. list-table::
   :header-rows: 1

   * - Path
     - Flow's session
     - Sign-off, functional, fast
   * - Start, end
     - ``scan_in[5]`` to ``u_lane0.ebuf_data[221]/SCD``, ``scan_clk``
     - ``host_wr_data[0]`` to ``u_write_path.in_data_q[0]/D``, ``core_clk``
   * - Launch / capture latency
     - 0.842 / 0.959
     - 0.936 / 1.077
   * - Data delay
     - 0.048
     - 0.237
   * - Slack
     - -0.062
     - +0.084

Changing one thing at a time on the layout of 1.2 gave the cause. The
change's session timed the layout with no wires at all: its extraction was
not brought to the timer (the tool notes that without the timing option the
extraction reaches timing only through a SPEF), and a session with no
parasitics gives the same -0.062 ns on the same path. With sign-off's SPEF in
that session, over both corners and with the flow's two-mode SDC, it reads
+0.084 ns, as sign-off does. Loading one corner or two, and the flow's SDC
against the mode SDCs, changed nothing at the worst path. On sign-off's
shift-mode timing the flow's path has +0.263 ns, the wire on ``scan_in[5]``
alone adding 0.37 ns. The metal-only changes of 1.1 and 1.2 decided nothing
on that slack, so their layouts stand, and their scripts are kept as they
were signed off.

The repair after the tree does time with wires. On the tree stage of 1.0 its
worst slacks equal those of one corner at a time (fast hold 0.150 ns, slow
setup 0.995 against 0.998). Its port ends do not: the port delays count from
the register nearest the mean clock arrival, and with both corners loaded one
register serves both, where sign-off picks one for each corner. 160 port ends
were up to 88 ps off at fast hold, and 56 up to 225 ps off at slow setup.
``flow/post_cts_corners.tcl`` reads the constraints with the timer's corner
list cut to the slow corner for the setup repair and to the fast one for the
hold repair, and over both again for the later stages. Every one of 23,829
setup ends and 23,819 hold ends then agreed with a one-corner session within
5 ps, where the old hook left 56 and 160 ends beyond 25 ps. That comparison
was made with scratch scripts outside the repository. The grade's flow sets
``DMC_REPAIR_BY_CORNER`` to use the new hook; the flow of releases 1.0 to 1.2
is unchanged.

What is open
------------

* The repair of the global-route stage still reads both corners' references
  together; run B added 127 hold buffers there.
* No detailed routing, extraction or sign-off of the trial. Its slacks are
  estimates from placement.
* The cutting of the timer's corner list is a workaround on the timer's own
  procedure, and is checked only by the comparison above.
