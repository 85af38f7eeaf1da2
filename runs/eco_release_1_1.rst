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
