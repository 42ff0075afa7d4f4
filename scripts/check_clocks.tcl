# ============================================================================
# check_clocks.tcl: clk_core arrivals against the clock tree targets
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  set ::env($name) $default
  return $default
}

set build_dir      [setting BUILD_DIR build/dte]
set check_db       [setting CHECK_DB $build_dir/final.odb]
set schedule_file  [setting SKEW_SCHEDULE constraints/skew_schedule.tcl]
set constraint_dir [setting CONSTRAINT_DIR constraints]
set report_file    [setting CLOCK_REPORT $build_dir/reports/clock_arrival.rpt]
set work_dir       [setting CLOCK_WORK $build_dir/check_clocks]
set corners        [setting CHECK_CORNERS "slow fast typical"]
set threads        [setting THREADS 4]
setting FLOW_DIR     flow
setting TOP          dte
setting LIB_DIR      $build_dir/lib
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}

set modes       {func shift}
set mode_clock  {func clk_core shift scan_clk}
set corner_tags {slow SS fast FF typical TT}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set tree_root         clk_core
set insertion_limit   350
set skew_limit        80
set offset_limit      150
set plan_tolerance    30
set plan_mode         func
set plan_corner       slow

# Port registers of each interface must be clocked within its window of the
# mean arrival that its budgets count from, at every corner and in both
# modes (specification, section 8.2).
set port_windows [setting PORT_WINDOWS {record 30 control 30 axi 90 atb 60}]

# clk_core and clk_cfg are aligned at the pins, so in func mode the mean
# arrival of clk_cfg's registers must lie within this of clk_core's at every
# corner (specification, section 8.2).
set alignment_limit [setting ALIGNMENT_LIMIT 20]

