.. ==========================================================================
.. design_review.rst: review findings on the plan of dte and their cover
.. ==========================================================================

======================
dte Design Review
======================

1 Review of the plan
====================

The plan was reviewed before any design work, from the requirements and the
plan alone. Concrete cases were worked through it step by step, covering area
and pins against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the hazards of the design. Only faults that a
failing case shows were kept. The plan was then fixed as given below, and
the dte Design Specification and the dte Interface Specification describe the
fixed design.

A finding is serious when the design as planned gives a wrong or lost output
or misses a target, and moderate when it uses up a margin or puts a target at
risk. The findings are listed below with the result of each covering test or
run on the frozen RTL of commit 98585c3. Bench results are those of the
twelve runs of the top-level testbench in the signoff run of run 024, on
which release 1.0 rests, and whose RTL, testbench and constraints are those
of the release. Model results are the 23 tests of the reference model,
and latency results the 71 records of the latency testbench run beside that
signoff run. Layout figures are those of run 024, which kept the placement,
clock tree and routing of run 023. A case that still names run 021 or an
earlier run for a figure says that the figure is superseded, or that run 024
did not measure it again.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 27 17 9

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - One hart offers both slots in each cycle with 8-byte messages. The
       four-cycle credit loop needs 8 credits and the kept one against a queue
       of 8, so slot 1 is dropped every fourth cycle while the merge has
       places to spare.
     - serious
     - Lane queue of 10 entries, age number widened to 8 bits.
     - ``test=one_hart``, zero drops
     - passed in run 024, no overflow message; the queue is 12 entries
       since C-1
   * - DR-2
     - Drops are followed by a cycle in which both slots are admitted. The
       overflow message and the two records need three writes into a queue
       that takes two, so a record or the count is lost.
     - serious
     - One-entry overflow register per lane, paid for by the kept credit.
     - ``test=overload``, each offered in-range record decoded or counted
       without error
     - passed in run 024
   * - DR-3
     - A chunk completes line 5 and the line pointer moves to 6. The idle read
       side reads line 5 before the SRAM write of its last bytes and sends
       stale bytes, which breaks message alignment. A pad has the same fault.
     - serious
     - Written-line pointer advanced at the SRAM write edge, used by the read
       side, the padding rule and the flush and stop reports.
     - directed bench case (a message completes a line while the read side
       is idle), SRAM model assertion that no address is read and written in
       one cycle
     - passed in run 024 (``test=stall_idle``), no SRAM model assertion
       fired in any of the twelve runs; the six line splits are run 021's
       count
   * - DR-4
     - The ATB carries 12.05 bytes per core cycle, so counting at the ATB
       gives at most 2,008 records per 1,000 cycles with 6-byte messages,
       against 2,850 at MERGE_WIDTH = 3 (3,800 at the planned width of 4).
       With all eight slots offered, lanes drop and overflow messages take
       merge places.
     - serious
     - records_per_kcycle counts decoded records over a 500-cycle burst of
       exactly MERGE_WIDTH slots with 6-byte messages, ending before the burst
       FIFO can fill. The ATB rate is checked apart.
     - ``test=workload`` (records_per_kcycle, atb_bytes_per_kcycle), locked
       goal
     - passed in run 024 at MERGE_WIDTH = 3, 3,000 records and 16,000
       bytes per kcycle against a goal of 2,850 records
   * - DR-5
     - Loads at 0x1000, 0x1008 and 0x1010 with a sync between the second and
       third. The third is sent as +0x1010 against zero with nothing in the
       stream, and the decoder gives 0x2018. A register sync lasting two core
       cycles clears twice.
     - serious
     - Edge-detected sync acting in one core cycle, with a sync message at a
       line start, ordered before each record sent against zero.
     - ``test=sync``, from atb_syncreq and from CTRL.SYNC in mid-traffic
     - passed in run 024
   * - DR-6
     - Both slots of one hart carry unrelated 8-byte accesses, 18 bytes of
       message each. The second waits a cycle and was written at n+9, or at
       n+10 once the spare stage was spent.
     - moderate
     - The E6 registers drive the SRAM pins, so writes are at n+7, or n+8 for
       such a pair, with one stage spare.
     - latency testbench, the four ``wide pair`` cases
     - passed in run 024, the second message at n+9, since C-1 spent the
       spare stage
   * - DR-7
     - A long ATB stall fills the burst FIFO while the idle count runs. The
       idle pad moves an 8-bit line pointer onto the read pointer, the FIFO
       looks empty, and 256 lines are overwritten without a report.
     - serious
     - Line pointers of 9 bits, each pad waits for a free next line, and the
       idle count runs only while the encoder holds no message.
     - ``test=stall_idle``, atb_ready low for over 300 core cycles, then idle,
       then a flush
     - passed in run 024
   * - DR-8
     - The burst FIFO is full and atb_rst_n is low for 100 clk_atb cycles. The
       read side keeps reading into a FIFO held empty and loses about 66
       lines, and the first beat after the reset starts mid-message with stale
       bases.
     - serious
     - No reads while the synchronized ATB reset is asserted. When it ends the
       unsent lines are discarded and the stream restarts with a loss sync
       line.
     - ``test=reset_atb``, alone in mid-traffic and in each cycle of an
       asynchronous FIFO transfer
     - passed in run 024
   * - DR-9
     - atb_afvalid is seen at edge p while a record sampled at p-3 is in E3.
       The pad at p closes the line ahead of it, and atb_afready comes too
       early or waits for the idle count. A hart that goes quiet after drops
       never sends its count.
     - serious
     - The request sets a mark at the current age number, lanes build their
       overflow messages at once, and the packer pads after the last covered
       message. atb_afready and ctl_stopped follow the departure of the padded
       line.
     - ``test=flush_stop``, with records in each stage and a count pending
     - passed in run 024
   * - DR-10
     - Slot 0 is out of range and slot 1 in range, with the same size. Slot 1
       is encoded against the address of slot 0, which the decoder never saw.
     - serious
     - Forwarding only from a slot 0 that was admitted.
     - ``test=pairs``, and a directed case of model/test_dte_model.py
     - passed, bench in run 024 and model test (23 of 23)
   * - DR-11
     - ATB_ID is written, or cfg_rst_n is asserted alone, while beats leave. A
       beat can carry a mix of old and new ID bits.
     - moderate
     - The ID is registered on the clk_core side and carried in each
       asynchronous FIFO entry.
     - ``test=config`` (ID changed in mid-traffic), ``test=reset_cfg``
     - passed in run 024
   * - DR-12
     - The SRAMs are the farthest sinks, and a dedicated branch reaches them
       at best about 46 ps before T0, against the planned -60 ps, which misses
       the 30 ps match. The read path had about 400 ps of slack anyway
       (estimate).
     - serious for the offset target
     - SRAM clock pins planned at 0 ps, with an early branch of about -30 ps
       only if the trial shows a need.
     - clock-arrival check (check_clocks) on the routed database at SS
     - passed in run 024: S3 and S4 within 18.0 and 17.2 ps of plan at SS
       (means +0.1 and +0.5 ps), with the SRAM taps on their own branch.
       Run 021's 23.7 and 22.9 ps, run 018's 38.1 and 36.2 ps and run
       015's 35 to 39 ps are superseded.
   * - DR-13
     - The far sinks are about 270 um from the clock pin. With the clock gate
       and leaf levels T0 comes to 255 to 300 ps, so late offsets of 50 to
       60 ps crowd or break the 350 ps cap, and a late wclk buys only hold
       buffers at 1,088 SRAM inputs.
     - moderate
     - T0 budgeted at 300 ps, late offsets at the far corner limited to about
       30 ps, the pack loop closed mainly by early pointer registers, wclk
       balanced.
     - clock-arrival check (insertion, skew and offsets at all corners) on
       the routed database
     - passed in run 024, where run 021 failed: insertion 343.5 ps at an
       S2 sink at SS against 350, with T0 at 277.9 ps and skew 69.9 ps.
       FF and TT pass (248.0 and 277.4 ps). Run 021's failing 354.2 ps at
       SS, run 018's 363.2 ps and run 015's 362.8 ps and 80.4 ps are
       superseded.
   * - DR-14
     - An SRAM array of 2 by 4 at x = 120 to 171 um lies under all record pins
       of hart 3, and about 320 record nets would cross it on M5 to M7 against
       the pin escapes of the SRAMs.
     - moderate
     - Record pins west of the array, with the lanes spread across that
       span. On the frozen outline the array starts at x = 176.2 um and the
       record pins span x = 2.8 to 171.1 um (0.16 um mean pitch on M5 and
       M7).
     - floorplan check in CI (pin sides, hart order and spans, macro places
       and orientation)
     - passed in the clean-clone CI run at commit d82a781, on the frozen
       outline

