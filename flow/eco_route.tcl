# ============================================================================
# eco_route.tcl: legalize and route the cells that an ECO round changed
# ============================================================================

# Master, location and connections of one instance
proc instance_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

# State of every instance by name, taken before a round's edits
proc instance_names {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [instance_state $inst]
  }
  return $state
}

# Size and pin shapes of a master
proc master_footprint {name} {
  set master [[ord::get_db] findMaster $name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

# A swap between threshold voltages keeps the size and pin shapes, so the
# cell stays in place and its routes stay valid.
proc same_footprint {old new} {
  expr {$old eq $new || [master_footprint $old] eq [master_footprint $new]}
}

# Detailed route of the nets without wires. The router picks every cell's
# access points again, and it can stop with DRT-1231 (a pin without access
# point) on a net whose wire it was to keep, where that wire ends off the
# new points. In run 021 it did so three times, on SE pins of three scan
# flops, none beside a changed cell: the SE nets are therefore routed again
# in any case. A pin that the router still names loses its net's wire, and
# the route starts again, up to five times.
proc route_nets {label} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -droute_end_iter 64 \
        -output_drc      $::build_dir/reports/${label}_route_drc.rpt \
        -verbose         1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {set pin}]]
    if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt >= 5} {
      error "$label: detailed route failed on attempt $attempt: $message"
    }
    foreach pin $pins {
      # The router prints the database name, brackets escaped as stored
      set name $pin
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "$label: no instance for pin $name"
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      if {$net eq "NULL"} {
        error "$label: pin $name has no net"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "$label: attempt $attempt stopped at $name without access point, net [$net getName] routed again"
    }
  }
}

# Only new and resized cells move: every other cell is locked while they are
# legalized. The nets of every cell whose footprint, place or connections
# changed are routed again, and so are the old nets of removed cells.
proc route_added_cells {before label} {
  set block [ord::get_db_block]

  set added {}
  set resized {}
  set swapped 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      lappend added $inst
      continue
    }
    set old_master [lindex [dict get $before $name] 0]
    if {![same_footprint $old_master $master]} {
      lappend resized $inst
      continue
    }
    if {$old_master ne $master} {
      incr swapped
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "$label: [llength $added] cells added, [llength $resized] resized, $swapped swapped in place"

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets to route again
  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [instance_state $inst]
    if {[dict exists $before $name]} {
      set old_state [dict get $before $name]
      if {[lrange $old_state 1 end] eq [lrange $state 1 end]
          && [same_footprint [lindex $old_state 0] [lindex $state 0]]} {
        continue
      }
    }
    incr changed
    set new_pins [lindex $state 3]
    set old_pins {}
    set kept 0
    if {[dict exists $before $name]} {
      set old_pins [lindex $old_state 3]
      set kept [expr {[lrange $old_state 1 2] eq [lrange $state 1 2]
                      && [same_footprint [lindex $old_state 0] [lindex $state 0]]}]
    }
    # A cell that kept its place and footprint only changes the nets of the
    # pins that were connected again.
    foreach {pin net_name} $new_pins {
      if {!$kept || ![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net_name} {
        dict set touched $net_name 1
      }
    }
    foreach {pin net_name} $old_pins {
      if {!$kept || ![dict exists $new_pins $pin] || [dict get $new_pins $pin] ne $net_name} {
        dict set touched $net_name 1
      }
    }
  }
  set removed 0
  dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
      foreach {pin net_name} [lindex $state 3] {
        dict set touched $net_name 1
      }
    }
  }
  puts "$label: $changed cells changed or moved, $removed removed"

  # Scan enable nets
  set scan_enable_nets 0
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net_name [[$iterm getNet] getName]
    if {![dict exists $touched $net_name]} {
      dict set touched $net_name 1
      incr scan_enable_nets
    }
  }
  puts "$label: $scan_enable_nets scan enable nets"

  set nets 0
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    incr nets
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$label: $nets nets to route again"

  # The incremental global route stopped on congestion (GRT-0116) in a trial
  # on run 013's routed database, with no overflow before the edit; the
  # detailed router resolves the new nets, and routed run 015's to no
  # violation.
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::build_dir/reports/${label}_congestion.rpt
  global_connect

  if {$nets == 0} {
    puts "$label: nothing to route"
    return
  }
  route_nets $label
  check_antennas -report_file $::build_dir/reports/${label}_antenna.rpt
}

# ----------------------------------------------------------------------------
# Hold delay cells
# ----------------------------------------------------------------------------

# Nets that an edit touches are timed on estimates until the next
# extraction, so hold is repaired to 5 ps. D pins fed from the ports take
# 6.3 ps more: the flow's sessions with two corners read the port paths
# 2.0 ps better at FF than signoff, because at_mean_arrival picks one
# reference register for both corners (run 026), and two clean builds of one
# commit differed by up to 4.3 ps of hold on the port paths (runs 024 and
# 025).
set hold_margin      5.0
set port_hold_margin 11.3

# A port-fed pin with more mission setup than this takes HB4xp67 cells,
# which give the most hold per area. The others take BUFx2, which costs about
# half the setup at SS per ps of hold at FF (run 025: one HB4xp67 on a
# record input took 208.6 ps at SS).
set delay_cell       HB4xp67_ASAP7_75t_R
set port_delay_cell  BUFx2_ASAP7_75t_R
set delay_cell_setup 400.0

# Puts delay cells in front of each named D or SI pin, one at a time, while
# its hold slack is under the margin and its setup slack stays above the
# floor, up to six cells. A pin named in budgets is judged on that setup
# slack of the other mode, less what the cells took from this mode's setup
# slack at SS. Cells never go on a flop output, and each is named here,
# since insert_buffer crashed while naming one.
proc pad_hold_pins {names cell margin floor label {budgets {}}} {
  set cells 0
  foreach name $names {
    set pin   [get_pins $name]
    set start [get_property $pin slack_max]
    set spent 0.0
    for {set step 0} {$step < 6} {incr step} {
      set setup [expr {[dict exists $budgets $name] ? [dict get $budgets $name] - $spent : [get_property $pin slack_max]}]
      if {[get_property $pin slack_min] >= $margin || $setup <= $floor} {
        break
      }
      set box [[sta::sta_to_db_pin $pin] getBBox]
      incr ::hold_cell_count
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name ${label}_$::hold_cell_count -net_name ${label}_net_$::hold_cell_count
      set spent [expr {$start - [get_property $pin slack_max]}]
      incr cells
    }
    puts [format "%s: %-55s %7.2f ps hold, %7.2f ps setup, %d cells of %s" $label $name \
      [get_property $pin slack_min] [get_property $pin slack_max] $step $cell]
  }
  return $cells
}
set hold_cell_count 0
