# ============================================================================
# 01_hold.tcl: hold repair on the routed database
# ============================================================================

# The tree's hold repair works on placement estimates. What the routes leave
# is repaired here at SS and FF on the extracted parasitics, with scan_enable
# free so that the chain paths are repaired too. Only the new buffers move:
# every other cell is locked while they are legalized, and only the nets of
# the new buffers are routed again.
set block [ord::get_db_block]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental

unset_case_analysis [get_ports scan_enable]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_enable]

set added {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: hold repair added [llength $added] cells"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets of the new cells lose their wires and are routed again.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

# The incremental global route stopped on congestion (GRT-0116) in a trial on
# run 013's routed database, with no overflow before the edit; the detailed
# router resolves the new nets, and routed run 015's to no violation.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/reports/eco_congestion.rpt
global_connect

detailed_route \
  -droute_end_iter 64 \
  -output_drc      $build_dir/reports/eco_route_drc.rpt \
  -verbose         1
check_antennas -report_file $build_dir/reports/eco_antenna.rpt

# The new and rerouted nets are timed on placement estimates here; the final
# stage extracts the whole routed database.
report_worst_slack -max
report_worst_slack -min
report_tns
