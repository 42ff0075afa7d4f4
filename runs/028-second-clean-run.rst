.. ==========================================================================
.. 028-second-clean-run.rst: second clean run of commit be4ddf6
.. ==========================================================================

============================================
Run 028: second clean run of commit be4ddf6
============================================

A second clean clone of commit be4ddf6, with its own empty build folder and
7 threads, started 66 minutes after run 027 so that the two detailed routes
did not overlap (22.7 GB each at their peak in run 024): ``make signoff
THREADS=7``. No stage was kept.

Spread between the two runs
===========================

Every stage database of the two runs was compared by MD5. They were equal
from synthesis through clock_tree (synth.v, floorplan, scan_swap,
global_place, scan_stitch, placed and clock_tree), and differed from
clock_repair on. The two clock_repair logs agree line for line up to
optimize_mirroring::

    run 027   [INFO DPL-0020] Mirrored 37174 instances   HPWL after 843034.8 u
    run 028   [INFO DPL-0020] Mirrored 37176 instances   HPWL after 843034.1 u

from the same HPWL before (852011.3 u). The flow's figures at each stage
(setup / hold, ps; the extraction reports read the SDC ahead of the SPEF in
this commit)::

    stage            run 027           run 028           spread
    clock_repair     +6.97 / +3.19     +6.97 / +3.19     0
    global_route     +15.34 / -35.52   +20.78 / -34.23   5.4 / 1.3
    extract          +4.27 / -36.70    +1.43 / -36.43    2.8 / 0.3
    eco_extract      +14.11 / +0.16    +24.71 / -0.58    10.6 / 0.7
    final_extract    +13.65 / +2.34    +24.73 / +0.28    11.1 / 2.1

Detailed routing ended at 0 violations in both (2,538 and 2,819 s). The ECO
padded 3 port-fed D pins in each, and the shift ECO 7 and 6, with 122 and
124 delay cells in all.

Repeatability after the fix
===========================

Commit b6dc07b removes optimize_mirroring from detail_place and
clock_repair. Two sessions of it side by side, from run 027's
scan_stitch.odb through global_route at 7 threads, wrote byte-identical
placed, clock_tree, clock_repair and global_route databases (global_route
MD5 5fb92a9b, setup +28.90 ps, hold -34.96 ps on the global routes). The
far-sink rule gave one flip-flop a leaf buffer in both. The stages after
global_route were not run on this commit.

Result
======

The signoff run failed on the same clock pin as run 027 and on one DRC
marker::

    FAIL  drc     3 of 4 items passed, 1205 s
          rule/V1.S.2 1 of 'Min. corner-to-corner spacing between two V1 instances' at (17.23, 24.47)
    FAIL  clocks  14 of 16 items passed, 2378 s
          fail slew/func/TT 144.14 ps (at most 60), u_cfg_reset_sync.stage1/CLK
    SIGNOFF FAIL dte (not signed off): 26 passed; failed: drc, clocks

The record check passed (17 of 17 against runs/signoff.csv of release 1.0).
check_clocks, check_area, scan_shift (16 of 16), latency (71 of 71) and
xcheck (5 of 5) passed. Signoff's slacks beside run 027's (ps)::

    item             run 027   run 028
    setup/func/SS    +13.7     +24.7
    hold/func/SS     +22.7     +24.3
    hold/func/TT     +11.1     +12.6
    hold/func/FF      +4.8      +3.9
    hold/shift/SS    +21.7     +20.8
    hold/shift/FF     +4.5      +5.0
    clock-pin slew   143.96    144.14 at TT
    IR VDD / VSS     1.17 / 1.66 %   1.17 / 1.66 % (estimates)

The spread between the two runs is 11.0 ps of setup and up to 0.9 ps of
hold at FF. The V1.S.2 marker is of the class seen in run 018, a router via
at the corner of another V1, which run 027 did not have; it was not traced
in this run.
