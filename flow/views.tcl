# ============================================================================
# views.tcl: hand-off abstract and timing view of one corner
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/final.odb
source $::env(FLOW_DIR)/slvt.tcl

set views_dir $build_dir/views
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# One corner a session, since with several loaded the fast view takes the
# slow clock-to-output. The clock ports are driven ideally, because the
# model would otherwise count the cluster's driver into every arc.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_input_transition 0 [get_ports {clk_core clk_cfg clk_atb scan_clk}]
read_spef $build_dir/final.spef

set corner [lindex $corners 0]
write_timing_model -library_name ${top}_$corner $views_dir/${top}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
}
