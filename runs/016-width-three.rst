.. ==========================================================================
.. 016-width-three.rst: width-3 netlist through the run 015 tree and repair
.. ==========================================================================

=========================================================
Run 016: MERGE_WIDTH 3 on run 015's flow, stopped at repair
=========================================================

Commit 1eb7d00 with MERGE_WIDTH set to 3 in the package, ``make
global_route THREADS=7`` in an empty build folder. The flow scripts were
those of run 015.

Synthesis counted 106,136 cells (15,760 um2), against 112,585 at width 4
in run 007. The floorplan sized the core from that netlist::

    floorplan: cells 14853.6 um2, SRAMs 2247.2 um2, taps 106.8 um2 (estimate)
    floorplan: core 225.936 x 141.210 um, die 229.392 x 143.370 um, 523 rows

Placed, the block had 113,366 instances at 56.2% utilization, and setup at
SS with ideal clocks was +5.7 ps (merge start to snap_pair).

The tree stage gave T0 312.2 ps on placement parasitics. S2 ended at 335 to
361 ps against a target of 342, and sram_6 and sram_7 were 38 and 33 ps
late. Setup repair then reached +38.7 ps, but hold repair stopped::

    [INFO RSZ-0046] Found 16007 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 17138 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

At width 3 the design has fewer instances, so the cap of 15% is lower than
run 015's 17,711 buffers. A reading of this tree before repair (one corner a
session, 15 ps margin) found 15,995 endpoints at FF and 3,183 at SS. At FF
13,483 of them were scan shift paths (SI pins), 1,655 functional D pins
and 856 SRAM inputs. Run 017 takes up the causes.
