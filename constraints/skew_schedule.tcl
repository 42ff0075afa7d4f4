# ============================================================================
# skew_schedule.tcl: scheduled clock offsets of clk_core sinks
# ============================================================================

# Offsets are in ps at the slow corner, against the mean arrival T0 of the
# unscheduled flip-flops. Sinks are glob patterns on flat pin names.

set skew_schedule {
  S1 {
    offset -60
    sinks {
      u_trace_buffer.packer.fill_pointer*/CLK
    }
    reason "The fill pointer launches the rotate and mask logic of the
            one-cycle pack loop, while the registered chunk length into it
            has slack. The line pointers stay balanced, because their own
            update from the stall and read-pointer compare has none to lend."
  }
  S2 {
    offset 30
    sinks {
      u_trace_buffer.packer.group*.data*/CLK
      u_trace_buffer.packer.group*.mask*/CLK
      u_trace_buffer.packer.group*.address*/CLK
      u_trace_buffer.packer.write_enable*/CLK
    }
    reason "The E6 registers capture the rotate and mask logic, and their own
            path to the SRAM pins is short. The write enables go with them so
            that every SRAM write input launches at one time."
  }
  S3 {
    offset 0
    sinks {
      u_trace_buffer.burst_fifo.group*.bank*.sram.macro/wclk
    }
    reason "Balanced, because the write path from S2 to the pins has about
            600 ps of slack, and a later wclk would only add hold buffers at
            1,088 SRAM inputs."
  }
  S4 {
    offset 0
    sinks {
      u_trace_buffer.burst_fifo.group*.bank*.sram.macro/rclk
    }
    reason "Balanced, because the read path (218 ps access, 10% derate and
            the bank-group select) has about 400 ps of slack."
  }
}
