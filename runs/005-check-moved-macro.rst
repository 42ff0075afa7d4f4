.. ==========================================================================
.. 005-check-moved-macro.rst: floorplan check on a database with a moved SRAM
.. ==========================================================================

==========================================
Run 005: floorplan check on a moved SRAM
==========================================

The floorplan check was tried on a copy of run 004's global placement in
which the southeast SRAM (``u_trace_buffer.burst_fifo.group[1].bank[3]``)
had been moved 5 um west::

    make check_floorplan CHECK_DB=<copy with the moved SRAM>

It failed, as it must::

    check_floorplan: FAIL  sram_grid: 2 rows by 5 columns
    check_floorplan: FAIL  sram_flush: east gap 5.000 um, north gap 0.030 um
    check_floorplan: FAIL  sram_channels: channels 6.000 6.000 1.000 -3.360 6.000 um, target 6.0
    check_floorplan: FAILED sram_grid, sram_flush, sram_channels
    make: *** [Makefile:113: check_floorplan] Error 1

The first version of the check took the east gap from the east column of
the north row only, and so missed the moved SRAM. It now takes the largest
gap over both rows. On the unchanged databases of run 004 every check
passes (``make ci`` at global placement, and on placed.odb with the chains
stitched).
