.. ==========================================================================
.. 034-eco-on-run-033.rst: the ECO stages of commit cc793de on run 033
.. ==========================================================================

==================================================
Run 034: the ECO stages on run 033's detailed route
==================================================

A clean clone of commit cc793de, whose flow, constraints and RTL are those
of commit d96ebbb, with a copy of run 033's build folder and 12 threads:
``make signoff THREADS=12 SIGNOFF_FLAGS=--record``, started at 00:56. Every
stage up to the extraction was kept by content hash, so the run began at
the ECO. It was stopped at the final stage, once the via repair stage of
commit 0de8bca was ready, and run 035 went on from its shift ECO.

Stages
======

Times (s) and the flow's own figures, from the logs::

    eco          5900   setup: 31 endpoints, 23 cells resized, +11.95 -> +25.00
                        hold: 147 port-fed D pins under 11.3 ps, 148 delay
                        cells; slew: 8 nets over 280 ps, 6 cells swapped;
                        327 cells added, 1,988 nets routed again
    eco_extract   350   setup +23.99, hold +4.85
    eco_shift    1739   shift hold -132.10 -> +5.04 ps, 101 delay cells,
                        1,506 nets routed again, 0 router violations

The ECO's detailed route stopped three times with DRT-1231 (a pin without
an access point, on u_encoder.u_merge.start[4]/D and on the SI pins of two
lane queue flops). Each time the retry of the route took the named net's
wire away and routed again, and the fourth attempt completed. This is the
first time that the retry ran on a real stop.

That fourth attempt ended with 2,195 router violations, unchanged from its
11th to its 64th iteration: 1,121 of them are rechecks, and 463 involve
VSS. The stage does not judge the count. The shift ECO's route works on
the whole database and ended with 0 violations, as in run 030, whose ECO
left 292. The ECO stage therefore relies on the shift ECO's route to clear
its violations, which is listed as a weakness in the README.

Stopped before the final stage. Not run: the final, extraction, GDS and
signoff stages of this commit.
