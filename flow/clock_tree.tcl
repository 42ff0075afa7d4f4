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
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, so the registers on
# clk_core's port paths get leaves of their own, which the schedule below
# holds within port_tolerance of T0 (specification, section 8.2).
set port_flops {}
foreach interface {record control} {
  foreach name [port_registers [dict get $interfaces $interface]] {
    dict set port_flops $name $interface
  }
}
puts "clock_tree: [dict size $port_flops] clk_core port registers"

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
# Clock roots
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "AO22x2_ASAP7_75t_L" && [string match *clock_mux* [$inst getName]]} {
    $inst swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
  }
}

# ----------------------------------------------------------------------------
# clk_core tree
# ----------------------------------------------------------------------------

# The core tree is placed here rather than by the tree builder, which pads
# the ungated registers to the gated branches and stacks three levels under
# every gate. From the mux beside the pin, two repeaters carry the clock to
# the centre of the core. An H of four quadrant buffers, split at the sink
# medians so that each quadrant drives the same number of gates, feeds taps
# of up to eight gates each. Every clock gate drives its leaf buffers itself,
# and the ungated leaves get group buffers in place of a gate. All cells are
# SLVT, and every path has the same seven stages below the mux.
set trunk_cell    BUFx12f_ASAP7_75t_SL
set tree_cell     BUFx16f_ASAP7_75t_SL
set tap_cell      BUFx16f_ASAP7_75t_SL
set group_cell    BUFx16f_ASAP7_75t_SL
set leaf_cell     BUFx12_ASAP7_75t_SL
set big_leaf_cell BUFx16f_ASAP7_75t_SL
set gate_cell     ICGx8DC_ASAP7_75t_SL

# The gates become ICGx8DC, which drives 40 fF in about 35 ps at SS against
# 55 ps for ICGx5, so that a gate drives its leaves without a buffer of its
# own. Leaves of more than big_leaf_size flip-flops get the larger buffer.

# The router takes leaf nets as signals, on M2 and M3, and threads them
# through the packed queue entries, so a leaf is kept within 40 um of half
# perimeter (run 015: leaves of 42 to 46 um routed up to 2.7 times that,
# with 126 ps at the far clock pin). A gate whose leaves spread wider than
# gate_span is cloned, one copy for each part, so that no gate net reaches
# across a lane.
set leaf_size     48
set leaf_span     [expr {40 * $dbu}]
set big_leaf_size 30
set gate_span     [expr {60 * $dbu}]
set group_size    8
set group_span    [expr {80 * $dbu}]
set tap_size      8
set tap_span      [expr {60 * $dbu}]
set trunk_count   2

# Taps are moved part of the way towards their quadrant buffer, so that
# more of the wire hangs on the taps, which drive fewer loads.
set tap_pull      0.3

# Leaves whose far pins see more slew than this at SS on placement
# estimates are split in two, to keep the clock pins under the 60 ps of the
# typical corner. The router takes leaf nets on M2 and M3 and detours them
# through the packed lane registers, which the estimate does not see: in run
# 021 the routed slew at TT came to up to 1.9 times the estimate at SS
# (clock_leaf_596, 67.4 ps routed against 37.2 estimated; clock_leaf_618,
# 59.2 against 31.1), and no leaf crossed the earlier bound of 50 ps. At 30
# ps, 115 of run 021's 996 leaves are split, and the leaves left whole read
# at most 41.6 ps routed.
set leaf_slew     30.0

set clock_buffers 0

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  set count [llength $items]
  return [list [expr {round(double($x) / $count)}] [expr {round(double($y) / $count)}]]
}

# Splits items {iterm x y} at the median of the longer side until each part
# holds at most size items within a half perimeter of span.
proc bisect {items size span} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 || ([llength $items] <= $size && $width + $height <= $span)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] $size $span] [bisect [lrange $sorted $half end] $size $span]]
}

