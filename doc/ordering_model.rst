Ordering model
==============

The ordering and replay rules of the request queue and the scheduler were
model-checked before the scheduler RTL was written. Two Murphi models in
``model/`` cover them, and the rumur model checker explores every state
that they can reach. ``dmc_messages.m`` holds the messages that pass between
the host, the queue, the scheduler, the DRAM and the return buffer.
``dmc_pick.m`` holds the pick and the bank-state pipeline cycle by cycle, with
the entry flags, the age matrix, the bank machines and their timers. Both run
at the smallest size at which requests collide, so the numbers in this page
are those of the model and not of the block.

The models found one rule of the specification incomplete (the oldest entry
must also keep its open row against younger precharges, see `Counterexamples`_)
and fixed a number of points that the specification left open. These are
listed under `Decisions`_ in a form that can be copied into the
specification, and every counterexample has the bench test that must cover it.

Running the models
------------------

You need the Debian package ``rumur`` and a C compiler. From the top of the
checkout:

.. code-block:: sh

   make -C model              # both models, each must report no error
   make -C model model-fault  # broken copies, each must show its counterexample
   make -C model model-selftest

Everything is written to ``build/model/``. Each model is turned into C by
rumur, compiled with ``-O2 -mcx16`` and run on two threads with a limit of
300 s. ``model/run_checker.sh`` judges the log: a model passes only when it
finishes within the limit, prints its state count and reports no error. A
time-out, a crash, a missing summary or a model that does not parse is a
failure. ``model-fault`` builds copies of the models with one rule taken out
(by ``sed`` on a copy in ``build/model/``) and passes only when the checker
finds the expected counterexample. ``model-selftest`` shows the check failing
once on each bad input in ``model/cases/``: a model that does not parse, one
that does not finish within 5 s, and one whose invariant fails. The models are
not part of CI.

What is modelled
----------------

Message model
~~~~~~~~~~~~~

The host sends read and write requests into a one-request input stage, where
the CRC is checked, and write-data words in the order of its writes. The queue
takes a request into a free entry whose write-buffer slot is also free, and a
write-data word goes to the oldest write that still lacks one. The scheduler
sends ACT, PRE, PRE all, RD, WR and REF over a command channel to the DRAM.
The DRAM executes them in order, checks that each is legal in its bank state,
reads the write data from the write buffer for each WR, and sends each RD's
data to the oldest return slot that still waits for data. The host takes a
read from the head return slot once its data is complete, and checks its
value and its order. A refresh falls due at any time. A request with a CRC
error stops the intake, one more request can still be taken and is discarded,
and ``rst_core_n`` is applied once the requests accepted before the failure
have completed.

The scheduler of this model may send any command that the rules allow, in any
order and at any time, so its safety results hold for every pick, not just for
oldest-ready-first. A message that a state does not expect is an assertion:
an ACT to an open bank, a RD or WR without its row open, a REF with a bank
open, read data with no burst outstanding or for the wrong address, a WR whose
slot holds no complete data, or a word for a slot without an owner.

Pick model
~~~~~~~~~~

One rule is one core cycle. In each cycle the host may present one request and
a refresh may fall due. The model computes, from the registers at the start
of the cycle, the oldest entry and every entry's next command, picks the
oldest ready entry through the age matrix (a due refresh with no request in
progress goes first), issues at most one command, and updates the bank timers,
the return slots, the write-data count and the new entry. Then it registers
the row-hit, data-present and hazard flags from the state at the start of the
cycle, so they lag one cycle, and the can-activate, can-precharge and
can-access bits from the state after the command, so they never lag. In the
cycle after an ACT or PRE the row-hit flags of that bank are stale, which is
the one stall that the plan states, and the model keeps it exactly. A second
set of counters on the DRAM side checks each command against tRCD, tRP, tRAS,
tWR, tRTP, tRFC and the burst spacing, apart from the bank machines.

The host offers a write-data word in every cycle in which a write is owed one
and holds ``host_rd_ready`` high. The wait of the oldest entry is counted in
cycles, leaving out the cycles in which it waits on the host (a write without
all its words, or a read while every return slot is full), and is reset when
it issues its first burst. The wait of a due refresh is counted up to its REF.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Block
     - Message model
     - Pick model
   * - Queue entries
     - 32
     - 2
     - 3
   * - Banks, rows
     - 8, 16K
     - 1, 2
     - 2, 2
   * - Block addresses
     - 4M
     - 2 (rows 0 and 1 of bank 0)
     - 3 (bank 0 row 0, bank 0 row 1, bank 1 row 0)
   * - IDs
     - 256
     - 2
     - 2
   * - Return slots
     - 32
     - 2
     - 2
   * - Bursts and write-data words per request
     - 4 and 8
     - 2 and 2
     - 2 and 2
   * - Data values
     - 64-bit words
     - one marked write carries 1, all others 0
     - as the message model
   * - Input stage, command channel
     - pipelined
     - 1 request, 1 command
     - not modelled

