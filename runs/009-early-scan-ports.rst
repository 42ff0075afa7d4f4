.. ==========================================================================
.. 009-early-scan-ports.rst: early check of the CI flow on scan ports
.. ==========================================================================

=========================================
Run 009: early check and the scan ports
=========================================

The first clean-clone run of the CI script (commit 86e9bbc) passed the
signoff bench and mutants, the flow through global placement and the
floorplan check, and failed the early check on ``global_place.odb``::

    FAIL  exceptions   2 of 3 items passed, 124 s
            fail paths: 2 of 24 exceptions match no path in any mode:
            set_max_delay at constraints/func.sdc:194, set_false_path at
            constraints/func.sdc:195

Those two lines bound ``scan_out``, which is still tied low before the
chains are stitched, so they cover no path. On the stitched database the
same check then found the chain inputs unconstrained::

    FAIL  constrained  18 of 19 items passed, 110 s
            fail input_delay/func: 16 inputs have no set_input_delay:
            scan_in[0], scan_in[10], ...

In mission mode ``scan_in`` reaches only SI pins, which scan_enable at 0
deselects, and a chain may start in any of the three clock trees. func.sdc
now bounds ``scan_in`` like ``scan_out``, with its reason and a crossing
entry of scheme ``other``, and ``make ci`` runs the early check on
``scan_stitch.odb``, the placed database with the chains stitched::

    PASS  placement    2 of 2 items passed, 11 s
    PASS  exceptions   3 of 3 items passed, 119 s
    PASS  constrained  19 of 19 items passed, 119 s
    PASS  sdc          25 of 25 items passed, 120 s

The second clean-clone run (commit c897d64) passed every step::

    step ci-signoff: passed
    step ci-place: passed
    step ci-early: passed
    step ci-floorplan: passed
    4 passed, 0 failed

It took about 35 minutes, most of it global placement on 4 threads, which
is over the 20-minute aim. The lock check was not applicable in the clone,
which had no locked files beside it; it passes in the checkout.
