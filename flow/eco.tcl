# ============================================================================
# eco.tcl: scripted edits on the routed database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/detail_route.odb
source $::env(FLOW_DIR)/slvt.tcl
set_parasitic_estimates
set_dont_use $dont_use_cells

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# The routes were extracted in a session of their own (extract.tcl), since
# extraction here would drop the router's patches from the database written
# below. Nets that an edit changes fall back to placement estimates.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/detail_route.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Each file in flow/eco/ holds one round of edits and ends with its own
# incremental route.
source $::env(FLOW_DIR)/eco_route.tcl

foreach edit [lsort [glob -nocomplain $::env(FLOW_DIR)/eco/*.tcl]] {
  puts "eco: applying [file tail $edit]"
  source $edit
}

write_db $build_dir/eco.odb
