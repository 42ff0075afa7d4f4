.. ==========================================================================
.. 010-clock-tree.rst: first clock trees and the built skew schedule
.. ==========================================================================

==================================================
Run 010: first clock trees and the skew schedule
==================================================

The clock tree stage was tried on the placed database of run 006 (121,375
instances) with the stock tree builder in four settings, then run as the
stage with SLVT muxes, gates and buffers and the skew schedule built after
the tree. Arrivals are at SS, 0.63 V, 100 C, with 5% OCV, propagated clocks
and placement parasitics (clock wires as M5), as reported by
``report_clock_latency`` over every clk_core register clock pin.

The table gives each trial.

=====  =====================================  ==========  ==========  ========
Trial  Buffers and clustering                 Min (ps)    Max (ps)    Skew
=====  =====================================  ==========  ==========  ========
a      LVT x4/x8/x12, 24 sinks, 40 um         360         543         183
b      LVT x8/x12, 32 sinks, 60 um            363         535         172
c      SLVT x4/x8/x12, 30 sinks, 60 um        320         460         140
d      LVT x8/x12/x16f, 30 sinks, 60 um       340         516         176
stage  as c, SLVT mux and gates               305         459         154
=====  =====================================  ==========  ==========  ========

The expanded clock paths show where the time goes. The root mux is placed at
the centre of its sinks, so the port net from the southwest pin is a long
wire, which ``repair_clock_nets`` buffers (about 125 ps to the mux output).
The latency balancer then pads the ungated register branch with five delay
buffers in series (about 100 ps) to meet the gated branches, and each clock
gate's own tree has three buffer levels below it::

    43.6  1049.6 ^ u_core_clock_mux/Y (AO22x2_ASAP7_75t_L)
    22.2  1071.7 ^ delaybuf_15_clk_core/Y (BUFx12_ASAP7_75t_SL)
    ...   (four more delay buffers)
    18.4  1163.6 ^ clkbuf_regs_0_clk_core/Y (BUFx12_ASAP7_75t_SL)

SLVT buffers took about 75 ps off every arrival, so the stage uses them. The
mean arrival T0 of unscheduled flip-flops came out at 403.8 ps, against the
plan's 300 ps.

The schedule was then built from the tree's own nets. Taps for early sinks
and for the SRAM clock pins take their clock from a net higher in the
tree, and late sinks get a delay buffer. Each set that missed its target by
more than 15 ps moved one step in each of four rounds. The results were as
follows.

=====  ======  ===========  ==================  ===============================
Group  Sinks   Plan (ps)    Built (ps)          Cause
=====  ======  ===========  ==================  ===============================
S1     5       -60          -19 to -3           higher nets lie far from the
                                                fill pointer, so their wire
                                                costs what the level saves
S2     592     +30          +22 to +73          delay buffers on 21 leaf nets
S3     8       0            -12 to +87          the far SRAMs are fed across
S4     8       0            -12 to +87          the array from level 2
=====  ======  ===========  ==================  ===============================

The own clock script (check_clocks.tcl) on this database read, in func mode
at SS, a clk_core insertion of 532 ps against the limit of 350 ps and a skew
of 97.7 ps among unscheduled flip-flops against 80 ps. S1, S3 and S4 miss
the plan by more than 30 ps. The area check passed (SLVT 2.3% of cells).

Hold before repair was -433 ps, and the worst paths are scan shift paths
between gated and ungated flip-flops that lie side by side in one chain but
arrive 150 ps apart. Setup before repair was -213 ps.

Open after this run: a tree with a shorter root and without the latency
balancer's padding, built so that early taps exist near the pack loop and
the SRAM pins. These misses stand in signoff/pending under clock_arrival.
