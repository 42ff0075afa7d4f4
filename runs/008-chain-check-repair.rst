.. ==========================================================================
.. 008-chain-check-repair.rst: chain check through timing repair buffers
.. ==========================================================================

==============================================
Run 008: chain check after setup repair
==============================================

The floorplan check was run on placed.odb of run 006, whose detailed
placement stage now repairs setup after the chains are stitched. It
failed::

    check_floorplan: FAIL  chains: chain 2 does not reach scan_out[2]; chain 3 does not reach scan_out[3]; ...
                           12014 of 17964 scan flops on the chains

The chains were intact. repair_timing had put 104 buffers (``rebuffer*``)
on QN nets that also carry the next flop's SI, so the SI pin sat on a
buffered branch of the net, where the check looked only on the net itself::

    break at 283 u_encoder.g_lane[1].u_lane.u_queue.g_bank[2].g_entry[2].stored_length[3]:
      SI net net25313, prev QN _002243_
    net25313 is driven by rebuffer25319 (BUFx3_ASAP7_75t_R)

The check now follows each scan net through up to four buffers to the next
SI or lockup latch, as it already did towards scan_out. On the same database
it passes::

    check_floorplan: pass  chains: 16 chains, lengths 1357 1358 1357 1358 908 1357 1358 1358 1357 5 1358 592 1357 1358 1358 168

The chain list in build/dte/scan_chains.txt is written at stitching and does
not show such buffers. They do not invert, so a shift simulation that follows
the list stays right, with one inversion at every SDFH stage.
