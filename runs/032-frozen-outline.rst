.. ==========================================================================
.. 032-frozen-outline.rst: layout of commit 9b43a95 in the frozen outline
.. ==========================================================================

=========================================================
Run 032: layout in the frozen outline, stopped in the ECO
=========================================================

A clean clone of commit 9b43a95 with an empty build folder and 12 threads:
``make signoff THREADS=12 SIGNOFF_FLAGS=--record``, started at 19:47. The
commit holds the RTL of commit ac44328, the SRAM tap guides of run 031 and
the floorplan stage that keeps the die fixed at RTL freeze. It was stopped
in its ECO stage at 22:00, after check_clocks had failed on its detailed
route. Its figures are the flow's own and check_clocks' (the script of
commit f12736b, run by hand on detail_route.odb).

Stages
======

Times (s) and the flow's own figures::

    synth 205, floorplan 139, scan_swap 10, global_place 790, scan_stitch 26
    detail_place 216
    floorplan       die 229.392 x 143.370 um, 523 rows, cells 14,946.9 um2,
                    54.23% of the core
    clock_tree 634  2 far clk_cfg or clk_atb flip-flops given a leaf buffer
    clock_repair 1278
                    clk_cfg chain of 6 buffers, the last BUFx3: +22.9 ps at
                    SS and -15.6 ps at FF on estimates; setup +18.43, hold
                    +3.91
    global_route 629    setup +28.83, hold -5.94, no overflow; the router had
                        taken up to 25 gcells of M2 for an SRAM tap net
    detail_route 2767   0 violations
    extract 273         setup -7.55, hold -9.12
    eco (stopped)       setup +25.05 after 00_setup.tcl and hold +5.02 after
                        01_hold.tcl (195 buffers), on the session's own
                        parasitics

The chain's trials on estimates::

    buffers   SS (ps)   FF (ps)
    0         -69.0     -71.1
    5          +9.3     -24.1
    6         +23.8     -15.2
    7         +38.4      -6.4
    6, BUFx3  +22.9     -15.6    kept
    6, BUFx4  +29.5     -11.1

Checks on the detailed route
============================

check_clocks on detail_route.odb failed on two targets at SS::

    FAIL func slow: S3 has 1 sinks more than 30 ps from its planned 0 ps,
         first {u_trace_buffer.burst_fifo.group[0].bank[3].sram.macro/wclk -35.3}
    FAIL func slow: S4 has 1 sinks more than 30 ps from its planned 0 ps,
         first {u_trace_buffer.burst_fifo.group[0].bank[3].sram.macro/rclk -34.8}
    FAIL func slow: clk_cfg mean arrival 35.2 ps from clk_core's, limit 20 ps

=====================================  ========  ========  ========
Figure (ps)                            SS        TT        FF
=====================================  ========  ========  ========
clk_core insertion, latest sink        348.5     278.8     244.5
skew, unscheduled flip-flops           65.1      57.8      56.3
T0                                     280.2     226.8     199.8
clk_cfg against clk_core               +35.2     +10.1     -4.7
AXI4-Lite from clk_core's mean         +30.3     +25.2     +22.1
S3, S4 worst offset from plan          35.3      19.7      12.3
record port registers                  -17.8 to  -16.8 to  -17.1 to
                                       +11.9     +9.4      +8.7
=====================================  ========  ========  ========

clk_cfg. A probe read the routed chain at 110.3 ps at SS, against about 92
ps on the estimates that chose it, so the trees differ by 75.1 ps at SS
without it. The cells of the chain grow from FF to SS about 1.65 times,
while the difference they make up is nearly the same at both corners
(-69.0 and -71.1 ps on estimates). On this placement the best that any
length reaches on estimates is about 18 ps at both corners, and swapping a
chain buffer to LVT or RVT moves SS 2.8 times as much as FF (a probe on
clock_repair.odb: +3.4 / +1.2 ps for LVT). A chain of cells therefore
cannot hold the 20 ps limit with margin, and commit d96ebbb carries 60 ps
of the difference as the pin offset of clk_cfg in the SDC.

SRAM taps. Every tap net followed its guides. The routed offsets less the
tree's estimated ones at SS, by column (14.36 um apart, with the taps 4 um
lower per column)::

    column            0       1       2       3
    group 0 (north)   +12.3   +1.3    -11.0   -25.7
    group 1 (south)    +8.7   +1.8    -11.7   -25.5

The tree tunes the taps on M5 estimates, and the M6 routes are faster by an
amount that grows with the tap-to-pin distance. The tree's own quantization
added the rest: the northeast tap kept no delay chain and was already 9.9
ps early on estimates. Commit d96ebbb tunes each tap to its target less
this error, as a linear fit in the distance. The SRAM figures are
estimates, since the SRAM model is typical only.

Result
======

The die is the frozen outline, and the SRAM tap nets route on M5 and M6.
The run was stopped in the ECO, so it has no signoff verdict, and
runs/signoff.csv is not taken from it. The clk_core insertion of 348.5 ps at
SS is 1.5 ps under its limit, against 334.8 ps in run 030.
