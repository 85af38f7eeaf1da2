Duffeyra-DMC interface specification
=====================================

Duffeyra-DMC is the command and data path of a DDR2 memory controller for one
channel of x16 data plus an x8 check device at 320 MT/s. It takes 64-byte read
and write requests from the host, queues them, schedules DDR2 commands and
drives the PHY over a 1:2 command and write-data bus. Read data comes back on
three byte lanes, each in its own strobe clock domain, and is checked and
corrected at the host port against the address that was issued. This document
gives everything that can be seen at the ports and registers. You can verify
the block from it alone. The microarchitecture, floorplan and budgets are in
the implementation plan.

All timing in this document is in core clock cycles unless a unit is given. A
core cycle is 12.5 ns and holds two DRAM clock cycles (tCK = 6.25 ns).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and rules
   * - ``core_clk``
     - 12.5 ns
     - SoC clock generator. Clocks the queue, scheduler, write path, formatter, read path and the core side of the registers.
   * - ``lane_clk0`` to ``lane_clk2``
     - 12.5 ns nominal
     - From the PHY, one divided read strobe for each byte lane. Asynchronous to
       the core and to each other, with any phase. It runs only while a read
       is in flight and may stop right after the edge that samples the last
       word of the last read. Its period must lie between 12.25 and 12.75 ns
       while it runs.
   * - ``apb_clk``
     - 20 ns
     - SoC peripheral bus, asynchronous to every other clock.
   * - ``scan_clk``
     - 40 ns
     - Test controller. Used only in shift mode.

The block has two modes. In functional mode ``scan_mode`` and ``scan_en`` are
0. In shift mode both are 1 and every flip-flop is clocked by ``scan_clk``.
Every clock port passes a clock multiplexer that selects ``scan_clk`` when
``scan_mode`` is 1.

Ports
-----

Every input is sampled and every output is driven on the rising edge of the
port's clock. Outputs that carry data are 0 whenever their valid signal is 0.

