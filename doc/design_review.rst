Design review
=============

The plan was reviewed against the requirements alone, before design work, by
working concrete cases through it. A second review of the plan added cases
R1 to R5. A third review took the plan after the queue depth of 24, the slew
limits by net class and the lower placement densities, and added Q1 to Q5.
The error capture of release 1.1 was reviewed in the same way, with the
requirements and the changed plan, and added E1 to E7. The capture's
address queue, which replaced a second read port after those rows, was
reviewed again and gave no failing case. The counters' change of release
1.2 was reviewed with only the requirements, the changed section of the
interface specification (Error capture) and the counters' pipeline in the
RTL, by working clears at each edge around a take, a counter's own clear, the
eighth word, two words in a row, saturation, the counters' gated clock and a
reset of one domain through that pipeline, and added C1 to C10. The changes
proposed for the DDR2-400 grade (implementation plan, Speed grade 400) were
reviewed with only the requirements, that section and the units' RTL of
release 1.2, by working each change through a full and an empty skid buffer
with the ready falling at each edge, the pick's pipeline with a request
arriving, becoming ready or a refresh falling due at each edge, bank timing
at the first cycle after a command, and a reset of one domain alone, and
added S1 to S14. Their fixes are in the plan and in the RTL of release 2.0.
On 2.0 every S case but ``test=stream`` passes at 10 and 12.5 ns, and each
fails on a scratch copy with one fault planted in the changed logic (``make g400-case-faults``,
recorded in ``runs/release_2_0.rst``). Each row gives the
failing case, its severity, the fix that the specification or the plan now
carries and the test or run that covers it. The test names
are the bench runs (``+test=NAME``) and the project's scripts.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Same-ID reads that may issue out of order but must return in order. A
       write to block X holds its data back, a read of X with ID 7 waits
       behind it, and 32 younger ID-7 row-hit reads take every return slot and
       cannot drain behind the older read, which never gets a slot. In a
       milder case a younger row hit waits 25 cycles in the return buffer.
     - high
     - Same-ID reads issue in arrival order. A younger read whose ID matches an
       older unissued read is not ready.
     - ``test=order``: held write data, blocked read, 32 same-ID row hits; the
       row-miss and row-hit pair with the latency assertion. Ordering model.
   * - 2
     - A request whose CRC fails is handled by its command bit, which may be
       the wrong bit. A read taken for a write swallows the next write's data,
       and every later write is paired with the wrong data.
     - high
     - Any CRC failure on entry is fatal. Both host request channels stop,
       the failure is counted and raises ``apb_irq``, and only ``rst_core_n``
       resumes traffic.
     - ``test=crc``: a flipped command bit, ID bit and address bit, each in its
       own reset epoch.
   * - 3
     - The lane clock stops after the last data edge, but the captured word was
       written into the elastic buffer one lane edge later, so the last word of
       a read never reaches the core.
     - high
     - Each lane word is written from the pins straight into the elastic
       buffer, and the Gray pointer advances on the sampling edge.
     - ``test=lanes``: the PHY model stops each lane clock right after the
       last data edge of isolated single reads on every lane.
   * - 4
     - Oldest-ready-first with per-bank readiness lets a row-hit write stream
       in a bank starve an older row miss in that bank, and a due refresh whose
       precharge never becomes legal.
     - high
     - When the oldest entry or a due refresh needs a PRE in a bank, no younger
       request starts its first burst in that bank.
     - ``test=refresh``: a sustained row-hit write stream against an older row
       miss and a due refresh, with the refresh interval and a bounded wait
       asserted. Ordering model liveness.
   * - 5
     - REF could fall between one request's bursts, but DDR2 REF is all-bank
       and needs every bank precharged.
     - medium
     - A due refresh waits for the request in progress, precharges all banks
       and then issues REF.
     - ``test=refresh``: refresh falls due in each cycle of a request's
       bursts, and the DRAM model checks that every bank is idle at REF.
   * - 6
     - A read in the first cycle after ``rst_core_n`` issues before the lane
       resets are released, and a REF just before a short reset is followed
       by a precharge inside tRFC.
     - high
     - A start-up count of 32 cycles covers tRFC and the read latency. No
       command issues before it, and the host port opens only after software
       initialization.
     - ``test=reset``: a read in the first cycle after reset, and a reset right
       after a REF at the minimum reset length, with tRFC checked.
   * - 7
     - Wrong-address detection covered only the 32 beats of a request, but a
       fault on the address pins hits one command, which is one burst.
     - medium
     - The code detects every address difference within every host word, which
       is stronger than within every burst (see R1 and R5).
     - ``make check-ecc`` (rank of every host word's address matrix and the
       beat-order faults); ``test=fault``: injection on the driven row and
       column.
   * - 8
     - The read-return budget left out the return SRAM's write-to-read
       turnaround of one cycle.
     - low
     - Budget corrected to 9 cycles against the limit of 12.
     - The bench's read-return latency assertion in ``test=latency``.
   * - 9
     - The core clock insertion had no budget. From a north-edge pin to the far
       south corners is 2.3 to 2.6 mm, which reaches about 3.5 ns at the slow
       corner with the mux and gate.
     - medium
     - The clock pin is at the middle of the north edge with the gates beside
       it, and the budget is about 3.0 ns.
     - The clock-tree trial on the trial floorplan and the insertion-delay
       script on the routed layout.
   * - R1
     - Address columns that change with the burst index give each burst its
       own matrix. Data from a wrong burst then gives ``M0(A) xor M1(A')``,
       which can be zero although each matrix has full rank, so another
       burst's data returns as ok.
     - high
     - The address columns depend only on the beat's position in the burst.
       The beat-order changes that faults on A2 to A0 cause are checked
       separately.
     - ``make check-ecc``; ``test=fault`` with column bits A0 to A5 flipped.
   * - R2
     - After a CRC failure ``host_wr_ready`` stays low, so an earlier write
       never gets its data and a read of the same block waits behind it
       forever.
     - high
     - The block keeps accepting the words still owed to writes accepted
       before the failing request, and then holds ``host_wr_ready`` low.
     - ``test=crc``: a write accepted before the bad request with its data
       still outstanding, and a read of the same block behind it.
   * - R3
     - Traffic resumed after ``rst_core_n`` alone with default timing while
       the DRAM's setup was lost, and nothing held refresh back during the
       DRAM's initialization wait.
     - medium
     - ``rst_core_n`` drives CKE low and resets the timing copy. The scheduler,
       refresh and host port wait until software has initialized the DRAM
       through ``CMD`` and written ``CTRL.LOAD``. Memory contents are lost.
     - ``test=reset``: a host request in the first cycle after reset waits
       for ``INIT_DONE``; the DRAM model checks the initialization order.
   * - R4
     - A good read of X accepted just behind a bad-CRC write to X would enter
       the queue with no older entry for X and return the old contents as ok.
     - high
     - Every request accepted after the failing one is discarded without
       execution or response.
     - ``test=crc``: a read accepted in the cycle right after the bad request.
   * - R5
     - Detection guaranteed per burst lets the first host word of a burst
       leave with status ok when only its second word detects the wrong
       address.
     - medium
     - Rank 27 over each four-beat host word.
     - ``make check-ecc``.
   * - M1
     - Found by the ordering model. A write W is the oldest in bank 0 row 0, a
       younger read R needs row 1 and bank-1 reads keep arriving. R opens row 1
       while W lacks data, W then reopens row 0, and R, oldest ready in the
       next cycle, precharges it again, every 6 cycles.
     - high
     - While the oldest request hits the open row of its bank, no younger
       request precharges that bank.
     - Pick model (``make model``, and ``make -C model model-fault`` shows the
       starvation without the rule). The bench repeats the sequence in
       ``test=order`` (alone as ``+test=starve``). It also found that the
       bus turnaround let the same read stream starve W, which the model
       leaves out; younger requests of the other direction now wait for a
       ready oldest row hit.
   * - P1
     - Idle (refresh only, lane clocks stopped) left 2,676 flops on the
       ungated core root, mostly the queue's age matrix, pair flags and bank
       one-hot and the scheduler's bank machines, and idle power was 29% of
       full load against 15%.
     - high
     - The queue's entry-written registers moved to the queue gate, and a
       sixth gate clocks the scheduler and the rarely changing core
       registers, with an enable decided a cycle ahead. A seventh gate clocks
       the queue's entry flags and count while the queue holds or takes a
       request. 312 flops run in every cycle, most of them synchronizers,
       PHY pin registers, the refresh counter and the host port's input
       register, on an eighth gate that is always open.
     - ``scripts/idle_power.tcl`` on the routed layout; the bench's twelve
       runs, which pass with the gates.
   * - Q1
     - The clock-path limit of 0.5 ns lets repair leave clock pins up to
       0.425 ns at ss. Clock-buffer slews scale by about 1.55 from ss to
       typical, so sign-off's 150 ps at typical is about 0.24 ns at ss, and
       seven stages at 0.425 ns in place of 0.15 ns would add 0.75 to 0.85 ns
       of insertion delay, over the 3.5 ns limit.
     - high
     - None to the limit. The tree is built to its 0.15 ns aim and the
       limit only bounds repair. The insertion delay, skew and slew at every
       pin of every tree are measured at each corner and mode and fail
       ``make signoff`` where over, and sign-off holds the clock pins to
       150 ps at typical.
     - ``scripts/clock_tree.tcl`` on run 51: core clock 2.986 ns, slowest
       slew 0.331 ns at ss, on an upper net; sign-off's clock-pin slew.
   * - Q2
     - The plan names no measurement of the clock-path slew that the SDC
       limits, and the scan clock's net to the five clock muxes carries no
       clock in functional mode.
     - medium
     - The plan now names the clock-tree script, which reads every tree pin
       in both modes at ss, tt and ff.
     - ``scripts/clock_tree.tcl`` in ``make signoff``, six runs.
   * - Q3
     - The SRAM inputs' 0.5 ns is held only in the flow's copy of the SRAM
       Liberty. Sign-off holds them to the 1.5 ns design limit, so a 1.2 ns
       edge at an SRAM address pin would pass.
     - medium
     - An own script reads the slew of every SRAM input on the routed
       layout at ss and ff and fails ``make signoff`` over 0.5 ns.
     - ``scripts/sram_slew.tcl`` (``make check-sram-slew``), with its bad
       input.
   * - Q4
     - The inner channel's 175.2 um was derived with the write registers at
       a density of about 0.49. At 0.375 they need 13.4 um in place of
       10.2 um, so the channel is about 3 um short and the surplus spills
       into the column gaps or the channel's mouth. The floorplan table
       still gave lane fences at 25%.
     - medium
     - The channel stays at 175.2 um, since the 3 um fit in the 45 um kept
       for the write path's own logic; the table gives the new densities.
     - Run 51: global routing ends with no overflow, none in the channel or
       its mouth, and detailed routing with no violation.
   * - Q5
     - The plan gives no placed count at depth 24, so the choice of depth
       cannot be checked from it, and the RTL freeze section names no report
       for the change.
     - low
     - The RTL freeze section names the sizing record, with the placed
       counts at depths 24 and 28 on the current flow.
     - ``runs/sizing.rst``, runs 42 to 51.
   * - E1
     - ``ERR_ADDR`` and ``ERR_INFO`` are read in two accesses, about 14 core
       cycles apart. A capture made between them, or an uncorrectable word
       that replaces a corrected capture, pairs one read's address with
       another read's ID and status.
     - medium
     - The specification gives the read order (``ERR_INFO``, ``ERR_ADDR``,
       ``ERR_INFO`` again, accepted when both are equal). A capture and a
       replacement each change ``ERR_INFO``, and a replacement happens only
       once, so the second try succeeds.
     - ``test=fault``: an uncorrectable read is released between the first
       ``ERR_INFO`` read and the ``ERR_ADDR`` read of the procedure over a
       held corrected capture; the first try must differ and the second
       must give the uncorrectable read's address and info.
   * - E2
     - Error words taken after software's last read of ``ERR_INFO`` and
       before its clear are lost from the capture, although the first text
       said that no error word is lost to a clear.
     - medium
     - The clear stays unconditional, as the register's definition asks.
       The specification now states the window and that the counters and
       ``IRQ_STATUS`` still show those words.
     - ``test=fault``: the clear sweep, where a read that ends before the
       clear's edge leaves ``VALID`` at 0 and the counters still count it.
   * - E3
     - The counters take a word two edges after its take, so after a
       ``CTRL.CLEAR`` at the edge after a take the counter holds 1 while
       ``VALID`` is 0.
     - low
     - Stated in the specification. The counters keep their timing, since
       they are unchanged from release 1.0.
     - ``test=fault``: the ``CTRL.CLEAR`` pass of the clear sweep checks
       ``CNT_UNCORR`` against the captured word at every offset.
   * - E4
     - The plan did not say that the read data is masked with ``VALID``. The
       fields sit behind the host return's gate, which a clear in an idle
       cycle does not open, so an unmasked read after a clear returns the
       old address.
     - low
     - The plan states the mask. The fields need no edge at a clear.
     - ``test=reset``, ``test=fault`` and ``test=reset_traffic``: both
       registers read 0 after every clear and reset.
   * - E5
     - The plan did not say that the new flip-flops join the scan chains,
       while the specification puts every flip-flop on a chain.
     - low
     - The change on the layout swaps them for their scan twins and stitches
       each into the chain ahead of the nearest flop of its clock.
     - The scan shift simulation on the layout of release 1.1.
   * - E6
     - The plan counted 400 gates. The 22-bit, 32-way read port of the slot
       table alone takes about 260 to 680 cells.
     - low
     - The plan gives the count of the change as built: the address comes
       from a queue of two read addresses, not from a second read port, and
       the change adds 95 flip-flops and about 500 gates.
     - The change's record, with the cells that it added.
   * - E7
     - The outcome of ``rst_apb_n`` during the APB transfer of a clear was
       not stated. The core makes the clear in one cycle, so it is made or
       not, but the transfer never ends.
     - low
     - The specification states that a clear made by the core stays made.
     - ``test=reset_traffic`` resets the APB side alone in mid-traffic with a
       capture held and reads it back. ``rst_apb_n`` during the clear's own
       transfer was not tested in release 1.1; release 1.2 tests it (C6).
   * - C1
     - ``CTRL.CLEAR`` one edge after an uncorrectable word's take (release
       1.1): the counters took the word two edges after its take, so
       ``CNT_UNCORR`` read 1 while the capture had dropped the word and
       ``VALID`` read 0.
     - high
     - The counters take each error word one edge after its take, so a clear
       at any edge drops or keeps a word in the counters and the capture
       alike. A clear at the take's edge or before keeps it, one or two edges
       later drops it.
     - ``test=fault`` (``CTRL.CLEAR`` and ``ERR_INFO`` writes with the take
       placed from three edges before to three after the clear's edge, for
       corrected and uncorrectable words 0 and 7: kept at -2, -1 and 0,
       dropped at +1 and +2, every edge hit); ``make eco2-unit``, exact
       edges, and its copy that counts two edges late fails.
   * - C2
     - An eighth word whose own data was good, after an uncorrectable word of
       its read and a clear between them, was counted by the read's worst
       status, so ``CNT_UNCORR`` read 1 with ``VALID`` at 0.
     - high
     - ``CNT_CORR`` and ``CNT_UNCORR`` count each word by its own status, as
       the capture takes it. ``IRQ_STATUS`` keeps the status at the port.
     - ``test=fault``: every clear between word 0 and the eighth word leaves
       the eighth uncounted and uncaptured, and ``IRQ_STATUS`` still reads
       the flag that the eighth word alone set.
   * - C3
     - The counters' clock gate has a registered enable, so a counter that
       changes one edge after the take needs the request in the take's own
       cycle. The interrupt events came a cycle later, and the counter would
       miss the word whenever the gate was otherwise closed.
     - high
     - The register block also asks for the gate while the head word has an
       error of its own (``ecc_count_wake``).
     - ``make eco2-unit`` gates the counters' clock from the request alone;
       a copy of the bench's RTL without the term fails ``test=fault``,
       ``test=reset`` and ``test=reset_transfer`` (run by hand, not kept).
   * - C4
     - The two-access read of ``ERR_ADDR`` and ``ERR_INFO`` promised success
       at the second try, but ``ERR_INFO`` can change three times between
       clears: the capture, the first ``OVERFLOW`` and one replacement.
     - low
     - The specification bounds the tries at four.
     - ``test=torn_read`` of the DDR2-400 grade's bench (run of its own):
       the capture, the first ``OVERFLOW`` and one replacement each land
       inside one of three tries, and the fourth try is accepted with the
       model's values. It passes on the RTL of 1.2 at 10 and 12.5 ns.
   * - C5
     - Software that reads ``ERR_INFO`` before a counter can see a word in
       the counter that its capture read missed.
     - low
     - The specification says to read the counters first.
     - The bench's agreement check after each clear reads the counters, then
       ``ERR_INFO``.
   * - C6
     - ``rst_apb_n`` during the APB transfer of ``CTRL.CLEAR`` (review row
       E7): whether the counters and the capture could be cleared apart, and
       what software knows afterwards.
     - medium
     - Both are cleared at one edge by one decode, and the handshake of the
       core end is reset at once with the APB domain, so a clear not made
       when the reset falls is never made. The specification says so, and
       that software writes the clear again after the reset.
     - ``test=reset_transfer``: ``rst_apb_n`` at every 5 ns of a clear's
       transfer with counters and capture non-zero; 14 cut transfers found
       the clear made and 14 not, none in part.
   * - C7
     - A fourth status code would be captured as corrected and counted by
       neither counter.
     - low
     - None needed. The corrector gives only OK, corrected and uncorrectable,
       and a word's own status is the worst of its beats' or uncorrectable
       after a lane overflow (``dmc_secded_correct``, ``dmc_read_return``).
     - Read in the RTL; no test.
   * - C8
     - The counters' event bits now come from ``host_rd_ready`` through the
       take, not from a register, on a path from the read return to the
       register block.
     - medium
     - The plan derives the path (Change of release 1.2).
     - Sign-off's slack in both modes at every corner; the changed paths
       read 2.4 ns of setup slack at the slow corner
       (``runs/eco_release_1_2.rst``).
   * - C9
     - Which core edge a clear lands on can't be set from the ports, so the
       bench can't place a take exactly against it.
     - low
     - The bench measures the clear's edge with a sweep of an uncorrectable
       read (17 core edges after the aligned APB edge at every offset) and
       places the takes from it.
     - ``test=fault``. A clear that dropped the word taken at its own edge
       would shift that measurement by one and pass there, so ``make
       eco2-unit`` checks the exact edges.
   * - C10
     - A counter's own clear (a write to ``CNT_CORR`` or ``CNT_UNCORR``)
       against an increment at the same edge, and saturation at 0xFFFF.
     - low
     - Both agree with the specification: the clear wins, and a saturated
       counter cleared after a take reads 0 or 1 as for any other value.
     - ``make eco2-unit`` writes each counter at every edge around a take.
       ``test=saturation_clear`` of the DDR2-400 grade's bench saturates
       ``CNT_UNCORR`` and brings ``CNT_CORR`` to 0xFFFF at the clear's edge,
       with takes at edges -4 to +3 of ``CTRL.CLEAR``. It passes on the RTL of
       1.2 at 10 and 12.5 ns.
   * - S1
     - The read-data port with a registered take keeps a credit count of five: a
       word's credit returns one edge later, so five words pass in six cycles
       and the port idles one cycle in six. Row-hit reads then back up into
       the return buffer.
     - high
     - The credit count grows to six, with the skid buffer at four entries beside the
       two output registers.
     - ``test=stream``: 64 row-hit reads with ``host_rd_ready`` high,
       ``host_rd_valid`` judged in every cycle. It fails on 1.2: one
       cycle without a word between words 1 and 2 of the first read,
       with lanes at 0.98 of the period. The specification does not
       ask for it, so the miss is kept as the target of the grade's
       RTL.
   * - S2
     - With the registered take, the capture of the last word of a read acts one edge
       after the host's gate has closed, and the capture's ID, word and
       address come from a register already loaded again.
     - high
     - ``host_rd_valid`` joins the host gate's busy term; the capture reads the taken
       word from the register that it left.
     - ``test=capture_edges``: only word 7, then only word 0 corrected, with
       the queue idle. Passes on 1.2.
   * - S3
     - The counters' gate is asked for from the word now at the port, not the word
       taken one edge earlier, so a corrected word followed by a clean one is
       lost from the count.
     - high
     - The counters' gate is asked for in the cycle of the registered take, from the
       taken word's own status.
     - ``test=capture_edges``: a corrected and an uncorrectable word as word
       3 and as word 7, each followed at once by a clean word. Passes
       on 1.2.
   * - S4
     - The rule for ``CTRL.CLEAR`` at each edge around a take moves by one edge with
       the registered take, and the plan did not state it.
     - medium
     - A clear in the take's cycle or the next keeps the word in the capture and the
       counters; two cycles after, it drops it from both. The specification is
       to say so.
     - The clear sweep of ``test=fault`` and ``make eco2-unit`` cover the
       present rule. The new rule is to be tested with the grade's
       RTL.
   * - S5
     - The 2:1 output select drives 76 pins, and an empty output register would show
       its old word while ``host_rd_valid`` is low.
     - medium
     - The select is kept in one copy per byte, and a register is zeroed at the edge
       after its word leaves unless it is loaded again.
     - The scoreboard's check that data outputs are 0 while their valid is 0,
       in every run (8,618 cycles in ``test=stream``). The select's
       timing is for the grade's routed worst paths, not yet run.
   * - S6
     - With a registered valid on the write-data port, a ready that reads only the
       word count admits a ninth word of a request with nothing owed, which
       overwrites word 0 of the finished write.
     - high
     - Ready counts the word in the input register and the one that may arrive now;
       the last-flag check moves one cycle.
     - ``test=write_port``: one and two writes owed, words back to back or
       with a gap before word 7, wrong last flags on words 3 and 7, a
       stray word held when none is owed. Passes on 1.2.
   * - S7
     - A register in front of each lane's elastic buffer holds a read's last word
       when the PHY stops the lane clock right after it, so the read never
       returns.
     - high
     - The lanes keep their RTL; the lane inputs are met in the flow.
     - ``test=lane_stop``: each lane clock stops at the edge of its last
       word, the lanes up to a cycle apart. Passes on 1.2 (worst
       return 9.4 cycles).
   * - S8
     - The read return budget started from 9 cycles where the bench measures 9.22,
       and a lane cycle of 10.2 ns is 1.02 core cycles.
     - low
     - The budget names both figures; no proposed change adds a stage on the path.
     - ``test=stream`` and ``test=lane_stop``, with lanes at 0.98 and 1.02 of
       the period: every read return at most 12 cycles.
   * - S9
     - Barring first bursts for two cycles after a request's last burst makes row-hit
       requests 9 or 10 cycles apart.
     - high
     - The oldest flags are computed over entries not in progress, so the bar stays
       at one cycle and first bursts stay 8 cycles apart.
     - ``test=stream``: first bursts of 64 row-hit reads and of 64 row-hit
       writes exactly 8 cycles apart. That part passes on 1.2.
   * - S10
     - A queue command chosen before a refresh fell due issues after it, and with
       ``t_ras`` of 31 the REF comes up to 29 cycles late.
     - high
     - The refresh timer raises its due flag two cycles ahead, and stage two drops
       every queue grant while a refresh is due or its PRE all is owed.
     - ``test=refresh_grant``: an ACT and a first burst placed from 4 cycles
       before to 4 after the due point, with another bank inside
       ``t_ras``. Passes on 1.2. The due point is estimated from the
       ports, so a command one or two cycles before it is not judged.
   * - S11
     - The go bits of the next cycle cannot count the ACT chosen in the current cycle
       without the pick's own path, so two ACTs can issue closer than
       ``t_rrd`` or five inside ``t_faw``.
     - high
     - The go bits are registered in two forms and selected by the registered command
       kind of the grant in flight.
     - ``test=act_spacing``: ``t_rrd`` 1 to 4 by ``t_faw`` 5 to 8, each bound
       met exactly at least once. Passes on 1.2.
   * - S12
     - Reading the banks' state of the current cycle in stage one adds up to three
       cycles to a same-bank row miss.
     - medium
     - Stage one reads each bank's ready-next-cycle bits, and the row-hit flags
       update from the registered grant.
     - ``test=bank_conflict``: all 27 settings of ``t_rp``, ``t_rcd`` and
       ``t_rtp`` from 2 to 4, each distance met exactly. Passes on
       1.2.
   * - S13
     - A grant dropped because a burst took its slot keeps the oldest ready entry
       behind younger ones, and a first burst dropped after its entry was
       marked in progress frees a younger same-block entry.
     - high
     - Stage one chooses nothing for a slot that a burst, a refresh or ``CMD`` will
       take, and the entry is marked in progress when its command issues.
     - ``test=pick_sweep``: two older misses arriving 0 to 11 cycles after a
       row-hit read, and a write held back by a refresh with a read of
       its block waiting. Passes on 1.2.
   * - S14
     - A reset of one domain in the middle of the new pipelines: a take register
       without reset, a stage-one grant kept over ``rst_core_n``, a lane word
       held while its clock is stopped.
     - high
     - The new control registers take the core's reset, and stage two issues only a
       grant whose stage-one valid bit is set.
     - ``test=reset_points``: 27 resets, each alone at its minimum length,
       around a word's take, between an ACT and its first burst, and after
       the lane clocks stopped with words in flight; then first accesses,
       the command order, the registers and 32 reads in flight. Passes on
       1.2.
