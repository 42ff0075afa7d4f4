.. ==========================================================================
.. 013-own-clock-tree.rst: own trunk and quadrant tree for clk_core
.. ==========================================================================

==============================================
Run 013: own trunk and quadrant tree, trial
==============================================

Run 010 traced the stock tree's 532 ps of insertion to the root mux at the
die centre, the latency balancer's padding and three buffer levels under
every clock gate. This trial built clk_core by script instead, on the same
placed database, and ran the repository's repair and global route stages on
it. The tree script is a trial outside the stage scripts, so this run names
no commit of its own.

The tree is all SLVT and has seven stages below the mux on every path:

- the mux stays beside the southwest pin and drives two BUFx12f repeaters
  to a BUFx16f root at the core centre,
- the root drives four BUFx16f quadrant buffers, split at the sink medians
  so that each drives as many gates, each at the centroid of its taps,
- BUFx16f taps drive at most 8 gates within 60 um,
- every ICG becomes ICGx8DC and drives its own leaves, and the 65 ungated
  leaves get 13 group buffers in place of a gate,
- leaves hold at most 48 flip-flops within 100 um of half-perimeter, and a
  leaf whose clock pins see more than 50 ps of slew at SS is split.

clk_cfg and clk_atb are built by the tree builder with their nets listed.
The table compares the two trees at SS on placement parasitics.

==============================  ==============  ==============
Figure                          Stock (010)     Own (013)
==============================  ==============  ==============
clk_core min, mean, max (ps)    305, 404, 459   277, 315, 347
skew, unscheduled (ps)          154             70
max with the schedule (ps)      565             355
clock buffers                   about 1,200     612
endpoints failing setup         1,984           833
endpoints failing hold          15,457          15,609
hold buffers after repair       17,542          2,111
hold after repair (ps)          -76.4           -30.5
setup after repair (ps)         +1.1            +8.5
global route overflow           0               0
global route WNS, TNS (ps)      -47.0, -14,306  -38.8, -4,809
global route hold (ps)          -84.4           -42.6
standard-cell area (um2)        20,608          20,227
==============================  ==============  ==============

The tree alone meets the insertion and skew limits, by 3 ps on insertion.
The stage's SRAM taps then load the northeast quadrant and push lane 3's
first stage to 355 ps. The taps are placed over the macro and legalized up
to 47 um away, and the SRAM clock pins see 208 ps of slew at SS. S1 still
ends up late, and S2's late offset has no room left under 350 ps once T0
is 315 ps.

The trial database was then routed with the repository's detailed route,
ECO and final stages. Detailed routing ended with no violations, and the
own clock script read it as follows (func, SS, extracted)::

    insertion, late, max                       420.9  <= 350  fail
    skew, unscheduled flip-flops                78.8  < 80    pass
    T0, mean of unscheduled flip-flops         301.4  -       report
    S1  -60 planned, -5.3 to +47.1 built       fail
    S2  +30 planned, +26.7 to +86.8 built      fail
    S3 and S4  0 planned, +2.7 to +55.6 built  fail

T0 now sits on the plan's 300 ps and the unscheduled skew meets its limit,
but the late sinks of S2 (up to 420.9 ps) and the far SRAM taps break the
insertion limit. The flow's own extraction read hold at -21.8 ps after fill
on this layout. No signoff run was made on it.

Next: the tree is in the stage script from commit 9cd83af on. Give the
SRAM taps a branch of their own, keep S2's late offset under the insertion
limit, and find why S1 gets delay buffers instead of an early tap.
