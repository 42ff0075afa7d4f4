.. ==========================================================================
.. 015-first-clean-layout.rst: full flow and signoff, routing and DRC clean
.. ==========================================================================

==============================================================
Run 015: full flow to GDS and whole signoff, layout checks clean
==============================================================

Commit 310ea6c, ``make signoff THREADS=6`` in a fresh checkout of that
commit with an empty build folder, so from synthesis on (the floorplan's
power stacks had changed). The RTL is that of commit db91f31, frozen; the
frozen outline is 233.28 x 145.80 um, die_area_um2 34,012, at 54.04%
starting utilization (check_area below). Whole signoff run with
``-j 4``, and once more with ``--record`` from the main checkout on the same
build, which wrote runs/signoff.csv.

Flow, stage by stage (SS unless named; times at 6 threads)::

    clock_tree    333 s   T0 313.7 ps on placement estimates; S1 tapped
                          (-56 ps), S2 delayed ahead of its gate, scan_clk
                          to three muxes with 1, 3 and 5 repeaters, cfg tree
                          +5 and atb tree +1 delay buffers in shift mode
    clock_repair  994 s   scan_mode port buffer and repair; setup +19.0 ps
                          after repair (margin 40); 15,941 hold endpoints,
                          17,711 hold buffers, hold -34.3 ps left
    global_route  147 s   no overflow, 1,239,757 um; setup -25.1 ps,
                          TNS -1,090 ps; hold -36.8 ps
    detail_route  3487 s  0 violations, 1,016,159 um, peak 18.6 GB
    extract         58 s  SPEF for the ECO stage
    eco           1718 s  on the SPEF: setup -44.2 ps, hold -36.8 ps on
                          2,275 endpoints; 2,837 hold buffers added, new
                          cells legalized with the rest locked (12.1 um at
                          most), 5,577 nets routed again to 0 violations;
                          hold +5.0 ps after
    final           97 s  fill, GDS; standard-cell area 20,497 um2 (62%)

Signoff: 21 checks passed, among them routing, drc, lvs, antenna (no rules
in the kit), electrical, grid, ir, power, gatesim 24 of 24, equiv,
crossings, coverage and mutants. Open:

- slack: setup func SS -44.2 ps on 131 endpoints, crossbar chunk_valid to
  the packer's E6 data (S2); hold shift -93.0 / -80.3 / -72.6 ps at SS, TT
  and FF on 20, 50 and 184 endpoints, all from scan_in ports to a chain's
  first flop. Hold in func mode passes at all corners.
- clocks: clock-pin slew at TT up to 126.4 ps against 60 on 232 pins.
- record: no runs/signoff.csv yet. The second run, with ``--record``,
  wrote it and ended with 26 checks passed, slack and clocks open on their
  pending rows, and record failing only on its own pending row, which was
  then removed.

Own checks::

    check_clocks  FAIL  func SS: insertion 362.8 ps (limit 350) at an S2
                        sink, skew 80.4 ps (under 80), T0 281.2 ps; three
                        SRAMs 35 to 39 ps off plan; FF and TT pass
    check_area    FAIL  hold buffers 8.21% (20,548 cells, limit 8%);
                        SLVT 2.04% of cells; outline 233.28 x 145.80 um,
                        ratio 1.6000, start at 54.04%
    scan_shift    PASS  16 of 16 chains on the final netlist
    latency       PASS  25 of 25
    xcheck        PASS  5 of 5

Next: repair shift-mode hold at the scan_in ports in the flow, bring S2's
late sinks and the far SRAM taps under their limits, and cut the tree's
17,711 hold buffers, which push the share over 8%.
