# ============================================================================
# func.sdc: mission mode constraints of dte
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 941  -waveform {0 470.5} [get_ports clk_core]
create_clock -name clk_atb  -period 1250 -waveform {0 625}   [get_ports clk_atb]

# clk_cfg is divided by two outside the block from the rising edges of
# clk_core, so every path between the two is timed as synchronous. The
# cluster delivers it 60 ps after those edges. Its tree is 60 to 75 ps
# shorter than clk_core's at every corner, mostly by wire, and the offset
# brings both to their registers at one mean arrival (integration notes,
# section 2).
create_clock -name clk_cfg  -period 1882 -waveform {0 941}   [get_ports clk_cfg]
set ::cfg_pin_offset 60
set_clock_latency -source $::cfg_pin_offset [get_clocks clk_cfg]

# Uncertainty
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_cfg]
set_clock_uncertainty -setup 40 [get_clocks clk_atb]
set_clock_uncertainty -hold  10 [get_clocks {clk_core clk_cfg clk_atb}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Hold both test inputs low, so that every root mux passes its mission clock
# and no clock gate is opened for test.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# Whole design
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Derate the SRAM by 10% each way, because its Liberty is a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

# Every port faces a BUFx2 of the cluster and about 10 fF of wire and pins
# beyond the block edge.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Record port, clk_core
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk_core]

# Record fields
set record_inputs [get_ports {rec_valid* rec_type* rec_size* rec_addr* rec_data* rec_index*}]
set_input_delay {*}$outside -max 470 $record_inputs
set_input_delay {*}$outside -min 0   $record_inputs

# ----------------------------------------------------------------------------
# Control and status, clk_core
# ----------------------------------------------------------------------------

set control_inputs  [get_ports ctl_stop]
set control_outputs [get_ports {ctl_stopped ctl_overflow}]
set_input_delay  {*}$outside -max 380 $control_inputs
set_input_delay  {*}$outside -min 0   $control_inputs
set_output_delay {*}$outside -max 380 $control_outputs
set_output_delay {*}$outside -min 0   $control_outputs

# ----------------------------------------------------------------------------
# AXI4-Lite slave, clk_cfg
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk_cfg]

set axi_inputs [get_ports {
  axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready
  axi_arvalid axi_araddr* axi_rready
}]
set axi_outputs [get_ports {
  axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid
  axi_rdata* axi_rresp*
}]
set_input_delay  {*}$outside -max 750 $axi_inputs
set_input_delay  {*}$outside -min 0   $axi_inputs
set_output_delay {*}$outside -max 750 $axi_outputs
set_output_delay {*}$outside -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# ATB master, clk_atb
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk_atb]

set atb_inputs  [get_ports {atb_ready atb_afvalid atb_syncreq}]
set atb_outputs [get_ports {atb_data* atb_bytes* atb_id* atb_valid atb_afready}]
set_input_delay  {*}$outside -max 560 $atb_inputs
set_input_delay  {*}$outside -min 0   $atb_inputs
set_output_delay {*}$outside -max 560 $atb_outputs
set_output_delay {*}$outside -min 0   $atb_outputs

# ----------------------------------------------------------------------------
# Asynchronous FIFO, clk_core to clk_atb
# ----------------------------------------------------------------------------

# Write pointer
set write_sync [get_pins {u_trace_buffer.async_fifo.write_sync.stage1[*]/D}]
# Bound the Gray write pointer into its synchronizer to one core period and
# cut its hold check, so that the skew between its bits stays under one write
# and the synchronizer sees at most one step at a time.
set_max_delay 941 -ignore_clock_latency -to $write_sync
set_false_path -hold -to $write_sync

# Release pointer
set release_sync [get_pins {u_trace_buffer.async_fifo.release_sync.stage1[*]/D}]
# Bound the Gray release pointer into its synchronizer to one core period and
# cut its hold check, so that the skew between its bits stays under one
# release and the synchronizer sees at most one step at a time.
set_max_delay 941 -ignore_clock_latency -to $release_sync
set_false_path -hold -to $release_sync

