.. ==========================================================================
.. interface.rst: ports, registers and trace stream of dte
.. ==========================================================================

=================================
dte Interface Specification
=================================

The data trace encoder ``dte`` takes retirement records from the four harts of
a cluster, keeps those that fall in the programmed address ranges, encodes
each as a delta message and sends the message stream on a 128-bit AMBA ATB
master. This document gives everything that is seen at the ports and in the
register map, and is sufficient to verify the block from. Internal structure
is described in the design specification.

1 Clocks and resets
===================

1.1 Clocks
----------

The block has four clock inputs, listed in the table below.

============  ===========  ===============================================
Port          Frequency    Use
============  ===========  ===============================================
clk_core      1062.5 MHz   record port, encoder, packer, burst FIFO, ctl\_
clk_cfg       531.25 MHz   AXI4-Lite slave and register map
clk_atb       800 MHz      ATB master
scan_clk      100 MHz      scan shift only
============  ===========  ===============================================

clk_cfg is divided by two from clk_core outside the block and its rising
edges coincide with every other rising edge of clk_core. Paths between the two
are synchronous. clk_atb is asynchronous to both. All logic is clocked on the
rising edge.

1.2 Resets
----------

Each clock domain has its own active-low reset input. Each reset is
synchronized inside the block, on assertion and on release, by two flip-flops
of its own clock, so the internal reset of a domain changes only on that
domain's clock edge. A reset input may be asserted and released at any time,
but must be held low for at least the minimum length below, during which its
clock must run.

============  ==============  ==============================================
Port          Minimum low     Domain cleared
============  ==============  ==============================================
core_rst_n    8 clk_core      encoder, merge, packer, burst FIFO, drop
                              counters, write side of the asynchronous FIFO
cfg_rst_n     4 clk_cfg       AXI4-Lite slave and every register
atb_rst_n     8 clk_atb       ATB master, read side of the asynchronous FIFO
============  ==============  ==============================================

The minimum lengths cover the two-flop synchronizer of the domain itself and
the two-flop synchronizers that carry core_rst_n into clk_atb and atb_rst_n
into clk_core for the asynchronous FIFO.

The synchronized reset of a domain is asserted at the second rising edge of
its clock after the reset input falls, and the registers of the domain are
cleared at the third. The domain is in reset from that third edge until the
reset ends, at the second rising edge after the reset input rises. The
interface of that domain accepts a transfer from the next rising edge on, the
third after the reset input rises. Testbenches change a reset input just
after a rising edge of its clock, so that these counts are exact.

At power-up all three reset inputs must be low together, each for at least
its minimum length, because the domains read each other's state and no
flip-flop has a defined value before its first reset.

No interface accepts a transfer while the logic behind it is in reset.

* No record sampled from the first rising edge of clk_core after core_rst_n
  falls until the reset ends is admitted. While the core domain is in reset
  ctl_stopped and ctl_overflow are low, and STATUS and DROPS0 to DROPS3 read
  as after reset.
* axi_awready, axi_wready, axi_arready, axi_bvalid and axi_rvalid are low
  from the second edge, one edge before the cfg domain is in reset, so the
  last transfer is accepted at that edge. From the same edge the core domain
  sees every range and every hart as disabled, so no record is admitted.
* While the atb domain is in reset atb_valid and atb_afready are low. A beat
  held on atb_data can still be accepted at the third edge.

The effect of a reset of one domain alone is given in section 7.

1.3 Modes
---------

The block has two modes, set by two inputs that are static in each mode.

=========  ==========  ===========  =========================================
Mode       scan_mode   scan_enable  Behaviour
=========  ==========  ===========  =========================================
func       0           0            normal operation
shift      1           1            every clock root takes scan_clk, every
                                    clock gate is open, scan chains shift
=========  ==========  ===========  =========================================

The 16 scan chains run from scan_in[i] to scan_out[i]. In func mode
scan_out carries the last flip-flop of each chain and has no meaning.

2 Ports
=======

2.1 Record port
---------------

