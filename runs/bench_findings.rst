RTL faults found by the bench and the reviews
=============================================

The testbench, written from the specification alone, found these faults in
the first RTL. Each was fixed at its cause and the run that showed it passes
now.

* An APB setup phase in the two cycles while the APB reset synchronizer was
  releasing was missed, and its access phase then waited for
  ``apb_pready`` forever (``test=reset_traffic``: release at 119,494.7 ns,
  setup at 119,523.3 ns, no ``apb_pready`` for 2,000 cycles). A transfer now
  starts on ``apb_psel`` alone. A directed sweep of the access start over
  cycles 0 to 8 after each reset, at nine clock-phase pairs, failed 9 of 9 on
  the old RTL and passes 9 of 9 now.
* From a random start state (``sim-reset-random``), reset nets that start low
  had no falling edge, so flops behind a closed clock gate and lane flops with a
  stopped clock kept random values, and data outputs were non-zero while their
  valid was 0. The write and host gates now run during reset and the lane
  clears pulse once at the start of the start-up count. 30 of 30 seeds pass.
* ``t_ras`` written as 0 was stored as 1, below the minimum of 2 that the
  ordering model showed is needed (``test=reset``).

The bench itself wrote 0 into ``FAULT.ADDR_BIT`` when it meant to write all
ones, and expected 0xF back; the check was corrected.

The ordering model found that the oldest entry could be starved by younger
precharges of the row it had just opened. The specification now forbids that;
the RTL's rule that a younger entry may precharge a bank only when no ready
entry hits its open row already covered it.

Oldest request starved by a stream of the other direction (fixed)
-----------------------------------------------------------------

The starvation sequence of the ordering model (``test=order``, also
``+test=starve``) failed on the RTL of commit ``da79557``, and the failure was
not the one the model found. The rule against younger precharges holds, since no PRE reaches
bank 0 while the held write W hits row 70. W still did not issue. Its first WR
needs ``t_rtw`` (3 cycles) after the last RD, while the bank-1 reads issue an
RD every 2 cycles and the next read starts its first burst 2 cycles after the
previous one's last, so W was never ready in a cycle where a first burst may
start. Only the next refresh ended the pattern. From ``test=order +seed=3``:

.. code-block:: text

   149456.3 ns BENCH ERROR held write's row open for 103 cycles from cycle 9865 without its first WR, until a refresh closed it
   149456.3 ns order: held write: first WR 2 cycles after its row opened, 14 bank-1 reads started before it and 225 after, 1 refreshes between
   230681.3 ns BENCH ERROR held write's row open for 145 cycles from cycle 16377 without its first WR, until a refresh closed it

The command record of the first attempt of ``+test=starve +seed=3`` shows the
pattern (cycle, command, bank, row or column):

.. code-block:: text

   696 ACT bank 0 row 70
   697 RD  bank 1 col 64
   699 RD  bank 1 col 72
   ...  an RD to bank 1 every 2 cycles
   765 RD  bank 1 col 336

The wait was bounded by the refresh interval (``t_refi`` up to 4095), not by
anything in the pick, so "no request waits forever" held only through refresh.
The pick model leaves out ``t_rtw`` and ``t_wtr``, which is why its 15-cycle
bound did not show this. Sign-off's bench check failed on this run alone (19 of
20 items, ``fail run/test=order,seed=3``), and the mutation check, which needs
every run to pass first, could not run.

The fix keeps younger first bursts of the other direction back while the
oldest request is ready and hits its open row. The queue registers two flags
for this (``oldest_hit_write`` and ``oldest_hit_read``), and the specification
now states the rule (row "Bus direction") and a bound of 32 cycles from the ACT
of the oldest request's row. On the fixed RTL the held write's first WR comes 4
to 8 cycles after its row opened, with younger bank-1 reads still waiting:

.. code-block:: text

   order: held write: first WR 8 cycles after its row opened, 2 bank-1 reads started before it and 237 after, 0 refreshes between
   order: held write: first WR 4 cycles after its row opened, 1 bank-1 reads started before it and 237 after, 0 refreshes between

The mirror case now has a sequence of its own, which ends ``test=order`` after
the ``t_ras`` minimum (also ``+test=starve_read``). An oldest read R to row 76
of bank 0, where row 77 is open, follows two, three, five or eight older
writes to row 78 of bank 1. R is sent only once the first older write has its
data, so the bus carries writes when R becomes the oldest. A younger read of
row 77 and 96 row-hit writes to bank 1 follow, and the host sends each write's
data as soon as it presents the request. The check counts from the later of
R's ACT and the last WR of the older writes. It expects R's first RD within 32
cycles, no PRE to bank 0 before it, and younger bank-1 writes still waiting
when it issues. On the current RTL the first RD came 4 cycles (``t_wtr``) after
the last older WR in three attempts, and 9 cycles after the later of the two
in the fourth, where one younger write had started first (the queue's flag is
a cycle late). Seeds 1 to 6 gave
the same figures, and ``+test=starve`` passes for them too. No refresh fell
into that wait, so the restart at a PRE all was exercised only on the broken
copy. With ``wr_young_ok`` reduced to ``wr_first_ok`` in a copy
(``bench-fault-starve_read_rule``), the write stream held R off until the next
refresh in every attempt and every seed. ``test=order +seed=3`` then fails on
four such errors and on nothing else. From ``+test=starve_read +seed=3``:

.. code-block:: text

   15981.3 ns BENCH ERROR oldest read's row open for 189 cycles from cycle 425 without its first RD, until a refresh closed it
   15981.3 ns starve_read: oldest read: first RD 2 cycles after its row opened, 23 bank-1 writes started before it and 73 after, 1 refreshes between
   27718.8 ns BENCH ERROR oldest read's row open for 181 cycles from cycle 1364 without its first RD, until a refresh closed it
   39656.3 ns BENCH ERROR oldest read's row open for 165 cycles from cycle 2319 without its first RD, until a refresh closed it
   51906.3 ns BENCH ERROR oldest read's row open for 114 cycles from cycle 3302 without its first RD, until a refresh closed it

Surviving mutants
-----------------

Five mutants survived the mutation run. Four of them, and the same stuck
input at the APB clock multiplexer, are now caught by checks against the
specification, each shown failing on a copy of the RTL with the mutant applied
by ``sed`` (``make -f tb/bench.mk bench-faults``, copies under
``$(BENCH_DIR)/fault/``). The fifth changes nothing at the ports while the
timing copy is legal. Every run passes on the real RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 30 22 22

   * - Mutant
     - What it breaks at the ports
     - Check
     - On the broken copy
   * - ``scan_clk`` stuck at 1 at pin A1 of ``u_lane_clk_mux1.u_mux`` (reported
       under the net name ``u_apb_clk_mux.clk_scan``)
     - Lane 1 has no clock in capture mode, so no read returns.
     - Capture mode in ``test=reset`` (also ``+test=capture``)
     - ``reads in capture mode: traffic did not drain in 4000 cycles``
   * - The same stuck input at the APB clock multiplexer
     - No APB transfer ends in capture mode.
     - The same
     - ``APB: no pready``
   * - ``rst_core_n`` inverted for lane 2 in scan mode
     - Lane 2 is held in reset while ``rst_core_n`` is high, so no read returns.
     - The same
     - ``reads in capture mode: traffic did not drain``
   * - Bit 2 of bank 7's row record inverted on each edge that keeps it
     - A request to the row one bit away is taken for a row hit and reads the
       open row.
     - Rows one bit apart in every bank, ``test=fault`` (also
       ``+test=open_rows``)
     - see the table below
   * - Bit 2 of the newest ``t_faw`` count inverted
     - The fifth ACT can come up to 4 cycles early.
     - ``t_faw`` = 20 with the second ACT 0 to 23 cycles after the first,
       ``test=random`` (also ``+test=faw``)
     - see the table below
   * - Bank 6's ``row_event`` stuck at 0 in the precharge permission
     - Nothing while ``t_ras`` is at least 2, because ``can_precharge`` is then
       0 in every cycle after an ACT or PRE.
     - The ``t_ras`` minimum in ``test=order`` (also ``+test=short_tras``)
     - passes, as expected

The last mutant guards the case of ``t_ras`` = 1, which the register map does
not let through. The check that belongs to it is the stored minimum: with the
minimum of ``TIMING0.t_ras`` lowered to 1 in a copy, ``test=order`` fails with
``TIMING0 reads 0x05010201 after t_ras 1 and t_rcd 1``. The mutant stays a
survivor, which the bars allow.