.. list-table:: Host ports (north edge, ``core_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``host_req_valid``
     - in
     - 1
     - Request valid
   * - ``host_req_ready``
     - out
     - 1
     - Request accepted when valid and ready are both 1
   * - ``host_req_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``host_req_addr``
     - in
     - 22
     - Block address of the 64-byte block
   * - ``host_req_id``
     - in
     - 8
     - Request ID, returned with read data
   * - ``host_req_crc``
     - in
     - 8
     - CRC-8 over command, ID and address
   * - ``host_wr_valid``
     - in
     - 1
     - Write-data word valid
   * - ``host_wr_ready``
     - out
     - 1
     - Word accepted when valid and ready are both 1
   * - ``host_wr_data``
     - in
     - 64
     - Write-data word
   * - ``host_wr_last``
     - in
     - 1
     - 1 on the eighth word of a request
   * - ``host_rd_valid``
     - out
     - 1
     - Read-data word valid
   * - ``host_rd_ready``
     - in
     - 1
     - Word taken when valid and ready are both 1
   * - ``host_rd_data``
     - out
     - 64
     - Corrected read-data word
   * - ``host_rd_id``
     - out
     - 8
     - ID of the read request
   * - ``host_rd_last``
     - out
     - 1
     - 1 on the eighth word
   * - ``host_rd_status``
     - out
     - 2
     - 0 ok, 1 corrected, 2 uncorrectable (3 is never driven)

.. list-table:: PHY command and write data (south edge, ``core_clk``)
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``phy_cke``
     - 2
     - Clock enable, bit i for DRAM clock slot i
   * - ``phy_cs_n``, ``phy_ras_n``, ``phy_cas_n``, ``phy_we_n``
     - 2 each
     - Command, bit i for slot i
   * - ``phy_odt``
     - 2
     - On-die termination, bit i for slot i
   * - ``phy_ba``
     - 6
     - Bank address, bits [3i+2:3i] for slot i
   * - ``phy_addr``
     - 28
     - Address A13 to A0, bits [14i+13:14i] for slot i
   * - ``phy_cmd_par``
     - 2
     - Command parity, bit i for slot i
   * - ``phy_wr_en``
     - 1
     - The four write-data beats of this cycle are valid
   * - ``phy_wr_data``
     - 96
     - Byte lane L in bits [32L+31:32L], beat k of lane L in bits [32L+8k+7:32L+8k]
   * - ``phy_wr_par``
     - 12
     - Bit 4L+k is the parity of beat k of byte lane L

.. list-table:: Read lanes (south edge, each on its own ``lane_clkN``)
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``laneN_data``
     - 32
     - Four beats of byte lane N, beat k in bits [8k+7:8k]
   * - ``laneN_valid``
     - 1
     - The word is sampled on this lane clock edge

Byte lane 0 carries DQ[7:0] of the x16 device (the low byte of each 16-bit data
beat), lane 1 carries DQ[15:8] (the high byte) and lane 2 carries the x8 check
device (the eight check bits of the beat).

.. list-table:: APB (west edge, ``apb_clk``) and scan (east edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - Byte address; bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data, 0 outside the access phase of a read
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - Transfer end and error
   * - ``apb_irq``
     - out
     - 1
     - Interrupt, active high, level
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - Scan clock, mode and shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - Chain inputs and outputs

The clock and reset ports are ``core_clk``, ``rst_core_n``, ``lane_clk0`` to
``lane_clk2``, ``apb_clk`` and ``rst_apb_n``.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - Host ports
     - ``core_clk``
     - 6.5 ns
     - 6.5 ns
   * - PHY command and write data
     - ``core_clk``
     -
     - 4.5 ns
   * - Read lanes
     - ``lane_clkN`` at its pin
     - 4.5 ns
     -
   * - APB
     - ``apb_clk``
     - 10 ns
     - 10 ns
   * - Scan inputs and outputs
     - ``scan_clk``
     - 10 ns
     - 10 ns

Host request port
-----------------

A request is accepted in a cycle where ``host_req_valid`` and
``host_req_ready`` are both 1. The host must keep a request stable while it is
valid and not accepted. ``host_req_ready`` depends only on the block's state,
never on the request in the same cycle. It is 0 while ``rst_core_n`` is low,
until software has finished initialization (``STATUS.INIT_DONE``), after a CRC
failure, and while the queue or the write buffer can take no more requests.
Up to ``QUEUE_DEPTH`` requests (24 in this build) can be outstanding in the
queue at once, and up to 32 write requests can hold data in the write buffer.

Address map
~~~~~~~~~~~

The block address is ``{row[13:0], bank[2:0], col[9:5]}``, so a linear stream
stays in one row for 32 requests. Each request is four BL8 bursts at columns
``c``, ``c+8``, ``c+16`` and ``c+24`` with ``c = {col[9:5], 5'b00000}``. Burst b
carries host words 2b and 2b+1.

CRC-8
~~~~~

``host_req_crc`` is the CRC-8 of the AUTOSAR profile: polynomial 0x2F, initial
value 0xFF, no reflection, final XOR 0xFF (check value 0xDF for the ASCII string
``123456789``). It is computed over five bytes, most significant bit first:
``{7'b0, write}``, ``id[7:0]``, ``{2'b00, addr[21:16]}``, ``addr[15:8]``,
``addr[7:0]``.

The CRC is checked on entry. A request whose CRC fails is dropped, and the
failure is fatal, because its command bit cannot be trusted and the block
cannot tell whether write data belongs to it:

* ``STATUS.CRC_FATAL`` and ``IRQ_STATUS.CRC_ENTRY`` are set and ``CNT_CRC``
  counts the failure.
* ``host_req_ready`` is 0 from the second cycle after the failing request was
  accepted until ``rst_core_n``. A request accepted in the cycle after the
  failing one is discarded without execution or response, as is every later
  request.
* ``host_wr_ready`` keeps accepting the write-data words still owed to write
  requests accepted before the failing one, and is 0 once they are all taken.
* Requests accepted before the failing one complete normally, including their
  read data.

Write-data port
~~~~~~~~~~~~~~~

Write-data words belong to write requests in arrival order, eight words each,
word 0 first. A word is accepted only for a write request that the block has
already accepted and whose CRC passed, so ``host_wr_ready`` is 0 until then.
The host must present a write request without waiting for
``host_wr_ready``. ``host_wr_ready`` may be 0 for up to two cycles after a write
request is accepted. ``host_wr_last`` must be 1 on the eighth word of each
request and 0 on the others. The block counts the words itself; a mismatch sets
``IRQ_STATUS.WR_LAST`` and changes nothing else.

A write request becomes eligible for its first burst only when all eight of its
words are in the write buffer.

Read-data port
~~~~~~~~~~~~~~

Beat k of a 64-bit host word is bits [16k+15:16k], for both write and read
data. Its low byte travels on lane 0 and its high byte on lane 1.

Each read returns eight words, word 0 first, with ``host_rd_id`` equal to the
request's ID on every word and ``host_rd_last`` on the eighth. Words of
different requests are never interleaved. The host may hold
``host_rd_ready`` at 0 for any time; the block then keeps the word stable.

``host_rd_status`` of a word is the worst status of its four beats. On the
eighth word it is the worst over all eight words of the request. With
``host_rd_ready`` held at 1, the last corrected word of a read is taken at the
host port at most 12 core cycles after the edge that samples the last word of
that read at the lane ports.

Ordering
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet on
     - Outcome
   * - The same block address
     - Executed in arrival order. A read returns the data of the last write to
       that block accepted before it.
   * - The same ID, both reads
     - Issued and returned in arrival order.
   * - The same ID, a read and a write, or two writes
     - Order free.
   * - Different block addresses and IDs
     - Order free, within the rules below.
   * - The same bank
     - A request's four bursts are never interleaved with another request's
       bursts; ACT and PRE to other banks may fall between them. When the
       oldest request, or a due refresh, needs a PRE in a bank, no younger
       request starts its first burst in that bank.
   * - Bus direction
     - While the oldest request is ready and hits the open row of its bank,
       no younger request of the other direction (a read behind an oldest
       write, or a write behind an oldest read) starts its first burst.
   * - The write buffer
     - 32 write requests can hold data. A request is accepted only when the
       queue and the write buffer each have room for it.
   * - Return slots
     - 32 reads can hold returned data. A read issues its first burst only
       when a return slot is free. Reads return in the order of their first
       bursts.
   * - Refresh against traffic
     - A due refresh waits for the request in progress to finish its bursts,
       then all banks are precharged and REF is issued.

No request waits forever while the host takes read data: a read whose ID
matches an older read that has not issued its first burst is not ready, so no
return slot is ever held for data that must wait behind an unissued read.

DRAM commands
-------------

The block issues at most one command per core cycle, always in slot 0. A
request's four bursts issue in the order 0, 1, 2, 3. Slot 1
is always deselect (``cs_n = 1``, ``ras_n``, ``cas_n`` and ``we_n`` 1, bank
and address 0). A slot without a command is also a deselect.

.. list-table:: Slot encoding
   :header-rows: 1

   * - Command
     - cs_n ras_n cas_n we_n
     - Bank
     - Address
   * - ACT
     - 0 0 1 1
     - bank
     - row
   * - RD
     - 0 1 0 1
     - bank
     - ``{3'b000, A10 = 0, col[9:0]}``
   * - WR
     - 0 1 0 0
     - bank
     - ``{3'b000, A10 = 0, col[9:0]}``
   * - PRE (one bank)
     - 0 0 1 0
     - bank
     - A10 = 0, others 0
   * - PRE (all banks)
     - 0 0 1 0
     - 0
     - A10 = 1, others 0
   * - REF
     - 0 0 0 1
     - 0
     - 0
   * - MRS and EMRS
     - 0 0 0 0
     - from ``CMD``
     - from ``CMD``
   * - Deselect
     - 1 1 1 1
     - 0
     - 0

``phy_cmd_par[i]`` is the XOR of ``ras_n``, ``cas_n``, ``we_n``, the three bank
bits and the 14 address bits of slot i, so the 21 bits have even parity.
``phy_cke`` has the same value in both slots; it is 0 from reset until a
``CMD`` of CKE high. ``phy_odt`` is 1 in both slots from the cycle of a WR
through the cycle of its last write data, and 0 otherwise.

Timing kept by the scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each value is a minimum number of core cycles from the first command to the
second. The defaults meet a DDR2 device at 320 MT/s with CL = 3, AL = 0 and
BL = 8 at tCK = 6.25 ns.

.. list-table::
   :header-rows: 1

   * - Field
     - From, to
     - Default
   * - ``t_rcd``
     - ACT to RD or WR, same bank
     - 2
   * - ``t_rp``
     - PRE to ACT, REF or MRS, same bank; PRE all to ACT, REF or MRS
     - 2
   * - ``t_ras``
     - ACT to PRE, same bank (at least 2)
     - 4
   * - ``t_rc``
     - ACT to ACT, same bank
     - 5
   * - ``t_rrd``
     - ACT to ACT, different banks
     - 1
   * - ``t_faw``
     - first to fifth ACT of any five
     - 4
   * - ``t_rtw``
     - RD to WR, any bank
     - 3
   * - ``t_wtr``
     - WR to RD, any bank
     - 4
   * - ``t_rtp``
     - RD to PRE, same bank
     - 2
   * - ``t_wr``
     - WR to PRE, same bank
     - 5
   * - ``t_rfc``
     - REF to any command but deselect
     - 16
   * - ``t_mrd``
     - MRS or EMRS to any command but deselect
     - 1
   * - (fixed)
     - RD to RD and WR to WR
     - 2

Each bound holds between commands from ``CMD`` too. A PRE to a bank that has no
open row is never issued, and PRE all is issued only by refresh and ``CMD``.
When the oldest request is a write still waiting for its data and needs a PRE,
younger requests to that bank wait for the host's write data. While the oldest
request hits the open row of its bank, no younger request precharges that
bank. The host must deliver write data without waiting for read data.

A stream of younger requests in one direction would otherwise keep the bus
turnaround (``t_rtw`` or ``t_wtr``) from ever passing for an oldest request
of the other direction. Once the oldest request is ready, its first burst is
on the pins at most 32 cycles after the ACT of its row, for timing values
where ``t_rcd``, ``t_rtw`` and ``t_wtr`` are each at most 8, unless a refresh
falls due in between.

Refresh falls due every ``t_refi`` cycles, counted from the previous due point
so that refreshes do not drift. The first refresh falls due in the first cycle
of ``STATUS.INIT_DONE``, and its PRE all is the one that precedes the first ACT.
The REF of a due refresh is on the pins at most 32 cycles after it falls due,
for timing values where ``t_ras``, ``t_rc``, ``t_wr`` + 6 and ``t_rtp`` + 6 are
each at most 30 - ``t_rp`` (the defaults need 14). Refresh runs only while
``STATUS.INIT_DONE`` is 1. PRE all is skipped when every bank is already
closed, except before the first ACT.

The block keeps only the bounds in the table. Values below the DDR2 device's
own minimums, such as a ``t_rtw`` that lets read and write data meet on the
bus, are a programming error.

Write data to the PHY
~~~~~~~~~~~~~~~~~~~~~

For a WR issued in cycle t, the block drives ``phy_wr_en`` = 1 with word 2b of
the request in cycle t + ``wdl`` and word 2b + 1 in cycle t + ``wdl`` + 1, where
b is the burst. Each beat is the SEC-DED encoded beat: lane 0 the low data
byte, lane 1 the high data byte, lane 2 the check byte. ``phy_wr_par[4L+k]`` is
the XOR of the eight bits of beat k of lane L.

Read data from the PHY
~~~~~~~~~~~~~~~~~~~~~~

For every RD the PHY delivers two words on each lane, in burst order, on lane
clock edges with ``laneN_valid`` = 1: first the word of beats 0 to 3, then beats
4 to 7. Words of successive RDs follow in the order of the RDs. The PHY must
deliver the last word of a RD on every lane within 24 core cycles of the RD,
and the three lanes must deliver the same word within 2 core cycles of each
other. The lane clock may stop right after the last data edge. No later lane
edge is needed to complete a read.

An elastic buffer holds eight words for each lane. A word that arrives when its
buffer is full is dropped, ``IRQ_STATUS.LANE_OVF`` is set and ``CNT_LANE_OVF``
counts it (two drops on consecutive lane edges may count as one). From then on
the words no longer line up with their bursts, so every later host word is
returned with status uncorrectable until ``rst_core_n``, and the last read in
flight may never complete, because one lane is a word short.

SEC-DED code and the address check
----------------------------------

Each 16-bit data beat ``d`` gets eight check bits ``c`` over the data and the
beat's full DRAM address ``a[26:0] = {row[13:0], bank[2:0], col[9:0]}``, where
``col[2:0]`` is the beat's position q in its burst and ``col[4:3]`` is the
burst. With ``Hd`` the 8 by 16 data matrix and ``Mq`` the 8 by 27 address matrix
for position q, ``c = Hd*d xor Mq*a`` over GF(2). Data and check bits have
distinct odd-weight columns, so one flipped bit gives a syndrome equal to its
column and is corrected. Address columns have even weight, so a wrong address
gives even syndromes, at least one of them non-zero in every host word, and
the word is reported as uncorrectable, never corrected. The matrices are listed in the SEC-DED code table (``doc/ecc_code.rst``,
generated with the package ``rtl/dmc_ecc_pkg.sv``).

The read path computes ``s = Hd*d xor c xor Mq*a`` with the address of the
issued request. ``s = 0`` is ok. ``s`` equal to one data or check column is
corrected (that bit flips). Every other ``s`` is uncorrectable and the data is
passed as read.

The code is chosen so that:

* the four beats of each host word together have address rank 27, so any wrong
  address at the same beat positions, from a fault on a row, bank or column pin
  A3 and up, is uncorrectable in every host word;
* a burst delivered in another order, as a fault on column pins A2 to A0 of a RD
  or WR causes, gives a non-zero syndrome in at least one beat of every host
  word for every address. This holds for the DDR2 sequential order (a start
  of 1 gives beats 1, 2, 3, 0, 5, 6, 7, 4), the interleaved order, and a plain
  rotation of the eight beats.

The DRAM is programmed for sequential bursts. The bench's DRAM model returns a
burst whose RD has a non-zero A2 to A0 in the DDR2 sequential order, and writes
such a WR's beats in that order.

Registers
---------

The registers are 32 bits wide at word addresses. Reserved bits read 0 and
ignore writes. An access to an address not listed ends with ``apb_pslverr`` = 1
and no effect. Registers marked *core* live in the core clock domain. An access
to them waits for a handshake with the core, so ``apb_pready`` stays 0 for a few
cycles of both clocks. While the core is in reset such an access ends with
``apb_pslverr`` = 1, ``apb_prdata`` = 0 and no effect. Registers marked *APB*
answer in the first access cycle.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - APB
     - RO
     - 0x444D_4331
   * - 0x004
     - ``CTRL``
     - core
     - WO
     - bit 0 ``LOAD``: copy the timing registers into the core and set
       ``INIT_DONE``; bit 1 ``CLEAR``: clear all counters. Reads 0.
   * - 0x008
     - ``STATUS``
     - core
     - RO
     - bit 0 ``INIT_DONE``, bit 1 ``STARTED`` (start-up count ended, lanes
       released), bit 2 ``CRC_FATAL``, bit 3 ``CKE``
   * - 0x00C
     - ``IRQ_STATUS``
     - core
     - RW1C
     - bit 0 ``CRC_ENTRY``, bit 1 ``CRC_RECHECK``, bit 2 ``ECC_CORR``,
       bit 3 ``ECC_UNCORR``, bit 4 ``LANE_OVF``, bit 5 ``WR_LAST``
   * - 0x010
     - ``IRQ_ENABLE``
     - APB
     - RW
     - same bits, reset 0x3F
   * - 0x014
     - ``CMD``
     - core
     - WO
     - bits [2:0] op (1 PRE all, 2 REF, 3 MRS or EMRS, 4 CKE high, 5 CKE low,
       others no command), bits [5:3] bank, bits [19:6] address A13 to A0
   * - 0x018
     - ``FAULT``
     - core
     - RW
     - bit 0 ``DATA1``, bit 1 ``DATA2``, bit 2 ``ROW``, bit 3 ``COL``, bits
       [12:8] ``DATA_BIT``, bits [19:16] ``ADDR_BIT``
   * - 0x020
     - ``TIMING0``
     - APB
     - RW
     - [3:0] ``t_rcd``, [11:8] ``t_rp``, [20:16] ``t_ras``, [28:24] ``t_rc``
   * - 0x024
     - ``TIMING1``
     - APB
     - RW
     - [3:0] ``t_rrd``, [12:8] ``t_faw``, [19:16] ``t_rtw``, [27:24] ``t_wtr``
   * - 0x028
     - ``TIMING2``
     - APB
     - RW
     - [3:0] ``t_rtp``, [11:8] ``t_wr``, [19:16] ``t_mrd``, [27:24] ``wdl``
   * - 0x02C
     - ``TIMING3``
     - APB
     - RW
     - [7:0] ``t_rfc``, [27:16] ``t_refi``
   * - 0x040
     - ``CNT_CRC``
     - core
     - RW
     - [15:0] requests that failed the CRC on entry
   * - 0x044
     - ``CNT_RECHECK``
     - core
     - RW
     - [15:0] CRC mismatches found by the recheck of the driven address
   * - 0x048
     - ``CNT_CORR``
     - core
     - RW
     - [15:0] host words returned with status corrected
   * - 0x04C
     - ``CNT_UNCORR``
     - core
     - RW
     - [15:0] host words returned with status uncorrectable
   * - 0x050
     - ``CNT_LANE_OVF``
     - core
     - RW
     - [15:0] lane words dropped by a full elastic buffer

The timing registers reset to the defaults of the table above, with ``wdl`` = 4
and ``t_refi`` = 312 (3.9 us, the DDR2 interval above 85 C). A timing field
written below its minimum is stored as the minimum: 4 for ``wdl``, 64 for
``t_refi``, 2 for ``t_ras`` and 1 for every other field. A ``t_ras`` of 1 would
let an entry precharge the row it has just opened, because the row-hit flags
are recomputed one cycle after an ACT. The core uses its own copy of the
timing values, taken at each write of ``CTRL.LOAD``, and keeps it through
``rst_apb_n``; ``rst_core_n`` returns the copy to the defaults.

Counters saturate at 0xFFFF. A write of any value to a counter clears it.
``apb_irq`` is 1 while any bit of ``IRQ_STATUS`` is set whose ``IRQ_ENABLE``
bit is set. It follows ``IRQ_STATUS`` within a few cycles of both clocks.

A write to ``CMD`` ends when its command has been issued on the PHY bus, which
waits for the start-up count and for the timing bounds. While ``INIT_DONE`` is
1, a write to ``CMD`` ends with ``apb_pslverr`` = 1 and no effect.

APB transfers
~~~~~~~~~~~~~

The register port is an APB slave with wait states and error response. A
transfer starts at a rising edge of ``apb_clk`` where ``apb_psel`` is 1 and the
port is idle, which is the end of the setup phase, and ends at the edge of the
access phase where ``apb_pready`` is 1. ``apb_pslverr`` and ``apb_prdata`` are
valid at that edge. The port starts a transfer on ``apb_psel`` alone and does
not need ``apb_penable``.

You can hold ``apb_psel`` at 1 from the access phase of one transfer straight
into the setup phase of the next, as a bridge does for back-to-back transfers.
Such transfers are served exactly as transfers with an idle cycle between them.
An APB register answers in the first access cycle, a core register after its
wait states, and a read right after a write to the same register returns the
value stored by the write.

The port ignores the bus at the first two rising edges of ``apb_clk`` after
``rst_apb_n`` rises, while its reset is released. A transfer whose setup phase
ends at one of these edges is not lost. It starts at the next edge, so its
access phase has two or one extra wait states, also for an APB register. A
setup phase that ends at a later edge sees no extra wait state.

Fault injection
~~~~~~~~~~~~~~~

The four arm bits of ``FAULT`` clear themselves when their fault has been
applied, so you can poll them.

* ``DATA1`` flips bit ``DATA_BIT`` (0 to 23, in the order lane 0 bits 0 to 7,
  lane 1, lane 2) of beat 0 of the first word of the next write request to
  enter the write buffer, as stored. That word reads back with status
  corrected.
* ``DATA2`` flips bits ``DATA_BIT`` and ``DATA_BIT`` + 1 (modulo 24) of the same
  beat. That word reads back uncorrectable.
* ``ROW`` flips address bit ``ADDR_BIT`` on the next ACT driven.
* ``COL`` flips address bit ``ADDR_BIT`` on the next RD driven.

The recheck of the driven address and the address check of the read data both
see the flipped bit, as they would see a fault on the pins.

CRC recheck of the driven address
---------------------------------

For each RD and WR the block recomputes the request's CRC from the command, the
ID and the block address made of the bank and column on the pins and the row of
the last ACT driven to that bank. A mismatch with the request's CRC sets
``IRQ_STATUS.CRC_RECHECK`` and counts in ``CNT_RECHECK``. It changes nothing
else.

Initialization and resets
-------------------------

``rst_core_n`` resets the core and the three lane domains. ``rst_apb_n`` resets
the APB domain. Both are active low, asserted asynchronously and released
synchronously inside the block.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What the other domains see
   * - ``rst_core_n`` alone
     - 100 ns with ``core_clk`` and ``apb_clk`` running
     - The queue, all requests in flight and their data, the scheduler and
       bank state, the formatter (``phy_cke`` = 0, deselect on both slots),
       the read path, the elastic buffers and lane domains, counters,
       ``STATUS``, ``IRQ_STATUS``, ``FAULT`` and the core's timing copy.
       DRAM contents are lost, because CKE drops.
     - The APB registers keep their values. A core register access in
       progress ends with ``apb_pslverr`` = 1. ``apb_irq`` falls.
   * - ``rst_apb_n`` alone
     - 100 ns with ``core_clk`` and ``apb_clk`` running
     - ``IRQ_ENABLE`` and the timing registers return to their defaults.
     - The core keeps running with its own timing copy. Traffic on the host
       and PHY ports continues unchanged.
   * - Both
     - 100 ns
     - Everything above.
     - Nothing is left.

While ``rst_core_n`` is low every host output valid and ready is 0 and the PHY
bus is deselect with CKE low. A lane clock may still run while ``rst_core_n`` is
low; its words are ignored.

After ``rst_core_n`` rises, the core counts 32 core cycles and then sets
``STATUS.STARTED``. It issues no command before that, and lane words are
ignored until then. The count covers the PHY's read latency of reads in flight
at the reset and tRFC after a REF issued just before it. Software then
initializes the DRAM through ``CMD`` (CKE high, PRE all, EMRS and MRS with
BL = 8 and sequential bursts, two REF, MRS, and so on as the DRAM requires),
writes the timing registers and writes ``CTRL.LOAD``. From then on
``STATUS.INIT_DONE`` is 1, refresh runs and the host request port opens. The
first ACT after ``INIT_DONE`` is preceded by a PRE all, because the DRAM may have
been left with rows open.

After ``rst_apb_n`` rises, the APB port serves the first access, with the extra
wait states given under APB transfers. An access
to a core register that starts within 4 ``apb_clk`` cycles after either reset
rises may end with ``apb_pslverr`` = 1 and no effect; a later one is served. A
host request presented in the first cycle after ``rst_core_n`` rises waits for
``INIT_DONE``.

Scan
----

In shift mode every flip-flop is on one of nine chains from ``scan_in[i]`` to
``scan_out[i]``: chains 0 to 4 hold the core domain, chains 5 to 7 the lane
domains 0 to 2 and chain 8 the APB domain. Each flip-flop shifts on the rising
edge of ``scan_clk``. The internal resets follow ``rst_core_n`` and
``rst_apb_n`` directly while ``scan_mode`` is 1, so the tester holds both high
while it shifts. In functional mode ``scan_out`` has no defined value.