Each hart h (0 to 3) has two slots, slot 0 and slot 1, in which it presents
up to two retired loads, stores or AMOs per clk_core cycle. Slot 0 is older
than slot 1 in program order. Slot k = 2h + s carries hart h, slot s. There is
no backpressure. Every signal is sampled at each rising edge of clk_core and
goes straight into a register.

The record port fields are listed below; bus widths are for all eight slots.

=============  ======  ==========================================================
Port           Width   Field of slot k
=============  ======  ==========================================================
rec_valid      8       bit k: slot k holds a record
rec_type       16      bits 2k+1:2k: 0 load, 1 store, 2 AMO, 3 reserved
rec_size       16      bits 2k+1:2k: access size 1, 2, 4 or 8 bytes (codes 0 to 3)
rec_addr       384     bits 48k+47:48k: virtual address
rec_data       512     bits 64k+63:64k: data; only the low 8 x 2^size bits count
rec_index      128     bits 16k+15:16k: instruction-trace index
=============  ======  ==========================================================

The value of a record is its data truncated to the access size and
zero-extended to 64 bits. Bits of rec_data above the access size are ignored.
A record of type 3 is never admitted.

2.2 ATB master
--------------

The ATB master follows the AMBA ATB protocol, version 1.1, with a 128-bit
data bus. Its ports are in the clk_atb domain.

=============  ======  =====  =====================================================
Port           Width   Dir.   Use
=============  ======  =====  =====================================================
atb_data       128     out    ATDATA; byte i of a beat on bits 8i+7:8i
atb_bytes      4       out    ATBYTES, always 15 (16 valid bytes)
atb_id         7       out    ATID, ATB_ID as it was when the beat left the
                              burst FIFO
atb_valid      1       out    ATVALID
atb_ready      1       in     ATREADY
atb_afvalid    1       in     AFVALID, flush request
atb_afready    1       out    AFREADY, flush done
atb_syncreq    1       in     SYNCREQ, synchronization request
=============  ======  =====  =====================================================

Once atb_valid is high, it stays high, and atb_data, atb_bytes and atb_id
stay unchanged, until a rising edge of clk_atb at which atb_ready is high.
The transfer happens at that edge. While complete lines are waiting in the
block and atb_ready is high, the master sends one beat in at least 95% of
clk_atb cycles.

A rising edge of atb_syncreq (a low to high change between two rising edges
of clk_atb) requests one sync message (section 5). A request that arrives
while an earlier one has not acted yet is merged with it.

atb_afvalid requests a flush. The block answers by raising atb_afready for
exactly one clk_atb cycle, once every record that was sampled at the record
port before atb_afvalid rose has been sent on ATB, in a line padded after the
last such record. Records sampled later may be sent before atb_afready too.
atb_afvalid must stay high until atb_afready is seen, and fall at the next
edge. A new flush may start once atb_afvalid has been low for eight clk_atb
cycles. The sink is reset with the master, so atb_afvalid is low while
atb_rst_n is low.

2.3 AXI4-Lite slave
-------------------

The configuration slave follows the AMBA AXI4-Lite protocol with 32-bit data
and an 8-bit byte address. Its ports are in the clk_cfg domain. Protection
signals are not implemented.

=============  ======  =====  ==============================================
Port           Width   Dir.   Use
=============  ======  =====  ==============================================
axi_awvalid    1       in     write address valid
axi_awready    1       out    write address ready
axi_awaddr     8       in     write byte address; bits 1:0 ignored
axi_wvalid     1       in     write data valid
axi_wready     1       out    write data ready
axi_wdata      32      in     write data
axi_wstrb      4       in     byte strobes; a byte with strobe 0 is kept
axi_bvalid     1       out    write response valid
axi_bready     1       in     write response ready
axi_bresp      2       out    always 0 (OKAY)
axi_arvalid    1       in     read address valid
axi_arready    1       out    read address ready
axi_araddr     8       in     read byte address; bits 1:0 ignored
axi_rvalid     1       out    read data valid
axi_rready     1       in     read data ready
axi_rdata      32      out    read data
axi_rresp      2       out    always 0 (OKAY)
=============  ======  =====  ==============================================

