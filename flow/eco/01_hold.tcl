# ============================================================================
# 01_hold.tcl: functional hold repair on the routed database
# ============================================================================

# The tree's hold repair works on placement estimates. What the routes leave
# is repaired here at SS and FF on the extracted parasitics, with scan_enable
# free so that the chain paths are repaired too.
unset_case_analysis [get_ports scan_enable]
unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

# Endpoints left under the margin
# In run 023 repair_timing inserted no buffer on eight record-port paths into
# lane 3's port_address registers and stopped at -23.5 ps at FF (RSZ-0064),
# although each had 278 ps of setup at SS. Delay cells go in front of each
# D or SI pin still under the margin, one at a time, while its setup slack
# stays above 150 ps: one HB4xp67 took 115 ps of setup at SS there, and
# added about 57 ps of hold at FF. The pin names are taken first, since an
# edit frees the path objects.
set hold_margin 5.0
set hold_pins   {}
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -slack_max $hold_margin] {
  lappend hold_pins [get_full_name [get_property $path endpoint]]
}
set hold_cells 0
foreach name $hold_pins {
  set pin [get_pins $name]
  for {set step 0} {$step < 6 && [get_property $pin slack_min] < $hold_margin
                                && [get_property $pin slack_max] > 150.0} {incr step} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    incr hold_cells
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name hold_delay_$hold_cells -net_name hold_delay_net_$hold_cells
  }
  puts [format "eco_hold: %-55s %7.2f ps hold, %7.2f ps setup" $name \
    [get_property $pin slack_min] [get_property $pin slack_max]]
}
puts "eco_hold: $hold_cells delay cells"
report_worst_slack -min

set_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
set_case_analysis 0 [get_ports scan_enable]
