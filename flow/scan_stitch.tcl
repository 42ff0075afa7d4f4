# ============================================================================
# scan_stitch.tcl: sixteen scan chains stitched by placement
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(SKEW_SCHEDULE)

read_db $build_dir/global_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set band_height [expr {5 * [$block getDbUnitsPerMicron]}]

set chain_count 16

# Names are written as the netlist has them, without the database escapes.
proc plain {name} {
  return [string map {\\\[ [ \\\] ]} $name]
}

# ----------------------------------------------------------------------------
# Scan flops by tree and skew group
# ----------------------------------------------------------------------------

# Follows a clock net up through gates and buffers to the root mux, and
# names the tree after the mission clock port on the mux.
proc clock_tree {net} {
  global tree_of_net
  if {[info exists tree_of_net($net)]} {
    return $tree_of_net($net)
  }
  set tree ""
  foreach bterm [$net getBTerms] {
    set tree [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set tree [clock_tree [[$inst findITerm CLK] getNet]]
    } elseif {[string match AO22* $cell]} {
      set tree [clock_tree [[$inst findITerm A1] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV)} $cell]} {
      set tree [clock_tree [[$inst findITerm A] getNet]]
    }
  }
  set tree_of_net($net) $tree
  return $tree
}

proc skew_group {name} {
  dict for {group spec} $::skew_schedule {
    foreach pattern [dict get $spec sinks] {
      if {[string match $pattern "[plain $name]/CLK"]} {
        return $group
      }
    }
  }
  return none
}

set synchronizer_stages [synchronizer_stages]

set partitions [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set tree [clock_tree [[$inst findITerm CLK] getNet]]
  if {$tree eq ""} {
    error "scan_stitch: no clock root found for [$inst getName]"
  }
  dict lappend partitions [list $tree [skew_group [$inst getName]]] $inst
}

set flop_count 0
dict for {key insts} $partitions {
  incr flop_count [llength $insts]
  puts [format "scan_stitch: tree %-9s group %-5s %6d flops" {*}$key [llength $insts]]
}

# ----------------------------------------------------------------------------
# Chains per partition
# ----------------------------------------------------------------------------

# Every tree and skew group gets chains of its own. Only where there are
# more of them than chains is the smallest appended to a partner of the same
# skew group on another tree, behind a lockup latch.
set segments [dict create]
dict for {key insts} $partitions {
  dict set segments $key [list $key]
}
while {[dict size $segments] > $chain_count} {
  set smallest ""
  dict for {head members} $segments {
    if {[llength $members] == 1 && ($smallest eq ""
        || [llength [dict get $partitions $head]] < [llength [dict get $partitions $smallest]])} {
      set smallest $head
    }
  }
  set partner ""
  dict for {head members} $segments {
    if {$head ne $smallest && [lindex $head 1] eq [lindex $smallest 1]
        && [lindex $head 0] ne [lindex $smallest 0]} {
      set partner $head
    }
  }
  if {$smallest eq "" || $partner eq ""} {
    error "scan_stitch: [dict size $segments] trees and skew groups for $chain_count chains"
  }
  dict set segments $partner [concat [dict get $segments $partner] [list $smallest]]
  dict unset segments $smallest
}

# Chains go one at a time to the segment list whose chains are longest.
set chains_of [dict create]
dict for {head members} $segments {
  dict set chains_of $head 1
}
for {set given [dict size $segments]} {$given < $chain_count} {incr given} {
  set worst ""
  set worst_length 0
  dict for {head members} $segments {
    set size 0
    foreach member $members {
      incr size [llength [dict get $partitions $member]]
    }
    set length [expr {double($size) / [dict get $chains_of $head]}]
    if {$length > $worst_length} {
      set worst $head
      set worst_length $length
    }
  }
  dict incr chains_of $worst
}

# ----------------------------------------------------------------------------
# Ordering by location
# ----------------------------------------------------------------------------

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flip-flops behind one clock gate form a group, and every other flip-flop a
# group of its own. Consecutive flops of a group share the gate's leaves
# after the tree, so their shift path sees little skew. Ordered by location
# alone, nearly every shift path ran between two gates, and 13,483 of them
# needed hold buffers at FF after the tree.
proc gate_groups {insts} {
  set groups {}
  foreach inst $insts {
    set net [[$inst findITerm CLK] getNet]
    set key [$inst getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set key [$net getName]
      }
    }
    dict lappend groups $key $inst
  }
  return [dict values $groups]
}

# Flops of one group in bands of 5 um, alternately west and east
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    lappend keyed [list [expr {$y / $::band_height}] $x $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set order {}
  set band {}
  set current ""
  set flip 0
  foreach item $keyed {
    if {[lindex $item 0] ne $current && [llength $band] > 0} {
      lappend order {*}[expr {$flip ? [lreverse $band] : $band}]
      set band {}
      set flip [expr {!$flip}]
    }
    set current [lindex $item 0]
    lappend band [lindex $item 2]
  }
  lappend order {*}[expr {$flip ? [lreverse $band] : $band}]
  return $order
}

# Orders the groups of one chain as a loop that starts and ends at the
# south, so that both ends lie near the scan ports: north along the west
# half of the chain's strip, then south along its east half.
proc loop_order {insts} {
  set keyed {}
  foreach group [gate_groups $insts] {
    set xs 0
    set ys 0
    foreach inst $group {
      lassign [location $inst] x y
      incr xs $x
      incr ys $y
    }
    lappend keyed [list [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}] $group]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half  [expr {[llength $keyed] / 2}]
  set west  [lsort -integer -index 1 [lrange $keyed 0 [expr {$half - 1}]]]
  set east  [lsort -integer -decreasing -index 1 [lrange $keyed $half end]]
  set order {}
  foreach item [concat $west $east] {
    lappend order {*}[serpentine [lindex $item 2]]
  }
  return $order
}

