# dte: load/store data trace encoder

`dte` is the load/store data trace encoder of one four-core cluster, hardened
as one flat block in ASAP7 at 1.0625 GHz. Each of four harts retires up to two
loads, stores or AMOs per cycle into it. Records that fall in four programmed
address ranges become delta messages, are merged oldest first, packed into
256-bit lines in a burst FIFO of eight two-clock 128x64 SRAMs, and leave on a
128-bit AMBA ATB master. A 32-bit AXI4-Lite slave sets the ranges and enables.

![layout of dte: cells by module, SRAM array, pins by edge and M8 grid](doc/images/layout.png)

The picture is run 027's final database, drawn by `make picture`
(scripts/layout_picture.tcl): standard cells coloured by module, the eight
SRAMs at the northeast, the record pins along the north edge, the ATB pins
on the east edge, the AXI4-Lite, control and scan pins along the south edge,
and the M8 supply straps.

## Status

**Release 1.0** is commit 2c5ef7a. It was signed off by run 024 alone, whose
stages up to the routed ECO were kept from run 023, and a clean rebuild of
that commit with no stage kept (run 025) failed. It is not a repeatable
sign-off.

**The current design is not signed off.** Its RTL is that of commit
ac44328. Its flow and constraints are those of commit d96ebbb, which no run
has taken past detailed routing. Later commits change only the testbench,
the checks, the documents and the run records. The layouts since the RTL
changed (run 031 repeated run 030's placement with the SRAM tap guides):

- Run 030 (commit ac44328) ran through signoff: SIGNOFF FAIL. Hold missed
  by 12.34 ps at FF into the southeast SRAM's wdata_in[4], and the die
  (229.824 x 143.640 um, 33,012 um2) was over the specification's ceiling
  of 32,888 um2, because the floorplan stage sized it from each synthesis.
  Signoff's clocks check passed on its own items, so the clock-pin slew of
  runs 027 and 028 is mended. One V1.S.2 marker is open.
- Run 032 (commit 9b43a95: the frozen outline and the SRAM tap guides of
  run 031) was stopped in its ECO after check_clocks failed on its detailed
  route: clk_cfg 35.2 ps after clk_core's mean at SS (limit 20), and the
  northeast SRAM 35.3 ps ahead of plan (limit 30).
- Run 033 (commit d96ebbb: clk_cfg's pin offset in the SDC and the SRAM
  taps tuned for their routed error) was taken to detailed routing:
  check_clocks passed in both modes at SS, TT and FF on its
  detail_route.odb, with clk_cfg 8.2 ps from clk_core's mean at SS and
  the SRAM clocks within 13.6 ps of plan. Its ECO, its shift ECO and its
  signoff run were not run.

The table gives each target with its latest figure and the run that made
it. Figures resting on the typical-only SRAM model are estimates.

| target | specification | latest figure | source |
|---|---|---|---|
| setup and hold, func | met at SS and FF | run 033 before the ECO: setup +11.95 ps, hold -9.32 ps (flow's extraction); run 030: setup +13.06 ps, **hold -12.34 ps at FF into the southeast SRAM's wdata_in[4] (missed)** | run 033 extract stage; run 030 signoff |
| hold, shift | met | **-12.34 ps at FF, the same path (missed)** | run 030 signoff |
| setup, shift (scan_clk, 100 MHz) | met at SS | +5,957.8 ps at SS; not measured again on the current layout | run 030 signoff |
| clock uncertainty | setup 30 ps on clk_core, 60 on clk_cfg, 40 on clk_atb; hold 10 ps | set so in the func SDC; signoff's sdc check passed, 25 of 25 items | signoff --early, run 033 |
| clk_core insertion | at most 350 ps from its pin | 349.0 ps at SS, 279.3 at TT, 251.2 at FF (1.0 ps under the limit) | check_clocks, run 033 detail_route.odb |
| skew among unscheduled flops | under 80 ps | 70.0 ps at SS (T0 281.3 ps), 63.0 at TT, 61.7 at FF | check_clocks, run 033 detail_route.odb |
| scheduled offsets | at most 150 ps, each with a written reason; within 30 ps of plan after routing, at SS | planned -60 ps (S1), +30 (S2), 0 (S3, S4), each with its reason in the skew schedule; S3 and S4 (SRAM) within 13.6 ps of plan at SS, S2 within 21.0, S1 within 10.7 | check_clocks, run 033 detail_route.odb |
| port registers | within the window of each interface | record -18.8 to +11.9 ps, AXI4-Lite -14.8 to +26.4, ATB -50.7 to +17.0 at SS | check_clocks, run 033 detail_route.odb |
| clk_cfg against clk_core | means within 20 ps; AXI4-Lite budgets met from clk_core's mean | +8.2 ps at SS, +4.8 at TT, +2.2 at FF; AXI4-Lite +37.7, +30.6 and +16.1 ps | check_clocks, run 033 detail_route.odb |
| clock-pin slew | at most 60 ps | signoff's clocks check passed its own items | run 030 signoff |
| hold cells | under 8% of cell area | 2.25% (3,719 cells, the ECOs' delay cells included) | check_area, run 030 final.odb |
| SLVT share | at most 35% of cells | 5.66% of logic cells | check_area, run 030 final.odb |
| routing | no overflow, no router violation | no overflow; 0 violations after detailed routing | run 033 global and detailed route |
| routing layers | signals on M1 to M7 | 0 nets above M7; not measured again on the current layout | signoff routing, run 030 |
| record port to SRAM write | at most nine core cycles without contention | n+8 and n+9 in every case without contention; n+10 only behind contention from its own cycle (71 of 71 cases pass) | latency testbench on the RTL of commit ac44328, at commit cc793de |
| outline | width 1.6 times height, start at 54%, die area at most 32,888 um2 | 229.392 x 143.370 um (32,888 um2), 54.17% | check_floorplan, run 033 placed.odb |
| IR drop, power | under 2.5% per rail | passed; 94.5 mW (estimates) | run 030 signoff |
| DRC, LVS, electrical, equivalence, gate-level simulation | pass | passed, except **one V1.S.2 marker (open)** | run 030 signoff |
| testbench, coverage, mutants | pass | 18 of 18; coverage passes; mutants 28 of 30 caught, survivors 11 and 23 proved invisible in func mode (`make mutant_proofs`) | signoff --only at commit 3b019a7 |
| throughput, bench_records_per_kcycle | at least 2,850 | 3,000 | signoff bench |

Closed:

- Flush and stop reports answer only their own request (issue 22, section
  1). The four tests fail on the RTL of commit 98585c3 and pass on commit
  ac44328.
- The outline is the one fixed at RTL freeze again (commit 9b43a95), and
  the CI floorplan check fails on any other die (it fails run 030's
  placement).
- The SRAM tap nets route on M5 and M6. The global router had taken up to
  41 um of M2 for them, since it gives the clock layers only to nets without
  register clock pins, and their guides are now drawn again. In runs 031
  to 033 every tap net routed on M5 and M6, and in run 031 the slowest
  rclk read 106.2 ps of slew at TT, against 223.4.
- The scoreboard judges every overflow count against the drops that it
  covers (commit 3b019a7). It catches a count one short that a later count
  would absorb and a surplus count that stayed open until the next loss
  sync line, and a new test (flush_atb_traffic) drives traffic through an
  ATB reset. Of 504 injected count faults that reached the stream, it
  caught 437, against 220 before; the rest are counts that a loss sync may
  absorb (interface specification, section 7).
- The floorplan check in CI and the hold-cell count (issue 22, sections 3
  and 4), and the documents' gaps and the drop rule (issue 23).
- signoff's clocks check passes on run 030, and its pending row is removed.

Open:

- CI was not run on a clean clone this session. Its parts were run:
  `signoff run --only lock,design,bench,mutants,coverage` on the tree of
  commit 3b019a7 (PASS), `signoff run --early` on run 033's stitched
  database (PASS) and check_floorplan on run 033's placement (PASS).
- A signoff run of the current flow. `make signoff THREADS=12` in a clean
  clone rebuilds it from synthesis in about four hours. Until it passes,
  with the own checks, issue 22 stays open.
- The pin offset of clk_cfg (60 ps in the SDC) must be given by the cluster
  (integration notes, section 2). signoff's early checks accept the SDC
  (run 033), and its full run has not judged it yet.
- The SRAM taps' routed error is a linear fit to run 032 alone. Run 033,
  on the same placement, read the SRAM clocks within 13.6 ps of plan at SS.
- The clk_core insertion reached 348.5 and 349.0 ps at SS in runs 032 and
  033 on the frozen outline, 1.5 and 1.0 ps under its limit of 350 (334.8
  ps in run 030, whose die was larger).
- V1.S.2 markers: one in run 028 at (17.23, 24.47) um and one in run 030 at
  (217.29, 32.57) um, beside a V1 of a clock tap net. Neither is traced.
- The integration notes' figures of power, IR drop and view loading are
  still those of run 024, and their mean arrivals run 030's.
- The scoreboard lets a flush or stop mark move a count up to eight cycles
  after the mark is set. That allowance comes from the RTL's synchronizer,
  not from the specification.
- Repeatability of a whole run on one commit (two clean runs matching
  after global routing) has not been shown since optimize_mirroring was
  removed.
- Two port-register sets of clk_core have no tap or group net above them
  and are left as built.
- Leftovers: the DUT hookup is repeated in four testbenches, cell_models.py
  repeats its branches, and the shift ECO names the ATB beat registers that
  func.sdc also names. The ECO route's retry on DRT-1231 is untested on a
  real stop. clock_repair.tcl measures the chain once more at the end only
  to print its miss, and stops at 12 buffers without a message.

## Building and testing

The test command is:

    make -j 2 ci THREADS=6

It runs `signoff run signoff/dte.toml --only lock,design,bench,mutants,coverage`,
the flow through detailed placement, `signoff run --early` on the stitched
database, and the floorplan check on the legal, stitched placement, with the
checks and the placement side by side. `.ci/run` runs it for continuous integration.

`make gds` builds the layout from synthesis to GDS, one stage at a time, and
`make views` writes the hand-off views into `build/dte/views` and loads each
once. `make signoff` builds the GDS and then
runs the whole `signoff` run and the own checks: `check_clocks` (clock
arrivals at every corner and mode, and clk_cfg against clk_core), `check_area` (hold buffers, SLVT share,
outline and starting utilization), `scan_shift`, `latency` and `xcheck`. It
fails at the end if any of them failed. Other targets are `make placed` (the
placed timing report), `make model`, `make mutant_proofs` (the proofs that
mutants 11 and 23 cannot be seen in func mode, about 6 minutes) and `make
picture`. Builds go to `build/`, which can be a link to a scratch folder.
Every stage is rerun when the content of its inputs, its command, the
thread count or the tool versions change. The tools run with
OMP_NUM_THREADS set to the thread count and with glibc's generic libm code,
so that a stage gives the same database on any machine of the kind at the
same THREADS (run 026).

The tools are used as installed: `signoff` (the project's sign-off command),
Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog, SBY with
Z3, Python 3.11, ImageMagick 7 (`magick`, for `make picture` only), and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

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
| tests/ | vectors, latency testbench, four-state check, scan-shift simulation, view loading, mutant proofs |
| constraints/ | SDC for the func and shift modes, skew schedule |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | stage content check, floorplan, clock and area checks |
| signoff/ | signoff configuration, locked limits, pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |
