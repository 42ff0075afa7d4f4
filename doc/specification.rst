.. ==========================================================================
.. specification.rst: design specification of dte
.. ==========================================================================

============================
dte Design Specification
============================

.. The sections before "Units and internal interfaces" are still to be written.

9 Units and internal interfaces
===============================

The block is built from the units below. Unit boundaries in this section are
fixed, so that units can be written and tested apart. Every internal reset is
active low and synchronous, and named ``rst_n`` inside a unit.

9.1 Unit list
-------------

The table gives each unit, its file and its clock.

=================  =======================  =================================
Unit               File                     Clock
=================  =======================  =================================
dte                rtl/dte.sv               all; top level, wiring only
dte_pkg            rtl/dte_pkg.sv           package of sizes and codes
encoder            rtl/encoder.sv           clk_core; lanes, merge, stop control
trace_buffer       rtl/trace_buffer.sv      clk_core and clk_atb; packer to ATB
lane (x4)          rtl/lane.sv              clk_core
merge_arbiter      rtl/merge_arbiter.sv     clk_core
stop_control       rtl/stop_control.sv      clk_core
packer             rtl/packer.sv            clk_core
burst_fifo         rtl/burst_fifo.sv        clk_core
sram_128x64        rtl/sram_128x64.sv       clk_core; wraps fakeregfile_128x64
async_fifo         rtl/async_fifo.sv        clk_core and clk_atb
atb_master         rtl/atb_master.sv        clk_atb
axil_slave         rtl/axil_slave.sv        clk_cfg
config_regs        rtl/config_regs.sv       clk_cfg
clock_gate         rtl/clock_gate.sv        wrapper, mapped to ICGx*_ASAP7_75t_R
clock_mux          rtl/clock_mux.sv         wrapper at each clock root
sync_2ff           rtl/sync_2ff.sv          wrapper, two-flop synchronizer
reset_sync         rtl/reset_sync.sv        wrapper, reset synchronizer
=================  =======================  =================================

Units may add internal modules of their own, one module per file.

9.2 Resets at the top
---------------------

The top level synchronizes each reset input with a ``reset_sync`` in each
clock domain that needs it.

=================  =============  ===========================================
Internal reset     Clock          From
=================  =============  ===========================================
core_reset_n       clk_core       core_rst_n
cfg_reset_n        clk_cfg        cfg_rst_n
atb_reset_n        clk_atb        atb_rst_n
atb_reset_core_n   clk_core       atb_rst_n, for the asynchronous FIFO and
                                  the burst FIFO read side
core_reset_atb_n   clk_atb        core_rst_n, for the asynchronous FIFO
=================  =============  ===========================================

9.3 Encoder and trace buffer ports
----------------------------------

The top level instantiates ``encoder``, ``trace_buffer``, ``axil_slave``,
``config_regs``, the clock muxes and the synchronizers. The ports of encoder
and trace_buffer are listed below. Buses of one field per hart, range or slot
hold item i at bits W*i+W-1 to W*i.

=====================  =====  =====  ===================================================
encoder port           Width  Dir.   Connection
=====================  =====  =====  ===================================================
clk                    1      in     clk_core after its clock mux
rst_n                  1      in     core_reset_n
scan_enable            1      in     scan_enable
rec_valid .. rec_index 1064   in     record port, as at the top
hart_enable            4      in     config_regs
range_low              192    in     config_regs, 4 x 48
range_high             192    in     config_regs, 4 x 48
range_config           16     in     config_regs, 4 x 4
sync_request           1      in     config_regs
atb_sync_toggle        1      in     atb_master's toggle after sync_2ff in clk_core
flush_request          1      in     atb_afvalid after sync_2ff in clk_core
atb_restart            1      in     trace_buffer
ctl_stop               1      in     port
ctl_stopped            1      out    port, and STATUS.STOPPED
ctl_overflow           1      out    port, and STATUS.OVERFLOW
drop_count             128    out    config_regs, 4 x 32
marked                 1      out    config_regs, STATUS.MARKED
flush_done             1      out    trace_buffer, for atb_afready
chunk_valid .. stop    \-     \-     section 9.4, to and from trace_buffer
=====================  =====  =====  ===================================================

