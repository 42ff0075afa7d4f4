.. ==========================================================================
.. 023-split-leaves.rst: split clock leaves and the ECO hold fix
.. ==========================================================================

================================================
Run 023: split clock leaves and the ECO hold fix
================================================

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

ECO, shift ECO and final (commit 63e80a2), SS and FF loaded in one
session, so hold here reads a few ps below signoff's single-corner
sessions::

    eco           1806 s  setup -0.4 -> +25.2 ps (61 endpoints, 56 cells
                          resized, 55 of them to another threshold
                          voltage); func hold -29.9 ps on 303 endpoints ->
                          152 hold buffers, -23.5 ps left, 9 record-port
                          paths under the margin -> 9 delay cells, +5.0
                          ps; slew: 11 nets
                          over 280 ps; 615 cells changed or moved, 1,320
                          scan enable nets, 1,947 nets routed again;
                          violations by iteration 9073 1111 587 18 3 3 0
    eco_extract    185 s  setup +19.6 ps; hold +5.1 ps
    eco_shift     1515 s  shift hold -98.3 ps before; 15 SI pins and 113
                          synchronizer and beat D pins delayed, 132 delay
                          cells; 2 other endpoints under the 5 ps margin
                          left as they were; -0.1 ps after on estimates;
                          1,580 nets routed again; violations by iteration
                          7148 939 398 16 2 2 0
    final           30 s  18,843 um2 of cells, 59% utilization
    final_extract  175 s  setup +19.5 ps, TNS 0; func hold +5.1 ps
    gds             17 s

Neither ECO route stopped on DRT-1231, so the retry was again not used.
Single-corner sessions of the flow on the final SPEF read shift hold at
+5.4, +0.5 and +1.2 ps at SS, TT and FF, the worst at
u_trace_buffer.atb_master.syncreq_sample/D from the atb_syncreq port, one
of the two endpoints that the shift ECO leaves to the functional repair.

Signoff (``make signoff THREADS=7 SIGNOFF_FLAGS=--record``, commit b0231a8)
===========================================================================

The pending list was empty. SIGNOFF FAIL, 26 checks passed; failed: slack::

    FAIL  slack        33 of 36 items passed, 580 s
            fail hold/shift/SS: -0.001412 ns (at least 0), atb_syncreq to u_trace_buffer.atb_master.syncreq_sample/D; 1 of 36931 endpoints miss, by 0.001412 ns in all
            fail hold/shift/TT: -0.002794 ns (at least 0), atb_syncreq to u_trace_buffer.atb_master.syncreq_sample/D; 1 of 36931 endpoints miss, by 0.002794 ns in all
            fail hold/shift/FF: -0.003363 ns (at least 0), atb_syncreq to u_trace_buffer.atb_master.syncreq_sample/D; 1 of 36931 endpoints miss, by 0.003363 ns in all
    PASS  clocks       16 of 16 items passed, 2530 s
    SIGNOFF FAIL dte (not signed off): 26 passed; failed: slack

Figures, against run 021::

    figure                          run 021              run 023
    setup, func, SS                 +25.9 ps             +19.5 ps
    hold, func, SS / TT / FF        +22.0 / +11.0 / +5.0  +23.2 / +12.4 / +4.8 ps
    hold, shift, SS / TT / FF       +8.1 / +5.2 / -1.9   -1.4 / -2.8 / -3.4 ps
    slew, worst signal pin, SS      279.7 ps             296.3 ps (none over 320)
    clock-pin slew, TT              67.4 ps (12 over)    51.1 ps (none over 60)
    IR drop VDD / VSS (estimates)   1.20% / 1.99%        1.14% / 1.75%
    power at TT (estimate)          94.5 mW              94.7 mW

The clock-pin slew and the insertion are met. The worst clock pin is now a
clk_cfg register (u_config_regs.live_high[3][6]), on the tree that the tree
builder makes for clk_cfg, not a clk_core leaf. The one miss is the input
path from atb_syncreq to syncreq_sample in shift mode, which the shift ECO
left to the functional repair as one of its two other endpoints. The flow's
single-corner sessions read it at +5.4, +0.5 and +1.2 ps, about 4 to 7 ps
above signoff. The shift ECO of commit 2c5ef7a therefore also delays the D
pins reached from the ATB and AXI4-Lite inputs (run 024).