In capture mode ``scan_mode`` is 1, ``scan_en`` is 0, ``core_clk`` and
``apb_clk`` are held low, and ``scan_clk`` carries the edges of the core clock,
so that the host, PHY and lane models keep their timing. The test reads ``ID``
and writes ``IRQ_ENABLE`` on ``scan_clk``, initializes the DRAM through
``CMD``, writes and reads back 16 blocks, applies ``rst_core_n`` alone and does
it again, then returns to functional mode under both resets.

The whole sign-off of commit ``68c709e`` drew a new sample of mutants and
caught 29 of 30 and 17 of 20 of the control ones. Bank 6's ``row_event`` in the
precharge permission survived again, as above. The other three keep a clock
gate open: the write path's ``read_en_next`` stuck at 1 in its gate enable,
``|bank_busy`` stuck at 1 in the scheduler's, and ``|valid_q`` stuck at 1 in
the queue flags' enable. A gate that opens more often changes no value at the
ports, only power, and the bench may not look inside the block, so no bench
check can catch them. ``scripts/idle_power.tcl`` on the routed layout measures
what such a fault would cost; the bench does not, and these three stay
survivors.

Rules shown failing on broken copies
------------------------------------

.. list-table::
   :header-rows: 1

   * - Case (``bench-fault-NAME``)
     - Change to the copy
     - Run
     - Result
   * - ``starve_rule``
     - ``pre_young_ok`` without ``~ready_hit_bank`` (decision D1 undone)
     - ``test=order +seed=3``
     - ``PRE to bank 0 at cycle 9960, after the held write's row opened at
       cycle 9956 and before its first WR``, 14 times
   * - ``tras_clamp``
     - lowest stored ``t_ras`` of 1
     - ``test=order +seed=3``
     - ``TIMING0 reads 0x05010201 after t_ras 1 and t_rcd 1``
   * - ``lane1_scan``
     - ``u_lane_clk_mux1`` scan input tied to 1
     - ``test=reset +seed=7``
     - ``reads in capture mode: traffic did not drain in 4000 cycles (0 at
       the host, 0 queued, 16 returning, 0 words owed)``
   * - ``apb_scan``
     - ``u_apb_clk_mux`` scan input tied to 1
     - ``test=reset +seed=7``
     - ``APB: no pready for read 0x000 after 2001 cycles``
   * - ``lane2_reset``
     - lane 2 reset from ``~rst_core_n`` in scan mode
     - ``test=reset +seed=7``
     - ``reads in capture mode: traffic did not drain in 4000 cycles``
   * - ``bank7_row``
     - bank 7 flips bit 2 of its row record on every edge that keeps it
     - ``test=fault +seed=8``
     - ``RD of block 0x119be2 at the DRAM with no such request waiting``
   * - ``faw_window``
     - bit 2 of the newest ``t_faw`` count inverted before the decrement
     - ``test=random +seed=11``
     - ``DRAM: t_faw (first to fifth ACT) violated, 17 cycles against 20``
   * - ``starve_read_rule``
     - ``wr_young_ok`` without ``!oldest_hit_read`` (the turnaround rule undone
       for writes)
     - ``+test=starve_read +seed=3``
     - ``oldest read's row open for 189 cycles from cycle 425 without its first
       RD, until a refresh closed it``, 4 times
   * - (by hand)
     - bank 6's ``row_event`` held at 0 in ``pre_ok``
     - ``test=order``, ``+test=short_tras``, ``test=random``, ``test=refresh``
     - on the RTL before the turnaround rule, ``test=order`` showed only the
       four errors of that finding, and the others passed

   * - ``apb_late_idle``
     - the APB end returns to idle one cycle after the access phase
     - ``test=reset_transfer +seed=10``
     - ``register pairs: read 0x000, transfer 2 of 38 with apb_psel held: 1
       wait states, expected none``
   * - ``apb_psel_edge``
     - a transfer starts only on a rising ``apb_psel``
     - ``test=reset_transfer +seed=10``
     - ``APB: no pready for transfer 2 to 0x000 after 2001 cycles, apb_psel
       held since the previous transfer``
   * - ``tras_row_event``
     - bank 6's ``row_event`` held at 0 in ``pre_ok``, and the stored minimum
       of ``t_ras`` lowered to 1
     - ``test=order +seed=3``
     - ``DRAM: t_ras (ACT to PRE) violated, 1 cycles against 2``, until the
       bench stops at 30 errors