2 Second review of the plan
===========================

A second review of the plan was made by reading alone, and nothing was run
for it. It found the faults below in the ordering, sync and reset rules. The
fixes are part of the dte Interface Specification and the dte Design
Specification.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 27 17 9

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S-1
     - Drops end while the queue of the lane still holds older records. The
       pending overflow message was the first head and hid the second queue
       entry, so records could leave out of order.
     - serious
     - The lane presents its two oldest messages with the overflow message
       placed among them by age, and never before an older record still in
       E2 or E3.
     - directed case of model/test_dte_model.py, ``test=overload``
     - passed, bench in run 024 and model test
   * - S-2
     - A second sync request arrives while a sync message waits at the merge.
       It clears the bases again without a message of its own, so the
       decoded addresses after it are wrong.
     - serious
     - A request waits while a sync message waits, and acts after that
       message has been taken.
     - directed case of model/test_dte_model.py, ``test=sync``
     - passed, bench in run 024 and model test
   * - S-3
     - A sync clears the bases of the records then in E2, which are older
       than its age and so ordered ahead of its message, and the message
       enters the merge ahead of older records still in E2 and E3. The
       decoder then applies old bases to records sent against zero.
     - serious
     - The sync is carried down the pipeline like a record. It is numbered at
       E1, clears the bases at E2 ahead of the records of its cycle, and is
       offered to the merge with the E3 output of that cycle.
     - directed case of model/test_dte_model.py, ``test=sync``
     - passed, bench in run 024 and model test
   * - S-4
     - core_rst_n is asserted alone in mid-traffic. The lanes restart from
       zero bases while the decoder keeps the bases of the last records it
       saw, and nothing in the stream marks the restart.
     - serious
     - A core reset, like an ATB reset, restarts the stream with a loss sync,
       a whole line of 0xFF bytes that no other part of the stream can
       contain.
     - ``test=reset_core``, directed case of model/test_dte_model.py
     - passed, bench in run 024 and model test
   * - S-5
     - cfg_rst_n is asserted in the middle of a clk_cfg cycle. The
       asynchronous assertion reaches the synchronous-reset flip-flops of the
       running domain untimed, so some registers can clear a cycle before
       others, and the core domain can see a partly cleared range.
     - serious
     - Each reset_sync synchronizes assertion as well as release, the minimum
       reset lengths include those cycles, and the reset paths are timed.
     - timed reset paths of the constraints (signoff timing),
       ``test=reset_cfg``
     - ``test=reset_cfg`` passed in run 024. The internal resets are timed
       as plain paths in signoff timing, and setup is met in run 024. The
       reset ports into the first stages of their synchronizers meet shift
       hold in run 024, with the shift ECO's delay cells, and every shift
       hold item passes (worst +1.9 ps at FF, atb_afvalid into the ATB
       master). Run 023 missed shift hold by 1.4 to 3.4 ps from the
       atb_syncreq input into syncreq_sample, not a reset path, at a D pin
       that its shift ECO left to the functional repair. The shift ECO now
       also delays the D pins reached from the ATB and AXI4-Lite inputs,
       and that path reads +39.0 ps at FF in run 024. Run 018's -78.8 ps
       at SS and the placed timing report of earlier runs are superseded.

