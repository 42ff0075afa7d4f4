# dte: load/store data trace encoder

`dte` is the load/store data trace encoder of one four-core cluster, hardened
as one flat block in ASAP7 at 1.0625 GHz. Each of four harts retires up to two
loads, stores or AMOs per cycle into it. Records that fall in four programmed
address ranges become delta messages, are merged oldest first, packed into
256-bit lines in a burst FIFO of eight two-clock 128x64 SRAMs, and leave on a
128-bit AMBA ATB master. A 32-bit AXI4-Lite slave sets the ranges and enables.

![placement of dte](doc/images/placed.png)

The picture is the placed database of run 006: the SRAM array at the
northeast, the record pins along the north edge west of it, the ATB pins on
the east edge and the AXI4-Lite, control and scan pins on the south edge.

## Status

The block is **not signed off**. It is placed at full size with its scan
chains stitched, and meets setup at the slow corner with ideal clocks. No
clock tree, routing or GDS exists yet, so every layout, timing and deck check
of `signoff` is open and listed in `signoff/pending`. The RTL is not frozen.

The table gives each target against its measured result. Figures come from
commit 669405e unless the run column names another commit. Figures resting on
the typical-only SRAM model are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, SS, 5% OCV, placed, ideal clocks | within 5% of 941 ps at placement; met after routing | +4.6 ps, and +4.6 ps with the skew offsets as ideal latencies | run 006 |
| clk_cfg and clk_atb setup, same conditions | met | +189.2 ps and +190.3 ps | run 006 |
| setup in shift mode, hold at SS and FF | met after routing | not run | open |
| record port to SRAM write | at most 9 cycles | n+8, and n+9 for the second message of a pair over 32 bytes | latency testbench, 25 of 25 |
| throughput, bench_records_per_kcycle | at least 3,800 | 4,000 | signoff bench, commit db91f31 |
| ATB beats while lines wait | at least 95% of clk_atb cycles | 100% (16,000 bytes per 1,000 cycles) | signoff bench, commit db91f31 |
| testbench, twelve runs | all pass | 18 of 18 items | signoff bench, commit 828364c |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | signoff mutants, commit 828364c |
| outline | width 1.6 times height, start at 54% | 233.3 x 145.8 um (1.600), 54.04% before placement, 56.8% placed | run 006, floorplan check |
| SLVT share | at most 35% of cells | 0% (LVT and RVT only) | run 006 |
| signal layers | M1 to M7 | M2 to M7 set; not routed | floorplan check |
| size | about 50,000 placed instances | 121,375 placed, 112,498 synthesized | runs 006 and 007, open |
| insertion delay, skew, offsets | at most 350 ps, under 80 ps, within 30 ps of plan | no clock tree yet | open |
| hold buffers | under 8% of cell area | no hold repair yet | open |
| IR drop | under 2.5% per rail | not run | open |

Closed:

- Specification, interface specification, review tables and integration
  notes in doc/.
- Reference model with its own test (23 passed), and the directed vectors in
  tests/cases/.
- Full RTL with MERGE_WIDTH 4, the merge select spread over the spare stage.
- The self-checking testbench, its twelve runs passing under signoff, and
  mutants above their bars.
- Latency testbench and four-state check in tests/.
- Constraints for func and shift modes, signoff configuration, the skew
  schedule, and the flow through placement with scan stitching.

Open:

- Size: 121,375 placed instances against about 50,000 (run 007 gives the
  cause). MERGE_WIDTH 3 would come nearer but cannot reach the throughput.
- A lane gives at most two messages a cycle, so at full rate one pair over
  32 bytes leaves a backlog that never drains and leads to recurring drops
  (doc/design_review.rst, C-2).
- Clock trees with the skew schedule, routing, GDS, the whole signoff run,
  the clock-arrival script, the scan-shift simulation and coverage.
- The four-state check elaborates the RTL through Yosys first, because Icarus
  cannot compile some of the encoder's packed-array indexing.

## Building and testing

The test command is:

    make ci

It runs `signoff run signoff/dte.toml --only lock,design,bench,mutants`, the
flow through global placement, `signoff run --early` on the placed database,
and the floorplan check. `.ci/run` runs it for continuous integration.

Other targets are `make synth`, `make place` (through global placement),
`make placed` (scan stitching, setup repair, detailed placement and the
placed timing report), `make latency`, `make xcheck` and `make model`.
Builds go to `build/`, which can be a link to a scratch folder.

The tools are used as installed: `signoff` (the project's sign-off command),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3.11, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `dte` |
| sim/ | behavioural model of the SRAM macro |
| tb/ | self-checking top-level testbench |
| model/ | Python reference encoder and decoder, vector generator |
| tests/ | vectors, latency testbench, four-state check |
| constraints/ | SDC for the func and shift modes, skew schedule |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | stage content check, floorplan check |
| signoff/ | signoff configuration, locked limits, pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |
