.. ==========================================================================
.. 026-repeatability-and-port-probes.rst: stage repeatability, port paths
.. ==========================================================================

===================================================
Run 026: stage repeatability and port-path probes
===================================================

Probes on the databases of runs 023 and 024 (commit 2c5ef7a), each in a
build folder of its own at 7 threads unless stated, to find why the clean
rebuild of run 025 stopped repeating at global_route, why the flow read the
port paths better than signoff, and why repair_timing left lane 3's record
inputs unrepaired.

Repeatability
=============

global_route.tcl ran from run 023's clock_repair.odb in four sessions. The
two run side by side, and the one of run 023, wrote byte-identical
databases (MD5 ebf92934). A session with OMP_NUM_THREADS=4, at the same
``-threads 7``, wrote another database, and its log lost the final
worst-slack lines. OMP_NUM_THREADS=15, the CPU count of this machine and so
libgomp's default, gave ebf92934 again. Part of the stage therefore runs as
many OpenMP threads as the machine has CPUs, whatever ``-threads`` says::

    session                              database   setup / hold (ps)
    run 023                              ebf92934   +16.71 / -23.96
    two sessions side by side            ebf92934   +16.71 / -23.96
    generic libm (hwcaps -AVX2,-FMA)     ebf92934   +16.71 / -23.96
    OMP_NUM_THREADS=4                    15a1e573   not reported
    OMP_NUM_THREADS=15                   ebf92934   +16.71 / -23.96

glibc picks its libm code by CPU feature at run time, and the FMA and AVX2
variants round differently from the generic one (a test of exp, log, pow
and sin over 2e7 points gave other sums). clock_repair.tcl from run 023's
clock_tree.odb wrote run 023's database again (MD5 bd76e7df) with the
default libm, and another (3df75686) with the generic one, at the same
+19.89 ps of setup and +1.92 ps of hold. A machine with other CPU features
or another CPU count can thus change the results from the tree repair on.

The stamps also missed inputs. Every OpenROAD stage reads the slow cell
views, the kit's liberty_suppressions.tcl, setRC.tcl and SLVT LEF, and the
SDC helper that both SDCs source, and none was hashed. scan_stitch read
synchronizers.txt, which synthesis writes but did not declare.

Flow against signoff on the port paths
======================================

Run 024's final database, shift mode at FF, read with
atb_afvalid into atb_flush_request_reg, whose signoff slack was +1.9 ps::

    session                                   reference register         ps     slack
    SS and FF, kit libraries (the flow's)     write_index[0]             206.38  +5.80
    FF alone, kit libraries                   snap_lane[20]              204.39  +3.82
    FF alone, gate arcs without condition     stored_base_value[13]      202.44  +1.86
    signoff                                   stored_base_value[13]      202.4   +1.9

The reference is the early arrival of the register that at_mean_arrival
picks. The kit's clock gates time their CLK to GCLK fall arc only when
(ENA) + (!ENA * SE), while signoff reads the gates without that condition.
With the condition removed from the flow's copies of the libraries, a
session at FF alone matched signoff to 0.04 ps. The other 2.0 ps come from
sessions with two corners, where at_mean_arrival picks one register for
both. The gap is therefore 2.0 ps once the libraries match, and the port
margin covers it.

repair_timing on the record inputs
==================================

repair_timing -hold on run 023's routed database and SPEF, with the ECO's
settings (margin 5 ps, SS and FF)::

    HB4xp67 allowed   152 buffers, RSZ-0064, WNS -23.52 ps, TNS -99.78 ps
    buffers only      394 buffers, WNS +5.04 ps, TNS 0

With HB4xp67 allowed, the seven pins left were all record inputs into
lane 3's port_address, each at the end of a long D net (126 to 205 ps of
slew at SS, against 10 to 35 ps for the repaired record inputs of lanes 1
and 2), for example::

    port_address[15]/D   hold -23.52 ps  setup +278.70 ps  rec_addr[303]  slew 155.0 ps
    port_address[64]/D   hold -22.45 ps  setup +278.01 ps  rec_addr[352]  slew 150.4 ps
    port_address[61]/D   hold  -9.71 ps  setup +254.58 ps  rec_addr[349]  slew 204.6 ps

