.. ==========================================================================
.. 003-full-flow.rst: first full flow run with 8 threads
.. ==========================================================================

==================================
Run 003: first run through placed
==================================

``make placed THREADS=8`` ran every stage on the RTL of run 002 with the
committed SDC, whose names now match the netlist. It took 19 minutes.

The stages took the times below.

=============  ========
Stage          Time (s)
=============  ========
synth          84
floorplan      56
scan_swap      5
global_place   886
scan_stitch    7
detail_place   75
placed_report  23
=============  ========

The placed design held 109,203 instances at 58.5% utilization. At SS with
5% OCV and ideal clocks, placed_report gave::

    clock        WNS (ps)     TNS (ps)    failing
    clk_core       -863.0    -911749.9       2973
    clk_cfg         222.4          0.0          0
    clk_atb        -107.5       -107.5          1

The single clk_atb failure was made by the flow::

    u_trace_buffer.async_fifo.write_sync.stage1[0]/SI  83689.29 83796.73 -107.45 (VIOLATED)

The stitcher had joined the 167 clk_atb flip-flops to the clk_cfg chain
behind a DLLx1 lockup latch, to balance the chain lengths. In mission mode
that chain is a timed path between two unrelated clocks, taken at their
least common edge. Since no chain has to pass between trees here (five tree
and skew group partitions for 16 chains), the stitcher now gives every
partition chains of its own, and joins partitions behind a lockup latch
only when there are more of them than chains. After that change the
clk_atb chain holds 168 flip-flops alone and the group meets (run 004).
