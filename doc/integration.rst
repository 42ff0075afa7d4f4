.. ==========================================================================
.. integration.rst: integration notes of dte for the cluster
.. ==========================================================================

==========================
dte Integration Notes
==========================

1 Block
=======

``dte`` is the load/store data trace encoder of one four-core cluster, with
one instance in each cluster and 32 in the server processor. It is hardened
in ASAP7 as one flat block with its eight fakeregfile_128x64 SRAMs inside.
The behaviour at the ports and the register map are given in the dte
Interface Specification. A record sampled at the record port reaches the
burst FIFO within the bound of section 4.3 of that document, which the
trace-stop logic of the cluster may rely on.

The sign-off status of the release and of the current design is given in
one place, the Status section of the repository's README, with the run
that decided it.

Each figure in these notes that depends on the layout names the run that
measured it. The latest layout is run 036's: the placement, clock tree and
detailed route of run 033, the routed ECO of run 034, and its own shift
ECO, slew repair, via repair, final stages and signoff run.

The outline was frozen at RTL freeze from the netlist at MERGE_WIDTH = 3
(dte Design Specification, section 6.1). Its coordinates are listed below,
with the origin at the southwest corner of the die.

================================  ============================================
Item                              Value
================================  ============================================
die                               229.392 x 143.370 um (32,888 um2), width
                                  1.6 times the height
core                              (1.728, 1.080) to (227.664, 142.290) um
SRAM array, 2 rows of 4           (176.224, 69.072) to (227.664, 142.272) um,
                                  flush with the north and east core edges,
                                  with a 3 um keep-out around it
placed instances                  120,364 standard cells with taps, and 8
                                  SRAMs, before fill (run 036)
================================  ============================================

The die area must stay at or under 32,888 um2, the area of this outline.
An earlier freeze at MERGE_WIDTH = 4 had set 233.28 um by 145.80 um
(34,013 um2), which no longer applies.

2 Clocks
========

The block needs the four clocks below.

==========  ============  ==========================================================
Clock       Frequency     Requirement
==========  ============  ==========================================================
clk_core    1062.5 MHz    from the cluster clock spine, at the southwest corner
clk_cfg     531.25 MHz    divided by two from clk_core in the cluster clock unit,
                          with its rising edges 60 ps after every other rising
                          edge of clk_core at the pins of the block
clk_atb     800 MHz       from the trace fabric, asynchronous to both
scan_clk    100 MHz       from the tester, used in shift mode only
==========  ============  ==========================================================

The paths between clk_core and clk_cfg are timed as synchronous paths, with
clk_cfg reaching its pin 60 ps after clk_core (the source latency of clk_cfg
in the constraints). The clk_cfg tree is 60 to 75 ps shorter than clk_core's,
so with that offset both clocks reach their registers at one mean arrival,
T0. A short chain ahead of the clk_cfg root mux trims the rest, and the two
means lie within 20 ps of each other at every corner. The cluster balances
its spine to T0, delivers clk_cfg 60 ps after clk_core, and counts every
port budget of either clock from T0. The constraints count each budget from
the mean arrival of its own clock. For clk_cfg that lies up to 20 ps from
T0, and every AXI4-Lite port path also meets its budget counted from T0 at
each corner (check_clocks). clk_atb is asynchronous to both, and its budgets
count from its own mean arrival, to which the cluster balances the trace
fabric's clock. The mean arrivals that check_clocks measured on the
final database of run 036 are listed below, with clk_cfg's including its
60 ps pin offset.

==========  =====  ============  ============  ============
Clock       Mode   SS (ps)       TT (ps)       FF (ps)
==========  =====  ============  ============  ============
clk_core    func   282.1         228.5         201.3
clk_cfg     func   290.6         233.4         203.6
clk_atb     func   166.1         125.9         103.4
scan_clk    shift  322.8         257.9         224.5
==========  =====  ============  ============  ============

The clk_core insertion inside the block is at most 350 ps from its pin
(target). check_clocks measured 349.0 ps at SS on the latest sink of run
036's final database, 281.3 ps for the mean of the unscheduled flip-flops,
and 251.2 ps and 279.3 ps for the latest sink at FF and TT. The Liberty views carry
the arrivals of the database that they were written from.

3 Pins and port budgets
=======================

3.1 Pin map
-----------

The pins are placed by edge as listed below. The west edge has no pins.

=====  ===================================  =========  ================================
Edge   Pins                                 Layers     Placement
=====  ===================================  =========  ================================
north  rec\_\* (1,064)                      M5, M7     x = 2.8 to 171.1 um, hart 0 at
                                                       the west, each hart over about
                                                       42 um, then slot, field and bit
east   atb\_\* (144) and clk_atb            M4, M6     y = 2.1 to 64.1 um, below the
                                                       SRAM array, in name order with
                                                       clk_atb in the middle
south  clk_core, clk_cfg, scan_clk, the     M5         x = 2.2 to 137.3 um, in that
       three resets, scan_mode,                        order, clk_core at the west end
       scan_enable, axi\_\* (98), ctl\_\*
       (3)
