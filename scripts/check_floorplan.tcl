# ============================================================================
# check_floorplan.tcl: placed design against floorplan and scan targets
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set target_utilization 54.0
set target_aspect      1.6
set frozen_die         {229.392 143.370}
set sram_count         8
set sram_channel       6.0
set chain_count        16
set tap_reach          30.0
set top_signal_layer   M7

set failures {}

proc check {name ok detail} {
  if {$ok} {
    puts "check_floorplan: pass  $name: $detail"
  } else {
    puts "check_floorplan: FAIL  $name: $detail"
    lappend ::failures $name
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

# The start database is opened beside the one under test, not in its place.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_DB)
set block [[$start_db getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]

proc used_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
}

set start_utilization [used_area $block]
check utilization [near $start_utilization $target_utilization 0.5] \
  [format "%.2f%% of the core before placement, target %.0f%%" $start_utilization $target_utilization]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]

set core_aspect [expr {double([$core dx]) / [$core dy]}]
set die_aspect  [expr {double([$die dx]) / [$die dy]}]
check aspect [expr {[near $core_aspect $target_aspect 0.01] && [near $die_aspect $target_aspect 0.01]}] \
  [format "core %.3f, die %.3f, target %.1f" $core_aspect $die_aspect $target_aspect]
check outline [expr {[near [um [$die dx]] [lindex $frozen_die 0] 0.0005]
                     && [near [um [$die dy]] [lindex $frozen_die 1] 0.0005]}] \
  [format "die %.3f x %.3f um, fixed at RTL freeze as %.3f x %.3f um" \
     [um [$die dx]] [um [$die dy]] {*}$frozen_die]
check placed_utilization [expr {[used_area $block] < 70.0}] \
  [format "%.2f%% after placement and repair" [used_area $block]]

# ----------------------------------------------------------------------------
# SRAM array
# ----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
check sram_count [expr {[llength $srams] == $sram_count}] "[llength $srams] of $sram_count"

set xs {}
set ys {}
set problems {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend xs [um [$box xMin]]
  lappend ys [um [$box yMin]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] outside the core"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend problems "[$inst getName] in [$inst getOrient], pins not facing west"
  }
  if {[lsearch {FIRM LOCKED FIXED COVER} [$inst getPlacementStatus]] < 0} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$inst getHalo] eq "NULL"} {
    lappend problems "[$inst getName] has no halo"
  }
  foreach other $srams {
    if {$other ne $inst && [overlap $box [$other getBBox]]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}
check sram_places [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "inside the core, R0, fixed, with halos, no overlap"}]

set columns [lsort -real -unique $xs]
set rows    [lsort -real -unique $ys]
set sram_width  [um [[$db findMaster $sram_master] getWidth]]
set sram_height [um [[$db findMaster $sram_master] getHeight]]
check sram_grid [expr {[llength $columns] == 4 && [llength $rows] == 2}] \
  "[llength $rows] rows by [llength $columns] columns"

# The east gap is the largest of the rows, so that each row must be flush.
set east_ends [dict create]
foreach inst $srams {
  set box [$inst getBBox]
  set y [[$inst getBBox] yMin]
  if {![dict exists $east_ends $y] || [$box xMax] > [dict get $east_ends $y]} {
    dict set east_ends $y [$box xMax]
  }
}
set east_gap 0.0
dict for {y x} $east_ends {
  set east_gap [expr {max($east_gap, $core_right - [um $x])}]
}
set north_gap [expr {$core_top - ([lindex $rows end] + $sram_height)}]
check sram_flush [expr {[near $east_gap 0 0.001] && $north_gap >= 0 && $north_gap < 0.05}] \
  [format "east gap %.3f um, north gap %.3f um" $east_gap $north_gap]

