.. ==========================================================================
.. 023-split-leaves.rst: split clock leaves and the ECO hold fix
.. ==========================================================================

===============================================
Run 023: split clock leaves and the ECO hold fix
===============================================

The release clone of run 021, with build/ linked to run 021's folder, at 7
threads. Synthesis to detail_place were kept by their hashes. The tree
stage and every stage after it ran again with the flow of commit c34bdfb,
and the ECO stage and every stage after it once more at commit 63e80a2,
which is the commit of the signoff run below.

Cause
=====

Run 021 missed the clock-pin slew limit of 60 ps at TT on 12 pins behind
two BUFx12 leaves (67.4 ps), and the insertion limit of 350 ps at SS
(354.2 ps at an S2 sink on clock_leaf_125). The tree stage splits a leaf
whose far pins see more than a bound at SS on placement estimates, but no
leaf of run 021 crossed its bound of 50 ps: the worst estimate was 40.1 ps.
A probe of every leaf in run 021's clock_tree database and in its final
database with the final SPEF at TT gave::

    leaf             cell      sinks  span   estimate SS  routed TT
    clock_leaf_596   BUFx12    28     38.3   37.2 ps      67.4 ps
    clock_leaf_922   BUFx12    28     32.7   34.7 ps      61.2 ps
    clock_leaf_618   BUFx16f   31     34.0   31.1 ps      59.2 ps
    clock_leaf_928   BUFx12    28     31.7   34.5 ps      55.5 ps
    clock_leaf_125   BUFx16f   37     35.7   31.9 ps      45.2 ps

Span is the half perimeter of the leaf's pins (um). The routed slew
followed the far pin's resistance in the SPEF (Elmore delay from the
SPEF ranked the same leaves first, about 2 kohm to the far pin of
clock_leaf_596). Those leaf nets run on M2 and M3 with 100 and 79 segments
(clock_leaf_596, from the DEF), while the estimate sees a short tree: it
did not change when the clock wires were estimated as M3 in place of M5.
The routed slew at TT came to at most 1.9 times the estimate at SS.

Change
======

The bound is now 30 ps (commit c34bdfb), from 60 / 1.9 = 31.6 ps. In run
021's tree it would have split 115 of 996 leaves, and the leaves left whole
read at most 41.6 ps routed.

A second clone (commit 5c7836e on a branch of its own, not merged) ran a
bound of 28 ps beside it as a candidate, from the same placed database::

    figure                          bound 30 (release)   bound 28 (candidate)
    leaves split, rounds 1/2/3      121 / 4 / 0          239 / 15 / 1
    clk_core buffers                1,203                1,333
    worst leaf estimate, SS         30.0 ps              29.0 ps
    tree repair, setup / hold       +19.9 / +1.9 ps      +19.9 / +2.1 ps
    global route, setup / hold      +16.7 / -24.0 ps     +6.3 / -24.9 ps
    overflow                        0                    0
    detailed route                  3,099 s, 0 left      3,095 s, 0 left
    extracted, setup / hold         -0.4 / -21.4 ps      -0.3 / -18.0 ps
    worst leaf sink slew, TT        42.3 ps              39.9 ps
    insertion, SS, late             343.5 ps             339.4 ps
    skew, unscheduled, SS           69.9 ps              63.3 ps
    T0, SS                          277.9 ps             276.9 ps

Run 021 had 1,078 buffers and read 67.4 ps, 354.2 ps, 69.6 ps and 282.6 ps
on the same four rows. The slew and insertion rows are from the leaf probe
and from check_clocks on each clone's detail_route database with the
router's SPEF. Both bounds met both limits. The 30 ps bound stays, since it
kept 10 ps more setup on the global routes, and the candidate was stopped
in its ECO.

ECO hold miss
=============

The first ECO on the new tree (commit c34bdfb) stopped short in its hold
edit::

    [INFO RSZ-0046] Found 303 endpoints with hold violations.
            0 | ... | -29.863 | -1386.470 | u_encoder.g_lane[3].u_lane.port_address[17]/D
        final | ... | -23.516 |   -99.779 | u_encoder.g_lane[3].u_lane.port_address[15]/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The eight endpoints left were D pins of lane 3's port_address registers,
fed from record ports through their input buffers, each with 278 ps of
setup at SS. A second repair_timing in a probe session inserted nothing on
them. Their clock arrives 55 ps after the port's reference at FF (236.5
against 181.2 ps). The candidate's ECO left the same registers at -10.1
ps (port_address[64]). The hold edit (commit 63e80a2)
now puts an HB4xp67 in front of each pin that the repair leaves under its
5 ps margin, while that pin's setup stays above 150 ps. In a probe on the
first ECO's database, one cell on each of the eight pins took the worst
hold to +5.1 ps, and setup stayed at +18.6 ps. The first ECO's shift ECO
was stopped, and the run went on from the ECO at commit 63e80a2.