The slave handles one write and one read at a time, independently. The write
address and data may arrive in either order or together, and the write takes
effect at the edge at which the later of the two is accepted. axi_bvalid
rises after that edge. axi_awready and axi_wready stay low from then until
the response has been accepted, so two writes are accepted at least two
clk_cfg cycles apart. A read returns the register as it was before the edge
at which its address is accepted, with axi_rvalid rising after that edge, and
axi_arready stays low until the read data has been accepted. A write to an
unmapped address or a read-only register is accepted and has no effect. A
read of an unmapped address returns 0.

When a read and a write of one register are accepted at the same edge, the
read returns the value from before the write.

2.4 Control and status
----------------------

The control port is in the clk_core domain.

=============  =====  ===========================================================
Port           Dir.   Use
=============  =====  ===========================================================
ctl_stop       in     trace stop: a rising edge stops tracing (section 6.4)
ctl_stopped    out    high once the stop has completed, until ctl_stop falls
ctl_overflow   out    high while some hart has dropped records whose overflow
                      message has not yet been sent to the packer
=============  =====  ===========================================================

2.5 Scan
--------

The scan ports are used in shift mode only.

=============  ======  =====  ==============================================
Port           Width   Dir.   Use
=============  ======  =====  ==============================================
scan_mode      1       in     selects scan_clk at every clock root
scan_enable    1       in     shift enable; opens every clock gate
scan_in        16      in     chain inputs, clocked by scan_clk
scan_out       16      out    chain outputs
=============  ======  =====  ==============================================

3 Register map
==============

The registers are listed below by byte offset. Every register is reset by
cfg_rst_n only, except STATUS and DROPS, which show core-domain state.

=======  ============  ======  ======  ===========================================
Offset   Name          Access  Reset   Fields
=======  ============  ======  ======  ===========================================
0x00     CTRL          RW      0       [3:0] HART_EN, [8] SYNC (W1, reads 0),
                                       [9] COMMIT (W1, reads 0)
0x04     STATUS        RO      0x4     [0] STOPPED, [1] OVERFLOW, [2] EMPTY,
                                       [3] MARKED
0x08     ATB_ID        RW      0x10    [6:0] ATB trace ID, sent as written
                                       (IDs that AMBA ATB reserves must not
                                       be written)
0x0C     IDLE_FLUSH    RW      0x100   [15:0] idle cycles before a pad, 0 = never
0x10     DROPS0        RO      0       records of hart 0 dropped, saturating
0x14     DROPS1        RO      0       hart 1
0x18     DROPS2        RO      0       hart 2
0x1C     DROPS3        RO      0       hart 3
0x20     R0_LOW_LO     RW      0       range 0 lower bound, bits 31:0
0x24     R0_LOW_HI     RW      0       [15:0] range 0 lower bound, bits 47:32
0x28     R0_HIGH_LO    RW      0       range 0 upper bound, bits 31:0
0x2C     R0_HIGH_HI    RW      0       [15:0] range 0 upper bound, bits 47:32
0x30     R1_*          RW      0       range 1, same layout
0x40     R2_*          RW      0       range 2, same layout
0x50     R3_*          RW      0       range 3, same layout
0x60     R0_CFG        RW      0       [0] EN, [1] LOAD, [2] STORE, [3] AMO
0x64     R1_CFG        RW      0       range 1
0x68     R2_CFG        RW      0       range 2
0x6C     R3_CFG        RW      0       range 3
=======  ============  ======  ======  ===========================================

Unused bits read as 0 and ignore writes.

CTRL.HART_EN enables tracing of each hart. CTRL.SYNC requests one sync
message. CTRL.COMMIT copies every range register (bounds and CFG) into the
live copy that the encoder uses, all at one clk_core edge. A write that sets
both SYNC and COMMIT commits first.