Only one write ever carries the value 1. A read that returns the data of the
wrong write fails in the run where that write is the marked one, so this finds
every data error that free values would, at far fewer states.

The pick model runs at reduced DRAM timing, in core cycles:

.. list-table::
   :header-rows: 1

   * - tRCD
     - tRP
     - tRAS
     - tWR (WR to PRE)
     - tRTP (RD to PRE)
     - Burst spacing
     - tRFC
     - REF to next due
     - RD to data in slot
   * - 1
     - 1
     - 2
     - 3
     - 1
     - 2
     - 2
     - at least 6
     - 1

tWR is longer than the burst spacing, as in the block (``t_wr`` = 5 against 2),
so a stream of row-hit writes keeps a bank from being precharged, and tRCD of
1 makes the stale-flag stall cost a cycle on every row miss.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model with three entries did not finish (more than 17.5 million
states after 400 s), so it runs with two. It has one bank, no DRAM timing and
no age order, so it checks no starvation. The host takes a whole read at once,
the read data goes from the DRAM straight to the return slot (an in-order
channel changes no order), and ``rst_core_n`` is applied only after the block
has drained. A reset in mid-traffic is left to the bench.

The pick model leaves out the CRC check, ``rst_core_n``, host backpressure on
write data and on read data (both are in the message model), ``t_rc``,
``t_rrd``, ``t_faw``, ``t_rtw`` and ``t_wtr``, the write-data latency (the
write buffer is read in the cycle of the WR), and the return order as a
separate check. Slots drain in the order of the first bursts, so the return
order follows from the same-ID issue check. It checks bounded waits instead of
rumur's liveness, which could only say that completion is reachable and took
longer than the state search itself. Neither model has the lanes, the
SEC-DED code, the formatter or the APB registers.

Because the pick model has no bus turnaround, it cannot show an oldest request
starved by a stream of younger requests of the other direction. The bench
found that case, and the rule against it (the specification's row "Bus
direction") is checked by the bench alone.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Property
     - Message model
     - Pick model
   * - Ownership
     - A write-buffer slot is taken only when free, receives words only for
       its owner, and is freed when the DRAM has read the last word. A return
       slot is taken only when free and receives data only for its owner.
     - A return slot is taken only when free and filled only in burst order.
       A request never lands in a busy entry.
   * - Data
     - Each word pairs with the write the host meant. A read returns the value
       of the last write to its block in arrival order.
     - A read returns the value of the last write to its block in arrival
       order.
   * - Order
     - Same-ID reads return in arrival order.
     - No first burst while an older entry to the same block is in the queue,
       none while an older same-ID read has not issued, no interleaved bursts,
       no first burst while a refresh is due.
   * - DRAM rules
     - No ACT to an open bank, no RD or WR without its row open, no REF with
       a bank open.
     - As the message model, plus every timing in the table above, and no PRE
       or PRE all between the bursts of a request.
   * - Stale flags
     - (not modelled)
     - No PRE of the row that the entry hits and no burst without the right
       row open, judged against the true bank state.
   * - Progress
     - From every state, the block can reach a state with no request queued,
       no read in the return buffer and no refresh due. No state is stuck.
     - The oldest entry issues its first burst within 15 cycles of its own
       wait, and a due refresh issues REF within 5 cycles.
   * - Tables
     - Queue ranks are distinct and dense, every write entry owns its slot,
       the slot count matches the owners, the scheduler's bank state matches
       the DRAM's once the channel is empty.
     - The age matrix is a total order, the bank machines match the DRAM, the
       slot count matches the owners.

15 and 5 cycles are the longest waits that the pick model reaches (covers on
every value were run once). They are the limits, so that any change that
lengthens a wait fails. Since the oldest entry always issues within a bounded
time and a younger entry becomes the oldest once the older ones have left,
every accepted request completes while the host delivers its write data and
takes its read data.

Results
-------

Two threads, rumur 2025.02.02, on the project machine:

.. list-table::
   :header-rows: 1

   * - Run
     - Expected
     - States
     - Rules fired
     - Time
   * - ``dmc_messages``
     - no error
     - 4,007,732
     - 15,458,920
     - 166 s
   * - ``dmc_pick``
     - no error
     - 4,679,653
     - 13,737,196
     - 220 s
   * - ``pick_same_id``
     - same-ID reads issued out of arrival order
     - 2,363
     - 2,961
     - 0 s
   * - ``pick_row_held``
     - oldest entry starved
     - 1,592,872
     - 3,716,031
     - 54 s
   * - ``pick_short_tras``
     - PRE of the row that the entry hits
     - 170
     - 199
     - 0 s
   * - ``messages_slot_reuse``
     - write-buffer slot with two owners
     - 37,790
     - 104,312
     - 0 s
   * - ``pick_bank_held`` (``model-fault-all``)
     - oldest entry starved
     - 6,332,987
     - 17,473,328
     - 281 s

The two passing models give the same counts on every run. A failing run stops
at the first error that either thread reaches, so its count changes a little
from run to run. ``pick_bank_held`` takes out the rule that the block already
had for a row-hit stream. It is kept out of ``model-fault`` because it runs
close to the 300 s limit. Other jobs shared the machine (load about 10 on 15
cores) during these runs.

Counterexamples
---------------

Each counterexample below was found by the checker. The trace is given in the
model's terms, and the bench test in the block's. Where the block needs a
bound on a wait, the bench takes it from the specification, since the model's
bounds hold only at its reduced timing.

C1. Younger PRE closes the oldest entry's row (rule incomplete)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With only the rule that the specification states (no younger first burst in
the bank of an oldest entry that needs a PRE), the pick model starves the
oldest entry. A write W to bank 0 row 0 is the oldest, a read R to bank 0
row 1 is younger, and reads to bank 1 arrive one after another. R opens row 1
while W still lacks its data. When W has its data, it precharges row 1 and
opens row 0. In the next cycle W's row-hit flag is stale, so a bank-1 read
starts its bursts. W now hits, but its first burst must wait for the bank-1
read, and W has no other command. R is the oldest ready entry, and it
precharges W's row. W opens row 0 again, the next bank-1 read starts in the
stale cycle, and the pattern repeats every six cycles. With a limit of 24 the
wait reached 24 in this loop after 4.8 million states. The check
``pick_row_held`` in ``model-fault`` keeps this case.