The slot-reuse sequence passes also on a copy whose write-buffer slot is freed
at the last WR rather than after its last word has been read out
(``release_valid = wr_issue_valid && wr_issue_last``, ``+test=slot_reuse
+seed=11``: 144 writes and reads, no error). The queue entry and the slot are
separate in the RTL, and a new write's words seem to reach the slot no sooner
than the old words leave it, even at ``wdl`` = 15; that margin was not
measured. The test therefore guards decision D8 only as far as this latency
allows.

The first version of the open-row test asked for the row one bit away right
behind the read that opened the row, and the ``bank7_row`` copy passed it: the
queue takes a waiting entry's row hit from the ACT itself, and reads the bank's
row record only for an entry written while the row is open. The test now waits
until one to three reads have used the row before it sends the second request.

No run was added to ``design.json``. Sign-off allows twelve runs, and a copy of
the project with a thirteenth failed its design check with ``fail bench/runs:
13 runs (at most 12)``. Each new sequence therefore ends one of the existing
runs, which are unchanged up to that point (their summary lines match the
earlier logs), and ``+test=NAME`` runs it alone: ``starve``, ``starve_read``,
``short_tras``, ``slot_reuse``, ``faw``, ``open_rows``, ``capture``,
``tras_bound`` (end of ``test=order``) and ``apb_hold`` (end of
``test=reset_transfer``). The twelve runs take about 8 s together.

APB transfers with apb_psel held
--------------------------------

The bench's APB master dropped ``apb_psel`` after every transfer, while the APB
end starts a transfer on ``apb_psel`` alone in its idle state. A bridge may
hold ``apb_psel`` from one access phase straight into the next setup phase, so
the master now also runs chains of transfers in that way
(``+test=apb_hold``, end of ``test=reset_transfer``). Each transfer is judged at
the end of its access phase against the register map: read data, ``apb_pslverr``,
``apb_prdata`` of 0 for writes and errors, no wait state for an APB register and
at least one for a core register. A monitor counts the setup phases that follow
an access phase with ``apb_psel`` still high and must see one for every
transfer after the first of a chain.

* A chain of 38 transfers writes every writable register and reads it back in
  the next transfer (``IRQ_ENABLE``, the four timing registers with their
  stored minimums, ``FAULT``, the five counters, ``IRQ_STATUS``), and mixes in
  ``ID``, ``STATUS``, ``CTRL``, a refused ``CMD`` and unlisted addresses.
* Six chains of 40 random transfers follow, checked against a copy of the
  registers kept by the bench.
* ``rst_apb_n`` is pulsed 32 times, released 1 ns after or 1 ns before an
  ``apb_clk`` edge, and a chain of six transfers starts with its first setup
  phase in cycle 0 to 3 after the release, its first transfer going to ``ID``,
  ``IRQ_ENABLE``, ``TIMING0`` or ``STATUS``.

Every case passes on the RTL as it stands, and the RTL was not changed.
Back-to-back transfers with ``apb_psel`` held are supported: the state returns
to idle at the edge that ends the access phase, so the next setup phase is
seen. A setup phase that ends at the first or second ``apb_clk`` edge after
``rst_apb_n`` rises falls in the reset synchronizer's release, and the
transfer starts one edge into its access phase instead. Its data are right, and
an APB register then answers after 2 or 1 wait states rather than none:

.. code-block:: text

   reset_transfer: first APB register access, setup phase ending at edge 1 to 5 after rst_apb_n: 2, 1, 0, 0, 0 wait states

The interface specification now states both (section "APB transfers" under
"Registers"). Two broken copies show that the chains catch what the old master
could not (table above): ``apb_late_idle`` serves every transfer of the old
master, because its idle cycle hides the extra state, and ``apb_psel_edge``
hangs on the second transfer of a chain.

Survivors of the sign-off of 68c709e
------------------------------------