The range registers at 0x20 to 0x6C are a shadow copy. Writing them does not
change tracing until COMMIT is written, so a 48-bit bound written in two
halves is never seen half-changed. Reads return the shadow copy.

STATUS.STOPPED equals ctl_stopped and STATUS.OVERFLOW equals ctl_overflow.
STATUS.EMPTY is high when every line written into the burst FIFO has been
accepted on ATB and the packer holds no partly filled line. Messages that are
still in the encoder are not counted, so EMPTY can be high while records wait
there.

STATUS.MARKED is high while a flush or a stop waits, from the clk_core edge
after its mark is set (section 6.4) until the request is answered or
withdrawn. A flush counts as answered once its padded line has been accepted
on ATB, before atb_afready rises, and a stop when ctl_stopped rises. A flush
is withdrawn when atb_afvalid falls, as it does in an ATB reset, and a stop
when ctl_stop is sampled low.

DROPS counts every record of its hart that was dropped (section 4.4),
saturating at 2^32 - 1. It is cleared by core_rst_n.

3.1 Register timing
-------------------

A register write takes effect in the core domain at the clk_core edge that
coincides with the clk_cfg edge at which the write is accepted. A record
sampled at the record port two or more clk_core cycles before that edge is
judged by the old setting. One sampled after axi_bvalid has risen is judged by
the new setting. A record in between may be judged by either.

A read of STATUS or DROPS returns the core-domain state as it was before the
clk_core edge that coincides with the clk_cfg edge at which its address is
accepted.

4 Record admission and encoding
===============================

4.1 Admission
-------------

A record is admitted when all of these hold:

* its valid bit is set and its type is 0, 1 or 2
* CTRL.HART_EN of its hart is set
* it lies in at least one live range r whose R_CFG.EN is set and whose type
  bit (LOAD, STORE or AMO) is set, where it lies in the range when
  LOW <= address <= HIGH, unsigned, on 48 bits
* tracing is not stopped (section 6.4)
* its hart's lane has queue space for it, and no drop count of its hart waits
  behind an earlier overflow message (section 4.4).

A record that fails only the last condition is dropped and counted (section
4.4). A record that fails any other condition is filtered, silently. Neither
kind changes the last registers.

4.2 Bases and deltas
--------------------

Each hart has a last-address register (48 bits) and a last-value register (64
bits) for each access size, four pairs in all, cleared to zero by reset and by
every sync (section 5). Each admitted record is encoded against a base
address and base value, chosen as follows.

* When slot 0 and slot 1 of one hart are both admitted in one cycle with the
  same access size, slot 1 is encoded against slot 0's address and value.
* Otherwise a record is encoded against the last registers of its size.

After the cycle, the last registers of a size hold the address and value of
the newest admitted record of that size. A slot 0 that was filtered or
dropped is never a base.

The address delta is (address - base address) modulo 2^48, and the value
delta is (value - base value) modulo 2^64. Each is trimmed to the fewest
bytes whose sign extension restores it: 0 to 6 bytes for the address and 0 to
8 bytes for the value. A zero delta takes no bytes.

4.3 Latency and throughput
--------------------------

A record sampled at rising edge n of clk_core is written into the burst FIFO
at edge n + 8 when the merge and the packer do not have to wait for older
messages or for line space. When both slots of one hart are admitted in one
cycle and their two messages exceed 32 bytes together, the second is written
at edge n + 9. Messages of one cycle are merged in slot order, three a
cycle, so the fourth to sixth of a cycle are also written at n + 9.

A record meets contention when messages of earlier cycles wait for the merge
or the packer ahead of it, or when six or more messages of its own cycle come
before it. No record is written later than edge n + 9 without contention.
The seventh and eighth messages of one cycle, which only come when seven or
eight slots are valid together, are written at n + 10 when nothing older
waits.

