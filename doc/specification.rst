.. ==========================================================================
.. specification.rst: design specification of dte
.. ==========================================================================

============================
dte Design Specification
============================

1 Overview
==========

1.1 Design
----------

The block ``dte`` is the load/store data trace encoder of one four-core
cluster, hardened in ASAP7 at 1.0625 GHz. Each of the four harts presents two
retirement records per core cycle on the north edge. Each record is checked
against four address ranges, and the lane of its hart turns it into a delta
message. A merge arbiter takes up to MERGE_WIDTH messages per cycle, oldest
first, and a packer places them byte-aligned into 32-byte lines. The lines are
written into a burst FIFO of eight two-clock SRAMs, read out in order, and
sent through a flop-based asynchronous FIFO to a 128-bit AMBA ATB master on
the east edge. A 32-bit AXI4-Lite slave on the south edge holds the ranges and
enables.

The block is hardened as one flat level. About 50,000 instances can be routed
in one OpenROAD run, and a skew schedule is simplest where one tree reaches
all sinks. Signoff timing is therefore the flat timing of the block, and no
part of the IR-drop limit is shared with another level.

What is seen at the ports and in the register map is given in the dte
Interface Specification, which is the reference for verification. This
document gives the structure, clocking, floorplan and budgets that produce
that behaviour, and cites the interface specification where a rule is already
stated there.

1.2 Fixed names
---------------

The names below are used by the locked limits and the constraints, and are
not changed.

===================  ==========================================================
Item                 Names
===================  ==========================================================
Level, top module    ``dte``
Clocks               ``clk_core``, ``clk_cfg``, ``clk_atb``, ``scan_clk``
                     (SDC clock names equal the port names)
Modes                ``func``, ``shift``
Resets               ``core_rst_n``, ``cfg_rst_n``, ``atb_rst_n``, active low
Port prefixes        ``rec_``, ``atb_``, ``axi_``, ``ctl_``, ``scan_``
SRAM                 ``fakeregfile_128x64`` of the ASAP7 platform, eight
                     instances
Sizing parameter     ``MERGE_WIDTH``, 3 to 5, planned 4, set to 3
                     (section 1.3)
===================  ==========================================================

1.3 Units and size
------------------

The units are listed below in the order in which they are built, hardest
first. The plan estimates of the first column were made for MERGE_WIDTH = 4,
before any synthesis. The measured cells come from the RTL at MERGE_WIDTH
= 3 (commit 5ba8432), flattened and then mapped by ABC once for each unit
with the settings of the flow's synthesis. Their total is 5% above the flat
synthesis of the same RTL (106,136 cells), since ABC does not optimize
across units there. Files, clocks and unit boundaries are given in section 9.

=======================  ===========================================  ========  ==========
Unit                     Function                                     Plan      Measured
                                                                      (cells)   (cells)
=======================  ===========================================  ========  ==========
lane (x4)                range match, credits, last registers,        32,000    84,803
                         deltas, trimming, message assembly,                    (4 x 21,201
                         overflow register, queue                               mean)
merge_arbiter,           stream positions, snapshot, oldest-first     7,000     7,586
merge_crossbar           prefix, 2 x MERGE_WIDTH to MERGE_WIDTH
                         crossbar
packer                   fill-pointer loop, byte placement into two   6,000     8,579
                         lines, byte masks, line pointer
burst_fifo               two SRAM groups, masked line writes,         2,500     1,791
                         written-line pointer, line read, bank-group
                         select (SRAMs not counted)
async_fifo               8 entries of 128 data bits and the 7-bit     2,600     2,610
                         ATB ID, Gray pointers
atb_master               ATB data, ID and handshakes, flush, sync     600       318
                         request
axil_slave, config_regs  register map, range shadow and commit,       2,500     5,186
                         status and counters
stop_control             stream numbers, trace stop, flush and sync   400       364
                         marks, idle padding, status
wrappers and glue        sram_128x64, clock_gate, clock_mux,          small     254
                         sync_2ff, reset_sync, top-level buffers
Total                                                                 53,600    111,499
=======================  ===========================================  ========  ==========

The block is about twice the statement's estimate of 50,000 placed
instances, and the lanes account for three quarters of it. Each lane takes
two full records a cycle and holds 3,428 flip-flops. Its 12-entry queue of
157-bit messages, with the clock gates, one-hot reads and stream position
matches around it, is 41% of its cells. Its 16 range compares of 48 bits
take about 3,800 cells, its two 48-bit and two 64-bit subtractors about
1,550, and its two message assemblers about 2,100. The plan had allowed
8,000 cells a lane. The corrected plan is therefore the measured size: about
107,000 cells from synthesis, and the placed instances of section 6.1, which
add scan, clock tree, hold and repair buffers.

The merge width is set, within the range of 3 to 5, to the one at which the
block comes nearest its planned size. Trial synthesis of the whole block
counted 112,585 cells at MERGE_WIDTH = 4 and 106,287 at MERGE_WIDTH = 3
(run 007), so the block is built at MERGE_WIDTH = 3. The throughput target
scales with it to 2,850 records per 1,000 core cycles, which is 950 for each
merge slot (section 8.4). Width 4 had been kept only for a throughput target
of 3,800 records per 1,000 core cycles. That figure misstated the
requirement, which lets the sustained throughput follow the width.

1.4 Status of figures
---------------------

The sign-off status of the release and of the current design is given in
one place, the Status section of the repository's README, with the run
that decided it.

Figures of the floorplan and the clock tree as built (sections 6 and 7) are
those of run 024, on the frozen RTL of commit 98585c3, and each names its
run. Run 024 ran the shift ECO and the final stages again. The tree, routing
and ECO stages were built in run 023 on the placement of run 021, so figures
of those stages name run 023. Where a figure of run 018
stays, it is named as such. The latency figures of section 2.2 come from the
latency testbench on the same RTL. The worst slack of -52 ps for a lane and
+7 ps for the merge arbiter with its crossbar come from a quick placement of
each unit alone at SS, which sees neither the wiring nor the clock tree of
the block.

All other figures in this document are those of the plan, figures derived
from them (marked as derived), and estimates. Figures that rest on the
typical-only SRAM model, with its access time of 218 ps, are estimates and
are marked as such.

2 Pipeline
==========

2.1 Stages
----------

A record is sampled at the record port on rising edge n of clk_core. The
stages below carry it to the SRAM write. The work of each stage is done in the
cycle before the edge given, and its result is held in the registers of that
edge.

=======  ==============  ==========================================================
Edge     Stage           Work
=======  ==============  ==========================================================
n        E0 port         rec_* and ctl_stop captured in port registers, with no
                         logic before them
n+1      E1 admit        four range compares per slot, admission by credits,
                         last-register read, overflow message built, sync acts
n+2      E2 delta        slot 0 to slot 1 forwarding, 48-bit and 64-bit
                         subtraction, last-register update, bases cleared by a
                         sync
n+3      E3 message      significant-byte count, message assembly, stream
                         numbers, queue write
n+4      E4a snapshot    next 2 x MERGE_WIDTH stream positions in each lane
                         with their lengths, sync message, mark coverage,
                         two-head checks
n+5      E4b select      oldest-first prefix under MERGE_WIDTH messages and 32
                         bytes from snapshot position shift on, takes and
                         selected messages registered
n+6      E5 chunk        selected messages concatenated into one chunk of at
                         most 32 bytes, chunk length registered
n+7      E6 pack         chunk rotated by the fill pointer into the current and
                         next line, byte masks, pointer update
n+8      write           SRAM wclk edge, with the E6 registers as the write inputs
=======  ==============  ==========================================================

The lane queues pop the takes of E4b one edge later, at n+6.

2.2 Latency
-----------

When the messages of its cycle fit in one chunk, a record is written into the
SRAM at edge n+8. When both slots of one hart are admitted in one cycle and
their two messages together exceed 32 bytes, the second message waits one
cycle at E4b and is written at edge n+9. The requirement is edge n+9 without
contention, because the trace-stop logic of the cluster assumes this bound.
The stage that it left spare is used by the merge (section 3.7). No stage
may therefore be added anywhere between E0 and the write.

The merge takes the messages of one cycle in slot order, three a cycle, so
the fourth to sixth of a cycle are written at n+9 and the seventh and eighth
at n+10. The dte Interface Specification (section 4.3) counts six or more
messages of the same cycle ahead of a record as contention, so the bound of
n+9 holds for every record that does not meet it.

The latency testbench, with a probe on the SRAM wrapper, measures these edges
for 71 records, offered alone, in pairs, from several harts in one cycle, in
every slot of one cycle, and in chunks that place the third slot at byte 14
and byte 28. Every record behind fewer than six messages of its cycle is
held to n+9 and the others to n+10. All 71 pass, and with the bound set to
n+8 19 of them fail.

3 Encoder
=========

3.1 Admission
-------------

A record is admitted at E1 under the conditions of the dte Interface
Specification, section 4.1. The four range comparisons are unsigned 48-bit
compares against the live copy of the range registers. A record that fails
only for want of a credit is dropped and counted. Because the drop is decided
before E2, a dropped record does not update the last registers, and the bases
held by the decoder stay correct.

ctl_stop is registered at E0 like the records. A stop therefore applies from
the records sampled at the edge after the one at which ctl_stop is first
sampled high.

3.2 Credits and queue depth
---------------------------

