.. ==========================================================================
.. 027-release-candidate.rst: clean run of the new flow, one slew miss
.. ==========================================================================

=========================================================
Run 027: clean run of the new flow, one clock-pin slew miss
=========================================================

A clean clone of commit be4ddf6 with an empty build folder, 7 threads:
``make signoff THREADS=7 SIGNOFF_FLAGS=--record``. It is the first run of
the flow with pinned OpenMP threads and libm, the build's clock-gate arcs
matching signoff's, the synthesis buffers removed before placement, clk_core
port registers on leaves of their own, and the routed hold repair on
buffers with the port margin (runs 025 and 026). No stage was kept. The
run's own runs/signoff.csv was not taken, since the run failed.

Result
======

The signoff run failed on one clock pin. Every other check passed::

    FAIL  clocks       14 of 16 items passed, 2420 s
          fail slew/func/TT 143.96 ps (at most 60), u_cfg_reset_sync.stage1/CLK; 1 of 17763 pins over
          fail slew/shift/TT 143.96 ps (at most 60), u_cfg_reset_sync.stage1/CLK; 1 of 17763 pins over
    SIGNOFF FAIL dte (not signed off): 26 passed; failed: clocks

check_clocks, check_area, scan_shift (16 of 16), latency (71 of 71) and
xcheck (5 of 5) passed. Signoff's slacks (ps)::

    setup/func/SS   +13.7   g_lane[3] stored_address_delta[45] into a queue entry
    hold/func       +22.7 / +11.1 / +4.8 at SS, TT and FF
    hold/shift      +21.7 / +11.1 / +4.5 at SS, TT and FF
    output_hold     +33.5 at FF (func), atb_afready

Port registers and the tree (check_clocks, func mode; ps)::

    Corner  Insertion  Skew    T0   record offsets   control   AXI4-Lite      ATB
    SS          341.3  70.4  278.0  -11.1 .. +21.3   -1.6..+5.7  -18.5..+33.5  -50.5..+18.4
    FF          254.8  61.0  196.7  -12.9 .. +21.1   -4.8..+5.7  -18.3..+29.5  -33.2..+12.6

Against run 024, the record port registers moved from -38.8 .. +23.9 ps of
the mean at SS to -11.1 .. +21.3 ps, inside the window of 30 ps at every
corner and mode. Scheduled groups at SS: S1 14.9, S2 8.7, S3 and S4 26.6 ps
off plan at most. IR drop VDD 1.17%, VSS 1.66%, power 94.4 mW (estimates).
Hold buffers 2.29% of cell area (3,743 cells), SLVT 3.37% of logic cells,
16,528.6 um2 of cells with taps.

Stages
======

Times (s) and the flow's own figures::

    synth 98, floorplan 61, scan_swap 5, global_place 317 (1,258 in run 023)
    scan_stitch 14, detail_place 111, clock_tree 375, clock_repair 408
    global_route 377    setup +15.34, hold -35.52, no overflow
    detail_route 2538   violations 159, 14, 0
    extract 158         setup +4.27, hold -36.70
    eco 2717            +25.09 after the setup edit; repair_timing on buffers
                        reached +5.02; 3 port-fed D pins under 11.3 ps took one
                        cell each
    eco_extract 168     setup +14.11
    eco_shift 1318      16 SI, 89 synchronizer and beat pins under 5 ps and 7
                        port-fed pins under 11.3 ps; 122 delay cells; +5.03 after
    final_extract 158   setup +13.65, hold +2.34
    gds 16

The clock-tree stage gave the 1,067 port registers 32 sets. Two sets of 133
and 218 registers, late by 12.3 and 20.0 ps on the estimate, had no tap or
group net above them and were left.

eco_extract read clk_core hold at FF as +0.16 ps. A session that reads the
SPEF ahead of the SDC, as the ECO stages and signoff do, read +5.03 ps on
the same database. extract.tcl reads the SDC first, so its port paths count
from a reference picked on estimates.

Cause of the miss
=================

The synchronizer of cfg_rst_n was placed at the southwest corner, at
(5.1, 1.6) um, beside its pin. The tree builder hung its clock pin on
clkbuf_2_0_0_cfg_clock at (81.4, 79.4) um, a BUFx12 that also drives five
leaf buffers, so the pin sits at the end of about 150 um of wire. The fix,
committed after this run, gives every flip-flop of the clk_cfg and clk_atb
trees that lies farther than the leaf span from its driver a leaf buffer of
its own beside it. It is not yet in a full run.
