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

**Release 1.0** is commit 2c5ef7a. It was signed off by run 024 alone,
whose stages up to the routed ECO were kept from run 023. A clean rebuild of
the same commit with no stage kept (run 025) failed hold in shift mode at FF
by 2.4 ps, from rec_addr[300] into lane 3's port_address[12], and its stages
differed from run 023's from global_route on. Release 1.0 is therefore not a
repeatable sign-off.

**Release 1.0.1 is not made, and the current flow is not signed off.** The
flow was changed at the causes that run 025 showed (run 026):

- Repeatability: part of global routing ran as many OpenMP threads as the
  machine has CPUs, and the tree repair changed with the CPU's libm code.
  Every tool now runs with both pinned, and the stage hashes cover the slow
  views, the kit's set-up files, the SDC helper and the tool versions.
- The flow read port paths 2 to 7 ps better than signoff. The kit's clock
  gates carry a conditional fall arc that signoff's libraries drop (2.0 ps
  at FF), and sessions with two corners pick one reference register for
  both (2.0 ps). The build's libraries now drop the condition, and the port
  margin covers the rest.
- repair_timing left long-wire record inputs unrepaired (RSZ-0064) because
  it took HB4xp67 for every pin once allowed. The routed hold repair now
  runs on buffers, and every port-fed D pin is padded to a port margin of
  11.3 ps in both modes, with the cell that its mission setup allows.
- clk_core's port registers have leaves of their own, held near T0, and
  check_clocks holds each interface's port registers within a window of
  the mean arrival at every corner and mode (30 ps for record and control,
  90 for AXI4-Lite, 60 for ATB; specification, section 8.2).
- Global placement removes the synthesis buffers first: 317 s against
  1,258 s, and CI now takes about 10 minutes.

Two clean clones of commit be4ddf6 were run through `make signoff` (runs 027
and 028). Run 027 passed every check but one: the clock pin of cfg_rst_n's
synchronizer read 143.96 ps of slew at TT against 60, because the tree
builder hung that flip-flop, placed at the southwest corner, on a buffer
about 150 um away. Its own checks (check_clocks with the port windows,
check_area, scan_shift, latency and xcheck) passed. Runs 027 and 028 gave
identical databases through the clock tree and then differed, because
optimize_mirroring mirrored 37,174 and 37,176 cells of the same database.
Run 028 failed on the same clock pin (144.14 ps) and on one V1.S.2 DRC
marker, with +24.7 ps of setup against run 027's +13.7 ps and hold at FF
within 0.9 ps of it.
Commit b6dc07b gives far clk_cfg and clk_atb flip-flops a leaf buffer (17.4
ps on the estimate at TT), removes optimize_mirroring, and reads the SPEF
ahead of the SDC in the extraction reports. Those changes have not been
through a full run. The miss stands in `signoff/pending`.

