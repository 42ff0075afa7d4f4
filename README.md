# dte: load/store data trace encoder

`dte` is the load/store data trace encoder of one four-core cluster, hardened
as one flat block in ASAP7 at 1.0625 GHz. Each of four harts retires up to two
loads, stores or AMOs per cycle into it. Records that fall in four programmed
address ranges become delta messages, are merged oldest first, packed into
256-bit lines in a burst FIFO of eight two-clock 128x64 SRAMs, and leave on a
128-bit AMBA ATB master. A 32-bit AXI4-Lite slave sets the ranges and enables.

![layout of dte: SRAM array, pins and M8 grid](doc/images/layout.png)

The picture is run 024's final database drawn by `make picture`
(scripts/layout_picture.tcl) with the cells and the layers below M7 hidden:
the eight SRAMs at the northeast, the record pins along the north edge west
of them, the AXI4-Lite, control and scan pins along the south edge, and the
M8 supply straps. The ATB pins on the east edge lie on M4 and M6 and are not
drawn.

## Status

**Release 1.0** is commit 2c5ef7a. It was signed off by run 024 alone:
that run took a clean clone at the commit through `make signoff`, but kept
the stages up to the routed ECO from run 023 by their content hashes, and
gave SIGNOFF PASS with 27 checks passed and the own checks passed
(check_clocks, check_area, scan_shift, latency and xcheck). **A clean
rebuild of the same commit with no stage kept (run 025) failed**: hold in
shift mode at FF missed by 2.4 ps, from rec_addr[300] into lane 3's
port_address[12]. Its stages matched run 023 through clock_repair and
differed from global_route on. Release 1.0 is therefore not a repeatable
sign-off. The work towards release 1.0.1 (repeatable stages, port registers
clocked within a window around T0, hold repair at its cause) is open, and
the table below still gives run 024's figures.

Run 024 kept the stages from synthesis to the ECO of run 023 by their
content hashes and ran the shift ECO and the later stages again. Against the
first release run (run 021), the tree stage now splits every clock leaf
whose far pins see more than 30 ps of slew at SS on placement estimates
(125 leaves), since the router's M2 and M3 leaf nets reached 1.9 times that
estimate. That took the worst clock-pin slew at TT from 67.4 to 51.1 ps and
the clk_core insertion at SS from 354.2 to 343.5 ps. The routed ECO now
puts delay cells where repair_timing leaves hold under its margin, and the
shift ECO also delays the D pins of the ATB beat registers and of the
registers reached from the ATB and AXI4-Lite inputs.

**RTL freeze**: the RTL is frozen at commit 98585c3, the last commit that
changed rtl/. It sets MERGE_WIDTH to 3, since the sizing rule takes the width
nearest the planned size (106,287 cells against 112,585 at width 4, run
007), and takes chunk_valid off the packer's data path, which run 015's worst
setup path crossed. Both changes were reviewed (design review, W-1 to W-5).
The frozen outline is 229.392 um wide and 143.370 um high (ratio 1.600), die
area 32,888 um2, computed from the frozen netlist at 54% starting
utilization. The specification's ceiling on the die area is now this
outline's 32,888 um2.

The table gives each target against its measured result in run 024 (flow
scripts and signoff run of commit 2c5ef7a, RTL of commit 98585c3). Figures
resting on the typical-only SRAM model are estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup, func, SS, 5% OCV, extracted | met | +19.5 ps (lane 3 port_address into drop_run) | signoff, run 024 |
| hold, func, SS, TT and FF | met | +23.3, +12.4 and +4.1 ps | signoff, run 024 |
| hold, shift | met | +13.8, +4.6 and +1.9 ps at SS, TT and FF (atb_afvalid into atb_flush_request_reg) | signoff, run 024 |
| clk_core insertion | at most 350 ps from its pin | 343.5 ps at SS at an S2 sink; 248.0 at FF, 277.4 at TT | check_clocks, run 024 |
| skew among unscheduled flops | under 80 ps | 69.9 ps at SS (T0 277.9 ps); 64.3 at FF, 64.4 at TT | check_clocks, run 024 |
| scheduled offsets | within 30 ps of plan at SS | S1 5.1, S2 12.9, SRAM wclk 18.0 and rclk 17.2 ps off plan at most | check_clocks, run 024 |
| clock-pin slew | at most 60 ps | 51.1 ps at TT on a clk_cfg register, none of 17,763 pins over | signoff clocks, run 024 |
| slew, capacitance, fanout | within limits | no pin over; worst slew 296.3 ps against 320 at SS | signoff electrical, run 024 |
| hold buffers | under 8% of cell area | 2.26% (3,685 cells) | check_area, run 024 |
| SLVT share | at most 35% of cells | 3.65% of logic cells | check_area, run 024 |
| outline | width 1.6 times height, start at 54% | 229.392 x 143.370 um (1.600), 54.00%, die area 32,888 um2 | check_area, run 024 |
| signal layers | M1 to M7 | M2 to M7, no global overflow, no violation left by the router | run 023 (routing), run 024 (ECO routes) |
| routing rules | no violation | pass | signoff routing, run 024 |
| DRC | no class beyond a stock block's | pass (258 rules of the deck) | signoff drc, run 024 |
| LVS | pass | pass | signoff lvs, run 024 |
| IR drop | under 2.5% per rail | VDD 1.14%, VSS 1.75% (power 94.7 mW, estimates) | signoff ir and power, run 024 |
| record port to SRAM write | at most 9 cycles without contention | n+8, n+9 for wide pairs and the fourth to sixth message of a cycle, n+10 behind six of its cycle (contention) | latency testbench, 71 of 71, run 024 |
| throughput, bench_records_per_kcycle | at least 2,850 | 3,000 | signoff bench, run 024 |
| testbench, coverage, mutants | pass | 18 of 18, coverage (lines 100%, branches 99.2%) and mutants (28 of 30 caught) pass | signoff, run 024 |
| gate-level simulation | the bench passes on the final netlist | 24 of 24 items | signoff gatesim, run 024 |
| equivalence, crossings, structure | pass | pass on the routed netlist | signoff, run 024 |
| scan chains | every chain shifts | 16 of 16 on the final netlist | scan_shift, run 024 |
| reset checks | every reset case passes | 5 of 5 | xcheck, run 024 |
| size | about 50,000 placed instances | 119,321 standard cells with taps and 8 SRAMs placed, 106,951 synthesized; the specification's corrected plan (section 1.3) | run 024 |

