.. ==========================================================================
.. 012-first-signoff.rst: first whole signoff run on the routed layout
.. ==========================================================================

==============================================
Run 012: first whole signoff run
==============================================

``make signoff`` was run once on the routed database and GDS of run 011
(commit 98f099e, stock clock tree). Its stages were up to date in the build
folder, so it did not rebuild from a clean checkout. It ran every check of
``signoff`` and then the own checks.

Checks that passed
==================

lock, design, size, structure, equivalence, RTL against netlist, crossings,
bench (18 of 18), coverage (100% of lines, 99.2% of branches), mutants (29 of
30 and 20 of 20), and the layout checks placement, macros, grid, antenna,
parasitics and corners. Their pending rows are removed. The logic checks had
first been run on the globally routed database, which showed that the
lockup latch entry and the chain input crossing matched nothing, since no
chain leaves its tree and the mission constraints now time scan_in.

Misses
======

Timing, SS with 5% OCV on extracted parasitics::

    fail setup/func/SS: -0.055628 ns, u_encoder.g_lane[2].u_lane.u_queue.stored_index[1]/QN
         to u_encoder.u_merge.select_message[383]/D; 790 of 37178 endpoints miss
    fail hold/func/SS: -0.07686 ns, ...g_entry[0].stored_message[24]/QN
         to u_encoder.g_lane[2].u_lane.overflow_e2_count[8]/SI; 1094 of 37146 endpoints miss
    fail hold/shift/SS: -0.1768 ns, u_trace_buffer.async_fifo.release_pointer[3]/QN
         to u_trace_buffer.async_fifo.release_sync.stage1[3]/D; 1658 of 37178 endpoints miss

The func hold misses are chain paths between flip-flops whose clocks arrive
up to 150 ps apart on the stock tree. The shift misses are functional D
paths, which the shift constraints time although scan_enable deselects them.
The flow's own report after fill read +92.7 ps of setup on the same layout,
so its extraction and signoff's differ by about 150 ps on the merge select
paths, and the ECO stage cannot trust the flow's figure.

Electrical: the select pins of the clock muxes see up to 677 ps of slew
against 320 ps, because the scan_mode net stays under case analysis during
repair and is never buffered.

DRC: seven rule classes that a stock block does not have, listed in the
pending row, and 21 wire pieces of the database missing from the GDS. The
merge log has exactly 21 warnings of the form::

    Warning: Joining path (or parts of it) because of short-edged begin or end
    segments (layer M2 (20/0), first point 243540,6660)

The reader's option for joined paths gives the same merged M2 geometry, so
it is not yet known which piece the check misses.

Routing: the routing check found 18,428 corner spacing violations (1,809 on
M2, 12,812 on M3, 3,607 on M4, 197 on M5, 3 on M6) and 37 end-of-line and
spacing violations, where the detailed router had ended with none. Many
involve the skew schedule's delay buffer nets (``S2_11_clock`` and others).
The cause is not yet found.

Gate level: every run failed on one testbench check, that scan_out stays
low in func mode::

    ERROR at 41.835 ns: scan_out is 1ea7 in func mode

The interface specification says that scan_out carries the last flip-flop
of each chain in func mode and has no meaning, so the check was wrong and
is removed. Power and IR drop need the workload on the final netlist, so
they did not run.

The run ended::

    SIGNOFF FAIL dte (not signed off): 11 passed; failed: placement, macros,
    grid, antenna, corners, parasitics, sdc, constrained, exceptions; open:
    gatesim, routing, power, ir, drc, lvs, slack, clocks, electrical, record

Every check in the failed list failed only on its own pending row, because
it passed. With those rows removed and the testbench fixed, the gate-level
runs passed 24 of 24, power read 94.0 mW and IR drop 1.45% (10.1 mV), both
estimates that rest on the SRAM's typical view and its stated 2 mW.

Own checks
==========

The own checks ran after the signoff run in the same ``make signoff``:

============  ======  ==========================================================
Check         Result  Figures
============  ======  ==========================================================
check_clocks  fail    func SS: insertion 512.8 ps, skew 111.0 ps, T0 383.6 ps,
                      S1 -20.7, S2 +37.6, S3 and S4 +49.8 ps mean offsets
check_area    pass    hold buffers 6.97%, SLVT 3.6%, 233.28 x 145.80 um, 54.04%
scan_shift    pass    16 of 16 chains on the final netlist, 22,120 shift cycles
latency       pass    25 of 25
xcheck        pass    5 passed, 0 failed: no control output unknown after reset
============  ======  ==========================================================

``make signoff`` then stopped with ``Error 1``, as it must while a check
fails. It took about 100 minutes, of which the signoff run took 77.