The merge takes up to MERGE_WIDTH messages and 32 bytes per clk_core cycle
(MERGE_WIDTH is 3), so the block carries at most 3,000 records per 1,000
clk_core cycles, shared by the harts. The merge keeps up while the messages
of each cycle, overflow and sync messages included, are at most three and
at most 32 bytes together, and at most two of them belong to one hart. A
loss sync is taken alone. Messages beyond these limits wait for the
following cycles, and the backlog drains only in cycles that bring fewer. A
backlog that outlasts the credits of a lane leads to drops (section 4.4).
The ATB drains about 12 bytes per clk_core cycle, so a higher rate is
absorbed only while the burst FIFO has free lines.

A lane offers the merge at most its two oldest messages per cycle, which is
also the most that one hart can give it. One hart alone at two records per
cycle therefore never drops while the two messages of each cycle fit 32
bytes together, no sync message takes the room that the pair needs, and the
ATB drains the stream.

A cycle that breaks this condition leaves the lane one message behind. While
the hart keeps offering two records per cycle the backlog stands, and every
later record of the hart is written one edge later, at n + 9. It drains in
the first cycle in which the hart offers fewer than two records, or in which
the backlog and the next message fit the merge together. A second such cycle
while the backlog stands leaves two messages behind. Once the lane's credits
run out it drops records, counts them and sends overflow messages (section
4.4), which recur for as long as the hart stays at its full rate. This is the
weakness of review finding C-2 (dte Design Review, section 3), kept by
decision: a lane that offers three messages per cycle cleared the review's
cases in a trial, for about 5.6% more cells in each lane, and still dropped
with pairs of 8 and 14 bytes and a sync every 25 cycles, where a backlog of
one message needs 36 bytes in one cycle.

4.4 Drops and overflow messages
-------------------------------

Each lane counts the records of its hart that it drops, in a 16-bit
saturating counter. As soon as a cycle passes without a drop, or a flush or
stop mark is set (section 6), a non-zero count is moved into one overflow
message for that hart, and the counter restarts from zero. The count is
moved in the first cycle of that hart without a drop, takes that cycle's age,
and goes ahead of that cycle's records. If an earlier overflow message of
that hart is still waiting, the count cannot be moved, and every further
record of that hart that passes the filters is dropped and counted until it
can.

An overflow message follows, in the stream, every record of its hart that was
admitted before the first of the records that it counts, and precedes every
record of its hart admitted after the last of them. The DROPS registers count
the same drops without a limit of 16 bits.

5 Sync messages
===============

A sync is requested by a rising edge of atb_syncreq, by a write of CTRL.SYNC,
and, as a loss sync, by the end of a core or ATB reset (section 7). Each
request acts in exactly one clk_core cycle c. Records admitted in cycle c and
later are encoded against zero, as if every last register of every hart were
zero. In the stream, the sync message follows every record admitted before
cycle c and precedes every record admitted in c or later.

A rising edge of atb_syncreq acts no later than for the records sampled at
the fourth clk_core edge after the clk_atb edge that follows the one at which
atb_syncreq is first sampled high. A write of CTRL.SYNC acts no later than
for the records sampled after axi_bvalid has risen. Both bounds hold unless
an earlier sync message still waits for the packer.

While a sync message has been requested but not yet taken by the packer, a
further request waits and acts in a later cycle. Two requests never share one
sync message unless both arrive before the first has acted. A loss sync
request that meets a waiting sync request turns it into one loss sync, so a
decoder must accept one or more loss sync lines in a row.

A sync requested while the core domain is in reset is lost, and the loss
sync that follows the reset takes its place.

A sync message always starts a line; the rest of the line before it is
padded.

6 Trace stream
==============

6.1 Lines and messages
----------------------

The trace stream is a sequence of 32-byte lines. Each line is sent as two ATB
beats, bytes 0 to 15 first. Within a line, messages follow each other without
gaps, and a message may run on from the end of one line into the next. A
message begins with a two-byte header. A header byte 0 that is 0x00 is
padding: the rest of that line is padding, and the next message starts at the
next line.

The kinds of message are listed below with their layout. Multi-byte fields
are little-endian.

