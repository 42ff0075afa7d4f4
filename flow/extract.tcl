# ============================================================================
# extract.tcl: parasitics of the routed database, in a session of its own
# ============================================================================

# extract_parasitics drops the router's patch shapes from the database that
# it runs on, so it never runs in a session that writes a database. The ECO
# stage reads this SPEF instead.
source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/detail_route.odb
source $::env(FLOW_DIR)/slvt.tcl

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/detail_route.spef
