.. ==========================================================================
.. 018-width-three-closure.rst: width-3 RTL through the new tree and hold flow
.. ==========================================================================

===================================================
Run 018: frozen width-3 RTL to GDS with the new tree
===================================================

Commit fa4fe9a (flow scripts of commit bb5b41d), ``make final_extract gds
THREADS=7`` with the build folder given on the command line, in the main
checkout with no uncommitted change to rtl/, flow/ or constraints/. The RTL
is that of commit 98585c3, frozen. Synthesis, floorplan and global placement
were made by the same commands earlier in the session and kept, since their
inputs had not changed. Times are at 7 threads, with other jobs beside.

Flow, stage by stage (SS unless named)::

    synth          131 s  106,959 cells
    floorplan       68 s  core 225.936 x 141.210 um, die 229.392 x 143.370 um
    global_place  1100 s
    detail_place   142 s  113,611 instances, 56.2%; setup +3.8 ps with ideal
                          clocks
    clock_tree     669 s  97 gates and 155 clones; T0 312.8 ps on placement
                          parasitics; S1 +6 ps, S2 -1 to +21 ps; sram_6 and
                          sram_7 +41 and +45 ps off plan
    clock_repair   540 s  setup +27.6 ps after repair (margin 40); hold:
                          1,936 endpoints at 15 ps, then 777 SI endpoints at
                          5 ps (199 and 777 insertions reported, 3,697 hold
                          cells in the database); hold +1.0 ps and setup
                          +24.4 ps after legalization
    global_route   138 s  no overflow, 1,178,694 um; setup -18.7 ps, TNS
                          -175 ps; hold -15.9 ps (estimates)
    detail_route  3048 s  0 violations, 969,999 um, peak 17.9 GB
    extract               setup -48.6 ps, TNS -693 ps; hold -13.2 ps at FF
    eco                   143 func hold endpoints, 125 cells added, 250
                          nets routed again, 0 violations
    eco_extract    201 s  setup -45.8 ps; hold -1.6 ps at FF
    eco_shift             shift hold -58.8 ps, TNS -688 ps before; 27
                          endpoints, 33 cells added, 66 nets routed again

Against run 015 the tree's repair added 3,697 hold cells instead of 17,711,
and the routed ECO 125 instead of 2,837 (run 017's trial had predicted
3,104). The chains ordered by clock gate,
the 5 ps margin on shift paths and the HB4xp67 cells made the difference
(run 017).

The flow's own figures after routing now come from a SPEF read back per
corner. Setup moved from +24.4 ps after the tree's repair to -18.7 ps on
global routes and -48.6 ps on the extracted routes, a gap of 73 ps from the
post-tree estimate to the routed database, against the 40 ps setup margin of
the tree's repair, which it did not reach (+27.6 ps).

The worst setup paths after routing start at the lane queues' stored
stream numbers (stored_index) and end at the merge's select and snapshot
registers (44 of the first 60 failing endpoints), with lane port_size into
the E1 base registers and the crossbar's chunk_length into the packer next.
On the worst, a stored_index flop of clock-to-output 90.7 ps drives three
placement buffers in a row (BUFx6f, then two BUFx5 with 25 to 30 loads
each, 61, 141 and 155 ps), whose 96 ps slew then costs the next gate 126
ps. The chunk_valid path of run 015 is gone.

After the first shift-mode ECO, repair_timing had put an HB4xp67 on a lane
port register's output, which also drives functional logic, and setup at SS
fell to -79.7 ps. The stage was changed to put delay cells in front of the
failing SI pins alone (commit f937096) and run again: 18 SI pins took 21
cells, 39 nets were routed again, and setup at SS came back to -45.9 ps.
Nine shift-mode hold endpoints that are not SI pins were left, the worst at
-58.8 ps. The final extraction then read::

    extract: slow  clk_core setup -45.9 ps, hold +14.9 ps
    extract: fast  clk_core hold -1.65 ps

Own checks, run by ``make signoff`` beside the signoff run::

    check_clocks  FAIL  func SS: insertion 363.2 ps (limit 350) at
                        packer write_enable[0], skew 67.8 ps, T0 293.0 ps;
                        S1 -56.2, S2 +34.6 (mean); group 1 banks 2 and 3
                        38.1 and 36.2 ps late (S3 and S4, limit 30); FF
                        and TT pass, shift mode passes at every corner
    check_area    PASS  hold buffers 2.36% (3,822 cells, 390.0 um2); SLVT
                        2.86% of cells; 229.392 x 143.370 um, ratio
                        1.6000, start at 54.00%
    scan_shift    FAIL  the chain tracer stopped at the HB4xp67 cells; with
                        HB cells taken as buffers (commit 9217002) the same
                        netlist passed 16 of 16 chains in 21,868 cycles
    latency       PASS  71 of 71
    xcheck        PASS  5 of 5

``make views`` on the same database wrote every view and loaded each once
(VIEWS PASS): LEF 229.392 x 143.370 um with 1,350 signal pins matching the
netlist, 116,095 instances linked, three Liberty models of 2,461 arc sets,
each SPEF read with 26 drivers unannotated (none with loads), and the GDS
outline equal to the LEF size.

Placed instances of the final database by kind (the statement estimated
about 50,000 placed instances)::

    logic from synthesis      80,398    7,752.1 um2
    scan flops                17,763    6,474.6 um2
    clock tree and gates       1,469      469.0 um2
    hold cells                 3,822      390.0 um2
    repair buffers            11,322    1,279.0 um2
    port buffers               1,313       95.9 um2
    taps                       2,987       87.1 um2
    total                    119,074   16,547.7 um2, with 8 SRAMs

Signoff
=======

``make signoff THREADS=7 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` with the
build folder of this run, at commit f937096, which wrote runs/signoff.csv::

    SIGNOFF FAIL dte (not signed off): 23 passed; failed: ir, drc, clocks,
    electrical; open: slack

- slack: setup func SS -45.9 ps, 52 of 36,931 endpoints, 698 ps in all,
  equal to the flow's final extraction. Hold in func mode passes at SS, TT
  and FF (+14.9, +8.5 and +5.0 ps); the flow's two-corner session read -1.65
  ps at FF on the same SPEF. Shift-mode hold misses on 6, 7 and 11 D pins
  at SS, TT and FF, worst cfg_rst_n into its reset synchronizer (-78.8 ps).
- clocks: clock-pin slew passes. The check failed only because its pending
  row held nothing, and the row is removed.
- electrical: 8 pins over the 320 ps slew limit at SS, worst 407.7 ps at
  the output of an HB4xp67 hold cell.
- drc: one V1.S.2 marker at (213.84, 31.49), on 69 of the 345 windows drawn.
- ir: VSS 2.94% (20.6 mV) at sram_1_clock_tap_1098 (172.6, 140.4); VDD
  within its limit.
- Passed: lock, design, size, structure, bench (3,000 records per 1,000
  cycles), placement, grid, crossings, equiv, coverage, macros, lvs,
  parasitics, corners, power (94.3 mW, estimate), gatesim 24 of 24, mutants,
  rtl, routing, exceptions, constrained, sdc and goals.

Before and after, against run 015:

=================================  ==============  ==============
Figure                             Run 015         Run 018
=================================  ==============  ==============
setup, func SS (ps)                -44.2 (131)     -45.9 (52)
hold, shift SS (ps)                -93.0 (20)      -78.8 (6)
clock-pin slew at TT               126.4 ps        pass
insertion at SS (ps)               362.8           363.2
skew at SS (ps)                    80.4            67.8
SRAM offsets, worst (ps)           +39.0           +38.1
hold cells, share                  20,548, 8.21%   3,822, 2.36%
placed instances                   142,804         119,074
die area (um2)                     34,012          32,888
signoff checks passed              26              23
=================================  ==============  ==============

Not run or not checked: a second candidate beside this one, a whole make
signoff from a clean checkout, and make signoff again after the tracer fix.
The new electrical, drc and ir failures come with this run's changes (HB
cells, SRAM tap placement) and were not traced further.
