# ============================================================================
# global_route.tcl: global routing and its timing on routed estimates
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_design $build_dir/clock_repair.odb $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Routing resources
# ----------------------------------------------------------------------------

# Signals stay on M2 to M7, clocks on M4 to M7. A quarter of each layer is
# held back for the detailed router, as the platform does.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Upper clock nets
# The trunk, root, quadrant and SRAM source nets carry long wires, whose
# coupling to neighbours set much of T0 in run 018 (18 to 25 ps of wire at
# each trunk and quadrant input). They are routed at twice the spacing. The
# width stays, since the kit's width table allows no width between one and
# five tracks on M4 and M5. The SRAM tap nets keep the default rule: each
# rclk pin lies 24 nm from the macro's VDD bar on M4, and with the wider
# spacing the detailed router stalled at about 100 violations.
create_ndr -name clock_spaced \
  -width   {M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set spaced_nets 0
foreach net [[ord::get_db_block] getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(u_core_clock_mux|clock_trunk|clock_root|clock_quadrant|sram_source)} [[$iterm getInst] getName]]} {
      assign_ndr -ndr clock_spaced -net [$net getName]
      incr spaced_nets
    }
  }
}
puts "global_route: $spaced_nets clock nets at double spacing"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route \
  -congestion_iterations    100 \
  -congestion_report_file   $build_dir/reports/congestion.rpt \
  -verbose

# ----------------------------------------------------------------------------
# Slew and setup on the global routes
# ----------------------------------------------------------------------------

# The merge's select and snapshot paths lose about 45 ps from the tree's
# estimates to the global routes (run 018 and a trial with the new tree:
# +24.0 ps after the tree's repair, -28.4 ps here). Setup is repaired on the
# routes, which took that trial to +15.0 ps in 204 s with a margin of 15.
# HB4xp67 hold cells far from their loads reach 400 ps of slew on the routes
# but not on placement estimates, so slew is repaired here too. Hold
# repair waits for the routed database, because with incremental routing it
# reroutes after every buffer and did not finish in 20 minutes at this size.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 30 -repair_tns 100

# The new and resized cells are legalized before their nets are routed
# again. Left where the repair put them, 143 cells overlapped others and 7
# stood off the rows, and detailed routing stalled at 68 to 180 violations.
# Two wire repeaters of the slew repair stood over the SRAM array, beyond the
# default reach of 500 sites and 100 rows (27 um), so the reach is widened
# to 60 um, which clears a macro from any point over it. With a reach of
# 1200 um the largest move was 47.1 um and setup fell from +30.1 to +15.0 ps
# (run 020).
detailed_placement -max_displacement {60 60}
check_placement -verbose
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/reports/congestion_repair.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

global_connect
check_supply_pins

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# ----------------------------------------------------------------------------
# SRAM clock tap guides
# ----------------------------------------------------------------------------

# The global router keeps clocks on M4 to M7 only for nets that drive no
# register clock pin, and an SRAM tap net drives the macro's rclk, so it may
# take any signal layer. In run 030 it routed the two far taps of the south
# row, 48 and 68 um from the array's west edge to the pins, on M2 along the
# channel between the rows: 223.4 ps of slew at TT on group 1 bank 3's rclk
# (50 fF of clock pins), its clock 36 ps later than the tuned estimate, and
# a hold miss into the same macro. The north row's taps took M6 over the
# macros and read 33 to 98 ps. Each tap net's guides are therefore drawn
# again on that path, after the router and before the detailed router reads
# them: a via stack at the tap up to M5, M5 along the array's west edge to
# the pins' row, M6 over the macros to the pins' column, and M5 and M4 down
# to the pins. The M5 and M6 guides are three gcells wide, since an M6
# supply strap pair blocks 0.67 um of every 5.4 um.
proc gcell_box {x0 y0 x1 y1} {
  set size $::gcell_size
  odb::new_Rect [expr {min($x0, $x1) * $size}] [expr {min($y0, $y1) * $size}] \
    [expr {min((max($x0, $x1) + 1) * $size, $::die_x)}] \
    [expr {min((max($y0, $y1) + 1) * $size, $::die_y)}]
}

proc gcell_of {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2 / $::gcell_size}] \
    [expr {([$box yMin] + [$box yMax]) / 2 / $::gcell_size}]
}

proc add_guide {net layer via x0 y0 x1 y1 {term 0}} {
  set tech [[ord::get_db] getTech]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
    [gcell_box $x0 $y0 $x1 $y1] 0]
  $guide setIsConnectedToTerm $term
}

set block [ord::get_db_block]
set grid [$block getGCellGrid]
set gcell_size [lindex [$grid getGridX] 1]
if {$gcell_size != [lindex [$grid getGridY] 1]} {
  error "global_route: gcells are not square; the SRAM tap guides assume they are"
}
set die_x [[$block getDieArea] xMax]
set die_y [[$block getDieArea] yMax]
set tap_nets 0
foreach inst [$block getInsts] {
  if {![regexp {^sram_[0-9]+_clock_tap_} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    error "global_route: [$inst getName] drives no SRAM pin"
  }
  set low {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer in {M2 M3}} {
      set box [$guide getBox]
      dict incr low $layer [expr {([$box dx] + [$box dy]) / $gcell_size - 1}]
    }
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  lassign [gcell_of [$inst findITerm Y]] dx dy
  set rows {}
  foreach pin $pins {
    lassign [gcell_of $pin] px py
    lappend rows $py
  }
  set low_row  [tcl::mathfunc::min {*}$rows]
  set high_row [tcl::mathfunc::max {*}$rows]
  add_guide $net M1 M2 $dx $dy $dx $dy 1
  add_guide $net M2 M3 $dx $dy $dx $dy
  add_guide $net M3 M4 $dx $dy $dx $dy
  add_guide $net M4 M5 $dx $dy $dx $dy
  add_guide $net M5 M6 [expr {$dx - 1}] $dy [expr {$dx + 1}] [expr {$low_row + 1}]
  add_guide $net M6 M5 [expr {$dx - 1}] [expr {$low_row - 1}] $px [expr {$low_row + 1}]
  add_guide $net M5 M4 [expr {$px - 1}] [expr {$low_row - 1}] $px [expr {$high_row + 1}]
  foreach py [lsort -unique $rows] {
    add_guide $net M4 M5 [expr {$px - 1}] $py $px $py 1
  }
  incr tap_nets
  puts [format "global_route: %s guides redrawn over M5 and M6 (the router's took %d gcells of M2, %d of M3)" \
    [$net getName] [expr {[dict exists $low M2] ? [dict get $low M2] : 0}] \
    [expr {[dict exists $low M3] ? [dict get $low M3] : 0}]]
}
if {$tap_nets != 8} {
  error "global_route: $tap_nets SRAM tap nets found, 8 expected"
}

write_db $build_dir/global_route.odb