Each lane has a queue of 12 messages in four banks of three entries, written
with up to two messages per cycle. Queue position q lies in bank
(first + q) mod 4, where first is the bank of the oldest entry. The two
writes of a cycle therefore go to two banks, and the first two entries of the
four banks are queue positions 0 to 7, which are read for the merge without a
pointer that depends on the take.

The credits of a lane are its free queue entries less the records in E2 and
E3, less one credit that is kept back for the overflow message. An entry is
counted as free by the admission of the cycle at whose end it is popped.

The credit loop is five cycles long. A record admitted in cycle c is in E2 in
cycle c+1 and in E3 in cycle c+2. It enters the snapshot in cycle c+3 and can
be selected in cycle c+4. Its entry is popped at the end of cycle c+5, and
the admission of that cycle counts it as free again. A hart that offers two
records per cycle therefore holds 10 credits at all times. When an overflow
message is taken, it uses one of the two places that the merge can give a
lane in one cycle, so the queue drains one message less in that cycle. The
kept credit covers that message. The need is 11 entries, and four banks of
equal depth give 12, which leaves one entry of margin (derived).

One hart alone at two records per cycle does not drop while the merge takes
both of its heads in each cycle. This holds while each pair of messages fits
in 32 bytes and the burst FIFO has room for the lines.

3.3 Bases and deltas
--------------------

Each lane holds a last-address register of 48 bits and a last-value register
of 64 bits for each of the four access sizes. The base of each record, the
forwarding from slot 0 to slot 1, and the trimming of the deltas follow the
dte Interface Specification, section 4.2. The last registers are read at E1
and written at the E2 edge. The records of the previous cycle have not yet
written them at E1, so they are bypassed into the read. The forwarding
applies only when slot 0 was admitted. That is known late in E1, and the
choice is registered and applied at E2. The significant-byte count and the
message assembly are done at E3.

A record message has a two-byte header, the 16-bit trace index and the two
trimmed deltas, so it is 4 to 18 bytes long. The message layout is given in
the dte Interface Specification, section 6.1.

3.4 Overflow register
---------------------

Each lane counts its drops in a 16-bit saturating counter. When a cycle passes
without a drop, or a flush or stop mark is set, a non-zero count is moved into
an overflow message of 4 bytes, and the counter restarts from zero. The
message is built at E1 and carried through E2 and E3 beside the records of
that cycle. At the E3 edge it takes its stream number ahead of the records of
its hart, and it is then held in a one-entry overflow register until the
merge takes it.

While an earlier overflow message of the lane is on its way or held, no
count can be moved. Once the lane has dropped a record in that time, it
drops and counts all further records of its hart that pass the filters until
the count is moved (dte Interface Specification, section 4.4). A record
admitted after such a drop would be younger than it, yet would leave ahead
of the overflow message that carries the count.

A lane presents its two oldest messages as its heads, taken from the overflow
register and the queue together. The overflow register keeps the number of
queue entries ahead of its message, which places the message among the heads
in stream order.

3.5 Stream numbers
------------------

Every message carries a stream number of 8 bits, given in stream order as the
message is written at the E3 edge. Each E3 edge writes the messages of one
age, in the order of the dte Interface Specification, section 6.2. The sync
message comes first, then each hart in turn, and within a hart the overflow
message, then slot 0, then slot 1. Stop control gives each lane the first
number of its writes from the counts of the lanes before it, and
consecutive messages carry consecutive numbers modulo 256. No number is given to a
dropped record.

The merge keeps start, the number of the oldest message not yet taken, and
finds each message by its number. Because the merge takes messages in stream
order, and a taken message is popped one edge later, the messages held at any
time carry consecutive numbers. At most 53 messages are held, namely 12
queue entries and one overflow register per lane and the sync message. A
mark takes the number after the newest of them (section 3.8), which makes at
most 54 live numbers (derived). Equality and offset comparisons modulo 256 are
therefore exact. This holds however long the ATB stalls, because a lane
without credits drops its records.

3.6 Sync
--------

A sync is requested by a rising edge of atb_syncreq, by a write of CTRL.SYNC,
and as a loss sync by the end of a core reset or of an ATB reset. The ATB
master turns each rising edge of atb_syncreq into a change of a toggle, which
is synchronized into clk_core. The register request lasts one clk_cfg cycle,
which is two clk_core cycles, and is edge-detected so that it acts once.
Requests that arrive before a pending request has acted are merged with it,
and a loss request merged with a sync request gives a loss sync.

A sync acts in exactly one clk_core cycle and is carried down the pipeline
like a record. The records admitted in the cycle in which it acts read zero
bases at E1, and at the E2 edge all lanes clear the last registers that
those records do not write. The sync message reaches the merge at the E3
edge of those records and takes the first number of that edge. It is the
first message of its chunk, and the packer pads the current line before it,
so a sync message always starts a line and a decoder can begin there.

From the cycle in which a sync acts until the packer has taken the chunk that
holds its message, a further request waits. It then acts in the next cycle.
Each act of a sync therefore has its own sync message.

A loss sync takes the same path and is sent as a chunk of length 0 with the
loss flag. The packer pads the current line and then writes one whole line of
0xFF bytes. After a core reset the loss sync acts in the first cycle after the
reset ends, so all records admitted after the reset follow it.

No other part of the stream can contain 16 consecutive 0xFF bytes. Header
byte 0 of each message kind and byte 1 of a record are never 0xFF, and a
trimmed delta cannot end in two 0xFF bytes, since a shorter delta would
restore the same value. The longest run of 0xFF bytes outside a loss sync line
is therefore 10 bytes (derived), namely an index of 0xFFFF, an address delta
of the single byte 0xFF and the low 7 bytes of an 8-byte value delta. A
decoder can therefore find a loss sync line by looking for a beat of sixteen
0xFF bytes.

3.7 Merge arbiter
-----------------

The merge arbiter takes messages in stream order from start (section 3.5),
up to MERGE_WIDTH messages and 32 bytes per cycle. Selecting the oldest heads and
popping them in the same cycle takes about twice the period, so the select
loop is split over E4a and E4b, and the lanes pop one edge after the select.

At E4a each lane reports which of the 2 x MERGE_WIDTH stream numbers from
start on (start to start + 5) it holds, and the length of each, from the
first eight entries of its queue and its overflow register. The merge adds
the pending sync message and the coverage of each waiting flush or stop
mark. Because a lane gives at most its two heads per cycle, the merge also
works out for each possible shift which positions a selection starting
there can reach, and which messages would be the second head of their lane.
All of this is registered as the snapshot.

At E4b the merge selects from the snapshot. The snapshot was taken before the
selection of the previous cycle, which took its first shift positions, shift
being the number of messages taken in that cycle. Slot r therefore holds
snapshot position shift + r. The snapshot holds 2 x MERGE_WIDTH positions,
because shift can be as large as MERGE_WIDTH. The selection is the longest run of slots
from slot 0 that holds at most MERGE_WIDTH messages and at most 32 bytes, and
it also ends at these points:

* before a position that the snapshot lacks
* before a message that would be the third of its lane in the selection
* before a sync message that is not in slot 0, and after a loss sync, which
  forms a chunk alone, without a mark
* after the last message that a waiting flush or stop mark covers.

The selection is exact, because every take is an oldest-first prefix of the
remaining stream and lanes only append messages with higher numbers. A
message written after the snapshot can fill only a position that the snapshot
lacks, and the selection stops there, so no message is passed over. The
output stream therefore follows the order of the dte Interface
Specification, section 6.2.

The takes are registered at the E4b edge, together with the selected
messages, which are read from the heads of the lanes. The lanes pop the
registered takes at the next edge and present their heads after those pops.
The heads of a lane are then its first two messages from slot 0 on. The
selected messages are concatenated at E5 by the crossbar into one chunk of at
most 32 bytes, with its length registered. The chunk carries the flags for a
sync, a loss sync and the two marks given in section 9.4. While the packer
stalls, the merge takes nothing and its select and E5 registers hold, and the
lanes go on admitting records as long as they have credits.

With MERGE_WIDTH = 3 the merge takes three messages per cycle when they
hold 32 bytes or less together, which is 10 bytes each on average. Messages
of one cycle beyond three wait for the next selection, so a cycle that brings
more than three builds a backlog, which drains only in cycles that bring
fewer.

3.8 Marks, stop and idle
------------------------

A flush request (atb_afvalid, synchronized into clk_core) or a trace stop (a
rising edge of ctl_stop) sets a mark in the cycle in which it is seen. The
mark is carried down the pipeline beside the messages of that cycle and
reaches the merge at their E3 edge, where it takes the number after the last
message numbered at that edge. It covers all messages numbered below it,
which are the messages of its age and older. The sync message of the same
cycle is therefore covered, as the marks are set after the sync acts.

Each lane moves a non-zero drop count into an overflow message in the cycle
in which the mark is set. A lane whose earlier overflow message still waits
cannot move its count then (section 3.4). That count is moved later under
the normal rule and is not covered by the mark. The merge flags the chunk
that holds the last covered message, or sends a mark chunk of length 0, and
the packer pads the line after it. The burst FIFO pulses flush_sent or
stop_sent once that padded line and all lines before it have been accepted
on ATB (section 9.4).

