.. ==========================================================================
.. 001-synthesis-names.rst: first synthesis of the full RTL
.. ==========================================================================

===================================
Run 001: first synthesis of the RTL
===================================

The full RTL was synthesized with the flat script first: ``synth -flatten``,
then ``splitnets`` and ``rename -wire`` on the flip-flops before
``dfflibmap``, ABC on the LVT and RVT slow-corner libraries with no adder
map.

Yosys reported::

    90251 1.38E+04 cells
    15699 4.58E+03   DFFHQNx1_ASAP7_75t_L
    Chip area for module '\dte': 13803.743120

Many flip-flops took the name of the upper-level net that their output
drives rather than their own register, because flattening merges a port wire
into the net of the parent. The E5 chunk register came out as
``chunk_data[*]`` at the top, the range registers as ``range_low[*]``, and
the E6 registers of the packer under the SRAM wrapper's port names, so the
skew groups and the constraints could not find them by their RTL names.

The script now keeps the hierarchy through the fine-grained mapping and
renames the single-bit flip-flops inside their own modules, then flattens.
Each flip-flop keeps its instance path and register name, for example
``u_trace_buffer.packer.fill_pointer[3]`` and
``u_trace_buffer.packer.group[0].data[17]``. Synchronizer stages are marked
before the flattening and listed in build/dte/synchronizers.txt (32
flip-flops).

The table compares the two netlists.

=====================  ============  ============
Figure                 flat names    kept names
=====================  ============  ============
cells                  90,251        94,723
flip-flops             15,699        16,596
area (um2, with SRAM)  13,804        14,409
LVT / RVT cells        \-            27,274 / 67,441
=====================  ============  ============

The 897 extra flip-flops are equal registers in different modules that the
flat script merged. They are kept, since one merged register would have to
serve lanes spread across the die. Cell count and area are 1.9 times the
plan's 50,000 instances and 7,600 um2 of standard cells, so the die follows
at 219 um by 137 um instead of 171 um by 107 um. SLVT is not used. 32
flip-flops of config_regs and axil_slave keep generated names (``_168757_``
and so on), because their output wires are private after synthesis; their
source is not yet traced.
