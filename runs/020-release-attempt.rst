.. ==========================================================================
.. 020-release-attempt.rst: clean-checkout run towards release 1.0
.. ==========================================================================

=====================================
Run 020: clean-checkout release attempt
=====================================

A clean clone of the repository, with build/ linked to an empty folder,
``make placed`` and then ``make extract``, at 7 threads. Synthesis,
floorplan and placement (commit d2710b0, RTL 98585c3) came out equal to run
018's: detail_place +3.3 ps with ideal clocks, and a clock tree stage whose
schedule report matched the trial on run 018's placement line for line.
The later stages were pulled forward as the flow changed, and the stage
hashes kept what had not changed.

Tree and repair (commit 3bd8770 and later), SS, placement estimates::

    clock_tree    358 s  T0 312.8 ps, 320.4 ps after the schedule
                         SRAM sets 317.9 to 330.1 ps (-2.5 to +9.7)
                         S1 266.9 to 267.0 ps (target 260.4)
                         S2 340.6 to 358.1 ps (target 350.4)
    clock_repair         setup +19.3 ps, hold +1.0 ps after legalization

Global route, first with the repair on the routes (commit f1d4987), then
with the SRAM tap nets on the default rule (commit 6c91cda)::

    global_route         no overflow; setup +30.1 ps after the repair on
                         the routes (attempt 1), +30.1 ps (attempt 2);
                         hold -24.9 and -24.3 ps; no slew violation left

Both detailed routes stalled, where run 018's reached no violation at the
sixth iteration::

    run 018              40480 7056 5475 156 8 0
    attempt 1 (f1d4987)  42058 7099 5597 333 163 131 126 118 111 109 105
                         103 103 103 101 101 100 179 128 125 116 116
    attempt 2 (6c91cda)  41191 7169 5619 315 123 97 90 89 89 73 72 68 68 68

The first attempt was blamed on the SRAM tap nets' double spacing, since
each rclk pin lies 24 nm from the macro's VDD bar on M4, and those nets went
back to the default rule. The second attempt stalled as well. The global
route database of the second attempt failed check_placement with 143
overlaps, 7 cells off the rows and 2 off the sites: the repair on the global
routes had added and resized cells without legalizing them. Both routes
were stopped. The repair is now followed by detailed placement and
check_placement (commit 6f5295c). Its first start stopped on DPL-0036: two
wire repeaters of the slew repair stood over the SRAM array, beyond the
default reach. With the reach widened (commit 9bc2431, which gave it as
1200 by 300 um; commit 3ffd8d0 sets 60 um), the stage passed::

    global_route         setup +30.1 ps after the repair, +15.0 ps after
                         legalization (largest move 47.1 um); hold -23.8 ps

The third detailed route was started from that database. It had not
reported its first iteration after 47 minutes (the two earlier attempts
reported theirs at about 35), and it was stopped there, so whether the
legalized database routes clean is not known.

The stop was a misreading. The router's log reaches the file in blocks,
so it stays silent for long stretches: the run 021 routes of the same
database (equal global-route figures, +15.03 ps and a largest move of
47.1 um) showed the same last line, "Init gr pin query", for about 40
minutes while the router held 14 GB and seven cores, and then reached no
violation in 2,935 s. A route is judged by its process (memory and CPU
time) until its log is flushed.

Not reached: extraction, the ECO stages, GDS, ``make signoff`` and ``make
views``. No figure of this run replaces run 018's in the README, and
release 1.0 is not made. Whether the doubled spacing of the nine upper
clock nets played a part in the stalls is not known.
