Duffeyra-DMC implementation plan
================================

Duffeyra-DMC is the address-protected DDR2 command and data path of a memory
controller, built flat in sky130hd at 80 MHz with six 256x32 SRAM macros. This
plan gives the microarchitecture, the clocking, the floorplan and the budgets
behind them. The behaviour at the ports and registers is in the interface
specification, and the reasons for several rules are in the design review.

Data flow
---------

A request enters at the north edge, passes its CRC check and waits in the
queue. Its write data is encoded and held in the write buffer. The scheduler
picks one command a cycle, and the formatter drives it to the PHY on the south
edge, where the write path also drives the write data. Read data comes back on
the three lanes at the south edge, is aligned, held encoded in the return
buffer and checked and corrected on its way to the host port on the north edge.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Contents
     - Clock
   * - ``dmc_req_queue``
     - input register, CRC-8 check, ``QUEUE_DEPTH`` entries in flops, age matrix
     - core
   * - ``dmc_scheduler``
     - eight ``dmc_bank`` machines, ``dmc_refresh``, oldest-ready-first pick
     - core
   * - ``dmc_write_path``
     - write-data intake, four SEC-DED encoders, three write-buffer SRAMs,
       write-data registers to the PHY
     - core
   * - ``dmc_formatter``
     - command slots with parity, per-bank record of the driven row, CRC
       recheck, fault injection on the address pins
     - core
   * - ``dmc_lane`` (three)
     - eight-word elastic buffer written from the pins, Gray write pointer,
       read-pointer synchronizer
     - ``lane_clkN``
   * - ``dmc_read_path``
     - write-pointer synchronizers, lane alignment, issued-burst FIFO, three
       return SRAMs, slot table, four syndrome and correction units, host
       return
     - core
   * - ``dmc_apb_regs``
     - registers, counters, start-up count, handshake between the APB and core
       domains
     - APB and core

SRAMs, clock gates, clock multiplexers and synchronizers stand behind the
wrappers ``dmc_sram_256x32``, ``dmc_clock_gate``, ``dmc_clock_mux``,
``dmc_sync`` and ``dmc_reset_sync``.

Memories
--------

Each buffer holds 32 requests of 768 encoded bits in three
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros, one for each byte lane, at address
``{slot[4:0], word[2:0]}``. A macro word is four beats of one byte lane, which
is one core cycle of one lane. Port 0 writes and port 1 reads. The macro
samples its inputs on the rising edge, writes on the falling edge and gives
read data after the falling edge. Read data is therefore captured at the next
rising edge by a register beside the read pins (``rd_capture_q``), and decoding
starts in the following cycle. A word written in one cycle can be read in the
next at the earliest.

The write buffer slot is taken when a write request enters the queue and freed
when its last burst's words have been read out. The return buffer is a
circular buffer of 32 slots. A read takes the next slot at its first burst,
because reads return in the order of their bursts, and the slot is freed when
the host takes its last word.

Queue and scheduling
--------------------

The pick is a single-cycle loop. Each entry keeps registered flags (bank
one-hot, row hit, data present, hazard), the eight bank machines publish
registered can-activate, can-precharge and can-access bits, and the age matrix
picks the oldest ready entry. The pick and the bank timer update finish in the
same cycle. The row-hit flags of the entries are recomputed one cycle after an
ACT or PRE, which costs no row-hit throughput.

On row hits a request takes four bursts of two core cycles each, so the
channel moves one 64-byte request every 8 core cycles. Peak throughput does not
change with queue depth, which sets only how many requests can wait.

A request accepted in cycle a is in the input register in a+1, where its CRC is
checked and its entry written, is valid in a+2 and ready in a+3, and can have
its first command in a+4. The entry is written before the CRC result is known,
and only its valid bit waits for it, because the CRC is a long path.
``host_req_ready`` stays 0 for two cycles after a write, so that the write
buffer's free-slot count is always up to date. A new request takes the lowest
free entry.

Each entry pair has one bit that says the younger must wait: same block
address, or two reads with the same ID. The older entry blocks the younger one
until its first burst issues. After that the rule that bursts are never
interleaved keeps the younger one back until the older one's last burst.

The pick serves, in this order, a command from ``CMD``, refresh, the next burst
of the request in progress, and then the oldest entry whose next command is
allowed. A younger entry may precharge a bank only when no ready entry hits its
open row, and may not open a row in a bank where the oldest entry needs
another row. No first burst issues in the cycle after a request's last burst,
which covers the one-cycle lag of the oldest flag. The bank machines take their
row-hit state one cycle after the ACT or PRE, and that bank is blocked for
that cycle.

Refresh falls due at the first cycle of ``INIT_DONE`` and every ``t_refi``
after that. The first due refresh also provides the PRE all that the first ACT
needs.

Write path
----------

A write-data word accepted in cycle c is registered in c+1, encoded and written
into the write-buffer register in c+2, and taken by the macros in c+3, where
``wb_filled`` marks the slot complete after the eighth word. A list of the
accepted writes in arrival order tells which slot each word goes to.

For a WR on the pins in cycle t, the buffer is read at t+``wdl``-3 and
t+``wdl``-2, captured beside the read pins, and driven to the PHY registers at
t+``wdl`` and t+``wdl``+1. A small FIFO holds the pending WRs, so WRs every two
cycles are served. The slot is freed at the second read of the last burst.

Read path
---------

The lanes pop together when each has a word. The aligned 96-bit word goes to
the return buffer at ``{slot, burst, half}`` from the head of the issued-burst
FIFO, which holds 16 bursts. A count of buffer writes against the reader's
position tells when a word may be read. The read pipeline (macro read,
``rd_capture_q``, syndrome register) never stalls, and a four-entry skid buffer
behind the host output register absorbs ``host_rd_ready``, with a credit count
of five. Once a lane has dropped a word, every later word is marked
uncorrectable until reset, because shifted words with equal data would
otherwise pass the check.

Registers
---------

The APB end answers ``ID``, ``IRQ_ENABLE`` and the timing registers itself. For
the core registers it raises a four-phase request with the address, data and
timing values held, and waits for the core end's acknowledge. Each end is
reset by its own domain's reset and by the other domain's reset through a
``dmc_reset_sync``. A transfer starts on ``apb_psel`` alone, so a setup phase
during the release of the APB reset is not lost.

Error capture (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds ``ERR_ADDR`` and ``ERR_INFO`` as a change on the routed layout
of release 1.0. The capture (``dmc_err_capture``) sits in the read return
beside the host output register, where every field that it takes is at hand
in the cycle of the take:

* The word number comes from a count of words taken at the host port, since
  every read returns eight words.
* The block address comes from a queue of two read addresses, written from the
  slot table's existing read port when a read's first word passes the
  syndrome stage and read at the port. At most five words are in flight from
  the return buffer's read to the take, so they belong to two reads at most.
  A second read port on the slot table would have needed a 22-bit, 32-way
  multiplexer over 704 table bits in the host band, which the routed layout
  of 1.0 had no tracks for (``runs/eco_release_1_1.rst``).
* Each word keeps its own status beside the status that the port shows, in the
  skid buffer and the host output register, because the eighth word shows the
  worst of its read.

The fields, the word count and the address queue are clocked by the host
return's gate, which is open at every edge where a word can pass stage b or be
taken. ``VALID`` and ``OVERFLOW`` run on the free clock, because a clear can
arrive while that gate is closed, and the fields are masked with ``VALID`` on
their way to the read data, so a clear needs no edge of the gated clock. The
word count and the queue's pointers are reset with the read position by the
core reset. The core end of the register block decodes the clear in the cycle
of the access and selects the two registers into its read data. The capture
adds 95 flip-flops (39 in the capture, 46 in the address queue and 10 for the
own status) and about 500 gates. The change on the layout swaps each new
flip-flop for its scan twin and stitches it into the chain ahead of the
nearest flop of its clock.

Counters and the capture (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 the counters took every word by its status at the port, two
edges after the take, through the registered interrupt events. A clear at the
edge after a take therefore dropped the word from the capture but counted it,
and the eighth word of a read was counted by its read's worst status while the
capture took it by its own. Release 1.2 counts each error word as the capture
takes it. The read return decodes the head word's own status at the take
(``ecc_corr_count`` and ``ecc_uncorr_count``), and the counters' event register
takes that, so each word is counted one edge after its take and a clear at any
edge drops or keeps a word in the counters and the capture alike. The
interrupt events keep the port's status and their register, so
``IRQ_STATUS`` is unchanged.

The counters are clocked by the scheduler's gate, whose enable is registered,
so a request must come a cycle before the edge where the counter changes. The
registered events came a cycle too late for a count one edge after the take,
so the register block also asks for the gate while the head word has an error
of its own (``ecc_count_wake``). The gate is then open one edge more for each
error word that waits at the port, which costs nothing while the block is
idle. The change needs no new register, so it fits the spare gates of 1.1
(Change of release 1.2).

Read return budget
------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles, worst case
   * - Elastic-buffer write and pointer update on the sampling lane edge
     - 0
   * - Write-pointer synchronizer, two stages plus phase
     - 3
   * - Elastic-buffer read and lane alignment
     - 1
   * - Return SRAM write
     - 1
   * - Write-to-read turnaround, since the macro writes on the falling edge
     - 1
   * - Return SRAM read and capture
     - 1
   * - Syndrome and address check
     - 1
   * - Correction and host output register
     - 1
   * - Total, against the limit of 12
     - 9

Clocks and resets
-----------------

Each clock port passes a ``dmc_clock_mux`` that selects ``scan_clk`` in scan
mode. The core clock pin is at the middle of the north edge. Its insertion
budget at the slow corner is the mux (0.5 ns), the gate (0.55 ns), a trunk of
at most 2.6 mm through the macro channels (1.6 ns) and one leaf level
(0.35 ns), about 3.0 ns against the limit of 3.5 ns. The clock-tree trial
gave 3.13 to 3.24 ns with a slew aim of 0.2 ns. On the routed layout, with
extracted wires, a slew aim of 0.15 ns and doubled width and spacing on the
tree's nets, the core clock reaches its registers in 2.67 to 3.00 ns.

The eight core clock gates (``sdlclkp``) sit beside the clock pin. Seven gate
the queue entries, the queue's entry flags, the write path, the formatter's
data side, the read path, the host return and the scheduler. The eighth is
always open and clocks the registers that run in every cycle, so that the root
net reaches only the gates and every core register sits one gate below the
pin; with those registers on the root, the root's own tree put 0.7 ns ahead
of every gate and the insertion delay reached 3.6 to 3.8 ns. The flags' gate opens
while the queue holds a valid entry, has a request in its input register or
accepts one, so the flags of an empty queue stop with the rest of it. The scheduler's gate also clocks the core's
timing copy, the counters and the formatter's issue registers, and opens
whenever an entry is valid or arriving, a request is in progress, a refresh is
due or about to fall due, a command is on the bus or a timer is running. In
the idle window it is open about 5.5% of the cycles. A gate at the root sees the clock about 3 ns before the leaves
that launch its enable, so every enable comes straight from a register that is
decided one cycle ahead. Idle means refresh only with the lane clocks stopped,
and then every gate is closed.

The lane domains are cleared asynchronously by lane resets from the core, which
are released at the end of the start-up count, while the lane clocks are
stopped. No synchronizer sits on that release, because a lane clock that starts
with data on its first edge would lose that word in a synchronizer.

Slew limits
-----------

Each class of net has its own slew limit at the slow corner. The kit's cell
tables are characterized for input slews from 0.01 to 5 ns, and its Liberty
limits every output to 1.5 ns at ss_100C_1v60. A slower edge costs delay in
the next cell (a buf_1 takes 0.18 ns from a 0.22 ns edge, 0.29 ns from a
0.63 ns edge and 0.47 ns from a 1.77 ns edge), so the limit is set by how
much of that each class can afford.

.. list-table::
   :header-rows: 1

   * - Class
     - Limit at ss
     - Reason
   * - Clock tree
     - aim 0.15 ns, limit 0.5 ns; sign-off's 150 ps at the clock pins at
       typical
     - A slow clock edge adds to the insertion delay and its spread, and a
       register's clock-to-output grows by 0.17 ns from a 0.22 ns to a 0.63 ns
       clock edge. The tree is built to the aim, and the limit keeps data
       repair away from the clock nets.
   * - SRAM inputs (address, mask, data, selects)
     - 0.5 ns
     - The SRAM's Liberty is characterized only up to 0.04 ns and gives flat
       setup and hold, so a slow edge at its pins is not priced. 0.5 ns is
       the default limit of the SRAM's own library. The 0.04 ns of the
       address and mask pins is the end of its tables and is met by no cell.
   * - Output ports
     - 0.5 ns
     - The neighbour's first cell times from the edge that the block's
       Liberty model gives. At 0.5 ns it adds about 0.1 ns over a sharp edge,
       which the output budgets of 4.5 to 10 ns leave room for.
   * - Long channel crossings
     - 1.5 ns
     - Every crossing is on a timed path, so setup repair buffers those that
       need a faster edge. A limit of their own would buffer the rest for
       nothing.
   * - Other data nets
     - 1.5 ns
     - The kit's own limit, inside the range of its tables. Setup slack at
       the slow corner is more than 0.5 ns, and the paths that need faster
       edges get them from timing repair.

The earlier single limit of 0.5 ns on every net put about 16,000 buffers into
placement's first repair, a third of the placed cells. With the limits above
the same netlist placed 41,981 cells in place of 54,758, and setup slack after
global routing rose from +0.49 to +1.15 ns (``runs/sizing.rst``).

Repairs aim 15% inside each limit. Slews from the placement and global-route
estimates read up to 7% faster than sign-off's extraction, which found 19 pins
over the limit with no margin; 15% covers twice that error.

An SDC sets slew limits only on the design, on ports and on clocks. The SDC
holds the data nets, the clock nets and the outputs. The SRAM inputs take
their 0.5 ns from the flow's run-time copy of the SRAM's Liberty, and sign-off
holds them to the design limit, so ``scripts/sram_slew.tcl`` reads every SRAM
input on the routed layout at ss and ff and fails over 0.5 ns. The clock
limit is measured by ``scripts/clock_tree.tcl`` at every pin of every tree, in
both modes at each corner.

Floorplan
---------

The outline is about 3:2 with the long side south. The macros stand in three
columns, one for each byte lane, with the return buffer (R0) above and the
write buffer (MX) below, so that the return buffer's read port faces the
decoders in the host band and the write buffer's read port faces the PHY band.
Both write ports face the inner channel. The request queue, scheduler, APB
registers and formatter sit on the west side, over the command pins.

The die was sized from the synthesized area at 45% utilization (cells and
macros over the core) and an aspect ratio of 2:3, with a 10 um margin. The
trial netlist of 34,994 cells gave a die of 2247.5 by 1505.1 um, and 46.7% at
the floorplan once the scan flops were swapped in. At RTL freeze the same rule
gave the outline below, which the flow now takes as fixed die and core areas.
The floorplan script derives every other size from the macro, the rows and the
grid:

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Item
     - Size (um)
   * - Die
     - 2248.895 x 1506.005, from (0, 0)
   * - Core
     - 2228.700 x 1485.120, from (10.120, 10.880)
   * - Rows
     - 546 rows of 4,845 sites


.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - Halo round each SRAM
     - four rows (10.88 um)
     - pin escapes on every SRAM edge
   * - Gap between columns and east of the last
     - 60 um
     - read-address pins sit on the east edge of each SRAM
   * - Inner channel
     - 175.2 um
     - two column gaps, the write registers at the placement density and
       45 um for the write path's own logic; 127 um overflowed global
       routing along the channel
   * - Soft strip west of the SRAM block
     - 40 um
     - kept the mouth of the inner channel clear
   * - Placement density
     - 0.375
     - the queue's age and conflict matrices overflowed global routing in
       the west band at 0.5 and 0.4
   * - Lane fences
     - 18% density, at each lane's pins
     - fences at 35% and, with fewer repair buffers, 22% overflowed at their
       edges
   * - SRAM top edges
     - 0.8 um above a multiple of 6.9 um
     - the kit's SRAM pins route on that grid

Each lane's elastic buffer is fenced at its pins on the south edge, each SRAM's
read-capture register is fenced beside its read pins, and the eight clock gates
and the core clock mux are fenced beside the core clock pin at the middle of
the north edge. Pins follow the edges of the port table, with the PHY command
group in the west part of the south edge and byte lanes 0, 1 and 2 after it,
each under its own column.

Power grid
----------

The grid has met1 rails, met4 stripes every 30 tracks and met5 straps every 8
met5 tracks (27.2 um), which are the block's supply pins and can be overlaid by
the SoC's straps at the same pitch. A macro grid joins met5 to each SRAM's met4
supply ring.

Scan
----

Every flip-flop is swapped for its scan twin after the floorplan, and nine
chains are stitched by location after global placement: chains 0 to 4 in the
core domain (about 1,340 flops each), chains 5 to 7 in the lane domains (273
each) and chain 8 in the APB domain (160). Each chain runs as a snake that
starts and ends on the east side by its pins. A synchronizer's first stage
always stands directly ahead of its second stage, so no chain ends on it.
``scan_en`` reaches every scan enable through a buffer tree of at most 20
loads a net.

RTL freeze
----------

The RTL is frozen at commit ``f2b4616``, with the outline above. The last
changes before it came from the runs and tests named here: the seventh clock
gate from the idle-power figure (``runs/idle_power.rst``), the bus-turnaround
rule from the bench's starvation sequence (``runs/bench_findings.rst``) and the
always-open eighth gate from the core clock's insertion delay
(``runs/clock_tree.rst``). From here on, an RTL change needs a reason from a
report, a review or a failing test, and the outline does not move.

After the freeze, ``QUEUE_DEPTH`` went from 28 to 24 (commit ``8f8ded1``).
With the slew limits above, the layout places about 7,300 cells over
synthesis, not the 2,000 to 3,000 that chose 28. Depth 28 placed 41,981 to
42,126 cells and depth 24 places 38,042, the nearest to the planned 37,000
(``runs/sizing.rst``).

Change on the layout of release 1.0
-----------------------------------

Release 1.1 is made on the routed database of release 1.0, which ``make``
rebuilds from the frozen RTL and scripts. The change of the RTL and the bench
is the patch ``eco/release_1_1.patch``, which ``make`` applies to a copy of the
sources under ``build/eco1/src``. The copy is synthesized on its own. A script
then compares the function of every register input, gate enable, macro input
and output of the routed netlist with the patched netlist, on 16 rounds of
16,384 random vectors in functional mode, and copies the cones of the changed
ones into the database. Each copied cone joins the layout at a net of equal
function, through a buffer of its own, so that no start cell carries more than
one new load. Sign-off's equivalence check of the result against the
patched netlist decides what the vectors only suggest.

The stage on the database then sweeps the logic left without loads, adds the
spare cells, places each new cell at the centre of the cells that it joins,
takes each new flip-flop's reset and scan enable from the nearest register on
the same net, and stitches it into the chain ahead of the nearest register of
its clock. The new flip-flops of each clock gate get leaf buffers of their
own, one for every group of at most 12 flops within 60 um, each driven from
the net above the nearest leaf buffer of that gate, so the leaves of 1.0 keep
their loads and slews. Two rounds of repair follow, on placement estimates and then on the
global routes, each with every start cell held, and detailed placement moves
only new cells while every start cell is LOCKED. Only the nets whose pins
changed are routed again.

Spare cells
~~~~~~~~~~~

A fix after release 1.1 should need only metal masks, so the layout holds
about 1% of its cells as spares, in groups of 16 where a fix would land. A
fix of a condition takes NAND2, NOR2 and inverters, a changed select takes a
MUX2, and a new state bit takes a flip-flop with reset. Each group holds two
``dfrtp_1``, four ``nand2_1``, three ``nor2_1``, three ``inv_2``, two
``mux2_1`` and two ``conb_1``, whose low outputs tie every spare input. The
spare flip-flops are plain flops, because a fix that uses one would reconnect
its scan pins by hand. Their outputs drive nothing, and they are on no chain.

A change that uses a spare flip-flop gives up scan on it. The flop has no scan
input, so it stays off the nine chains: the tester can neither load nor read
it, the stuck-at faults of the logic that feeds it and of the logic that only
it drives go untested, and the chains keep their lengths. Its clock pin must
be joined to a leaf net of its clock, which the clock tree of the start layout
does not balance for it, so the frozen table lists that pin under ``except``
with its reason, and the interface specification (Scan) names the flop as off
the chains.

There are 24 groups, 384 cells against 38,042 in release 1.0:

* eight in the west band, two columns of four over the queue, scheduler,
  registers and formatter
* six in the host band, along the return buffers' read side
* six in the PHY band, between the lane fences
* four in the inner channel, along the write path

The integration notes list each group and its place.

Targets of the change
~~~~~~~~~~~~~~~~~~~~~

The sign-off configuration of release 1.1 holds these as goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Derivation
   * - ``cells_moved``
     - 0
     - every start cell stays where it is
   * - ``cells_resized``
     - 0
     - repairs touch new cells only
   * - ``cells_added``
     - at most 1,300
     - 95 flip-flops and about 500 gates of the capture, 384 spares, and
       about 300 buffers for the joins, the repairs and antenna diodes
   * - ``nets_rerouted``
     - at most 2,200
     - the nets of about 900 new logic cells and of the 124 swept ones, at
       about two nets each, with the spares' tie nets

Change of release 1.2
---------------------

Release 1.2 is made on the routed database of release 1.1 with metal alone.
Its RTL is the copy of 1.1 with ``eco/release_1_2.patch`` applied after
``eco/release_1_1.patch``, under ``build/eco2/src``, and is synthesized on its
own for sign-off's equivalence check. Three register inputs change: the two
ECC bits of the counters' event register, ``count_event_q[2]`` and
``count_event_q[3]``, and the scheduler's gate enable ``cg_en_q``. In terms of
the head word's own status (``s0``, ``s1``, bits of ``head_own_status_q``) and
the take:

* ``count_event_q[2]`` takes ``take & s0 & !s1``
* ``count_event_q[3]`` takes ``take & s1 & !s0``
* ``cg_en_q`` takes its old input ORed with ``s0 | s1``

The routed layout of 1.1 already carries every term that these need. The
capture's error word (``take & (s0 | s1)``) is buffered west to x = 477 um, the
status bits leave their flops at x = 909 and 946 um, and the old input of
``cg_en_q`` is driven from beside it. With the error word ``e``, the fix is ten
gates, none of them a flip-flop:

.. list-table::
   :header-rows: 1

   * - Gate
     - Function
     - Spare
     - Group
   * - ``not_s1``
     - ``!s1``
     - ``inv_2``
     - ``host_0``, beside the buffer of ``s1``
   * - ``uncorr``
     - ``!(s0 | !s1)``
     - ``nor2_1``
     - ``west_7``
   * - ``corr_n``, ``uncorr_n``
     - ``!(e & !s1)``, ``!(e & uncorr)``
     - two ``nand2_1``
     - ``west_7``, about 70 um from the error word's buffer
   * - ``corr_take``, ``uncorr_take``
     - their inverses, to the two event bits
     - two ``inv_2``
     - ``west_7``, 270 um from the event register
   * - ``own_ok``, ``own_error``
     - ``!(s0 | s1)`` and its inverse
     - ``nor2_1``, ``inv_2``
     - ``west_7``
   * - ``wake_n``, ``wake``
     - ``!(old | own_error)`` and its inverse, to ``cg_en_q``
     - ``nor2_1``, ``inv_2``
     - ``west_4``, 60 um from ``cg_en_q``

The groups are chosen by ``scripts/eco_metal.py``, which starts each gate in
the group nearest the middle of its pins and then moves gates between groups
while the half perimeter of the nets shrinks, counting a net driven by a
``_1`` spare twice so that the ``inv_2`` drive the long wires. The script
finds the layout's nets by their function on random vectors. It then
simulates the ten gates against the patched netlist at the three register
inputs on 20 rounds of 16,384 vectors and fails on any mismatch, or if any
other input changed. Four of the rounds hold every register and port at 0 but
the status flops, ``host_rd_valid`` and ``host_rd_ready``, since random values
almost always set the wide OR of the scheduler's wake. Vectors only check the
fix. The proof is sign-off's ``equiv`` check, which compared the routed
netlist of 1.2 with the synthesized netlist of the patched copy and passed
(6 of 6 items in the release run of commit ``6dae2b5``).

The new wires are about 1,800 um long, most of them ``own_error`` (670 um from
``west_7`` to ``west_4``), ``not_s1`` (460 um) and the two event bits (260 um
each). The status flop ``s0`` gains about 370 um of wire and the buffer of
``s1`` about 210 um. Every driver of a long wire is an ``inv_2`` or a start
cell of size 2 or more. At the slow corner the event bits' input was 9.3 ns
early in 1.1, when it came from a register. It now comes from
``host_rd_ready`` through the error word, which arrives at 11.5 ns with the
port's 6.5 ns budget, and a NAND2 and an inverter over 270 um add about
0.6 ns, so about 2 ns of slack was expected. The wake was expected to lose
about 1 ns of its 4.4 ns of slack to the two gates and the wire from
``west_7``. The new hold paths run through two gates and at least 260 um of
wire, so hold was expected to keep the margin of 1.1's paths, which read 0.27
to 0.51 ns at the fast corner.

The stage (``flow/eco/eco_metal.tcl``) reads the routed database of 1.1,
cuts each used spare input from its tie net and joins it to its net, moves
the three register inputs to the new nets, takes the wires off the 21 nets
whose pins changed and routes them again with the rest of the layout as it
is. It adds, removes, moves and resizes no cell, which it checks against a
record of every cell, filler, tap and decap included, and then the flow's
fill and final steps write the GDS.

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The sign-off configuration of release 1.2 holds these as goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Derivation
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - a metal-only change joins placed spares
   * - ``nets_rerouted``
     - at most 100
     - 21 nets whose pins change (10 new, 4 tapped, 2 that lose an endpoint and
       5 tie nets of the groups used), and the neighbours that the router moves
       to make room for about 2,500 um of new wire. The first route of the
       change moved 43.

Speed grade 400
---------------

The DDR2-400 grade runs the same channel at 400 MT/s. ``core_clk`` and the
three lane clocks run at 10 ns (100 MHz, two DRAM clocks of tCK = 5 ns), while
``apb_clk`` stays at 20 ns and ``scan_clk`` at 40 ns. Every other requirement
holds in the same units, so the port budgets in ns take a larger share of the
period. The grade will be release 2.0. Its sign-off limits are
``signoff/dmc400.limits.toml``, and ``signoff/dmc400.toml`` names the RTL of
release 1.2 with the grade's bench until the grade's own RTL exists.

Constraints of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade has files of its own, ``constraints/dmc400.sdc`` for the flow and
``constraints/dmc400_func.sdc`` for functional mode, in which every bound that
comes from the core period is written from one variable, ``core_period``. Shift
mode has no bound from the core period, so the grade reads
``constraints/dmc_shift.sdc`` as it is. The files of releases 1.0 to 1.2 are
not changed.

.. list-table::
   :header-rows: 1

   * - Bound
     - 12.5 ns grade
     - DDR2-400
     - Derivation
   * - Lane clock period
     - 12.5 ns
     - 9.8 ns
     - the short end of the lane window, 0.98 times the core period, since
       the PHY may run a lane anywhere in its window
   * - ``scan_in`` and ``scan_out`` in functional mode
     - 12.5 ns
     - 10.0 ns
     - one core period keeps the paths timed
   * - Elastic-buffer words, lane to core
     - 12.5 ns
     - 10.0 ns
     - one core period, inside the two core edges between a word's write and
       its read
   * - Lane clears from the core
     - 12.5 ns
     - 10.0 ns
     - one core period, while the lane clock is stopped
   * - Handshake and interrupt status, both ways
     - 12.5 ns
     - 10.0 ns
     - the shorter period of the core and APB clocks
   * - Held data, both ways
     - 10.0 ns
     - 7.5 ns
     - one core period less the 2.5 ns kept for setup and uncertainty
   * - Resets
     - 10.0 ns
     - 10.0 ns
     - unchanged, the bound only keeps the nets short
   * - Gray pointers
     - 6.0 ns
     - 6.0 ns
     - the specification's limit for the pointer buses

Synthesis, the flow and the worst-path script read the grade's files
(``make g400-synth``, ``make g400-grt``, ``make g400-worst-paths``).

Where release 1.2 stands at 10 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two readings were taken at the slow corner, by the classes of the worst-path
record. The first times the routed layout of release 1.2, with sign-off's
parasitics, against the grade's constraints (``make g400-record-paths``). The
second is a trial: the RTL of 1.2 synthesized at 10 ns and placed on the
floorplan of 1.2, with its scan chains, clock gates, OCV and uncertainty,
through the clock tree, timing repair and global routing (``make g400-grt``),
with wires estimated from placement. The trial holds the inner channel at the
175.2 um of 1.2, so the SRAM rows, pins and met5 grid stay where 1.2 has them,
and the write registers asked for exactly that channel. Its repair after the
tree reads each corner's port references on its own, as sign-off does
(``flow/post_cts_corners.tcl``). The run record of the trial gives the paths.
Every hold class passes at the fast corner in both readings (at least
+0.08 ns in functional mode, +0.07 ns in shift mode). Of the setup classes not
in the table below, the host outputs keep the least, 0.9 ns, and every other
keeps more than 1.4 ns.

.. list-table:: Setup slack at 10 ns, slow corner, functional mode
   :header-rows: 1

   * - Class
     - Release 1.2, routed
     - Trial, global route
     - Budget at 10 ns
   * - Register to register, the pick into the command register
     - -1.15 ns
     - +0.04 ns
     - 10 ns less 0.4 ns uncertainty and about 0.7 ns of setup
   * - Host inputs, ``host_rd_ready``
     - -1.55 ns
     - -0.58 ns
     - 3.5 ns after the 6.5 ns outside, less uncertainty and setup: about
       2.4 ns of logic
   * - Host inputs, ``host_wr_valid``
     - -1.13 ns
     - +0.10 ns
     - as above
   * - Host inputs, ``host_req_valid``
     - -0.20 ns
     - +0.23 ns
     - as above
   * - Counter events of release 1.2
     - -0.10 ns
     - +0.45 ns
     - as above, since ``host_rd_ready`` starts them
   * - Lane inputs, ``laneN_valid``
     - -1.33 ns
     - +0.37 ns
     - 9.8 ns less the 4.5 ns outside, uncertainty and setup, plus the lane
       tree's 1.1 ns: about 5.5 ns, from which hold repair takes its delay
   * - Held data, APB to core
     - +0.003 ns
     - +1.33 ns
     - 7.5 ns bound

The causes, class by class:

* The pick. From a registered go bit (``rd_first_go_q``, ``entry_go_q``) the
  path runs through the per-entry request, the age-matrix pick, the payload
  select over 24 entries and the command build, 38 cells on release 1.2. It
  also launches on the tree of the always-open gate and captures on the
  scheduler's gated tree, which arrives 0.48 ns earlier on 1.2 (0.40 ns in
  the trial). The trial's repair
  closes it at global route with 0.04 ns left, which routing is likely to
  take.
* ``host_rd_ready``. The ready reaches the head register's 75 select pins,
  the skid buffer's write enables, the credit count, the error capture and
  the counters within one cycle. The four cells that spread the ready over
  those loads take 1.0 ns of the 2.4 ns.
* ``host_wr_valid``. The write-data port's accept steps the arrival counter
  in the same cycle, through its adder.
* Lane inputs. Every lane input is timed against its lane clock at the pin
  with a minimum delay of 0 ns, and the lane's flops see their clock 1.1 to
  1.3 ns later, so hold repair pads the valid path with ``dlygate4sd3_1`` cells, each
  1.2 ns at the slow corner. Release 1.2 has three in series on
  ``lane0_valid``. The trial's repair met both sides, with 0.37 ns left.
* Held data. The held register select reaches the error capture's address
  registers, whose clear it decodes. Repair meets the 7.5 ns bound.

Proposed changes
~~~~~~~~~~~~~~~~

Where the depth of logic or a port's fan-out is the cause, the fix is in the
RTL. Where placement, the tree or hold repair is the cause, it is in the
flow. The review of this section (design review, S1 to S14) shaped the
details below.

* Read-data port, RTL. ``host_rd_ready`` drives only four flops: a take
  register (``host_rd_valid & host_rd_ready``), the select of two output
  registers used in turn, and their two valid bits. The output registers are
  loaded ahead, so a word leaves at every edge while the host is ready, and
  a register is zeroed at the edge after its word leaves unless it is loaded
  again, so every field reads 0 while ``host_rd_valid`` is low. The select
  is kept in one copy for each byte of the port. The skid buffer, the
  credit count, the error capture, the counters, the interrupt events and
  the slot release act on the registered take, one edge later than now,
  and read the taken word's ID, last flag and own status from the register
  that it left, which is not loaded again before that edge. With the
  registered take the credit loop is one cycle longer, so the credit count
  grows from five to six words, the skid buffer keeps four entries beside
  the two output registers, and at most six words lie between the syndrome
  stage and the capture, still within two reads. ``host_rd_valid`` joins the
  host gate's busy term, and the counters' gate is asked for in the cycle of
  the registered take from the taken word's own status.
* ``CTRL.CLEAR`` against a take, after that change. A clear in the take's
  cycle or the next keeps the word in the capture and the counters, and a
  clear two cycles after it drops the word from both. ``IRQ_STATUS`` is not
  touched. The interface specification is to state this rule in place of
  the present one.
* Write-data port, RTL. The valid and ``host_wr_last`` are registered with
  the data, and the arrival counter steps from the registered valid, so the
  word position is the count plus the registered valid. ``host_wr_ready``
  for the next cycle is high while a word is owed after the word that may be
  in the input register and the one that may arrive now, so that it never
  admits a ninth word of a request with nothing owed. Ready can then fall for
  one cycle while the last word of a request is owed, and the last-flag
  check and its interrupt come one cycle later.
* Request port, flow first. ``host_req_valid`` met in the trial with
  0.23 ns left, so its input register stays. If routing takes that, the same
  registered-valid form as the write-data port applies.
* Lane inputs, flow. A register in front of the elastic buffer would hold
  the last word of a read when the PHY stops the lane clock right after it,
  which the interface specification allows, so the lanes keep their RTL. The
  repair after the tree reads each corner's port references on its own, as
  in the trial, which met the lanes with 0.37 ns left, and the lane input
  paths take buffers before delay cells where setup is short.
* The pick, RTL. A pipelined pick, described below.
* Clock trees, flow. The always-open gate's tree and the scheduler's gated
  tree are to arrive within 0.1 ns of each other at the pick's registers,
  by placing the always-open gate beside the other gates at the root of the
  core tree.
* Resets. The take register, the output select and valids and the pick's
  stage-one valid and command kind take ``rst_core_n`` through the core's
  reset synchronizer, as their neighbours do. Stage two issues only a grant
  whose stage-one valid bit is set. Data registers need no reset.

.. list-table:: Cost of the proposed RTL changes
   :header-rows: 1

   * - Change
     - Cells
     - Cycles
     - Power at 100 MHz, estimated
   * - Read-data port
     - about 90 flops (the second output register of 75 bits, select copies,
       take, valids, one more credit) and 80 two-input selects
     - none on the port while the host is ready; the capture, counters and
       interrupt events one edge later
     - 0.5 mW, the second output register clocked with the first
   * - Write-data port
     - 2 flops and a few gates
     - one more cycle from a word's accept to its slot, so a write becomes
       eligible one cycle later; ready may fall for one cycle before the
       last word of a request
     - negligible
   * - Pipelined pick
     - about 45 flops (the one-hot grant of 24 entries, the stage-one valid,
       the command kind and the bank, and the second form of the go bits)
       and 150 gates of masking
     - one cycle more from a request's entry to its first command; no change
       in row-hit throughput
     - 0.25 mW, on the scheduler's gated clock

The power estimates take the design's average of about 5.5 uW for each
register at full load, its logic and clock included (33 mW over 7,376
registers at 80 MHz, scaled to 100 MHz). Together the changes add about 140
flops and 300 cells to the 39,000 placed cells of 1.2, under 1%, and 0.8 mW
to the 41 mW of full load at 100 MHz. The new registers sit on gated clocks
that close while idle, so idle power keeps its share of about 13%.

Read return budget at 10 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read return counts from the lane's last word to the host. The bench
measures 9.22 cycles on release 1.2, against 9 in the budget above, and a
lane cycle of up to 10.2 ns is 1.02 core cycles at the grade's period. No
proposed change adds a stage on this path: the read-data port loads its
output registers as the head register is loaded now, and the lanes keep
their RTL. The budget stays at 9 cycles, and the measured 9.22 against the
limit of 12 is to be measured again at 10 ns with the lanes at both ends of
their window.

Pipelined pick
~~~~~~~~~~~~~~

The pick is split into two stages. In cycle t the first stage chooses, from
registered state, the entry and command for cycle t+1 and registers its
one-hot grant, a valid bit, the command kind and the bank. In cycle t+1 the
second stage builds the command from that grant, with the payload select
over the entries, and writes the command register. The order of service
stays: a command from ``CMD``, refresh, the next burst of the request in
progress, then the grant.

The first stage chooses nothing for a slot that a burst of the request in
progress, a due refresh or a command from ``CMD`` will take, since each is
known a cycle ahead from registered state, so a grant is never dropped in
stage two for them. It leaves out the entry and the bank of the grant that
issues in cycle t, and only that grant. ``active_q`` and the entry's
started state are set by the second stage, when the command issues. The
refresh timer raises its due flag two cycles ahead for the go bits, and
stage two drops any queue grant while a refresh is due or its PRE all is
owed, so no queue command issues between a refresh falling due and its REF.

The go bits that gate the pick (``entry_go``, ``act_go``, ``rd_first_go``,
``wr_first_go``) are registered in two forms, one for a next command that
is an ACT or a first burst and one for a next command that is not, and the
first stage selects between them with the registered command kind of the
grant in flight. That keeps ``t_rrd``, ``t_faw`` and the turnarounds exact
with one select in front of the 24 entries, instead of the pick's own path.
The first stage reads each bank's "ready next cycle" bits (the bank's
remaining count at most 1), which is exact because the bank of the grant in
flight is left out and refresh blocks grants. The row-hit flags are updated
from the registered grant's bank and row, so a row miss in one bank keeps
the spacing of PRE, ACT and first burst that it has now.

