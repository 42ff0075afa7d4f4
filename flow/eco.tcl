# ============================================================================
# eco.tcl: scripted edits on the routed database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# The routes were extracted in a session of their own (extract.tcl), since
# extraction here would drop the router's patches from the database written
# below.
read_design $build_dir/detail_route.odb $::env(SDC_FILE) $build_dir/detail_route.spef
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

# Setup of the port-fed D pins, for the shift ECO's delay cells
set stream [open $build_dir/reports/port_setup.txt w]
foreach name [port_fed_pins] {
  puts $stream [list $name [format %.2f [get_property [get_pins $name] slack_max]]]
}
close $stream

write_db $build_dir/eco.odb
