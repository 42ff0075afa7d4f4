# dte: load/store data trace encoder

`dte` is the load/store data trace encoder of one four-core cluster, hardened
as one flat block in ASAP7 at 1.0625 GHz. Each of four harts retires up to two
loads, stores or AMOs per cycle into it. Records that fall in four programmed
address ranges become delta messages, are merged oldest first, packed into
256-bit lines in a burst FIFO of eight two-clock 128x64 SRAMs, and leave on a
128-bit AMBA ATB master. A 32-bit AXI4-Lite slave sets the ranges and enables.

![layout of dte: SRAM array, pins and M8 grid](doc/images/layout.png)

The picture is run 021's final database drawn by `make picture`
(scripts/layout_picture.tcl) with the cells and the layers below M7 hidden:
the eight SRAMs at the northeast, the record pins along the north edge west
of them, the AXI4-Lite, control and scan pins along the south edge, and the
M8 supply straps. The ATB pins on the east edge lie on M4 and M6 and are not
drawn. `doc/images/routed.png` shows the same database with its routing.

## Status

The block is **not signed off**, and release 1.0 is **not made**. The
release run, run 021, took a clean checkout to GDS and through the whole
`signoff` run: SIGNOFF FAIL, 22 checks passed. Three items stay open, each
in `signoff/pending` with its figure:

- hold in shift mode at FF: -1.9 ps on 4 of 36,931 endpoints, from the
  async FIFO's slot values into the ATB master's atb_data D pins, which
  run 021's shift ECO did not delay (it delayed only SI pins and
  synchronizer first stages);
- clock-pin slew at TT: 67.4 ps against 60 on 12 pins, behind two BUFx12
  leaves (signoff clocks);
- clk_core insertion at SS: 354.2 ps against 350 at an S2 sink, 42.7 ps
  after T0 on the late arrival (own check_clocks).

The other three checks that failed (electrical, drc and ir) failed only
because their pending rows had nothing left to hold, and those rows are
removed. Setup is met (+25.9 ps), and the slew, DRC and IR drop misses of
run 018 are gone. `make views` wrote and loaded every hand-off view from
run 021's database.

Run 021's stages ran with the flow of commit 30de57b. Since then the shift
ECO also delays the ATB master's beat registers (flow/eco_shift.tcl), which
a trial on run 021's database (run 022) took from -1.9 to +1.5 ps of shift
hold at FF in signoff's timing. The trial's signoff run ended SIGNOFF FAIL
with 26 checks passed and only clocks failed (68.1 ps on 8 pins). At the current commit `make signoff` keeps run 021's stages up to
eco_extract and reruns the shift ECO and the stages after it.

**RTL freeze**: the RTL is frozen at commit 98585c3, the last commit that
changed rtl/. It sets MERGE_WIDTH to 3, since the sizing rule takes the width
nearest the planned size (106,287 cells against 112,585 at width 4, run
007), and takes chunk_valid off the packer's data path, which run 015's worst
setup path crossed. Both changes were reviewed (design review, W-1 to W-5).
The frozen outline is 229.392 um wide and 143.370 um high (ratio 1.600), die
area 32,888 um2, computed from the frozen netlist at 54% starting
utilization, under the ceiling of 34,013 um2 that the width-4 outline set.