Each survivor was applied alone to a copy of the RTL with the ``sed`` of
``make -f tb/bench.mk bench-survivors``, and all twelve runs were repeated on
the copy and on the real RTL. The bench prints a digest of every output in
every cycle of each clock (``summary: port digests``). For all four copies
every run passes and both digests equal those of the real RTL, so in these
runs no output differed in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Mutant
     - Why the ports cannot show it
     - Runs with the real RTL's outputs
   * - ``rtl/dmc_scheduler.sv:362``, bank 6's ``row_event`` stuck at 0 in
       ``~row_event`` of ``pre_ok``
     - ``row_event`` is 1 only in the cycle after an ACT or PRE to the bank.
       After a PRE, ``can_precharge`` is 0 in that cycle because the timer's
       ``allow`` (``open_d``) was 0. After an ACT the timer loads ``t_ras`` - 1,
       which is at least 1 because ``TIMING0`` stores ``t_ras`` of at least 2,
       so ``can_precharge`` is again 0. Both flops sit behind the same gated
       clock, so a closed gate holds them together. The term is redundant for
       every value the register map lets through.
     - 12 of 12
   * - ``rtl/dmc_write_path.sv:403``, ``read_en_next`` stuck at 1 in
       ``cg_en``
     - The write path's gate is then always open. Every register behind it
       loads its own value in a cycle where the real enable is 0, so only the
       clock power changes.
     - 12 of 12
   * - ``rtl/dmc_scheduler.sv:529``, ``|bank_busy`` stuck at 1 in ``wake``
     - The scheduler's gate is then always open. In a cycle with ``wake`` at 0
       no command issues, no timer runs and ``cmd_q`` is empty, so every
       register behind the gate loads the value it holds and only the clock
       power changes.
     - 12 of 12
   * - ``rtl/dmc_req_queue.sv:391``, ``|valid_q`` stuck at 1 in
       ``flags_cg_en_q``
     - The queue flags' gate is then always open. The flags of an empty queue
       reach their final values at the last open edge, and the stale row-hit
       and data flags of free entries are written again with each new entry
       before they are read, so only the clock power changes.
     - 12 of 12

The row-event mutant got a test that could show it if it showed at all. The
new ``tras_bound`` sequence (end of ``test=order``, also ``+test=tras_bound``)
writes ``t_ras`` as 0, reads back the stored 2 and loads it, with ``t_rcd`` and
``t_rp`` of 1. For each bank an older write whose data are held back and a
younger read of another row of the same bank follow a read in the next bank.
The younger read opens its row, and the write, which becomes the oldest entry
as the first read ends, precharges that row at once. The read's delay is swept
until the DRAM model sees the PRE exactly ``t_ras`` = 2 cycles after the ACT,
where its ``t_ras`` check is at the bound. Every bank, bank 6 included, reached
it in the ninth attempt (read sent 8 cycles after the write), with no
violation. The mutant copy gives the same outputs, because the PRE comes two
cycles after the ACT and ``row_event`` is 0 by then.

The ports show the mutant only below the stored minimum. With the minimum of
``t_ras`` lowered to 1 as well (``bench-fault-tras_row_event``), the first ACT
to bank 6 in the sequence is followed one cycle later by a PRE from the entry
that opened the row, whose row-hit flag is not yet set, and ``test=order`` fails with ``t_ras (ACT to PRE)
violated, 1 cycles against 2``. With the minimum lowered alone
(``bench-fault-tras_clamp``) the same run shows only the two read-back errors
of ``TIMING0``, and every bank still reaches its PRE exactly 2 cycles after the
ACT. The mutant therefore stays a survivor, guarded by the stored minimum,
which ``bench-fault-tras_clamp`` checks.

The digests cover the twelve runs only and are no proof. The clock gate
survivors would show in the idle power of the routed layout
(``scripts/idle_power.tcl``), which the bench does not measure.

Error capture of release 1.1
----------------------------

The testbench of the patched copy was written from the changed specification
alone, not from the capture's RTL. It found no fault in the capture. Its runs did show three points that the
specification left open, now stated there: that a write to a read-only
register is ignored without an error, that the counters take a word two
edges after its take, so that after ``CTRL.CLEAR`` ``CNT_UNCORR`` counts one
word more than the capture keeps (``test=fault`` checks it at every offset of
the clear sweep), and that ``FAULT.COL`` makes only the two words of its
burst uncorrectable. The bench's clear sweep cannot see the core edge of a
clear, so a clear that dropped the word taken at its own edge would only
shift the sweep by one offset. The unit bench of the capture
(``tests/err_capture_unit_tb.sv``, ``make eco-unit``) drives that edge
directly, and fails on a copy in which the clear wins (``UNIT FAIL 3374
errors``). Five hand-made faults of the capture (no replacement, replacement
every time, OVERFLOW kept by a clear, OVERFLOW on the first capture, a wrong
word count) each failed the unit bench.

