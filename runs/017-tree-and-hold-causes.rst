.. ==========================================================================
.. 017-tree-and-hold-causes.rst: causes of run 015's clock and hold misses
.. ==========================================================================

===================================================
Run 017: clock tree and hold buffers, causes and trials
===================================================

Readings of run 015's databases (width 4, one corner a session, final
database on its SPEF unless named), and tree stage trials on run 016's
placed database (width 3, placement parasitics). No trial was routed.

Clock-pin slew
==============

The 126.4 ps at TT came from leaf nets, not from their drivers. The worst
leaf, a BUFx16f of 38 flops over 19.7 x 25.9 um (half perimeter 45.6 um),
was routed over 122 um, 2.7 times its half perimeter, 80% on M2 and M3. Its
far pin sat 21.5 um from the buffer but 72 um along the route, with 37.8 ps
of Elmore delay. The global router applies the clock layer range only to
nets above the leaves, and the placement estimate put these leaves at 33 to
50 ps, under the tree stage's 50 ps split threshold, so none was split.
Repair and the ECO did not touch any tree net. All 231 pins over 60 ps at
TT hung on 22 lane-queue leaves whose half perimeter was at least 41.9 um.
Leaves under 40 um of half perimeter reached at most 54.6 ps at TT and
59.9 ps at SS.

Fix: leaves are bisected to 40 um of half perimeter (was 100 um).

Insertion and skew
==================

At the worst S2 sink (362.8 ps at SS) the path was: port and mux 27 ps,
two trunk buffers and 183 um of wire 72 ps, root 43, quadrant 46, tap 31,
S2 delay 48, gate 48, leaf 49 (37 flops, 51 um of wire). The 59 S2 sinks
over 350 ps hung on two leaves of one packer gate whose net spanned 110 um.
Among unscheduled flops (16,291) the spread was 239.8 to 320.2 ps: the
earliest were lanes' drop counters under gates with a single light leaf
(branch means -35 to -39 ps), the latest the lane 3 queue entries, whose
gate nets spanned 102 to 115 by 64 to 67 um (+17 to +28 ps). Across gates,
the half perimeter of the gate net predicted the branch offset (r = 0.78).

Fix: a gate whose leaves spread over more than 60 um of half perimeter is
cloned, one copy for each part, so that no gate net reaches across a lane.

SRAM taps
=========

The taps were drawn 3 um left of the pins, which for banks 1 to 3 lies in
the array's placement blockage. Detailed placement moved them up to 44.5 um
after their source was chosen, and the tap-to-pin wire of the far macros
(33 to 52 um, 39 to 58 ps) was never judged. The stage log gave sram_3 at
322.6 ps where the tree database gives 366.9.

Tree stage trials (width 3, SS, placement parasitics, T0 about 314 ps):

=====  ==========================================  ===========================
Trial  Change                                      Result
=====  ==========================================  ===========================
1      leaves 40 um, gate clones, SRAM taps at     schedule rounds did not
       the west edge, every branch over 10 ps      settle; S2 and SRAMs 35 to
       off T0 tapped or delayed                    99 ps late
2      as 1, early branches only                   did not settle; branches
                                                   +25 to +37 ps late
3      leaves, clones, west-edge SRAM taps         S2 +24 to +40 ps late,
                                                   SRAMs up to +99
4      leaves, clones, taps as in run 015          S1 and S2 within 10 ps;
                                                   sram_5 to 7 +31 to +60
5      leaves only                                 S2 within 12 ps; sram_6
                                                   and 7 +26 and +43
6      as 3, SRAM taps settle first                flops settle; SRAM taps
                                                   swing, up to +72
8      as 6, each SRAM tap on its quadrant net     all settle; S2 within 18,
       with a delay chain                          SRAMs within 20 but two
                                                   (+34, +60)
9      as 8 with S3 at -30 and the root net as     two taps swing between
       a second source                             nets, far macros +58 to +84
=====  ==========================================  ===========================

Trial 8 is the tree of run 018. Balancing every branch with taps loaded the
quadrant nets, and taps that moved between nets moved every flop below
them, so both were dropped. The two far macros stay late because the
quadrant net with no delay is the earliest source that trial 8 allows.

Hold buffers
============

On run 015's tree before repair, func mode, 15 ps margin:

====  ==========  ========  =======  ========
      endpoints   below 0   worst    SI pins
====  ==========  ========  =======  ========
SS    3,360       1,588     -49.8    2,205
FF    15,940      5,518     -48.2    13,446
====  ==========  ========  =======  ========

A shift path from one chain flop to the next one's SI reaches about 17 ps
at FF even when both flops share a leaf (clock-to-output 31.7, uncertainty
10, hold 6.8, OCV after CRPR 7.2), so the 15 ps margin buffered nearly all
of them. 72% of chain hops also ran between clock branches. Of the 17,711
buffers of the tree's repair, 13,436 (76%) fed SI pins, 2,227 input ports
and 1,482 SRAM inputs. scan_enable held or free made no difference, and
CRPR was on. The routed clock arrival on SI paths moved from the estimate
by a median of -0.4 ps (5th percentile -6.4 ps).

Trial hold repairs on that tree (both corners loaded, as in the flow; the
share is against run 015's cell area without its hold cells):

========================================  ==========  ======
Trial                                     hold cells  share
========================================  ==========  ======
run 015's settings                        17,707      7.2%
chains ordered by clock gate              12,023      5.0%
gate order, SI repaired to 5 ps           7,531       3.2%
gate order, SI 5 ps, HB4xp67 allowed      3,104       1.9%
========================================  ==========  ======

Fix: scan_stitch orders each chain by clock gate groups, and the tree's
repair takes SI pins to 5 ps and the rest to 15 ps, with HB4xp67 allowed
for hold alone. The trials skipped legalization, setup and slew repair.
