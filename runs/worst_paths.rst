Worst paths by class
====================

The figures below come from the layout of release 1.0 (commit ``512da17``),
the routed layout that the whole sign-off passed. It is the same layout as
that of commit ``cf57a63``, since the later commits changed only documents,
records and the hand-off target. The paths are read with sign-off's own
parasitics of each corner, with setup at ss_100C_1v60 and hold at
ff_n40C_1v95, in both modes.

Running the excerpts
--------------------

``scripts/worst_paths.tcl`` loads one corner and one mode in a session of its
own, because generated latencies mix corners when several are loaded. It reads
the tech, cell and SRAM LEFs with the routed DEF, the corner's cell Liberty and
the SRAM Liberty, the corner's sign-off SPEF and then the mode's constraints
with propagated clocks. Each class is found by query (ports by name pattern,
SRAM pins by ``*u_macro*``, registers from ``all_registers`` by clock and name)
and reported with ``report_checks -format full_clock_expanded -fields {slew cap
fanout} -digits 3 -group_path_count 1``. A class that matches nothing, or finds
no timed path, fails the run.

The Makefile includes ``mk/worst_paths.mk``, so ``make worst-paths`` runs the
four sessions and ``make worst-paths-bad`` the bad input. The reports here were
made in the release clone of commit ``512da17``, after ``make signoff``:

.. code-block:: text

   make worst-paths worst-paths-bad

Each session ran at 4 threads, the default of ``WORST_THREADS``, one after the
other, and the reports are in ``build/worst_paths/<mode>_<corner>.log``. The
same target on the layout of commit ``cf57a63`` gave the same four reports,
line for line.

The bad input reads the functional classes against the shift constraints,
which have no core, lane or APB clock. It failed as it must, with 11 classes
that match nothing:

.. code-block:: text

   FAIL class "Register to register on core_clk": -from matches nothing
   FAIL class "Gray pointers, lane to core": -from matches nothing
   WORST PATHS FAIL (11) in mode func at ss_100C_1v60

Functional mode, setup
----------------------

Slack, arrival and required time are in ns. Crossings count from the
launching clock pin, as their ``-ignore_clock_latency`` bounds do.

