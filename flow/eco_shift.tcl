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
# paths. Delay cells go in front of the failing SI pins alone, because
# repair_timing put them on flop outputs that also drive functional logic,
# which cost 34 ps of setup in a run that has no functional timing loaded.
# Each cell is named here, since insert_buffer crashed while naming one.
set margin 5.0
set delay_cell HB4xp67_ASAP7_75t_R
set before [instance_names]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental

set scan_pins {}
set others 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $margin] {
  set pin [get_property $path endpoint]
  if {[get_property $pin lib_pin_name] eq "SI"} {
    lappend scan_pins [get_full_name $pin]
  } else {
    incr others
  }
}
puts "eco_shift: [llength $scan_pins] SI pins and $others other endpoints under $margin ps"

set cells 0
foreach name $scan_pins {
  set pin [get_pins $name]
  for {set step 0} {$step < 6 && [get_property $pin slack_min] < $margin} {incr step} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    incr cells
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name shift_hold_$cells -net_name shift_hold_net_$cells
  }
}
puts "eco_shift: $cells delay cells in front of SI pins"
report_worst_slack -min

route_added_cells $before eco_shift

write_db $build_dir/eco_shift.odb