# The insertion limit holds clk_core from its pin, so it is judged in func
# mode. In shift mode the arrival from scan_clk is reported, and skew and
# offsets of the same tree are judged as in func mode.
set insertion_modes   {func}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# Formats rows under a header, text columns to the left and numbers to the
# right, each as wide as its widest entry.
proc table {header rows} {
  set widths {}
  set numeric {}
  foreach cell $header {
    lappend widths [string length $cell]
    lappend numeric 1
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      if {![regexp {^[-+]?[0-9.]+$|^-$} $cell]} {
        lset numeric $index 0
      }
      incr index
    }
  }
  set lines {}
  foreach row [linsert $rows 0 $header] {
    set cells {}
    set index 0
    foreach cell $row {
      set width [lindex $widths $index]
      if {$index > 0 && [lindex $numeric $index]} {
        lappend cells [format "%*s" $width $cell]
      } else {
        lappend cells [format "%-*s" $width $cell]
      }
      incr index
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  return [join $lines "\n"]
}

proc ruled {title} {
  set rule "# [string repeat - 76]"
  return "$rule\n# $title\n$rule"
}

proc ps {value} {
  return [format %.1f $value]
}

# ----------------------------------------------------------------------------
# Clock-path slew limit in the constraints
# ----------------------------------------------------------------------------

# A set_max_transition binds clock paths when it has -clock_path, or when it
# names clocks without -data_path.
proc clock_slew_limited {sdc_files} {
  set found {}
  foreach file $sdc_files {
    set stream [open $file]
    set text [string map {"\\\n" " "} [read $stream]]
    close $stream
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {![string match set_max_transition* $line]} {
        continue
      }
      if {[string match *-clock_path* $line]
          || ([regexp {get_clocks|all_clocks} $line] && ![string match *-data_path* $line])} {
        lappend found "[file tail $file]: $line"
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Session: one mode at one corner
# ----------------------------------------------------------------------------

# Latencies mix with several corners loaded, so the script starts itself
# once for each mode and corner with CHECK_SESSION set, and then judges what
# those sessions wrote.

if {[info exists ::env(CHECK_SESSION)]} {
  lassign $::env(CHECK_SESSION) mode corner
  set clock  [dict get $mode_clock $mode]
  set result $work_dir/${mode}_$corner.result
  file delete $result

  # Limits set by the SDC on clock paths, kept as {clock ps}
  set slew_limits {}
  rename ::set_max_transition {}
  proc ::set_max_transition {args} {
    set words {}
    foreach word $args {
      if {![string match -* $word]} {
        lappend words $word
      }
    }
    lassign $words value objects
    if {[lsearch $args -clock_path] >= 0 || [lsearch $args -data_path] < 0} {
      foreach object $objects {
        if {[string match *_p_Clock $object]} {
          lappend ::slew_limits [sta::get_name $object] $value
        }
      }
    }
    ::sta::set_max_transition {*}$args
  }

  # Design and parasitics
  source $::env(FLOW_DIR)/setup.tcl
  read_db $check_db
  source $::env(FLOW_DIR)/slvt.tcl
  set ::clock_tree_built 1
  read_constraints $constraint_dir/$mode.sdc

  # In shift mode scan_enable holds every ICG open, and OpenSTA then passes
  # no rising edge through the gate. Its case is lifted here so that gated
  # sinks keep their scan_clk arrival, while scan_mode stays at 1 for the
  # root muxes.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_enable]
  }

  # Clocks are propagated ahead of the estimate, which skips the nets of
  # ideal clocks.
  set_propagated_clock [all_clocks]
  set spef $work_dir/extracted.spef
  if {[file exists $spef]} {
    read_spef $spef
  } else {
    set_parasitic_estimates
    estimate_parasitics -placement
  }

  # --------------------------------------------------------------------------
  # Tree of clk_core
  # --------------------------------------------------------------------------

  set flop_pins [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set flop_pins $pin 1
  }
  set latch_pins [dict create]
  foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set latch_pins $pin 1
  }
  set register_cells [dict create]
  foreach inst [all_registers] {
    dict set register_cells $inst 1
  }
  set macro_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend macro_masters [$master getName]
      }
    }
  }

  # Follows the nets from a clock port through buffers, inverters, muxes and
  # clock gates, and returns {sinks {pin kind} pins {tree pins}}, where a sink
  # is a register clock pin or a macro input.
  proc trace_tree {port} {
    set sinks [dict create]
    set pins  [list [sta::get_port_pin [get_ports $port]]]
    set seen  [dict create]
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set frontier [get_nets [$net getName]]
    while {[llength $frontier] > 0} {
      set next {}
      foreach net $frontier {
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        foreach load [get_pins -quiet -of_objects $net] {
          if {[get_property $load direction] ne "input"} {
            continue
          }
          lappend pins $load
          set inst [$load instance]
          if {[get_name [$inst cell]] in $::macro_masters} {
            dict set sinks $load macro
          } elseif {[dict exists $::flop_pins $load]} {
            dict set sinks $load flop
          } elseif {[dict exists $::latch_pins $load]} {
            dict set sinks $load latch
          } elseif {![dict exists $::register_cells $inst]} {
            foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
              lappend pins $output
              set driven [get_nets -quiet -of_objects $output]
              if {$driven ne "NULL"} {
                lappend next {*}$driven
              }
            }
          }
        }
      }
      set frontier $next
    }
    return [dict create sinks $sinks pins $pins]
  }

  set failures {}
  set tree  [trace_tree $tree_root]
  set sinks [dict get $tree sinks]

  # Every driver in the tree must carry parasitics.
  tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
  set unannotated [dict create]
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\S+)} $line -> name]} {
      dict set unannotated [string map {\\ ""} $name] 1
    }
  }
  set bare {}
  set drivers [lindex [dict get $tree pins] 0]
  foreach pin [dict get $tree pins] {
    if {[get_property $pin direction] eq "output" && [get_nets -quiet -of_objects $pin] ne "NULL"} {
      lappend drivers $pin
    }
  }
  foreach pin $drivers {
    if {[dict exists $unannotated [get_full_name $pin]]} {
      lappend bare [get_full_name $pin]
    }
  }
  if {[llength $bare] > 0} {
    lappend failures "$mode $corner: [llength $bare] drivers of the $tree_root tree have no parasitics, first [lrange $bare 0 4]"
  }

  # --------------------------------------------------------------------------
  # Arrivals
  # --------------------------------------------------------------------------

  # Each sink gets the rising arrival of the mode's clock from its port, late
  # (with the derate) and the mean of early and late.
  set source_pin   [sta::get_port_pin [get_ports $clock]]
  set source_late  [get_property $source_pin arrival_max_rise]
  set source_early [get_property $source_pin arrival_min_rise]
  set late   [dict create]
  set middle [dict create]
  set unclocked {}
  set mixed {}
  dict for {pin kind} $sinks {
    set names {}
    foreach arriving [get_property $pin clocks] {
      lappend names [get_name $arriving]
    }
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {$clock ni $names || ![string is double -strict $max] || ![string is double -strict $min]
        || [string match *INF* "$max $min"]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {[llength $names] > 1} {
      lappend mixed "[get_full_name $pin] ($names)"
    }
    dict set late   $pin [expr {$max - $source_late}]
    dict set middle $pin [expr {($max - $source_late + $min - $source_early) / 2.0}]
  }
  if {[llength $unclocked] > 0} {
    lappend failures "$mode $corner: [llength $unclocked] sinks of the $tree_root tree without a rising $clock arrival, first [lrange $unclocked 0 4]"
  }
  if {[llength $mixed] > 0} {
    lappend failures "$mode $corner: [llength $mixed] sinks reached by more than one clock, first [lrange $mixed 0 4]"
  }

  # --------------------------------------------------------------------------
  # Skew schedule
  # --------------------------------------------------------------------------

  source $schedule_file
  set group_of [dict create]
  set strays   [dict create]
  dict for {group spec} $skew_schedule {
    set count 0
    foreach pattern [dict get $spec sinks] {
      foreach pin [get_pins -quiet $pattern] {
        incr count
        if {[dict exists $group_of $pin]} {
          lappend failures "$mode $corner: [get_full_name $pin] is in groups [dict get $group_of $pin] and $group"
        }
        dict set group_of $pin $group
        if {![dict exists $sinks $pin]} {
          lappend failures "$mode $corner: $group sink [get_full_name $pin] is not a sink of the $tree_root tree"
          dict lappend strays $group $pin
        }
      }
    }
    if {$count == 0} {
      lappend failures "$mode $corner: skew group $group matches no pin"
    }
  }

  # --------------------------------------------------------------------------
  # Insertion, skew and T0
  # --------------------------------------------------------------------------

  set counts [dict create flop 0 latch 0 macro 0 unscheduled 0]
  set free {}
  dict for {pin kind} $sinks {
    dict incr counts $kind
    if {$kind eq "flop" && ![dict exists $group_of $pin] && [dict exists $middle $pin]} {
      lappend free [dict get $middle $pin]
      dict incr counts unscheduled
    }
  }
  set figures [dict create]
  if {[dict size $late] == 0 || [llength $free] == 0} {
    lappend failures "$mode $corner: no measurable sink in the $tree_root tree ([dict size $sinks] sinks found)"
  } else {
    set late_values   [dict values $late]
    set middle_values [dict values $middle]
    set worst_pin ""
    dict for {pin value} $late {
      if {$worst_pin eq "" || $value > [dict get $late $worst_pin]} {
        set worst_pin $pin
      }
    }
    dict set figures insertion_late   [tcl::mathfunc::max {*}$late_values]
    dict set figures insertion_pin    [get_full_name $worst_pin]
    dict set figures insertion_middle [tcl::mathfunc::max {*}$middle_values]
    dict set figures insertion_min    [tcl::mathfunc::min {*}$middle_values]
    dict set figures skew             [expr {[tcl::mathfunc::max {*}$free] - [tcl::mathfunc::min {*}$free]}]
    dict set figures t0               [expr {[tcl::mathop::+ {*}$free] / double([llength $free])}]
  }

  # --------------------------------------------------------------------------
  # Scheduled offsets against T0
  # --------------------------------------------------------------------------

  set group_rows {}
  set worst_offset 0.0
  set worst_error  0.0
  set judge_plan [expr {$mode eq $plan_mode && $corner eq $plan_corner}]
  if {[dict exists $figures t0]} {
    set t0 [dict get $figures t0]
    dict for {group spec} $skew_schedule {
      set plan [dict get $spec offset]
      set offsets {}
      set far {}
      set off_plan {}
      dict for {pin member} $group_of {
        if {$member ne $group || ![dict exists $middle $pin]} {
          continue
        }
        set offset [expr {[dict get $middle $pin] - $t0}]
        lappend offsets $offset
        if {abs($offset) > $offset_limit} {
          lappend far "[get_full_name $pin] [ps $offset]"
        }
        if {abs($offset - $plan) > $plan_tolerance} {
          lappend off_plan "[get_full_name $pin] [ps $offset]"
        }
      }
      if {[llength $offsets] == 0} {
        lappend group_rows [list $group 0 $plan - - - - - fail]
        lappend failures "$mode $corner: skew group $group has no measured sink"
        continue
      }
      set low  [tcl::mathfunc::min {*}$offsets]
      set high [tcl::mathfunc::max {*}$offsets]
      set mean [expr {[tcl::mathop::+ {*}$offsets] / double([llength $offsets])}]
      set magnitude [expr {max(abs($low), abs($high))}]
      set error [expr {max(abs($low - $plan), abs($high - $plan))}]
      set worst_offset [expr {max($worst_offset, $magnitude)}]
      set worst_error  [expr {max($worst_error, $error)}]
      set verdict [expr {[dict exists $strays $group] ? "fail" : "pass"}]
      if {[llength $far] > 0} {
        set verdict fail
        lappend failures "$mode $corner: $group has [llength $far] sinks more than $offset_limit ps from T0, first [lrange $far 0 2]"
      }
      if {[llength $off_plan] > 0} {
        if {$judge_plan} {
          set verdict fail
          lappend failures "$mode $corner: $group has [llength $off_plan] sinks more than $plan_tolerance ps from its planned $plan ps, first [lrange $off_plan 0 2]"
        } elseif {$verdict eq "pass"} {
          set verdict "pass, off plan"
        }
      }
      lappend group_rows [list $group [llength $offsets] $plan [ps $low] [ps $mean] [ps $high] \
                            [ps $magnitude] [ps $error] $verdict]
    }
  }

  # --------------------------------------------------------------------------
  # Port registers against the mean arrival
  # --------------------------------------------------------------------------

  # The mean is the one that at_mean_arrival counts the port budgets from:
  # the mean of early and late arrivals over every register of the clock.
  set port_rows {}
  set means {}
  dict for {interface spec} $interfaces {
    set port_clock [expr {$mode eq "shift" ? "scan_clk" : [dict get $spec clock]}]
    set window [dict get $port_windows $interface]
    if {![dict exists $means $port_clock]} {
      dict set means $port_clock [mean_clock_arrival $port_clock]
    }
    set reference [dict get $means $port_clock]
    set offsets {}
    set outside {}
    set worst_pin ""
    set worst 0.0
    foreach name [port_registers [dict get $interfaces $interface]] {
      set pin [get_pins -quiet "$name/CLK"]
      if {[llength $pin] != 1} {
        lappend failures "$mode $corner: port register $name has no clock pin"
        continue
      }
      set max [get_property $pin arrival_max_rise]
      set min [get_property $pin arrival_min_rise]
      if {![string is double -strict $max] || ![string is double -strict $min] || [string match *INF* "$max $min"]} {
        lappend failures "$mode $corner: port register $name has no $port_clock arrival"
        continue
      }
      set offset [expr {($max + $min) / 2.0 - $reference}]
      lappend offsets $offset
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin [get_full_name $pin]
      }
      if {abs($offset) > $window} {
        lappend outside "[get_full_name $pin] [ps $offset]"
      }
    }
    if {[llength $offsets] == 0} {
      lappend failures "$mode $corner: no port register of $interface measured"
      lappend port_rows [list $interface $port_clock 0 - - - $window fail -]
      continue
    }
    set verdict [expr {[llength $outside] ? "fail" : "pass"}]
    if {[llength $outside] > 0} {
      lappend failures "$mode $corner: [llength $outside] $interface port registers more than $window ps from the $port_clock mean, first [lrange $outside 0 2]"
    }
    lappend port_rows [list $interface $port_clock [llength $offsets] [ps $reference] \
                         [ps [tcl::mathfunc::min {*}$offsets]] [ps [tcl::mathfunc::max {*}$offsets]] $window $verdict $worst_pin]
  }

  # --------------------------------------------------------------------------
  # clk_cfg against clk_core
  # --------------------------------------------------------------------------

  # The AXI4-Lite budgets are timed from clk_cfg's mean, and a cluster that
  # balances to clk_core's moves the outside ends of those paths by the
  # difference. Each AXI4-Lite port path must also meet its budget counted
  # from clk_core's mean: an input arrives later by the shift, and an output
  # is captured later by it.
  set alignment_line "clk_cfg against clk_core: not judged in $mode mode, where scan_clk drives both trees."
  if {$mode eq "func"} {
    foreach clock {clk_core clk_cfg} {
      if {![dict exists $means $clock]} {
        dict set means $clock [mean_clock_arrival $clock]
      }
    }
    set core_mean [dict get $means clk_core]
    set cfg_mean  [dict get $means clk_cfg]
    set alignment [expr {$cfg_mean - $core_mean}]
    set shift     [expr {-$alignment}]
    set axi_spec  [dict get $interfaces axi]
    set axi_slack {}
    foreach {direction side sign} {from max -1 from min 1 to max 1 to min -1} {
      set ports [get_ports [dict get $axi_spec [expr {$direction eq "from" ? "inputs" : "outputs"}]] \
        -filter "direction == [expr {$direction eq "from" ? "input" : "output"}]"]
      set paths [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1]
      if {[llength $paths] == 0} {
        lappend failures "$mode $corner: no AXI4-Lite $side path $direction the ports"
        continue
      }
      lappend axi_slack [expr {[get_property [lindex $paths 0] slack] + $sign * $shift}]
    }
    set axi_worst [expr {[llength $axi_slack] ? [tcl::mathfunc::min {*}$axi_slack] : -1.0e9}]
    set verdict [expr {abs($alignment) <= $alignment_limit && $axi_worst >= 0.0 ? "pass" : "fail"}]
    if {abs($alignment) > $alignment_limit} {
      lappend failures "$mode $corner: clk_cfg mean arrival [ps $alignment] ps from clk_core's, limit $alignment_limit ps"
    }
    if {$axi_worst < 0.0} {
      lappend failures "$mode $corner: an AXI4-Lite port path misses its budget by [ps [expr {-$axi_worst}]] ps counted from clk_core's mean"
    }
    set alignment_line [format "clk_cfg against clk_core: mean arrivals %s and %s ps, difference %s ps, limit %s ps; worst AXI4-Lite port slack from clk_core's mean %s ps; %s." \
      [ps $cfg_mean] [ps $core_mean] [ps $alignment] $alignment_limit [ps $axi_worst] $verdict]
  }

  # --------------------------------------------------------------------------
  # Clock-path slew
  # --------------------------------------------------------------------------

  # A mode whose own SDC sets no such limit has none to meet.
  set slew_rows {}
  if {[llength [clock_slew_limited [list $constraint_dir/$mode.sdc]]] > 0 && [llength $slew_limits] == 0} {
    lappend failures "$mode $corner: $mode.sdc limits clock-path slew, but no limit on a clock was read"
  }
  set tightest [dict create]
  foreach {limited limit} $slew_limits {
    if {![dict exists $tightest $limited] || $limit < [dict get $tightest $limited]} {
      dict set tightest $limited $limit
    }
  }
  dict for {limited limit} $tightest {
    set worst 0.0
    set worst_pin ""
    set over 0
    set pins {}
    foreach source [get_property [get_clocks $limited] sources] {
      set port [get_full_name $source]
      if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
        lappend failures "$mode $corner: $limited starts at $port, which is no port, so its tree is not traced"
        continue
      }
      lappend pins {*}[dict get [trace_tree $port] pins]
    }
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        continue
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} {
        incr over
      }
    }
    lappend slew_rows [list $limited [llength $pins] [ps $worst] $limit $over $worst_pin]
    if {$over > 0} {
      lappend failures "$mode $corner: $over pins of the $limited tree over the $limit ps clock-path slew limit, worst [ps $worst] ps at $worst_pin"
    }
  }

  # --------------------------------------------------------------------------
  # Section of the report
  # --------------------------------------------------------------------------

  set lines {}
  lappend lines [ruled "Mode $mode, corner $corner ([dict get $corner_tags $corner]), $clock from its port"]
  lappend lines ""
  lappend lines "Sinks of the $tree_root tree: [dict get $counts flop] flip-flops\
                 ([dict get $counts unscheduled] unscheduled), [dict get $counts latch] latches,\
                 [dict get $counts macro] SRAM clock pins."
  lappend lines ""
  set rows {}
  if {[dict exists $figures t0]} {
    set insertion_verdict [expr {[dict get $figures insertion_late] <= $insertion_limit ? "pass" : "fail"}]
    set insertion_bound   "<= $insertion_limit"
    if {$mode ni $insertion_modes} {
      set insertion_verdict report
      set insertion_bound   -
    }
    set skew_verdict      [expr {[dict get $figures skew] < $skew_limit ? "pass" : "fail"}]
    lappend rows [list "insertion, late, max" [ps [dict get $figures insertion_late]] $insertion_bound $insertion_verdict]
    lappend rows [list "insertion, mean of early and late, max" [ps [dict get $figures insertion_middle]] - report]
    lappend rows [list "insertion, mean of early and late, min" [ps [dict get $figures insertion_min]] - report]
    lappend rows [list "skew, unscheduled flip-flops" [ps [dict get $figures skew]] "< $skew_limit" $skew_verdict]
    lappend rows [list "T0, mean of unscheduled flip-flops" [ps [dict get $figures t0]] - report]
    if {$insertion_verdict eq "fail"} {
      lappend failures "$mode $corner: insertion [ps [dict get $figures insertion_late]] ps over $insertion_limit ps at [dict get $figures insertion_pin]"
    }
    if {$skew_verdict eq "fail"} {
      lappend failures "$mode $corner: skew [ps [dict get $figures skew]] ps among unscheduled flip-flops, limit under $skew_limit ps"
    }
  }
  lappend lines [table {"Figure (ps)" Measured Limit Result} $rows]
  lappend lines ""
  lappend lines "Latest sink: [expr {[dict exists $figures insertion_pin] ? [dict get $figures insertion_pin] : "-"}]"
  lappend lines ""
  set plan_note [expr {$judge_plan ? "judged here" : "reported only, the plan is at $plan_corner in $plan_mode mode"}]
  lappend lines "Scheduled offsets against T0 must stay within $offset_limit ps, and within $plan_tolerance ps of plan"
  lappend lines "($plan_note)."
  lappend lines ""
  lappend lines [table {Group Sinks Plan "Offset min" Mean Max "|Offset| max" "Plan error max" Result} $group_rows]
  lappend lines ""
  lappend lines "Port registers against the mean arrival of their clock, mean of early and late (ps)."
  lappend lines ""
  lappend lines [table {Interface Clock Registers Mean "Offset min" "Offset max" Window Result "Farthest pin"} $port_rows]
  lappend lines ""
  lappend lines $alignment_line
  lappend lines ""
  if {[llength $slew_rows] > 0} {
    lappend lines "Clock-path slew at every pin of each limited tree, late and worst of rise and fall."
    lappend lines ""
    lappend lines [table {Clock Pins "Worst (ps)" "Limit (ps)" Over "Worst pin"} $slew_rows]
  } else {
    lappend lines "Clock-path slew: $mode.sdc sets no limit, so none is measured."
  }
  lappend lines ""

  set summary [list $mode $corner]
  foreach key {insertion_late skew t0} {
    lappend summary [expr {[dict exists $figures $key] ? [ps [dict get $figures $key]] : "-"}]
  }
  lappend summary [ps $worst_offset] [ps $worst_error]
  set port_worst 0.0
  foreach row $port_rows {
    foreach cell [lrange $row 4 5] {
      if {[string is double -strict $cell]} {
        set port_worst [expr {max($port_worst, abs($cell))}]
      }
    }
  }
  lappend summary [ps $port_worst]
  lappend summary [expr {[llength $slew_rows] ? [ps [tcl::mathfunc::max 0 {*}[lmap row $slew_rows {lindex $row 2}]]] : "-"}]
  lappend summary [expr {[llength $failures] ? "fail" : "pass"}]

  set stream [open $result w]
  puts $stream [list set section [join $lines "\n"]]
  puts $stream [list set session_failures $failures]
  puts $stream [list set summary $summary]
  close $stream
  exit 0
}