# Splits a partition into strips of equal count from west to east.
proc strips {insts count} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [concat [location $inst] [list $inst]]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set result {}
  set total [llength $keyed]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {($i * $total) / $count}]
    set last  [expr {(($i + 1) * $total) / $count - 1}]
    set strip {}
    foreach item [lrange $keyed $first $last] {
      lappend strip [lindex $item 2]
    }
    lappend result $strip
  }
  return $result
}

# A chain must neither start nor end on a synchronizer stage, so the nearest
# other flop is moved to each end.
proc clear_ends {chain} {
  foreach end {first last} {
    if {$end eq "last"} {
      set chain [lreverse $chain]
    }
    set index 0
    while {$index < [llength $chain]
           && [dict exists $::synchronizer_stages [plain [[lindex $chain $index] getName]]]} {
      incr index
    }
    if {$index == [llength $chain]} {
      error "scan_stitch: a chain holds only synchronizer stages"
    }
    if {$index > 0} {
      set flop  [lindex $chain $index]
      set chain [linsert [lreplace $chain $index $index] 0 $flop]
    }
    if {$end eq "last"} {
      set chain [lreverse $chain]
    }
  }
  return $chain
}

# Each chain is a list of segments, one for each tree that it crosses.
set chains {}
dict for {head members} $segments {
  set count [dict get $chains_of $head]
  set pieces {}
  foreach member $members {
    lappend pieces [strips [dict get $partitions $member] $count]
  }
  for {set i 0} {$i < $count} {incr i} {
    set chain {}
    foreach member $members piece $pieces {
      lappend chain [list $member [loop_order [lindex $piece $i]]]
    }
    set first [lindex $chain 0]
    set last  [lindex $chain end]
    lset chain 0 1 [clear_ends [lindex $first 1]]
    if {[llength $chain] > 1} {
      lset chain end 1 [clear_ends [lindex $last 1]]
    }
    lappend chains $chain
  }
}

# Chains are given their ports from west to east, as the pins lie.
set keyed {}
foreach chain $chains {
  lappend keyed [list [lindex [location [lindex [lindex $chain 0 1] 0]] 0] $chain]
}
set chains {}
foreach item [lsort -integer -index 0 $keyed] {
  lappend chains [lindex $item 1]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Walks back from an output port through buffers to the one whose input the
# RTL tied low, and returns that buffer.
proc tied_buffer {bterm} {
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan_stitch: [$bterm getName] has no driver"
    }
    set cell [[$driver getMaster] getName]
    if {![string match BUF* $cell]} {
      error "scan_stitch: [$bterm getName] is driven by $cell, not by a buffer"
    }
    set input [[$driver findITerm A] getNet]
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        return $driver
      }
    }
    set net $input
  }
}

set buffer_master [$db findMaster $port_buffer]
set latch_master  [$db findMaster $lockup_master]
set report [open $build_dir/scan_chains.txt w]
puts $report "chain\tposition\tcell\ttree\tgroup"

set index 0
set lockups 0
foreach chain $chains {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  # Input buffer at the pin
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set input_net [$scan_in getNet]
  if {$input_net eq "NULL"} {
    set input_net [new_net "scan_in\[$index\]"]
    $scan_in connect $input_net
  }
  [$input_buffer findITerm A] connect $input_net
  set previous [new_net "scan_in_buffered_$index"]
  [$input_buffer findITerm Y] connect $previous
  place_near $input_buffer [$pin_box xMin] [[$block getCoreArea] yMin]

  set position 0
  set previous_clock ""
  foreach segment $chain {
    lassign $segment key order
    lassign $key tree group
    set first [lindex $order 0]

    # Lockup latch
    if {$previous_clock ne ""} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$index\_$lockups"]
      [$latch findITerm D]   connect $previous
      [$latch findITerm CLK] connect $previous_clock
      set previous [new_net "scan_lockup_$index\_$lockups"]
      [$latch findITerm Q] connect $previous
      place_near $latch {*}[location $first]
      puts $report "$index\t$position\t[plain [$latch getName]]\t$tree\tlockup"
      incr position
      incr lockups
    }

    foreach flop $order {
      [$flop findITerm SI] disconnect
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      puts $report "$index\t$position\t[plain [$flop getName]]\t$tree\t$group"
      incr position
    }
    set previous_clock [[[lindex $order end] findITerm CLK] getNet]
  }

  # Output buffer: the one that carried the RTL's tie now carries the chain.
  set output_buffer [tied_buffer $scan_out]
  set tie_net [[$output_buffer findITerm A] getNet]
  [$output_buffer findITerm A] disconnect
  [$output_buffer findITerm A] connect $previous
  set loads 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }

  puts [format "scan_stitch: chain %2d %-9s %5d cells" $index [lindex $chain 0 0 0] $position]
  incr index
}
close $report

if {$index != $chain_count} {
  error "scan_stitch: built $index chains, expected $chain_count"
}
puts "scan_stitch: $flop_count flops in $chain_count chains, $lockups lockup latches"

global_connect
check_supply_pins

write_db $build_dir/scan_stitch.odb
