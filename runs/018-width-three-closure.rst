.. ==========================================================================
.. 018-width-three-closure.rst: width-3 RTL through the new tree and hold flow
.. ==========================================================================

===================================================
Run 018: frozen width-3 RTL to GDS with the new tree
===================================================

Commit fa4fe9a (flow scripts of commit bb5b41d), ``make final_extract gds
THREADS=7`` with the build folder given on the command line, in the main
checkout with no uncommitted change to rtl/, flow/ or constraints/. The RTL
is that of commit 98585c3, frozen. Synthesis, floorplan and global placement
were made by the same commands earlier in the session and kept, since their
inputs had not changed. Times are at 7 threads, with other jobs beside.

Flow, stage by stage (SS unless named)::

    synth          131 s  106,959 cells
    floorplan       68 s  core 225.936 x 141.210 um, die 229.392 x 143.370 um
    global_place  1100 s
    detail_place   142 s  113,611 instances, 56.2%; setup +3.8 ps with ideal
                          clocks
    clock_tree     669 s  97 gates and 155 clones; T0 312.8 ps on placement
                          parasitics; S1 +6 ps, S2 -1 to +21 ps; sram_6 and
                          sram_7 +41 and +45 ps off plan
    clock_repair   540 s  setup +27.6 ps after repair (margin 40); hold:
                          1,936 endpoints at 15 ps took 199 cells, then 777
                          SI endpoints at 5 ps took 777; hold +1.0 ps and
                          setup +24.4 ps after legalization
    global_route   138 s  no overflow, 1,178,694 um; setup -18.7 ps, TNS
                          -175 ps; hold -15.9 ps (estimates)
    detail_route  3048 s  0 violations, 969,999 um, peak 17.9 GB
    extract               setup -48.6 ps, TNS -693 ps; hold -13.2 ps at FF
    eco                   143 func hold endpoints, 125 cells added, 250
                          nets routed again, 0 violations
    eco_extract    201 s  setup -45.8 ps; hold -1.6 ps at FF
    eco_shift             shift hold -58.8 ps, TNS -688 ps before; 27
                          endpoints, 33 cells added, 66 nets routed again

Against run 015 the tree's repair added 976 hold cells instead of 17,711,
and the routed ECO 125 instead of 2,837. The chains ordered by clock gate,
the 5 ps margin on shift paths and the HB4xp67 cells made the difference
(run 017).

The flow's own figures after routing now come from a SPEF read back per
corner. Setup moved from +24.4 ps after the tree's repair to -18.7 ps on
global routes and -48.6 ps on the extracted routes, a gap of 73 ps from the
post-tree estimate to the routed database, against the 40 ps setup margin of
the tree's repair, which it did not reach (+27.6 ps).

The worst setup paths after routing start at the lane queues' stored
stream numbers (stored_index) and end at the merge's select and snapshot
registers (44 of the first 60 failing endpoints), with lane port_size into
the E1 base registers and the crossbar's chunk_length into the packer next.
On the worst, a stored_index flop of clock-to-output 90.7 ps drives three
placement buffers in a row (BUFx6f, then two BUFx5 with 25 to 30 loads
each, 61, 141 and 155 ps), whose 96 ps slew then costs the next gate 126
ps. The chunk_valid path of run 015 is gone.