# New buffer centred on x y driving the loads; returns {input x y}
proc drive {cell x y loads label} {
  global block db clock_buffers
  incr clock_buffers
  set master [$db findMaster $cell]
  set buffer [odb::dbInst_create $block $master ${label}_$clock_buffers]
  set core [$block getCoreArea]
  set left [expr {max([$core xMin], min($x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
  set bottom [expr {max([$core yMin], min($y - [$master getHeight] / 2, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $left $bottom
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${label}_net_$clock_buffers]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return [list [$buffer findITerm A] $x $y]
}

proc inputs_of {items} {
  set iterms {}
  foreach item $items {
    lappend iterms [lindex $item 0]
  }
  return $iterms
}

# Moves the cells of the given inputs by weight towards x y
proc pull {items x y weight} {
  foreach item $items {
    set inst [[lindex $item 0] getInst]
    lassign [$inst getLocation] left bottom
    $inst setLocation [expr {round($left + ($x - [lindex $item 1]) * $weight)}] \
      [expr {round($bottom + ($y - [lindex $item 2]) * $weight)}]
  }
}

# Leaf buffers of the flip-flops on one net, port registers apart; the
# inputs stay on the net
proc build_leaves {net} {
  global leaf_size leaf_span big_leaf_size leaf_cell big_leaf_cell port_flops
  set items {port {} other {}}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match SDF* [[$inst getMaster] getName]]} {
      set kind [expr {[dict exists $port_flops [$inst getName]] ? "port" : "other"}]
      dict lappend items $kind [concat [list $iterm] [location $iterm]]
    }
  }
  set leaves {}
  foreach kind {port other} {
    if {[llength [dict get $items $kind]] == 0} {
      continue
    }
    foreach cluster [bisect [dict get $items $kind] $leaf_size $leaf_span] {
      set cell [expr {[llength $cluster] > $big_leaf_size ? $big_leaf_cell : $leaf_cell}]
      set leaf [drive $cell {*}[centroid $cluster] [inputs_of $cluster] clock_leaf]
      [lindex $leaf 0] connect $net
      lappend leaves $leaf
    }
  }
  return $leaves
}

set core_net [$block findNet core_clock]
set gates {}
foreach iterm [$core_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  }
}

# Gate of every flip-flop, checked once the tree is built
set gate_of {}
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      dict set gate_of [[$iterm getInst] getName] [$gate getName]
    }
  }
}

# Leaves and gates
set group_inputs {}
set ungated_leaves [build_leaves $core_net]
set gate_clones 0
foreach gate $gates {
  $gate swapMaster [$db findMaster $gate_cell]
  set leaves [build_leaves [[$gate findITerm GCLK] getNet]]
  set copy 0
  foreach cluster [bisect $leaves [llength $leaves] $gate_span] {
    if {$copy == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split_$copy"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gate getName]_split_${copy}_clock"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach input [inputs_of $cluster] {
        $input disconnect
        $input connect $net
      }
      incr gate_clones
    }
    set xs {}
    set ys {}
    foreach leaf $cluster {
      lappend xs [lindex $leaf 1]
      lappend ys [lindex $leaf 2]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $clone setLocation [expr {$x - [[$clone getMaster] getWidth] / 2}] [expr {$y - [[$clone getMaster] getHeight] / 2}]
    $clone setPlacementStatus PLACED
    lappend group_inputs [list [$clone findITerm CLK] $x $y]
    incr copy
  }
}
puts "clock_tree: [llength $gates] gates, $gate_clones clones for wide leaf spreads"

# Groups of ungated leaves
foreach cluster [bisect $ungated_leaves $group_size $group_span] {
  lappend group_inputs [drive $group_cell {*}[centroid $cluster] [inputs_of $cluster] clock_group]
}

# Quadrants: west and east halves at the median x, each at its median y
set sorted [lsort -integer -index 1 $group_inputs]
set half [expr {[llength $sorted] / 2}]
set quadrant_inputs {}
foreach side [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] {
  set by_y [lsort -integer -index 2 $side]
  set middle [expr {[llength $by_y] / 2}]
  foreach quadrant [list [lrange $by_y 0 $middle-1] [lrange $by_y $middle end]] {
    set taps {}
    foreach cluster [bisect $quadrant $tap_size $tap_span] {
      lappend taps [drive $tap_cell {*}[centroid $cluster] [inputs_of $cluster] clock_tap]
    }
    lassign [centroid $taps] x y
    pull $taps $x $y $tap_pull
    lappend quadrant_inputs [drive $tree_cell $x $y [inputs_of $taps] clock_quadrant]
  }
}

# Root at the core centre and trunk from the mux
set core [$block getCoreArea]
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
set input [lindex [drive $tree_cell $root_x $root_y [inputs_of $quadrant_inputs] clock_root] 0]
set root_net [[[$input getInst] findITerm Y] getNet]
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [location $iterm] mux_x mux_y
  }
}
for {set index [expr {$trunk_count - 1}]} {$index >= 0} {incr index -1} {
  set fraction [expr {double($index) / $trunk_count}]
  set x [expr {round($mux_x + ($root_x - $mux_x) * $fraction)}]
  set y [expr {round($mux_y + ($root_y - $mux_y) * $fraction)}]
  set input [lindex [drive $trunk_cell $x $y [list $input] clock_trunk] 0]
}
$input connect $core_net