A mark that arrives while one of its kind still waits replaces it, because
the newer mark covers everything that the older one does. The replaced mark
no longer bounds the selection from the cycle of the arrival on. Until the
new mark does, each snapshot holds only messages that the new mark covers.

A report answers only the request whose mark produced it. For each kind of
mark, stop_control counts the marks on their way to the burst FIFO, which
are those set and not yet taken by it: in E1 to E3, waiting in the merge, in
the chunk registers or in the packer's marked register. A report answers the
open request only when no mark of its kind is on its way and the request was
not raised in the same cycle. Any other report belongs to an older mark,
replaced or abandoned, and is ignored. The mark of an abandoned flush or
stop still passes down the pipeline and may pad a line after an ATB reset or
after ctl_stop falls, but it answers no request.

The table gives the output that answers each kind of request and the event
that withdraws it.

=======  ===================================  ==================================
Request  Answered by                          Withdrawn when
=======  ===================================  ==================================
flush    flush_done, then atb_afready in      the synchronized flush request
         clk_atb (section 9.6)                falls
stop     ctl_stopped                          ctl_stop is sampled low
=======  ===================================  ==================================

The output marked (STATUS.MARKED) is high from the clk_core edge after a mark
is set until its request is answered or withdrawn. An ATB reset clears
atb_flush_request, and the sink, which is reset with the master, lowers
atb_afvalid. A flush that the reset abandons therefore clears MARKED.

stop_control also drives the idle pad. When the lanes, the pipeline and the
merge have held no message for IDLE_FLUSH consecutive clk_core cycles, and
the current line holds at least one byte, the packer pads the current line.
The idle count does not run while the packer stalls the merge.

ctl_overflow is high while some lane holds a non-zero drop count that has not
yet reached the packer in an overflow message.

4 Trace buffer
==============

4.1 Packer
----------

The packer keeps a fill pointer of 5 bits, which is the byte position within
the current line, and a line pointer of 9 bits, which is one of 256 lines and
a wrap bit, so that a full and an empty FIFO differ. Lines alternate between
the two SRAM groups, so line L lives in group L[0] at address L[7:1].

Each cycle the chunk is rotated by the fill pointer. Its bytes land in the
current line and, past the end of the line, in the next line, which is always
in the other group. Both groups can be written in one cycle. All writes are
masked by bytes, so a partial line is written in the cycle after packing,
which bounds the latency without waiting for a line to fill. The E6 registers
drive the SRAM write inputs (wdata, wmask, waddr and wen of each group)
directly.

The fill-pointer update is the one-cycle loop of the design. The chunk length
is registered at E5, so the path into the pointer is a short add. The fan-out
of the pointer into the rotate and mask logic is the critical path, and is
helped by the early clock of section 7.3.

The packer pads the current line with zero bytes to its end before a sync
message or a loss sync line, after the last message covered by a mark, and
for the idle rule of section 3.8. When the current line is empty at a pad, no
bytes are written. The packer stalls the merge while the next line is not
free, and pads obey the same rule, so a pad never overwrites a line that
has not been read. pack_stall is computed from registers only.

4.2 Burst FIFO
--------------

The burst FIFO holds 256 lines of 32 bytes in eight fakeregfile_128x64
instances behind the sram_128x64 wrapper. Each group of four SRAMs holds 128
lines of 256 bits. The wclk and rclk pins of all eight SRAMs are on clk_core.

A written-line pointer is carried with the E6 registers and advances at the
SRAM write edge. Only lines below it can be read. The read side, the padding
rule and the flush and stop reports use this pointer, and never the line
pointer of the packer, so a line is read no earlier than the edge after its
last write. No SRAM address is read and written in the same cycle.

The read side reads one complete line at a time, 256 bits from one group. It
selects the data of that group one cycle after the read (the bank-group
select), and writes the line into the asynchronous FIFO as two 128-bit
entries in two clk_core cycles. It issues a read only when two entries are
free. A line is free for the packer once it has been read.

While the ATB reset, synchronized into clk_core, is asserted, the read side
issues no reads. When it ends, the read pointer is set to the written-line
pointer, so the lines not yet sent are discarded, and a loss sync is
requested (atb_restart). Messages that are older than the loss sync are still
packed ahead of it.

4.3 Asynchronous FIFO
---------------------

The asynchronous FIFO has 8 entries, each of 128 data bits and the 7-bit ATB
ID. The storage is written in clk_core, and the pointers are Gray-coded with
one wrap bit and cross through two-flop synchronizers. The ID is taken from
trace_id when the entry is written, so a beat cannot carry a mix of an old
and a new ID. A core reset or an ATB reset holds both pointers and both
synchronized copies at zero, through the reset synchronizers of section 5.3,
so either reset empties the FIFO on both sides.

The depth covers the loop from the pop of an entry to the pop of the beat that
refills it. The table gives the loop, at the mean phase and at the worst phase
of the two crossings.

====================================================  =========  ==========
Step                                                  Mean (ns)  Worst (ns)
====================================================  =========  ==========
read pointer into clk_core, 2.5 or 3 cycles           2.35       2.82
read side, request to FIFO entry, 3 cycles            2.82       2.82
write pointer into clk_atb, 2.5 or 3 cycles           3.13       3.75
wait for the second free entry of a line              0.63       1.25
Total                                                 8.93       10.65
====================================================  =========  ==========

Eight entries at one pop per 1.25 ns cover 10 ns (derived). At the mean phase
the master can send a beat in each clk_atb cycle, and at the worst phase in
about 94% of them. The phase of the two clocks drifts, so the rate over a run
lies between the two and is required to be at least 95% of clk_atb cycles.
The margin is small, so no register may be added to this loop without adding
an entry.

4.4 ATB master
--------------

The ATB master presents one 16-byte beat per clk_atb cycle while entries are
waiting and atb_ready is high. atb_bytes is always 15, since lines are
padded. The master pops the asynchronous FIFO only when a beat is accepted, so
the packer learns which lines have left from the read pointer. The flush
handshake and the sync toggle are given in section 9.6. While the ATB reset is
asserted, atb_valid and atb_afready are low.

4.5 Configuration
-----------------

The register map is given in the dte Interface Specification, section 3.
axil_slave and config_regs run on clk_cfg. The range registers are written
into a shadow copy and copied into the live copy by CTRL.COMMIT at one
clk_core edge, so a 48-bit bound written in two halves is never seen
half-changed. Status pulses from clk_core to clk_cfg are held for two core
cycles or kept as counts, so that the slower clock cannot miss them.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The clocks are listed below with their uncertainties. The SRAM wclk and rclk
pins are both on clk_core.

==========  ===========  ===========  ==============================================
Clock       Period (ns)  Setup, hold  Source and entry
                         (ps)
==========  ===========  ===========  ==============================================
clk_core    0.941        30, 10       cluster clock spine, southwest corner
clk_cfg     1.882        60, 10       cluster clock unit, divided by 2 and
                                      edge-aligned with clk_core, south edge near
                                      the southwest corner
clk_atb     1.250        40, 10       trace fabric, asynchronous, east edge
scan_clk    10.0         30, 10       tester, shift mode only, south edge
==========  ===========  ===========  ==============================================

5.2 Crossings
-------------

clk_core and clk_cfg are related clocks, and all paths between them are
timed as synchronous paths, with clk_cfg reaching its pin 60 ps after
clk_core. The clk_cfg tree is built by the tree builder from its own mux,
and a short chain ahead of the mux brings its mean arrival within 20 ps of
clk_core's at every corner (section 8.2). Signoff times the paths between
the two with the arrivals as built.

Everything between clk_atb and the other clocks crosses through one of the
structures below. Each crossing, and each reset input into its synchronizers,
is bounded by a maximum delay of one clk_core period (0.941 ns) with the hold
check removed.

==========================  ===================  ====================================
Crossing                    Direction            Structure
==========================  ===================  ====================================
trace beats                 clk_core to clk_atb  asynchronous FIFO, with Gray pointers
                                                 both ways and entries read in clk_atb
flush request               clk_atb to clk_core  atb_afvalid through sync_2ff
flush done                  clk_core to clk_atb  flush_done through sync_2ff, four-
                                                 phase with the request
sync request                clk_atb to clk_core  atb_sync_toggle through sync_2ff
core reset                  clk_core to clk_atb  core_reset_atb_n, reset_sync
ATB reset                   clk_atb to clk_core  atb_reset_core_n, reset_sync
reset inputs                port to each domain  first stage of each reset_sync
==========================  ===================  ====================================

5.3 Resets
----------

Each reset input passes through a reset_sync of two flip-flops in each clock
domain that it clears. The synchronizer handles assertion as well as release,
so an internal reset changes only at an edge of its clock and is timed to
the flip-flops that it clears. All other flip-flops have a synchronous reset
or none, because no ASAP7 scan flop has an asynchronous reset.

The minimum lengths below are those of the dte Interface Specification,
section 1.2. Each includes the two edges in which the assertion passes the
synchronizer of its domain.

============  ============  ===========================================================
Reset         Minimum low   Reason
============  ============  ===========================================================
core_rst_n    8 clk_core    7.53 ns, or 6.0 clk_atb cycles, so core_reset_atb_n is
                            asserted for at least 5 clk_atb edges, enough to clear the
                            read side and the two-flop pointer synchronizer behind it
cfg_rst_n     4 clk_cfg     two edges for the synchronizer and two more in which the
                            slave and the registers hold their reset values
