.. ==========================================================================
.. 033-clk-cfg-offset.rst: clk_cfg pin offset and SRAM tap error, to route
.. ==========================================================================

=========================================================
Run 033: clk_cfg pin offset and SRAM tap error, to route
=========================================================

A clean clone of commit 6ded918 (the tree of commit d96ebbb, whose message
was corrected) with an empty build folder and 12 threads: ``make extract
THREADS=12``, started at 22:05. It holds run 032's flow with two changes:
the SDC gives clk_cfg a source latency of 60 ps, and each SRAM tap is tuned
to its target less the routed error that run 032 measured. It was taken to
detailed routing only, so that its clocks could be judged before the
session's work landed.

Stages
======

Up to the clock tree the run repeated run 032: the same T0 of 323.7 ps on
estimates and the same far-sink buffers. The ideal latency that the flow
sets on clk_cfg before the tree cancels the pin offset, so the placement
saw the same timing. The early signoff checks on scan_stitch.odb passed
(constrained 19 of 19, exceptions 3 of 3, sdc 25 of 25), and
check_floorplan passed on placed.odb (die 229.392 x 143.370 um).

Times (s) and the flow's own figures::

    synth 166, floorplan 106, scan_swap 7, global_place 570, scan_stitch 25
    detail_place 232
    clock_tree 596
    clock_repair 1162   clk_cfg: -9.0 / -11.1 ps at SS / FF with no chain,
                        +9.0 / -0.3 ps with one BUFx3 (kept); setup +19.87,
                        hold +3.91
    global_route 575    setup +26.22, hold -5.53, no overflow
    detail_route 3081   0 violations
    extract 306         setup +11.95, hold -9.32 (before the ECO)

The SRAM taps on estimates, against targets that now carry the expected
routed error::

    tap     distance (um)  expected error (ps)  estimate less target (ps)
    sram_0    3.0          +11.1                +7.5
    sram_1   19.4           +0.3                +9.6
    sram_2   37.7          -11.8               -10.5
    sram_3   56.1          -23.9                +2.9
    sram_4    3.0          +11.1                +8.4
    sram_5   19.4           +0.3               +11.1
    sram_6   37.7          -11.8                -8.6
    sram_7   56.1          -23.9               -10.5

Result
======

check_clocks (the script of commit f12736b) on detail_route.odb, func mode:

=====================================  ========  ========  ========
Figure (ps)                            SS        TT        FF
=====================================  ========  ========  ========
clk_core insertion, latest sink        349.0     279.3     251.2
skew, unscheduled flip-flops           70.0      63.0      61.7
T0                                     281.3     228.0     201.0
clk_cfg against clk_core               +8.2      +4.8      +2.2
AXI4-Lite from clk_core's mean         +37.7     +30.6     +16.1
S3, S4 worst offset from plan          13.6      11.7      9.5
S2 worst offset from plan              21.0      28.9      34.2
record port registers                  -18.8 to  -17.8 to  -18.2 to
                                       +11.9     +9.3      +9.0
=====================================  ========  ========  ========

Against run 032 on the same placement, clk_cfg came from +35.2 / +10.1 /
-4.7 ps to +8.2 / +4.8 / +2.2 ps, and the worst SRAM offset at SS from
35.3 to 13.6 ps. S2 reads 34.2 ps off plan at FF, which the script reports
("pass, off plan") and judges only at SS, as in run 032. The clk_core
insertion at SS, 349.0 ps, is 1.0 ps under its limit: the trees and the
schedule are those of run 032 (348.5 ps), so this margin is the placement's
and is left open.
In shift mode every session passed too (insertion 390.9 ps at SS, which is
reported only), and check_clocks ended with PASS.

The SRAM offsets at SS against the routed error that the tree expected
were not read per macro. The figures are estimates, since the SRAM model is
typical only. Not run: the ECO stages, the GDS, the signoff run and the own
checks on a final database.
