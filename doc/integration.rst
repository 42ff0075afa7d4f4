.. ==========================================================================
.. integration.rst: integration notes of dte for the cluster
.. ==========================================================================

==========================
dte Integration Notes
==========================

1 Block
=======

``dte`` is the load/store data trace encoder of one four-core cluster, with
one instance in each cluster and 32 in the server processor. It is hardened in ASAP7 as one flat block with
its eight fakeregfile_128x64 SRAMs inside. The outline is a rectangle 1.6
times as wide as it is tall. It was planned at about 171 um by 107 um from
the cell estimate, and frozen at RTL freeze at 229.392 um by 143.370 um (die
area 32,888 um2) from the frozen netlist at MERGE_WIDTH = 3 (dte Design
Specification, section 6.1; run 018). An earlier freeze at MERGE_WIDTH = 4
had set 233.28 um by 145.80 um, whose area of 34,013 um2 stays the ceiling.

The block is routed but is not signed off; the README lists what is open. Each figure in these notes that
depends on the layout is a target unless a run is named for it.

The behaviour at the ports and the register map are given in the dte
Interface Specification. A record sampled at the record port reaches the
burst FIFO within the bound of section 4.3 of that document, which the
trace-stop logic of the cluster may rely on.

2 Clocks
========

The block needs the four clocks below.

==========  ============  ==========================================================
Clock       Frequency     Requirement
==========  ============  ==========================================================
clk_core    1062.5 MHz    from the cluster clock spine, at the southwest corner. The
                          insertion delay inside the block is at most 350 ps from
                          its pin (target), with a planned mean of 300 ps at SS.
                          The cluster balances its spine to the insertion given
                          in the Liberty view.
clk_cfg     531.25 MHz    divided by two from clk_core in the cluster clock unit,
                          with its rising edges on every other rising edge of
                          clk_core at the pins. The block balances its clk_cfg
                          tree to clk_core, and the paths between the two are
                          timed.
clk_atb     800 MHz       from the trace fabric, asynchronous to both. The fabric
                          balances to the insertion given in the Liberty view.
scan_clk    100 MHz       from the tester, used in shift mode only.
==========  ============  ==========================================================

3 Pins and port budgets
=======================

The pins are placed by edge as listed below. Budgets count from the mean
clock arrival at the registers of the block. For an input, the budget is the
latest arrival at the pin after the clock edge. For an output, it is the time
that the cluster takes after the pin, up to and including the setup of its
own register. The minimum delay is 0 ps on all ports.

===============  =====  =========  ==============  =====================================
Ports            Edge   Clock      Budget (ps)     Placement
===============  =====  =========  ==============  =====================================
rec\_\*          north  clk_core   input 470       x from 0 to about 115 um, west of the
                                                   SRAM array, hart 0 at the west, on M5
                                                   and M7
atb\_\*          east   clk_atb    560 each way    below the SRAM array, on M4 and M6,
                                                   with clk_atb in the middle
axi\_\*          south  clk_cfg    750 each way    south edge, on M5 and M7
ctl\_\*          south  clk_core   380 each way    south edge
scan\_\*         south  scan_clk   shift only      spread over the south edge
clocks, resets   south  \-         \-              clk_core and clk_cfg at the west end,
                                                   then scan_clk and the three resets
===============  =====  =========  ==============  =====================================

The west edge has no pins. The record pins stay west of the SRAM array so
that the record nets do not cross its pin escapes, and the cluster should
bring the record buses to the north edge in hart order.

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
after its reset input rises. The effect of a reset of one domain alone is
given in the dte Interface Specification, section 7. After a core or ATB
reset, the trace stream restarts with a loss sync line, from which a decoder
can find its place again.

5 Power and routing layers
==========================

The supply pins of the block (VDD and VSS) are its M8 straps, which run over
the whole core. The cluster grid connects to them from M9. The static IR drop
inside the block is under 2.5% on each rail (target), counting 2 mW for each
SRAM. It is measured with the supply applied at the M8 straps, so the drop of
the cluster grid down to the straps adds to it and is budgeted by the
cluster.

Signals of the block use M1 to M7. Above M7 the block holds only its M8
supply straps.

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

The hand-off views are built from the final routed database by ``make
views``, which runs the flow first where a stage's inputs have changed, and
are written to build/dte/views/. None of them is kept in the repository. The
files are listed below.

================  ===========================  ==========================================
View              File                         Content
================  ===========================  ==========================================
GDS               dte.gds                      layout of the block
LEF               dte.lef                      abstract with pins, obstructions on M1 to
                                               M7 and the M8 supply pins
Liberty           dte_slow.lib, dte_typical    timing models at SS 0.63 V 100 C, TT 0.70 V
                  .lib, dte_fast.lib           25 C and FF 0.77 V 0 C, func mode
netlist           dte.v                        routed netlist with scan, no physical cells
netlist, cells    dte_physical.v               with taps and fill, for LVS
SPEF              dte_slow.spef, dte_typical   parasitics of the routed block, one
                  .spef, dte_fast.spef         extraction under each corner's name
SDC, func         dte_func.sdc                 constraints of the func mode
SDC, shift        dte_shift.sdc                constraints of the shift mode
================  ===========================  ==========================================

Each Liberty view is written in a session with one corner loaded, from
constraints without a driving cell on the clock ports, so that the driver of
the cluster is counted once. The models carry the block's own 5% OCV and the
10% derate of the SRAM, so a cluster that applies its own OCV derates the
block's arcs twice. Arcs through the SRAM rest on its typical-only view and
are estimates. The kit's extraction rules have one corner, so the three SPEF
files hold the same extraction.

The SDCs name internal pins and count port budgets from the mean register
arrival. They are read with dte.v and a SPEF, with propagated clocks and the
variable ``::clock_tree_built`` set to 1, and they source the helper
/opt/signoff/sdc.tcl for that arrival. They do not apply to the Liberty
model.

After writing them, ``make views`` loads each view once
(tests/views/load_views.sh): the LEF and both netlists into OpenROAD, each
Liberty model and SPEF with the netlist into OpenSTA, and the GDS outline
against the LEF size. The SRAM instances appear in the GDS as the empty
fakeregfile_128x64 cells of the ASAP7 platform, which has no layout for them.

8 Register programming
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
for ctl_stopped or atb_afready. STATUS.EMPTY shows when the burst FIFO has no
unsent line, and DROPS0 to DROPS3 give the records dropped for each hart.
The registers keep their values through a core reset and an ATB reset.
