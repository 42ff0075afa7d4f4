# ============================================================================
# eco.tcl: scripted edits on the routed database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/detail_route.odb
source $::env(FLOW_DIR)/slvt.tcl
set_parasitic_estimates
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# The routes were extracted in a session of their own (extract.tcl), since
# extraction here would drop the router's patches from the database written
# below. Nets that an edit changes fall back to placement estimates. The SPEF
# is read ahead of the SDC, so that at_mean_arrival picks its reference
# registers on routed parasitics, as signoff does. Read after it, a port path
# came out 20 ps better than signoff (run 018, cfg_rst_n in shift mode).
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/detail_route.spef
}

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Each file in flow/eco/ holds one set of edits, and the changed cells are
# legalized and routed once after the last. Nets that an edit touches are
# timed on estimates until the next extraction in any case, so a route after
# each set bought no accuracy and cost about 20 minutes of detailed routing
# (run 018).
source $::env(FLOW_DIR)/eco_route.tcl
set before [instance_names]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental

foreach edit [lsort [glob -nocomplain $::env(FLOW_DIR)/eco/*.tcl]] {
  puts "eco: applying [file tail $edit]"
  source $edit
}

route_added_cells $before eco

write_db $build_dir/eco.odb
