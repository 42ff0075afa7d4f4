.. ==========================================================================
.. 021-release-run.rst: clean-checkout run to signoff, release 1.0
.. ==========================================================================

==========================================
Run 021: clean-checkout release run to signoff
==========================================

The clean clone of run 020, with build/ linked to the folder that run 020
had started empty, at 7 threads. Synthesis to clock_repair are run 020's:
their stamps matched, since the content of their inputs had not changed.
From global_route on, every stage ran in this run: ``make extract`` at
commit 1539c59, then ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` at
commit 30de57b (two earlier starts at commits 52b6769 and a0e27e1 stopped
in the ECO's detailed route, see below). At the release commit
``make signoff`` skips every stage named here, because their inputs are
equal in content.

Routing
=======

Global route (commit 1539c59; repair on the routes, then legalization with a
reach of 60 um) and detailed route, SS unless named::

    global_route   510 s  no overflow, 1,181,925 um; 977 setup endpoints
                          repaired (1,037 cells resized, 978 of them to
                          another threshold voltage, 129 buffers), 14 slew
                          repairs; largest move 47.1 um; setup +15.0 ps,
                          hold -23.8 ps (estimates)
    detail_route  2935 s  violations by iteration 42228 7151 5365 213 20 0
    extract        160 s  setup +5.6 ps, TNS 0; hold -20.8 ps (SS and FF
                          loaded)

The global-route figures equal run 020's third attempt, whose route was
stopped after 47 minutes with "Init gr pin query" as its last line. This
route showed the same last line for about 40 minutes while the router held
14 GB and seven cores, then reached no violation: the log is flushed in
blocks.

Global route without the repair (candidate)
===========================================

Beside the release run, a second clone at commit 1539c59 took the same
clock_repair database through the global route with the repair on the
routes removed (run 018's global route, with the upper clock nets at double
spacing), and through the detailed route and extraction, at 7 threads::

                                release (repair)   candidate (no repair)
    global route, setup         +15.0 ps           -25.9 ps
    global route, hold          -23.8 ps           -24.3 ps
    detailed route              0 after 5 iter.    0 after 5 iter.
                                (2,935 s)          (2,961 s)
    extracted, setup            +5.6 ps            -39.8 ps
    extracted, hold             -20.8 ps           -19.5 ps

The repair on the global routes is worth 45 ps of setup on the extracted
routes and costs no routing time, so it stays. The double spacing of the
nine upper clock nets routed clean in both.

ECO route and DRT-1231
======================

The first start of ``make signoff`` (commit 52b6769) stopped in the ECO's
detailed route, 20% into its first iteration, with DRT-1231: the SE pin of
a lane queue flop had no access point. Its net was not among those the ECO
had changed. The retry of commit a0e27e1 removed the wires of every cell
beside a changed cell (2,787 more nets) and, on DRT-1231, the wire of the
named pin's net before routing again. The same pin stopped the first
attempt. It was not beside a changed cell (a probe of the legalized ECO
database listed its neighbours as before the ECO). With its net's wire
removed, the second attempt stopped on the SE pin of another scan flop, and
the third, after its first iteration (8,105 violations), on a third. Commit
30de57b drops the neighbour nets, removes the wire of every net on an SE
pin (1,320 nets) before the route, and allows five attempts.