Own checks (``make signoff``): check_clocks, check_area (hold buffers 2.26%
of cell area, SLVT 3.65% of logic cells, outline and 54.00% starting
utilization), scan_shift (16 of 16 chains), latency (71 of 71) and xcheck
(5 of 5) passed. Excerpt of check_clocks (reports/clock_arrival.rpt)::

    Mode   Corner   Insertion  Skew     T0  |Offset| max  Plan error max  Result
    func   slow         343.5  69.8  277.9          55.1            18.0  pass
    func   fast         248.1  64.3  197.5          45.1            32.8  pass
    func   typical      277.5  64.4  224.4          47.9            24.9  pass
    shift  slow         384.3  69.8  315.9          55.1            18.0  pass
    shift  fast         272.1  64.3  220.2          45.1            32.8  pass
    shift  typical      307.3  64.4  252.4          47.9            24.9  pass

Insertion is judged in func mode on the late arrival (5% derate); in shift
mode it is reported only. Offsets are the mean of early and late arrivals
less T0, judged against the plan at SS in func mode and reported elsewhere.
Schedule groups, planned and measured offsets (ps, min / mean / max)::

    group  sinks  plan  func SS              func TT              func FF
    S1         5   -60  -55.1 -54.9 -54.8    -47.9 -47.7 -47.6    -45.1 -44.9 -44.8
    S2       592   +30  +17.2 +27.7 +38.2     +5.1 +19.7 +29.0     -2.8 +15.2 +24.2
    S3 wclk    8     0  -18.0  +0.1 +12.4     -7.5  +2.0 +23.3     -5.6  +1.5 +27.7
    S4 rclk    8     0  -17.2  +0.5 +12.9     -7.5  +2.4 +23.8     -5.6  +1.8 +28.2

In shift mode each corner's offsets equal those of func mode at the same
corner. The latest sink at SS is an S2 flip-flop
(u_trace_buffer.packer.group[0].data[194]), 38.2 ps after T0, and the
insertion is 6.5 ps under the limit, against 4.2 ps over in run 021. The
split leaves lowered T0 by 4.7 ps and the latest S2 offset by 4.5 ps. The
S2 group is 32.8 ps off its plan at FF, where offsets are reported only.

Views (``make views THREADS=7``, beside the signoff run)
========================================================

Every stage was kept ("inputs unchanged"), and the views were written from
final.odb, one OpenROAD session for each corner, with no driving cell on any
port. ``tests/views/load_views.sh`` then loaded each view once::

    files        GDS 192.7 MB, LEF 212 kB, dte.v 15.0 MB, dte_physical.v
                 44.3 MB, Liberty 867 to 868 kB each, SPEF 242.3 MB each,
                 func and shift SDC
    lef_netlist  LEF dte BLOCK 229.392 x 143.370 um, 1,352 pins (1,350
                 signal on M4 73, M5 641, M6 72, M7 564 shapes; VDD and
                 VSS 13 shapes each on M8), obstructions on M1 to M7;
                 dte.v linked in OpenROAD: 116,340 instances (8 macros),
                 1,350 ports, 117,979 nets; LEF pins match the ports
    physical     dte_physical.v linked: 520,524 instances, 404,184 of them
                 physical-only
    liberty      each of SS, TT and FF read with the kit libraries and the
                 SRAM view, 2,461 timing arc sets (192 clock to output,
                 1,121 hold, 1,142 setup, 3 + 3 clock tree path), linked
                 as a cell of a wrapper with 2,455 timing edges
    parasitics   dte.v with each corner's libraries and SPEF in OpenSTA:
                 26 drivers unannotated, none with loads; func SDC read at
                 SS, shift SDC at FF
    gds_outline  GDS top cell box (0, 0) to (229.392, 143.370) um, equal
                 to the LEF size
    VIEWS PASS
