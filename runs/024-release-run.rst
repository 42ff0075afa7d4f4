.. ==========================================================================
.. 024-release-run.rst: release run with the port delays of the shift ECO
.. ==========================================================================

===============================================================
Run 024: release run with the port delays of the shift ECO
===============================================================

The release clone and build folder of run 023, at commit 2c5ef7a and 7
threads: ``make signoff THREADS=7 SIGNOFF_FLAGS=--record``, then ``make
views THREADS=7`` and ``make picture THREADS=7``. Synthesis to eco_extract
were kept by their hashes, so the placement, clock tree, routing and ECO
are run 023's (record of run 023). The shift ECO and every stage after it
ran again.

Change
======

Run 023's signoff run failed on one endpoint only, in shift mode: the
input path from atb_syncreq to u_trace_buffer.atb_master.syncreq_sample/D
missed hold by 1.4, 2.8 and 3.4 ps at SS, TT and FF. The shift ECO delayed
SI pins, synchronizer first stages and the ATB beat registers, and left
that pin to the functional repair, where the flow's own single-corner
sessions read +5.4, +0.5 and +1.2 ps. The ATB and AXI4-Lite inputs are
timed in shift mode from the mean register arrival with no minimum delay,
as the scan_in ports are, and their mission budgets (560 ps of input delay
in the 1250 ps of clk_atb, 750 ps in the 1882 ps of clk_cfg) leave room for
a delay cell: run 023 read 519.6 ps of setup at SS into syncreq_sample. The
shift ECO now also delays the D pins that these inputs reach.

Stages
======

Stages after the ECO (commit 2c5ef7a), SS and FF loaded in one session::

    eco_shift     1382 s  shift hold -98.3 ps before; 15 SI pins and 115
                          synchronizer, beat and port D pins under the 5 ps
                          margin, no other endpoint; 134 delay cells (132
                          in run 023); +5.1 ps after on estimates; 264
                          cells changed or moved, 1,584 nets routed again;
                          violations by iteration 7146 950 444 14 2 2 0
    final           28 s  18,843 um2 of cells, 59% utilization
    final_extract  175 s  setup +19.5 ps, TNS 0; func hold +5.1 ps
    gds             16 s

The flow's single-corner sessions on the final SPEF read shift hold at
+20.9, +7.9 and +3.8 ps at SS, TT and FF. The worst at FF is the
atb_afvalid input into atb_flush_request_reg, which the shift ECO did not
delay, since its own session read it above the 5 ps margin. Signoff read
that path at +2.5 ps at FF in run 023.

Own checks (``make signoff``): check_clocks, check_area (hold buffers 2.26%
of cell area, 3,685 cells; SLVT 3.65% of logic cells; outline and 54.00%
starting utilization), scan_shift (16 of 16 chains), latency (71 of 71)
and xcheck (5 of 5) passed. Excerpt of check_clocks
(reports/clock_arrival.rpt)::

    Mode   Corner   Insertion  Skew     T0  |Offset| max  Plan error max  Result
    func   slow         343.5  69.9  277.9          55.1            18.0  pass
    func   fast         248.0  64.3  197.5          45.1            32.8  pass
    func   typical      277.4  64.4  224.4          47.9            25.0  pass
    shift  slow         384.3  69.9  315.9          55.1            18.0  pass
    shift  fast         272.0  64.3  220.2          45.1            32.8  pass
    shift  typical      307.3  64.4  252.4          47.9            25.0  pass

Insertion is judged in func mode on the late arrival (5% derate); in shift
mode it is reported only. Offsets are the mean of early and late arrivals
less T0, judged against the plan at SS in func mode and reported elsewhere.
Schedule groups, planned and measured offsets (ps, min / mean / max)::

    group  sinks  plan  func SS              func TT              func FF
    S1         5   -60  -55.1 -54.9 -54.9    -47.9 -47.7 -47.6    -45.1 -44.9 -44.8
    S2       592   +30  +17.1 +27.7 +38.2     +5.0 +19.7 +29.0     -2.8 +15.2 +24.2
    S3 wclk    8     0  -18.0  +0.1 +12.4     -7.5  +2.0 +23.3     -5.6  +1.5 +27.7
    S4 rclk    8     0  -17.2  +0.5 +12.9     -7.5  +2.4 +23.8     -5.6  +1.8 +28.2

In shift mode each corner's offsets equal those of func mode at the same
corner. The latest sink at SS is an S2 flip-flop, 38.2 ps after T0. S2 is
32.8 ps off its plan at FF, where the offsets are reported only.

Signoff (``make signoff THREADS=7 SIGNOFF_FLAGS=--record``, commit 2c5ef7a)
===========================================================================

The pending list was empty. Excerpt of the verdict lines::

    PASS  slack        36 of 36 items passed, 599 s
    PASS  clocks       16 of 16 items passed, 2343 s
    PASS  drc          3 of 3 items passed, 1062 s
    PASS  ir           2 of 2 items passed, 920 s
    SIGNOFF PASS dte: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures, against run 023::

    figure                          run 023                run 024
    setup, func, SS                 +19.5 ps               +19.5 ps
    hold, func, SS / TT / FF        +23.2 / +12.4 / +4.8   +23.3 / +12.4 / +4.1 ps
    hold, shift, SS / TT / FF       -1.4 / -2.8 / -3.4     +13.8 / +4.6 / +1.9 ps
    slew, worst signal pin, SS      296.3 ps               296.3 ps (none over 320)
    clock-pin slew, TT              51.1 ps                51.1 ps (none over 60)
    IR drop VDD / VSS (estimates)   1.14% / 1.75%          1.14% / 1.75%
    power at TT (estimate)          94.7 mW                94.7 mW
    cell area (signoff)             \-                     16,508.6 um2
    wire length (signoff)           \-                     982,370 um

The worst shift hold is now the atb_afvalid input into
atb_flush_request_reg at FF (+1.9 ps), the path that the flow read at +3.8
ps. The worst func hold at FF is a record port path into lane 2's port_data
(+4.1 ps). runs/signoff.csv is written from this run.

Views (``make views THREADS=7``, beside the signoff run)
========================================================

Every stage was kept, and ``tests/views/load_views.sh`` loaded each view
once, as in run 023: LEF dte BLOCK 229.392 x 143.370 um with 1,350 signal
pins matching the ports; dte.v linked with 116,342 instances (8 macros) and
117,981 nets; dte_physical.v with 520,519 instances, 404,177 of them
physical-only; Liberty at SS, TT and FF with 2,461 timing arc sets each;
each SPEF read with 26 unannotated drivers, none with loads; the GDS top
cell equal to the LEF size. VIEWS PASS. ``make picture THREADS=7`` drew
doc/images/layout.png from the same final database.

Release status
==============

Run 024 is signed off, and release 1.0 is commit 2c5ef7a. A clean clone at
that commit passed ``.ci/run`` with an empty HOME, 4 of 4 steps, in 23.4
minutes, beside the signoff run (the aim is 20). Not checked: the
ECO route's retry on DRT-1231 was not needed and is untested on a real stop,
and the gap of 2 to 7 ps between the flow's and signoff's shift hold on the
port paths is not explained.
