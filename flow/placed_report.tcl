# ============================================================================
# placed_report.tcl: slow-corner timing and size of the placed design
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(SKEW_SCHEDULE)

read_db $build_dir/placed.odb
set_parasitic_estimates

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------

# The SDC sets the 5% derates on cells and nets and 10% on the typical-only
# SRAM view. Clocks stay ideal until the tree is built.
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

set clocks {clk_core clk_cfg clk_atb}

# Worst and total negative setup slack of each clock's path group.
proc clock_slacks {} {
  set rows {}
  foreach clock $::clocks {
    set worst [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
    if {[llength $worst] == 0} {
      lappend rows [list $clock - 0.0 0]
      continue
    }
    set wns [sta::time_sta_ui [[lindex $worst 0] slack]]
    set failing [find_timing_paths -path_group $clock -sort_by_slack \
                   -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [sta::time_sta_ui [$path slack]]}]
    }
    lappend rows [list $clock [format %.1f $wns] [format %.1f $tns] [llength $failing]]
  }
  return $rows
}

proc write_timing {file title} {
  set stream [open $file w]
  puts $stream "$title"
  puts $stream ""
  puts $stream [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
  foreach row [clock_slacks] {
    puts $stream [format "%-10s %10s %12s %10s" {*}$row]
  }
  puts $stream ""
  puts $stream [format "hold WNS (ps, ideal clocks): %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $stream
  report_checks -path_delay max -group_path_count 20 -format end >> $file
  report_checks -path_delay max -path_group clk_core -group_path_count 20 -format summary >> $file
  report_checks -path_delay max -path_group clk_core -fields {slew cap fanout} -digits 1 >> $file
}

# ----------------------------------------------------------------------------
# Timing without and with the skew schedule
# ----------------------------------------------------------------------------

write_timing $report_dir/placed_timing.rpt \
  "Setup at SS 0.63 V 100 C, 5% OCV, ideal clocks, placement parasitics"

# The offsets go on the sink pins as ideal latencies, an estimate of what the
# tree will deliver.
dict for {group spec} $skew_schedule {
  set pins {}
  foreach pattern [dict get $spec sinks] {
    lappend pins {*}[get_pins -quiet $pattern]
  }
  if {[llength $pins] == 0} {
    error "placed_report: skew group $group matches no pin"
  }
  set_clock_latency [dict get $spec offset] $pins
  puts [format "placed_report: skew group %s %4d ps on %d pins" $group [dict get $spec offset] [llength $pins]]
}

write_timing $report_dir/placed_timing_skew.rpt \
  "Setup at SS 0.63 V 100 C, 5% OCV, ideal clocks with scheduled offsets, placement parasitics"

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

set cells 0
set taps 0
set macros 0
set flops 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDFH* [$master getName]]} {
      incr flops
    }
  }
}
set core [$block getCoreArea]
set die  [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set stream [open $report_dir/placed_summary.rpt w]
puts $stream [format "die              %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $stream [format "core             %.3f x %.3f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $stream [format "instances        %d" [expr {$cells + $taps + $macros}]]
puts $stream [format "standard cells   %d (%d scan flops), %.1f um2" $cells $flops $cell_area]
puts $stream [format "taps             %d, %.1f um2" $taps $tap_area]
puts $stream [format "SRAMs            %d, %.1f um2" $macros $macro_area]
puts $stream [format "utilization      %.1f%%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $stream ""
foreach file {placed_timing.rpt placed_timing_skew.rpt} {
  set timing [open $report_dir/$file]
  puts $stream [lindex [split [read $timing] "\n"] 0]
  seek $timing 0
  foreach line [lrange [split [read $timing] "\n"] 2 7] {
    puts $stream $line
  }
  close $timing
  puts $stream ""
}
close $stream

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Supply straps are hidden, since they would cover every cell.
save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $report_dir/placed.png