# Leaves over the slew limit
set_propagated_clock [all_clocks]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set split 0
  foreach leaf [$block getInsts] {
    if {![string match clock_leaf_* [$leaf getName]]} {
      continue
    }
    set items {}
    set worst 0.0
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/CLK"]
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
        lappend items [concat [list $iterm] [location $iterm]]
      }
    }
    if {$worst <= $leaf_slew || [llength $items] < 2} {
      continue
    }
    lassign [bisect $items [expr {([llength $items] + 1) / 2}] 1e12] kept moved
    set extra [drive [[$leaf getMaster] getName] {*}[centroid $moved] [inputs_of $moved] clock_leaf]
    [lindex $extra 0] connect [[$leaf findITerm A] getNet]
    lassign [centroid $kept] x y
    $leaf setLocation [expr {$x - [[$leaf getMaster] getWidth] / 2}] [expr {$y - [[$leaf getMaster] getHeight] / 2}]
    incr split
  }
  puts "clock_tree: slew round $round split $split leaves"
  if {$split == 0} {
    break
  }
}
puts "clock_tree: clk_core tree of $clock_buffers buffers, [llength $gates] gates as $gate_cell"

# Every flip-flop must still sit under its own gate
foreach {flop gate} $gate_of {
  set net [[[$block findInst $flop] findITerm CLK] getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set above [[[$driver findITerm A] getNet] getITerms]
  set found 0
  foreach iterm $above {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal] && ($name eq $gate || [string first "${gate}_split_" $name] == 0)} {
      set found 1
    }
  }
  if {!$found} {
    error "clock_tree: $flop is no longer clocked through $gate"
  }
}

# ----------------------------------------------------------------------------
# clk_cfg and clk_atb trees
# ----------------------------------------------------------------------------

# With a net list the tree builder leaves the core tree alone, and a net
# behind a gate gets a tree only when it is listed.
set other_nets {cfg_clock atb_clock}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[[$inst findITerm CLK] getNet] getName] in {atb_clock cfg_clock}} {
    lappend other_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

clock_tree_synthesis \
  -clk_nets                     $other_nets \
  -root_buf                     BUFx12_ASAP7_75t_SL \
  -buf_list                     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size         30 \
  -sink_clustering_max_diameter 60 \
  -apply_ndr                    none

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

# Loads of a net
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Input of the buffer or clock gate that drives the net, NULL at a root
proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        return [$inst findITerm A]
      }
      if {[string match ICG* $master]} {
        return [$inst findITerm CLK]
      }
    }
  }
  return NULL
}

