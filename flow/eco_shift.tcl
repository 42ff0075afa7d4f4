# ============================================================================
# eco_shift.tcl: shift-mode hold repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_route.tcl

read_db $build_dir/eco.odb
source $::env(FLOW_DIR)/slvt.tcl
set_parasitic_estimates
set_dont_use $dont_use_cells

set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave the gated registers untimed in shift mode. scan_enable is
# therefore held at the scan flops' SE pins alone and left free at the clock
# gates, which times the same paths as signoff's shift mode.
unset_case_analysis [get_ports scan_enable]
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]

estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco.spef
}
report_worst_slack -min
report_tns -min

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# The scan_in ports are timed from the mean register arrival with no minimum
# delay, while the first flop of a chain can sit on a late leaf (run 015:
# -93.0 ps at SS and -72.6 ps at FF). The functional repair never sees these
# paths.
set before [instance_names]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental

unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
set_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]

route_added_cells $before eco_shift

write_db $build_dir/eco_shift.odb
