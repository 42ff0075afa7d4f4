# ============================================================================
# check_area.tcl: hold buffers, SLVT share, outline and utilization
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build_dir   [setting BUILD_DIR build/dte]
set check_db    [setting CHECK_DB $build_dir/final.odb]
set start_db    [setting START_DB $build_dir/floorplan.odb]
set report_file [setting AREA_REPORT $build_dir/reports/area_checks.rpt]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set hold_limit          8.0
set slvt_limit          35.0
set target_aspect       1.6
set target_utilization  54.0
set utilization_margin  0.5
set site_width          0.054

# Every cell that a hold repair inserts counts. repair_timing -hold names
# its buffers hold followed by a serial number (hold1, hold2 and so on), and
# the routed and shift ECOs name their delay cells hold_delay_N and
# shift_hold_N.
set hold_name {(^|[./])(hold|hold_delay_|shift_hold_)[0-9]+$}
set slvt_name {_ASAP7_75t_SL$}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

set rows     {}
set failures {}

proc judge {figure measured target ok} {
  set result [expr {$ok ? "pass" : "fail"}]
  lappend ::rows [list $figure $measured $target $result]
  if {!$ok} {
    lappend ::failures "$figure: $measured, target $target"
  }
}

proc note {figure measured} {
  lappend ::rows [list $figure $measured - report]
}

proc stop {message} {
  set text "FAIL cannot measure: $message\ncheck_area: FAIL"
  puts $text
  file mkdir [file dirname $::report_file]
  set stream [open $::report_file w]
  puts $stream $text
  close $stream
  exit 1
}

proc area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Filler and decap cells are CORE SPACER, taps CORE WELLTAP.
proc cell_class {master} {
  if {[$master isBlock]} {
    return macro
  }
  switch [$master getType] {
    CORE_SPACER  { return filler }
    CORE_WELLTAP { return tap }
  }
  return logic
}

foreach file [list $check_db $start_db] {
  if {![file exists $file]} {
    stop "$file does not exist"
  }
}

# ----------------------------------------------------------------------------
# Hold buffers and SLVT, on the database under test
# ----------------------------------------------------------------------------

read_db $check_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set counts [dict create macro 0 filler 0 tap 0 logic 0]
set areas  [dict create macro 0.0 filler 0.0 tap 0.0 logic 0.0]
set hold_count 0
set hold_area  0.0
set hold_masters [dict create]
set slvt_count 0
set slvt_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class  [cell_class $master]
  set size   [area $master $dbu]
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + $size}]
  if {$class ne "logic"} {
    continue
  }
  if {[regexp $hold_name [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $size}]
    dict incr hold_masters [$master getName]
  }
  if {[regexp $slvt_name [$master getName]]} {
    incr slvt_count
    set slvt_area [expr {$slvt_area + $size}]
  }
}

set logic_count [dict get $counts logic]
set logic_area  [dict get $areas logic]
set cell_area   [expr {$logic_area + [dict get $areas tap]}]
if {$logic_count == 0} {
  stop "$check_db holds no standard cells"
}
foreach {name count} [dict get $hold_masters] {
  if {![regexp {^(BUF|HB)} $name]} {
    stop "instances named like hold buffers use $name, which is no buffer"
  }
}

# Standard-cell area counts every cell but the SRAMs and the filler and
# decap cells, so taps are in it.
set hold_share [expr {100.0 * $hold_area / $cell_area}]
judge "hold buffers, % of standard-cell area" [format %.2f $hold_share] "< $hold_limit" \
  [expr {$hold_share < $hold_limit}]
note "hold buffers, count and area (um2)" [format "%d, %.1f" $hold_count $hold_area]
note "standard-cell area with taps (um2)" [format %.1f $cell_area]

# Taps, fillers and decaps carry no logic, so only logic cells are counted.
set slvt_share [expr {100.0 * $slvt_count / $logic_count}]
judge "SLVT, % of logic cells" [format %.2f $slvt_share] "<= $slvt_limit" \
  [expr {$slvt_share <= $slvt_limit}]