# Drive points of a set of flip-flop clock pins. Wherever every load of a net
# is in the set, its pins are replaced by the input of the buffer or gate
# that drives the net, so that one edit moves the whole branch and the leaf
# buffers still drive the flip-flops. Returns each point with the sinks
# below it. Points that share a net are tuned apart, since one chain for two
# leaves of one S2 set left them 16 ps apart in a trial on run 018's
# placement.
proc drive_points {sinks} {
  set below {}
  foreach sink $sinks {
    dict set below $sink [list $sink]
  }
  while {1} {
    set by_net {}
    dict for {point under} $below {
      dict lappend by_net [$point getNet] $point
    }
    set next {}
    set climbed 0
    dict for {net points} $by_net {
      set input [driver_input $net]
      if {$input ne "NULL" && [llength [loads_of $net]] == [llength $points]} {
        set under {}
        foreach point $points {
          lappend under {*}[dict get $below $point]
        }
        dict set next $input $under
        incr climbed
      } else {
        foreach point $points {
          dict set next $point [dict get $below $point]
        }
      }
    }
    set below $next
    if {!$climbed} {
      break
    }
  }
  set result {}
  dict for {point under} $below {
    lappend result [list [list $point] $under]
  }
  return $result
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Centre of the given pins, moved by dx
proc pins_centre {iterms dx} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0) + $dx}] \
    [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]]
}

# Drives the given points from a new buffer beside them, whose input taps one
# of the candidate nets. Each candidate is tried and the one that brings the
# sinks nearest the target arrival is kept. The rounds below may also put one
# or two small buffers ahead of the tap, for steps finer than a tree level:
# the options run from the lowest net without delay to the root with one.
proc tap_pins {points sinks candidates target label cell dx} {
  set input  [lindex [drive $cell {*}[pins_centre $points $dx] $points ${label}_clock_tap] 0]
  set buffer [$input getInst]

  set best {}
  foreach net $candidates {
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    set error [expr {abs([mean_arrival $sinks] - $target)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $net $error]
    }
  }
  $input disconnect
  $input connect [lindex $best 0]

  set options [list [list [lindex $candidates 0] 0]]
  foreach net [lrange $candidates 1 end] {
    lappend options [list $net 2] [list $net 1] [list $net 0]
  }
  lappend ::schedule_sets [list $label $sinks $points $target tap [list $buffer {}] $options \
    [lsearch -exact $options [list [lindex $best 0] 0]]]
}

# Moves a tap to the given option {net delay_buffers}
proc move_tap {state option label} {
  lassign $state buffer chain
  set input [$buffer findITerm A]
  if {[llength $chain] > 0} {
    remove_chain $chain [list $input]
  }
  $input disconnect
  $input connect [lindex $option 0]
  set chain [build_chain [list $input] [list BUFx2_ASAP7_75t_SL [lindex $option 1]] $label]
  return [list $buffer $chain]
}

# Delay chains from the longest, so that a later index arrives earlier
set delay_choices {
  {BUFx2_ASAP7_75t_SL 4} {BUFx2_ASAP7_75t_SL 3} {BUFx2_ASAP7_75t_SL 2} {BUFx4_ASAP7_75t_SL 2}
  {BUFx2_ASAP7_75t_SL 1} {BUFx4_ASAP7_75t_SL 1} {BUFx8_ASAP7_75t_SL 1} {BUFx16f_ASAP7_75t_SL 1}
  {none 0}
}

# The SRAM taps' source sits at the root level, about 80 ps ahead of T0 on
# placement estimates, so their chains run longer.
set sram_delay_choices {
  {BUFx2_ASAP7_75t_SL 8} {BUFx2_ASAP7_75t_SL 7} {BUFx2_ASAP7_75t_SL 6} {BUFx2_ASAP7_75t_SL 5}
  {BUFx2_ASAP7_75t_SL 4} {BUFx2_ASAP7_75t_SL 3} {BUFx2_ASAP7_75t_SL 2} {BUFx4_ASAP7_75t_SL 2}
  {BUFx2_ASAP7_75t_SL 1} {BUFx4_ASAP7_75t_SL 1} {BUFx8_ASAP7_75t_SL 1} {none 0}
}

# A chain of buffers beside the first point, from the points' net to the
# points; returns the buffers from the one that drives the points upwards.
proc build_chain {points choice label} {
  lassign $choice cell count
  if {$count == 0} {
    return {}
  }
  set net [[lindex $points 0] getNet]
  lassign [location [lindex $points 0]] x y
  set loads $points
  set buffers {}
  for {set index 0} {$index < $count} {incr index} {
    set input [lindex [drive $cell $x $y $loads ${label}_clock_delay] 0]
    lappend buffers [$input getInst]
    set loads [list $input]
  }
  [lindex $loads 0] connect $net
  return $buffers
}

