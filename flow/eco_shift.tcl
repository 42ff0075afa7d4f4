# ============================================================================
# eco_shift.tcl: shift-mode hold repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_route.tcl

read_design $build_dir/eco.odb $::env(SHIFT_SDC_FILE) $build_dir/eco.spef

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave the gated registers untimed in shift mode. scan_enable is
# therefore held at the scan flops' SE pins alone and left free at the clock
# gates, which times the same paths as signoff's shift mode.
unset_case_analysis [get_ports scan_enable]
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
report_worst_slack -min
report_tns -min

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# The scan_in ports are timed from the mean register arrival with no minimum
# delay, while the first flop of a chain can sit on a late leaf (run 015:
# -93.0 ps at SS and -72.6 ps at FF). The functional repair never sees these
# paths. Delay cells go in front of the failing pins, never on flop outputs,
# because repair_timing put them on flop outputs that also drive functional
# logic, which cost 34 ps of setup in a run that has no functional timing
# loaded.
set before [instance_names]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental

# scan_clk drives all three trees in shift mode, so the crossing sources
# reach the D pins of the synchronizer first stages as ordinary hold paths.
# In mission mode their hold is cut and their setup is bounded to 941 ps in
# func.sdc, so the cells cost no mission timing. The same holds for the ATB
# master's beat registers (atb_data, atb_id), read from the async FIFO's
# entries: run 021 missed shift hold there by 1.9 ps at FF.
set first_stages {}
dict for {name flag} [synchronizer_stages] {
  if {[regexp {\.stage1(\[[0-9]+\])?$} $name]} {
    dict set first_stages $name 1
  }
}

# Every D pin that a data or reset input reaches is timed here from the
# mean register arrival with no minimum delay, as in mission mode, and is
# repaired as the functional ECO repairs it, to the port margin and with the
# cell that its mission setup allows. That setup slack, as the ECO left it,
# is read from its report, and each cell's delay at SS comes off it.
set port_pins {}
set stream [open $build_dir/reports/port_setup.txt]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 2} {
    dict set port_pins {*}$line
  }
}
close $stream
if {[dict size $port_pins] == 0} {
  error "eco_shift: no port-fed D pin in reports/port_setup.txt"
}

# The SI pin of each chain's first flop is fed from its scan_in port, and
# the flow reads that port path as it reads the other port paths, so it
# takes the port margin too: in run 035 one such pin read +7.94 ps here
# after one HB4xp67 cell, and -3.9 ps at FF in signoff.
set names {}
set scan_port_pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $port_hold_margin] {
  set name [get_full_name [get_property $path endpoint]]
  lappend names $name
  if {[string match scan_in* [get_full_name [get_property $path startpoint]]]} {
    dict set scan_port_pins $name 1
  }
}
set scan_port_names {}
set scan_names {}
set sync_names {}
set slow_names {}
set fast_names {}
set others 0
foreach name $names {
  set pin [get_pins $name]
  set lib_pin [get_property $pin lib_pin_name]
  set slack [get_property $pin slack_min]
  if {$lib_pin eq "D" && [dict exists $port_pins $name]} {
    if {[dict get $port_pins $name] > $delay_cell_setup} {
      lappend slow_names $name
    } else {
      lappend fast_names $name
    }
  } elseif {$lib_pin eq "SI" && [dict exists $scan_port_pins $name]} {
    lappend scan_port_names $name
  } elseif {$slack >= $hold_margin} {
    continue
  } elseif {$lib_pin eq "SI"} {
    lappend scan_names $name
  } elseif {$lib_pin eq "D" && ([dict exists $first_stages [file dirname $name]]
                                 || [string match u_trace_buffer.atb_master.atb_data* $name]
                                 || [string match u_trace_buffer.atb_master.atb_id* $name])} {
    lappend sync_names $name
  } else {
    incr others
  }
}
puts "eco_shift: [llength $scan_names] SI pins and [llength $sync_names] synchronizer and beat D pins under $hold_margin ps,\
      [expr {[llength $slow_names] + [llength $fast_names]}] port-fed D pins and [llength $scan_port_names] scan_in-fed SI pins\
      under $port_hold_margin ps, $others other endpoints"

set cells [pad_hold_pins [concat $scan_names $sync_names] $delay_cell $hold_margin 150.0 shift_hold]
incr cells [pad_hold_pins $scan_port_names $delay_cell $port_hold_margin 150.0 shift_hold]
incr cells [pad_hold_pins $slow_names $delay_cell $port_hold_margin 150.0 shift_hold $port_pins]
incr cells [pad_hold_pins $fast_names $port_delay_cell $port_hold_margin 150.0 shift_hold $port_pins]
puts "eco_shift: $cells delay cells"
report_worst_slack -min

route_added_cells $before eco_shift

write_db $build_dir/eco_shift.odb