south  scan_in and scan_out (32)            M7         x = 3.7 to 225.7 um, in pairs
                                                       by chain
=====  ===================================  =========  ================================

The record pins stay west of the SRAM array so that the record nets do not
cross its pin escapes, and the cluster should bring the record buses to the
north edge in hart order. The spans are those of the floorplan script on the
frozen outline, and the hart spans were read by the floorplan check in CI.

3.2 Budgets by mode
-------------------

The budgets of the func mode are listed below. For an input, the budget is
the latest arrival at the pin after the clock edge. For an output, it is the
time that the cluster takes after the pin, up to and including the setup of
its own register. The minimum delay is 0 ps on every port.

===============  =========  ==============  ==============================================
Ports            Clock      Budget (ps)     Note
===============  =========  ==============  ==============================================
rec\_\*          clk_core   input 470       straight into the E0 port registers
ctl\_\*          clk_core   380 each way
axi\_\*          clk_cfg    750 each way    counted from the clk_cfg arrival
atb\_\*          clk_atb    560 each way
resets           \-         \-              asserted asynchronously, released through
                                            the block's own synchronizers
scan_in          \-         \-              no function, bounded to one clk_core period
scan_mode,       \-         \-              tied low
scan_enable
===============  =========  ==============  ==============================================

In the shift mode every port is timed against scan_clk, with 3 ns each way
for the tester, and scan_mode and scan_enable are held high. In both modes
every input is driven by a BUFx2_ASAP7_75t_L of the cluster, and every output
sees 10 fF beyond the block edge. The clocks check of run 036 found the
skew among the port registers of each clock within its limit at every
corner (18.6 ps for clk_core at SS, against 47.1).

The port registers of each interface are also held within a window of the
mean arrival of their clock, at every corner and in both modes: 30 ps for
the record and control ports, 90 ps for AXI4-Lite and 60 ps for ATB
(specification, section 8.2). check_clocks measures them. On run 036's
final database the record ports lie from 18.6 ps before to 12.0 ps after
the mean at SS.

4 Resets
========

Each reset is active low and may be asserted and released at any time. It is
synchronized inside the block on assertion and on release, so the cluster
needs no reset synchronizer for the block. While a reset is low, its clock
must run. The minimum lengths are listed below and cover the
synchronizers inside the block.

============  ==============  =============================================
Reset         Minimum low     Domain
============  ==============  =============================================
core_rst_n    8 clk_core      encoder, packer, burst FIFO, drop counters
cfg_rst_n     4 clk_cfg       AXI4-Lite slave and registers
atb_rst_n     8 clk_atb       ATB master
============  ==============  =============================================

Each interface accepts a transfer from the third rising edge of its clock
after its reset input rises. When each reset takes effect, and the effect of
a reset of one domain alone, are given in the dte Interface Specification,
sections 1.2 and 7. After a core or ATB reset, the trace stream restarts with
a loss sync line, from which a decoder can find its place again.

5 Power and routing layers
==========================

The supply pins of the block (VDD and VSS) are its M8 straps, which run over
the whole core, 1.6 um wide at a pitch of 10.8 um. The cluster grid connects
to them from M9. Signals of the block use M2 to M7, within the limit of M1 to
M7, and above M7 the block holds only its M8 supply straps.

The power of the block at the workload run of the testbench, computed by the
signoff power check of run 036 at TT with its switching activity, is 94.14
mW in all, with the SRAMs at the stated 2 mW each: 62.5 mW internal, 14.5
switching and 1.2 leakage in the standard cells, and 16.0 for the SRAMs. It
is an estimate, because of that SRAM figure and because the activity comes
from a simulation without cell delays.

The static IR drop inside the block must stay under 2.5% on each rail
(target). Run 036 measured it with ideal supplies at the M8 pins of each
net (estimates, since the SRAMs are counted at 2 mW each).

======  ==============  ==================================================
Rail    Drop            Worst point
======  ==============  ==================================================
VDD     1.09%, 7.6 mV   SRAM u_trace_buffer.burst_fifo.group[1].bank[3] at
                        (223.5, 86.0) um
VSS     1.67%, 11.7 mV  hold cell hold31811 at (172.7, 140.4) um, beside
                        the SRAM taps at the array's north-west corner
======  ==============  ==================================================

Both figures are estimates for the reason above. The block uses its whole
limit itself, so the drop of the cluster grid down to the M8 straps adds to
it and must be budgeted by the cluster.

6 Modes and scan
================

The block has two modes, set by scan_mode and scan_enable, which must be
static in each mode.

=======  =========  ===========  ==================================================
Mode     scan_mode  scan_enable  Use
=======  =========  ===========  ==================================================
func     0          0            mission mode, with both inputs tied low
shift    1          1            scan shift at scan_clk through 16 chains, from
                                 scan_in[i] to scan_out[i]
=======  =========  ===========  ==================================================

In shift mode all clock roots of the block take scan_clk, and all clock
gates are open. Lockup latches are placed where a chain passes from one clock
tree to another, so that shift timing does not depend on the skew between the
trees. In func mode scan_out has no meaning.

