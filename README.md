# dte: load/store data trace encoder

`dte` is the load/store data trace encoder of one four-core cluster, hardened
as one flat block in ASAP7 at 1.0625 GHz. Each of four harts retires up to two
loads, stores or AMOs per cycle into it. Records that fall in four programmed
address ranges become delta messages, are merged oldest first, packed into
256-bit lines in a burst FIFO of eight two-clock 128x64 SRAMs, and leave on a
128-bit AMBA ATB master. A 32-bit AXI4-Lite slave sets the ranges and enables.

![routed layout of dte](doc/images/routed.png)

The picture is the final database of run 015: the SRAM array at the
northeast, the record pins along the north edge west of it, the ATB pins on
the east edge and the AXI4-Lite, control and scan pins on the south edge.

## Status

The block is **not signed off**. It is routed at full size to a GDS with the
own clk_core tree and the skew schedule, and the whole `signoff` run was
made on that layout (run 015, commit 310ea6c), then once more with
`--record`, which wrote runs/signoff.csv: 26 checks passed, and slack and
clocks stay open. Routing, DRC, LVS and electrical now pass. Setup misses by 44.2 ps, shift-mode hold misses at the
scan_in ports, clock-pin slew misses at TT, and three own limits are missed
(insertion, skew by 0.4 ps, hold buffer share). They stand in
`signoff/pending` with their figures.

**RTL freeze**: the RTL is frozen at commit db91f31, the last commit that
changed rtl/. The frozen outline is 233.28 um wide and 145.80 um high (ratio
1.600), die_area_um2 34,012, at 54.04% starting utilization (check_area,
run 015). After freeze an RTL change needs a reason from a report, a review
or a failing test. Review finding C-2 (a lane's backlog at full rate after a
wide pair) was decided without an RTL change: the lane keeps two heads, and
the interface specification (section 4.3) states when a lone hart never
drops and what a backlog does. The three-head trials stay on record in the
design review.

The table gives each target against its measured result. Figures come from
run 015 at commit 310ea6c, unless the run column names another run. Figures
resting on the typical-only SRAM model are estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup, func, SS, 5% OCV, extracted | met | -44.2 ps, 131 endpoints (crossbar chunk_valid into the packer's E6 data, S2) | signoff, run 015 |
| hold, func, SS, TT and FF | met | met at all three | signoff, run 015 |
| hold, shift | met | -93.0, -80.3 and -72.6 ps at SS, TT and FF, scan_in ports to a chain's first flop | signoff, run 015 |
| clk_core insertion | at most 350 ps from its pin | 362.8 ps at SS at an S2 sink; 249.5 at FF, 287.0 at TT | check_clocks, run 015 |
| skew among unscheduled flops | under 80 ps | 80.4 ps at SS (T0 281.2 ps); 62.6 at FF, 67.5 at TT | check_clocks, run 015 |
| scheduled offsets | within 30 ps of plan at SS | S1 and S2 within; three SRAMs' clocks 35 to 39 ps late against 0 | check_clocks, run 015 |
| clock-pin slew | at most 60 ps at TT | 126.4 ps on 232 of 17,964 pins (lane queue flops) | signoff clocks, run 015 |
| hold buffers | under 8% of cell area | 8.21% (20,548 buffers) | check_area, run 015 |
| SLVT share | at most 35% of cells | 2.04% of cells | check_area, run 015 |
| outline | width 1.6 times height, start at 54% | 233.28 x 145.80 um (1.600), 54.04% | check_area, run 015 |
| signal layers | M1 to M7 | M2 to M7, no global overflow, no violation left by the router | run 015 |
| routing rules | no violation | pass | signoff routing, run 015 |
| DRC, LVS | no class beyond a stock block's | pass; the deck ran on 72 of the die's 360 windows, which signoff draws | signoff drc and lvs, run 015 |
| slew, capacitance, fanout | within limits | pass | signoff electrical, run 015 |
| IR drop | under 2.5% per rail | pass, with 94.2 mW of workload power (estimates) | signoff ir and power, run 015 |
| record port to SRAM write | at most 9 cycles | n+8, and n+9 for the second message of a pair over 32 bytes | latency testbench, 25 of 25 |
| throughput, bench_records_per_kcycle | at least 3,800 | 4,000 | signoff bench, run 015 |
| testbench, coverage, mutants | pass, 90% lines and branches | 18 of 18, coverage and mutants pass (100% lines, 99.2% branches in run 012) | signoff, run 015 |
| gate-level simulation | the bench passes on the final netlist | 24 of 24 items | signoff gatesim, run 015 |
| equivalence, crossings, structure | pass | pass on the routed netlist | signoff, run 015 |
| scan chains | every chain shifts | 16 of 16 on the final netlist | scan_shift, run 015 |
| size | about 50,000 placed instances | 121,375 placed, 112,498 synthesized | runs 006 and 007 |

Closed:

- Specification, interface specification, review tables and integration
  notes in doc/. Reference model (23 tests) and directed vectors.
- Full RTL with MERGE_WIDTH 4, frozen. Testbench with twelve runs, coverage
  in CI.
- Flow from synthesis to GDS, one script a stage with content-checked
  checkpoints: the own clk_core tree with the skew schedule built after the
  tree, scan_clk repeaters and a shift-mode balance of the three trees,
  repair on the tree at SS and FF, global and detailed routing, extraction
  in a session of its own, an ECO stage with a hold round on the routed
  database, fill and GDS.
- Routing, DRC and LVS clean (run 015; DRC on the 72 of 360 windows that
  signoff drew). The earlier corner-spacing and
  enclosure markers came from extraction in the ECO session, which dropped
  the router's patch shapes from the database it then wrote; the M6 height
  markers came from full-width power via stacks.
- Own checks in `make signoff`: clock arrivals at every corner and mode,
  hold buffer and SLVT shares and the outline, the scan-shift simulation,
  the latency testbench and the four-state check. Each was seen to fail on
  a bad input.

Open:

- Setup -44.2 ps on the S2 capture of the crossbar's chunk_valid.
- Shift-mode hold at the scan_in ports: the flow repairs hold in func mode
  only, where those ports carry no timing.
- Clock tree: insertion 362.8 ps at S2's late sinks, skew 0.4 ps over its
  limit, three far SRAM taps 35 to 39 ps late, clock-pin slew at TT on 232
  lane queue flops (cause not yet traced), and 17,711 hold buffers from the
  tree's repair, which put the share at 8.21%.
- Size: 121,375 placed instances against about 50,000.
- The four-state check elaborates the RTL through Yosys first, because
  Icarus cannot compile some of the encoder's packed-array indexing.
- The final stage reports timing on an extraction made in its own session,
  which read setup about 200 ps better than signoff on run 015; signoff's
  and the ECO stage's figures (on a SPEF read in) agree.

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