# ----------------------------------------------------------------------------
# Driver: every mode at every corner
# ----------------------------------------------------------------------------

set failures {}
set notes {}
file mkdir $work_dir [file dirname $report_file]
file delete -force $report_file

foreach file [list $check_db $schedule_file $constraint_dir/func.sdc $constraint_dir/shift.sdc] {
  if {![file exists $file]} {
    lappend failures "cannot measure: $file does not exist"
  }
}
foreach corner $corners {
  if {![dict exists $corner_tags $corner]} {
    lappend failures "cannot measure: unknown corner $corner in CHECK_CORNERS"
  }
}

# ----------------------------------------------------------------------------
# Schedule and slew limit
# ----------------------------------------------------------------------------

if {[llength $failures] == 0} {
  if {[catch {source $schedule_file} message] || ![info exists skew_schedule]} {
    lappend failures "cannot measure: $schedule_file does not define skew_schedule ($message)"
  } elseif {[catch {
      dict for {group spec} $skew_schedule {
        if {![string is double -strict [dict get $spec offset]] || [llength [dict get $spec sinks]] == 0} {
          error "group $group needs a numeric offset and sinks"
        }
        if {[string trim [dict get $spec reason]] eq ""} {
          error "group $group has no reason"
        }
      }
    } message]} {
    lappend failures "cannot measure: $schedule_file: $message"
  }
}

set sdc_files [lsort [glob -nocomplain $constraint_dir/*.sdc]]
set slew_commands [clock_slew_limited $sdc_files]
if {[llength $slew_commands] > 0} {
  lappend notes "Clock-path slew is limited in the constraints, so it is measured at every pin of each limited tree:"
  foreach command $slew_commands {
    lappend notes "  $command"
  }
} else {
  lappend notes "Clock-path slew: no SDC in $constraint_dir ([join [lmap file $sdc_files {file tail $file}] ", "])"
  lappend notes "sets set_max_transition on clock paths, so the slew check is not required."
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A database with signal wires is extracted once, since the kit has one rule
# set for every corner; otherwise each session estimates from placement.
file delete -force $work_dir/parasitics $work_dir/extracted.spef
if {[llength $failures] == 0} {
  read_db $check_db
  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr wired
    }
  }
  if {$wired > 0} {
    set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
    puts "check_clocks: $wired nets have wires, extracting with [file tail $rules]"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $work_dir/extracted.spef
    set parasitics "extracted by extract_parasitics with [file tail $rules]"
  } else {
    set parasitics "estimated by estimate_parasitics -placement (no signal wires)"
  }
  set stream [open $work_dir/parasitics w]
  puts $stream $parasitics
  close $stream
  lappend notes "Parasitics: $parasitics."
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

set sections {}
set summaries {}
if {[llength $failures] == 0} {
  set openroad [setting OPENROAD openroad]
  set script   [file normalize [info script]]
  foreach mode $modes {
    foreach corner $corners {
      set log $work_dir/${mode}_$corner.log
      set ::env(CHECK_SESSION) [list $mode $corner]
      set ::env(FLOW_CORNERS)  $corner
      puts "check_clocks: $mode mode at $corner, log in $log"
      set status [catch {exec $openroad -threads $threads -no_init -exit $script >& $log} message]
      unset ::env(CHECK_SESSION)
      set result $work_dir/${mode}_$corner.result
      if {![file exists $result]} {
        lappend failures "cannot measure: the $mode session at $corner stopped, see $log"
        puts [exec tail -5 $log]
        continue
      }
      source $result
      lappend failures {*}$session_failures
      lappend sections $section
      lappend summaries $summary
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines "clk_core clock tree of [file tail $check_db], skew schedule [file tail $schedule_file]"
lappend lines ""
lappend lines "Arrivals are rising edges with clocks propagated, in one session for each mode and corner."
lappend lines "Insertion is judged in [join $insertion_modes ", "] mode on the late arrival, which carries the 5% derate."
lappend lines "In shift mode the same tree is measured from scan_clk, and its insertion is reported only."
lappend lines "Skew, T0 and offsets use the mean of the early and late arrivals, in both modes."
lappend lines ""
foreach note $notes {
  lappend lines $note
}
lappend lines ""
foreach section $sections {
  lappend lines $section
}
lappend lines [ruled Summary]
lappend lines ""
lappend lines [table {Mode Corner "Insertion" Skew T0 "|Offset| max" "Plan error max" "Port offset max" "Clock slew" Result} $summaries]
lappend lines ""
foreach failure $failures {
  lappend lines "FAIL $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
lappend lines "check_clocks: $verdict"

set text [join $lines "\n"]
puts $text
set stream [open $report_file w]
puts $stream $text
close $stream

if {[llength $failures] > 0} {
  exit 1
}