The table gives each target against its measured result in run 021 (flow
scripts of commit 30de57b, RTL of commit 98585c3). Figures resting on the
typical-only SRAM model are estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup, func, SS, 5% OCV, extracted | met | +25.9 ps (lane queue stored_older into the merge select) | signoff, run 021 |
| hold, func, SS, TT and FF | met | +22.0, +11.0 and +5.0 ps | signoff, run 021 |
| hold, shift | met | met at SS (+8.1 ps) and TT (+5.2 ps); -1.9 ps at FF on 4 endpoints (async FIFO slot values into atb_data) | signoff, run 021 |
| clk_core insertion | at most 350 ps from its pin | 354.2 ps at SS at an S2 sink; 252.1 at FF, 285.9 at TT | check_clocks, run 021 |
| skew among unscheduled flops | under 80 ps | 69.6 ps at SS (T0 282.6 ps); 63.3 at FF, 63.6 at TT | check_clocks, run 021 |
| scheduled offsets | within 30 ps of plan at SS | S1 5.2, S2 17.2, SRAM wclk 23.7 and rclk 22.9 ps off plan at most | check_clocks, run 021 |
| clock-pin slew | at most 60 ps | 67.4 ps at TT on 12 of 17,763 pins | signoff clocks, run 021 |
| slew, capacitance, fanout | within limits | no pin over; worst slew 279.7 ps against 320 at SS | signoff electrical, run 021 |
| hold buffers | under 8% of cell area | 2.39% (3,877 cells) | check_area, run 021 |
| SLVT share | at most 35% of cells | 3.51% of logic cells | check_area, run 021 |
| outline | width 1.6 times height, start at 54% | 229.392 x 143.370 um (1.600), 54.00%, die area 32,888 um2 | check_area, run 021 |
| signal layers | M1 to M7 | M2 to M7, no global overflow, no violation left by the router | run 021 |
| routing rules | no violation | pass | signoff routing, run 021 |
| DRC | no class beyond a stock block's | pass on the 69 of 345 windows drawn | signoff drc, run 021 |
| LVS | pass | pass | signoff lvs, run 021 |
| IR drop | under 2.5% per rail | VDD 1.20%, VSS 1.99% (power 94.5 mW, estimates) | signoff ir and power, run 021 |
| record port to SRAM write | at most 9 cycles without contention | n+8, n+9 for wide pairs and the fourth to sixth message of a cycle, n+10 behind six of its cycle (contention) | latency testbench, 71 of 71, run 021 |
| throughput, bench_records_per_kcycle | at least 2,850 | 3,000 | signoff bench, run 021 |
| testbench, coverage, mutants | pass | 18 of 18, coverage and mutants pass (28 of 30 caught) | signoff, run 021 |
| gate-level simulation | the bench passes on the final netlist | 24 of 24 items | signoff gatesim, run 021 |
| equivalence, crossings, structure | pass | pass on the routed netlist | signoff, run 021 |
| scan chains | every chain shifts | 16 of 16 on the final netlist | scan_shift, run 021 |
| reset checks | every reset case passes | 5 of 5 | xcheck, run 021 |
| size | about 50,000 placed instances | 119,289 standard cells with taps and 8 SRAMs placed, 106,951 synthesized; the specification's corrected plan (section 1.3) | run 021 |

Closed:

- Specification, interface specification, review tables and integration
  notes in doc/, read against the frozen RTL, bench and flow. Two errata of
  the frozen RTL are stated in the interface specification (design review
  R-1 and R-2). Reference model (23 tests) and directed vectors.
- RTL at MERGE_WIDTH 3, frozen and reviewed. Testbench with twelve runs,
  coverage and mutants in CI.
- Flow from synthesis to GDS, one script a stage with content-checked
  checkpoints: chains ordered by clock gate, the own clk_core tree (leaves
  within 40 um, gates cloned over 60 um, SRAM taps on a branch of their own)
  with the skew schedule, repair on the tree with shift paths held to 5 ps,
  global routing with setup and slew repair and legalization, detailed
  routing, extraction in a session of its own, one routed ECO round for
  setup, hold and slew, a shift-mode ECO for SI pins, synchronizer first
  stages and (since run 021) the ATB beat registers, fill and GDS. Every timing figure after routing comes from a SPEF
  read back per corner.
- Setup (+25.9 ps), slew after hold cells, the V1.S.2 marker and the VSS
  drop of run 018: met or gone in run 021.
