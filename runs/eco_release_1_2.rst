Change of release 1.2 on the layout of 1.1
==========================================

Release 1.2 makes the ECC counters take error words as the capture does
(implementation plan, Counters and the capture) with metal alone, on the
routed database of release 1.1 (``make eco2-route``,
``flow/eco/eco_metal.tcl``). ``scripts/eco_metal.py`` found the changed
register inputs and the nets of the layout that the fix needs, took ten spare
gates of 1.1 and wrote their joins. The stage joined them, routed the 21
touched nets and wrote the GDS in 43 seconds at 8 threads.

Result
------

The release build (``make signoff`` in a clean clone of ``588f062``) made the
change in under a minute and signed it off with ``signoff/dmc_eco2.toml``:
SIGNOFF PASS, ``frozen`` 8 of 8 items, ``equiv`` and ``rtl`` passing. Its
DEF is byte for byte the one of the development build that the figures below were first read on. Sign-off's
figures of the change and the script's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Spares used
     - ten gates, no flip-flop: ``spare_host_0_inv_2_0``; in ``west_7``
       ``inv_2_0``, ``inv_2_1``, ``inv_2_2``, ``nand2_1_0``, ``nand2_1_1``,
       ``nor2_1_0``, ``nor2_1_1``; in ``west_4`` ``inv_2_0`` and ``nor2_1_0``
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - Nets whose pins changed
     - 21: ten new, four tapped (``s0``, the buffer of ``s1``, the error word
       and the old wake), the two event nets that lost an endpoint, and five
       tie nets of the groups used
   * - Nets routed again (sign-off's ``nets_rerouted``)
     - 64, the other ones neighbours that the router moved
   * - New wire
     - about 1,770 um on the ten new nets, 730 um more on the four tapped ones
   * - Base layers, ports, pins, pin order, outline, clock tree, met5, via4
     - unchanged
   * - Router
     - 0 violations after 6 iterations; ``check_antennas`` 0 nets

.. image:: ../doc/change_1_2.png
   :width: 600

The picture shows the west band (x 100 to 1,000 um, y 850 to 1,450 um) with
only the new and tapped nets drawn: the status bits and the error word run
west from the read return to ``west_7``, the two event bits go on to the
counters' event register, and ``own_error`` runs south to ``west_4`` beside
the scheduler's gate enable.

Slack
-----

Sign-off's worst slack of each mode and corner, before and after:

.. list-table:: Sign-off slack, release 1.1 and release 1.2 (``make signoff`` of ``588f062``)
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
   * - Setup, functional, ss_100C_1v60
     - +0.957 ns
     - +0.955 ns
   * - Setup, functional, tt_025C_1v80
     - +3.179 ns
     - +3.178 ns
   * - Setup, functional, ff_n40C_1v95
     - +4.118 ns
     - +4.117 ns
   * - Hold, functional, ss_100C_1v60
     - +0.366 ns
     - +0.369 ns
   * - Hold, functional, tt_025C_1v80
     - +0.164 ns
     - +0.165 ns
   * - Hold, functional, ff_n40C_1v95
     - +0.083 ns
     - +0.084 ns
   * - Setup, shift, ss_100C_1v60
     - +18.278 ns
     - +18.278 ns
   * - Setup, shift, tt_025C_1v80
     - +18.677 ns
     - +18.677 ns
   * - Setup, shift, ff_n40C_1v95
     - +18.913 ns
     - +18.913 ns
   * - Hold, shift, ss_100C_1v60
     - +0.487 ns
     - +0.487 ns
   * - Hold, shift, tt_025C_1v80
     - +0.216 ns
     - +0.216 ns
   * - Hold, shift, ff_n40C_1v95
     - +0.107 ns
     - +0.107 ns

The changed paths at each corner, in functional mode, read with sign-off's
own constraints and parasitics of each layout in OpenSTA (setup, then hold):

.. list-table:: Slack of the changed register inputs, functional mode
   :header-rows: 1

   * - Corner
     - ``count_event_q[2]``, 1.1 / 1.2
     - ``count_event_q[3]``, 1.1 / 1.2
     - ``cg_en_q``, 1.1 / 1.2
   * - ss_100C_1v60, setup
     - +9.260 / +2.403 ns
     - +9.353 / +2.421 ns
     - +4.386 / +3.583 ns
   * - ss_100C_1v60, hold
     - +1.683 / +1.856 ns
     - +1.665 / +1.797 ns
     - +1.055 / +1.483 ns
   * - tt_025C_1v80, setup
     - +10.644 / +3.931 ns
     - +10.695 / +3.942 ns
     - +8.612 / +8.261 ns
   * - tt_025C_1v80, hold
     - +0.859 / +0.935 ns
     - +0.871 / +0.826 ns
     - +0.475 / +0.697 ns
   * - ff_n40C_1v95, setup
     - +11.212 / +4.578 ns
     - +11.238 / +4.585 ns
     - +10.018 / +9.811 ns
   * - ff_n40C_1v95, hold
     - +0.493 / +0.563 ns
     - +0.506 / +0.474 ns
     - +0.267 / +0.405 ns

That OpenSTA session read each layout's DEF with the constraints
(``effective.sdc``) and SPEF that sign-off wrote for it, one corner at a
time. It leaves out sign-off's port loads, so its output paths read far too
slow and only these register inputs are quoted from it. In shift mode the
event bits and the gate enable take their scan inputs, which the change did
not touch.

The event bits now come from ``host_rd_ready`` through the capture's error
word instead of from a register, so their setup slack fell from about 9.3 ns
to about 2.4 ns at the slow corner, as the plan expected. Their hold slack
grew. The wake's setup slack fell by 0.8 ns, to 3.6 ns. The worst path of
the block is the one of 1.1 (``host_rd_ready`` into the host output
register); the taps on the error word's buffers moved it by 2 ps.

What failed on the way
----------------------

The first RTL counted each word one edge after its take but left the
counters' clock request as it was. The scheduler registers the gate's enable,
so the request of the registered interrupt events opened the gate one edge
after the count. The counter would have missed every increment while the
scheduler was otherwise idle. Reading the gate's enable in the RTL found it
before any run, and the register block now also asks for the gate while the
head word has an error of its own.

The first comparison of the two netlists found only the two event bits
changed, not the gate enable: random vectors almost always set one of the
many terms of the scheduler's wake, so the added term never showed. Four
rounds now hold every other register and port at 0, and the script fails
if any register input that the fix drives shows no change.

The first assignment of gates to groups put each gate in the group nearest
the middle of its pins. That split the two counting paths over ``host_0``
and ``west_7``, so the status bits crossed the band twice and weak NAND2
spares drove 440 um wires. Gates are now moved between groups while the half
perimeter of the nets shrinks, with nets of ``_1`` drivers counted twice.

The flow's own timing of the stage, with both corners in one session, read
the same slack before and after the change, among it -0.062 ns of hold at
the fast corner, which sign-off, one corner at a time, reads as +0.084 ns.
With both corners loaded, a gated or divided clock takes the slow corner's
latency up to its gate at the fast corner too. The release notes
give the own checks and the rest of sign-off's figures.