.. list-table:: func, ss_100C_1v60, max
   :header-rows: 1

   * - Class
     - Startpoint, endpoint
     - Arrival
     - Required
     - Slack
     - Limited by
   * - Register to register
     - ``u_scheduler.rd_first_go_q``, ``u_scheduler.cmd_q[56]``
     - 12.942
     - 14.288
     - 1.346
     - 38 cells into the command register, and 0.483 ns of skew between two gated trees
   * - Queue to scheduler through the pick
     - ``u_req_queue.oldest_miss_q[1]``, ``u_scheduler.cmd_q[57]``
     - 12.602
     - 13.981
     - 1.378
     - logic depth of the pick (``o21a_1`` of 0.741, ``o31a_1`` of 0.715), 0.384 ns of skew
   * - SRAM read
     - ``u_read_path.u_rb2.u_macro`` (clk1), ``u_read_path.rd_capture_q[94]``
     - 9.867
     - 14.282
     - 4.414
     - launch on the falling edge, clock-to-out 0.394
   * - SRAM write port
     - ``u_read_path.u_issue.rb_wr_addr[3]``, ``u_read_path.u_rb0.u_macro/addr0[3]``
     - 7.051
     - 14.552
     - 7.501
     - nothing near
   * - SRAM read address
     - ``u_read_path.u_return.rd_pos_q[4]``, ``u_read_path.u_rb0.u_macro/csb1``
     - 8.906
     - 14.557
     - 5.651
     - select decode (``nand4_1``, 0.617) and two ``inv_1`` of 0.704 and 0.754
   * - Host inputs
     - ``host_wr_valid``, ``u_write_path.u_arrival.count_q[5]``
     - 12.552
     - 13.940
     - 1.388
     - port budget of 6.5 ns, and an ``or2b_4`` of 0.802 on the way into the arrival counter
   * - Host outputs
     - ``u_read_path.u_return.host_rd_valid``, ``host_rd_valid``
     - 5.001
     - 8.416
     - 3.414
     - port budget of 6.5 ns
   * - PHY outputs
     - ``u_formatter.phy_addr[8]``, ``phy_addr[8]``
     - 5.840
     - 10.416
     - 4.575
     - port budget of 4.5 ns, clock-to-out 1.211 into 0.125 pF
   * - Lane inputs
     - ``lane0_valid``, ``u_lane0.ebuf_data[169]``
     - 11.420
     - 12.795
     - 1.375
     - hold repair, three ``dlygate4sd3_1`` of 3.511 ns together
   * - APB inputs
     - ``apb_paddr[5]``, ``u_apb_regs.u_apb_end.state_q[1]``
     - 15.035
     - 20.302
     - 5.267
     - 10 ns input delay, address decode (``nor4_1``, 0.518)
   * - APB outputs
     - ``u_apb_regs.u_apb_end.apb_pready``, ``apb_pready``
     - 3.094
     - 11.106
     - 8.012
     - nothing near
   * - Reset ports
     - ``rst_core_n``, ``u_apb_regs.u_handshake_rst_core.stage1_q`` (RESET_B)
     - 2.112
     - 10.305
     - 8.194
     - 10 ns bound
   * - Gray pointers, lane to core
     - ``u_lane2.wr_ptr_gray[1]``, ``u_read_path.u_align.g_lane[2].u_wr_ptr_sync.stage1_q[1]``
     - 1.049
     - 5.205
     - 4.156
     - clock-to-out 1.044 against the 6.0 ns bound
   * - Gray pointers, core to lane
     - ``u_read_path.u_align.rd_ptr_gray[6]``, ``u_lane1.u_rd_ptr_sync.stage1_q[2]``
     - 1.404
     - 5.358
     - 3.954
     - clock-to-out 0.873 and a ``dlygate4sd1_1`` of 0.531 against the 6.0 ns bound
   * - Elastic buffer words
     - ``u_lane2.ebuf_data[144]``, ``u_read_path.u_align.word_q[80]``
     - 3.096
     - 12.044
     - 8.947
     - lane select in the alignment
   * - Handshake, APB to core
     - ``u_apb_regs.u_apb_end.req``, ``u_apb_regs.u_core_end.u_req_sync.stage1_q``
     - 0.992
     - 11.852
     - 10.860
     - nothing near
   * - Handshake, core to APB
     - ``u_apb_regs.u_core_end.ack``, ``u_apb_regs.u_apb_end.u_ack_sync.stage1_q``
     - 1.283
     - 11.859
     - 10.576
     - nothing near
   * - Held data, APB to core
     - ``u_apb_regs.u_apb_end.held_sel[0]``, ``u_apb_regs.u_core_end.count_q[4][4]``
     - 4.709
     - 9.291
     - 4.581
     - select decode of small cells (a ``nand2_1`` into 10 loads, 0.597) against the 10 ns bound
   * - Held data, core to APB
     - ``u_apb_regs.u_core_end.ack_error``, ``u_apb_regs.u_apb_end.apb_prdata[11]``
     - 3.088
     - 9.304
     - 6.216
     - nothing near
   * - Reset release (recovery)
     - ``u_core_rst_sync.stage2_q``, ``u_apb_regs.u_core_end.lane_rst_n[1]`` (RESET_B)
     - 9.150
     - 15.078
     - 5.928
     - the scan bypass mux and a chain of 17 buffers, 5.694 ns from the synchronizer's output
   * - Lane clears
     - ``u_apb_regs.u_core_end.lane_rst_n[1]``, ``u_lane1.u_rd_ptr_sync.stage1_q[3]`` (RESET_B)
     - 2.212
     - 12.596
     - 10.384
     - nothing near

The block's worst setup path runs from the scheduler's read-first flag into
its command register, as sign-off found (+1.346 ns). The pick from the queue
into the same register follows at +1.378 ns. The data path has 38 cells and no
gate over 0.59 ns after the clock-to-out of 1.069 ns. The launch and capture
sit on different gated trees, and the capture clock arrives 0.483 ns earlier:

.. code-block:: text

        1    0.014    0.105    0.372    0.778 ^ u_cg_free.u_icg/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                      0.103    0.000    2.956 ^ u_scheduler.rd_first_go_q$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_4)
        5    0.033    0.177    1.069    4.025 v u_scheduler.rd_first_go_q$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_4)
                                       12.942   data arrival time
        1    0.043    0.228    0.420   13.567 ^ u_cg_sched.u_icg/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                      0.081    0.001   14.973 ^ u_scheduler.cmd_q[56]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_2)
                               0.039   14.612   clock reconvergence pessimism
                              -0.324   14.288   library setup time
                                        1.346   slack (MET)

The lane inputs come next (+1.375 ns). Hold repair put three delay cells on
``lane0_valid``, and they take 3.511 ns together here. The shift-mode report at
ff_n40C_1v95 times the same path against its bound, and there the three cells
take 1.212 ns:

.. code-block:: text

                               4.500    4.500 ^ input external delay
        1    0.003    0.097    1.092    5.618 ^ hold10577/X (sky130_fd_sc_hd__dlygate4sd3_1)
        2    0.011    0.207    1.195    7.441 ^ hold10438/X (sky130_fd_sc_hd__dlygate4sd3_1)
        1    0.006    0.134    1.224   11.189 v hold10612/X (sky130_fd_sc_hd__dlygate4sd3_1)
                      0.125    0.003   13.637 ^ u_lane0.ebuf_data[169]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                       12.795   data required time
                                        1.375   slack (MET)

The lane clock reaches the elastic buffer 1.137 ns after its edge here, and
0.485 ns after it at the fast corner (``u_lane0.ebuf_data[47]``), while the
lane's minimum input delay is 0. That is why hold repair put delay cells on the
lane inputs.

Functional mode, hold
---------------------

.. list-table:: func, ff_n40C_1v95, min
   :header-rows: 1

   * - Class
     - Startpoint, endpoint
     - Arrival
     - Required
     - Slack
     - Limited by
   * - Register to register
     - ``u_formatter.rd_issue_block[17]``, ``u_read_path.u_issue.issue_block_q[17]``
     - 1.182
     - 1.030
     - 0.153
     - one ``a22o_1`` between, capture clock 0.118 ns later
   * - Queue to scheduler through the pick
     - ``u_req_queue.slot_q[8]``, ``u_scheduler.cmd_q[3]``
     - 1.310
     - 1.004
     - 0.306
     - payload select, two ``a21oi``, short
   * - SRAM read
     - ``u_read_path.u_rb1.u_macro`` (clk1), ``u_read_path.rd_capture_q[56]``
     - 7.494
     - 0.972
     - 6.522
     - falling-edge launch, nothing near
   * - SRAM write port
     - ``u_write_path.store_data_q[23]``, ``u_write_path.u_wb0.u_macro/din0[23]``
     - 1.109
     - 0.930
     - 0.179
     - no cell between, SRAM clock 0.098 ns later
   * - SRAM read address
     - ``u_read_path.u_return.rd_pos_q[0]``, ``u_read_path.u_rb2.u_macro/addr1[0]``
     - 1.343
     - 0.987
     - 0.356
     - short path, two inverters
   * - Host inputs
     - ``host_wr_data[10]``, ``u_write_path.in_data_q[10]``
     - 1.145
     - 1.078
     - 0.068
     - minimum input delay 0 at the mean arrival, capture 0.144 ns later
   * - Host outputs
     - ``u_read_path.u_return.host_rd_data[46]``, ``host_rd_data[46]``
     - 1.228
     - 0.982
     - 0.246
     - port budget
   * - PHY outputs
     - ``u_write_path.phy_wr_data[83]``, ``phy_wr_data[83]``
     - 1.203
     - 0.982
     - 0.221
     - port budget
   * - Lane inputs
     - ``lane1_data[29]``, ``u_lane1.ebuf_data[93]``
     - 0.735
     - 0.526
     - 0.208
     - lane clock latency, met by a ``dlygate4sd3_1`` and three buffers
   * - APB inputs
     - ``apb_pwdata[28]``, ``u_apb_regs.u_apb_end.timing_q[57]``
     - 0.740
     - 0.596
     - 0.144
     - minimum input delay 0, short path
   * - APB outputs
     - ``u_apb_regs.u_apb_end.apb_prdata[14]``, ``apb_prdata[14]``
     - 0.833
     - 0.588
     - 0.244
     - port budget
   * - Reset release (removal)
     - ``u_apb_regs.u_handshake_rst_apb.stage2_q``, ``u_apb_regs.u_apb_end.req`` (RESET_B)
     - 0.964
     - 0.790
     - 0.174
     - a ``dlygate4sd1_1`` and a ``mux2_1``, capture clock 0.057 ns later

The block's worst hold path is the host input ``host_wr_data[10]`` into the
write path's input register, as sign-off found (+0.068 ns):

.. code-block:: text

                      0.059    0.002    0.932 ^ u_read_path.u_slot_table.block_q[527]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                               0.000    0.932 ^ input external delay
        1    0.002    0.017    0.057    1.018 ^ hold10697/X (sky130_fd_sc_hd__buf_2)
                      0.128    0.003    1.145 ^ u_write_path.in_data_q[10]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                      0.047    0.001    1.076 ^ u_write_path.in_data_q[10]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                               0.050    1.126   clock uncertainty
                              -0.049    1.078   library hold time
                                        0.068   slack (MET)

The first line is the reference pin that the input delay is counted from. The
input register's clock arrives 0.144 ns after it, and hold repair put only one
``buf_2`` (0.057 ns) on the path.

The crossings, reset ports and lane clears have no hold check in the
constraints. The hold run reports them at their max-delay bounds at the fast
corner instead, where the least slack is 5.409 ns (Gray pointers, core to
lane).

Shift mode
----------

In shift mode every register runs on ``scan_clk`` at 40 ns, and the
functional ports have a 40 ns bound with no hold check. The functional data
pins are still timed, although ``scan_en`` deselects them, so the core and
SRAM classes show the same paths as in the functional mode.

.. list-table:: shift, ss_100C_1v60, max
   :header-rows: 1

   * - Class
     - Startpoint, endpoint
     - Arrival
     - Required
     - Slack
     - Limited by
   * - SRAM read
     - ``u_read_path.u_rb2.u_macro`` (clk1), ``u_read_path.rd_capture_q[94]``
     - 24.549
     - 42.828
     - 18.279
     - launch on the falling edge, half of the 40 ns period
   * - Scan inputs
     - ``scan_in[8]``, ``u_apb_regs.u_apb_end.timing_q[29]`` (SCD)
     - 16.966
     - 42.286
     - 25.320
     - 10 ns input delay, and six repeaters on the way to the APB registers
   * - Scan outputs
     - ``u_apb_regs.u_apb_end.apb_irq``, ``scan_out[8]``
     - 7.181
     - 33.479
     - 26.298
     - 10 ns output delay
   * - Register to register
     - ``u_scheduler.rd_first_go_q``, ``u_scheduler.cmd_q[56]``
     - 13.999
     - 42.846
     - 28.846
     - the functional path of the setup table
   * - Queue to scheduler through the pick
     - ``u_req_queue.oldest_miss_q[1]``, ``u_scheduler.cmd_q[57]``
     - 13.660
     - 42.538
     - 28.878
     - the functional path of the setup table
   * - Lane inputs
     - ``lane0_valid``, ``u_lane0.ebuf_data[169]``
     - 6.920
     - 39.558
     - 32.638
     - the same delay cells, 40 ns bound
   * - Reset ports
     - ``rst_core_n``, ``u_apb_regs.u_core_end.lane_rst_n[1]`` (RESET_B)
     - 6.996
     - 40.352
     - 33.356
     - the bypass mux and the core reset's 17 buffers, 40 ns bound
   * - Scan chain
     - ``u_write_path.store_addr_q[7]``, ``u_req_queue.u_age.g_row[5].g_col[19].g_pair.first_q`` (SCD)
     - 6.587
     - 42.754
     - 36.166
     - nothing near

The other ports and SRAM classes have 33.151 ns of slack or more (SRAM read
address).

