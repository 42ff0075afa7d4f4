.. ==========================================================================
.. 006-placement-repair.rst: setup repair before legalization, S1 narrowed
.. ==========================================================================

=================================================
Run 006: setup repair at placement, S1 narrowed
=================================================

Run 004 placed the RTL with the split merge select and left clk_core at
-86.7 ps with 746 failing endpoints, because the flow repaired only slew,
capacitance and fanout after global placement. The worst endpoints were the
lane drop counters (``u_encoder.g_lane[3].u_lane.drop_run[*]``, behind the
48-bit range compares and the credit decision) and the merge select
registers (``u_encoder.u_merge.select_message[*]``, ``snap_pair[*]``).

The detailed placement stage now runs ``repair_timing -setup`` with a 10 ps
margin against the placed wires before it legalizes. It reported::

    [INFO RSZ-0094] Found 936 endpoints with setup violations.
    [INFO RSZ-0045] Inserted 105 buffers, 1 to split loads.
    [INFO RSZ-0051] Resized 689 instances: 163 up, 0 up match, 0 down, 526 VT
    worst slack max 10.00

With the skew schedule's offsets applied as ideal latencies, the first
repaired database failed at -39.4 ps on 12 endpoints, all in the packer's
line pointers::

    u_trace_buffer.packer.line_pointer[2]/D       822.63  862.00  -39.37 (VIOLATED)
    u_trace_buffer.packer.next_line_pointer[0]/D  827.21  860.69  -33.49 (VIOLATED)

S1 had put the line pointers 60 ps early with the fill pointer, but their own
update (the stall test against the read pointer) has no slack to lend, and
they launch no long path. S1 now holds the fill pointer alone. The chains are
stitched by skew group, so stitching and repair ran again.

The table gives the placed report of both versions of run 006 (SS, 0.63 V,
100 C, 5% OCV, ideal clocks, placement parasitics).

=======================  ===========  ===========  ===========
Figure                   Run 004      006, S1 old  006, S1 new
=======================  ===========  ===========  ===========
clk_core WNS (ps)        -86.7        +4.6         +4.6
clk_core TNS (ps)        -19,653      0            0
with offsets WNS (ps)    -86.7        -39.4        +4.6
clk_cfg WNS (ps)         +174.6       +189.2       +189.2
clk_atb WNS (ps)         +239.6       +190.3       +190.3
hold WNS, ideal (ps)     8.9          8.9          8.9
standard cells           117,841      118,182      118,180
utilization              56.5%        56.8%        56.8%
=======================  ===========  ===========  ===========

The worst clk_core endpoints are now the merge snapshot registers
(``u_encoder.u_merge.snap_pair[8]/D`` at +4.6 ps). Stitching gave 16 chains
over 17,964 flip-flops with no lockup latch, since no chain leaves its tree.

Not checked here: hold with a real clock tree, the shift mode, and any
corner but SS. The SRAM timing rests on its typical-only model, derated by
10%, so the SRAM paths are estimates.
