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

Gate level: every run failed on one testbench check, that scan_out stays
low in func mode::

    ERROR at 41.835 ns: scan_out is 1ea7 in func mode

The interface specification says that scan_out carries the last flip-flop
of each chain in func mode and has no meaning, so the check was wrong and
is removed. Power and IR drop need the workload on the final netlist, so
they did not run.