==========  ======  ============================================================
Kind        Bytes   Layout
==========  ======  ============================================================
record      4-18    byte 0: [1:0] = 1, [3:2] SIZE, [5:4] HART, [7:6] TYPE;
                    byte 1: [2:0] ABYTES (0-6), [6:3] VBYTES (0-8), [7] = 0;
                    bytes 2-3: INDEX; then ABYTES of address delta, then
                    VBYTES of value delta
overflow    4       byte 0: [1:0] = 2, [5:4] HART, other bits 0; byte 1: 0;
                    bytes 2-3: COUNT of dropped records, 1 to 65535
sync        4       bytes 0x03 0x00 0x00 0x00, always at the start of a line
loss sync   32      a whole line of 0xFF bytes
==========  ======  ============================================================

A decoder reconstructs each record's address and value by adding the deltas
to its own copy of the last registers, following section 4.2, and sets every
copy to zero at a sync or loss sync message.

The loss sync line cannot occur in any other part of the stream: no 16
consecutive bytes of records, overflow messages, syncs and padding are all
0xFF. A decoder that has lost its place finds the next loss sync by looking
for a beat of sixteen 0xFF bytes, and restarts at the line that follows the
loss sync line.

6.2 Order
---------

Messages leave in strict age order. The age of a record is the clk_core cycle
in which it was admitted. The age of an overflow message is the cycle in which
its count was moved into it, and that of a sync message the cycle in which
the sync acted. Messages of one age are ordered: sync first, then by hart,
and within a hart the overflow message, then slot 0, then slot 1.

6.3 Padding
-----------

The packer pads the current line with zero bytes to its end in these cases:

* before a sync message or a loss sync
* after the last message that a flush or a stop covers (section 6.4)
* when the encoder has held no message for IDLE_FLUSH consecutive clk_core
  cycles and the current line holds at least one byte; the count does not run
  while the packer waits for line space.

A line is never sent before all of its bytes are written.

6.4 Flush and stop
------------------

A flush (atb_afvalid) or a stop (a rising edge of ctl_stop) sets a mark. Every
lane then moves a non-zero drop count into an overflow message at once, unless
an earlier overflow message of that hart still waits; such a count moves as
soon as that one is taken, and is covered by the next mark only. The
mark has the age of the cycle in which it is set, and covers every message of
that age or older. The line that holds the last of them is padded after it.

For a flush, atb_afready is raised for one clk_atb cycle once that line has
been accepted on ATB.

For a stop, the mark covers every record sampled at or before the edge at
which ctl_stop is first sampled high. No record sampled after that edge is
admitted while ctl_stop stays high. ctl_stopped rises once the padded line has
been accepted on ATB, and stays high until ctl_stop is sampled low. Tracing
resumes with the records sampled at the edge at which ctl_stop is first
sampled low.

ctl_stop may fall and rise again at any edge. A stop whose ctl_stop is
sampled low before ctl_stopped has risen is abandoned, and so is a flush
whose atb_afvalid falls in an ATB reset (section 7). Neither is answered. The
mark of an abandoned flush or stop may still pad a line, also after the ATB
reset or after ctl_stop falls, and that line answers no request. A flush or
stop raised again is answered only once its own padded line has been
accepted on ATB. A stop that a new stop replaces before its line is padded
may be left unpadded.

6.5 Meetings on one resource
----------------------------

Where requests meet on one address or resource, in one cycle or while an
earlier one is still in progress, the outcome is as listed below. Resets in
mid-traffic are given in section 7.

==========================================  ==================================================
Case                                        Outcome
==========================================  ==================================================
both slots of one hart, same size           slot 1 uses slot 0 as its base if slot 0 is
                                            admitted; the last registers then hold slot 1
both slots, different sizes                 each uses the last registers of its own size
sync acting in the cycle in which records   those records are encoded against zero and
are admitted                                follow the sync message
sync, flush and stop in one cycle           each acts as if alone; the sync message is
                                            covered by the marks, since the marks are set
                                            after the sync acts
two sync requests before the first acts     one sync message
sync request while a sync message waits     the request waits and then acts with a sync
for the packer                              message of its own (section 5)
flush or stop mark while a sync request     a sync that acted in the cycle of the mark or
waits                                       before is covered; a request still waiting acts
                                            later and is not covered
