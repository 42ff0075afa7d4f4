# ============================================================================
# eco_shift.tcl: shift-mode hold repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_route.tcl

read_db $build_dir/eco.odb
source $::env(FLOW_DIR)/slvt.tcl
set_parasitic_estimates
set_dont_use $dont_use_cells

# The SPEF is read ahead of the SDC so that at_mean_arrival picks its
# reference registers on routed parasitics, as signoff does. Read after the
# SDC alone, it left the port paths about 20 ps better than signoff (run
# 018, cfg_rst_n at SS: -58.1 ps against -78.8 ps). Nets that the edits add
# fall back to placement estimates.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco.spef
}

set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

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
# loaded. Each cell is named here, since insert_buffer crashed while naming
# one.
set margin 5.0
set delay_cell HB4xp67_ASAP7_75t_R
set before [instance_names]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental

# First stages of the synchronizers
set first_stages {}
set stream [open $build_dir/synchronizers.txt]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^[^/]+/(.+\.stage1(\[[0-9]+\])?)$} [string trim $line] -> name]} {
    dict set first_stages $name 1
  }
}
close $stream

# scan_clk drives all three trees in shift mode, so the reset ports and the
# crossing sources reach the D pins of the synchronizer first stages as
# ordinary hold paths (run 018: -78.8 ps at SS from cfg_rst_n). These pins
# take delay cells too. In mission mode their hold is cut and their setup is
# bounded to 941 ps in func.sdc, so the cells cost no mission timing. The
# same holds for the ATB master's beat registers (atb_data, atb_id), read
# from the async FIFO's entries: run 021 missed shift hold there by 1.9 ps at
# FF. Their own clk_atb paths had 152.6 ps of setup at SS in run 021, more
# than a delay cell takes. The ATB and AXI4-Lite inputs are timed in shift
# mode from the mean register arrival with no minimum delay, like the
# scan_in ports: atb_syncreq missed hold into syncreq_sample by 3.4 ps at FF
# in signoff (run 023), where the flow read +1.2 ps, and axi_rready into
# read_valid read +1.5 ps in run 022. Their mission budgets are 560 ps of
# input delay in the 1250 ps of clk_atb (519.6 ps of setup at SS into
# syncreq_sample in run 023) and 750 ps in the 1882 ps of clk_cfg, so the D
# pins that they reach take delay cells too. Every other D pin is left to
# the functional repair.
set control_inputs {}
foreach port [get_ports {atb_ready atb_afvalid atb_syncreq axi_*}] {
  dict set control_inputs [get_full_name $port] 1
}
set scan_pins {}
set sync_pins {}
set others 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $margin] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set lib_pin [get_property $pin lib_pin_name]
  if {$lib_pin eq "SI"} {
    lappend scan_pins $name
  } elseif {$lib_pin eq "D" && ([dict exists $first_stages [file dirname $name]]
                                 || [string match u_trace_buffer.atb_master.atb_data* $name]
                                 || [string match u_trace_buffer.atb_master.atb_id* $name]
                                 || [dict exists $control_inputs [get_full_name [get_property $path startpoint]]])} {
    lappend sync_pins $name
  } else {
    incr others
  }
}
puts "eco_shift: [llength $scan_pins] SI pins, [llength $sync_pins] synchronizer, beat and port D pins and $others other endpoints under $margin ps"

set cells 0
foreach name [concat $scan_pins $sync_pins] {
  set pin [get_pins $name]
  for {set step 0} {$step < 6 && [get_property $pin slack_min] < $margin} {incr step} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    incr cells
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name shift_hold_$cells -net_name shift_hold_net_$cells
  }
  puts [format "eco_shift: %-55s %7.2f ps" $name [get_property $pin slack_min]]
}
puts "eco_shift: $cells delay cells"
report_worst_slack -min

route_added_cells $before eco_shift

write_db $build_dir/eco_shift.odb
