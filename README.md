# dte: load/store data trace encoder

`dte` is the load/store data trace encoder of one four-core cluster, hardened
as one flat block in ASAP7 at 1.0625 GHz. Each of four harts retires up to two
loads, stores or AMOs per cycle into it. Records that fall in four programmed
address ranges become delta messages, are merged oldest first, packed into
256-bit lines in a burst FIFO of eight two-clock 128x64 SRAMs, and leave on a
128-bit AMBA ATB master. A 32-bit AXI4-Lite slave sets the ranges and enables.

![layout of dte: cells by module, SRAM array, pins by edge and M8 grid](doc/images/layout.png)

The picture is run 036's final database, drawn by `make picture`
(scripts/layout_picture.tcl): standard cells coloured by module, the eight
SRAMs at the northeast, the record pins along the north edge, the ATB pins
on the east edge, the AXI4-Lite, control and scan pins along the south edge,
and the M8 supply straps.

## Status

**Release 1.0** is commit 2c5ef7a. It was signed off by run 024 alone, whose
stages up to the routed ECO were kept from run 023, and a clean rebuild of
that commit with no stage kept (run 025) failed. It is not a repeatable
sign-off.

**The current design is signed off: SIGNOFF PASS, run 036.** Its RTL is
that of commit ac44328, and its flow, constraints and pending list are
those of commit 1f1c726. Run 036 ran `make signoff THREADS=12
SIGNOFF_FLAGS=--record` on a clean clone of commit 1f1c726, with the stages
up to the routed ECO kept by content hash from run 033 (synthesis to
detailed route, clean clone of commit d96ebbb's tree) and run 034 (the
routed ECO), and its own shift ECO, slew repair, via repair and final
stages. Every check of the signoff run passed, and so did the own checks
(check_clocks on final.odb, check_area, scan_shift, latency, xcheck).
signoff/pending holds no row. runs/signoff.csv holds run 036's figures.
`make views` on run 036's final database wrote and loaded every view
(VIEWS PASS).
The later commits change only the documents and the run records.

Release 1.0 stays run 024's. Run 036 rests on stages of three runs joined
by content hash. A clean rebuild of commit 1f1c726 from an empty folder
(run 037) gave every database up to the detailed route byte for byte equal
to the one run 036 kept; the stages after it were not rebuilt (see Open).

The table gives each target with its latest figure and the run that made
it. Figures resting on the typical-only SRAM model are estimates.

| target | specification | latest figure | source |
|---|---|---|---|
| setup and hold, func | met at SS and FF | setup +22.6 ps at SS; hold +20.7 / +12.3 / +4.5 ps at SS / TT / FF | signoff, run 036 |
| hold, shift | met | +20.7 / +12.3 / +4.5 ps at SS / TT / FF | signoff, run 036 |
| setup, shift (scan_clk, 100 MHz) | met at SS | +5,947.2 ps at SS | signoff, run 036 |
| clock uncertainty | setup 30 ps on clk_core, 60 on clk_cfg, 40 on clk_atb; hold 10 ps | set so in the func SDC; signoff's sdc check passed, 25 of 25 items | signoff, run 036 |
| clk_core insertion | at most 350 ps from its pin | 349.0 ps at SS, 279.3 at TT, 251.2 at FF (1.0 ps under the limit) | check_clocks, run 036 final.odb |
| skew among unscheduled flops | under 80 ps | 70.0 ps at SS (T0 281.3 ps), 63.0 at TT, 61.7 at FF | check_clocks, run 036 final.odb |
| scheduled offsets | at most 150 ps, each with a written reason; within 30 ps of plan after routing, at SS | planned -60 ps (S1), +30 (S2), 0 (S3, S4), each with its reason in the skew schedule; S3 and S4 (SRAM) within 13.6 ps of plan at SS, S2 within 20.8, S1 within 10.7 | check_clocks, run 036 final.odb |
| port registers | within the window of each interface | record -18.6 to +12.0 ps, AXI4-Lite -14.8 to +26.5, ATB -50.7 to +17.0 at SS; signoff's port skew passed | check_clocks and signoff clocks, run 036 |
| clk_cfg against clk_core | means within 20 ps; AXI4-Lite budgets met from clk_core's mean | +8.5 ps at SS, +5.0 at TT, +2.3 at FF; AXI4-Lite +59.3, +34.1 and +19.4 ps | check_clocks, run 036 final.odb |
| clock-pin slew | at most 60 ps | 55.6 ps at TT | signoff clocks, run 036 |
| slew, capacitance, fanout | within Liberty's limits | slew 288.6 ps at SS, 252.6 at FF (limit 320); capacitance 18.7 fF at FF (limit 23.0); Liberty and SDC set no fanout limit | signoff electrical, run 036 |
| hold cells | under 8% of cell area | 2.08% (3,495 cells, the ECOs' delay cells included) | check_area, run 036 final.odb |
| SLVT share | at most 35% of cells | 3.29% of logic cells | check_area, run 036 final.odb |
| routing | no overflow, no router violation | no overflow; 0 router violations after the via repair; signoff routing 5 of 5 | runs 033 and 036 |
| routing layers | signals on M1 to M7 | signals on M2 to M7; 0 nets above M7 | signoff routing, run 036 |
| record port to SRAM write | at most nine core cycles without contention | n+8 and n+9 in every case without contention; n+10 only behind contention from its own cycle (71 of 71 cases pass) | latency testbench, run 036 |
| outline | width 1.6 times height, start at 54%, die area at most 32,888 um2 | 229.392 x 143.370 um (32,888 um2), 54.17% | check_area, run 036 final.odb |
| IR drop, power | under 2.5% per rail | VDD 1.09%, VSS 1.67%; 94.14 mW at TT (estimates) | signoff, run 036 |
| DRC, LVS, equivalence, gate-level simulation | pass | passed; no V1.S.2 marker | signoff, run 036 |
| testbench, coverage, mutants | pass | 18 of 18; coverage passes; mutants 28 of 30 caught, survivors 11 and 23 proved invisible in func mode (`make mutant_proofs`) | signoff, run 036 |
| throughput, bench_records_per_kcycle | at least 2,850 | 3,000 | signoff bench, run 036 |

Closed:

- Shift hold on the SI pins fed from scan_in, and the slew of a net whose
  wire makes it, the two misses of run 035. The shift ECO gives those SI
  pins the port margin of 11.3 ps (commit a190572): the pin that missed by
  3.9 ps read +47.3 ps in run 036's shift ECO. The slew repair stage
  (commit 83e300d) moves the loads of such a net to a buffer near them,
  judged on the extraction of the shift ECO's database: run 036 moved the
  32 loads of _078658_ over 280 ps to one BUFx6f. Both pending rows are
  removed.
- V1.S.2 (commit 0de8bca). The router put a V1 on the M1 part of a clock
  gate's CLK pin 18.4 nm, corner to corner, from the V1 that the cell draws
  in that pin, since the technology LEF gives V1 18 nm and the deck asks
  23 nm. The via repair stage finds every such routed cut over the whole
  die, blocks it, and lets the router move it with every other wire kept.
  It found two on run 030's final database (one of them the open marker)
  and two on run 033's detailed route, which runs 035 and 036 moved, with
  none left after the round; signoff's drc check passed in both runs, and
  the pending row is removed.
- clk_cfg and clk_core are timed on one rule, a 60 ps pin offset in the
  SDC (issue 22, section 2). signoff's full run accepted the SDC (sdc 25 of
  25, constrained 19 of 19, exceptions 3 of 3) and check_clocks passed on
  the final databases of runs 035 and 036.