overflow count moved while a sync waits     each message keeps its own age; within one age
                                            the sync message goes first
drop and overflow message in one cycle      the count in the message covers the drops of
                                            earlier cycles only
flush and stop marks pending together       one padded line may serve both
ATB stalled while a flush or a stop         atb_afready or ctl_stopped waits until both
waits                                       beats of the padded line have been accepted
ctl_stop falls before the stop completes    the stop is abandoned and ctl_stopped does not
                                            rise for it (section 6.4)
ctl_stop rises again while the line of an   ctl_stopped rises only once the line padded for
abandoned stop waits                        the new stop has been accepted
flush after an ATB reset that abandoned a   atb_afready rises only once the line padded for
flush                                       the new flush has been accepted
two AXI writes to one register              cannot meet; writes are accepted one at a time
                                            and take effect in that order
AXI read and write of one register, same    the read returns the old value
edge
AXI read and write of different registers   independent; each completes as if alone
range write while tracing                   no effect until COMMIT; the commit changes
                                            every range at one clk_core edge
range write and COMMIT                      COMMIT copies the shadow copy as left by every
                                            write accepted before it
COMMIT and SYNC in one write                commit, then sync
ATB_ID written while beats leave            beats already past the burst FIFO (up to eight
                                            in the asynchronous FIFO and one on atb_data)
                                            keep the old ID, later beats carry the new one
IDLE_FLUSH written while the idle count     the new value is compared with the cycles
runs                                        already counted, so a smaller value can pad at
                                            the next cycle
==========================================  ==================================================

7 Resets of one domain alone
============================

The effect of each reset, asserted in mid-traffic, is listed below. In each
case the stream restarts with a loss sync line where the table says so, and
every record admitted after the loss sync acts is decoded exactly.

=====================  ============================================================
Reset                  Effect
=====================  ============================================================
core_rst_n alone       Every record, message and line in the core domain is lost,
                       the drop counters clear, and the asynchronous FIFO is
                       emptied on both sides. A beat that the ATB master holds on
                       atb_data is still sent. The ATB master may send up to 16
                       stale beats while its side empties. The first line written
                       after the reset is a loss sync line. Registers keep their
                       values, while STATUS and DROPS show the cleared core
                       state. A flush whose padded line was accepted before the
                       reset began may be answered during the reset. Any other
                       flush left open is answered after the reset, once the
                       loss sync line has been accepted. A stop whose ctl_stop
                       is still high when the reset ends is taken again. It
                       admits no record sampled after the reset, covers the
                       loss sync line, and ctl_stopped rises once that line has
                       been accepted.
cfg_rst_n alone        Every register and the live copy of the ranges return to
                       their reset values, so no record is admitted until the
                       ranges are committed again. Messages already admitted
                       are still sent, each beat with the ATB_ID of the time it
                       left the burst FIFO. An AXI4-Lite transfer that has not
                       completed when the reset starts gets no response. No
                       loss sync follows.
atb_rst_n alone        atb_valid falls, and the beat that it held is lost. The
                       asynchronous FIFO is emptied on both sides, the burst FIFO
                       issues no reads while the reset lasts, and when it ends
                       every line not yet sent is discarded. A loss sync follows.
                       Lines sent before the loss sync line hold only records
                       admitted before it. A flush in progress is abandoned
                       (section 6.4). A stop whose ctl_stop is high and whose
                       padded line was discarded completes when the reset
                       ends. When an odd number of atb_syncreq requests
                       had been made since the ATB domain was last reset, the
                       reset also requests one ordinary sync, whose message is
                       sent ahead of the loss sync line or discarded with the
                       unsent lines.
all together           As core_rst_n, and registers return to reset values.
                       When the ATB reset ends after the core reset, a second
                       loss sync line can follow the first.
=====================  ============================================================

Records admitted before the loss sync may be lost. While the core domain is
in reset, records are neither admitted nor counted.
