.. ==========================================================================
.. 035-via-repair-signoff.rst: via repair and signoff of commit c45580d
.. ==========================================================================

==================================================
Run 035: via repair and signoff of commit c45580d
==================================================

A clean clone of commit c45580d with a copy of run 034's build folder and
12 threads: ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``, started at
03:09. Commit c45580d adds the via repair stage between the shift ECO and
the final stage, and drops the pending row of V1.S.2. Every stage up to the
shift ECO was kept by content hash, so its placement, tree and routing are
run 033's and its ECOs run 034's.

Via repair
==========

A search of run 030's final database, and of run 033's detailed route,
with the stage's search mode (``VIA_CHECK_DB``) found two routed V1 cuts
each under 23 nm corner to corner from another V1, and exited with status
1. On run 030 one of them is the via of run 030's open V1.S.2 marker: a
V1 of clock_tap_net_938 at (217.305, 32.589) um, 4 nm across and 18 nm up
from the V1 that the ICGx8DC cell u_trace_buffer.async_fifo.slot[4].gate
draws in its CLK pin. The other lay outside the 69 windows that signoff's
deck checked. All four were on the CLK pins of clock gates.

A trial on run 033's detailed route, at 3 threads in a folder of its own,
blocked both cuts and ran the router with every wire kept: its violations
went 2, 2, 2, 1, 1, 0 over its iterations, the search then found no pair,
and a dump of every net's wire showed the geometry of the two nets alone
changed (nine nets with a non-default rule were written again with the same
points).

In this run the stage found the same two cuts on run 034's shift ECO::

    via_repair: 635162 V1 cuts, 364761 of them routed, 2 routed cuts on a corner under 23 nm
    via_repair: round 1: clock_tap_net_911 V1 at (63.405, 14.229) um, corner of ...g_bank[2].g_entry[1].u_gate_split_1
    via_repair: round 1: clock_tap_net_927 V1 at (110.853, 13.149) um, corner of ...g_bank[2].g_entry[1].u_gate
    via_repair: 635160 V1 cuts, 364759 of them routed, 0 routed cuts on a corner under 23 nm

It took 1,641 s, ended with 0 router violations and 0 antenna violations,
and signoff's drc check passed (3 of 3, no V1.S.2 marker in its 69
windows).

Stages
======

Times (s) and the flow's own figures::

    via_repair     1641   2 cuts blocked, 0 router violations
    final            58
    gds              33
    final_extract   389   setup +23.95, hold +4.48

Result
======

The signoff run ended::

    FAIL  electrical   7 of 13 items passed, 1588 s
            fail slew/func/SS: 18 pins over; worst _150521_/A1 0.347 ns (at most 0.32), _150520_/B 0.347 ns (at most 0.32)
            (the same net at TT and FF, and in shift mode)
    FAIL  slack        35 of 36 items passed, 1605 s
            fail hold/shift/FF: -0.003913 ns (at least 0), scan_in[12] to u_trace_buffer.packer.group[1].address[1]/SI; 1 of 36890 endpoints miss, by 0.003913 ns in all
    PASS  drc          3 of 3 items passed, 2123 s
    PASS  clocks       16 of 16 items passed, 4773 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL dte (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +23.9 ps at SS (u_config_regs.live_high[2][7] to lane
3's drop_run[4]), func hold +20.7 / +12.3 / +4.5 ps at SS / TT / FF, shift
hold +20.7 / +8.5 / -3.9 ps, shift setup +5,946.1 ps at SS, clock-pin slew
55.6 ps at TT (limit 60), IR drop 1.09% on VDD and 1.67% on VSS, power
94.14 mW at TT, die 32,888 um2, 0 nets above M7. IR drop and power are
estimates, since the SRAMs are counted at their stated 2 mW.

The own checks passed: check_clocks (every corner and mode on final.odb,
with the same figures as run 033's detailed route: insertion 349.0 ps at
SS, skew 70.0 ps, clk_cfg +8.5 / +5.0 / +2.3 ps from clk_core's mean, S3
and S4 within 13.6 ps of plan), check_area (hold cells 2.08% of
standard-cell area, 3,492 cells; SLVT 3.29% of logic cells; starting
utilization 54.17%), scan_shift (16 of 16 chains), latency (71 of 71) and
xcheck (5 of 5).

``make views`` on the final database then wrote each corner's Liberty model
in a session of its own and loaded every view: VIEWS PASS, 117,381
instances linked, 1,350 LEF signal pins matching the netlist, 24
unannotated drivers in each SPEF, none with loads. ``make picture`` drew
doc/images/layout.png from the same database.

Diagnosis
=========

- Slew: all 18 pins are loads of net _078658_, driven by
  INVx8_ASAP7_75t_R _145531_ with 49 loads in lane 2's record-port logic.
  Its wire is 113.2 um, 30.4 um on M2, 65.5 on M3, 17.0 on M4 and 0.3 on
  M5, the same on the detailed route, after each ECO and on the final
  database. A session of the flow on final.odb and its own extraction
  reads 350.3 ps at _150521_/A1 (at FF), as signoff does, with 119.0 ps at
  the driver's output and 90.1 ps at its input: the slew comes from the
  wire. The ECO's slew repair (flow/eco/02_slew.tcl) judges a net only
  where the driver's own slew exceeds half its target of 280 ps, a filter
  that assumes that the loads follow the driver, so this net was never
  judged. A larger inverter would not mend a slew made by the wire; a
  buffer near the far loads would. Run 030 passed the electrical check on
  another placement. A scan of every input pin of final.odb in the same
  session found four nets with a load over 280 ps: _078658_ (350.3 ps,
  driver 119.0 ps), and three between 284.6 and 288.6 ps whose drivers read
  276.3 to 282.6 ps (two of them driven by SDFHx1 flops that the slew edit
  keeps, since no larger scan flop is allowed). Only _078658_ is over the
  limit of 320 ps.
- Shift hold: the shift ECO holds SI pins to 5.0 ps of its own hold slack,
  and gives the margin of 11.3 ps that covers the flow's reading of port
  paths only to port-fed D pins. It read this scan_in-fed SI pin at +7.94
  ps after one HB4xp67 cell, and signoff read -3.9 ps at FF.

Both misses stand in signoff/pending. Their fixes lie in the ECO's slew
edit (judge every net on its loads, and buffer a net whose slew comes from
its wire) and in the shift ECO (the port margin for SI pins fed from
scan_in), so the ECO stages, the via repair and the signoff run must run
again, about three hours at 12 threads. This was not started, since it
could not end within the session.