- SRAM clock arrivals: within 23.7 ps of plan at SS (38.1 ps in run 018).
- Hand-off views (`make views`): GDS, LEF, Liberty at SS, TT and FF, netlists
  with and without physical cells, SPEF per corner and both SDCs, each loaded
  once by `tests/views/load_views.sh` (run 021).

Open:

- Shift-mode hold at FF, -1.9 ps on 4 D pins of the ATB master in run 021.
  The shift ECO now delays those beat registers' D pins (their func paths
  from the FIFO entries are bounded to 941 ps with hold cut, and their
  clk_atb paths had 152.6 ps of setup); trial run 022 read +1.5 ps. Not yet
  in a release run.
- Clock-pin slew at TT on 12 pins (up to 67.4 ps), all behind two BUFx12
  leaves of lane last-value registers (28 flip-flops on one). A BUFx16f in
  place of the worst leaf (trial run 022) read 68.1 ps, so the leaf's wire,
  not its driver, sets the slew: the leaf must be split or routed shorter
  in the tree stage.
- clk_core insertion 354.2 ps at SS, 4.2 ps over, at an S2 sink 42.7 ps
  after T0. Runs 015, 018 and 021 missed it with three different trees
  (362.8, 363.2 and 354.2 ps).
- Release 1.0: the release run is recorded, but it is not signed off.
- CI: `.ci/run` passed in 1,529 s (25.5 minutes) at the last stop,
  against an aim of 20.
- Leftovers in the code: the synchronizer list is parsed in two stage
  scripts, the post-tree preamble is repeated, the DUT hookup is repeated in
  four testbenches, and cell_models.py repeats its branches.

## Building and testing

The test command is:

    make -j 2 ci THREADS=6

It runs `signoff run signoff/dte.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement, `signoff run --early` on the stitched
database, and the floorplan check, with the checks and the placement side
by side. `.ci/run` runs it for continuous integration.

`make gds` builds the layout from synthesis to GDS, one stage at a time, and
`make views` writes the hand-off views into `build/dte/views` and loads each
once. `make signoff` builds the GDS and then
runs the whole `signoff` run and the own checks: `check_clocks` (clock
arrivals at every corner and mode), `check_area` (hold buffers, SLVT share,
outline and starting utilization), `scan_shift`, `latency` and `xcheck`. It
fails at the end if any of them failed. Other targets are `make placed` (the
placed timing report) and `make model`.
Builds go to `build/`, which can be a link to a scratch folder.

The tools are used as installed: `signoff` (the project's sign-off command),
Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3.11, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Hand-off

Chip integration receives the items below. Each is rebuilt by the make
target given, into `build/dte` unless the folder is named.

| item | source or output | make target |
|---|---|---|
| RTL | rtl/, file list in design.json | - |
| flow scripts | flow/, scripts/stage.py, Makefile | - |
| constraints, func and shift | constraints/func.sdc, constraints/shift.sdc | - |
| skew schedule | constraints/skew_schedule.tcl | - |
| routed database | final.odb, final.def | `make final` |
| GDS | views/dte.gds | `make views` |
| LEF abstract | views/dte.lef | `make views` |
| Liberty, SS, TT and FF | views/dte_slow.lib, dte_typical.lib, dte_fast.lib | `make views` |
| netlist, with and without physical cells | views/dte_physical.v, views/dte.v | `make views` |
| SPEF per corner | views/dte_slow.spef, dte_typical.spef, dte_fast.spef | `make views` |
| SDC as signoff reads them | views/dte_func.sdc, views/dte_shift.sdc | `make views` |
| clock arrivals | check_clocks/ (every corner and mode) | `make check_clocks` |

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `dte` |
| sim/ | behavioural model of the SRAM macro |
| tb/ | self-checking top-level testbench |
| model/ | Python reference encoder and decoder, vector generator |
| tests/ | vectors, latency testbench, four-state check, scan-shift simulation, view loading |
| constraints/ | SDC for the func and shift modes, skew schedule |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | stage content check, floorplan, clock and area checks |
| signoff/ | signoff configuration, locked limits, pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |
