Worst paths by class
====================

The figures below come from the commit ``68c709e`` release layout, the routed
layout that the whole sign-off passed. They are read with sign-off's own
parasitics of each corner, with setup at ss_100C_1v60 and hold at
ff_n40C_1v95, in both modes. These excerpts will be renewed on the next
signed-off layout.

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

With ``include mk/worst_paths.mk`` in the Makefile, ``make worst-paths`` runs
the four sessions and ``make worst-paths-bad`` the bad input. The figures here
were made with the include given on the command line:

.. code-block:: text

   make -f Makefile -f mk/worst_paths.mk -j5 worst-paths worst-paths-bad \
     WORST_FLOW_RESULTS=/var/cache/dmc-rel2-build/flow/results/sky130hd/dmc/base \
     WORST_SIGNOFF_DIR=/var/cache/dmc-rel2-build/signoff/dmc \
     WORST_SRAM_VIEWS=/var/cache/dmc-rel2-build/synth/views

Each session ran at 4 threads, the five side by side in about 1.5 minutes,
and the reports are in ``build/worst_paths/<mode>_<corner>.log``. The bad input reads the functional
classes against the shift constraints, which have no core, lane or APB clock.
It failed as it must, with 11 classes that match nothing:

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
     - ``u_scheduler.entry_go_q``, ``u_scheduler.g_bank[5].u_bank.u_act_wait.remaining_q[2]``
     - 13.225
     - 14.023
     - 0.797
     - 45 cells into the bank timer and 0.43 ns of skew between two gated trees
   * - Queue to scheduler through the pick
     - ``u_req_queue.oldest_miss_q[7]``, ``u_scheduler.g_bank[4].u_bank.u_act_wait.remaining_q[1]``
     - 13.156
     - 14.075
     - 0.919
     - logic depth of the pick, 0.27 ns of skew
   * - SRAM read
     - ``u_read_path.u_rb1.u_macro`` (clk1), ``u_read_path.rd_capture_q[41]``
     - 9.866
     - 14.337
     - 4.471
     - launch on the falling edge, clock-to-out 0.402
   * - SRAM write port
     - ``u_read_path.u_issue.rb_wr_addr[4]``, ``u_read_path.u_rb0.u_macro/addr0[4]``
     - 5.990
     - 14.499
     - 8.508
     - nothing near
   * - SRAM read address
     - ``u_read_path.u_return.rd_pos_q[3]``, ``u_read_path.u_rb2.u_macro/csb1``
     - 7.524
     - 14.473
     - 6.949
     - select decode (``and4_2``, 0.721)
   * - Host inputs
     - ``host_wr_valid``, ``u_write_path.cg_en``
     - 12.893
     - 13.973
     - 1.079
     - port budget, and an ``or4_1`` of 1.342 in the gate enable
   * - Host outputs
     - ``u_write_path.host_wr_ready``, ``host_wr_ready``
     - 4.679
     - 8.415
     - 3.736
     - port budget of 6.5 ns
   * - PHY outputs
     - ``u_formatter.phy_addr[3]``, ``phy_addr[3]``
     - 6.088
     - 10.415
     - 4.328
     - port budget of 4.5 ns, the wire south
   * - Lane inputs
     - ``lane2_valid``, ``u_lane2.ebuf_data[250]``
     - 12.229
     - 12.821
     - 0.591
     - hold repair, three ``dlygate4sd3_1`` of 3.54 ns together
   * - APB inputs
     - ``apb_paddr[11]``, ``u_apb_regs.u_apb_end.state_q[1]``
     - 16.323
     - 20.251
     - 3.928
     - address decode (``or4bb_4``, 1.194)
   * - APB outputs
     - ``u_apb_regs.u_apb_end.apb_prdata[28]``, ``apb_prdata[28]``
     - 2.883
     - 11.020
     - 8.137
     - nothing near
   * - Reset ports
     - ``rst_core_n``, ``u_apb_regs.u_handshake_rst_core.stage2_q`` (RESET_B)
     - 4.101
     - 10.368
     - 6.267
     - 10 ns bound
   * - Gray pointers, lane to core
     - ``u_lane1.wr_ptr_gray[3]``, ``u_read_path.u_align.g_lane[1].u_wr_ptr_sync.stage1_q[3]``
     - 1.151
     - 5.328
     - 4.176
     - clock-to-out 0.850 against the 6.0 ns bound
   * - Gray pointers, core to lane
     - ``u_read_path.u_align.rd_ptr_gray[5]``, ``u_lane1.u_rd_ptr_sync.stage1_q[1]``
     - 1.279
     - 5.344
     - 4.065
     - clock-to-out 0.862 against the 6.0 ns bound
   * - Elastic buffer words
     - ``u_lane0.ebuf_data[96]``, ``u_read_path.u_align.word_q[0]``
     - 2.821
     - 12.068
     - 9.247
     - lane select in the alignment
   * - Handshake, APB to core
     - ``u_apb_regs.u_apb_end.req``, ``u_apb_regs.u_core_end.u_req_sync.stage1_q``
     - 0.996
     - 11.861
     - 10.865
     - nothing near
   * - Handshake, core to APB
     - ``u_apb_regs.u_core_end.ack``, ``u_apb_regs.u_apb_end.u_ack_sync.stage1_q``
     - 1.345
     - 11.863
     - 10.519
     - nothing near
   * - Held data, APB to core
     - ``u_apb_regs.u_apb_end.held_sel[0]``, ``u_apb_regs.u_core_end.ack_rdata[1]``
     - 4.844
     - 9.362
     - 4.518
     - register read mux against the 10 ns bound
   * - Held data, core to APB
     - ``u_apb_regs.u_core_end.ack_error``, ``u_apb_regs.u_apb_end.apb_prdata[18]``
     - 2.917
     - 9.337
     - 6.420
     - nothing near
   * - Reset release (recovery)
     - ``u_core_rst_sync.stage2_q``, ``u_write_path.word_q[0]`` (RESET_B)
     - 10.923
     - 15.056
     - 4.134
     - a chain of 27 buffers and the scan bypass mux, 7.3 ns
   * - Lane clears
     - ``u_apb_regs.u_core_end.lane_rst_n[2]``, ``u_lane2.u_rd_ptr_sync.stage2_q[3]`` (RESET_B)
     - 3.575
     - 12.821
     - 9.246
     - nothing near