The fix is the rule in decision D1: while the oldest entry hits the open row of
its bank, no younger entry precharges that bank.

Bench test: ``test=order`` ends with this sequence, and ``+test=starve`` runs
it alone. W goes to bank 0, row A (row 70), with its eight words held back 10,
14, 19 and 25 cycles in four attempts, while row B of R is open. Right after W
comes a read R to bank 0, row B, then 240 reads to bank 1, all row hits with
different IDs, with ``host_rd_ready`` held at 1. Expected: from the ACT of row
A that follows W's last word, the pins show no PRE to bank 0 before W's first
WR, W's first WR comes within 32 cycles of that ACT, and younger bank-1 reads
are still waiting when it comes, within the specification's bound for the
oldest request (32 cycles from the ACT of its row). ``+test=starve_read`` is
the mirror case, an oldest read behind a stream of row-hit writes to bank 1,
with the same expectations for its first RD. A refresh's PRE all closes
row A, and the count then starts again at the next ACT of row A, but the time
that row A was open before it is held to the same 32 cycles.

C2. Row-hit write stream against an older row miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the bank rule that the specification already has (design review,
row 4), a read R to bank 0 row 0 waits behind writes to one block in bank 0
row 1. Each write is a row hit, and each resets the write recovery, so the
bank can never be precharged. The pick model repeats this every four cycles;
with a limit of 40 the wait reached 40 after 13.9 million states and 585 s.
This confirms the rule, and ``pick_bank_held`` keeps the case.

Bench test: ``test=refresh``, the design review's test for row 4. Reads to
bank 0, row 7, each behind a sustained stream of row-hit writes to bank 0,
row 2, with refreshes falling due during the stream. Expected: each read
returns within the wait that the test allows, and every REF comes within the
32 cycles of the specification.

C3. Same-ID reads out of order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the same-ID hazard, a write to block X (bank 0) whose data has not yet
arrived, a read of X with ID 0, and a read of block Y in bank 1 with ID 0 let
the read of Y issue first, within a few thousand states. This is the case of the design
review, row 1, and ``pick_same_id`` keeps it.

Bench test: ``test=order``, the design review's test for row 1. A write to X
with its words held back, a read of X with ID 7, then 32 reads with ID 7 that
are row hits in another bank. Expected: no ID-7 read returns before the read
of X, and all 33 return once the words arrive, also with the read data held
back at first.

