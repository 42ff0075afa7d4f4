.. ==========================================================================
.. 030-mended-reports-and-clock-balance.rst: layout of commit ac44328
.. ==========================================================================

=========================================================
Run 030: layout of commit ac44328, from synthesis
=========================================================

A clean clone of commit ac44328 with an empty build folder and 7 threads:
``make signoff THREADS=7 SIGNOFF_FLAGS=--record``, started at 14:35. The
commit holds the mended flush and stop reports with their four tests, the
clk_cfg balance in the clock repair stage, the floorplan check on the legal
placement in CI and the hold-cell count with the ECOs' cells. No stage was
kept.

Stages
======

Times (s) and the flow's own figures::

    synth 140, floorplan 86, scan_swap 8, global_place 404, scan_stitch 23
    detail_place 177
    clock_tree 513      1 far clk_cfg or clk_atb flip-flop given a leaf
                        buffer; T0 320.1 ps on estimates
    clock_repair 1152   clk_cfg balance: 5 buffers, the last BUFx3, +18.3 ps
                        at SS and -14.6 ps at FF on estimates; about 10
                        minutes of the stage go to the trial chains
    global_route 516    setup +27.66, hold -32.02, no overflow
    detail_route 3609   0 violations
    extract 250         setup +4.59, hold -12.93
    eco 3642            +17.78 / +5.03 after the edits on the session's
                        own parasitics; 02_slew resized 10 drivers
    eco_extract 272     setup +13.06, hold -12.33 at FF (clk_core group:
                        the wdata_in[4] pin of the southeast SRAM)
    eco_shift 1785      155 delay cells; -12.33 worst hold on the session
    final 38
    final_extract 226   setup +13.06 at SS; hold -12.34 at FF (clk_core
                        group), +5.59 (clk_cfg) and +7.43 (clk_atb)

The clk_cfg chain grew as in run 029's trial::

    buffers   SS (ps)   FF (ps)
    0         -59.7     -61.5
    4          +4.7     -23.0
    5         +19.2     -14.2
    6         +33.8      -5.3
    5, BUFx3  +18.3     -14.6    kept
    5, BUFx4  +24.9     -10.1

Checks on the routed ECO database
=================================

check_clocks ran on eco.odb (ahead of the shift ECO) with the run's own
scripts, and failed on one macro::

    FAIL func slow: S3 has 1 sinks more than 30 ps from its planned 0 ps,
         first {u_trace_buffer.burst_fifo.group[1].bank[3].sram.macro/wclk 32.0}
    FAIL func slow: S4 has 1 sinks more than 30 ps from its planned 0 ps,
         first {u_trace_buffer.burst_fifo.group[1].bank[3].sram.macro/rclk 31.5}

Everything else it judges passed (ps)::

    Corner  Insertion  Skew   T0     record          AXI4-Lite      ATB
    SS      334.8      56.9   275.4  -11.7 .. +14.7  -9.5 .. +22.3  -46.1 .. +16.8
    TT      282.0      46.6   221.6
    FF      257.7      43.8   194.4

    clk_cfg against clk_core: +17.7 at SS, -0.6 at TT, -12.2 at FF (limit 20)
    AXI4-Lite budgets counted from clk_core's mean: +54.4 at SS, +28.6 at FF

A probe session at TT on the same database read the clock-pin slew of every
register. u_cfg_reset_sync.stage1/CLK, which missed in runs 027 and 028
(143.96 ps), read 14.7 ps. The six highest were SRAM rclk pins, led by the
southeast macro of group 1 (bank 3) at 223.4 ps and its neighbour in bank 2
at 152.4 ps; the highest flip-flop pin read 45.5 ps. On run 029's eco.odb the
same probe read 126.7 ps at the highest SRAM rclk pin. Whether signoff's
clock-pin slew check judges the SRAM pins is not known from this run.

The southeast macro's wclk and rclk hang on sram_7_clock_tap, which stands
on the array's west edge at (172.5, 89.1) um, about 67 um from the pins of
the macro at (219.7, 69.4) um. Its late clock also leaves the worst func
hold of the flow's extraction after the routed ECO, -12.33 ps at FF into
the macro's wdata_in[4]. Why the net is slower than in run 029 was not
traced.

Result
======

The signoff run and the own checks started at 18:10 on final.odb and were
stopped unfinished at 18:15, when the session's work landed. The build
folder survived, and the next session ran ``make signoff THREADS=7
SIGNOFF_FLAGS=--record`` in the same clone, which kept every stage and took
66 minutes beside run 031::

    FAIL  slack   hold/func/FF: -0.012337 ns, u_trace_buffer.packer.group[1].data[196]/QN
                  to u_trace_buffer.burst_fifo.group[1].bank[3].sram.macro/wdata_in[4]
                  (the same path in shift mode)
    OPEN  drc     rule/V1.S.2: 1 marker at (217.29, 32.57)
    FAIL  clocks  pending/*: nothing fails under the pending row dte:clocks: remove the row
    FAIL  goals   die_area_um2: 33012 (at most 32888)
    SIGNOFF FAIL dte (not signed off): 23 passed; failed: slack, clocks, goals; open: drc

Signoff's clocks check passed every item of its own, so the clock-pin slew
of runs 027 and 028 is mended. Setup was +13.06 ps, power 94.5 mW, and
bench, coverage, mutants (survivors 11 and 23), equivalence, gate-level
simulation, LVS, IR drop and the electrical checks passed. The V1.S.2 marker
lies in another place than run 028's, beside a V1 of clock_tap_net_938 at
the CLK pin of an async_fifo slot's clock gate; it was not traced further.
The own checks passed except check_clocks (the SRAM clock above).

The die was 229.824 x 143.640 um, not the outline fixed at RTL freeze.
The floorplan stage sized the die from each synthesis, and the mended stop
control added 54.2 um2 of cells. The README of this run's commit gave the
frozen outline as unchanged, which was wrong. The floorplan stage now keeps
the frozen die (commit 9b43a95), and check_floorplan fails on this run's
placement (run 032 record).

runs/signoff.csv is not taken from this run. check_clocks
on final.odb had written its SS and FF func sessions by then. They repeat
the miss of eco.odb (group 1 bank 3 wclk 32.0 and rclk 31.5 ps off plan at
SS), with clk_cfg +17.7 and -12.1 ps from clk_core at SS and FF and the
AXI4-Lite budgets met from clk_core's mean by +64.3 and +32.1 ps. check_area on final.odb
passed: hold cells 2.25% of cell area (3,719 cells, the ECOs' delay cells
included), SLVT 5.66% of logic cells, 16,620.3 um2 of cells with taps.

