# ============================================================================
# extract.tcl: parasitics and timing of a routed database
# ============================================================================

# extract_parasitics drops the router's patch shapes from the database that
# it runs on, so it never runs in a session that writes a database. Timing
# is read from the written SPEF, corner by corner, because the in-session
# extraction of run 015's final stage read setup about 200 ps better than
# signoff on the same layout, while this SPEF matched it.
source $::env(FLOW_DIR)/setup.tcl

set stage $::env(EXTRACT_STAGE)
read_db $build_dir/$stage.odb
source $::env(FLOW_DIR)/slvt.tcl

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The SPEF goes ahead of the SDC, as in read_design, so that the port paths
# count from the reference that signoff picks. Read after it, clk_core hold
# at FF read +0.16 ps on run 027's ECO database, against +5.03 ps.
foreach corner $corners {
  read_spef -corner $corner $build_dir/$stage.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $corners {
  puts "extract: $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