.. list-table:: shift, ff_n40C_1v95, min
   :header-rows: 1

   * - Class
     - Startpoint, endpoint
     - Arrival
     - Required
     - Slack
     - Limited by
   * - Scan chain
     - ``u_read_path.u_slot_table.block_q[578]``, ``u_write_path.in_data_q[2]`` (SCD)
     - 1.537
     - 1.431
     - 0.106
     - direct link between two gated trees, capture 0.183 ns later
   * - Scan inputs
     - ``scan_in[0]``, ``u_read_path.u_issue.fifo_slot_q[2]`` (SCD)
     - 1.566
     - 1.442
     - 0.123
     - minimum input delay 0, met by a delay buffer (``clkdlybuf4s25_1``, 0.164)
   * - Register to register
     - ``u_read_path.u_align.rd_ptr_gray[1]``, ``u_lane0.u_rd_ptr_sync.stage1_q[1]``
     - 1.604
     - 1.471
     - 0.134
     - direct link, the lane tree ends 0.213 ns after the core tree, both on ``scan_clk``
   * - SRAM write port
     - ``u_write_path.store_data_q[23]``, ``u_write_path.u_wb0.u_macro/din0[23]``
     - 1.498
     - 1.319
     - 0.179
     - as in the functional mode
   * - Scan outputs
     - ``u_read_path.u_return.skid_q[57]``, ``scan_out[0]``
     - 1.668
     - 1.379
     - 0.288
     - port budget
   * - Queue to scheduler through the pick
     - ``u_req_queue.slot_q[8]``, ``u_scheduler.cmd_q[3]``
     - 1.699
     - 1.393
     - 0.306
     - as in the functional mode
   * - SRAM read address
     - ``u_read_path.u_return.rd_pos_q[0]``, ``u_read_path.u_rb2.u_macro/addr1[0]``
     - 1.732
     - 1.376
     - 0.356
     - as in the functional mode

The functional ports and reset ports, with no hold check, have 37.547 ns of
slack or more against their bounds at the fast corner (lane inputs).

Summary of the four runs
------------------------

The table gives the least slack of every class in ns. A figure marked
"bound" is the max-delay bound at the fast corner, for a class that has no
hold check in that mode.

.. list-table::
   :header-rows: 1

   * - Class
     - func, setup
     - func, hold
     - shift, setup
     - shift, hold
   * - Register to register
     - 1.346
     - 0.153
     - 28.846
     - 0.134
   * - Queue to scheduler through the pick
     - 1.378
     - 0.306
     - 28.878
     - 0.306
   * - SRAM read
     - 4.414
     - 6.522
     - 18.279
     - 20.226
   * - SRAM write port
     - 7.501
     - 0.179
     - 35.001
     - 0.179
   * - SRAM read address
     - 5.651
     - 0.356
     - 33.151
     - 0.356
   * - Host inputs
     - 1.388
     - 0.068
     - 36.101
     - 38.795 bound
   * - Host outputs
     - 3.414
     - 0.246
     - 37.776
     - 39.273 bound
   * - PHY outputs
     - 4.575
     - 0.221
     - 37.117
     - 39.076 bound
   * - Lane inputs
     - 1.375
     - 0.208
     - 32.638
     - 37.547 bound
   * - APB inputs
     - 5.267
     - 0.144
     - 35.809
     - 38.668 bound
   * - APB outputs
     - 8.012
     - 0.244
     - 38.416
     - 39.496 bound
   * - Reset ports
     - 8.194
     - 9.317 bound
     - 33.356
     - 37.560 bound
   * - Gray pointers, lane to core
     - 4.156
     - 5.458 bound
     - not reported
     - not reported
   * - Gray pointers, core to lane
     - 3.954
     - 5.409 bound
     - not reported
     - not reported
   * - Elastic buffer words
     - 8.947
     - 11.507 bound
     - not reported
     - not reported
   * - Handshake, APB to core
     - 10.860
     - 12.020 bound
     - not reported
     - not reported
   * - Handshake, core to APB
     - 10.576
     - 11.939 bound
     - not reported
     - not reported
   * - Held data, APB to core
     - 4.581
     - 8.324 bound
     - not reported
     - not reported
   * - Held data, core to APB
     - 6.216
     - 8.877 bound
     - not reported
     - not reported
   * - Reset release
     - 5.928
     - 0.174
     - not reported
     - not reported
   * - Lane clears
     - 10.384
     - 11.724 bound
     - not reported
     - not reported
   * - Scan chain
     - not reported
     - not reported
     - 36.166
     - 0.106
   * - Scan inputs
     - not reported
     - not reported
     - 25.320
     - 0.123
   * - Scan outputs
     - not reported
     - not reported
     - 26.298
     - 0.288

