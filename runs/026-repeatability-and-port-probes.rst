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
