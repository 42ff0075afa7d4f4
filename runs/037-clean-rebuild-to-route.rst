.. ==========================================================================
.. 037-clean-rebuild-to-route.rst: clean rebuild of commit 1f1c726 to routing
.. ==========================================================================

=========================================================
Run 037: clean rebuild of commit 1f1c726, to detailed route
=========================================================

A clean clone of commit 1f1c726 with an empty build folder and 12
threads: ``make detail_route THREADS=12``, started at about 08:50, beside step 3
of run 036's signoff and later beside a CI run. It asks whether a build
with no stage kept gives the databases that run 036 signed off, whose
stages up to detailed route were kept by content hash from run 033 (a
clean clone of commit d96ebbb's tree, whose stage inputs are the same
content). It stops at detailed route, so that it ends within the session;
the ECO stages and signoff take about 3.5 more hours at 12 threads.

Result
======

Each stage's database, compared by SHA-256 with run 033's (the same files
that run 036 kept)::

    stage database     run 033           run 037           result
    synth.v            65cdfbf2a8b1339b  65cdfbf2a8b1339b  same
    floorplan.odb      3d1467c3d01035f3  3d1467c3d01035f3  same
    scan_swap.odb      357ce7325413c4e0  357ce7325413c4e0  same
    global_place.odb   2ac6144b828d2abc  2ac6144b828d2abc  same
    scan_stitch.odb    008684ad5c0ea70d  008684ad5c0ea70d  same
    placed.odb         5485b3a749ba07ba  5485b3a749ba07ba  same
    clock_tree.odb     a7c57b9bd00bf397  a7c57b9bd00bf397  same
    clock_repair.odb   bba8c081ea1efd1b  bba8c081ea1efd1b  same
    global_route.odb   a278c94f4f53bcbe  a278c94f4f53bcbe  same
    detail_route.odb   5e3a04d1734c7e89  5e3a04d1734c7e89  same

(the first 16 hex digits of each hash). Every database up to the detailed
route is byte for byte run 033's, and so the one that run 036 built on.
The detailed route ended with 0 violations. The machine, the thread count
and the tool versions were those of run 033; another machine was not
tried. The routed ECO, the shift ECO, the slew repair, the via repair and
the final stages were not run on this build, so it is not shown that they
repeat; run 026 found every stage of that time repeatable at a fixed thread
count once optimize_mirroring was removed, but those stages were not
compared then either.

Times (s)::

    synth            175
    floorplan        111
    scan_swap          8
    global_place     820
    scan_stitch       25
    detail_place     226
    clock_tree       664
    clock_repair    1219
    global_route     518
    detail_route    2859

The times are longer than run 033's (global_place 820 s against 570),
since signoff and CI ran beside it.
