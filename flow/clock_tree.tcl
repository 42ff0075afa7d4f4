# ============================================================================
# clock_tree.tcl: clock trees, SRAM clock taps and the skew schedule
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/placed.odb
source $::env(FLOW_DIR)/slvt.tcl
set_parasitic_estimates
read_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the SRAM clock pins a macro tree of their own,
# clocked well ahead of the flip-flops. They are taken off before the tree is
# built and tapped from the register tree afterwards, at their planned offset.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach name {wclk rclk} {
    set iterm [$inst findITerm $name]
    lappend sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "clock_tree: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Each clock root mux drives a buffered trunk from its pin to the centre of
# its sinks and a balanced tree below it. Every clock gate is a sink of the
# tree above it and the root of its own. Muxes, gates and buffers are SLVT,
# which takes about 75 ps off the insertion at SS.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(AO22x2|ICGx2)_ASAP7_75t_L$} $master -> base]} {
    if {$master eq "AO22x2_ASAP7_75t_L" && ![string match *clock_mux* [$inst getName]]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  }
}

set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

clock_tree_synthesis \
  -root_buf                     BUFx12_ASAP7_75t_SL \
  -buf_list                     $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size         30 \
  -sink_clustering_max_diameter 60 \
  -apply_ndr                    none

repair_clock_nets
estimate_parasitics -placement
report_clock_latency -clock clk_core

# ----------------------------------------------------------------------------
# Clock tree helpers
# ----------------------------------------------------------------------------

# Flat pin name without the escapes that the database keeps
proc pin_name {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival {iterm} {
  set inst [$iterm getInst]
  set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "clock_tree: no timing pin for [pin_name $iterm]"
  }
  return [get_property $pin arrival_max_rise]
}

# The clock nets from the pin's own net up to its root, through buffers and
# clock gates. A tap may use only the nets below the first gate.
proc nets_above {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {[string match BUF* $master]} {
      lappend chain [list $net buffer]
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      lappend chain [list $net gate]
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      lappend chain [list $net root]
      break
    }
  }
  return $chain
}

proc root_of {iterm} {
  return [[lindex [nets_above $iterm] end 0] getName]
}

proc ungated_nets {iterm} {
  set nets {}
  foreach entry [nets_above $iterm] {
    lappend nets [lindex $entry 0]
    if {[lindex $entry 1] eq "gate"} {
      return {}
    }
  }
  return $nets
}

# Mean arrival of the unscheduled flip-flops of the core tree
proc core_mean_arrival {scheduled} {
  set total 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {[dict exists $scheduled [pin_name $iterm]] || [root_of $iterm] ne "core_clock"} {
      continue
    }
    set total [expr {$total + [arrival $iterm]}]
    incr count
  }
  if {$count == 0} {
    error "clock_tree: no unscheduled clk_core flip-flops found"
  }
  return [expr {$total / $count}]
}

# Drives the given clock pins from a new buffer beside them, whose input
# taps one of the candidate nets. Each candidate is tried and the one that
# lands nearest the target arrival is kept.
proc tap_pins {iterms candidates target label} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
  set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]

  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
  set buffer [odb::dbInst_create $::block $master ${label}_clock_tap]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${label}_clock]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $output
  }

  set input [$buffer findITerm A]
  set best {}
  foreach net $candidates {
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    set error [expr {abs([arrival [lindex $iterms 0]] - $target)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $net $error]
    }
  }
  $input disconnect
  $input connect [lindex $best 0]
  lappend ::schedule_sets [list $label $iterms $target tap $buffer $candidates \
    [lsearch -exact $candidates [lindex $best 0]]]
}

# Delay buffers from the weakest, so that a later index arrives earlier
set delay_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}

# Delays the given load pins of one net behind a new buffer, whose drive
# strength is chosen to land nearest the target arrival.
proc delay_pins {iterms target label} {
  set net [[lindex $iterms 0] getNet]
  set box [[[lindex $iterms 0] getInst] getBBox]
  set db [ord::get_db]
  set buffer [odb::dbInst_create $::block [$db findMaster BUFx2_ASAP7_75t_SL] ${label}_clock_delay]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${label}_clock]
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output

  set best {}
  foreach cell $::delay_cells {
    $buffer swapMaster [$db findMaster $cell]
    set error [expr {abs([arrival [lindex $iterms 0]] - $target)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $cell $error]
    }
  }
  $buffer swapMaster [$db findMaster [lindex $best 0]]
  lappend ::schedule_sets [list $label $iterms $target delay $buffer $::delay_cells \
    [lsearch -exact $::delay_cells [lindex $best 0]]]
}

# Nearest unscheduled flip-flop on the ungated core tree
proc nearest_free_sink {x y scheduled} {
  set best {}
  foreach inst [$::block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {[dict exists $scheduled [pin_name $iterm]]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best ne "" && $distance >= [lindex $best 1]} {
      continue
    }
    if {[llength [ungated_nets $iterm]] == 0 || [root_of $iterm] ne "core_clock"} {
      continue
    }
    set best [list $iterm $distance]
  }
  return [lindex $best 0]
}

# ----------------------------------------------------------------------------
# Skew schedule
# ----------------------------------------------------------------------------

source $::env(SKEW_SCHEDULE)

# Sink pins of every group, matched on flat names
set clock_iterms {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend clock_iterms [$inst findITerm CLK]
  }
}
foreach entry $sram_clock_pins {
  lappend clock_iterms [lindex $entry 0]
}

set scheduled {}
set group_iterms {}
foreach {group spec} $skew_schedule {
  set iterms {}
  foreach iterm $clock_iterms {
    set name [pin_name $iterm]
    foreach pattern [dict get $spec sinks] {
      if {[string match $pattern $name]} {
        lappend iterms $iterm
        dict set scheduled $name $group
        break
      }
    }
  }
  if {[llength $iterms] == 0} {
    error "clock_tree: schedule group $group matches no clock pin"
  }
  dict set group_iterms $group $iterms
}

set mean [core_mean_arrival $scheduled]
puts [format "clock_tree: T0, mean arrival of unscheduled flip-flops, %.1f ps" $mean]

# Candidates are judged on the parasitics estimated before the edits, with
# the new nets unloaded by wire, because a fresh estimate of the whole design
# for each trial is far too slow. The result is reported on a new estimate.
set schedule_sets {}

# SRAM clock pins of one macro share a tap where their offsets agree.
set sram_sets {}
foreach {group spec} $skew_schedule {
  set offset [dict get $spec offset]
  foreach iterm [dict get $group_iterms $group] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend sram_sets [list [$inst getName] $offset] $iterm
    }
  }
}
set index 0
dict for {key iterms} $sram_sets {
  lassign $key inst_name offset
  lassign [[$block findInst $inst_name] getLocation] x y
  set neighbour [nearest_free_sink $x $y $scheduled]
  tap_pins $iterms [ungated_nets $neighbour] [expr {$mean + $offset}] "sram_$index"
  incr index
}

# Flip-flops, by the net that clocks them
foreach {group spec} $skew_schedule {
  set target [expr {$mean + [dict get $spec offset]}]
  set sets {}
  foreach iterm [dict get $group_iterms $group] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict lappend sets [[$iterm getNet] getName] $iterm
    }
  }

  set index 0
  dict for {key iterms} $sets {
    set label "${group}_$index"
    incr index
    set first [lindex $iterms 0]
    set now [arrival $first]
    if {abs($now - $target) <= 10.0} {
      lappend schedule_sets [list $label $iterms $target left NULL {} 0]
    } elseif {$now < $target} {
      delay_pins $iterms $target $label
    } else {
      set candidates [lrange [ungated_nets $first] 1 end]
      if {[llength $candidates] == 0} {
        error "clock_tree: $label sinks on $key have no ungated net above them to tap"
      }
      tap_pins $iterms $candidates $target $label
    }
  }
}

# Each set that misses its target by more than 15 ps moves one step, a tap
# to the next net up or down its chain and a delay buffer to the next drive
# strength, until none moves.
proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set moved 0
  set updated {}
  foreach entry $schedule_sets {
    lassign $entry label iterms target kind buffer choices index
    set error [expr {[mean_arrival $iterms] - $target}]
    set step [expr {$error > 15.0 ? 1 : ($error < -15.0 ? -1 : 0)}]
    set next [expr {$index + $step}]
    if {$kind ne "left" && $step != 0 && $next >= 0 && $next < [llength $choices]} {
      set index $next
      incr moved
      if {$kind eq "tap"} {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [lindex $choices $index]
      } else {
        $buffer swapMaster [[ord::get_db] findMaster [lindex $choices $index]]
      }
    }
    lappend updated [list $label $iterms $target $kind $buffer $choices $index]
  }
  set schedule_sets $updated
  puts "clock_tree: schedule round $round moved $moved sets"
  if {$moved == 0} {
    break
  }
}

estimate_parasitics -placement
foreach entry $schedule_sets {
  lassign $entry label iterms target kind buffer choices index
  set times {}
  foreach iterm $iterms {
    lappend times [arrival $iterm]
  }
  set action [expr {$kind eq "left" ? "left on its net" : \
    ($kind eq "tap" ? "tapped from [[lindex $choices $index] getName]" : "delayed by [lindex $choices $index]")}]
  puts [format "clock_tree: %-10s %3d sinks %6.1f to %6.1f ps, target %6.1f ps, %s" $label [llength $iterms] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $target $action]
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_clock_latency -clock clk_core
report_clock_skew
report_worst_slack -max
report_worst_slack -min

write_db $build_dir/clock_tree.odb
