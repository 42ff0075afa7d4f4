# dte: load/store data trace encoder

`dte` is the load/store data trace encoder of one four-core cluster, hardened
as one flat block in ASAP7 at 1.0625 GHz. Each of four harts retires up to two
loads, stores or AMOs per cycle into it. Records that fall in four programmed
address ranges become delta messages, are merged oldest first, packed into
256-bit lines in a burst FIFO of eight two-clock 128x64 SRAMs, and leave on a
128-bit AMBA ATB master. A 32-bit AXI4-Lite slave sets the ranges and enables.

![layout of dte: SRAM array, pins and M8 grid](doc/images/layout.png)

The picture is run 018's final database drawn by `make picture`
(scripts/layout_picture.tcl) with the cells and the layers below M7 hidden:
the eight SRAMs at the northeast, the record pins along the north edge west
of them, the AXI4-Lite, control and scan pins along the south edge, and the
M8 supply straps. The ATB pins on the east edge lie on M4 and M6 and are not
drawn. `doc/images/routed.png` shows the same database with its routing.

## Status

The block is **not signed off**, and release 1.0 is **not made**. The last
whole `signoff` run is run 018's (SIGNOFF FAIL, 23 checks passed), and its
figures below are still the measured ones. Every miss stands in
`signoff/pending` with its figure.

Since run 018 the flow has changed for each open class. Each change was
tried on run 018's databases without a new detailed route of the whole
block (runs 019 and 020, estimates), except the shift ECO, which was routed
on run 018's ECO database: the SRAM taps on a branch of their own, S2 sets held off the
insertion cap, setup and slew repaired on the global routes (+30.1 ps there,
against -28.4 ps without), one routed ECO round for setup, hold and slew,
and delay cells in front of the synchronizer first stages in shift mode. A
clean-checkout run with these changes (run 020) stalled twice in detailed
routing, because the repair on the global routes left 143 cells overlapping
(now legalized, commits 6f5295c and 3ffd8d0). Its third detailed route
had not reported a first iteration after 47 minutes and was stopped, so no
routed figure of the new flow exists.

**RTL freeze**: the RTL is frozen at commit 98585c3, the last commit that
changed rtl/. It sets MERGE_WIDTH to 3, since the sizing rule takes the width
nearest the planned size (106,287 cells against 112,585 at width 4, run
007), and takes chunk_valid off the packer's data path, which run 015's worst
setup path crossed. Both changes were reviewed (design review, W-1 to W-5).
The frozen outline is 229.392 um wide and 143.370 um high (ratio 1.600), die
area 32,888 um2, computed from the frozen netlist at 54% starting
utilization, under the ceiling of 34,013 um2 that the width-4 outline set.

The table gives each target against its measured result. Figures come from
run 018 (flow scripts of commit f937096, RTL of commit 98585c3) unless the
run column names another run. Figures resting on the typical-only SRAM model
are estimates.

The whole signoff run on run 018's layout ended with 23 checks passed and
SIGNOFF FAIL: setup and shift-mode hold (slack), slew after hold cells
(electrical), one DRC marker and the VSS drop are open, and the clocks check
failed only because its pending row had nothing left to hold.

| target | specification | measured | run |
|---|---|---|---|
| setup, func, SS, 5% OCV, extracted | met | -45.9 ps, 52 endpoints (lane queue stored_index into the merge select) | signoff, run 018 |
| hold, func, SS, TT and FF | met | met at all three (+5.0 ps worst, FF) | signoff, run 018 |
| hold, shift | met | -78.8, -57.8 and -51.5 ps at SS, TT and FF on 6, 7 and 11 endpoints (reset ports and synchronizer first stages) | signoff, run 018 |
| clk_core insertion | at most 350 ps from its pin | 363.2 ps at SS at an S2 sink; 263.9 at FF, 294.0 at TT | check_clocks, run 018 |
| skew among unscheduled flops | under 80 ps | 67.8 ps at SS (T0 293.0 ps); 65.5 at FF, 64.8 at TT | check_clocks, run 018 |
| scheduled offsets | within 30 ps of plan at SS | S1 and S2 within; group 1 banks 2 and 3 38.1 and 36.2 ps late against 0 | check_clocks, run 018 |
| clock-pin slew | at most 60 ps | pass | signoff clocks, run 018 |
| slew, capacitance, fanout | within limits | 8 pins over 320 ps at SS, up to 407.7 ps, on HB4xp67 hold cells | signoff electrical, run 018 |
| hold buffers | under 8% of cell area | 2.36% (3,822 cells) | check_area, run 018 |
| SLVT share | at most 35% of cells | 2.86% of cells | check_area, run 018 |
| outline | width 1.6 times height, start at 54% | 229.392 x 143.370 um (1.600), 54.00%, die area 32,888 um2 | check_area, run 018 |
| signal layers | M1 to M7 | M2 to M7, no global overflow, no violation left by the router | run 018 |
| routing rules | no violation | pass | signoff routing, run 018 |
| DRC | no class beyond a stock block's | one V1.S.2 marker on the 69 of 345 windows drawn | signoff drc, run 018 |
| LVS | pass | pass | signoff lvs, run 018 |
| IR drop | under 2.5% per rail | VDD within; VSS 2.94% at the SRAM taps (power 94.3 mW, estimates) | signoff ir and power, run 018 |
| record port to SRAM write | at most 9 cycles without contention | n+8, n+9 for wide pairs and the fourth to sixth message of a cycle, n+10 behind six of its cycle (contention) | latency testbench, 71 of 71 |
| throughput, bench_records_per_kcycle | at least 2,850 | 3,000 | signoff bench, run 018 |
| testbench, coverage, mutants | pass | 18 of 18, coverage and mutants pass (28 of 30 caught) | signoff, run 018 |
| gate-level simulation | the bench passes on the final netlist | 24 of 24 items | signoff gatesim, run 018 |
| equivalence, crossings, structure | pass | pass on the routed netlist | signoff, run 018 |
| scan chains | every chain shifts | 16 of 16 on the final netlist (after the tracer fix, see below) | scan_shift, run 018 |
| size | about 50,000 placed instances | 119,074 placed, 106,959 synthesized; the specification's corrected plan (section 1.3) | run 018 |