set channels {}
for {set i 1} {$i < [llength $columns]} {incr i} {
  lappend channels [format %.3f [expr {[lindex $columns $i] - [lindex $columns [expr {$i - 1}]] - $sram_width}]]
}
for {set i 1} {$i < [llength $rows]} {incr i} {
  lappend channels [format %.3f [expr {[lindex $rows $i] - [lindex $rows [expr {$i - 1}]] - $sram_height}]]
}
set channels_ok 1
foreach channel $channels {
  if {![near $channel $sram_channel 0.001]} {
    set channels_ok 0
  }
}
check sram_channels $channels_ok "channels $channels um, target $sram_channel"

# Cells are held out of the array by a placement blockage over it and its
# halo, and once legal, no cell may lie there.
set array_left   [expr {[lindex $columns 0] - 3.0}]
set array_bottom [expr {[lindex $rows 0] - 3.0}]
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[um [$box xMin]] <= $array_left + 0.001 && [um [$box yMin]] <= $array_bottom + 0.001
      && [um [$box xMax]] >= $core_right - 0.001 && [um [$box yMax]] >= $core_top - 0.001} {
    set blocked 1
  }
}
check keep_out_blockage $blocked "placement blockage over the SRAM array and its halo"

set row_y [dict create]
foreach row [$block getRows] {
  dict set row_y [lindex [$row getOrigin] 1] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $row_y [[$inst getBBox] yMin]]} {
    set legal 0
    break
  }
}

if {$legal} {
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[um [$box xMax]] > $array_left && [um [$box yMax]] > $array_bottom} {
      lappend intruders [$inst getName]
    }
  }
  check keep_out [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells inside the SRAM array or its halo [lrange $intruders 0 4]"
} else {
  check keep_out 0 "cells are not legalized, so the keep-out cannot be checked"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_box {bterm} {
  return [[lindex [$bterm getBPins] 0] getBBox]
}

proc pin_layer {bterm} {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

proc pin_edge {bterm} {
  set box [pin_box $bterm]
  set die [$::block getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  return inside
}

set rules {
  *_rst_n     south {M5 M7}
  rec_*       north {M5 M7}
  atb_*       east  {M4 M6}
  clk_atb     east  {M4 M6}
  axi_*       south {M5 M7}
  ctl_*       south {M5 M7}
  scan_*      south {M5 M7}
  clk_core    south {M5 M7}
  clk_cfg     south {M5 M7}
}
set wrong {}
set hart_x [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend wrong "$name unplaced"
    continue
  }
  set edge  [pin_edge $bterm]
  set layer [pin_layer $bterm]
  set box   [pin_box $bterm]
  foreach {pattern side layers} $rules {
    if {[string match $pattern $name]} {
      if {$edge ne $side || [lsearch $layers $layer] < 0} {
        lappend wrong "$name on $edge $layer"
      }
      break
    }
  }
  if {[string match rec_* $name]} {
    if {[um [$box xMax]] > $array_left} {
      lappend wrong "$name above the SRAM array"
    }
    regexp {^rec_([a-z]+)\[([0-9]+)\]$} $name -> field bit
    set width [dict get {valid 1 type 2 size 2 addr 48 data 64 index 16} $field]
    dict lappend hart_x [expr {$bit / $width / 2}] [um [$box xMin]]
  }
  if {[string match atb_* $name] && [um [$box yMax]] > $array_bottom} {
    lappend wrong "$name beside the SRAM array"
  }
}
check pin_sides [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 9] "; "] : "every interface on its edge and layers"}]

set hart_order 1
set spans {}
for {set hart 0} {$hart < 4} {incr hart} {
  set sorted [lsort -real [dict get $hart_x $hart]]
  lappend spans [format "%.1f-%.1f" [lindex $sorted 0] [lindex $sorted end]]
  if {$hart > 0 && [lindex $sorted 0] < $previous_end} {
    set hart_order 0
  }
  set previous_end [lindex $sorted end]
}
check record_order $hart_order "hart spans $spans um, array from [format %.1f $array_left] um"

set clock_box [pin_box [$block findBTerm clk_core]]
check clock_entry [expr {[um [$clock_box xMin]] < $core_left + 0.05 * ($core_right - $core_left)}] \
  [format "clk_core at x = %.2f um on the south edge" [um [$clock_box xMin]]]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set top_routing [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set limit       [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $limit} {
        incr high_wires
      }
    }
  }
}
check routing_layers [expr {$top_routing <= $limit && $high_wires == 0}] \
  "signals on [join $signal_layers -], $high_wires signal shapes above $top_signal_layer"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

if {$legal} {
  set row_taps [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      dict lappend row_taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set far 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest 1e9
    if {[dict exists $row_taps [$box yMin]]} {
      foreach x [dict get $row_taps [$box yMin]] {
        set nearest [expr {min($nearest, abs($x - $centre))}]
      }
    }
    if {[um $nearest] > $tap_reach} {
      incr far
    }
  }
  check taps [expr {$far == 0}] "$far cells more than $tap_reach um from a tap in their row"
} else {
  check taps 0 "cells are not legalized, so the taps cannot be checked"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} { return [clock_root [[$inst findITerm CLK] getNet]] }
    if {[string match AO22* $cell]} { return [clock_root [[$inst findITerm A1] getNet]] }
    if {[regexp {^(BUF|INV|CKINV)} $cell]} { return [clock_root [[$inst findITerm A] getNet]] }
  }
  return ""
}

# The next chain cell on a net, looking through the buffers that timing
# repair may put on a scan path after stitching.
proc next_scan_cell {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach cursor $frontier {
      foreach iterm [$cursor getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        set cell [[$inst getMaster] getName]
        if {$pin eq "SI" || ([string match DLL* $cell] && $pin eq "D")} {
          return $inst
        }
        if {[string match BUF* $cell]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return ""
}

set looped 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]
      && [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    incr looped
  }
}

if {$looped > 0} {
  check chains 0 "$looped flops are not stitched, so the chains cannot be checked"
} else {
  set synchronizer_stages [synchronizer_stages]

  set bad {}
  set lengths {}
  set chain_trees {}
  set reached 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    # Input buffer
    foreach iterm [$net getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set trees {}
    set length 0
    set previous_lockup 0
    while {[set cell [next_scan_cell $net]] ne ""} {
      if {[string match DLL* [[$cell getMaster] getName]]} {
        set net [[$cell findITerm Q] getNet]
        set previous_lockup 1
        continue
      }
      set tree [clock_root [[$cell findITerm CLK] getNet]]
      if {[llength $trees] > 0 && $tree ne [lindex $trees end]} {
        if {!$previous_lockup} {
          lappend bad "chain $chain changes tree at [$cell getName] without a lockup latch"
        }
        lappend trees $tree
      } elseif {[llength $trees] == 0} {
        lappend trees $tree
      }
      set previous_lockup 0
      set name [string map {\\\[ [ \\\] ]} [$cell getName]]
      if {$length == 0} {
        set first_name $name
      }
      set last_name $name
      set net [[$cell findITerm QN] getNet]
      incr length
      incr reached
    }
    set ends 0
    set frontier [list $net]
    for {set depth 0} {$depth < 4 && !$ends} {incr depth} {
      set next {}
      foreach cursor $frontier {
        foreach bterm [$cursor getBTerms] {
          if {[$bterm getName] eq "scan_out\[$chain\]"} {
            set ends 1
          }
        }
        foreach iterm [$cursor getITerms] {
          if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend next [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
      set frontier $next
    }
    if {!$ends} {
      lappend bad "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
    lappend chain_trees [join $trees +]
    foreach end [list $first_name $last_name] {
      if {[dict exists $synchronizer_stages $end]} {
        lappend bad "chain $chain ends on synchronizer stage $end"
      }
    }
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  if {$reached != $flops} {
    lappend bad "$reached of $flops scan flops on the chains"
  }
  check chains [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 9] "; "] : "$chain_count chains, lengths $lengths, trees $chain_trees"}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
  puts "check_floorplan: FAILED [join $failures {, }]"
  exit 1
}
puts "check_floorplan: all checks passed"
