.. ==========================================================================
.. index.rst: table of implementation runs
.. ==========================================================================

====
Runs
====

Each run that decided something has a record beside this table. Timing is
setup at SS with 5% OCV and ideal clocks, hold with ideal clocks, both at
the last stage reached. Overflow is the global placer's final overflow, and
area is that of the standard cells at that stage.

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
====  ===================  ==========  ============  =========  ========  =====  ==========

No run has been routed yet, so there is no DRC count.