proc remove_chain {buffers points} {
  if {[llength $buffers] == 0} {
    return
  }
  set net [[[lindex $buffers end] findITerm A] getNet]
  set outputs {}
  foreach buffer $buffers {
    lappend outputs [[$buffer findITerm Y] getNet]
  }
  foreach point $points {
    $point disconnect
    $point connect $net
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
}

# Delays the given points behind a chain of buffers, whose length and drive
# strength are chosen to bring the sinks nearest the target arrival.
proc delay_pins {points sinks target label {choices {}}} {
  if {[llength $choices] == 0} {
    set choices $::delay_choices
  }
  set best {}
  set index 0
  foreach choice $choices {
    set buffers [build_chain $points $choice $label]
    set error [expr {abs([mean_arrival $sinks] - $target)}]
    remove_chain $buffers $points
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $index $error]
    }
    incr index
  }
  set index [lindex $best 0]
  set buffers [build_chain $points [lindex $choices $index] $label]
  lappend ::schedule_sets [list $label $sinks $points $target delay $buffers $choices $index]
}

# ----------------------------------------------------------------------------
# Far sinks of the clk_cfg and clk_atb trees
# ----------------------------------------------------------------------------

# The tree builder hung cfg_rst_n's synchronizer, placed at the southwest
# corner, on a buffer 150 um away, and its clock pin read 144 ps of slew at
# TT against 60 (run 027). Every flip-flop of those trees farther than the
# leaf span from its driver gets a leaf buffer of its own beside it.
set far_sinks 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL" || [root_of $iterm] ni {cfg_clock atb_clock}} {
    continue
  }
  set driver [driver_input $net]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [location $iterm] x y
  lassign [location $driver] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_span} {
    [lindex [drive $leaf_cell $x $y [list $iterm] clock_leaf] 0] connect $net
    incr far_sinks
  }
}
puts "clock_tree: $far_sinks far clk_cfg and clk_atb sinks given a leaf buffer"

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

# Unscheduled flip-flops under each root. The schedule's edits below never
# change the root of an unscheduled flip-flop, so the shift-mode balance
# uses the same lists.
set tree_sinks {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {![dict exists $scheduled [pin_name $iterm]]} {
    dict lappend tree_sinks [root_of $iterm] $iterm
  }
}
if {![dict exists $tree_sinks core_clock]} {
  error "clock_tree: no unscheduled clk_core flip-flops found"
}

estimate_parasitics -placement
set mean [mean_arrival [dict get $tree_sinks core_clock]]
puts [format "clock_tree: T0, mean arrival of unscheduled flip-flops, %.1f ps" $mean]

# Every set is judged on the arrivals of the finished tree before any edit.
# A trial edit leaves its own nets without wire, because a fresh estimate of
# the whole design for each trial is far too slow; the rounds below correct
# the choices on a fresh estimate each.
set flop_sets {}
foreach {group spec} $skew_schedule {
  set target [expr {$mean + [dict get $spec offset]}]
  set sinks {}
  foreach iterm [dict get $group_iterms $group] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  set index 0
  foreach entry [drive_points $sinks] {
    lassign $entry points under
    lappend flop_sets [list "${group}_$index" $points $under $target [mean_arrival $under]]
    incr index
  }
}

# Port register sets
# Each leaf of port registers, or the branch above where every load is one,
# is a set of its own with T0 as its target and a tolerance of its own.
set port_tolerance 5.0
set tolerances {}
set port_sinks {}
foreach iterm [dict get $tree_sinks core_clock] {
  if {[dict exists $port_flops [[$iterm getInst] getName]]} {
    lappend port_sinks $iterm
  }
}
set index 0
foreach entry [drive_points $port_sinks] {
  lassign $entry points under
  lappend flop_sets [list "port_$index" $points $under $mean [mean_arrival $under]]
  dict set tolerances "port_$index" $port_tolerance
  incr index
}
puts "clock_tree: [llength $port_sinks] port registers in $index sets"

