.. ==========================================================================
.. 004-full-flow-new-rtl.rst: full flow on the revised RTL
.. ==========================================================================

======================================
Run 004: full flow on the revised RTL
======================================

``make placed THREADS=8`` was run again after the RTL changed, with the
stitcher of run 003's fix. Every stage reran, because its inputs' content
had changed. The machine was shared, so global placement took longer than
in run 003.

=============  ========
Stage          Time (s)
=============  ========
synth          109
floorplan      67
scan_swap      6
global_place   1213
scan_stitch    8
detail_place   83
placed_report  24
=============  ========

1 Size
======

The table gives the size at each step. Synthesis used LVT (31,090 cells,
among them every flip-flop and clock gate) and RVT (81,487 cells) and no
SLVT.

=======================  ==============================================
Figure                   Value
=======================  ==============================================
synthesized cells        112,585, of them 17,964 flip-flops and 98 ICGs
synthesized area         16,420 um2 with the SRAMs (2,247 um2)
core                     230.256 x 143.910 um, 533 rows
die                      233.712 x 146.070 um
utilization at start     53.92% (scan flops, taps and SRAMs)
placed instances         121,043
standard cells placed    117,841, 16,368 um2
taps                     3,194
utilization placed       56.5%
=======================  ==============================================

Global placement ended at an overflow of 0.194 and a routability congestion
of 0.9995, and repair_design inserted 1,376 buffers in 20 nets. The 16 chains
hold 1,356 or 1,357 flip-flops in clk_core, 908 in clk_cfg, 168 in
clk_atb, 592 in skew group S2 and 23 in S1, with no lockup latch.

2 Timing
========

Setup at SS (0.63 V, 100 C) with 5% OCV, ideal clocks and placement
parasitics was as follows, first without and then with the scheduled
offsets as ideal latencies on their sinks.

==========  ==============  ==============  ==============  ==============
Clock       WNS (ps)        TNS (ps)        WNS, offsets    TNS, offsets
==========  ==============  ==============  ==============  ==============
clk_core    -86.7           -19,653 (746)   -86.7           -17,559 (607)
clk_cfg     174.6           0               174.6           0
clk_atb     239.6           0               239.6           0
==========  ==============  ==============  ==============  ==============

Hold with ideal clocks was +8.9 ps, and -15.5 ps with the offsets. The worst
clk_core paths run from the lane 3 queue's age bits into the merge select
(``u_encoder.g_lane[3].u_lane.u_queue.stored_older[0]`` to
``u_encoder.u_merge.select_message[260]``, -86.7 ps) and from the lane 3
port address register into its drop counter (``port_address[52]`` to
``drop_run[*]``, -75 ps). The schedule does not reach them, since none of
their registers is in S1 or S2, which is why the offsets lower TNS only.

3 Not checked
=============

The figures rest on ideal clocks, estimated wires and the typical-only SRAM
view with a 10% derate, so they are estimates. Hold at FF, the clock tree,
routing and DRC were not run.
