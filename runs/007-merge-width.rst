.. ==========================================================================
.. 007-merge-width.rst: cell count at MERGE_WIDTH 3 and 4
.. ==========================================================================

======================================
Run 007: merge width against the size
======================================

The plan sets MERGE_WIDTH within 3 to 5 after the first synthesis, to come
nearest the planned 50,000 placed instances. The RTL with the split merge
select (commit 57d738d) was synthesized with the flow's script at both
widths, the width-3 copy only changing the package constant in a scratch
folder::

    MERGE_WIDTH 4:  112585 1.64E+04 cells   17964 DFFHQNx1_ASAP7_75t_L
    MERGE_WIDTH 3:  106287 1.58E+04 cells

==============  ==========  ============
MERGE_WIDTH     cells       area (um2)
==============  ==========  ============
3               106,287     15,800
4               112,585     16,420
==============  ==========  ============

Width 3 comes nearer the size, but the merge can then take at most 3,000
records per 1,000 cycles, below the specification's throughput of 3,800
(bench_records_per_kcycle). The width stays at 4, where the workload run
measures 4,000. Neither width comes near 50,000 instances: the four lanes
are about three quarters of the cells (about 18,000 each in unit synthesis,
with 16 range compares of 48 bits, four subtractors of 48 and 64 bits, the
byte assembly and a 12-entry queue of 157-bit messages each), against the
plan's 8,000. The size stays open in signoff/pending.
