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

**The current design is commit ac44328, and it is not signed off.** Later
commits change only the testbench's scoreboard, the documents and the run
records. The layout run of commit ac44328 from a clean clone (run 030) has
run through the GDS. Its signoff run and own checks were stopped
unfinished; the first check_clocks sessions on final.odb repeat the SRAM
clock miss below. The figures below
are the flow's own and those of check_clocks on run 030's routed ECO
database (eco.odb).

Since release 1.0 the RTL ties each flush and stop report to the request
whose mark produced it, and STATUS.MARKED falls once no flush or stop waits
(design review R-1 to R-4, with four new tests in the testbench). The clk_cfg
tree is delayed toward clk_core's mean arrival, so that the two clocks are
aligned at the pins and every budget counts from one arrival (integration
notes, section 2). CI runs the floorplan check on the legal, stitched
placement, where a check that cannot run fails, and check_area counts the
ECOs' delay cells as hold cells. The ECO scripts in flow/eco/ all still act
in run 030, so none is retired.

The table gives each target against run 030 (commit ac44328) as far as
it went. Figures resting on the typical-only SRAM model are estimates.

| target | specification | measured | source, run 030 |
|---|---|---|---|
| setup and hold, func, extracted | met at SS and FF | setup +13.06 ps at SS; **hold -12.34 ps at FF into the southeast SRAM's wdata_in[4] (missed)**, every other path met | the flow's own extraction of final.odb |
| hold, shift | met | -12.33 ps at FF after the shift ECO (the flow's session; endpoint not reported) | shift ECO stage |
| clk_core insertion | at most 350 ps from its pin | 334.8 ps at SS, 257.7 at FF | check_clocks on eco.odb |
| skew among unscheduled flops | under 80 ps | 56.9 ps at SS (T0 275.4 ps), 43.8 at FF | check_clocks on eco.odb |
| scheduled offsets | within 30 ps of plan at SS | **SRAM group 1 bank 3: wclk 32.0 and rclk 31.5 ps off plan (missed)**; every other sink within 30 | check_clocks on eco.odb |
| port registers | within the window of each interface | record -11.7 to +14.7 ps, AXI4-Lite -9.5 to +22.3, ATB -46.1 to +16.8 at SS | check_clocks on eco.odb |
| clk_cfg against clk_core | means within 20 ps; AXI4-Lite budgets met from clk_core's mean | +17.7 ps at SS, -12.2 at FF; AXI4-Lite +54.4 and +28.6 ps | check_clocks on eco.odb |
| clock-pin slew | at most 60 ps | u_cfg_reset_sync.stage1/CLK 14.7 ps at TT (143.96 in run 027); SRAM rclk of group 1 bank 3 223.4 ps at TT | a probe session on eco.odb; signoff's check not run |
| hold cells | under 8% of cell area | 2.25% (3,719 cells, the ECOs' delay cells included) | check_area on final.odb |
| SLVT share | at most 35% of cells | 5.66% of logic cells | check_area on final.odb |
| routing | no overflow, no router violation | no overflow; 0 violations after detailed routing | global and detailed route stages |
| testbench, coverage, mutants | pass | 18 of 18; coverage passes; mutants 28 of 30 caught, survivors 11 and 23 proved invisible in func mode (`make mutant_proofs` on this RTL) | signoff at commit ac44328 and at the scoreboard fix (CI) |
| throughput, bench_records_per_kcycle | at least 2,850 | 3,000 | signoff bench |
| outline | width 1.6 times height, start at 54%, die area at most 32,888 um2 | 229.392 x 143.370 um, 54.00%, 32,888 um2 (unchanged since RTL freeze) | floorplan check |

The signoff run's checks (timing, clocks, electrical, DRC, LVS, IR drop,
power, equivalence, gate-level simulation) have not judged run 030. Run 027's
results, on the RTL of commit 98585c3, are in its record.

Closed:

- Flush and stop reports answer only their own request (issue 22, section
  1). The four tests fail on the RTL of commit 98585c3 and pass on commit
  ac44328, where the testbench passes 18 of 18 and coverage and mutants pass
  (28 of 30 caught, survivors 11 and 23 as before, proved invisible in func
  mode by `make mutant_proofs`).
- The clk_core and clk_cfg alignment rule (issue 22, section 2): one rule in
  the integration notes, built by the clock repair stage and judged by
  check_clocks, which fails on a bad input (run 029).
- The floorplan check in CI and the hold-cell count (issue 22, sections 3
  and 4; run 029).
- The documents' gaps and the drop rule (issue 23).
- False errors of the scoreboard on drop counts across an ATB reset under
  heavy traffic: two checker faults, mended; the RTL keeps the rules.
- The flow repeats byte for byte through global routing across sessions:
  run 029's global_route.odb equals the one that the previous session wrote
  from the same flow (run 029).
- CI: a clean clone of commit ac44328 passed `.ci/run` 4 of 4 in 1,042 s,
  beside run 030's detailed route.

Open:

- Run 030's signoff run, its own checks on the final database, `make
  views` and the picture from its layout. `make signoff THREADS=7` in a
  clean clone of commit ac44328 rebuilds it from synthesis.
  Until then issue 22 is open and the current design is not signed off.
- The SRAM clock of group 1 bank 3, the southeast macro, in run 030: its
  tap stands on the array's west edge about 67 um from the pins, and on
  eco.odb the wclk and rclk lie 32.0 and 31.5 ps from plan at SS (limit 30),
  the rclk reads 223.4 ps of slew at TT in a probe session (126.7 ps on run
  029's eco.odb), and its wdata_in[4] misses hold at FF by 12.33 ps after the
  routed ECO on the flow's extraction. Why this run's net is slower is not
  traced (signoff/pending).
- The clk_cfg balance holds with little room: +17.7 ps at SS against the
  limit of 20 on run 030's eco.odb. A chain of cells cannot meet SS and FF
  together, because the two trees differ mostly by wire.
- The V1.S.2 marker of run 028 is not traced and has not been judged on a
  later layout (signoff/pending).
- The integration notes' figures of power, IR drop and view loading are
  still those of run 024.
- The scoreboard still lets a count that is one short be absorbed by a
  later, larger count of the same hart, and a count that is too large can
  stay open until the next loss sync line. Both were found with injected
  count faults in heavy traffic through an ATB reset. In the overload and
  flush_stop runs every injected count fault was caught.
- Repeatability of a whole run on one commit (two clean runs matching
  after global routing) has not been shown since optimize_mirroring was
  removed.
- Two port-register sets of clk_core have no tap or group net above them
  and are left as built.
- Leftovers: the DUT hookup is repeated in four testbenches, cell_models.py
  repeats its branches, and the shift ECO names the ATB beat registers that
  func.sdc also names. The ECO route's retry on DRT-1231 is untested on a
  real stop.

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