# Entry storage
set entries     [get_cells u_trace_buffer.async_fifo.slot*value*]
set beat_fields [get_cells {u_trace_buffer.atb_master.atb_data* u_trace_buffer.atb_master.atb_id*}]
# Bound the entry read to one core period and cut its hold check, because an
# entry is read only after the synchronized write pointer has passed it, and
# it stays unchanged until the synchronized release pointer frees it.
set_max_delay 941 -ignore_clock_latency -from $entries -to $beat_fields
set_false_path -hold -from $entries -to $beat_fields

# ----------------------------------------------------------------------------
# Flush handshake and sync request
# ----------------------------------------------------------------------------

# Flush request
set flush_request_sync [get_pins u_flush_request_sync.stage1/D]
# Bound the registered flush request into its clk_core synchronizer and cut its
# hold check, because it is a level held until the four-phase handshake
# completes.
set_max_delay 941 -ignore_clock_latency -to $flush_request_sync
set_false_path -hold -to $flush_request_sync

# Flush done
set flush_done_sync [get_pins u_trace_buffer.atb_master.flush_sync.stage1/D]
# Bound flush_done into its clk_atb synchronizer and cut its hold check,
# because it is a level that changes once per phase of the handshake.
set_max_delay 941 -ignore_clock_latency -to $flush_done_sync
set_false_path -hold -to $flush_done_sync

# Sync request toggle
set toggle_sync [get_pins u_atb_sync_toggle_sync.stage1/D]
# Bound the sync request toggle into its clk_core synchronizer and cut its
# hold check, because it is one bit whose every change the two flops resolve.
set_max_delay 941 -ignore_clock_latency -to $toggle_sync
set_false_path -hold -to $toggle_sync

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

# Each reset input takes the clock of its own domain only so that the bounds
# below start from a timed port.
set_input_delay 0 -clock clk_core [get_ports core_rst_n]
set_input_delay 0 -clock clk_cfg  [get_ports cfg_rst_n]
set_input_delay 0 -clock clk_atb  [get_ports atb_rst_n]

set core_reset_sync [get_pins {u_core_reset_sync.stage1/D u_core_reset_atb_sync.stage1/D}]
set cfg_reset_sync  [get_pins u_cfg_reset_sync.stage1/D]
set atb_reset_sync  [get_pins {u_atb_reset_sync.stage1/D u_atb_reset_core_sync.stage1/D}]
# Bound each reset input into the first stages of its reset synchronizers and
# cut its hold check, because the resets are asserted asynchronously.
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync
set_max_delay 941 -ignore_clock_latency -from [get_ports cfg_rst_n] -to $cfg_reset_sync
set_false_path -hold -from [get_ports cfg_rst_n] -to $cfg_reset_sync
set_max_delay 941 -ignore_clock_latency -from [get_ports atb_rst_n] -to $atb_reset_sync
set_false_path -hold -from [get_ports atb_rst_n] -to $atb_reset_sync

# ----------------------------------------------------------------------------
# Scan paths
# ----------------------------------------------------------------------------

# Chain ends
set scan_data [get_ports scan_out*]
# Bound the chain outputs to one core period with no hold check, because
# scan_out carries no function in mission mode and is timed in shift mode.
set_max_delay 941 -ignore_clock_latency -to $scan_data
set_false_path -hold -to $scan_data

# Chain heads
set scan_heads [get_ports scan_in*]
# The chain inputs take clk_core only so that the bound below starts from a
# timed port.
set_input_delay 0 -clock clk_core $scan_heads
# Bound the chain inputs to one core period with no hold check, because
# scan_in reaches only SI pins, which scan_enable at 0 deselects, and the
# first flop of a chain may lie in any of the three clock trees.
set_max_delay 941 -ignore_clock_latency -from $scan_heads
set_false_path -hold -from $scan_heads
