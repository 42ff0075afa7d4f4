.. ==========================================================================
.. 019-tree-and-route-repair-trials.rst: SRAM branch, S2 band, route repair
.. ==========================================================================

=================================================
Run 019: SRAM tap branch and repair on the routes
=================================================

Trials on run 018's placed database (placed.odb of RTL 98585c3, the same as
a clean checkout's), each stage run by hand with the flow scripts of the
commit named, at 3 or 4 threads beside other jobs. No trial went past global
routing. They decided the tree, post-tree and global-route changes of
commits 3bd8770 and f1d4987.

Cause of the late SRAM taps
===========================

The tree stage of run 018 was run again with each SRAM set's option and
error printed every round. The SRAM sets settled within 12 ps in the first
rounds, but every move of a neighbouring set on the same quadrant net moved
the next set by about 46 ps, and the flip-flop rounds that came after the
SRAM rounds moved sram_6 and sram_7 to +41.5 and +45.3 ps (the two macros
that routed 38.1 and 36.2 ps late)::

    DBG round 2 sram_1 index 0 error -7.7
    DBG round 3 sram_1 index 0 error 38.7
    clock_tree: sram_6   354.3 to 354.3 ps, target 312.8 ps, delayed by BUFx2 3
    clock_tree: sram_7   358.1 to 358.1 ps, target 312.8 ps, delayed by BUFx2 2

The taps now hang on a source buffer of their own, fed from the root net at
the array's west edge, and settle after the flip-flop sets against the T0 of
each round. The four taps of a row no longer stand on one spot (run 018's
VSS drop of 20.6 mV lay under them): they are 4 um apart down the edge.

S2 and the insertion cap
========================

Run 018's latest sink (insertion 363.2 ps late at SS) was an S2 flip-flop
42.5 ps after T0. The late arrival carries the 5% derate, about 8% above
the mean of early and late. S2 sets are now moved once they are more than
4 ps late, a set that swings keeps the option that misses less (lateness of
a late group counted three times), points on one net are tuned apart, and a
single BUFx16f is added between no delay and one BUFx8. The trunk, root,
quadrant and SRAM source nets are routed at twice the minimum spacing, to
cut the coupling on the wires that carried 18 to 25 ps at each trunk and
quadrant input (the kit's width table allows no double width on M4 and M5).
The SRAM tap nets had the wider spacing too in the first release attempt,
whose detailed route stalled between 100 and 180 violations after 20
iterations: each rclk pin lies 24 nm from the macro's VDD bar on M4. That
route was stopped, and the tap nets keep the default rule.

Tree stage on placement estimates, SS::

    trial       SRAM sets vs T0       S2 sinks vs T0      moves in last round
    run 018     -8 to +45 ps          not printed         1 (flop), 1 (sram)
    tree 12     -3 to +10 ps          +20 to +53 ps       1 (flop swinging)
    tree 15     -3 to +10 ps          +20 to +38 ps       0

Repair after the tree and on the global routes
==============================================

=====================================  ===========  ===========  ===========
Trial                                  Post-tree    Global       Hold at GR
                                       setup (ps)   route (ps)   (ps)
=====================================  ===========  ===========  ===========
run 018, setup margin 40               +24.4        -18.7        -15.9
tree 12, setup margin 75               +19.0        -33.3        -23.9
tree 15, setup margin 40               +19.3        -28.4        -24.9
tree 15, then repair at GR, margin 15  \-           +15.0        -24.9
tree 15, then repair at GR, margin 30  \-           +30.1        -24.9
=====================================  ===========  ===========  ===========

A setup margin of 75 after the tree spread the repair over 3,878 endpoints
instead of 1,986 and ended lower, so the margin stays at 40. The worst paths
on the global routes are the merge's select and snapshot registers, as in
run 018. Repaired on the routes inside an incremental global route, they
reached the margin in 204 s (margin 15, 423 endpoints) and 277 s (margin
30, 1,031 endpoints, 1,259 cells resized, mostly to SLVT, and 136
buffers). The HB4xp67 hold cells that drove 400 ps of slew on the routes
showed none on placement estimates, so the slew repair moved to the global
route stage as well.

Not checked in these trials: detailed routing, extraction and signoff. Those
come with the release run.