Sign-off's mutants on the patched copy caught 29 of 30 and 17 of 20, with
the same four survivors as release 1.0, since the draw follows each
expression's text. The two mutants drawn in the capture (``!clear`` inverted
in ``OVERFLOW``, ``host_rd_ready`` inverted in the take) were caught.

Counters of release 1.2
-----------------------

The reference model counts each error word by its own status one edge after
its take and replays a clear at the core edge that the bench measures, so
``CNT_CORR``, ``CNT_UNCORR``, ``ERR_INFO`` and ``ERR_ADDR`` are checked
exactly wherever the bench reads them. Where the model can't tell the own
status of an eighth word (a stored-cell upset that it does not follow), it
marks that counter unknown and leaves it unchecked until the next clear, as
it already did for the capture. The clear sweep of ``test=fault`` hit each
of the five edges from two before to two after the take once for each of its
eight cases, and printed ``-2:1/1 -1:1/1 0:1/1 1:0/1 2:0/1`` for each. The
new bench fails on the RTL of release 1.1 and on a copy whose counters take
a word two edges late. No case failed on the RTL of 1.2.

Sign-off's mutants on the copy with both patches caught 29 of 30 and 17 of
20, with the same four survivors as before. None of the 50 was drawn in the
changed logic, so the scores say nothing of it. Four faults of it were made
by hand and run on the bench, and each failed: the take term of the count
stuck at 1 (``test=fault``, ``test=reset_transfer``), the gate request of an
error word at the port removed (``test=fault``, ``test=reset``,
``test=reset_transfer``), the interrupt events dropped from the gate
request (``test=fault``), and the count two edges late (``test=fault``). The
gate request stuck at 1 costs only power, and no test of function can catch
it. The hand-made copies are not kept, except the last one, which ``make
eco2-unit`` runs on the unit bench (``UNIT FAIL 22 errors``).

The DDR2-400 grade's bench on release 1.2
-----------------------------------------

The grade's bench (``eco/release_2_0_bench.patch``) runs the 12 runs at 10 ns
and at 12.5 ns, and the cases of review rows C4, C10 and S1 to S14 in runs of
their own at both periods (``make g400-bench-cases``). At 12.5 ns the 12 runs
give the same port digests and ``FIGURE`` lines as the bench of 1.2 on the
RTL of 1.2. At 10 ns every run passes, and sign-off's coverage and mutants
pass with the same four survivors. Two cases found what 1.2 does outside the
specification's rules, and no case found a fault against them.

* ``test=stream`` fails on 1.2 at both periods. With the lanes at 0.98 of the
  core period, ``host_rd_valid`` is low for one cycle between words 1 and 2
  of the first read of a 64-read stream (``BENCH ERROR lanes at 0.98 of the
  core period, read stream: host_rd_valid fell 1 times between the first
  and the last word``), then stays high to the end. The specification does
  not ask for an unbroken stream, so this is a miss against the grade's goal
  for its read-data port (review row S1), kept as the case that the grade's
  RTL must pass. The run is left out of sign-off's extra runs, since every
  run there must pass without a mutant.
* After a ``CTRL.LOAD`` that raises ``t_refi`` from 64 to 312, 1.2 issued the
  next REF on the old 64-cycle schedule, which the model reported as ``REF 1
  is 250 cycles off``. The specification does not say when the first
  refresh after a new ``t_refi`` falls due, so ``test=pick_sweep`` keeps the
  interval at 64 to its end, and the question stays open for the
  specification.

The cases of rows S1 to S14 were each written against the specification and
run on 1.2; apart from ``test=stream``, which fails there, none was run on a
broken copy of the RTL to see it fail.

Clock gates in the idle window
------------------------------

Sign-off's mutants leave clock-gate enables stuck open as survivors on every
release: ``|bank_busy`` in the scheduler's ``wake`` and ``|valid_q`` in the
queue flags' enable on 1.0 and 2.0, and ``read_en_next`` in the write path's
enable on 1.0. The locked bench looks only at the ports, so ``make
gate-idle`` checks them from inside. A wrapper holds the bench's top
unchanged and, through the idle window of ``test=workload +seed=1``, samples
the block's seven registered gate enables at every core edge. While the block
is idle only the refresh timer runs, and it wakes the scheduler alone, so the
scheduler's gate may open only in spans of at most t_rfc + t_rp + 4 edges and
in no more spans than the window holds REF commands (one more for each end of
the window that cuts a span), and the other six gates must stay closed.