atb_rst_n     8 clk_atb     10.0 ns, or 10.6 clk_core cycles, so atb_reset_core_n is
                            asserted for at least 9 clk_core edges, enough to clear the
                            write side and stop the burst FIFO reads
============  ============  ===========================================================

The figures in clk_atb and clk_core cycles are derived. The cross-domain copy
is the binding case for core_rst_n and atb_rst_n, and each leaves a margin
over the two edges that a pointer synchronizer needs to carry a zero pointer.

5.4 Resets of one domain alone
------------------------------

The effect of each reset alone is given in the dte Interface Specification,
section 7. Internally, a core reset clears the lanes, the merge, the packer,
the burst FIFO pointers and the drop counters, empties the asynchronous FIFO
on both sides, and leaves a loss sync pending, which acts in the first cycle
after the reset ends. The first line written after a core reset is therefore a
loss sync line. An ATB reset empties the asynchronous FIFO, stops the burst
FIFO reads and discards the unsent lines when it ends (section 4.2). A cfg
reset returns the registers to their reset values, so the core domain sees
all ranges and harts as disabled and admits no record.

5.5 Modes and scan
------------------

The block has the two modes below. scan_mode and scan_enable are static in
each mode.

=======  =========  ===========  ==================================================
Mode     scan_mode  scan_enable  Effect
=======  =========  ===========  ==================================================
func     0          0            mission clocks at the roots
shift    1          1            a clock_mux at each clock root selects scan_clk,
                                 and all clock gates are open
=======  =========  ===========  ==================================================

Flip-flops are swapped to SDFH scan flops by a script of the flow after the
floorplan. Sixteen chains are stitched after global placement, by location,
each within one clock tree and one skew group. A chain that passes from one
tree to another gets a DLLx1 lockup latch. No chain starts or ends on a stage
of a synchronizer or a reset synchronizer.

6 Floorplan and power grid
==========================

6.1 Outline
-----------

The outline was computed from the synthesized netlist, with each flip-flop
counted as the scan flop that replaces it, and was frozen with the RTL
(section 1.3 gives the sizes by unit). The floorplan stage now sets this
frozen die, and later RTL changes are placed in it as it stands. The inputs
and results for the frozen netlist (run 018) are listed below.

========================================  ===========================
Item                                      Value
========================================  ===========================
standard cells, as scan flops             14,892.7 um2
SRAMs, 8 x 8.36 um x 33.6 um              2,247.2 um2
tap cells (estimate)                      106.8 um2
starting utilization, over the core       54%
aspect, width to height                   1.6
core area, 17,246.7 um2 / 0.54            31,938 um2 (derived)
core height, (31,938 / 1.6) ^ 0.5         141.28 um, 523 rows of
                                          0.27 um = 141.210 um
core width, 1.6 x 141.210 um              225.936 um, 4,184 sites of
                                          0.054 um
die, with 1.728 um and 1.080 um margins   229.392 x 143.370 um
die area                                  32,888 um2
placed, final database                    119,321 standard cells with
                                          taps, and 8 SRAMs (run 024)
========================================  ===========================

The core is rounded to whole rows and sites, so the starting utilization
lands within a few tenths of a percent of 54% (check_area read 54.00% in
runs 018, 021, 023 and 024). The ceiling of the die area is 32,888 um2, the
area of this outline, which replaced the 34,013 um2 that the outline of the
width-4 netlist had set.

The mended flush and stop reports (issue 22) added 54.2 um2 of standard
cells. Until commit 9b43a95 the floorplan stage sized the die from each
synthesis, so run 030 was laid out on a die of 229.824 x 143.640 um
(33,012 um2), over the ceiling. In the frozen outline the same netlist
starts at 54.23% (floorplan stage, run 032).

6.2 Regions
-----------

The regions follow the data flow from the north edge to the east edge.

===========================  =================================================
Region                       Contents
===========================  =================================================
north, west of the SRAMs     port registers and lanes 0 to 3, each under the
                             pins of its hart
centre                       merge arbiter and crossbar
east of centre               packer, facing the pins of the SRAMs
northeast corner             SRAM array
southeast                    read side, asynchronous FIFO, ATB master, next to
                             the ATB pins
south and southwest          clock roots and muxes, AXI4-Lite slave,
                             registers, stop control
===========================  =================================================

The four lanes hold 84,803 of the 111,499 cells measured by unit (section
1.3), so the lane region reaches well down from the north edge. The SRAM
array with its keep-out takes 54.44 um x 76.22 um, about 4,150 um2 of the
core, and the cells as scan flops fill the rest at about 54% (derived). The
placed design reached 56.2% after detailed placement (run 018; the placement
of runs 021, 023 and 024 is equal to it).

6.3 SRAM array
--------------

The eight SRAMs form an array of 2 rows by 4 columns at the northeast corner,
flush with the north and east core edges. Each SRAM has its signal pins on
the west edge on M4, so all are placed in orientation R0 with their pins
facing west, towards the packer. Columns and rows are separated by channels
of 6 um for the pin escapes. The array is 4 x 8.36 um + 3 x 6 um = 51.44 um
wide and 2 x 33.6 um + 6 um = 73.2 um tall (derived). Group 0, which holds
the even lines, forms the north row. The positions on the frozen outline
are listed below.

===============  ==============================================
Item             Value
===============  ==============================================
north row        y = 108.672 um, lowered to the M4 track grid
south row        y = 69.072 um
columns          x = 176.224, 190.584, 204.944 and 219.304 um
array            (176.224, 69.072) to (227.664, 142.272) um
keep-out         3 um halo, and no cells in the channels
clock pins       west face, 31.7 um above each macro's bottom edge
===============  ==============================================

The SRAMs block M1 to M4, so signals and straps pass over them on M5 and
above.

6.4 Pins
--------

The pins are placed by edge as listed below. Pins use the vertical layers M5
and M7 on the north and south edges and the horizontal layers M4 and M6 on
the east edge.

=====  ===================================================  =====================================
Edge   Pins                                                 Placement
=====  ===================================================  =====================================
north  rec_* (1,064), M5 and M7                             x = 2.8 to 171.1 um, west of the SRAM
                                                            array, in hart order with hart 0 at
                                                            the west, then slot, field and bit,
                                                            0.16 um mean pitch
east   atb_* (144), clk_atb, M4 and M6                      y = 2.1 to 64.1 um, below the SRAM
                                                            array, with clk_atb in the middle
south  clk_core, clk_cfg, scan_clk, core_rst_n, cfg_rst_n,  x = 2.2 to 137.3 um on M5, clocks at
       atb_rst_n, scan_mode, scan_enable, axi_* (98),       the west end, then resets, test
       ctl_* (3)                                            controls, AXI and control
south  scan_in, scan_out (32)                               x = 3.7 to 225.7 um on M7, in pairs
                                                            by chain
west   none
=====  ===================================================  =====================================

The record pins are kept west of the SRAM array, so that no record net
crosses the pin escapes of the SRAMs. The span ends 5 um west of the array,
at the edge of its keep-out less 2 um. With 532 pins on each of M5 and M7
over 168.3 um, a pin uses one M5 track in 6.6 (0.048 um pitch) or one M7
track in 4.9 (0.064 um pitch) (derived). Each hart takes about 42 um of the
span (2.8 to 44.7, 44.9 to 86.9, 87.0 to 129.0 and 129.2 to 171.1 um, read by
the floorplan check in CI). The lanes are spread across the same span, each
under its hart.

6.5 Power grid and routing layers
---------------------------------

The power grid is listed below by layer.

=========  ===================  ========================================
Layer      Width, pitch (um)    Use
=========  ===================  ========================================
M1, M2     0.018, row pitch     followpins along the standard-cell rows
M4         \-                   SRAM supply pins, inside the macros
M5         0.120, 5.4           straps over the core
M5         0.120, 2.16          straps over the SRAMs, crossing their M4
                                supply pins
M6         0.288, 5.4           straps over the core and the SRAMs
M8         1.600, 10.8          straps over the whole core, which are the
                                supply pins of the block
=========  ===================  ========================================

The M8 straps lie between the pairs of M6 straps, so that the via stacks
from M5 to M8 never land on an M6 strap of the other net. Each stack has at
most seven rows of cuts, because a full stack under a 1.6 um strap leaves
M6 and M7 landing pads 1.536 um tall, over the deck's maximum of 0.64 um
(run 012).

Static IR drop must stay under 2.5% on each rail, counting 2 mW for each
SRAM, 16 mW in all. Run 018 read 2.20% on VDD and 2.94% on VSS, both at the
SRAM clock taps at the array's west edge (estimates, since the SRAM power is
the stated figure). Signals are routed on M2 to M7, within the limit of M1 to
M7. Clock nets are given M4 to M7. The trunk, root, quadrant and SRAM
source nets are routed at twice the minimum spacing, to cut their coupling,
while the leaf nets are routed as signals (section 7.1). The width stays at
the minimum, because the kit's width table allows no width between one and
five tracks on M4 and M5. The SRAM tap nets keep the default rule, because
each rclk pin lies 24 nm from the macro's VDD bar on M4. The global router
gives the clock layers only to nets without register clock pins, so it
routed the SRAM tap nets as signals, and in run 030 two of them ran on M2
between the rows (223.4 ps of slew at TT). Their guides are drawn again
after global routing: M5 along the array's west edge, M6 over the macros,
and M5 and M4 down to the pins (run 031).