The block's worst setup path is the lane input, as sign-off found (+0.591 ns).
The delay cells that hold repair put on it are three times slower at the slow
corner than at the fast one:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
                               4.500    4.500 ^ input external delay
        1    0.003    0.093    1.097    6.358 ^ hold38664/X (sky130_fd_sc_hd__dlygate4sd3_1)
        1    0.004    0.116    1.205   10.992 v hold38698/X (sky130_fd_sc_hd__dlygate4sd3_1)
        1    0.005    0.128    1.237   12.229 v hold38699/X (sky130_fd_sc_hd__dlygate4sd3_1)
                      0.116    0.006   13.682 ^ u_lane2.ebuf_data[250]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                       12.821   data required time
                                        0.591   slack (MET)

The lane clock reaches the elastic buffer 1.18 ns after its pin, while the
lane's minimum input delay is 0, so hold repair added about 1.2 ns at the fast
corner, which became 3.5 ns here.

The core's own worst path runs through the scheduler's timers. Its data path
has no stage over 0.85 ns, and the launch and capture sit on different gated
trees:

.. code-block:: text

        1    0.040    0.215    0.476    0.875 ^ u_cg_free.u_icg/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                      0.108    0.002    3.004 ^ u_scheduler.entry_go_q$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_2)
                                       13.225   data arrival time
        1    0.063    0.311    0.485   13.638 ^ u_cg_sched.u_icg/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                      0.126    0.001   15.075 ^ u_scheduler.g_bank[5].u_bank.u_act_wait.remaining_q[2]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                              -0.690   14.023   library setup time
                                        0.797   slack (MET)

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
     - ``u_read_path.u_return.m_pos_q[2]``, ``u_read_path.u_return.b_pos_q[2]``
     - 1.115
     - 0.961
     - 0.154
     - direct connection, capture clock 0.105 ns later
   * - Queue to scheduler through the pick
     - ``u_req_queue.crc_q[6]``, ``u_scheduler.cmd_q[37]``
     - 1.302
     - 1.008
     - 0.294
     - payload select, short
   * - SRAM read
     - ``u_write_path.u_wb2.u_macro`` (clk1), ``u_write_path.rd_capture_q[69]``
     - 7.486
     - 0.960
     - 6.526
     - falling-edge launch, nothing near
   * - SRAM write port
     - ``u_write_path.store_data_q[51]``, ``u_write_path.u_wb1.u_macro/din0[19]``
     - 1.120
     - 0.958
     - 0.162
     - no cell between, SRAM clock 0.098 ns later
   * - SRAM read address
     - ``u_read_path.u_return.rd_pos_q[3]``, ``u_read_path.u_rb1.u_macro/addr1[3]``
     - 1.303
     - 0.982
     - 0.321
     - short path
   * - Host inputs
     - ``host_wr_data[1]``, ``u_write_path.in_data_q[1]``
     - 1.154
     - 1.041
     - 0.113
     - minimum input delay 0 at the mean arrival, capture 0.095 ns later
   * - Host outputs
     - ``u_read_path.u_return.host_rd_data[28]``, ``host_rd_data[28]``
     - 1.264
     - 0.990
     - 0.275
     - port budget
   * - PHY outputs
     - ``u_write_path.phy_wr_data[38]``, ``phy_wr_data[38]``
     - 1.214
     - 0.990
     - 0.224
     - port budget
   * - Lane inputs
     - ``lane1_valid``, ``u_lane1.wr_ptr_q[2]``
     - 0.688
     - 0.465
     - 0.224
     - lane clock latency, met by delay cells
   * - APB inputs
     - ``apb_pwdata[24]``, ``u_apb_regs.u_apb_end.timing_q[8]``
     - 0.685
     - 0.539
     - 0.146
     - minimum input delay 0, short path
   * - APB outputs
     - ``u_apb_regs.u_apb_end.apb_prdata[8]``, ``apb_prdata[8]``
     - 0.786
     - 0.546
     - 0.240
     - port budget
   * - Reset release (removal)
     - ``u_apb_regs.u_handshake_rst_core.stage2_q``, ``u_apb_regs.u_core_end.ack_rdata[16]`` (RESET_B)
     - 1.430
     - 1.284
     - 0.146
     - capture clock 0.085 ns later

