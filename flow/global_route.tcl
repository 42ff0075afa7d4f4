# ============================================================================
# global_route.tcl: global routing and its timing on routed estimates
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_design $build_dir/clock_repair.odb $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Routing resources
# ----------------------------------------------------------------------------

# Signals stay on M2 to M7, clocks on M4 to M7. A quarter of each layer is
# held back for the detailed router, as the platform does.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Upper clock nets
# The trunk, root, quadrant and SRAM source nets carry long wires, whose
# coupling to neighbours set much of T0 in run 018 (18 to 25 ps of wire at
# each trunk and quadrant input). They are routed at twice the spacing. The
# width stays, since the kit's width table allows no width between one and
# five tracks on M4 and M5. The SRAM tap nets keep the default rule: each
# rclk pin lies 24 nm from the macro's VDD bar on M4, and with the wider
# spacing the detailed router stalled at about 100 violations.
create_ndr -name clock_spaced \
  -width   {M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set spaced_nets 0
foreach net [[ord::get_db_block] getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(u_core_clock_mux|clock_trunk|clock_root|clock_quadrant|sram_source)} [[$iterm getInst] getName]]} {
      assign_ndr -ndr clock_spaced -net [$net getName]
      incr spaced_nets
    }
  }
}
puts "global_route: $spaced_nets clock nets at double spacing"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route \
  -congestion_iterations    100 \
  -congestion_report_file   $build_dir/reports/congestion.rpt \
  -verbose

# ----------------------------------------------------------------------------
# Slew and setup on the global routes
# ----------------------------------------------------------------------------

# The merge's select and snapshot paths lose about 45 ps from the tree's
# estimates to the global routes (run 018 and a trial with the new tree:
# +24.0 ps after the tree's repair, -28.4 ps here). Setup is repaired on the
# routes, which took that trial to +15.0 ps in 204 s with a margin of 15.
# HB4xp67 hold cells far from their loads reach 400 ps of slew on the routes
# but not on placement estimates, so slew is repaired here too. Hold
# repair waits for the routed database, because with incremental routing it
# reroutes after every buffer and did not finish in 20 minutes at this size.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 30 -repair_tns 100

# The new and resized cells are legalized before their nets are routed
# again. Left where the repair put them, 143 cells overlapped others and 7
# stood off the rows, and detailed routing stalled at 68 to 180 violations.
# Two wire repeaters of the slew repair stood over the SRAM array, beyond the
# default reach of 500 sites and 100 rows (27 um), so the reach is widened
# to 60 um, which clears a macro from any point over it. With a reach of
# 1200 um the largest move was 47.1 um and setup fell from +30.1 to +15.0 ps
# (run 020).
detailed_placement -max_displacement {60 60}
check_placement -verbose
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/reports/congestion_repair.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

global_connect
check_supply_pins

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build_dir/global_route.odb