The script reports the crossing classes only in the functional mode, where
their clocks exist, and the scan classes only in shift mode.

Changes to try next
-------------------

Every class meets its limits. The table lists what would be changed first on
the next layout, tightest class first.

.. list-table::
   :header-rows: 1

   * - Class
     - Change
   * - Register to register and the pick, setup
     - Bring the scheduler gate's tree to the insertion of the always-open and flag gates' trees, which returns 0.384 to 0.483 ns, and resize the ``o21a_1`` (0.741 ns) and ``o31a_1`` (0.715 ns) on the pick path.
   * - Lane inputs, setup
     - Run the hold repair with a setup margin (``repair_timing -hold -setup_margin``), so that it stops before eating the setup side, and give the lane ports the PHY's real minimum input delay in place of 0.
   * - Host inputs, setup
     - Upsize or split the ``or2b_4`` (0.802 ns) on the way from ``host_wr_valid`` into the write path's arrival counter.
   * - Host inputs and APB inputs, hold
     - Hold repair aims at the flow's hold margin with the flow's own extraction, and sign-off's parasitics read 0.068 and 0.144 ns. A larger margin for the port classes would keep them clear at sign-off.
   * - Scan chain, hold
     - Keep the chain inside one gated tree where it can, since the stitch by location joins the read path's slot table to the write path's input register.
   * - SRAM write port, hold
     - Put the SRAM clock pins at the write registers' insertion, or add one buffer between ``store_data_q`` and ``din0``.
   * - Reset release, setup
     - Replace the chain of 17 buffers behind the core reset's bypass mux with a tree. At 5.928 ns of slack this can wait.

Reading order and path groups
-----------------------------

Two traps showed on the way, and the script avoids both. The host, APB and
scan port budgets take a register near the mean clock arrival as their
reference pin at the moment the constraints are read, so the SPEF has to be
read first. And a class whose paths fall into several path groups (the lane
inputs, one group for each lane clock) returns one path a group, of which the
first is not always the worst. Both traps were found on the layout of commit
``68c709e``. On this layout the lane inputs give these groups in the
functional mode, and the script takes the least slack of them:

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup, ss_100C_1v60
     - Hold, ff_n40C_1v95
   * - ``lane_clk0``
     - +1.375 (``lane0_valid``)
     - +0.213 (``lane0_data[15]``)
   * - ``lane_clk1``
     - +1.475 (``lane1_valid``)
     - +0.208 (``lane1_data[29]``)
   * - ``lane_clk2``
     - +2.278 (``lane2_valid``)
     - +0.247 (``lane2_data[19]``)

Setup at ss (+1.346 func, +18.279 shift) and hold at ff (+0.068 func, +0.106
shift) equal sign-off's figures for this layout.

Not run or not checked
----------------------

* The typical corner was not run, nor hold at the slow corner or setup at the fast one (sign-off's worst hold at ss is +0.357 ns).
* The flow's own ``6_final.odb`` cannot be read by openroad (schema revision 0.139 against 0.129), so the script read ``6_final.def`` with the LEFs. On the layout of commit ``68c709e``, an earlier version of the script gave the same functional setup figures on sign-off's exported ``final.odb`` (read with ``read_db``) as on the DEF. That comparison was not repeated on this layout.
* 241 drivers have no parasitics in each corner's SPEF, against 38,611 nets in the block. The script counts them but does not list them, so which nets they are was not checked on this layout.
* Only class membership and slack are checked. The ``Limited by`` column is read from the reports by hand.