- Flush and stop reports answer only their own request (issue 22, section
  1). The four tests fail on the RTL of commit 98585c3 and pass on commit
  ac44328.
- The outline is the one fixed at RTL freeze again (commit 9b43a95), and
  the CI floorplan check fails on any other die (it fails run 030's
  placement).
- The SRAM tap nets route on M5 and M6 (commit 41afdc3).
- The scoreboard judges every overflow count against the drops that it
  covers (commit 3b019a7): of 504 injected count faults that reached the
  stream, it caught 437, against 220 before; the rest are counts that a
  loss sync may absorb (interface specification, section 7).
- The floorplan check in CI and the hold-cell count (issue 22, sections 3
  and 4), and the documents' gaps and the drop rule (issue 23).
- The ECO route's retry on DRT-1231 ran on real stops: three times in run
  034's ECO, each time routing the named net again, and the fourth attempt
  completed.
- The sign-off status is given once, here, and the table has a row for
  every target of the requirements.

Open:

- A whole clean rebuild of commit 1f1c726 has not been run. Run 037
  rebuilt it to the detailed route, byte for byte equal to run 033's; the
  routed ECO, the later stages and a signoff run, about 3.5 hours at 12
  threads, were not run on it. The one earlier clean rebuild of a signed-off
  commit (run 025, of release 1.0) failed shift hold by 2.4 ps.
- The slew repair judges a net as its wire's when its loads read 60 ps
  or more above its driver, and only lists the others. The three listed
  nets of run 036 read 284.6 to 288.6 ps, 31 ps under the limit. Two are
  driven by SDFHx1 flops, which the ECO's slew edit cannot size, since no
  larger scan flop is allowed. The stage takes one BUFx6f per net at the
  loads' centroid, whatever their spread, and judges its edit on placement
  estimates only; the slew after routing is judged by signoff alone.
  It is a stage of its own after the shift ECO, so that run 036 could keep
  run 034's routed ECO, and it costs an extra extraction and an extra
  detailed route (about 32 minutes). Its rule belongs in the ECO's slew
  edit (flow/eco/02_slew.tcl), whose filter on the driver's slew missed
  this net and whose route runs in any case; moving it there needs a new
  layout run and signoff. The stage also reads each chosen net's driver
  and worst load twice, once to choose and once to edit.
- The ECO's detailed route ended with 2,195 router violations in run 034
  (292 in run 030), unchanged over its last 54 iterations, and the stage
  does not judge the count. The shift ECO's route cleared them to 0 in
  runs 030, 034 and 036, so the ECO stage relies on it.
- The clk_core insertion reached 349.0 ps at SS in runs 033, 035 and 036 on the
  frozen outline, 1.0 ps under its limit of 350.
- The pin offset of clk_cfg (60 ps in the SDC) must be given by the cluster
  (integration notes, section 2).
- The SRAM taps' routed error is a linear fit to run 032 alone. Runs 033,
  035 and 036, on the same placement, read the SRAM clocks within 13.6 ps
  of plan at SS.
- The via repair leaves the supply grid's cuts out of its search, since
  their M2 is a rail that runs past every cut, and it takes every corner
  pair under 23 nm without asking where M2 ends.
- The scoreboard lets a flush or stop mark move a count up to eight cycles
  after the mark is set. That allowance comes from the RTL's synchronizer,
  not from the specification.
- Two port-register sets of clk_core have no tap or group net above them
  and are left as built.
- Leftovers: the DUT hookup is repeated in four testbenches, cell_models.py
  repeats its branches, and the shift ECO names the ATB beat registers that
  func.sdc also names. clock_repair.tcl measures the chain once more at the
  end only to print its miss, and stops at 12 buffers without a message.
  The SRAM tap error fit is applied on M5 estimates while the taps route on
  M6, and the clk_cfg trim is chosen on placement estimates.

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
