# ============================================================================
# shift.sdc: scan shift mode constraints of dte
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  10 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Hold both test inputs high, so that every root mux passes scan_clk and every
# clock gate stays open while the chains shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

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
# Tester ports, scan_clk
# ----------------------------------------------------------------------------

set outside [at_mean_arrival scan_clk]

# The tester drives and strobes every port within 3 ns of the scan_clk edge,
# which leaves 7 ns of the 100 MHz shift cycle for the chain ends and any
# other port path inside the block.
set tester_inputs [get_ports {
  scan_in* core_rst_n cfg_rst_n atb_rst_n
  rec_valid* rec_type* rec_size* rec_addr* rec_data* rec_index*
  atb_ready atb_afvalid atb_syncreq
  axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready
  axi_arvalid axi_araddr* axi_rready
  ctl_stop
}]
set tester_outputs [all_outputs]
set_input_delay  {*}$outside -max 3000 $tester_inputs
set_input_delay  {*}$outside -min 0    $tester_inputs
set_output_delay {*}$outside -max 3000 $tester_outputs
set_output_delay {*}$outside -min 0    $tester_outputs
