.. ==========================================================================
.. 002-first-placement.rst: first global placement, unmatched SDC names
.. ==========================================================================

=======================================
Run 002: first global placement attempt
=======================================

The flow was run through global placement with 4 threads on the netlist of
run 001 with kept names. The floorplan gave a core of 216.0 um by 135.0 um
(die 219.5 um by 137.2 um, 1.600 to 1), 53.99% utilization before placement, the SRAM array
flush at the northeast corner and 2,728 taps.

Global placement first stopped at the constraints, as the flow intends for
a constraint that matches nothing::

    [WARNING STA-0349] instance 'u_trace_buffer.async_fifo.entry[*]' not found.
    [WARNING STA-0349] instance 'atb_data[*]' not found.
    [WARNING STA-0349] instance 'flush_done' not found.
    [WARNING STA-0349] instance 'atb_sync_toggle' not found.
    Error: global_place.tcl, 16 constraints: func.sdc names objects that match nothing

The SDC had been written against the flat names of run 001. With the names
of the netlist (``u_trace_buffer.async_fifo.slot*value*``,
``u_trace_buffer.atb_master.atb_data*``, ``u_encoder.u_stop.flush_done_reg``,
``u_trace_buffer.atb_master.atb_sync_toggle_reg``) the SDC read clean, and
check_setup found no unconstrained endpoint.

The placement then took 829 s. Timing-driven placement, routability
iterations and repair_design ended at::

    [INFO GPL-1005] Routability final weighted congestion: 1.0498
    [INFO RSZ-0038] Inserted 1333 buffers in 45 nets.
    Design area 17067 um^2 59% utilization.
    worst slack max -860.37
    tns max -833452.69

The worst path is a logic path of about 45 levels from one lane queue's read
index through the merge select back into every lane's read index::

    Startpoint: u_encoder.g_lane[3].u_lane.u_queue.read_index[0]
    Endpoint: u_encoder.g_lane[0].u_lane.u_queue.read_index[0]
    1747.2   data arrival time
     886.9   data required time
    -860.4   slack (VIOLATED)

That loop (select of the oldest heads and the pop of each lane queue in one
clk_core cycle) is twice the period long. Placement and repair cannot close
it, so it is a matter for the RTL. The clk_cfg and clk_atb groups met with
204 ps and 270 ps.

A trial on the partial RTL before this run had left scan_enable with a slew
of 36 ns, because repair_design leaves a net under case analysis alone. The
flow now frees scan_enable while it repairs, and its buffer tree is among
the 1,333 buffers above.
