# ============================================================================
# eco_route.tcl: legalize and route the cells that an ECO round added
# ============================================================================

# Names of every instance, taken before a round's edits
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Only the new cells move: every other cell is locked while they are
# legalized, and only the nets of the new cells are routed again.
proc route_added_cells {before label} {
  set block [ord::get_db_block]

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
  puts "$label: [llength $added] cells added"

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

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
  puts "$label: [dict size $touched] nets to route again"

  # The incremental global route stopped on congestion (GRT-0116) in a trial
  # on run 013's routed database, with no overflow before the edit; the
  # detailed router resolves the new nets, and routed run 015's to no
  # violation.
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::build_dir/reports/${label}_congestion.rpt
  global_connect

  detailed_route \
    -droute_end_iter 64 \
    -output_drc      $::build_dir/reports/${label}_route_drc.rpt \
    -verbose         1
  check_antennas -report_file $::build_dir/reports/${label}_antenna.rpt
}
