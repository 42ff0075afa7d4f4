# ============================================================================
# global_place.tcl: timing-driven global placement and electrical repair
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/scan_swap.odb
set_parasitic_estimates

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_constraints $::env(SDC_FILE)
check_constrained_endpoints

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set density 0.65

global_placement \
  -timing_driven \
  -routability_driven \
  -density   $density \
  -pad_left  1 \
  -pad_right 1

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The resizer leaves nets under case analysis alone, so scan_enable, which
# reaches every scan flop, is freed while the design is repaired.
unset_case_analysis [get_ports scan_enable]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_enable]
global_connect

check_supply_pins

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/global_place.odb