The first stage runs from the go bits and entry flags through the request
and the age matrix into the grant register, and the second from the grant
through the payload select and the command build. Each holds part of the
present path of 38 cells, and each must fit the 8.9 ns left after
uncertainty and setup. How the path divides is to be read from the
synthesized RTL of the change; it was not measured on 1.2.

Each rule of the interface specification (Ordering) is kept as follows:

* The same block address, or two reads with the same ID. The younger entry
  stays blocked until the older one's first burst issues in stage two.
* A request's bursts are never interleaved. The next burst of the request in
  progress comes ahead of the grant. The oldest flags are computed over the
  valid entries that are not in progress, so they are current from the cycle
  after a first burst, and the first stage can choose in the cycle after a
  request's last burst for the cycle after that, as now. First bursts of
  row-hit requests stay 8 cycles apart.
* A PRE needed by the oldest request or a due refresh holds younger first
  bursts off that bank, from the registered oldest flags as now.
* Bus direction. The rule reads the registered oldest-hit flags, as now.
* Return slots. ``rb_slot_free`` is taken one more cycle late, which is safe
  because first bursts are at least 8 cycles apart.
* Refresh. No queue command issues from the cycle in which a refresh falls
  due until its REF, so the REF keeps the bound of 32 cycles.

A request accepted in cycle a can then have its first command in a+5, one
cycle later than now, and the oldest ready request's first burst keeps its
bound of 32 cycles after its ACT.