3 Review of the split merge select
==================================

Unit synthesis of the encoder showed the fault below. The architecture was
changed to fix it, and the dte Design Specification describes the changed
design. The change replaces the queue depth of DR-1 and the write edges of
DR-6. The change was then reviewed in the same way as the plan, and its
findings are C-2 and C-3.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 27 17 9

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - C-1
     - The merge selects the oldest heads and the lane queues pop them in one
       cycle. In a unit placement at SS this loop has a worst slack of
       -852 ps and is about twice the period long.
     - serious
     - The spare stage is spent on the merge. E4a registers a snapshot of
       the next 2 x MERGE_WIDTH stream positions, E4b selects from it at the
       shift taken in the previous cycle, and the lanes pop the registered
       takes one edge later. Messages carry stream numbers given at E3, and the
       lane queue grows to 12 entries for the five-cycle credit loop.
     - latency testbench, signoff timing of the routed block
     - latency 71 of 71 within n+9 (n+10 behind six messages of their
       cycle) in run 024. Setup met in run 024 (+19.5 ps at SS, the worst
       path now inside lane 3, from port_address into drop_run), after
       repair on the global routes and the routed ECO. Run 021's +25.9 ps
       into the merge's select registers, run 018's -45.9 ps and the unit
       placement's +7 ps are superseded.
   * - C-2
     - One hart offers both slots every cycle with small messages, after one
       cycle whose pair exceeds 32 bytes. A lane gives at most two messages
       a cycle, its arrival rate, so the backlog never drains. Every later
       record is written at n+9, and once credits run out a slot-1 drop and
       an overflow message of count 1 recur every 6 cycles (483 drops in
       3,000 cycles after two such pairs).
     - moderate
     - Open. A lane that gives up to three messages a cycle cleared the loop
       in a trial (2 drops with 12 entries, none with 16) but cost about
       55 ps in the lane's unit placement, so it is not in the design yet.
       A second trial limits the third head to messages of at most 10 bytes
       and keeps 6 bits of the stream number in each queue entry. It leaves
       2 drops, once, after two wide pairs and none after one, returns to
       n+8 once the burst ends, and meets 941 ps in the lane's unit
       placement after repair (+40 ps), for 4.5% more cells in each lane.
       Its review found that it does not close the finding. A lone hart
       whose pairs are 4 and 14 bytes, with a sync every 25 cycles, still
       drops 61 records in 500 cycles and writes 57 at n+10, because the
       third head is then 14 bytes. With a third head of 14 bytes that case
       and the review's boundary cases give no drops, and the lane and the
       merge meet 941 ps in unit placement (+41 ps and +7 ps). Pairs of 8
       and 14 bytes with a sync every 25 cycles still drop 25 records in 500
       cycles at any head width, because a backlog of one message then needs
       36 bytes in one cycle. So the interface specification's rule that a
       lone hart never drops while each cycle's two messages fit 32 bytes
       needs a condition, or the finding stays open. The trial is not in the
       design. Decision: the lane keeps two heads, and the interface
       specification (section 4.3) states the condition under which a lone
       hart never drops and what a backlog does; the drops are counted and
       reported in overflow messages (its section 4.4).
     - encoder testbench of the review, cases of two wide pairs and of one
       wide pair and a sync; this testbench is not in the repository, so
       the cases cannot be run again
     - accepted: the two-head lane still drops in the review's cases, and
       the interface specification now says so
   * - C-3
     - A sync request waits while a sync acts, then an ATB reset ends. The
       loss sync acts and leaves the ordinary request waiting, so an extra
       sync follows.
     - minor
     - Any acting sync clears the waiting request.
     - review's encoder testbench, not in the repository. ``test=sync``
       and ``test=reset_atb`` pass in run 024, but neither ends an ATB
       reset while a sync request waits.
     - passed in the review; not covered by the top-level testbench

