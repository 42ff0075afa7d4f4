.. ==========================================================================
.. 014-tree-schedule-fix.rst: own tree with the schedule fixes, stopped
.. ==========================================================================

=====================================================
Run 014: schedule and shift-balance fixes, stopped
=====================================================

``make signoff THREADS=8`` in the build folder, from the placed database of
run 011 (unchanged, byte for byte). The stage scripts it ran were those of
commit 1b62c2f; the run was started before that commit, with the Makefile
of commit 6270047.

The clock tree stage now judges every schedule set on the finished tree
before any edit, climbs each set to the highest pin whose whole fanout it
holds, and gives scan_clk repeaters and a shift-mode balance. On placement
parasitics at SS it gave::

    T0, mean of unscheduled flip-flops    314.4 ps
    S1 (plan -60)                         tapped, -56 ps
    S2 (plan +30)                         delay ahead of its two gates
    SRAM taps (plan 0)                    +1 to +42 ps, sram_6 worst
    shift mode, mean arrival per tree     core 354.1, cfg 276.0 -> 352.5
                                          (5 delay buffers), atb 338.5 ->
                                          353.6 (1 delay buffer)

The run stopped at the ECO stage: its make had read the Makefile before
the extract stage was added, so the ECO stage found no SPEF. Run 015 took
the same flow from the floorplan on instead, with the power stack fix.

Two findings of this run's trials decided the later flow:

- The DEF of run 013's ECO database held 1,370 patch shapes against 224,959
  in the detailed router's database: extract_parasitics, run in the ECO
  session, had dropped them before the database was written. Extraction
  now has a session of its own (extract stage).
- On run 013's routed database, timing read on a SPEF in a separate
  session gave setup -72.1 ps and hold -40.9 ps; the same routes extracted
  inside the session gave +149.0 and -22.6. Run 015 then showed the SPEF
  figure equal to signoff's (-44.2 ps both). The final stage still reports
  the in-session figure, which is not to be read as timing.