Release 2.0 as built
~~~~~~~~~~~~~~~~~~~~

Release 2.0 is the patch ``eco/release_2_0.patch``, applied to a copy of the
sources after the patches of 1.1 and 1.2 and the grade's bench patch. It holds
the RTL changes above and the rules of the interface specification that they
move. The patch touches no file of the bench, and ``make g400-patch-check``
refuses one that does. Three points differ from the proposal, and one
target of the review is not met:

* ``test=stream`` still fails. With the lanes at 0.98 of the core period, a
  lane word reaches the core one cycle after the word before it at the start
  of a stream, and the port pauses once between words 1 and 2. The pause
  comes before the port, so the registered take and the credit of six do
  not remove it. A one-cycle wait in the skid buffer for a word that reaches
  an empty port passed the case, at one more cycle of read return (10.2
  against the limit of 12). It also moved each read's ACT by two cycles
  against the refresh grid, so that in ``test=fault +seed=8`` a refresh fell
  between the ACT that carried the planted row fault and the read's first
  burst, and the read returned clean data where the bench looks for an
  uncorrectable one. The specification allows that refresh, but the run is
  one of sign-off's, so the wait was taken out again. The specification does
  not ask for an unbroken stream, so the case is listed as a miss
  (``signoff/pending``), and the read return stays at 9.2 cycles.