4 Review of the merge width and the packer qualifier
====================================================

The merge was built three messages wide instead of four (dte Design
Specification, section 1.3), and the packer was changed to use the chunk's
sync, loss and length without qualifying them by chunk_valid. Both changes
were reviewed by a reviewer who had no part in them, from the specification
and the change. The reviewer ran the top-level testbench, a copy of the
latency testbench with added cases at both widths, and a k-induction proof
of the packer's invariant (SBY on smtbmc with z3, functional mode). The
findings are below.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 27 17 9

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - W-1
     - An idle block gets all eight slots in one cycle, each a 4-byte
       message with zero deltas. The merge takes three, three and two, so
       the seventh and eighth records are written at n+10, against a bound
       of n+9 without contention that the interface did not define. At
       width 4 the same case ends at n+9.
     - moderate
     - The interface specification (section 4.3) now counts six or more
       messages of the same cycle ahead of a record as contention, and
       gives n+9 for the fourth to sixth message of a cycle and n+10 for
       the seventh and eighth. This is a changed promise, not a fix.
     - latency testbench, cases ``eight 4-byte`` and ``seven 4-byte``
     - accepted: 71 of 71 records within their limits in run 024
   * - W-2
     - The interface gave n+9 only for the second message of a wide pair,
       and the latency testbench enforced only the bound, never its own
       plan. Three harts of 18, 7 and 18 bytes put the third record at n+9
       at both widths.
     - minor
     - The interface states the merge order and the n+9 cases. The
       testbench holds each record to n+9, or n+10 behind six messages of
       its cycle, and still prints where the plan differs.
     - latency testbench, case ``three harts 12B``
     - passed in run 024; the plan column still ignores byte limits across
       harts
   * - W-3
     - The testbench and the latency testbench keep their own copy of the
       merge width (3), so a later width change in the RTL would go unseen
       by the workload run.
     - minor
     - None. The copies are kept on purpose, so that the testbench stays
       independent of the RTL.
     - \-
     - open, by choice
   * - W-4
     - Width 3 in the RTL: snapshot indices, crossbar shift limits, lane
       windows and byte sums, checked with cases that place the third slot
       at bytes 14 and 28.
     - none
     - \-
     - latency testbench, cases ``4 10 18``, ``14 14 4`` and ``18 10 4``;
       top-level testbench 18 of 18
     - passed in run 024
   * - W-5
     - The packer's loss, sync and length terms without chunk_valid. From
       reset, whenever chunk_valid is low, chunk_sync and chunk_loss are
       low and chunk_length is 0, so the old and new terms agree in every
       reachable state, while pack_stall holds the registers too. The
       change's comment said that every chunk register loads together,
       while chunk_data has its own clock gate, which the length and loss
       terms mask.
     - none
     - None to the logic. The comment stays as it is until the RTL is next
       opened, since the frozen RTL was built as it stands.
     - k-induction proof of the review (not in the repository, so it
       cannot be run again); top-level testbench 18 of 18
     - passed in run 024 (testbench); the proof is recorded only as the
       review's result

