.. ==========================================================================
.. 031-sram-tap-guides.rst: SRAM clock tap guides on run 030's placement
.. ==========================================================================

=========================================================
Run 031: SRAM clock tap guides on run 030's placement
=========================================================

A clean clone of commit 41afdc3 with run 030's build folder copied in and 7
threads: ``make signoff THREADS=7 SIGNOFF_FLAGS=--record``. The stages
from synthesis to clock_repair were kept by their hashes, so global routing
and everything after it ran on run 030's placement and trees. The run was
stopped in the ECO stage, because run 030's signoff had meanwhile shown
that its die is over the ceiling (run 032 record). The tap fix was judged
on detail_route.odb.

Cause
=====

In run 030 the southeast macro (group 1 bank 3) had its wclk and rclk 32.0
and 31.5 ps late at SS, and its wdata_in[4] missed hold at FF by 12.34 ps
in signoff. The routed tap nets, read from run 030's final database::

    net                        M2     M3     M4    M5     M6     um
    sram_3 (north, column 3)   \-     0.0    2.0   12.0   44.8   58.8
    sram_6 (south, column 2)   26.5   15.7   6.0   \-     \-     48.2
    sram_7 (south, column 3)   41.3   20.4   5.8   0.1    \-     67.6

The global router's guides already held these layers, although the flow
gives clocks M4 to M7. The router applies the clock range only to clock
nets that it judges non-leaf (its binary has a
``GlobalRouter::isNonLeafClock``), and the tap nets, which drive the
macros' rclk, evidently got the signal range instead. This was inferred
from the guides, not read in the tool's source. The south row's pins lie
beside the channel between the rows, and there M2 was the shorter path. About 41 um of M2 at
46 ohm/um into 50 fF of clock pins gives the 223.4 ps of slew at TT, where
the north row's M6 routes read 33 to 98 ps.

Fix
===

global_route.tcl now draws each SRAM tap net's guides again after the
router (commit 41afdc3): a via stack at the tap, M5 along the array's west
edge to the pins' row, M6 over the macros, and M5 and M4 down to the pins.
The M5 and M6 guides are three gcells wide. The log names the lower layers
that the router had taken::

    global_route: sram_6_clock_tap_net_1375 guides redrawn over M5 and M6
      (the router's took 50 gcells of M2, 31 of M3)
    global_route: sram_7_clock_tap_net_1423 guides redrawn over M5 and M6
      (the router's took 76 gcells of M2, 40 of M3)

Result
======

The router's figures repeated run 030's (same placement). Detailed routing
ended with 0 violations in 4,426 s, beside run 032's early stages. Every
tap net followed its guides: sram_7 routed 46.4 um of M6 and 11.7 um of M5,
and no tap net has more than 0.4 um below M4.

=========================================  =========  =========
Routed database                            run 030    run 031
=========================================  =========  =========
group 1 bank 3 rclk slew, TT (ps)          223.4      106.2
group 1 bank 2 rclk slew, TT (ps)          152.4      82.1
group 1 bank 3 rclk arrival, TT (ps)       281.5      230.3
S3 worst offset from plan, SS (ps)         32.0       20.2
S4 worst offset from plan, SS (ps)         31.5       20.1
extract stage, hold before the ECO (ps)    -12.93     -9.31
=========================================  =========  =========

The slew and arrival figures are from a probe session at TT on the
extracted database. Run 030's column is from its final database (probe) and
eco.odb (check_clocks); its tap nets there are those that its detailed
router drew. Run 031's column is from detail_route.odb. check_clocks (the project's script at commit
f12736b) passed at SS and FF on run 031's detail_route.odb. The far columns
now arrive early rather than late: bank 3 of both rows lies 20 ps ahead of
plan at SS, because the tree stage tunes the taps on M5 wire estimates and
the routes run mostly on M6. The SRAM figures are estimates, since the SRAM
model is typical only.

Not run: the ECO stages, the signoff run and the own checks on a final
database. The fix is carried into run 032.