The resizer takes HB4xp67 for every pin once it is allowed, cannot place it
where it would drive such a wire, and then leaves the pin. With a
reference-free input delay on the record inputs it left other pins in the
same way (port_address[12] at -28.1 ps), so the reference pin is not the
cause. The routed hold repair now runs on buffers alone.

Port registers against the mean
===============================

check_clocks measures the registers on each interface's port paths against
the mean arrival of their clock, at every corner and mode. On run 024's
final database it found the same spread as signoff's port_skew items, and
failed the record window of 20 ps::

    Interface  Clock     Registers   Mean  Offset min  Offset max  Window  Result
    record     clk_core       1064  278.8       -38.8        23.9      20  fail
    control    clk_core          3  278.8       -12.5         2.0      20  pass
    axi        clk_cfg         907  201.9       -11.4        23.8      90  pass
    atb        clk_atb         151  151.8       -47.3        16.2      60  pass

Port register sets in the tree
==============================

Trials of clock_tree.tcl on run 023's placement, with clk_core's 1,067 port
registers on leaves of their own in 32 sets (T0 moved by 7.6 ps during the
schedule's rounds before the change)::

    taps allowed for a port set       T0 moved   port sets, SS estimate
    every ungated net up to the root  +23.9 ps   -9 to +36 ps of T0
    quadrant, tap and group nets      +10.8 ps   -8 to +28 ps of T0
    tap and group nets                 +8.6 ps   -5 to +25 ps of T0

Two whole lanes' port leaves hung on the root net in the first trial, and
their wires slowed every branch. The flow keeps the last setting. The
leaves that stay late lie far from their tap, and only a tap higher up,
with its wire on the upper nets, would bring them earlier.

Global placement time
=====================

Timed on run 023's scan_swap.odb at 4 threads, the placement took 716 s, of
which 426 s went to the first timing-driven reweight's rebuffering of the
8,770 buffers that synthesis left (stack samples in
rsz::Rebuffer::importBufferTree). Removing them first, and keeping the 63
buffers on port nets, took it to 288 s, with WNS -54.0 ps against -68.0 ps
after its repair_design, TNS -5.0 ns against -7.8 ns, and HPWL 1.5% higher.
A plain remove_buffers put 20 output ports on one tie net and was not used.
A clean clone at commit 88d9747 then passed ``.ci/run`` 4 of 4 in 595 s
(global placement 314 s at 6 threads), against 1,404 s for release 1.0.

Surviving mutants
=================

Mutants 11 (group 1 bank 0's rclk inverted) and 23 (slot_head_sync[2]
stuck at 0 under shift[3]) cannot be seen in func mode, where scan_enable
is 0, so no test was added. For mutant 23, a stuck slot_head_sync can only
differ where slot_sync is 1, which closes the slot, so select_valid is
loaded with 0 and the crossbar never reads that message. For mutant 11,
every burst FIFO input is registered on the rising edge, reads are never
back to back (read_request includes !read_pending), and line_data loads only
the cycle after a read, so the falling-edge read returns the same word.
``make mutant_proofs`` (tests/mutants) proves both::

    pass  slot_head_sync prove: PASS as expected          (abc pdr, aigsmt z3)
    pass  slot_head_sync control: FAIL as expected         (slot 0 forced instead)
    pass  slot_head_sync control_prove: FAIL as expected
    pass  slot_head_sync scan: FAIL as expected            (scan_enable free)
    pass  sram_read_edge prove: PASS as expected           (k-induction, z3)
    pass  sram_read_edge control: FAIL as expected         (compare at every edge)
    pass  sram_read_edge inputs: FAIL as expected          (inputs move at the falling edge)

The proofs cover one module each, from reset or all zeros, not the whole
block. The step from every load of line_data to the read one edge earlier
rests on the RTL lines above. With scan_enable high, both mutants change
what the ports see, and the specification gives no port behaviour for that
state.

Repeatability after the fix
===========================

The Makefile now runs every tool with OMP_NUM_THREADS set to the thread
count and glibc's generic libm code. Run 027's global_route stage, repeated
from its clock_repair.odb with the same settings but restricted to 6 of the
machine's 15 CPUs (taskset -c 0-5), wrote a byte-identical database
(MD5 9a52ecec).
