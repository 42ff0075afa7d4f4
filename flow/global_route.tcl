# ============================================================================
# global_route.tcl: global routing and its timing on routed estimates
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/clock_repair.odb
source $::env(FLOW_DIR)/slvt.tcl
set_parasitic_estimates
set_dont_use $dont_use_cells

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Routing resources
# ----------------------------------------------------------------------------

# Signals stay on M2 to M7, clocks on M4 to M7. A quarter of each layer is
# held back for the detailed router, as the platform does.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route \
  -congestion_iterations    100 \
  -congestion_report_file   $build_dir/reports/congestion.rpt \
  -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# No repair runs here. With incremental routing, hold repair reroutes after
# every buffer, which at this size did not finish in 20 minutes, so the last
# misses wait for the routed database.
global_connect
check_supply_pins

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build_dir/global_route.odb
