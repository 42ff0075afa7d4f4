# ============================================================================
# 01_hold.tcl: functional hold repair on the routed database
# ============================================================================

# The tree's hold repair works on placement estimates. What the routes leave
# is repaired here at SS and FF on the extracted parasitics, with scan_enable
# free so that the chain paths are repaired too. HB4xp67 stays out: offered
# it, repair_timing takes it for every pin, refuses it where the D net is a
# long wire (150 to 205 ps of slew at SS), and then leaves the pin as it is
# (RSZ-0064). In run 023 that left seven record inputs into lane 3 at down
# to -23.5 ps at FF. With buffers alone it repaired every pin (run 026).
unset_case_analysis [get_ports scan_enable]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

# Port-fed D pins
# They need the larger margin, and take delay cells while they keep 150 ps
# of setup. The names are taken first, since an edit frees the path objects.
unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
set port_pins {}
foreach name [port_fed_pins] {
  dict set port_pins $name 1
}
set names {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $port_hold_margin] {
  lappend names [get_full_name [get_property $path endpoint]]
}
set port_names  {}
set other_names {}
foreach name $names {
  if {[dict exists $port_pins $name]} {
    lappend port_names $name
  } elseif {[get_property [get_pins $name] slack_min] < $hold_margin} {
    lappend other_names $name
  }
}
puts "eco_hold: [llength $port_names] port-fed D pins under $port_hold_margin ps, [llength $other_names] other pins under $hold_margin ps"

set slow_names {}
set fast_names {}
foreach name $port_names {
  if {[get_property [get_pins $name] slack_max] > $delay_cell_setup} {
    lappend slow_names $name
  } else {
    lappend fast_names $name
  }
}
set cells [pad_hold_pins $other_names $delay_cell $hold_margin 150.0 hold_delay]
incr cells [pad_hold_pins $slow_names $delay_cell $port_hold_margin 150.0 hold_delay]
incr cells [pad_hold_pins $fast_names $port_delay_cell $port_hold_margin 150.0 hold_delay]
puts "eco_hold: $cells delay cells"
report_worst_slack -min

set_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
set_case_analysis 0 [get_ports scan_enable]
