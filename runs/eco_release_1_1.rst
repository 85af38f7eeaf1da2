Change of release 1.1 on the layout of 1.0
==========================================

Release 1.1 adds the error capture registers ``ERR_ADDR`` and ``ERR_INFO``
and 384 spare cells to the routed layout of release 1.0, as a scripted stage
on its database (``make eco-route``, ``flow/eco/eco_function.tcl``). The start
is the database that ``make`` rebuilds from the frozen RTL and scripts, equal
to the one of release 1.0. Each trial below ran the whole stage, from the
patch to the GDS, in 1.3 to 1.7 minutes at 8 threads, and was judged by
sign-off's ``frozen``, ``equiv``, ``electrical`` and ``slack`` checks before a
whole sign-off.

Result
------

The release build (``make signoff`` in a clean clone of ``8371c49``) made the
change in 2.2 minutes and signed it off with ``signoff/dmc_eco1.toml``:
SIGNOFF PASS, ``frozen`` 9 of 9 items. Sign-off's figures of the change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 1,194: 384 spares, 95 flip-flops, 13 clock leaf buffers, and the
       copied cones, joins, repair buffers and antenna diodes
   * - Cells removed, resized, moved
     - 124 (swept, dead after the change), 0, 0
   * - Nets routed again
     - 1,924
   * - met5 and via4, ports, pins, pin order, outline
     - unchanged

.. list-table:: Sign-off slack before and after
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

The worst setup path of both releases runs from ``host_rd_ready`` into the
host output register (``host_rd_data[55]`` in 1.1); the capture's load on
that input took 0.39 ns of it. Everything that the trials below failed on
passed in this run. Not checked: the router also moved some nets of the
start layout beside the changed ones, among them 11 port nets, whose antenna
figures in the LEF of 1.1 therefore differ from 1.0's; the frozen table does
not keep met1 to met4, since met4 also carries signals.

Second read port of the slot table
----------------------------------

The first capture read the block address from the return slot table through
a second read port, a 22-bit, 32-way multiplexer over all 704 table bits. Its
845 copied cells sat in the host band over the table, which release 1.0 had
filled. Incremental global routing left 2,295 tracks of overflow there::

   [INFO GRT-0752] Incremental routing of 2079 nets left an overflow of 2295.
   tightest area is near (1035.0, 1352.4) um

Detailed routing still had 847 violations at its 18th iteration and 779
after 10 minutes, and the run was stopped. The capture now takes the address
from a queue of two read addresses, written from the slot table's existing
read port when a read's first word passes stage b (implementation plan,
Error capture). The change then copied 525 cells, global routing left 343
tracks of overflow that its own passes cleared, and detailed routing ended
with no violation after 8 iterations.

Reference of the comparison
---------------------------

The first patch compared the patched netlist with the netlist synthesized
from the frozen RTL and joined the copied cones to nets of the layout through
the gate of the same name. Sign-off's equivalence check found 11 registers
whose next state differed from the patched netlist, the own status bits and
``ack_rdata[15]`` among them. In the layout of 1.0, timing repair had put
inverters behind some gates and moved their loads to the other polarity, so
a gate's name no longer gave its function (``_32156_`` drives the buffered,
not the inverted, skid write enable). The comparison now runs against the
routed netlist itself, so every join is to a net whose function is measured
in the layout.

With 16,384 random vectors, ``held_sel[2]`` still passed for unchanged,
because the only difference is the address of ``ERR_INFO``, a term of one in
1,024 under the transfer's start. The comparison now draws 16 rounds of
16,384 vectors with shares of ones from 1/8 to 7/8, and sign-off's
equivalence check passed on the result.

Joins and repair
----------------

The first complete layout failed ``electrical``: a start cell (``_43500_``,
``nand4_1``) carried 55.0 fF against 48.5 fF once a copied cone joined its
net, a new cell's output slewed 1.796 ns against 1.491 ns after detailed
routing, and seven APB address ports met the new decoder with no input
buffer, because their nets also carry an antenna diode. Every join to a net
of the start layout now goes through a buffer of its own, a port joins
through its input buffer, and a second round of repair runs on the global
routes before detailed routing. ``electrical`` then passed.

Clock leaves
------------

Each new flip-flop took the clock leaf of the nearest register of its gate,
so 79 new sinks joined one leaf of the host return's gate, which then drove
94 sinks. The own clock check failed at the slow corner in both modes::

   FAIL clock core_clk: slew 0.528 ns at clkbuf_leaf_2__00389_/X, limit 0.500

A new flip-flop now joins the nearest leaf of its gate that drives fewer
sinks than that gate's fullest leaf in the start layout (25 for the host
return's gate), and the core clock's slew fell to 0.441 ns.

Names of the new registers
--------------------------

The first whole sign-off of the change failed ``parasitics`` at every corner
(211 of 39,170 loaded nets with no or partial parasitics) and stopped
``power`` and ``ir``::

   the parasitics do not fit the layout (net u_read_path.u_return.u_err_capture.take_word_q\[2\]$_DFFE_PP0P_ not found)

The database keeps the brackets of the synthesized registers' names escaped,
and the new registers had been created with plain brackets, so sign-off's
netlist and its parasitics named their pins differently. The stage now
escapes them as the database does, and the three checks passed.

The same run failed ``clocks`` at the typical corner (300 ps against 150 ps
at 195 clock pins), because the new flops loaded the existing leaves. Leaf
buffers of their own, driven from the net above the nearest leaf of their
gate, took the worst pin to 194 ps, and groups that reach at most 60 um from
their first flop took it to 114 ps (1.0: 94 ps).

Trials
------

Slack is the stage's own, after detailed routing and extraction, at the slow
corner (setup) and the slow and fast corners (hold). The last column is
sign-off's verdict on the checks that the trial was judged by.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup / hold slow / hold fast (ns)
     - Cells added / removed
     - Sign-off
   * - a
     - second read port of the slot table
     - stopped in detailed routing (779 violations)
     - 845 copied
     - not run
   * - b
     - queue of two read addresses, joins by gate name
     - +0.672 / +0.430 / +0.098
     - 996 / 124
     - ``equiv`` 11 registers differ, ``electrical`` 4 items fail
   * - c
     - joins through buffers, ports through input buffers, second repair
       round
     - +1.047 / +0.477 / +0.140
     - 1,130 / 113
     - ``electrical`` passes, ``equiv`` 6 registers differ
   * - d
     - comparison against the routed netlist, 16 rounds of vectors
     - +0.751 / +0.463 / +0.140
     - 1,197 / 124
     - ``equiv`` passes; own clock check fails (0.535 ns)
   * - e
     - new flops spread over the leaves with room
     - +1.019 / +0.462 / +0.096
     - about 1,220 / 124
     - own clock check passes; sign-off ``clocks`` fails (300 ps at tt),
       ``parasitics`` fails on 211 nets, ``power`` and ``ir`` stop
   * - f
     - leaf buffers of their own, groups of 12
     - +0.963 / +0.490 / +0.105
     - about 1,180 / 124
     - ``clocks`` fails (194 ps at tt, 13 pins)
   * - g
     - groups that reach at most 60 um (release 1.1)
     - +0.918 / +0.491 / +0.141
     - 1,194 / 124
     - ``equiv``, ``frozen``, ``electrical``, ``parasitics``, ``slack`` and
       ``clocks`` pass (114 ps)
