# ============================================================================
# detail_place.tcl: legal placement of every cell
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/scan_stitch.odb
set_parasitic_estimates
read_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Gate sizing, Vt swap and buffering against the placed wires, ahead of the
# clock tree. Hold waits for the tree, since clocks are still ideal here.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
report_worst_slack -max
report_tns

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Cells are not mirrored for wire length, since optimize_mirroring does not
# repeat: after the tree repair it mirrored 37,174 and 37,176 cells of one
# database in runs 027 and 028. Here it happened to agree in both runs.
detailed_placement
check_placement -verbose

global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/placed.odb
