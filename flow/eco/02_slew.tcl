# ============================================================================
# 02_slew.tcl: slew repair on the routed database
# ============================================================================

# Some hold cells of the tree's repair sit about 46 um from the SRAM wmask
# pins that they drive, and an HB4xp67 cannot drive that wire (408 ps at SS
# in run 018). Such a hold cell becomes the weakest buffer that meets the
# slew target while its hold still meets. Any other driver over the target is
# sized up within its own cell family and threshold voltage.
set slew_target 280.0
set setup_margin 10.0

# Worst slew of a net, at its driver or a load
proc net_slew {driver} {
  set worst [get_property $driver slew_max]
  set net [get_nets -of_objects $driver]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}

# Worst hold and setup slack at the pins of one cell
proc cell_slacks {cell} {
  set hold 1e30
  set setup 1e30
  foreach pin [get_pins -of_objects $cell] {
    set hold [expr {min($hold, [get_property $pin slack_min])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  return [list $hold $setup]
}

# Nets over the target
set drivers {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[get_property $pin slew_max] > 0.5 * $slew_target && [net_slew $pin] > $slew_target} {
    lappend drivers $pin
  }
}
puts "eco_slew: [llength $drivers] nets over $slew_target ps"

# Larger cells of one family, smallest first
proc larger_cells {master} {
  if {![regexp {^(.*?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $master -> family vt]} {
    return {}
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set cells {}
  foreach cell [get_lib_cells */${family}x*${vt}] {
    set name [get_property $cell name]
    set cell_area [get_property $cell area]
    set usable [expr {$cell_area > $area && ![dict exists $cells $name]}]
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable} {
      dict set cells $name $cell_area
    }
  }
  return [dict keys [lsort -stride 2 -index 1 -real $cells]]
}

# Swaps
set hold_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set swapped 0
foreach driver $drivers {
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  lassign [cell_slacks $cell] hold setup
  set slew [net_slew $driver]

  if {[string match HB* $master]} {
    set candidates $hold_buffers
  } else {
    set candidates [larger_cells $master]
  }

  set result $master
  foreach candidate $candidates {
    replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
    lassign [cell_slacks $cell] new_hold new_setup
    set new_slew [net_slew $driver]
    if {$new_slew <= $slew_target \
          && $new_hold >= min($hold, $hold_margin) \
          && $new_setup >= min($setup, $setup_margin)} {
      set result $candidate
      break
    }
  }
  if {$result eq $master} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    puts [format "eco_slew: %s (%s) kept at %.1f ps" $name $master $slew]
  } else {
    incr swapped
    puts [format "eco_slew: %s %s -> %s, slew %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
            $name $master $result $slew $new_slew $hold $new_hold]
  }
}
puts "eco_slew: $swapped cells swapped"
report_worst_slack -max
report_worst_slack -min