.. list-table:: make gate-idle, idle window of 1,579 core edges with 5 REF (t_rfc 16, t_rp 2)
   :header-rows: 1

   * - Copy
     - Scheduler's gate low
     - Gate that fails
     - Result
   * - 1.0 (12.5 ns) and 2.0 (10 ns)
     - 94.62% of edges, 5 spans of 17 edges
     - none, the other six low on every edge
     - GATE IDLE PASS
   * - ``|bank_busy`` stuck at 1, 1.0 and 2.0
     - 0%
     - scheduler's, one span of 1,579 edges
     - GATE IDLE FAIL
   * - ``|valid_q`` stuck at 1, 1.0 and 2.0
     - 94.62%
     - queue flags', open on every edge
     - GATE IDLE FAIL
   * - ``read_en_next`` stuck at 1, 1.0
     - 94.62%
     - write path's, open on every edge
     - GATE IDLE FAIL

The rule takes about four minutes on four threads (C++ built without
optimization, since 2.0's bench compiles to one 13 MB file) and runs in CI.
It does not count towards sign-off's mutant bars, which use the locked bench
alone, so those mutants stay survivors there. It was not run with other
seeds or timing sets, in capture mode, with a PRE all inside the window, or
on a gate held open a few edges too long.

The grade's bench on release 2.0
--------------------------------

* ``test=reset_transfer`` fails at 12.5 ns on 2.0 with the seed of the design
  description (10): "rst_apb_n 75 ns into CTRL.CLEAR: the clear is not made,
  although an earlier pulse found it made". Over seeds 1 to 12 at 12.5 ns,
  release 1.2 fails the same check with seeds 3, 4 and 7, and 2.0 with seeds
  5, 6, 9 and 10, always at the pulse 75 ns into the transfer. At 10 ns, the
  grade's period, every seed passes on both.

  The cause is the bench's expectation, not the RTL. A clear is made at the
  fourth core edge after the APB side raises its request, and ``rst_apb_n``
  resets the core end of the handshake at once, so a clear whose edge has not
  come is dropped, as the specification's rule for ``CTRL.CLEAR`` and
  ``rst_apb_n`` says. At 12.5 ns, 100 ns holds five APB and eight core cycles,
  so that edge lies 68.0, 70.5, 73.0, 75.5 or 78.0 ns after ``apb_psel``
  rises, whichever phase the traffic before the step leaves. The sweep steps
  by 5 ns and expects the clear, once found made, to be made at every later
  step, which holds only with one phase throughout. A step at 70 ns on the
  68.0 ns phase followed by one at 75 ns on the 78.0 ns phase fails. The
  specification gives no fixed delay for a register access (the clocks are
  asynchronous), so the check asks for more than it does. At 10 ns an APB
  cycle is two core cycles, the phase never moves and the edge is at
  61.7 ns. A trace of every pulse on seeds 1 to 12 (408 pulses on 2.0 and 360
  on 1.2 at 12.5 ns, scratch copies with ``$display`` lines) found each one
  made exactly when the clear's edge came before ``rst_apb_n`` fell. In a
  scratch copy of the bench whose sweep starts each write on a grid of five
  APB cycles, as its capture sweep already does, every seed passed at both
  periods on 2.0. The locked bench is unchanged and the 12.5 ns run of 2.0
  stays failing. Release 1.0's bench has no such sweep and passes seeds 1 to
  12 at 12.5 ns.

  Two weaknesses came out of the trace. A copy whose core end of the
  handshake is not reset by ``rst_apb_n`` (which breaks the rule that a clear
  not yet made is never made) passed every seed at 10 ns: neither sweep pins
  the edge where not made turns into made, and a check at the ports would
  need the specification to state the clear's delay. And ``rst_apb_n``
  clears the core end's state asynchronously, which feeds the data inputs of
  counters and capture registers that only ``rst_core_n`` resets. A fall of
  ``rst_apb_n`` within their setup window before the clear's edge could leave
  part of them cleared in silicon. The simulator has no delays, so this was
  neither simulated nor timed. It is listed in the release notes.
* The bench's own faults of release 1.0 (``tb/bench.mk``) for the row event
  (``tras_row_event`` and the survivor ``row_event6``) edit a line of the
  scheduler that 2.0 no longer has, so on the copy of 2.0 their scripts would
  change nothing and their rules fail. They run only on 1.0's RTL.