C4. Stale row-hit flag and a short tRAS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With tRAS of one core cycle, an entry that has just opened its row sees its own
stale row-hit flag (still 0) in the next cycle together with can-precharge,
and precharges its own row. The checker finds it within a few hundred
states (``pick_short_tras``). At tRAS of 2 or more, can-precharge is still 0 in the
stale cycle, and the model shows no wrong command in it. The default
``t_ras`` is 4, and a value of 1 is below every DDR2 part, but the pick relies
on the bound as well as the DRAM does (decision D6).

Bench test: ``test=order`` ends with it, and ``+test=short_tras`` runs it
alone. It first writes ``TIMING0`` with ``t_ras`` = 1 and ``t_rcd`` = 1 and
expects them to read back as 2, the stored minimum, and 1. With ``t_rcd`` = 1
and ``t_ras`` = 2 loaded, 64 writes and then twice 32 reads go to rows 80 and 81
of bank 3 in turn, queued all at once or four at a time, each round starting
right after a refresh. Expected: after every ACT for the oldest request, no PRE
reaches that bank before the oldest request's first burst, and every request
issues.

C5. Write-buffer slot reused before its data has left
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a queue entry is freed at its last WR command, a new write can take the
entry and write its first word into the same write-buffer slot before the
formatter has read the old write's last word. The message model shows it within
a few tens of thousands of states (``messages_slot_reuse``). The fix is decision D8.

Bench test: ``test=random`` ends with it, and ``+test=slot_reuse`` runs it
alone. With ``t_wr`` and ``wdl`` at 15, three rounds of 48 writes to three banks
go into the queue of 24 entries, so that each new write request and its eight
words follow right after the last WR of the write that freed an entry.
Expected: every write reads back with its own data and status ok.

Decisions
---------

These were needed to write the models. Each is written to be copied into the
specification, and the models check the block as decided here.

D1. When the oldest entry is eligible and hits the open row of its bank, no
younger entry may precharge that bank. This is the companion of the existing
rule that keeps younger first bursts out of the bank while the oldest entry
needs a PRE.

D2. An entry is eligible when it has no hazard and, for a write, all its words
are in the write buffer. Only an eligible entry may issue an ACT, a PRE or its
first burst, so a write without its data never opens or closes a row. The two
bank rules (D1 and the existing one) apply only while the oldest entry is
eligible, so younger requests to its bank go ahead while the oldest write
waits for its data. The specification (section DRAM commands) and the RTL
keep the stricter form instead, in which the bank rule holds for the oldest
entry whether or not its data is present, so younger requests to that bank
wait for the host's data. Both forms were checked and both pass (4,488,581
states in the pick model and 3,923,908 in the message model for the
specification's form), so the choice is one of throughput only.

D3. A read additionally needs a free return slot for its first burst, but not
for its ACT or PRE.

D4. While a refresh is due, no entry issues an ACT, a PRE or a first burst. The
request in progress finishes its bursts, then PRE all issues when every open
bank may be precharged, then REF when every bank may be activated. A due
refresh with no request in progress has priority over every entry.

D5. No PRE is issued to the bank of the request in progress until its last
burst has issued.

D6. The can-activate, can-precharge and can-access bits are registered from
the bank state after the cycle's command, so they include it. The row-hit,
data-present and hazard flags are computed from the state at the start of the
cycle and registered, so they lag one cycle. This is correct only for ``t_ras``
of at least 2 core cycles, which the specification must state as the lowest
value of the field.

D7. A write-data word is accepted only for a write request that has passed its
CRC check and lacks words, and it goes to the oldest such write. A word never
waits on a request in the input stage or on one that failed.

D8. A queue entry and its write-buffer slot share an index. The entry is taken
again only after the last word of its write has been read out of the write
buffer for the WR burst, not at the WR command.

D9. The data of each RD burst goes to the oldest return slot that still waits
for data, and a read takes its return slot at its first burst.

D10. The same-address hazard of an entry clears once the older entry to that
block has issued its last burst, because the DRAM executes commands in order.
The same-ID hazard clears once the older read has issued its first burst.

D11. After a CRC failure, the request taken in the same cycle as the failing
one is discarded like every later one, and refresh keeps running. Commands of
the requests accepted before the failure are issued as usual.

D12. After ``rst_core_n`` the first command is PRE all, because the scheduler
does not know which rows the DRAM still has open.

Mistakes in the models themselves
---------------------------------

Two first runs failed on the models rather than on the rules: the message
model copied an undefined entry of the host's write list, and it counted a
read that had issued both in the queue and in its return slot when it set the
order of a new read. Both were fixed in the models. Neither says anything about
the block.
