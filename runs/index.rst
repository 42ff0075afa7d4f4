.. ==========================================================================
.. index.rst: table of implementation runs
.. ==========================================================================

====
Runs
====

Each run that decided something has a record beside this table. Timing is
setup at SS with 5% OCV, and hold, at the last stage reached: with ideal
clocks up to run 009, with propagated clocks from run 010, and from signoff
on extracted parasitics in run 012. Overflow is the global placer's final
overflow up to run 009 and the global router's from run 011, DRC is the
detailed router's count, and area is that of the standard cells.

====  ===================  ==========  ============  =========  ========  =====  ==========
Run   Stage reached        WNS (ps)    TNS (ps)      Hold (ps)  Overflow  DRC    Area (um2)
====  ===================  ==========  ============  =========  ========  =====  ==========
001   synthesis            \-          \-            \-         \-        \-     11,557
002   global placement     -860.4      -833,453      \-         \-        \-     14,820
003   placed report        -863.0      -911,750      8.8        \-        \-     14,745
004   placed report        -86.7       -19,653       8.9        0.194     \-     16,368
005   floorplan check      \-          \-            \-         \-        \-     \-
006   placed report        +4.6        0             8.9        0.194     \-     16,397
007   synthesis, width 3   \-          \-            \-         \-        \-     15,800
008   floorplan check      +4.6        0             8.9        0.194     \-     16,397
009   early check (CI)     \-          \-            \-         \-        \-     \-
010   clock tree           -213.1      \-            -432.8     \-        \-     \-
011   GDS                  +92.7       0             -28.6      0         0      20,608
012   signoff run          -55.6       -12,570       -176.8     0         0      20,608
013   global route         -38.8       -4,809        -42.6      0         \-     20,227
014   ECO stage (stopped)  \-          \-            \-         \-        \-     \-
015   signoff run          -44.2       -1,423        -93.0      0         0      20,497
016   tree repair stop     +38.7       \-            \-         \-        \-     \-
017   tree trials          \-          \-            \-         \-        \-     \-
018   signoff run          -45.9       -698          -78.8      0         0      16,548
019   tree and GR trials   +30.1       0             -24.9      0         \-     \-
020   release, GR (stop)   +30.1       0             -24.3      0         \-     \-
021   signoff run          +25.9       0             -1.9       0         0      16,485
022   shift ECO trial      +25.9       0             +1.5       0         0      \-
023   signoff run          +19.5       0             -3.4       0         0      16,596
024   signoff run, PASS    +19.5       0             +1.9       0         0      16,596
025   signoff, rebuild     +17.7       0             -2.4       \-        \-     \-
026   probes               \-          \-            \-         \-        \-     \-
027   signoff run          +13.7       0             +4.5       0         0      16,529
028   signoff run          +24.7       0             +3.9       0         0      \-
029   shift ECO (stop)     +21.6       0             +3.3       0         0      \-
030   signoff run          +13.1       0             -12.3      0         0      16,533
031   detailed route       +6.7        0             -9.3       0         0      \-
032   ECO (stopped)        -7.6        0             -9.1       0         0      \-
033   detailed route       +12.0       0             -9.3       0         0      \-
034   shift ECO (stop)     +24.0       0             +4.9       0         0      \-
035   signoff run          +23.9       0             -3.9       0         0      16,483
036   signoff run          +22.6       0             +4.5       0         0      16,484
037   detailed route       \-          \-            \-         \-        0      \-
====  ===================  ==========  ============  =========  ========  =====  ==========

The setup and TNS of runs 015 and 018 are signoff's,
and their hold the worst in shift mode (func mode met). Run 011's timing is
the flow's own extraction, which signoff read about
150 ps worse on the same layout (run 012). Run 013 is a trial of the own
clock tree, taken through global routing only.
Run 019's figures are the global-route estimates of its last trial, and
run 020's those of its second attempt, whose detailed route was stopped.
Run 021 is the release run from a clean checkout: signoff's setup and TNS,
and its worst hold, in shift mode at FF (func mode met). Run 022 is a trial
of the shift ECO on run 021's database: the flow's setup, and signoff's
shift hold at FF; its signoff failed on clock-pin slew alone. Runs 023
and 024 are release runs from the same clean clone, with signoff's setup
and TNS and its worst hold in any mode and corner. Run 024 kept run 023's
stages up to the routed ECO and ran the shift ECO and the later stages
again. Run 025 is a clean rebuild of run 024's commit on a second machine,
with no stage kept; its cell area was not reported. Run 026 holds probes
only. Run 027 is a clean run of the changed flow: signoff's setup and TNS
and its worst hold; its signoff failed on one clock-pin slew. Run 028 is a second clean run
of the same commit; its signoff failed on the same pin and one V1.S.2 marker.
Run 029 is a clean run of the flow after run 028, stopped after the shift
ECO, with the flow's own figures after the routed ECO; it also holds the
trials of the clk_cfg balance. Run 030 is the clean run of commit ac44328,
with signoff's setup, TNS and worst hold; its signoff failed on that hold,
on its die area and on a stale pending row. Run 031 repeats run 030's
placement with the SRAM tap guides, stopped in the ECO; its figures are the
flow's extraction before the ECO. Run 032 is the clean run in the frozen
outline, stopped in the ECO after check_clocks failed on its detailed
route; its figures are the flow's extraction before the ECO. Run 033
adds the pin offset of clk_cfg and the SRAM tap error, taken to detailed
routing only, with the same kind of figures. Run 034 runs the ECO stages on run
033's detailed route and stops before the final stage; its figures are the
flow's extraction after the ECO. Run 035 adds the via repair to run 034's
shift ECO and runs signoff, with signoff's setup, TNS, worst hold (shift
mode at FF) and cell area; its signoff failed on one shift hold path and
on the slew of one net. Run 036 runs the shift ECO, the new slew repair,
the via repair and signoff on run 034's routed ECO, with signoff's
figures; its signoff passed. Run 037 rebuilds commit 1f1c726 from an empty
folder to detailed route, and every database matches run 033's byte for
byte.