proc tolerance {label default} {
  expr {[dict exists $::tolerances $label] ? [dict get $::tolerances $label] : $default}
}

set schedule_sets {}

# SRAM clock pins of one macro share a tap where their offsets agree. The tap
# stands left of the pins, off the macro, and is strong enough to keep the
# clock pins' slew near that of the flip-flops.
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
# Every SRAM tap hangs on a source buffer of its own at the array's west
# edge, fed from the root net, and is tuned by a delay chain ahead of it
# alone. Run 018 hung the taps on the quadrant nets, where the flip-flop sets'
# later edits moved them by up to 46 ps (group 1 banks 2 and 3 ended 38 ps
# late). The taps of one row stand 4 um apart down the edge, since run 018's
# worst VSS drop, 20.6 mV, lay at its four stacked taps at the north corner.
set sram_tap_cell    BUFx12f_ASAP7_75t_SL
set sram_tap_spacing [expr {4 * $dbu}]
set array_west {}
set pins_ys {}
dict for {key iterms} $sram_sets {
  set box [[$block findInst [lindex $key 0]] getBBox]
  lappend array_west [$box xMin]
  lappend pins_ys [lindex [pins_centre $iterms 0] 1]
}
set tap_half_width [expr {[[$db findMaster $sram_tap_cell] getWidth] / 2}]
set tap_west [expr {[tcl::mathfunc::min {*}$array_west] - $tap_half_width - round(0.5 * $dbu)}]

set sram_source [lindex [drive $tree_cell [expr {$tap_west - 3 * $dbu}] \
  [expr {round(([tcl::mathfunc::min {*}$pins_ys] + [tcl::mathfunc::max {*}$pins_ys]) / 2.0)}] {} sram_source] 0]
$sram_source connect $root_net
set sram_source_net [[[$sram_source getInst] findITerm Y] getNet]

# Columns of each row, west to east
set row_columns {}
dict for {key iterms} $sram_sets {
  lassign [pins_centre $iterms 0] pins_x pins_y
  dict lappend row_columns $pins_y $pins_x
}

# The tap nets route on M6 over the macros (global_route.tcl), where the M5
# estimate is slow, while the source branch routes slower than estimated.
# In run 032 at SS the routed offset less the estimated one was +10.5 ps at
# column 0 (tap 3.9 um from the pins) and fell by 0.66 ps per um of
# tap-to-pin distance, to -25.6 ps at column 3. Each tap is tuned to its
# target less that error.
set sram_route_error {10.5 3.9 0.66}

set index 0
dict for {key iterms} $sram_sets {
  lassign [pins_centre $iterms 0] pins_x pins_y
  set column [lsearch -exact [lsort -integer [dict get $row_columns $pins_y]] $pins_x]
  set tap_x [expr {min($pins_x - 3 * $dbu, $tap_west)}]
  set tap_y [expr {$pins_y - $column * $sram_tap_spacing}]
  set tap [lindex [drive $sram_tap_cell $tap_x $tap_y $iterms sram_${index}_clock_tap] 0]
  $tap connect $sram_source_net
  lassign $sram_route_error base reach slope
  set distance [expr {(abs($pins_x - $tap_x) + abs($pins_y - $tap_y)) / double($dbu)}]
  set route_error [expr {$base - $slope * ($distance - $reach)}]
  puts [format "clock_tree: sram_%d tap %.1f um from its pins, expected routed error %+.1f ps" \
    $index $distance $route_error]
  delay_pins [list $tap] $iterms [expr {$mean + [lindex $key 1] - $route_error}] "sram_$index" $::sram_delay_choices
  incr index
}

# Flip-flops: a set that is late is tapped from higher up its own ungated
# branch, and one that is early is delayed.
# A port set taps only the tap and group nets above it. In trials on run
# 023's placement, port leaves tapped from the root net hung their wires on
# it and moved T0 by 16 ps, and from the quadrant nets they moved it by 3 ps
# and swung between options without ending nearer T0 (run 026).
proc local_nets {nets} {
  set local {}
  foreach net $nets {
    set input [driver_input $net]
    if {$input ne "NULL" && [regexp {^clock_(tap|group)_} [[$input getInst] getName]]} {
      lappend local $net
    }
  }
  return $local
}

