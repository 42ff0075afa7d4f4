# ============================================================================
# detail_route.tcl: detailed routing of the globally routed design
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/global_route.odb
source $::env(FLOW_DIR)/slvt.tcl
set_parasitic_estimates

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route \
  -droute_end_iter        64 \
  -output_drc             $build_dir/reports/detail_route_drc.rpt \
  -save_guide_updates \
  -verbose                1

# The kit's technology file carries no antenna rules, so this reports
# nothing to repair. It stays to show that.
check_antennas -report_file $build_dir/reports/antenna.rpt

write_db $build_dir/detail_route.odb
