.. ==========================================================================
.. 021-release-run.rst: clean-checkout run to signoff, release 1.0
.. ==========================================================================

==========================================
Run 021: clean-checkout release run to signoff
==========================================

The clean clone of run 020, with build/ linked to the folder that run 020
had started empty, at 7 threads. Synthesis to clock_repair are run 020's:
their stamps matched, since the content of their inputs had not changed.
From global_route on, every stage ran in this run: ``make extract`` at
commit 1539c59, then ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` at
commit 30de57b (two earlier starts at commits 52b6769 and a0e27e1 stopped
in the ECO's detailed route, see below). At the release commit
``make signoff`` skips every stage named here, because their inputs are
equal in content.

Routing
=======

Global route (commit 1539c59; repair on the routes, then legalization with a
reach of 60 um) and detailed route, SS unless named::

    global_route   510 s  no overflow, 1,181,925 um; 977 setup endpoints
                          repaired (1,037 cells resized, 978 of them to
                          another threshold voltage, 129 buffers), 14 slew
                          repairs; largest move 47.1 um; setup +15.0 ps,
                          hold -23.8 ps (estimates)
    detail_route  2935 s  violations by iteration 42228 7151 5365 213 20 0
    extract        160 s  setup +5.6 ps, TNS 0; hold -20.8 ps (SS and FF
                          loaded)

The global-route figures equal run 020's third attempt, whose route was
stopped after 47 minutes with "Init gr pin query" as its last line. This
route showed the same last line for about 40 minutes while the router held
14 GB and seven cores, then reached no violation: the log is flushed in
blocks.

Global route without the repair (candidate)
===========================================

Beside the release run, a second clone at commit 1539c59 took the same
clock_repair database through the global route with the repair on the
routes removed (run 018's global route, with the upper clock nets at double
spacing), and through the detailed route and extraction, at 7 threads::

                                release (repair)   candidate (no repair)
    global route, setup         +15.0 ps           -25.9 ps
    global route, hold          -23.8 ps           -24.3 ps
    detailed route              0 after 5 iter.    0 after 5 iter.
                                (2,935 s)          (2,961 s)
    extracted, setup            +5.6 ps            -39.8 ps
    extracted, hold             -20.8 ps           -19.5 ps

The repair on the global routes is worth 45 ps of setup on the extracted
routes and costs no routing time, so it stays. The double spacing of the
nine upper clock nets routed clean in both.

ECO route and DRT-1231
======================

The first start of ``make signoff`` (commit 52b6769) stopped in the ECO's
detailed route, 20% into its first iteration, with DRT-1231: the SE pin of
a lane queue flop had no access point. Its net was not among those the ECO
had changed. The retry of commit a0e27e1 removed the wires of every cell
beside a changed cell (2,787 more nets) and, on DRT-1231, the wire of the
named pin's net before routing again. The same pin stopped the first
attempt. It was not beside a changed cell (a probe of the legalized ECO
database listed its neighbours as before the ECO). With its net's wire
removed, the second attempt stopped on the SE pin of another scan flop, and
the third, after its first iteration (8,105 violations), on a third. Commit
30de57b drops the neighbour nets, removes the wire of every net on an SE
pin (1,320 nets) before the route, and allows five attempts.

ECO, shift ECO and final (commit 30de57b), SS and FF loaded in one
session, so hold here reads a few ps below signoff's single-corner
sessions::

    eco           1532 s  setup +5.6 -> +25.9 ps (28 endpoints, 31 cells
                          resized, 30 of them to another threshold
                          voltage); func hold -20.8 ps on 135 endpoints ->
                          134 hold cells; slew: 10 nets over 280 ps, 10
                          cells swapped; 280 cells changed or moved, 1,320
                          scan enable nets, 1,617 nets routed again;
                          violations by iteration 8338 1069 457 8 2 2 0,
                          peak 22.5 GB
    eco_extract    160 s  setup +26.0 ps; hold -1.3 ps
    eco_shift     1429 s  shift hold -94.5 ps before; 19 SI pins and 7
                          synchronizer D pins delayed, 34 delay cells; 41
                          other endpoints under the 5 ps margin left as
                          they were; -1.8 ps after on estimates; 1,380
                          nets routed again; violations by iteration 6987
                          981 380 3 2 1 1 0
    final           35 s  18,819 um2 of cells, 59% utilization
    final_extract  191 s  setup +25.9 ps, TNS 0; func hold +1.3 ps
    gds             17 s

Signoff (``make signoff THREADS=7 SIGNOFF_FLAGS=--record``, commit 30de57b)
==========================================================================

SIGNOFF FAIL, 22 checks passed; failed: ir, drc, clocks, electrical; open:
slack. Excerpt of the verdict lines::

    FAIL  electrical   13 of 14 items passed, 657 s
            fail pending/*: nothing fails under the pending row dte:electrical: remove the row
    OPEN  slack        35 of 36 items passed, 659 s
            fail hold/shift/FF: -0.001857 ns (at least 0), u_trace_buffer.async_fifo.slot[4].value[5]/QN
            to u_trace_buffer.atb_master.atb_data[5]/D; 4 of 36931 endpoints miss, by 0.003735 ns in all
    FAIL  ir           2 of 3 items passed, 1157 s
            fail pending/*: nothing fails under the pending row dte:ir: remove the row
    FAIL  drc          3 of 4 items passed, 1296 s
            fail pending/*: nothing fails under the pending row dte:drc: remove the row
    FAIL  clocks       14 of 16 items passed, 2763 s
            fail slew/func/TT: 67.434 ps (at most 60), u_encoder.g_lane[2].u_lane.g_last[1].stored_address[2]/CLK;
            12 of 17763 pins over
            fail slew/shift/TT: (the same pins)
    SIGNOFF FAIL dte (not signed off): 22 passed; failed: ir, drc, clocks, electrical; open: slack

Figures, against run 018::

    figure                          run 018              run 021
    setup, func, SS                 -45.9 ps             +25.9 ps
    hold, func, SS / TT / FF        +14.9 / +8.5 / +5.0  +22.0 / +11.0 / +5.0 ps
    hold, shift, SS / TT / FF       -78.8 / -57.8 / -51.5  +8.1 / +5.2 / -1.9 ps
    slew, worst signal pin, SS      407.7 ps (8 over)    279.7 ps (none over 320)
    clock-pin slew, TT              58.9 ps              67.4 ps (12 pins over 60)
    DRC                             one V1.S.2 marker    none on the 69 windows drawn
    IR drop VDD / VSS               within / 2.94%       1.20% / 1.99%
    power at TT (estimate)          94.3 mW              94.5 mW
    cell area                       16,460.6 um2         16,485.1 um2
    wire length                     970,115 um           981,942 um

The electrical, ir and drc rows of signoff/pending are removed, the slack
row narrowed to the shift hold at FF, and a clocks row added. The four
shift-hold endpoints are D pins of the ATB master's atb_data registers fed
from the async FIFO's slots, a crossing in func mode that scan_clk times as
one clock in shift mode. The shift ECO delays only SI pins and synchronizer
first stages and left 41 other endpoints under its 5 ps margin as they were.
The slew row's worst pin sits on clock_leaf_596, a BUFx12 driving 28
flip-flops over a 19 x 19 um box, whose place, size and fanout are those of
the tree stage (read in the clock_tree, clock_repair and global_route
databases). A TT session of the flow on the final SPEF read the same 67.4
ps and listed the 12 pins: 8 on clock_leaf_596 (lane 2, g_last[1], 61.6 to
67.4 ps) and 4 on clock_leaf_922 (lane 0, g_last[3], 60.4 to 61.2 ps), both
BUFx12 leaves, which the tree's rule gives to 30 flip-flops or fewer. The
ICG clock pins on the tap nets read up to 87.1 ps there; signoff's check
counts 17,763 pins against the probe's 18,016 CLK pins, about the 252 clock
gates fewer, so the gates' pins seem to be outside it (not confirmed).

Own checks (``make signoff``): check_area, scan_shift (16 of 16 chains),
latency (71 of 71) and xcheck (5 of 5) passed; check_clocks failed on the
insertion at SS. Excerpt of check_clocks (reports/clock_arrival.rpt)::

    Mode   Corner   Insertion  Skew     T0  |Offset| max  Plan error max  Result
    func   slow         354.2  69.6  282.6          55.1            23.7  fail
    func   fast         252.1  63.3  202.5          45.5            35.5  pass
    func   typical      285.9  63.6  229.2          48.1            28.0  pass
    shift  slow         395.5  69.6  321.1          55.1            23.7  pass
    shift  fast         276.4  63.3  225.5          45.5            35.5  pass
    shift  typical      316.2  63.6  257.7          48.1            28.0  pass

    FAIL func slow: insertion 354.2 ps over 350 ps at u_trace_buffer.packer.group[0].mask[29]/CLK

Insertion is judged in func mode on the late arrival (5% derate); in shift
mode it is reported only. Offsets are the mean of early and late arrivals
less T0, judged against the plan at SS in func mode and reported elsewhere.
Schedule groups, planned and measured offsets (ps, min / mean / max)::

    group  sinks  plan  func SS              func TT              func FF
    S1         5   -60  -55.1 -54.9 -54.8    -48.1 -47.9 -47.7    -45.5 -45.2 -45.1
    S2       592   +30  +12.8 +29.6 +42.7     +2.0 +20.8 +33.6     -5.5 +16.0 +29.4
    S3 wclk    8     0  -23.7  +0.1 +18.5    -13.7  +1.9 +17.8     -9.7  +1.3 +15.8
    S4 rclk    8     0  -22.9  -0.1 +17.8    -13.0  +1.8 +17.1     -9.0  +1.2 +15.1

In shift mode each corner's offsets equal those of func mode at the same
corner, since T0 and every sink move together by the scan_clk branch.

The SRAM groups, 38.1 ps off plan in run 018, are within 23.7 ps; the
latest sink is again an S2 flip-flop, 42.7 ps after T0, and the insertion
misses by 4.2 ps, against 13.2 ps in run 018.

Views (``make views THREADS=7``, commit 52b6769's views script)
=============================================================

Every stage was kept ("inputs unchanged"), and the views were written from
final.odb, one OpenROAD session for each corner, with no driving cell on any
port. ``tests/views/load_views.sh`` then loaded each view once::

    files        GDS 192.8 MB, LEF 212 kB, dte.v 15.0 MB, dte_physical.v
                 44.4 MB, Liberty 866 to 868 kB each, SPEF 242.5 MB each,
                 func and shift SDC
    lef_netlist  LEF dte BLOCK 229.392 x 143.370 um, 1,352 pins (1,350
                 signal on M4 73, M5 641, M6 72, M7 564 shapes; VDD and
                 VSS 13 shapes each on M8), obstructions on M1 to M7;
                 dte.v linked in OpenROAD: 116,310 instances (8 macros),
                 1,350 ports, 117,949 nets; LEF pins match the ports
    physical     dte_physical.v linked: 521,262 instances, 404,952 of them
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

Release status
==============

Run 021 is not signed off, so release 1.0 is not made. Open after it:
shift hold at FF (-1.9 ps on 4 atb_data D pins), clock-pin slew at TT
(12 pins behind two BUFx12 leaves, up to 67.4 ps) and clk_core insertion at
SS (354.2 ps).

Slip: a ``make picture THREADS=2`` during the signoff run reran the stages
from floorplan to detail_place and started clock_tree, because the thread
count is part of every stage's hash and the target depended on ``final``.
It was stopped in clock_tree. The rerun stages wrote outputs equal to run
020's except placed.odb; that file and the six stamps were put back from a
copy made before (the candidate clone's build folder), and a hash check of
every stage, then ``make views``, found them all kept. The signoff run
reads only synth.v, final.odb and final.gds, which the slip did not touch.
check_area also reads floorplan.odb, which the slip rewrote with equal
content in the same minute as that check ran; it passed.
The picture target no longer depends on any stage.
