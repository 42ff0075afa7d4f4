.. ==========================================================================
.. 011-first-routed.rst: first pass from the placed database to GDS
.. ==========================================================================

============================================
Run 011: first routed database and GDS
============================================

The placed database of run 006 was taken through the clock tree of run 010,
repair on the built tree, global and detailed routing, the empty ECO stage,
fill and GDS (commit 98f099e). The placed
database was first rebuilt from the floorplan because the stage setup and
the mission constraints had changed. It came out identical byte for byte.

Repair on the tree
==================

Setup and hold were repaired at SS and FF on placement parasitics, with
scan_enable left free so that the shift paths were repaired too::

    [INFO RSZ-0094] Found 1984 endpoints with setup violations.
    [INFO RSZ-0051] Resized 2389 instances: 182 up, 0 up match, 0 down, 2207 VT
    worst slack max 10.03
    [INFO RSZ-0046] Found 15457 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 17542 hold buffers.
    worst slack min -74.78

Most hold misses are shift paths between gated and ungated flip-flops that
sit side by side in one chain but whose clocks arrive up to 150 ps apart.
The 17,542 hold buffers take 6.97% of the standard-cell area (check_area).
The first try of this stage stopped on 16 unconstrained chain inputs, which
the mission constraints now time from clk_core.

Routing
=======

Hold repair with incremental global routing rerouted after every buffer and
had not finished after 20 minutes, so the global route stage now only routes
and reports. Global routing ended without overflow, and detailed routing
ended clean after its fourth pass::

    Total          4707798       1764481           37.48%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 44618.    (first pass)
    [INFO DRT-0199]   Number of violations = 0.        (last pass)
    [INFO ANT-0002] Found 0 net violations.

The table gives the figures of each stage. Timing is the flow's own, at SS
for setup and SS or FF for hold, with propagated clocks.

=================  =========  ============  ==========  =============  ===========
Stage              Time (s)   WNS (ps)      TNS (ps)    Hold (ps)      Parasitics
=================  =========  ============  ==========  =============  ===========
clock tree         174        -213.1        \-          -432.8         placement
tree repair        1,341      +1.1          0           -76.4          placement
global route       268        -47.0         -14,306     -84.4          global route
detailed route     2,683      \-            \-          \-             \-
ECO (empty)        104        +92.7         0           -31.7          extracted
final and fill     109        +92.7         0           -28.6 (SS)     extracted
GDS                15         \-            \-          \-             \-
=================  =========  ============  ==========  =============  ===========

Detailed routing left 1,031,847 um of wire and 1,540,007 vias. Fill placed
380,712 filler cells, and the GDS merge found a layout for every cell except
the SRAM, whose view is an abstract only. Standard-cell area is 20,608 um2
(62% of the core).

Not checked here: the hold misses are not repaired, since the ECO stage is
still empty, and the clock tree misses insertion and skew (run 010). The
SRAM timing rests on its typical-only model, so its paths are estimates.