7 Hand-off views
================

The hand-off views are built from the final routed database and written to
build/dte/views/. None of them is kept in the repository. The files and the
make target that rebuilds each are listed below. ``make views`` builds them
all, running each earlier stage whose inputs have changed, and then loads
each view once (tests/views/load_views.sh).

================  ===========================  ===================  ==========================================
View              File                         Rebuilt by           Content
================  ===========================  ===================  ==========================================
GDS               dte.gds                      ``make gds``         layout of the block, streamed by KLayout
                                                                    from final.def
LEF               dte.lef                      ``make views``       abstract with pins, obstructions on M1 to
                                                                    M7 and the M8 supply pins
Liberty           dte_slow.lib, dte_typical    ``make views``       timing models at SS 0.63 V 100 C, TT 0.70 V
                  .lib, dte_fast.lib                                25 C and FF 0.77 V 0 C, func mode, one
                                                                    OpenROAD session for each corner
netlist           dte.v                        ``make final``       routed netlist with scan, no physical cells
netlist, cells    dte_physical.v               ``make views``       with taps and fill, for LVS
SPEF              dte_slow.spef, dte_typical   ``make               parasitics of the routed block, one
                  .spef, dte_fast.spef         final_extract``      extraction under each corner's name
SDC, func         dte_func.sdc                 copied               constraints/func.sdc
SDC, shift        dte_shift.sdc                copied               constraints/shift.sdc
================  ===========================  ===================  ==========================================

Each Liberty view is written in a session with one corner loaded, from
constraints without a driving cell on any port, so that the driver of the
cluster is counted once; the input checks are taken at an ideal input
slew. The models carry the block's own 5% OCV and the
10% derate of the SRAM, so a cluster that applies its own OCV derates the
block's arcs twice. The kit's extraction rules have one corner, so the three
SPEF files hold the same extraction.

The SDCs name internal pins and count port budgets from the mean register
arrival. They are read with dte.v and a SPEF, with propagated clocks and the
variable ``::clock_tree_built`` set to 1, and they source the script
/opt/signoff/sdc.tcl for that arrival. They do not apply to the Liberty
model.

The loading check reads the LEF and both netlists into OpenROAD, each
Liberty model and SPEF with the netlist into OpenSTA, and compares the GDS
outline with the LEF size. Each Liberty model is written in an OpenROAD
session of its own, with that corner alone loaded. On run 036's final
database (``make views``) it passed: the LEF is 229.392 x 143.370 um with
1,350 signal pins matching the netlist, 117,385 instances linked, three
Liberty models of 2,461 arc sets each, and each SPEF read with 24 drivers
unannotated, none of them with loads. The SRAM instances appear in
the GDS as the empty fakeregfile_128x64 cells of the ASAP7 platform, which
has no layout for them.

8 Figures resting on the SRAM model
===================================

The ASAP7 platform gives the SRAM a Liberty view at the typical corner only,
and an abstract without layout. Every figure listed below rests on that
model and is an estimate.

=============================================  ===============================================
Figure                                         Reason
=============================================  ===============================================
setup and hold of the SRAM write and read      the typical arcs (218 ps access) are used at
paths, at every corner                         every corner, derated by 10% each way
arcs of the Liberty views through the SRAMs    the same arcs, with the same derate
arrivals and offsets at the SRAM clock pins    the pin capacitance is the typical one
(S3 and S4)
power and IR drop                              each SRAM is counted at the stated 2 mW
DRC and LVS over the SRAM array                the macros are black boxes, checked at their
                                               LEF pins only
=============================================  ===============================================

9 Register programming
======================

The registers are given in the dte Interface Specification, section 3, and
their timing in section 3.1. After cfg_rst_n all ranges and harts are
disabled. Tracing is started in the order below.

1. Write the bounds of each range that is used (R0_LOW_LO to R3_HIGH_HI)
   and its configuration register (R0_CFG to R3_CFG) with EN and the type
   bits. These writes go to the shadow copy.
2. Write ATB_ID and IDLE_FLUSH if their reset values do not suit.
3. Write CTRL with COMMIT set and HART_EN set for the harts to be traced.
   The ranges take effect at one clk_core edge, together with HART_EN.
4. Request a sync by CTRL.SYNC, or by atb_syncreq, whenever the decoder needs
   its bases renewed. A sync message clears the bases and starts a line.

To change the ranges while tracing, write the shadow registers and then
write byte 1 of CTRL alone (axi_wstrb = 0b0010) with COMMIT set. HART_EN is
kept, because a byte with strobe 0 is not written. When SYNC is set in the
same write, the commit comes first and the sync follows it.

To end a trace, raise ctl_stop, or request a flush on atb_afvalid, and wait
for ctl_stopped or atb_afready. A stop whose ctl_stop falls before
ctl_stopped rises is abandoned and is not reported (dte Interface
Specification, section 6.4). STATUS.EMPTY shows when the burst FIFO has no
unsent line, and DROPS0 to DROPS3 give the records dropped for each hart.
The registers keep their values through a core reset and an ATB reset.