foreach entry $flop_sets {
  lassign $entry label points sinks target now
  set candidates [lrange [ungated_nets [lindex $points 0]] 1 end]
  if {[string match port_* $label]} {
    set candidates [local_nets $candidates]
  }
  if {abs($now - $target) <= [tolerance $label 10.0]} {
    lappend schedule_sets [list $label $sinks $points $target left NULL {} 0]
  } elseif {$now < $target} {
    delay_pins $points $sinks $target $label
  } elseif {[llength $candidates] > 0} {
    tap_pins $points $sinks $candidates $target $label BUFx4_ASAP7_75t_SL 0
  } elseif {[string match port_* $label]} {
    puts [format "clock_tree: %s is %.1f ps late with no net above it to tap, and is left" $label [expr {$now - $target}]]
    lappend schedule_sets [list $label $sinks $points $target left NULL {} 0]
  } else {
    error "clock_tree: $label has no ungated net above it to tap"
  }
}

# Each set that misses its target moves one step along its options, on a
# fresh estimate each round, until none moves. Targets follow T0 as the edits
# move it. Larger steps overshot and kept sets swinging about their targets.
# A set is moved when it is 12 ps early or late, but a late group (S2) is
# held within 4 ps above its offset, because its latest sinks set the
# insertion delay (run 018: 363.2 ps against 350 at an S2 sink 42.5 ps after
# T0). The flip-flop sets settle first: their taps load the nets above them,
# and the SRAM taps, on a branch of their own, then follow the final T0.
# A set that swings between two options keeps the one that misses less,
# where a late group's lateness counts three times.
proc miss_cost {error late_group} {
  return [expr {$late_group && $error > 0.0 ? 3.0 * $error : abs($error)}]
}

set history {}
foreach {phase rounds} {flop 16 sram 32} {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set shift [expr {[mean_arrival [dict get $tree_sinks core_clock]] - $mean}]
    set moved 0
    set updated {}
    foreach entry $schedule_sets {
      lassign $entry label sinks points target kind buffer choices index
      if {($phase eq "sram") != [string match sram_* $label]} {
        lappend updated $entry
        continue
      }
      set late_group [expr {$target - $mean > 0.0}]
      set error [expr {[mean_arrival $sinks] - $target - $shift}]
      set bound [tolerance $label 12.0]
      set step [expr {$error > ($late_group ? 4.0 : $bound) ? 1 : ($error < -$bound ? -1 : 0)}]
      set next [expr {max(0, min([llength $choices] - 1, $index + $step))}]
      dict set history $label $index $error
      if {$kind ne "left" && $next != $index && [dict exists $history $label $next] &&
          [miss_cost [dict get $history $label $next] $late_group] >= [miss_cost $error $late_group]} {
        set next $index
      }
      if {$kind ne "left" && $next != $index} {
        set index $next
        incr moved
        if {$kind eq "tap"} {
          set buffer [move_tap $buffer [lindex $choices $index] $label]
        } else {
          remove_chain $buffer $points
          set buffer [build_chain $points [lindex $choices $index] $label]
        }
      }
      lappend updated [list $label $sinks $points $target $kind $buffer $choices $index]
    }
    set schedule_sets $updated
    puts [format "clock_tree: %s round %d moved %d sets, T0 %+.1f ps" $phase $round $moved $shift]
    if {$moved == 0} {
      break
    }
  }
}

estimate_parasitics -placement
set shift [expr {[mean_arrival [dict get $tree_sinks core_clock]] - $mean}]
puts [format "clock_tree: T0 after the schedule %.1f ps" [expr {$mean + $shift}]]
foreach entry $schedule_sets {
  lassign $entry label sinks points target kind buffer choices index
  set target [expr {$target + $shift}]
  set times {}
  foreach iterm $sinks {
    lappend times [arrival $iterm]
  }
  set action [expr {$kind eq "left" ? "left on its net" : \
    ($kind eq "tap" ? "tapped from [[lindex $choices $index 0] getName] behind [lindex $choices $index 1] delay buffers" : "delayed by [lindex $choices $index]")}]
  puts [format "clock_tree: %-10s %3d sinks %2d points %6.1f to %6.1f ps, target %6.1f ps, %s" $label \
    [llength $sinks] [llength $points] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $target $action]
}