The table gives each target against run 027 (flow scripts of commit
be4ddf6, RTL of commit 98585c3). Figures resting on the typical-only SRAM
model are estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup, func, SS, 5% OCV, extracted | met | +13.7 ps (lane 3 stored_address_delta into a queue entry) | signoff, run 027 |
| hold, func, SS, TT and FF | met | +22.7, +11.1 and +4.8 ps | signoff, run 027 |
| hold, shift | met | +21.7, +11.1 and +4.5 ps at SS, TT and FF | signoff, run 027 |
| clk_core insertion | at most 350 ps from its pin | 341.3 ps at SS; 254.8 at FF | check_clocks, run 027 |
| skew among unscheduled flops | under 80 ps | 70.4 ps at SS (T0 278.0 ps); 61.0 at FF | check_clocks, run 027 |
| scheduled offsets | within 30 ps of plan at SS | S1 14.9, S2 8.7, SRAM wclk and rclk 26.6 ps off plan at most | check_clocks, run 027 |
| port registers | within the window of each interface | record -11.1 to +21.3 ps, AXI4-Lite -18.5 to +33.5, ATB -50.5 to +18.4 at SS | check_clocks, run 027 |
| clock-pin slew | at most 60 ps | **143.96 ps at TT on u_cfg_reset_sync.stage1/CLK, 1 of 17,763 pins over (missed)** | signoff clocks, run 027 |
| slew, capacitance, fanout | within limits | no pin over; worst slew 293.3 ps against 320 at SS | signoff electrical, run 027 |
| hold buffers | under 8% of cell area | 2.29% (3,743 cells) | check_area, run 027 |
| SLVT share | at most 35% of cells | 3.37% of logic cells | check_area, run 027 |
| outline | width 1.6 times height, start at 54%, die area at most 32,888 um2 | 229.392 x 143.370 um (1.600), 54.00%, 32,888 um2 | check_area, run 027 |
| signal layers, routing, DRC, LVS | M1 to M7, no violation | M2 to M7, no overflow, 0 router violations; routing, DRC and LVS pass | signoff, run 027 |
| IR drop | under 2.5% per rail | VDD 1.17%, VSS 1.66% (power 94.4 mW, estimates) | signoff ir and power, run 027 |
| record port to SRAM write | at most 9 cycles without contention | n+8, n+9 for wide pairs and the fourth to sixth message of a cycle, n+10 behind six of its cycle (contention) | latency testbench, 71 of 71, run 027 |
| throughput, bench_records_per_kcycle | at least 2,850 | 3,000 | signoff bench, run 027 |
| testbench, coverage, mutants | pass | 18 of 18, coverage and mutants (28 of 30 caught) pass; survivors 11 and 23 proved invisible in func mode (`make mutant_proofs`) | signoff, run 027; run 026 |
| gate-level simulation, equivalence, crossings | pass | pass on the routed netlist | signoff, run 027 |
| scan chains, reset checks | every chain shifts, every reset case passes | 16 of 16, 5 of 5 | scan_shift and xcheck, run 027 |
| size | about 50,000 placed instances | 106,951 synthesized cells, 8 SRAMs; the specification's corrected plan (section 1.3) | run 027 |

Closed:

- Specification, interface specification, review tables and integration
  notes in doc/, read against the frozen RTL, bench and flow.
- RTL at MERGE_WIDTH 3, frozen at commit 98585c3 and reviewed. Testbench
  with twelve runs, coverage and mutants in CI; the two surviving mutants
  are proved invisible in func mode.
- Flow from synthesis to GDS, one script a stage with content-checked
  checkpoints and pinned threads and libm.
- The clean rebuild's hold miss (run 025): in run 027 the record port
  registers lie within 21.3 ps of the mean and the worst shift hold at FF is
  +4.5 ps, on a beat register.
- The flow-to-signoff gap on port paths, and repair_timing's refusal on the
  record inputs: causes found and mended (run 026).
- Leftovers mended: one delay-cell proc and one set of margins for both
  ECOs, one preamble for the sessions after the tree, one reader of the
  synchronizer list.
- CI: a clean clone passed `.ci/run` 4 of 4 in 595 s (run 026).

Open:

- Clock-pin slew on cfg_rst_n's synchronizer in runs 027 and 028
  (signoff/pending). The fix is committed (b6dc07b) and has not been through
  a full run.
- One V1.S.2 DRC marker in run 028 at (17.23, 24.47) um, not traced
  (signoff/pending).
- Repeatability of a whole run: runs 027 and 028 matched through the clock
  tree and differed from clock_repair on, through optimize_mirroring, which
  is now removed. That two clean runs of one commit now give the same
  databases has not been shown, and neither has a rebuild on another
  machine. Run 028's figures beside run 027's are in its record.
- Release 1.0.1: two clean `make signoff` runs of one commit with the fix,
  both passing, then `make views`.
- Two port-register sets of clk_core (133 and 218 registers) have no tap or
  group net above them and are left as built; their registers ended within
  the window in run 027.
- Leftovers: the DUT hookup is repeated in four testbenches, cell_models.py
  repeats its branches, and the shift ECO names the ATB beat registers that
  func.sdc also names. The ECO route's retry on DRT-1231 is untested on a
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