Closed:

- Specification, interface specification, review tables and integration
  notes in doc/, read once more against the frozen RTL, bench and flow. Two
  errata of the frozen RTL are stated in the interface specification (design
  review R-1 and R-2). Reference model (23 tests) and directed vectors.
- RTL at MERGE_WIDTH 3, frozen and reviewed. Testbench with twelve runs,
  coverage and mutants in CI.
- Flow from synthesis to GDS, one script a stage with content-checked
  checkpoints: chains ordered by clock gate, the own clk_core tree (leaves
  within 40 um, gates cloned over 60 um, SRAM taps on a branch of their own)
  with the skew schedule, repair on the tree with shift paths held to 5 ps,
  global routing with setup and slew repair and legalization, detailed
  routing, extraction in a session of its own, one routed ECO round for
  setup, hold and slew, a shift-mode ECO for SI pins and synchronizer first
  stages, fill and GDS. Every timing figure after routing comes from a SPEF
  read back per corner.
- Hold buffers: 3,697 from the tree's repair and 125 from the ECO in run
  018, against 17,711 and 2,837 in run 015, 2.36% of cell area.
- Hand-off views (`make views`): GDS, LEF, Liberty at SS, TT and FF, netlists
  with and without physical cells, SPEF per corner and both SDCs, each loaded
  once by `tests/views/load_views.sh` (run 018).
- CI: a clean-clone `.ci/run` passed 4 of 4 at commit 6c91cda in about 30
  minutes, run at low priority beside a detailed route. It passed in 27.4
  minutes at commit d82a781 with nothing beside it; the aim is 20.

Open:

- Setup -45.9 ps at SS in run 018, on the lane queues' stored_index fanout
  into the merge select. The flow now repairs setup on the global routes
  (+30.1 ps there in run 020) and again on the routed database; neither is
  measured after routing yet.
- Shift-mode hold on 6 to 11 D pins of synchronizer first stages in run 018.
  The shift ECO now delays those pins too: +11.2, +6.4 and +1.9 ps at SS,
  TT and FF on run 018's ECO database, in the flow's own sessions.
- Slew after HB4xp67 hold cells (8 pins in run 018): repaired on the global
  routes and in the routed ECO, not yet measured by signoff.
- VSS drop 2.94% in run 018 where four SRAM taps stood on one spot at the
  north corner of the array; the taps now stand 4 um apart, not yet
  measured.
- One V1.S.2 DRC marker in run 018: a router via 22.4 nm corner to corner
  from the V1 of an ICGx8DC clock pin. The technology LEF gives V1 only its
  edge spacing, so the router cannot see the corner rule. No fix is in the
  flow.
- Clock tree: insertion 363.2 ps at an S2 sink and two far SRAMs 36 to 38 ps
  late in run 018. The new tree holds the SRAM sets within -3 to +10 ps and
  S2 within +20 to +38 ps of T0 on placement estimates; routed arrivals are
  not measured.
- Release run 020 (clean checkout) was stopped in its third detailed route.
  `make signoff` from a clean checkout, its record in runs/signoff.csv,
  `make views` on it and release 1.0 are still to do.
- The stalls of run 020 are put down to the unlegalized repair cells; a part
  played by the double spacing of the upper clock nets is not ruled out.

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