# ----------------------------------------------------------------------------
# scan_clk to the clock muxes
# ----------------------------------------------------------------------------

# In shift mode scan_clk reaches every tree through its root mux. It is
# carried from its port buffer to each mux by repeaters at most 60 um apart,
# so that the mux inputs keep their slew limit.
set repeater_cell BUFx12f_ASAP7_75t_SL
set repeater_span [expr {60 * $dbu}]

set scan_port_net [[$block findBTerm scan_clk] getNet]
set scan_port_loads [loads_of $scan_port_net]
if {[llength $scan_port_loads] != 1 || ![string match BUF* [[[[lindex $scan_port_loads 0] getInst] getMaster] getName]]} {
  error "clock_tree: scan_clk does not enter through one port buffer"
}
set scan_port_buffer [[lindex $scan_port_loads 0] getInst]
$scan_port_buffer swapMaster [$db findMaster $repeater_cell]
set scan_net [[$scan_port_buffer findITerm Y] getNet]
lassign [location [$scan_port_buffer findITerm Y]] from_x from_y

set scan_mux_pins {}
foreach iterm [loads_of $scan_net] {
  set mux [$iterm getInst]
  if {![string match *clock_mux* [$mux getName]]} {
    error "clock_tree: scan_clk reaches [pin_name $iterm] outside a clock mux"
  }
  lassign [location $iterm] to_x to_y
  set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil(double($distance) / $repeater_span)))}]
  set loads [list $iterm]
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {double($count - $index) / $count}]
    set x [expr {round($from_x + ($to_x - $from_x) * $fraction)}]
    set y [expr {round($from_y + ($to_y - $from_y) * $fraction)}]
    set loads [list [lindex [drive $repeater_cell $x $y $loads scan_repeater] 0]]
  }
  [lindex $loads 0] connect $scan_net
  lappend scan_mux_pins $iterm
  puts [format "clock_tree: scan_clk to %s over %.1f um with %d repeaters" [$mux getName] \
    [expr {double($distance) / $dbu}] $count]
}
if {[llength $scan_mux_pins] != 3} {
  error "clock_tree: scan_clk reaches [llength $scan_mux_pins] clock muxes, not 3"
}

# ----------------------------------------------------------------------------
# Shift-mode balance
# ----------------------------------------------------------------------------

# Every path between the trees, synchronizers included, is timed in shift
# mode, where scan_clk drives all three. The scan_clk branch of each mux is
# delayed until the mean arrival of its tree's unscheduled flip-flops is
# within 8 ps of the latest tree's. scan_clk is timed here as a probe clock,
# with the muxes switched to it; the mission constraints are restored after.
unset_case_analysis [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_mode]
create_clock -name scan_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
estimate_parasitics -placement

set means {}
dict for {root sinks} $tree_sinks {
  dict set means $root [mean_arrival $sinks]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
foreach iterm $scan_mux_pins {
  set mux [$iterm getInst]
  set root [[[$mux findITerm Y] getNet] getName]
  if {![dict exists $tree_sinks $root]} {
    error "clock_tree: no flip-flop found under $root"
  }
  set sinks [dict get $tree_sinks $root]
  set count 0
  while {[mean_arrival $sinks] < $latest - 8.0} {
    if {$count > 0} {
      remove_chain $chain [list $iterm]
    }
    incr count
    if {$count > 16} {
      error "clock_tree: $root needs more than 16 delay buffers in shift mode"
    }
    set chain [build_chain [list $iterm] [list BUFx2_ASAP7_75t_SL $count] scan_balance]
  }
  puts [format "clock_tree: shift mode, %-12s mean arrival %.1f ps, %.1f ps after %d delay buffers" $root \
    [dict get $means $root] [mean_arrival $sinks] $count]
}

delete_clock [get_clocks scan_probe]
unset_case_analysis [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_mode]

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