* The oldest flags leave out only the entry freed in the current cycle, not
  every entry in progress. With every entry in progress left out, a write
  became oldest two cycles after the other read's first burst and the
  younger read could never open its row first (``test=order``).
* Only ``act_go`` needs a second registered form. For a first burst in
  flight the second form of ``rd_first_go`` and ``wr_first_go`` is always 0,
  so it is a gate on the grant's kind, and ``entry_go`` is the same in both.
* A write becomes eligible in the same cycle as on 1.2. The write-data port
  loads the current request's slot and block from the arrival queue when the
  last word of the request before leaves the input register, so no cycle is
  added between a word's accept and its slot.

The first refresh after a ``CTRL.LOAD`` that changes ``t_refi`` falls due at
the new interval from the first cycle that holds the new value, unless the
running interval ends sooner. The interface specification states the rule,
and the refresh unit bench checks it to the cycle.

.. list-table:: Cost of the changes, synthesis at 10 ns
   :header-rows: 1

   * - Figure
     - Release 1.2 at 10 ns
     - Release 2.0
   * - Cells after synthesis
     - 31,270
     - 30,872
   * - Registers
     - 7,376
     - 7,518
   * - Read return, worst of the bench at 10 ns
     - 9.20 cycles
     - 9.20 cycles
   * - Request to first command on the PHY pins
     - 4 edges
     - 5 edges
   * - Row-hit throughput (``request_cycles``)
     - 8.00
     - 8.00

The registers grew by 142 against the 140 of the estimate. Synthesis maps the
two-stage pick into fewer cells than the single one.

RTL freeze of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of 2.0 was synthesized at 10 ns and placed on the floorplan of 1.2
with the flow's fixes for the grade (``make g400-grt``). At global routing,
with wires estimated from it, every class of the worst-path record met setup
at the slow corner and hold at the fast corner in both modes, and the flow's
own worst setup was +0.24 ns. The record of that run is in
``runs/release_2_0.rst``. The RTL of 2.0 is frozen at commit ``a628ea3``,
whose patch holds it. From here on, an RTL change of 2.0 needs a reason from a
report, a review or a failing test. One change followed, with its reason: the
one-cycle wait of the read-data port was taken out, since ``test=fault
+seed=8`` failed with it (see the first point above). The layout and
sign-off of 2.0 read the RTL without it.
