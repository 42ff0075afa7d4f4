.. ==========================================================================
.. 036-slew-repair-signoff.rst: shift ECO, slew repair and signoff
.. ==========================================================================

==========================================================
Run 036: shift ECO, slew repair and signoff of commit 1f1c726
==========================================================

A clean clone of main with a copy of run 035's build folder and 12
threads. Every stage up to the routed ECO and its extraction was kept by
content hash, so the placement, tree and routing are run 033's and the
ECO is run 034's. The run went in three steps:

1. ``make eco_shift THREADS=12`` on commit 8ba2473, whose shift ECO gives
   the port margin of 11.3 ps to the SI pins fed from scan_in (commit
   a190572).
2. ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` on commit 83e300d,
   which adds the extraction of the shift ECO's database and the slew
   repair stage before the via repair. The shift ECO was kept by content
   hash from step 1.
3. The same command on commit 1f1c726, which only removes the two pending
   rows that step 2 showed to be mended. Every stage was kept.

Shift ECO
=========

The shift ECO found 2 SI pins and 6 synchronizer and beat D pins under
5.0 ps, and 64 port-fed D pins and 15 scan_in-fed SI pins under 11.3 ps,
and put in 104 delay cells. The SI pin that run 035 missed took two
HB4xp67 cells::

    shift_hold: u_trace_buffer.packer.group[1].address[1]/SI   47.29 ps hold, 6638.99 ps setup, 2 cells of HB4xp67_ASAP7_75t_R

Its detailed route ended with 0 violations (6,689, 914, 424, 1, 0 over
its iterations), in 1,630 s.

Slew repair
===========

A trial of the stage's edit on run 035's final database and its
extraction, with the route left out, chose _078658_ alone and moved its
32 loads over 280 ps to one BUFx6f. In the run, on the extraction of the
shift ECO's database::

    eco_slew: 4 nets with loads over 280.0 ps
    eco_slew: _021916_ driver _121607_/Y at 279.6 ps, 2 loads up to 284.8 ps, left to the driver
    eco_slew: _017196_ driver u_encoder.u_merge.select_end[9]/QN at 282.6 ps, 9 loads up to 287.2 ps, left to the driver
    eco_slew: _002783_ driver u_trace_buffer.packer.write_enable[1]/QN at 276.3 ps, 1 loads up to 288.6 ps, left to the driver
    eco_slew: _078658_ driver _145531_/Y at 119.0 ps, 32 loads up to 350.2 ps moved to slew_buffer_132965 on slew_net_132962 at 109.07 80.30
    eco_slew: 1 buffers, 3 nets listed

On placement estimates the moved loads read at most 85.4 ps, with 118 ps
or more of hold and 187 ps or more of setup. The route of the change (the
two nets and the 1,318 scan enable nets that every ECO route takes again)
ended with 0 violations and 0 antenna violations. A session of the flow on
the final database and its extraction then found no load of either net
over 250 ps; the three listed nets read 284.6 to 288.6 ps, under the limit
of 320.

Via repair
==========

The via repair found the same two clock-gate CLK pin cuts as in run 035
(clock_tap_net_911 and clock_tap_net_927), blocked them, and ended with 0
pairs and 0 router violations in 1,410 s.

Stages
======

Times (s) and the flow's own figures::

    eco_shift           1630   104 delay cells, 0 router violations
    eco_shift_extract    296   setup +23.93, hold +4.49
    eco_slew            1645   1 buffer, 0 router violations
    via_repair          1410   2 cuts blocked, 0 router violations
    final                 48
    gds                   26
    final_extract        327   setup +22.65, hold +4.49

Result
======

Step 2 ended::

    FAIL  electrical   13 of 14 items passed, 937 s
            fail pending/slew/*: nothing fails under the pending row dte:electrical:slew/*: remove the row
    FAIL  slack        36 of 37 items passed, 941 s
            fail pending/hold/shift/FF: nothing fails under the pending row dte:slack:hold/shift/FF: remove the row
    SIGNOFF FAIL dte (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed, and every item of electrical and slack but the
two pending rows. Its figures: setup +22.6 ps at SS (u_config_regs
.live_high[1][13] to lane 2's drop_run[4]), func and shift hold +20.7 /
+12.3 / +4.5 ps at SS / TT / FF, shift setup +5,947.2 ps at SS, worst data
slew 288.6 ps at SS (limit 320), clock-pin slew 55.6 ps at TT (limit 60),
IR drop 1.09% on VDD and 1.67% on VSS, power 94.14 mW at TT, die 32,888
um2, 0 nets above M7, 0 router violations. IR drop and power are
estimates, since the SRAMs are counted at their stated 2 mW.

The own checks passed: check_clocks on final.odb (insertion 349.0 ps at
SS, skew 70.0 ps, clk_cfg +8.5 ps from clk_core's mean at SS, S3 and S4
within 13.6 ps of plan), check_area (hold cells 2.08% of standard-cell
area, 3,495 cells; SLVT 3.29% of logic cells; starting utilization
54.17%), scan_shift (16 of 16 chains), latency (71 of 71) and xcheck (5
of 5).

Step 3, with the two rows removed and every stage kept, ended::

    PASS  electrical   13 of 13 items passed, 1117 s
    PASS  slack        36 of 36 items passed, 1128 s
    PASS  drc          3 of 3 items passed, 1769 s
    PASS  clocks       16 of 16 items passed, 3848 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dte: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures equal step 2's (the only one that differs is the RTL
simulation's run time), and the own checks passed again with the same
figures. The lock is not applicable in a clone outside the project's
folder; ``signoff run --only lock`` in the project's own folder passed (2
of 2). runs/signoff.csv holds this run's figures.

``make views THREADS=12`` on the final database, with every stage kept,
wrote each corner's Liberty model in a session of its own and loaded every
view: VIEWS PASS, 117,385 instances linked, 1,350 LEF signal pins matching
the netlist, 24 unannotated drivers in each SPEF, none with loads.
``make picture`` drew doc/images/layout.png from the same database.