note "SLVT, count of logic cells" "$slvt_count of $logic_count"
note "SLVT, % of logic-cell area" [format %.2f [expr {100.0 * $slvt_area / $logic_area}]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The floorplan rounds the core to whole rows and its width to whole sites,
# so the width may miss 1.6 times the height by up to one site.
proc outline {block dbu} {
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  return [list [[$block getDieAreaPolygon] isRect] \
    [expr {double([$die dx]) / $dbu}]  [expr {double([$die dy]) / $dbu}] \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
    [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
}

lassign [outline $block $dbu] rectangle die_width die_height core_width core_height die_box
judge "die outline" [expr {$rectangle ? "rectangle" : "polygon"}] rectangle $rectangle
foreach {name width height} [list die $die_width $die_height core $core_width $core_height] {
  set error [expr {$width - $target_aspect * $height}]
  judge "$name width - 1.6 x height (um)" [format "%.3f" $error] "within $site_width" \
    [expr {abs($error) <= $site_width + 1e-6}]
  note "$name width x height (um), ratio" \
    [format "%.3f x %.3f, %.4f" $width $height [expr {$width / $height}]]
}

# ----------------------------------------------------------------------------
# Starting utilization, on the floorplan database
# ----------------------------------------------------------------------------

# The start database is opened beside the one under test.
set start [odb::dbDatabase_create]
odb::read_db $start $start_db
set start_block [[$start getChip] getBlock]
set start_dbu   [$start_block getDbUnitsPerMicron]

lassign [outline $start_block $start_dbu] -> - - - - start_box
judge "die unchanged from [file tail $start_db]" [expr {$start_box eq $die_box ? "same" : "moved"}] same \
  [expr {$start_box eq $die_box}]

# As the floorplan sizes the core: standard cells with each DFFHQN counted
# as the SDFH that replaces it, the placed taps and the SRAMs, over the core.
set start_cells 0.0
set start_taps  0.0
set start_srams 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set size   [area $master $start_dbu]
  switch [cell_class $master] {
    macro  { set start_srams [expr {$start_srams + $size}] }
    tap    { set start_taps  [expr {$start_taps + $size}] }
    filler { }
    logic {
      if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.)$} [$master getName] -> drive vt]} {
        set scan [$start findMaster SDFH${drive}_ASAP7_75t_$vt]
        if {$scan eq "NULL"} {
          stop "no scan master SDFH${drive}_ASAP7_75t_$vt for [$master getName]"
        }
        set size [area $scan $start_dbu]
      }
      set start_cells [expr {$start_cells + $size}]
    }
  }
}
set core      [$start_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($start_dbu * $start_dbu)}]
if {$start_cells == 0.0} {
  stop "$start_db holds no standard cells"
}
set utilization [expr {100.0 * ($start_cells + $start_taps + $start_srams) / $core_area}]
judge "starting utilization (%)" [format %.2f $utilization] \
  "$target_utilization +- $utilization_margin" \
  [expr {abs($utilization - $target_utilization) <= $utilization_margin}]
note "starting cells, taps, SRAMs and core (um2)" \
  [format "%.1f, %.1f, %.1f, %.1f" $start_cells $start_taps $start_srams $core_area]

# Blocked area is the union of the SRAMs with their halos and the placement
# blockages, cut to the core.
set boxes {}
foreach inst [$start_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach blockage [$start_block getBlockages] {
  set box [$blockage getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set xs [list [$core xMin] [$core xMax]]
set ys [list [$core yMin] [$core yMax]]
set clipped {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  if {$x1 > $x0 && $y1 > $y0} {
    lappend clipped [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set blocked 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
    foreach box $clipped {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set blocked [expr {$blocked + double([lindex $xs [expr {$i + 1}]] - [lindex $xs $i])
                                     * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
        break
      }
    }
  }
}
set blocked [expr {$blocked / ($start_dbu * $start_dbu)}]
note "starting utilization of the free core (%)" \
  [format %.2f [expr {100.0 * ($start_cells + $start_taps) / ($core_area - $blocked)}]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set widths {0 0 0 0}
set header {Figure Measured Target Result}
foreach row [linsert $rows 0 $header] {
  set index 0
  foreach cell $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}
set lines {}
lappend lines "Area and outline of [file tail $check_db], starting utilization of [file tail $start_db]"
lappend lines ""
lappend lines "Standard-cell area excludes the SRAMs and the filler and decap cells and includes the taps."
lappend lines "The SLVT share counts logic cells, which leaves out taps, fillers and decaps."
lappend lines "Starting utilization is judged as the floorplan sizes the core: standard cells, each DFFHQN"
lappend lines "counted as its SDFH scan twin, with taps and SRAMs, over the core area. The free-core reading"
lappend lines "counts the cells and taps over the core less the SRAMs, their halos and the placement blockages."
lappend lines "The outline tolerance is one placement site ([format %.3f $site_width] um) on the width."
lappend lines ""
foreach row [linsert $rows 0 $header] {
  lassign $row figure measured target result
  lappend lines [string trimright [format "%-*s  %*s  %-*s  %s" \
    [lindex $widths 0] $figure [lindex $widths 1] $measured [lindex $widths 2] $target $result]]
}
lappend lines ""
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines "check_area: [expr {[llength $failures] ? "FAIL" : "PASS"}]"

set text [join $lines "\n"]
puts $text
file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream $text
close $stream

if {[llength $failures] > 0} {
  exit 1
}
