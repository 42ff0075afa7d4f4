.. ==========================================================================
.. 029-trial-and-clock-alignment.rst: flow trial and clk_cfg balance
.. ==========================================================================

======================================================
Run 029: flow trial of dcd7ace and the clk_cfg balance
======================================================

A clean clone of commit dcd7ace, the flow after run 028 on the frozen RTL,
with an empty build folder and 7 threads: ``make signoff THREADS=7``. It ran
beside the RTL and constraint work of issue 22 and was stopped after the
shift ECO, to leave the machine to run 030. Trials of the clk_cfg balance ran
on copies of its build folder.

Repeatability
=============

The run's global_route.odb has MD5 5fb92a9b, the same database that two
sessions of commit b6dc07b wrote from run 027's scan_stitch.odb in the
previous session (run 028 record). This session started on a machine with
an empty cache, so the flow repeated byte for byte from synthesis through
global routing across sessions at 7 threads.

Stages
======

Times (s) and the flow's own figures. The machine also ran the trials below
and testbench builds, so the times are longer than run 027's::

    synth 147, floorplan 97, global_place 430, scan_stitch 27, detail_place 165
    clock_tree 543     1 far clk_cfg or clk_atb flip-flop given a leaf buffer
    clock_repair 554
    global_route 512   setup +28.90, hold -34.96, no overflow
    detail_route 3441  0 violations
    extract 225
    eco 1875           +25.03 / +5.03 after the edits
    eco_extract 241    setup +21.61, hold +3.33
    eco_shift 1667     +5.04 shift hold after the edits

The final stages and the signoff run were not run, so the far-sink leaf
buffer and the V1.S.2 marker of run 028 are judged in run 030 only.

clk_cfg balance
===============

clk_core and clk_cfg are aligned at the pins, and each budget counts from
its own clock's mean arrival, which lay about 64 ps apart. Three trials
balanced clk_cfg with a chain of buffers ahead of the mission input of its
root mux, u_cfg_clock_mux/A1.

In the clock-tree stage, with each trial chain judged on the arrivals
without a fresh estimate, the chain of 11 BUFx2 was picked and came out
107 ps late once estimated. Judged on a fresh estimate each, 4 BUFx2 were
picked: +1.6 ps at SS, but -22.7 ps at FF. The tree stage loads SS alone, so
it cannot see the FF miss.

In the clock repair stage, where SS and FF are both loaded, the chain grows
one buffer at a time::

    buffers   SS (ps)   FF (ps)
    0         -64.7     -62.1
    1         -44.9     -50.6
    3         -14.8     -32.4
    4          -0.3     -23.6
    5         +14.3     -14.7    kept, last buffer BUFx2
    6         +28.8      -5.9

The two trees differ by almost the same time at SS and FF, because the
difference is mostly wire, while each BUFx2 of the chain adds 14.5 to 19.8 ps
at SS and 8.8 to 11.5 ps at FF. A chain of cells therefore cannot meet both
corners, and five buffers miss least. Global routing of that trial gave setup
+29.48 ps and hold -36.90 ps, against +28.90 and -34.96 without the chain,
so the paths between clk_core and clk_cfg did not become critical.

check_clocks on that trial's clock_repair.odb read the two means +15.2, -2.9
and -14.5 ps apart at SS, TT and FF, within the 20 ps limit that the
specification derives in section 8.2, and the AXI4-Lite port paths met their
budgets counted from clk_core's mean by +69.5, +45.2 and +41.3 ps. With the
limit set to 5 ps and the AXI4-Lite input budget to 1,850 ps in a copy of
the constraints, the same check failed both items at SS and FF.

Checks
======

check_floorplan on this run's global_place.odb now fails keep_out, taps and
chains (16,880 flip-flops not stitched), where it used to print skips and
pass. On its placed.odb all 16 checks pass.

check_area on this run's eco_shift.odb counted 3,741 hold cells (2.29% of
cell area) with the old name pattern and 3,844 (2.35%) with the new one,
which adds the ECOs' hold_delay and shift_hold cells.