=====================  =====  =====  ===================================================
trace_buffer port      Width  Dir.   Connection
=====================  =====  =====  ===================================================
clk_core               1      in     clk_core after its clock mux
core_rst_n             1      in     core_reset_n
atb_reset_core_n       1      in     atb_rst_n synchronized into clk_core
clk_atb                1      in     clk_atb after its clock mux
atb_rst_n              1      in     atb_reset_n
core_reset_atb_n       1      in     core_rst_n synchronized into clk_atb
scan_enable            1      in     scan_enable
chunk_valid .. stop    \-     \-     section 9.4, to and from encoder
trace_id               7      in     config_regs ATB_ID
idle_flush             16     in     config_regs IDLE_FLUSH
flush_done             1      in     encoder
fifo_empty             1      out    config_regs, STATUS.EMPTY
atb_data .. atb_valid  140    out    ports atb_data, atb_bytes, atb_id, atb_valid
atb_ready              1      in     port
atb_afvalid            1      in     port
atb_afready            1      out    port
atb_syncreq            1      in     port
atb_sync_toggle        1      out    clk_atb level, to sync_2ff into clk_core
=====================  =====  =====  ===================================================

9.4 Encoder to packer
---------------------

The encoder (lanes, merge arbiter and stop control) hands the packer one
chunk per cycle from the E5 registers. The packer takes the chunk at an edge
where chunk_valid is high and pack_stall is low. While pack_stall is high the
E5 registers and everything before them in the merge hold.

==================  ======  ====  ==============================================
Signal              Width   From  Meaning
==================  ======  ====  ==============================================
chunk_valid         1       enc   a chunk is presented
chunk_data          256     enc   byte i on bits 8i+7:8i, bytes 0 to length-1
chunk_length        6       enc   0 to 32 bytes
chunk_sync          1       enc   the chunk starts with a sync message: pad
                                  the current line first
chunk_loss          1       enc   loss sync: pad the current line, then write
                                  one line of 0xFF; length is 0
chunk_mark_flush    1       enc   after this chunk, pad the current line and
                                  report flush_sent when it has left on ATB
chunk_mark_stop     1       enc   the same, reported as stop_sent
encoder_idle        1       enc   lanes, pipeline and merge hold no message
pack_stall          1       pack  the next line is not free
flush_sent          1       pack  one-cycle pulse: the line padded for the
                                  last chunk_mark_flush, and every line before
                                  it, has been accepted on ATB
stop_sent           1       pack  the same for chunk_mark_stop
atb_restart         1       pack  one-cycle pulse when atb_reset_core_n
                                  rises: request a loss sync
fifo_empty          1       pack  the burst FIFO holds no unsent line
==================  ======  ====  ==============================================

A mark chunk may have length 0. When the current line is empty at a pad, no
bytes are written. pack_stall is computed from registers only.

9.5 Configuration to the core domain
------------------------------------

config_regs drives these signals from clk_cfg registers. The paths into
clk_core are synchronous, because the clocks are related.

==================  ======  ==================================================
Signal              Width   Meaning
==================  ======  ==================================================
hart_enable         4       CTRL.HART_EN
range_low           4 x 48  live lower bounds
range_high          4 x 48  live upper bounds
range_config        4 x 4   live CFG: [0] EN, [1] LOAD, [2] STORE, [3] AMO
trace_id            7       ATB_ID
idle_flush          16      IDLE_FLUSH
sync_request        1       high for one clk_cfg cycle on a write of
                            CTRL.SYNC; the core domain acts on its rising edge
==================  ======  ==================================================

The core domain returns drop_count (4 x 32), stopped, overflow, fifo_empty
and marked to config_regs for STATUS and DROPS.

9.6 ATB side
------------

The atb_master turns each rising edge of atb_syncreq into a change of the
level atb_sync_toggle, in clk_atb. The top synchronizes atb_sync_toggle and
atb_afvalid into clk_core with ``sync_2ff``. stop_control raises flush_done,
a clk_core level, when flush_sent arrives for an open flush request, and
lowers it when the synchronized request falls. atb_master synchronizes
flush_done into clk_atb and raises atb_afready for one cycle on its rising
edge while atb_afvalid is high.

The burst FIFO read side writes one 128-bit beat, with the ATB ID read from
trace_id at that time, into the asynchronous FIFO per clk_core cycle when it
has space. The packer learns which lines have been accepted on ATB from the
asynchronous FIFO's read pointer, synchronized into clk_core, and the ATB
master pops the FIFO only when the beat is accepted.

9.7 Clock gates and test inputs
-------------------------------

Every unit with clock gates has an input scan_enable, wired to each
clock_gate's test_enable. A clock gate serves one enable of at least 32
flip-flops. The top level routes each clock through a clock_mux, controlled
by scan_mode, before any other use.