The kit's design rules ask 23 nm, corner to corner, between two V1 cuts
whose M2 ends at the cut (rule V1.S.2), while the technology LEF that the
router reads gives V1 a spacing of 18 nm only. In run 030 the router put a
via on the M1 part of an ICGx8DC clock gate's CLK pin, 18.4 nm corner to
corner from the V1 that the cell draws in the same pin, which signoff's
deck found in one of the windows it checks. The search below found two such
vias in run 030's final database and two in run 033's detailed route, all
on the CLK pins of clock gates. Run 028's marker was not traced. After the slew
repair, the via repair stage finds every routed V1 within 23 nm, corner to
corner, of another V1 of a route or a cell, and blocks that cut with an
obstruction. The router keeps every wire, and its repair iterations move
the blocked via. The stage searches again and repeats this up to three
times, and fails if a pair is left. Supply cuts are left out of
the search, since their M2 is a rail that runs past every cut.

7 Clock tree and skew schedule
==============================

7.1 Tree
--------

The clk_core tree is placed by the flow's own script rather than by the tree
builder, and every flip-flop path has the same stages below the mux beside
the southwest pin, all of them SLVT cells. They are listed below.

=========  ======================  ===================================================
Stage      Cell                    Placement
=========  ======================  ===================================================
mux        AO22x2                  beside the clk_core pin, selects scan_clk in shift
trunk      2 x BUFx12f             on the line from the mux to the core centre
root       BUFx16f                 core centre
quadrant   4 x BUFx16f             west and east halves split at the median gate x,
                                   each split at its median y
tap        BUFx16f                 up to 8 gates or groups within 60 um
gate       ICGx8DC                 at the centre of its leaves; an ungated group of
                                   leaves gets a BUFx16f instead
leaf       BUFx12 or BUFx16f       up to 48 flip-flops within 40 um of half perimeter
=========  ======================  ===================================================

A clock gate whose leaves spread over more than 60 um of half perimeter is
cloned, one copy for each part, each on the gate's own clock, enable and test
enable nets (155 clones of 97 gates in runs 018, 021 and 023). Leaves are
held to 40 um, because the router takes leaf nets as signals on M2 and M3 and
threads them through the packed queue entries. The SRAM clock pins are taken
off the tree before it is built. A BUFx16f source at the array's west edge,
fed from the root net, drives one BUFx12f tap for each macro. The taps of one
row stand 4 um apart down the edge, and each has a delay chain ahead of it
that sets its arrival. The clk_cfg and clk_atb trees are built by the tree
builder from their muxes, and the clk_cfg tree is then delayed ahead of its
mux (section 7.4). scan_clk reaches the three muxes through repeaters
at most 60 um apart, and in shift mode the scan_clk branch of each mux is
delayed until the mean arrivals of the three trees agree within 8 ps.

7.2 Insertion budget
--------------------

The farthest sinks are the clock pins of the SRAM array at the northeast
corner. The plan put them about 270 um of routing from the clock pin, on a
die of 171 um by 107 um. On the frozen outline the clock pin of the far
column's north macro, at (219.3, 140.4) um, lies about 357 um from the
clk_core pin at the west end of the south edge, and the path through the
root at the core centre is about as long (derived). The mean arrival T0 of
unscheduled flip-flops is budgeted at 300 ps at SS, as listed below with the
figures of run 024.

==================================================  ==============  ================
Part                                                Plan or limit   Run 024, SS
                                                    (ps)            (ps)
==================================================  ==============  ================
clock_mux at the root                               25              \-
repeated trunk and branch wire, about 270 um        170             \-
clock gate and leaf buffer                          100             \-
T0, mean of the unscheduled flip-flops              300             277.9
latest sink (packer group[0].data[194], in S2)      350             343.5
skew of the unscheduled flip-flops                  under 80        69.9
==================================================  ==============  ================

At FF and TT the latest sink arrives at 248.0 and 277.4 ps, with T0 at 197.5
and 224.4 ps and skew 64.3 and 64.4 ps (run 024). The insertion limit is met
at SS with 6.5 ps to spare. The latest mean arrival there, 316.1 ps, is T0
and the largest S2 offset of +38.2 ps, and the latest sink reads 343.5 ps on
the late arrival with the 5% derate. The limit was missed by S2 sinks in
run 021 (354.2 ps, 42.7 ps after a T0 of 282.6 ps) and in run 018 (363.2 ps,
42.5 ps after a T0 of 293.0 ps).

Unscheduled flip-flops lie within T0 plus or minus 40 ps, which keeps their
skew within the target of 80 ps. No sink may arrive later than 350 ps. The far-corner
sinks set the length of the tree, so a late offset there adds directly to the
insertion, and late offsets at the far corner are limited to about 30 ps.
Early offsets of up to about 100 ps can be built near the trunk by taking the
clock of a sink from a higher level of the tree, which skips the clock gate
and leaf buffer.

7.3 Skew schedule
-----------------

The first schedule is listed below, and the trial placement fixes it from the
worst paths. Offsets are measured at SS against T0, and each has its reason in
the schedule file. The SRAM clock pins are listed with their planned offset
and are held to it like the other scheduled sinks.

=====  ==============================  ======  ===================================================
Group  Sinks                           Offset  Reason
=====  ==============================  ======  ===================================================
S1     fill-pointer registers of the   -60 ps  the fill pointer launches the rotate and mask
       packer                                  logic of the one-cycle pack loop, while the
                                               registered chunk length into it has slack; the
                                               line pointers stay balanced, because their own
                                               update path has no slack to lend (run 006)
S2     E6 line data, mask, address     +30 ps  they capture the rotate and mask logic later, and
       and enable registers, the               their path to the SRAM pins is short
       SRAM write inputs
S3     SRAM wclk pins                  0 ps    balanced, since the write path from S2 has about
                                               600 ps of slack (estimate), and a later wclk would
                                               only add hold buffers at the 1,088 SRAM write inputs
S4     SRAM rclk pins                  0 ps    balanced, since the read path (218 ps access, 10%
                                               derate, bank-group select) has about 400 ps of
                                               slack (estimate), and an early branch of about
                                               -30 ps can be built if the trial shows the far
                                               corner costing more
=====  ==============================  ======  ===================================================

The 1,088 SRAM write inputs are 8 x (64 data, 64 mask, 7 address, 1 enable).
All offsets are within the limit of 150 ps. With S2 at +30 ps and S3 at 0 ps,
data leaves the S2 registers 30 ps after the wclk edge, which adds to the hold
margin at the SRAM inputs, whose model asks for 50 ps of setup and of hold
(estimate).

The arrivals measured on the routed database of run 024 at SS are listed
below, against the T0 of 277.9 ps. Each offset is the mean of the early and
late arrival less T0.

=====  =====  ======  =============================  ==============  ======
Group  Sinks  Plan    Offset, min / mean / max (ps)  Plan error max  Result
=====  =====  ======  =============================  ==============  ======
S1     5      -60 ps  -55.1 / -54.9 / -54.9          5.1             pass
S2     592    +30 ps  +17.1 / +27.7 / +38.2          12.9            pass
S3     8      0 ps    -18.0 / +0.1 / +12.4           18.0            pass
S4     8      0 ps    -17.2 / +0.5 / +12.9           17.2            pass
=====  =====  ======  =============================  ==============  ======

In run 018, with the SRAM taps on the quadrant nets, group 1 banks 2 and 3
were 38.1 and 36.2 ps late. At FF and TT the offsets are reported only; the
largest plan error there is S2's, 32.8 ps at FF, where its mean offset
shrinks to +15.2 ps.

7.4 Building the offsets
------------------------

Offsets are built after the tree. Each scheduled set of flip-flops gets a
buffer of its own. A set that would arrive later than its target takes its
clock from a higher net of its own ungated branch, and one that would arrive
earlier is delayed by a short chain of buffers ahead of its buffer. Points
that share a net are tuned apart. Each SRAM macro gets one tap on the SRAM
source, tuned by a delay chain ahead of it alone. Its target is taken less
the error that routing adds, since its net routes on M6 over the macros
while the tree estimates M5. Run 032 measured that error at SS as +10.5 ps
for a tap 3.9 um from its pins, falling by 0.66 ps per um of distance, to
-25.6 ps at the far column. Each set that misses its
target moves one step along these options, on a fresh estimate each round,
until none moves, and the targets follow T0 as the edits move it. A set is
moved when it is more than 12 ps early or late, but a late group (S2) is held
within 4 ps above its offset, because its latest sinks set the insertion
delay. A set that swings between two options keeps the one that misses less,
counting a late group's lateness three times. The flip-flop sets settle first,
and the SRAM taps, on their own branch, then follow the final T0. In run 018
the taps hung on the quadrant nets, where the flip-flop sets' later edits
moved them by up to 46 ps. The port registers of clk_core are sets of the same
kind, one for each of their leaves, with T0 as target and a tolerance of 5 ps.
They tap only the tap and group nets above them, since tapped from the root
they hung their wires on it and moved T0 by 16 ps in a trial (run 026). The
clk_cfg tree, offset by 60 ps at its pin, is delayed as a whole toward the
mean arrival of clk_core (section 8.2) in the clock repair stage, where both
corners are loaded, by a chain of buffers ahead of the mission input of its
root mux, so that shift mode is left as it was. The chain grows one BUFx2 at a time while that lowers
the larger of the two misses at SS and FF, and its last buffer then takes the
drive strength that misses least. After routing, each offset must lie within
30 ps of the schedule. Hold that the offsets take from neighbouring paths is
repaired at FF. Paths from S1 into S2 lose 90 ps of hold margin, and paths
from S1 into unscheduled flip-flops lose 60 ps. Hold buffers must stay under
8% of standard-cell area. Scan chains do not pass between skew groups, so
shift hold stays small.