Closed:

- Specification, interface specification, review tables and integration
  notes in doc/, read against the frozen RTL, bench and flow. Two errata of
  the frozen RTL are stated in the interface specification (design review
  R-1 and R-2). Reference model (23 tests) and directed vectors.
- RTL at MERGE_WIDTH 3, frozen and reviewed. Testbench with twelve runs,
  coverage and mutants in CI.
- Flow from synthesis to GDS, one script a stage with content-checked
  checkpoints: chains ordered by clock gate, the own clk_core tree (leaves
  within 40 um and split above 30 ps of estimated slew, gates cloned over
  60 um, SRAM taps on a branch of their own) with the skew schedule, repair
  on the tree with shift paths held to 5 ps, global routing with setup and
  slew repair and legalization, detailed routing, extraction in a session
  of its own, one routed ECO round for setup, hold and slew, a shift-mode
  ECO for SI pins, synchronizer first stages, the ATB beat registers and
  the registers behind the ATB and AXI4-Lite inputs, fill and GDS. Every
  timing figure after routing comes from a SPEF read back per corner.
- Timing, clock tree, slew, DRC, LVS and IR drop: met in run 024.
- Hand-off views (`make views`): GDS, LEF, Liberty at SS, TT and FF, netlists
  with and without physical cells, SPEF per corner and both SDCs, each loaded
  once by `tests/views/load_views.sh` (run 024).

Open:

- Repeatability: a clean rebuild of release 1.0 (run 025) failed hold in
  shift mode at FF by 2.4 ps on lane 3's record port, and its stages
  differed from run 023's from global_route on.
- CI: `.ci/run` passed 4 of 4 on a clean clone of the release commit in
  23.4 minutes, against an aim of 20. Global placement takes about 21 minutes at any thread
  count, and a change there reruns every stage of the release run.
- Shift hold on the port paths reads 2 to 7 ps better in the flow's own
  sessions than in signoff (atb_syncreq at FF: +1.2 against -3.4 ps in run
  023; atb_afvalid at FF: +3.8 against +1.9 ps in run 024). The input
  reference register that at_mean_arrival picks differs by about 1.4 ps;
  the rest of the gap is not explained. The shift ECO's 5 ps margin does
  not cover it, and atb_afvalid's path is signed off with 1.9 ps.
- Leftovers in the code: the synchronizer list is parsed in two stage
  scripts, the post-tree preamble is repeated, the DUT hookup is repeated in
  four testbenches, cell_models.py repeats its branches, and the shift ECO
  names the ATB beat registers that func.sdc also names. The delay-cell
  loop of the ECO's hold edit (flow/eco/01_hold.tcl) repeats the shift
  ECO's, and that edit gives its 5 ps margin twice; both belong in one proc
  beside route_added_cells. The hold edit works round repair_timing's
  refusal to buffer the record-port paths, whose cause was not found. The
  shift ECO takes a D pin as port-fed only when its worst path starts at an
  ATB or AXI4-Lite input.
  Mending these changes the ECO stages' hashes after the release commit,
  so they wait for the next flow change. The ECO route's
  retry on DRT-1231 was not needed in runs 023 and 024 and is untested on a
  real stop.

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