5 Findings at release
=====================

The interface specification was read once more against the RTL and the
testbench. The four cases below broke its flush and stop rules, because a
report of the burst FIFO was credited to whichever request was open and a
mark was cleared only by a report. The RTL ties each report to the request
whose mark produced it and clears MARKED when a request is withdrawn (dte
Design Specification, section 3.8). Each case has a test in the top-level
testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 27 17 9

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R-1
     - An atb_rst_n discards the padded line of a flush that waits while
       atb_ready is low. STATUS.MARKED stays high until a later flush or
       stop completes (STATUS read 0x0C for at least 2,300 cycles).
     - minor
     - MARKED falls when the request is answered or withdrawn. The ATB reset
       withdraws the flush, because it clears the flush request.
     - ``test=marked_atb_reset``, with ``test=flush_atb_reset`` and
       ``test=stop_atb_reset``
     - passed in the signoff bench at commit ac44328 (CI); failed on
       the RTL of commit 98585c3
   * - R-2
     - ctl_stop falls before its stop completes and rises again before the
       abandoned stop's padded line has left. ctl_stopped rises when that
       line leaves, before the records covered by the new stop are sent.
     - moderate
     - A report answers the open request only when no mark of its kind is
       on its way to the burst FIFO and the request was not raised in the
       same cycle.
     - ``test=stop_again``
     - passed in the signoff bench at commit ac44328 (CI); failed on
       the RTL of commit 98585c3
   * - R-3
     - Under a backlog of some tens of cycles in the merge, atb_rst_n falls
       while a flush's mark still waits there. After the reset the
       abandoned mark pads a line, and a new flush raised 8 to 40 clk_atb
       cycles after the reset gets atb_afready when that line leaves, with
       37 to 79 of its covered records still in the block.
     - serious
     - As R-2. The abandoned mark still pads a line, and its report answers
       no request.
     - ``test=flush_atb_reset``
     - passed in the signoff bench at commit ac44328 (CI); failed on
       the RTL of commit 98585c3
   * - R-4
     - ctl_stop rises while atb_ready is low and falls before the stop
       completes. atb_rst_n then discards the padded line, and the restart
       counts it as sent. A stop raised 0 to 3 clk_core cycles after the
       reset ends sees ctl_stopped at once, before its covered records have
       left.
     - moderate
     - As R-2.
     - ``test=stop_atb_reset``
     - passed in the signoff bench at commit ac44328 (CI); failed on
       the RTL of commit 98585c3