8 Sizes, margins and targets
============================

8.1 Throughput and buffering
----------------------------

The main rates and sizes are derived below from the clock frequencies and the
sizes of the design.

==============================================  ==============================
Figure                                          Value (derived)
==============================================  ==============================
ATB drain per core cycle, 16 B x 800 / 1062.5   12.05 bytes, 0.377 lines
ATB drain at 95% of clk_atb cycles              11.44 bytes, 0.358 lines
packer, peak                                    32 bytes, one line per cycle
merge, peak                                     3 messages and 32 bytes per
                                                cycle
256-line burst at the peak packer rate          256 cycles, 96 lines drained,
                                                160 lines held
burst FIFO full from empty at the peak rate     411 cycles (399 at 95%)
workload burst, 3 slots of 6-byte messages      18 bytes per cycle for 500
                                                cycles
burst FIFO at the end of the workload burst     93 lines held (102 at 95%)
lane credits in use at two records per cycle    10, plus 1 kept, of 12 entries
live stream numbers                             54 at most, of 256
==============================================  ==============================

A 256-line burst at one line per cycle leaves 96 lines free, so the burst
FIFO absorbs it. The workload burst ends with about 150 lines free, so the
throughput figure measures the merge and packer, not the ATB. With the
6-byte messages of the workload the ATB carries at most 2,008 records per
1,000 core cycles, below the target of section 8.4, which is why the
throughput figure counts a burst and not the sustained ATB rate.

8.2 Port margins
----------------

Port budgets count from the mean clock arrival at the registers, because the
cluster balances its clock spine to the insertion delay of the block. The time
left inside the block is the period less the budget and the setup
uncertainty.

==========  =====  ==========  ===========  ===========  ============================
Prefix      Edge   Clock       Period (ps)  Budget (ps)  Left inside (ps, derived)
==========  =====  ==========  ===========  ===========  ============================
``rec_``    north  clk_core    941          470 in       441, pin to E0 register with
                                                         no logic
``ctl_``    south  clk_core    941          380 in, out  531
``axi_``    south  clk_cfg     1,882        750 in, out  1,072
``atb_``    east   clk_atb     1,250        560 in, out  650
``scan_``   south  scan_clk    10,000       shift only
==========  =====  ==========  ===========  ===========  ============================

Port registers carry no offset, so that they stay at the mean arrival against
which the budgets count. They must also be clocked within a window of that
mean at every corner and in both modes, because each input is timed for hold
from the mean with no minimum delay. A capture register clocked Δ after the
mean needs a path from its pin of at least Δ + H at FF, and delay cells make
up what the path lacks. H is the derate on the clock paths that the
register and the reference do not share, 22 ps in shift mode (run 025: 30.7
ps between the late capture and the early reference arrival, 8.7 ps of it
offset), 0.8 ps of library hold, 10 ps of uncertainty and the ECO's port
margin of 11.3 ps, 44.1 ps in all. A delay cell takes k times its FF delay
from setup at SS (k is about 2 for BUFx2 and 3.7 for HB4xp67), and the ECO
keeps 150 ps of setup on every pin that it pads. With the setup R left at SS
for Δ = 0 and the shortest path d, the window follows from
R + Δ - k (Δ + H - d) >= 150, with k = 3.7. It is listed below, with the
signoff limit on port registers of 5% of the period, less an allowance for
the difference between the tree's estimates and the routed arrivals.

==========  ======================  ========  ==========  ============  ======
Interface   R at SS (ps)            d (ps)    Bound (ps)  5% of period  Window
==========  ======================  ========  ==========  ============  ======
record      941 - 470 - 30 -        39.2      47          47            30
            39.7 - 88 - 16 = 297
control     941 - 380 - 30 -        20        64          47            30
            40 - 60 - 16 = 415
AXI4-Lite   1,882 - 750 - 60 -      20        250         94            90
            40 - 100 - 10 = 922
ATB         1,250 - 560 - 40 -      20        115         62            60
            40 - 50 - 8 = 552
==========  ======================  ========  ==========  ============  ======

The record figures are the worst of lane 3 in runs 023 and 025 (setup time
39.7 ps, 88 ps from rec_addr[303] to its register at SS, 39.2 ps from
rec_addr[300] at FF). The shortest paths of the other interfaces are taken
as 20 ps, one port buffer and a gate (atb_afvalid into
atb_flush_request_reg: 22.0 ps at FF in run 024). The tree places the port
registers of clk_core on leaves of their own and holds each leaf within 5 ps
of T0 on estimates (section 7.4). The clk_cfg and clk_atb trees are the tree
builder's. check_clocks measures every interface against its window.

