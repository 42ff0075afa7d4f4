# dte: load/store data trace encoder

`dte` is the load/store data trace encoder of one four-core cluster, hardened
as one flat block in ASAP7 at 1.0625 GHz. Each of four harts retires up to two
loads, stores or AMOs per cycle into it. Records that fall in four programmed
address ranges become delta messages, are merged oldest first, packed into
256-bit lines in a burst FIFO of eight two-clock 128x64 SRAMs, and leave on a
128-bit AMBA ATB master. A 32-bit AXI4-Lite slave sets the ranges and enables.

![routed layout of dte](doc/images/routed.png)

The picture is the routed database of run 011: the SRAM array at the
northeast, the record pins along the north edge west of it, the ATB pins on
the east edge and the AXI4-Lite, control and scan pins on the south edge.

## Status

The block is **not signed off**. It is routed at full size to a GDS, and the
whole `signoff` run has been made once on that layout (run 012). The
gate-level, power and IR checks were run again after a testbench fix. Its misses
stand in `signoff/pending` with their figures. The RTL is **not frozen**: the
review finding C-2 (a lane's backlog after a wide pair) has a trial fix whose
review asks for a change to the interface specification first, and freezing
before that decision would fix an outline that the fix would outgrow.

The table gives each target against its measured result. Figures come from
commit 98f099e, unless the run column
names another commit. Figures resting on the typical-only SRAM model are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup, func, SS, 5% OCV, extracted | met | -55.6 ps, 790 endpoints (merge select from the lane queues) | signoff, run 012 |
| hold, func, SS, TT and FF | met | -76.9, -67.4 and -63.6 ps, mostly shift paths between gated and ungated flops | signoff, run 012 |
| hold, shift | met | -176.8 ps at SS, functional D paths timed with scan_enable high | signoff, run 012 |
| clk_core insertion | at most 350 ps from its pin | 512.8 ps at SS, routed stock tree; 420.9 ps with the own tree routed, at an S2 sink | check_clocks, runs 012 and 013 |
| skew among unscheduled flops | under 80 ps | 111.0 ps at SS, routed stock tree; 78.8 ps with the own tree routed (T0 301.4 ps) | check_clocks, runs 012 and 013 |
| clock-pin slew | at most 60 ps at TT | 129 ps on 111 of 17,964 pins (stock tree) | signoff clocks, run 012 |
| scheduled offsets | within 30 ps of plan | S1, S2, S3 and S4 off by up to 98.6 ps | check_clocks, run 012 |
| hold buffers | under 8% of cell area | 6.97% (17,542 buffers) | check_area, run 011 |
| SLVT share | at most 35% of cells | 3.6% of cells | check_area, run 011 |
| outline | width 1.6 times height, start at 54% | 233.28 x 145.80 um (1.600), 54.04% | check_area, run 011 |
| signal layers | M1 to M7 | M2 to M7 routed, no overflow, no violation left by the router | run 011 |
| routing rules | no violation | 18,428 corner spacing and 37 end-of-line and spacing violations | signoff routing, run 012 |
| DRC | no class beyond a stock block's | seven rule classes open (M2, M3, V1, V7 spacing and enclosure, M6 width) | signoff drc, run 012 |
| IR drop | under 2.5% per rail | 1.45% (10.1 mV), estimate, with 94.0 mW of workload power | signoff ir, after run 012 |
| record port to SRAM write | at most 9 cycles | n+8, and n+9 for the second message of a pair over 32 bytes | latency testbench, 25 of 25 |
| throughput, bench_records_per_kcycle | at least 3,800 | 4,000 | signoff bench, run 012 |
| testbench, coverage, mutants | pass, 90% lines and branches | 18 of 18; 100% lines, 99.2% branches; 29 of 30 and 20 of 20 | signoff, run 012 |
| gate-level simulation | the bench passes on the final netlist | 24 of 24 items | signoff gatesim, after run 012 |
| equivalence, crossings, structure | pass | pass on the routed netlist | signoff, run 012 |
| scan chains | every chain shifts | 16 of 16 on the final netlist | scan_shift, run 012 |
| size | about 50,000 placed instances | 121,375 placed, 112,498 synthesized | runs 006 and 007 |

Closed:

- Specification, interface specification, review tables and integration
  notes in doc/. Reference model (23 tests) and directed vectors.
- Full RTL with MERGE_WIDTH 4. Testbench with twelve runs, coverage in CI.
- Flow from synthesis to GDS, one script a stage with content-checked
  checkpoints: clock trees with the skew schedule built after the tree,
  repair on the tree at SS and FF, global and detailed routing, an ECO stage
  (empty), fill and GDS.
- Own checks in `make signoff`: clock arrivals at every corner and mode,
  hold buffer and SLVT shares and the outline, the scan-shift simulation,
  the latency testbench and the four-state check. Each was seen to fail on
  a bad input.

Open:

- Clock tree: the stock tree builder gives 532 ps of insertion and 98 ps of
  skew (run 010), and that skew costs 17,542 hold buffers. An own trunk and
  quadrant tree reached 277 to 347 ps with 70 ps of skew on its own and cut
  the hold buffers to 2,111 after repair (run 013). Routed, it meets the
  skew limit (78.8 ps) with T0 at 301 ps, but S2's late sinks reach 421 ps
  and S1, S3 and S4 miss their offsets. The stage script builds it from
  commit 9cd83af on; no signoff run has been made on it.
- Timing: setup -55.6 ps and hold misses in both modes; slew at the clock
  mux select pins, whose net (scan_mode) is never buffered.
- Routing and DRC: signoff's routing check finds 18,428 corner spacing
  violations that the detailed router did not report. The deck finds seven
  rule classes, and 21 wire pieces are missing from the GDS, all where the
  GDS reader joined short M2 paths.
- C-2 and the RTL freeze, as above. Size: 121,375 placed instances against
  about 50,000.
- The four-state check elaborates the RTL through Yosys first, because
  Icarus cannot compile some of the encoder's packed-array indexing.

## Building and testing

The test command is:

    make ci

It runs `signoff run signoff/dte.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement, `signoff run --early` on the stitched
database, and the floorplan check. `.ci/run` runs it for continuous
integration.

`make gds` builds the layout from synthesis to GDS, one stage at a time, and
`make views` writes the hand-off views. `make signoff` builds the GDS and then
runs the whole `signoff` run and the own checks: `check_clocks` (clock
arrivals at every corner and mode), `check_area` (hold buffers, SLVT share,
outline and starting utilization), `scan_shift`, `latency` and `xcheck`. It
fails at the end if any of them failed. Other targets are `make placed` (the
placed timing report) and `make model`.
Builds go to `build/`, which can be a link to a scratch folder.

The tools are used as installed: `signoff` (the project's sign-off command),
Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3.11, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `dte` |
| sim/ | behavioural model of the SRAM macro |
| tb/ | self-checking top-level testbench |
| model/ | Python reference encoder and decoder, vector generator |
| tests/ | vectors, latency testbench, four-state check, scan-shift simulation |
| constraints/ | SDC for the func and shift modes, skew schedule |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | stage content check, floorplan, clock and area checks |
| signoff/ | signoff configuration, locked limits, pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |
