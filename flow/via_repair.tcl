# ============================================================================
# via_repair.tcl: move routed V1 cuts off the corners of other V1 cuts
# ============================================================================

# The kit's design rules ask 23 nm corner to corner between two V1 cuts
# whose M2 ends at the cut (V1.S.2), while the technology LEF that the
# router reads gives V1 a spacing of 18 nm only. The router therefore drops
# a via on the M1 part of a pin at 18 to 23 nm, corner to corner, from a V1
# that the cell draws in the same pin: in run 030 on the CLK pin of an
# ICGx8DC clock gate, whose pin carries its own V1 and M2. Such a pair is
# found here on the routed database and the signal via's cut is blocked by
# an obstruction on V1. The router keeps every wire, and its repair
# iterations move the blocked via, which rips up and routes again only that
# part of the net. On run 033's detailed route this changed the geometry of
# the two nets with such a via and of no other net.
#
# Cuts of the supply grid are left out: their M2 is a rail that runs past
# every cut, so they have no M2 end at the cut. Every other pair at less
# than 23 nm corner to corner is taken, without asking where M2 ends, so
# the search finds a superset of the rule's pairs.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_route.tcl

# V1 corner-to-corner distance in nm, and the bin size of the search
set v1_corner_spacing 23
set v1_bin            500
set v1_rounds         3

# Cut boxes of V1 in a master's pins and obstructions, in the master's frame
proc master_v1_boxes {master cut} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $cut} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $cut} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Cut boxes of a via definition on the cut layer, around its origin
proc via_cut_boxes {via cut} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $cut} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc bin_key {x y} {
  return "[expr {$x / $::v1_bin}],[expr {$y / $::v1_bin}]"
}

# Every V1 cut of the signal routes and of the cells. A record is
# {xl yl xh yh owner}, where the owner is a net name for a routed cut and
# "instance/cell" for a cut that a cell draws.
proc collect_v1_cuts {} {
  set block [ord::get_db_block]
  set cut   [[ord::get_db_tech] findLayer V1]
  set cuts  {}

  # Cells
  set master_boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![dict exists $master_boxes $name]} {
      dict set master_boxes $name [master_v1_boxes $master $cut]
    }
    set boxes [dict get $master_boxes $name]
    if {[llength $boxes] == 0} {
      continue
    }
    # The kit's cells have their origin at the lower left corner.
    set bbox   [$inst getBBox]
    set orient [$inst getOrient]
    foreach box $boxes {
      lassign $box lxl lyl lxh lyh
      switch $orient {
        R0   {set xs [list [expr {[$bbox xMin] + $lxl}] [expr {[$bbox xMin] + $lxh}]]
              set ys [list [expr {[$bbox yMin] + $lyl}] [expr {[$bbox yMin] + $lyh}]]}
        MX   {set xs [list [expr {[$bbox xMin] + $lxl}] [expr {[$bbox xMin] + $lxh}]]
              set ys [list [expr {[$bbox yMax] - $lyh}] [expr {[$bbox yMax] - $lyl}]]}
        MY   {set xs [list [expr {[$bbox xMax] - $lxh}] [expr {[$bbox xMax] - $lxl}]]
              set ys [list [expr {[$bbox yMin] + $lyl}] [expr {[$bbox yMin] + $lyh}]]}
        R180 {set xs [list [expr {[$bbox xMax] - $lxh}] [expr {[$bbox xMax] - $lxl}]]
              set ys [list [expr {[$bbox yMax] - $lyh}] [expr {[$bbox yMax] - $lyl}]]}
        default {error "via_repair: [$inst getName] has orientation $orient"}
      }
      lappend cuts [list [lindex $xs 0] [lindex $ys 0] [lindex $xs 1] [lindex $ys 1] "[$inst getName]/cell"]
    }
  }

  # Signal routes: a via sits at the last point of its path
  set via_boxes {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set x 0
    set y 0
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set via_name [$via getName]
        if {![dict exists $via_boxes $via_name]} {
          dict set via_boxes $via_name [via_cut_boxes $via $cut]
        }
        foreach box [dict get $via_boxes $via_name] {
          lassign $box xl yl xh yh
          lappend cuts [list [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}] [$net getName]]
        }
      }
    }
  }
  return $cuts
}

# Routed V1 cuts that lie nearer than the corner spacing, corner to corner,
# to another V1 cut. Returns a list of {net xl yl xh yh other}.
proc v1_corner_pairs {} {
  set cuts [collect_v1_cuts]
  set bins {}
  set index 0
  foreach record $cuts {
    lassign $record xl yl xh yh
    dict lappend bins [bin_key $xl $yl] $index
    incr index
  }
  set limit2 [expr {$::v1_corner_spacing * $::v1_corner_spacing}]
  set pairs {}
  set index 0
  set routed 0
  foreach record $cuts {
    lassign $record xl yl xh yh owner
    set this $index
    incr index
    if {[string match */cell $owner]} {
      continue
    }
    incr routed
    set bx [expr {$xl / $::v1_bin}]
    set by [expr {$yl / $::v1_bin}]
    foreach dx_bin {-1 0 1} {
      foreach dy_bin {-1 0 1} {
        set key "[expr {$bx + $dx_bin}],[expr {$by + $dy_bin}]"
        if {![dict exists $bins $key]} {
          continue
        }
        foreach other [dict get $bins $key] {
          if {$other == $this} {
            continue
          }
          lassign [lindex $cuts $other] oxl oyl oxh oyh oowner
          set gap_x [expr {max($oxl - $xh, $xl - $oxh)}]
          set gap_y [expr {max($oyl - $yh, $yl - $oyh)}]
          if {$gap_x > 0 && $gap_y > 0 && $gap_x * $gap_x + $gap_y * $gap_y < $limit2} {
            lappend pairs [list $owner $xl $yl $xh $yh $oowner]
          }
        }
      }
    }
  }
  puts "via_repair: [llength $cuts] V1 cuts, $routed of them routed, [llength $pairs] routed cuts on a corner under $::v1_corner_spacing nm"
  return $pairs
}

# ----------------------------------------------------------------------------
# Search only, on another database
# ----------------------------------------------------------------------------

# VIA_CHECK_DB names a database to search, with no repair. The session
# exits with status 1 if any pair is found.
if {[info exists ::env(VIA_CHECK_DB)]} {
  read_db $::env(VIA_CHECK_DB)
  set pairs [v1_corner_pairs]
  foreach pair $pairs {
    lassign $pair net xl yl xh yh other
    puts [format "via_repair: %s V1 at (%.3f, %.3f) um, corner of %s" $net \
      [expr {($xl + $xh) / 2000.0}] [expr {($yl + $yh) / 2000.0}] $other]
  }
  exit [expr {[llength $pairs] > 0}]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

read_db $build_dir/eco_slew.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set cut   [[ord::get_db_tech] findLayer V1]

for {set round 1} {1} {incr round} {
  set pairs [v1_corner_pairs]
  set nets {}
  foreach pair $pairs {
    lassign $pair net xl yl xh yh other
    puts [format "via_repair: round %d: %s V1 at (%.3f, %.3f) um, corner of %s" $round $net \
      [expr {($xl + $xh) / 2000.0}] [expr {($yl + $yh) / 2000.0}] $other]
    dict lappend nets $net [list $xl $yl $xh $yh]
  }
  if {[dict size $nets] == 0} {
    break
  }
  if {$round > $::v1_rounds} {
    error "via_repair: [dict size $nets] nets still have a V1 on a corner after $::v1_rounds rounds"
  }

  # The cut is blocked while the router repairs the net around it.
  global_route -start_incremental
  set blockages {}
  dict for {net_name boxes} $nets {
    foreach box $boxes {
      lappend blockages [odb::dbObstruction_create $block $cut {*}$box]
    }
  }
  puts "via_repair: round $round: [dict size $nets] nets with a blocked V1"
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build_dir/reports/via_repair_congestion.rpt
  route_nets via_repair
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

check_antennas -report_file $build_dir/reports/via_repair_antenna.rpt
write_db $build_dir/via_repair.odb