clk_cfg reaches its pin 60 ps after the clk_core edge from which it is
divided, and every path between the two clocks is timed with that offset,
which the SDC gives as the source latency of clk_cfg. Because each budget
counts from the mean arrival of its own clock, both trees must reach their
registers at one mean arrival, T0, for the cluster to balance its spine to
the block. The clk_cfg tree is 60 to 75 ps shorter than clk_core's, mostly
by wire, so the difference is nearly the same at every corner (-69.0 ps at
SS and -71.1 ps at FF on run 032's estimates). A chain of cells cannot make
it up at both corners, because a BUFx2 adds 14.5 to 19.8 ps at SS and only
8.8 to 11.5 ps at FF. Run 032 tried: its chain of six cells left clk_cfg
35.2 ps late at SS and 4.7 ps early at FF on the routed trees. The offset
therefore carries the bulk. It is the smallest difference seen before any
chain (59.7 ps at SS on run 030's estimates), so that the chain ahead of
the root mux of clk_cfg (section 7.4) only ever adds delay. On the
estimates of runs 030 and 032 it would add no cell and one cell. The limit on the
difference of the two means is 20 ps at every corner. Because the AXI4-Lite
budgets are timed from clk_cfg's own mean, a cluster that balances to T0
moves the outside ends of those paths by that difference, so every
AXI4-Lite port path must also meet its budget counted from T0, for setup
and hold. check_clocks judges both at every corner.

8.3 Timing margins
------------------

The margins that the flow holds inside the clk_core period are derived
below. Setup is repaired after the tree on estimated parasitics, so its
margin must cover the difference to the extracted routes.

==============================================  ======================================
Setup at SS                                     Value
==============================================  ======================================
period less setup uncertainty, 941 - 30         911 ps for launch, logic and capture,
                                                with 5% late and early derate
margin of the repair after the tree             40 ps, from the gap of 47 ps between
                                                the tree's estimate and global routes
                                                in run 013
run 018, after repair and legalization          +24.4 ps
run 018, global routes, then extracted          -18.7 ps, then -48.6 ps
gap from the tree's estimate to extraction      73 ps, against the margin of 40 ps
margin of the repair on the global routes       30 ps
run 021, after the tree's repair                +19.3 ps
run 021, global routes, before and after        -25.9 ps (read on a clone
the repair there                                without the repair), then +30.1
                                                ps, and +15.0 ps after
                                                legalization
run 021, extracted, then after the routed ECO   +5.6 ps, then +25.9 ps (margin 25)
run 021, signoff                                +25.9 ps
run 023, after the tree's repair                +19.9 ps
run 023, global routes, before and after        -24.6 ps, then +30.2 ps, and +16.7 ps
the repair there                                after legalization
run 023, extracted, then after the routed ECO   -0.4 ps, then +25.2 ps in the ECO
                                                (margin 25) and +19.6 ps once
                                                routed
run 023, signoff                                +19.5 ps
run 024, signoff                                +19.5 ps
==============================================  ======================================

The gap of run 018 falls on the paths from the lane queues' stored stream
numbers into the merge's select and snapshot registers, whose placement
buffers (141 and 155 ps) the estimate undercounts. A margin of 40 ps covers
the other paths. The flow therefore repairs setup again on the global routes,
with a margin of 30 ps, and on the extracted routes in the ECO stage with a
margin of 25 ps, where the flow's figure equalled signoff's in run 021. In
run 023 the ECO read +25.2 ps and its routed changes +19.6 ps, and signoff
read +19.5 ps in runs 023 and 024. A clone that skipped the repair on the
global routes read -39.8 ps after extraction, against +5.6 ps with it (run
021).

Hold is repaired at FF after the tree, then on the routed database. The
margins are derived below.

==============================================  ======================================
Hold                                            Value
==============================================  ======================================
hold uncertainty                                10 ps, with 5% early derate
functional paths, repair after the tree         15 ps margin on estimates
run 018, after repair and legalization          +1.0 ps, short of the margin
run 018, extracted at FF                        -13.2 ps, about 14 ps below the
                                                estimate, and the routed ECO added
                                                125 cells
run 018, final, func mode                       +14.9, +8.5 and +5.0 ps at SS, TT, FF
run 021, after repair and legalization          +1.0 ps
run 021, extracted (SS and FF in one session)   -20.8 ps; the routed ECO added 134
                                                cells, and read -1.3 ps after its
                                                route and +1.3 ps at final
run 021, signoff, func mode                     +22.0, +11.0 and +5.0 ps at SS, TT, FF
run 023, after repair and legalization          +1.9 ps
run 023, extracted (SS and FF in one session)   -21.4 ps; the routed ECO added 152
                                                hold buffers and 9 delay cells,
                                                and read +5.1 ps after its route
                                                and at final
run 023, signoff, func mode                     +23.2, +12.4 and +4.8 ps at SS, TT, FF
run 024, signoff, func mode                     +23.3, +12.4 and +4.1 ps at SS, TT, FF
run 024, signoff, shift mode                    +13.8, +4.6 and +1.9 ps at SS, TT, FF
shift paths into SI pins                        5 ps margin, since one leaf gives
                                                about 17 ps at FF and the routed
                                                arrivals of 95% of such pairs stayed
                                                within 6.4 ps (run 015)
hold lent by the schedule (plan)                90 ps from S1 into S2, 60 ps from S1
                                                into unscheduled flip-flops
==============================================  ======================================

The routed ECO repairs hold with repair_timing on buffers alone. Offered
HB4xp67, it takes that cell for every pin, cannot use it where the D net is
a long wire, and then leaves the pin (RSZ-0064): in run 023 seven record
inputs into lane 3, with 126 to 205 ps of slew on their D nets, stayed at
down to -23.5 ps at FF. With buffers alone it repaired every pin on the same
database (run 026). Every D pin that a data or reset input reaches is then
padded to the port margin of 11.3 ps, in func mode by the ECO and in shift
mode by the shift ECO, with one BUFx2 at a time while the pin keeps 150 ps of
mission setup, or with HB4xp67 where it has more than 400 ps. The margin is
the hold margin of 5 ps, the 2.0 ps by which the flow's sessions with two
corners read the port paths better than signoff, and the 4.3 ps by which two
clean builds of one commit differed on them (runs 024 and 025). The shift
ECO judges each cell against the mission setup that the ECO reports for the
pin, less what its cells take from setup at SS in shift mode.

Shift-mode hold is repaired by the shift ECO on the routed database. It
also puts an HB4xp67 in front of each pin below the margin of 5 ps that is
an SI pin, a synchronizer first stage or a D pin of the ATB master's beat
registers (atb_data, atb_id). An SI pin fed from a scan_in port takes the
port margin of 11.3 ps instead, since the flow reads that port path as it
reads the other port paths: run 035, before this rule, padded one to
+7.94 ps on the flow's timing, and signoff read -3.9 ps at FF. Other D pins are left to the functional repair. The beat registers' paths from the async FIFO's
entries are bounded to 941 ps with their hold cut in func.sdc, and their
clk_atb paths had 148.9 ps of setup at SS in run 024. The ATB and AXI4-Lite
inputs are timed in shift mode from the mean register arrival with no
minimum delay, as the scan_in ports are, while in func mode their budgets
leave room for a delay cell (560 ps of input delay in the 1,250 ps of
clk_atb, 750 ps in the 1,882 ps of clk_cfg). From atb_syncreq into the ATB
master's syncreq_sample register, setup at SS read 519.6 ps in run 023 and
416.8 ps with the delay cell in run 024, so the cells cost no mission
timing.

Run 018, before the synchronizer stages were added, left -78.8 ps at SS on
cfg_rst_n into its reset synchronizer. Run 021 missed shift hold at FF by
1.9 ps on 4 D pins of the ATB master's atb_data registers, fed from the
async FIFO's slots, which its shift ECO left. Run 023 delayed the beat
registers and missed shift hold by 1.4, 2.8 and 3.4 ps at SS, TT and FF on
one endpoint, the atb_syncreq port into syncreq_sample. Its shift ECO left
that pin to the functional repair, and the flow's single-corner sessions
read it 4 to 7 ps above signoff (+5.4, +0.5 and +1.2 ps). Run 024 also
delays the D pins reached from the ATB and AXI4-Lite inputs (134 delay
cells, against 132 in run 023) and meets shift hold at signoff. Its worst
shift endpoint is the atb_afvalid port into atb_flush_request_reg (+1.9 ps
at FF), and syncreq_sample reads +39.0 ps at FF. A clean rebuild of run
024's commit missed shift hold at FF by 2.4 ps from rec_addr[300] into
lane 3's port_address[12] (run 025).

The flow's own sessions read these port paths 2 to 7 ps better than
signoff, for two causes found in run 026. The kit's clock gates time their
CLK to GCLK fall arc only when (ENA) + (!ENA * SE), a condition that
signoff's libraries drop, and it put the mean arrival 2.0 ps later at FF.
The build's copies of the libraries now drop it too, and a session at FF
alone then read atb_afvalid at +1.86 ps, against signoff's +1.9 ps. The
other 2.0 ps come from sessions with SS and FF loaded, where
at_mean_arrival picks one reference register for both corners. The port
margin covers them.

The SRAM inputs need 50 ps of hold after wclk in the typical model, and 10
ps of hold uncertainty, so 60 ps in all (estimate). The S2 registers launch
their data with their own offset against the wclk offset of S3, so their
clock-to-output and wire must cover 60 ps less the difference of the two
offsets. In the plan this is 60 - (30 - 0) = 30 ps. With the mean offsets of
run 024 it is 60 - (27.7 - 0.1) = 32 ps at SS and 60 - (15.2 - 1.5) = 46 ps
at FF, where the S2 offset shrinks. The fast corner is therefore where hold
cells are needed at the SRAM inputs (derived).

The leaf span follows from the clock-pin slew limit of 60 ps at TT. A leaf
buffer drives at most 48 flip-flops (a BUFx16f above 30) within 40 um of
half perimeter. The router takes leaf nets as signals on M2 and M3 and
detours them through the packed lane registers, so the routed slew at a
leaf's far pins is well above the placement estimate. Leaves of 42 to 46 um
routed up to 2.7 times their span with 126 ps at the far pin (run 015), so
the span is held to 40 um. In run 021 the routed slew at TT reached 1.9
times the tree stage's estimate at SS (67.4 ps against 37.2 ps on a BUFx12
leaf of 28 flip-flops), and a BUFx16f on that leaf read 68.1 ps (trial run
022), so the wire, not the driver, sets the slew. A leaf whose far pins see
more than 30 ps at SS on the estimate is therefore split in two, since
60 / 1.9 = 31.6 ps (derived). Run 023 split 125 leaves this way, and the
worst clock pin read 51.1 ps at TT at the signoff of run 024, on a clk_cfg
register. A clock gate whose leaves spread over more than 60 um is cloned,
and a tap drives up to 8 gates within 60 um.

Data pins are held to 320 ps of slew at SS and FF (signoff electrical). The
ECO's slew edit sizes a driver whose own output reads over 140 ps where a
load reads over 280 ps, within its cell family and threshold voltage. That
edit leaves a net whose slew comes from its wire: in run 035 an INVx8 sat
15 to 43 um from its 49 loads, which it reached over M2 and M3, and read
119.0 ps at its output while 18 loads read up to 350.3 ps at FF. The slew
stage, after the shift ECO, therefore judges every load on the extraction
of the shift ECO's database. Where the loads of a net over 280 ps read at
least 60 ps more than its driver, they move to a BUFx6f placed at their
centroid. A net whose loads read less than 60 ps more than its driver is
the driver's own slew and is only listed. The stage fails if a load of an
edited net still reads over 280 ps on placement estimates.

8.4 Targets
-----------

The targets are listed below with the check that measures each. The README
gives the measured result against each target and the run that measured it.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Target
     - Measured by
   * - setup in func and shift at SS with 5% OCV, hold at SS and FF,
       uncertainties, port budgets
     - signoff timing
   * - static IR drop under 2.5% per rail, 2 mW per SRAM
     - signoff ir
   * - signals on M1 to M7
     - signoff routing
   * - records_per_kcycle at least 2,850 (950 per merge slot)
     - signoff goals, from the workload run of the testbench
   * - one ATB beat in at least 95% of clk_atb cycles while lines wait and
       atb_ready is high
     - workload run (atb_bytes_per_kcycle)
   * - clk_core insertion at most 350 ps, skew under 80 ps among unscheduled
       flip-flops
     - clock-arrival script, all corners
   * - offsets at most 150 ps, each with a reason, within 30 ps of plan after
       routing
     - clock-arrival script, SS
   * - hold buffers under 8% of standard-cell area, SLVT at most 35% of cells
     - project script
   * - outline 1.6 to 1, starting utilization 54%
     - floorplan check, and the die area goal after RTL freeze
   * - record to SRAM write within nine cycles
     - latency testbench, with a probe on the SRAM wrapper
   * - about 50,000 placed instances
     - signoff placed cells, reported

The figure records_per_kcycle counts the records decoded from the ATB stream
per 1,000 core cycles of a 500-cycle burst, in which exactly MERGE_WIDTH
slots, rotating over all eight, offer in-range records with 6-byte messages.
Any drop lowers it. Overload, with eight slots offering in each cycle, is
tested by exact drop counts instead.

8.5 Flow
--------

The flow is written in Yosys and OpenROAD Tcl, one script per stage, each
reading the checkpoint of the previous one. The stages are synthesis,
floorplan (die, macros, pins, taps and grid), scan swap, global placement with
chain stitching, detailed placement, clock tree with the skew schedule,
repair after the tree, global route, detailed route, ECO, shift ECO, slew
repair (section 8.3), via repair (section 6.5), and final (fill, GDS and views). A Makefile drives it, with targets for CI, signoff and the
hand-off views. Platform files are read where they lie.

9 Units and internal interfaces
===============================

The block is built from the units below. Unit boundaries in this section are
fixed, so that units can be written and tested apart. Every internal reset is
active low and synchronous, and named ``rst_n`` inside a unit.

9.1 Unit list
-------------

The table gives each unit, its file and its clock.

=================  =======================  =================================
Unit               File                     Clock
=================  =======================  =================================
dte                rtl/dte.sv               all; top level, wiring only
dte_pkg            rtl/dte_pkg.sv           package of sizes and codes
encoder            rtl/encoder.sv           clk_core; lanes, merge, stop control
trace_buffer       rtl/trace_buffer.sv      clk_core and clk_atb; packer to ATB
lane (x4)          rtl/lane.sv              clk_core
merge_arbiter      rtl/merge_arbiter.sv     clk_core
stop_control       rtl/stop_control.sv      clk_core
packer             rtl/packer.sv            clk_core
burst_fifo         rtl/burst_fifo.sv        clk_core
sram_128x64        rtl/sram_128x64.sv       clk_core; wraps fakeregfile_128x64
async_fifo         rtl/async_fifo.sv        clk_core and clk_atb
atb_master         rtl/atb_master.sv        clk_atb
axil_slave         rtl/axil_slave.sv        clk_cfg
config_regs        rtl/config_regs.sv       clk_cfg
clock_gate         rtl/clock_gate.sv        wrapper, mapped to ICGx*_ASAP7_75t_R
clock_mux          rtl/clock_mux.sv         wrapper at each clock root
sync_2ff           rtl/sync_2ff.sv          wrapper, two-flop synchronizer
reset_sync         rtl/reset_sync.sv        wrapper, reset synchronizer
=================  =======================  =================================

Units may add internal modules of their own, one module per file.

9.2 Resets at the top
---------------------

The top level synchronizes each reset input with a ``reset_sync`` in each
clock domain that needs it.

=================  =============  ===========================================
Internal reset     Clock          From
=================  =============  ===========================================
core_reset_n       clk_core       core_rst_n
cfg_reset_n        clk_cfg        cfg_rst_n
atb_reset_n        clk_atb        atb_rst_n
atb_reset_core_n   clk_core       atb_rst_n, for the asynchronous FIFO and
                                  the burst FIFO read side
core_reset_atb_n   clk_atb        core_rst_n, for the asynchronous FIFO
=================  =============  ===========================================

9.3 Encoder and trace buffer ports
----------------------------------

The top level instantiates ``encoder``, ``trace_buffer``, ``axil_slave``,
``config_regs``, the clock muxes and the synchronizers. The ports of encoder
and trace_buffer are listed below. Buses of one field per hart, range or slot
hold item i at bits W*i+W-1 to W*i.

=========================  =====  =====  ===================================================
encoder port               Width  Dir.   Connection
=========================  =====  =====  ===================================================
clk                        1      in     clk_core after its clock mux
rst_n                      1      in     core_reset_n
scan_enable                1      in     scan_enable
rec_valid .. rec_index     1064   in     record port, as at the top
hart_enable                4      in     config_regs
range_low                  192    in     config_regs, 4 x 48
range_high                 192    in     config_regs, 4 x 48
range_config               16     in     config_regs, 4 x 4
sync_request               1      in     config_regs
atb_sync_toggle            1      in     atb_master's toggle after sync_2ff in clk_core
flush_request              1      in     atb_afvalid after sync_2ff in clk_core
atb_restart                1      in     trace_buffer
ctl_stop                   1      in     port
ctl_stopped                1      out    port, and STATUS.STOPPED
ctl_overflow               1      out    port, and STATUS.OVERFLOW
drop_count                 128    out    config_regs, 4 x 32
marked                     1      out    config_regs, STATUS.MARKED
flush_done                 1      out    trace_buffer, for atb_afready
chunk_valid .. stop_sent   \-     \-     section 9.4, to and from trace_buffer
=========================  =====  =====  ===================================================

=========================  =====  =====  ===================================================
trace_buffer port          Width  Dir.   Connection
=========================  =====  =====  ===================================================
clk_core                   1      in     clk_core after its clock mux
core_rst_n                 1      in     core_reset_n
atb_reset_core_n           1      in     atb_rst_n synchronized into clk_core
clk_atb                    1      in     clk_atb after its clock mux
atb_rst_n                  1      in     atb_reset_n
core_reset_atb_n           1      in     core_rst_n synchronized into clk_atb
scan_enable                1      in     scan_enable
chunk_valid .. stop_sent   \-     \-     section 9.4, to and from encoder
trace_id                   7      in     config_regs ATB_ID
idle_flush                 16     in     config_regs IDLE_FLUSH
flush_done                 1      in     encoder
fifo_empty                 1      out    config_regs, STATUS.EMPTY
atb_data .. atb_valid      140    out    ports atb_data, atb_bytes, atb_id, atb_valid
atb_ready                  1      in     port
atb_afvalid                1      in     port
atb_afready                1      out    port
atb_syncreq                1      in     port
atb_sync_toggle            1      out    clk_atb level, to sync_2ff into clk_core
atb_flush_request          1      out    atb_afvalid registered in clk_atb
=========================  =====  =====  ===================================================

9.4 Encoder to packer
---------------------

The encoder (lanes, merge arbiter and stop control) hands the packer one
chunk per cycle from the E5 registers. The packer takes the chunk at an edge
where chunk_valid is high and pack_stall is low. While pack_stall is high the
merge takes nothing, and its select and E5 registers hold.

==================  ======  ====  ==============================================
Signal              Width   From  Meaning
==================  ======  ====  ==============================================
chunk_valid         1       enc   a chunk is presented
chunk_data          256     enc   byte i on bits 8i+7:8i, bytes 0 to length-1
chunk_length        6       enc   0 to 32 bytes
chunk_sync          1       enc   the chunk starts with a sync message: pad
                                  the current line first
chunk_loss          1       enc   loss sync: pad the current line, then write
                                  one line of 0xFF; length is 0
chunk_mark_flush    1       enc   after this chunk, pad the current line and
                                  report flush_sent when it has left on ATB
chunk_mark_stop     1       enc   the same, reported as stop_sent
encoder_idle        1       enc   lanes, pipeline and merge hold no message
pack_stall          1       pack  the next line is not free
flush_sent          1       pack  one-cycle pulse: the line padded for the
                                  last chunk_mark_flush, and every line before
                                  it, has been accepted on ATB
stop_sent           1       pack  the same for chunk_mark_stop
atb_restart         1       pack  one-cycle pulse when atb_reset_core_n
                                  rises: request a loss sync
fifo_empty          1       pack  the burst FIFO holds no unsent line
==================  ======  ====  ==============================================

A mark chunk may have length 0. When the current line is empty at a pad, no
bytes are written. pack_stall is computed from registers only.

9.5 Configuration to the core domain
------------------------------------

config_regs drives these signals from clk_cfg registers. The paths into
clk_core are synchronous, because the clocks are related.

==================  ======  ==================================================
Signal              Width   Meaning
==================  ======  ==================================================
hart_enable         4       CTRL.HART_EN
range_low           4 x 48  live lower bounds
range_high          4 x 48  live upper bounds
range_config        4 x 4   live CFG: [0] EN, [1] LOAD, [2] STORE, [3] AMO
trace_id            7       ATB_ID
idle_flush          16      IDLE_FLUSH
sync_request        1       high for one clk_cfg cycle on a write of
                            CTRL.SYNC; the core domain acts on its rising edge
==================  ======  ==================================================

The core domain returns drop_count (4 x 32), stopped, overflow, fifo_empty
and marked to config_regs for STATUS and DROPS.

9.6 ATB side
------------

The atb_master turns each rising edge of atb_syncreq into a change of the
level atb_sync_toggle, in clk_atb. atb_master also registers atb_afvalid as
atb_flush_request, so that the crossing starts at a flip-flop. The top
synchronizes atb_sync_toggle and atb_flush_request into clk_core with
``sync_2ff``. stop_control raises flush_done, a clk_core level, when a
flush_sent that answers the open flush request arrives (section 3.8), and
lowers it when the synchronized request falls. atb_master synchronizes
flush_done into clk_atb and raises atb_afready for one cycle on its rising
edge while atb_afvalid is high.

The burst FIFO read side writes one 128-bit beat, with the ATB ID read from
trace_id at that time, into the asynchronous FIFO per clk_core cycle when it
has space. The packer learns which lines have been accepted on ATB from the
asynchronous FIFO's read pointer, synchronized into clk_core, and the ATB
master pops the FIFO only when the beat is accepted.

9.7 Clock gates and test inputs
-------------------------------

Every unit with clock gates has an input scan_enable, wired to each
clock_gate's test_enable. A clock gate serves one enable of at least 32
flip-flops. The top level routes each clock through a clock_mux, controlled
by scan_mode, before any other use.
