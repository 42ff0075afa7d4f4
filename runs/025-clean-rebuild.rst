.. ==========================================================================
.. 025-clean-rebuild.rst: clean rebuild of release 1.0, hold miss
.. ==========================================================================

==================================================
Run 025: clean rebuild of release 1.0, hold miss
==================================================

A clean checkout of commit 2c5ef7a (release 1.0) was built on a second
machine of the same kind, with an empty build folder, the limits of the
release and 7 threads: ``make signoff THREADS=7``, 2 h 51 min in all. No
stage was kept. Release 1.0's pass rests on run 024 alone, whose stages up
to the routed ECO were kept from run 023.

Result
======

The signoff run failed on one endpoint, in shift mode at FF::

    FAIL  slack        35 of 36 items passed, 653 s
            fail hold/shift/FF: -0.002438 ns (at least 0), rec_addr[300] to
            u_encoder.g_lane[3].u_lane.port_address[12]/D; 1 of 36931
            endpoints miss, by 0.002438 ns in all
    SIGNOFF FAIL dte (not signed off): 28 passed; failed: slack; not
            applicable: frozen, antenna, rebuilt, levels, faults

check_clocks (insertion 345.7 ps at SS, skew 71.3 ps, T0 280.6 ps, plan
error 16.3 ps at SS and 31.0 ps at FF), check_area, scan_shift (16 of 16),
latency (71 of 71) and xcheck (5 of 5) passed. The record check passed, so
every main figure lay within 2% of runs/signoff.csv.

Signoff's worst slacks all lie on the record port of lane 3::

    setup/func/SS   +17.7 ps  rec_addr[348] to g_lane[3].u_lane.port_address[60]/D
    hold/func/SS    +16.3 ps  rec_addr[300] to g_lane[3].u_lane.port_address[12]/D
    hold/func/TT     +9.3 ps  (same path)
    hold/func/FF     +0.7 ps  (same path)
    hold/shift/SS   +12.9 ps  (same path)
    hold/shift/TT    +5.4 ps  atb_afvalid to atb_master.atb_flush_request_reg/D
    hold/shift/FF    -2.4 ps  rec_addr[300] to g_lane[3].u_lane.port_address[12]/D

Cause
=====

The record inputs are timed from the mean arrival of the port registers.
At FF in shift mode the reference register
(g_lane[3].u_lane.u_queue.g_bank[0].g_entry[1].stored_message[36], behind
clock_leaf_321) is clocked at 204.4 ps. The data passes only the port
buffer input18548 (BUFx2) and reaches the D pin at 243.6 ps, while
port_address[12] is clocked through clock_group_1000 and clock_leaf_19 at
235.1 ps, so the hold requirement is 246.0 ps. Signoff's port_skew item
shows lane 3's port_address[71] at 245.5 ps against a mean of 281.3 ps at
SS: the port registers of one lane spread from about 31 ps before the mean
to 24 ps after it.

The record port's minimum path has almost no delay of its own, so the hold
repair pads it with delay cells, which cost the same paths their setup at
SS. The worst setup path::

    rec_addr[348]       input 470.0 ps after the reference register at 306.5 ps
    input18600          BUFx2      49.8 ps
    hold_delay_325023   HB4xp67   208.6 ps
    hold_delay_425024   HB4xp67   113.3 ps
    port_address[60]/D  arrives 1151.7 ps, required 1169.4 ps
                        (clocked at 276.7 ps behind clock_leaf_21), +17.7 ps

Repeatability
=============

The stages repeated runs 020 to 023 exactly through clock_repair (leaves
split 121, 4 and 0; tree repair +19.89 ps of setup and +1.92 ps of hold),
and differed from global_route on. Setup and hold at each stage (ps)::

    stage           rebuild            release (runs 023 and 024)
    global_route    +18.95 / -24.21    +16.7 / -24.0
    extract          -4.34 / -28.20     -0.4 / -21.4
    eco_extract      +8.25 /  +4.85    +26.0 / -1.3 (run 021)
    final_extract    +8.25 /  +5.00    +19.5 / +5.1
    signoff setup   +17.7              +19.5

Stage times: global_place 820 s, clock_repair 379 s, global_route 383 s,
detail_route 2,539 s, eco 1,373 s, eco_shift 1,226 s, signoff run 2,282 s.

Outcome
=======

Release 1.0 was signed off by run 024 alone, and a clean rebuild of its
commit fails by 2.4 ps. The flow does not repeat from global_route on, and
the port registers are clocked too far from the mean arrival that the port
budgets count from. Both are taken up in the next flow change.