The block's worst hold path is the host input, as sign-off found (+0.113 ns):

.. code-block:: text

                      0.040    0.001    0.940 ^ u_write_path.in_data_q[43]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                               0.000    0.940 ^ input external delay
                      0.084    0.006    1.154 ^ u_write_path.in_data_q[1]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                      0.037    0.000    1.035 ^ u_write_path.in_data_q[1]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                               0.050    1.085   clock uncertainty
                              -0.044    1.041   library hold time
                                        0.113   slack (MET)

The first line is the reference pin that the input delay is counted from.

The crossings, reset ports and lane clears have no hold check in the
constraints. The hold run reports them at their max-delay bounds at the fast
corner instead, where the least slack is 5.405 ns (Gray pointers, core to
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
     - ``u_read_path.u_rb1.u_macro`` (clk1), ``u_read_path.rd_capture_q[41]``
     - 24.514
     - 42.865
     - 18.350
     - launch on the falling edge, half of the 40 ns period
   * - Scan inputs
     - ``scan_in[8]``, ``u_apb_regs.u_apb_end.timing_q[48]`` (SCD)
     - 17.470
     - 42.536
     - 25.066
     - 10 ns input delay, the wire from the east pins to the APB registers
   * - Scan outputs
     - ``u_apb_regs.u_apb_end.apb_irq``, ``scan_out[8]``
     - 7.794
     - 33.434
     - 25.639
     - 10 ns output delay
   * - Register to register
     - ``u_scheduler.entry_go_q``, ``u_scheduler.g_bank[5].u_bank.u_act_wait.remaining_q[2]``
     - 14.256
     - 42.553
     - 28.297
     - the functional path of the setup table
   * - Queue to scheduler through the pick
     - ``u_req_queue.oldest_miss_q[7]``, ``u_scheduler.g_bank[4].u_bank.u_act_wait.remaining_q[1]``
     - 14.187
     - 42.606
     - 28.419
     - the functional path of the setup table
   * - Reset ports
     - ``rst_core_n``, ``u_write_path.cg_en`` (SET_B)
     - 9.155
     - 40.305
     - 31.150
     - the bypass mux, 40 ns bound
   * - Lane inputs
     - ``lane2_valid``, ``u_lane2.ebuf_data[250]``
     - 7.729
     - 39.539
     - 31.809
     - the same delay cells, 40 ns bound
   * - Scan chain
     - ``u_req_queue.valid_q[27]``, ``u_req_queue.u_age.g_row[25].g_col[26].g_pair.first_q`` (SCD)
     - 6.670
     - 42.723
     - 36.053
     - nothing near

The other ports and SRAM classes have 34.4 ns of slack or more.

.. list-table:: shift, ff_n40C_1v95, min
   :header-rows: 1

   * - Class
     - Startpoint, endpoint
     - Arrival
     - Required
     - Slack
     - Limited by
   * - Scan chain
     - ``u_formatter.row_record_q[3][4]``, ``u_req_queue.u_age.g_row[5].g_col[7].g_pair.first_q`` (SCD)
     - 1.529
     - 1.407
     - 0.123
     - direct link between two gated trees, capture 0.174 ns later
   * - Register to register
     - ``u_lane1.wr_ptr_gray[0]``, ``u_read_path.u_align.g_lane[1].u_wr_ptr_sync.stage1_q[0]``
     - 1.533
     - 1.391
     - 0.142
     - lane tree ends 0.140 ns before the core tree, both on ``scan_clk``
   * - Scan inputs
     - ``scan_in[0]``, ``u_read_path.u_issue.fifo_slot_q[50]`` (SCD)
     - 1.548
     - 1.386
     - 0.161
     - minimum input delay 0, met by a delay buffer
   * - SRAM write port
     - ``u_write_path.store_data_q[51]``, ``u_write_path.u_wb1.u_macro/din0[19]``
     - 1.490
     - 1.328
     - 0.162
     - as in the functional mode
   * - Scan outputs
     - ``u_lane2.ebuf_data[55]``, ``scan_out[7]``
     - 1.610
     - 1.359
     - 0.251
     - port budget
   * - Queue to scheduler through the pick
     - ``u_req_queue.crc_q[6]``, ``u_scheduler.cmd_q[37]``
     - 1.672
     - 1.378
     - 0.294
     - as in the functional mode
   * - SRAM read address
     - ``u_read_path.u_return.rd_pos_q[3]``, ``u_read_path.u_rb1.u_macro/addr1[3]``
     - 1.673
     - 1.352
     - 0.321
     - as in the functional mode

The functional ports and reset ports, with no hold check, have 36.8 ns of
slack or more against their bounds at the fast corner.

Changes to try next
-------------------

Every class meets its limits. The table lists what would be changed first on
the next layout, tightest class first.

.. list-table::
   :header-rows: 1

   * - Class
     - Change
   * - Lane inputs, setup
     - Run the hold repair with a setup margin (``repair_timing -hold -setup_margin``), so that it stops before eating the setup side, and give the lane ports the PHY's real minimum input delay in place of 0.
   * - Register to register and the pick, setup
     - Bring the scheduler gate's tree and the always-open gate's tree to the same insertion, which returns 0.3 to 0.4 ns, and resize the ``or3_1`` and ``and4_4`` on the pick path.
   * - Host inputs, setup
     - Upsize or split the ``or4_1`` (1.342 ns) that feeds the write path's gate enable.
   * - Host inputs and APB inputs, hold
     - Hold repair aims at 0.15 ns with the flow's extraction, and sign-off's reads 0.113 and 0.146. A margin of 0.2 ns for the port classes would keep them above 0.15 at sign-off.
   * - Scan chain, hold
     - Keep the chain inside one gated tree where it can, since the stitch by location joins the formatter's flops to the queue's.
   * - SRAM write port, hold
     - Put the SRAM clock pins at the write registers' insertion, or add one buffer between ``store_data_q`` and ``din0``.
   * - Reset release, setup
     - Replace the 27-buffer chain of the core reset with a tree. At 4.1 ns of slack this can wait.

Reading order and path groups
-----------------------------

Two traps showed on the way, and the script avoids both. The host, APB and
scan port budgets take a register near the mean clock arrival as their
reference pin at the moment the constraints are read, so the SPEF has to be
read first. And a class whose paths fall into several path groups (the lane
inputs, one group for each lane clock) returns one path a group, of which the
first is not always the worst.

.. list-table::
   :header-rows: 1

   * - Figure
     - First attempt
     - Script as it stands
     - Sign-off
   * - Host inputs, hold, func, ff (constraints read before the SPEF)
     - +0.135
     - +0.113
     - +0.113
   * - Lane inputs, setup, func, ss (first path group taken)
     - +2.919 (``lane0_valid``)
     - +0.591 (``lane2_valid``)
     - +0.591

Setup at ss (+0.591 func, +18.350 shift) and hold at ff (+0.113 func, +0.123
shift) agree with the sign-off figures of that layout.

Not run or not checked
----------------------

* The typical corner was not run, nor hold at the slow corner or setup at the fast one (sign-off's worst hold at ss is +0.462 ns).
* The flow's own ``6_final.odb`` cannot be read by openroad (schema revision 0.139 against 0.129), so the script read ``6_final.def`` with the LEFs. An earlier version of the script gave the same functional setup figures on sign-off's exported ``final.odb`` (read with ``read_db``) as on the DEF.
* 258 of 55,339 drivers have no parasitics in either SPEF. They are mostly unused SRAM outputs, tie cells, antenna loads and the unread APB inputs.
* Only class membership and slack are checked. The ``Limited by`` column is read from the reports by hand.

Recovered layout
----------------

``make worst-paths`` on the signed-off layout of commit ``cf57a63``, with
sign-off's parasitics, gave the worst path of each class below (slack in ns).
The block's worst figures equal sign-off's (+1.346 setup, +0.068 hold, shift
+18.279). The excerpts above are of the earlier layout of commit ``68c709e``
and are not yet renewed. The pick and the scheduler's command register still
limit setup, as before, and the host inputs now limit hold at the fast corner
(``host_wr_data[10]`` into the write path's input register).

.. code-block:: text

   mode and corner: func_ss_100C_1v60
   class                                            delay  slack ns  startpoint -> endpoint 
   Register to register on core_clk               max      1.346
   Queue to scheduler through the pick            max      1.378
   SRAM read, from the SRAM clock pins            max      4.414
   SRAM write, into the write port                max      7.501
   SRAM read address, into the read port          max      5.651
   Host inputs                                    max      1.388
   Host outputs                                   max      3.414
   PHY outputs                                    max      4.575
   Lane inputs                                    max      1.375
   APB inputs                                     max      5.267
   APB outputs                                    max      8.012
   Reset ports to the clear pins                  max      8.194
   Gray pointers, lane to core                    max      4.156
   Gray pointers, core to lane                    max      3.954
   Elastic buffer words, lane to core             max      8.947
   Handshake and interrupt status, APB to core    max     10.860
   Handshake and interrupt status, core to APB    max     10.576
   Held data, APB to core                         max      4.581
   Held data, core to APB                         max      6.216
   Reset release to the core and APB clears       max      5.928
   Lane clears from the core                      max     10.384
   mode and corner: func_ff_n40C_1v95
   class                                            delay  slack ns  startpoint -> endpoint 
   Register to register on core_clk               min      0.153
   Queue to scheduler through the pick            min      0.306
   SRAM read, from the SRAM clock pins            min      6.522
   SRAM write, into the write port                min      0.179
   SRAM read address, into the read port          min      0.356
   Host inputs                                    min      0.068
   Host outputs                                   min      0.246
   PHY outputs                                    min      0.221
   Lane inputs                                    min      0.208
   APB inputs                                     min      0.144
   APB outputs                                    min      0.244
   Reset ports to the clear pins                  max      9.317
   Gray pointers, lane to core                    max      5.458
   Gray pointers, core to lane                    max      5.409
   Elastic buffer words, lane to core             max     11.507
   Handshake and interrupt status, APB to core    max     12.020
   Handshake and interrupt status, core to APB    max     11.939
   Held data, APB to core                         max      8.324
   Held data, core to APB                         max      8.877
   Reset release to the core and APB clears       min      0.174
   Lane clears from the core                      max     11.724
   mode and corner: shift_ss_100C_1v60
   class                                            delay  slack ns  startpoint -> endpoint 
   Register to register on scan_clk               max     28.846
   Queue to scheduler through the pick            max     28.878
   SRAM read, from the SRAM clock pins            max     18.279
   SRAM write, into the write port                max     35.001
   SRAM read address, into the read port          max     33.151
   Host inputs                                    max     36.101
   Host outputs                                   max     37.776
   PHY outputs                                    max     37.117
   Lane inputs                                    max     32.638
   APB inputs                                     max     35.809
   APB outputs                                    max     38.416
   Reset ports to the clear pins                  max     33.356
   Scan chain, register to register               max     36.166
   Scan inputs                                    max     25.320
   Scan outputs                                   max     26.298
   mode and corner: shift_ff_n40C_1v95
   class                                            delay  slack ns  startpoint -> endpoint 
   Register to register on scan_clk               min      0.134
   Queue to scheduler through the pick            min      0.306
   SRAM read, from the SRAM clock pins            min     20.226
   SRAM write, into the write port                min      0.179
   SRAM read address, into the read port          min      0.356
   Host inputs                                    max     38.795
   Host outputs                                   max     39.273
   PHY outputs                                    max     39.076
   Lane inputs                                    max     37.547
   APB inputs                                     max     38.668
   APB outputs                                    max     39.496
   Reset ports to the clear pins                  max     37.560
   Scan chain, register to register               min      0.106
   Scan inputs                                    min      0.123
   Scan outputs                                   min      0.288
