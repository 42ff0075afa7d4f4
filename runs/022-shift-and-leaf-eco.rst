.. ==========================================================================
.. 022-shift-and-leaf-eco.rst: beat registers and clock leaves in the shift ECO
.. ==========================================================================

==============================================================
Run 022: beat registers and clock leaves in the shift ECO
==============================================================

Run 021's database, taken on from its ECO stage: a trial. A second clone
of the repository at commit 6f08316, with a changed shift ECO in its
working tree, and a build folder copied from run 021's, so that every stage
up to eco_extract was kept by its hash. ``make signoff THREADS=7
SIGNOFF_FLAGS=--record``, with the slack and clocks rows taken out of that
clone's pending list. The shift ECO of the next commit is the trial's
without its clock-leaf block, which is given in full below, since it did
not lower the slew.

Change
======

The shift ECO (flow/eco_shift.tcl) now also:

- delays the D pins of the ATB master's beat registers (atb_data, atb_id)
  under the 5 ps margin, as it does the synchronizer first stages. In
  func.sdc the paths from the async FIFO's entries into those registers
  have their hold cut and their setup bounded to 941 ps, and the registers'
  own clk_atb paths had 152.6 ps of setup at SS in run 021. Run 021 missed
  shift hold there by 1.9 ps at FF.
- measures every BUFx12 clock leaf's sink slew at SS and makes a BUFx16f of
  each leaf over 60 ps. SS read about 5 ps above TT on run 021's leaves
  (72.4 against 67.4 ps on clock_leaf_596), so this holds a leaf near 55 ps
  at TT, under signoff's 60.

Two starts stopped in the shift ECO with EST-0104 (inconsistent parasitics
state) at the first insert_buffer, once with an odb master swap and once
with replace_cell made before the hold edits. The leaves are now measured
and changed after the hold edits.

Shift ECO::

    eco_shift            shift hold -94.5 ps before; 19 SI pins and 47
                         synchronizer and beat D pins under 5 ps (40 of
                         them beat registers), 1 other; 74 delay cells;
                         +4.96 ps after on estimates; clock_leaf_596, 922
                         and 928 to BUFx16f (72.4, 65.5 and 60.3 ps at SS);
                         143 cells changed or moved, 1,466 nets routed again

Stages after the shift ECO::

    eco_shift     1663 s  violations by iteration 6882 1001 388 3 2 2 0
    final           36 s
    final_extract  225 s  func setup +25.9 ps, hold +1.3 ps (SS and FF in
                          one session); clk_atb setup 152.5 ps at SS;
                          max-delay paths 572.4 ps (614.6 in run 021)
    gds             21 s

Own checks: check_area, scan_shift (16 of 16 chains) and latency (71 of
71) passed; check_clocks failed on the insertion at SS, as in run 021
(354.2 ps, T0 282.5 ps, skew 69.6 ps; the SRAM groups within 23.7 ps of
plan). The larger leaves changed no figure of check_clocks by more than
0.1 ps.

Result
======

The trial's signoff run ended with SIGNOFF FAIL, 26 checks passed and only
clocks failed: slew/func/TT and slew/shift/TT 68.088 ps (at most 60) at
u_encoder.g_lane[2].u_lane.g_last[1].stored_address[2]/CLK, 8 of 17,763
pins over. slack, electrical, drc and ir passed with the slack and clocks
rows taken out of the pending list.

- Shift hold at FF: signoff's hold report gives +1.5 ps (axi_rready into
  u_axil_slave.read_valid), against -1.9 ps on the atb_data pins in run
  021. Func hold at FF: +5.2 ps. The beat registers' change stays in the
  shift ECO (next commit), not yet run in a release run.
- Clock-pin slew at TT, read in the flow's TT session on the trial's final
  SPEF (the same reading gave signoff's 67.4 ps in run 021): 68.1 ps on the
  same pin of clock_leaf_596, now a BUFx16f. A stronger driver did not
  lower the far pins' slew, so the wire of that leaf sets it. The leaf
  block is therefore dropped from the committed shift ECO. The leaf must be
  split or its net routed shorter, in the tree stage.

The trial's clock-leaf block, placed after the hold edits (the text of the
committed file's hold section is unchanged)::

    # Clock leaves

    # The tree stage takes a BUFx16f leaf only above 30 flip-flops. Two BUFx12
    # leaves of lane last-value registers (28 flip-flops on one) reached 67.4
    # and 61.2 ps of clock-pin slew at TT once routed, against 60 ps (run 021).
    # A BUFx12 leaf whose sinks see more than 60 ps here, at SS, becomes a
    # BUFx16f: SS read about 5 ps above TT on run 021's leaves, so this holds
    # each leaf near 55 ps at TT. It comes after the hold edits: made before
    # them, it stopped insert_buffer with EST-0104 (inconsistent parasitics
    # state). The larger leaf moves its sinks' clocks a few ps earlier, which
    # the 5 ps margin of the shift repair is left to cover.
    set leaf_slew_limit 60.0
    set big_leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match clock_leaf_* [$inst getName]]
          || [[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_SL"} {
        continue
      }
      set worst 0.0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] == 1} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
      if {$worst > $leaf_slew_limit} {
        lappend big_leaves [$inst getName] $worst
      }
    }
    # All are measured before any is changed, since timing after a change
    # would need the changed net's parasitics.
    foreach {name worst} $big_leaves {
      replace_cell $name BUFx16f_ASAP7_75t_SL
      puts [format "eco_shift: %s BUFx12 -> BUFx16f, sink slew %.1f ps at SS" $name $worst]
    }

