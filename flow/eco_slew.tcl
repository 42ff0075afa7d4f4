# ============================================================================
# eco_slew.tcl: buffers for slews that the wire makes, on the routed database
# ============================================================================

# The ECO's slew edit (eco/02_slew.tcl) sizes a driver whose own output is
# slow. A net whose driver is fast can still reach its far loads late, when
# the driver sits far from them: in run 035 an INVx8 drove 49 loads 15 to
# 43 um away over M2 and M3, and its output read 119 ps while 18 loads read
# up to 350.3 ps at FF, against the 320 ps limit. Every load is judged here
# on the extraction of the shift ECO's database, and the loads of a net that
# are over the target and much slower than its driver are moved to a buffer
# placed at their centroid.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_route.tcl

read_design $build_dir/eco_shift.odb $::env(SDC_FILE) $build_dir/eco_shift.spef
report_worst_slack -max
report_worst_slack -min

# The target of the ECO's slew edit. A net whose worst load is less than
# wire_share above its driver is the driver's own slew, which that edit
# sizes, and is only listed here.
set slew_target  280.0
set wire_share   60.0
set slew_buffer  BUFx6f_ASAP7_75t_R

# Loads over the target, by net (slew_max is the worst of both corners)
set over {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  if {[get_property $pin slew_max] > $slew_target} {
    dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
puts "eco_slew: [dict size $over] nets with loads over $slew_target ps"

# Nets to buffer
set chosen {}
set listed 0
dict for {net_name loads} $over {
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set worst 0.0
  foreach load $loads {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  if {[llength $driver] != 1} {
    puts [format "eco_slew: %s has no single driver pin, %d loads up to %.1f ps, left" $net_name [llength $loads] $worst]
    incr listed
    continue
  }
  set driver_slew [get_property $driver slew_max]
  if {$worst - $driver_slew < $wire_share} {
    puts [format "eco_slew: %s driver %s at %.1f ps, %d loads up to %.1f ps, left to the driver" \
            $net_name [get_full_name $driver] $driver_slew [llength $loads] $worst]
    incr listed
    continue
  }
  dict set chosen $net_name $loads
}

set before [instance_names]
if {[dict size $chosen] > 0} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  global_route -start_incremental
}
set edited {}
set count 0
dict for {net_name loads} $chosen {
  set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
  set driver_slew [get_property $driver slew_max]
  set worst 0.0
  set x 0.0
  set y 0.0
  foreach load $loads {
    set worst [expr {max($worst, [get_property $load slew_max])}]
    set box [[sta::sta_to_db_pin $load] getBBox]
    set x [expr {$x + [ord::dbu_to_microns [$box xMin]]}]
    set y [expr {$y + [ord::dbu_to_microns [$box yMin]]}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  incr count
  # The tool makes the given names unique, so the new net is read back
  insert_buffer -buffer_cell $slew_buffer -load_pins $loads -location [list $x $y] \
    -buffer_name slew_buffer_$count -net_name slew_net_$count
  set new_net [get_nets -of_objects [lindex $loads 0]]
  set buffer [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction == output"]]
  lappend edited $net_name [get_full_name $new_net]
  puts [format "eco_slew: %s driver %s at %.1f ps, %d loads up to %.1f ps moved to %s on %s at %.2f %.2f" \
          $net_name [get_full_name $driver] $driver_slew [llength $loads] $worst [get_full_name $buffer] \
          [get_full_name $new_net] $x $y]
}
puts "eco_slew: $count buffers, $listed nets listed"

# The edited nets are timed on placement estimates until the next
# extraction. A load still over the target stops the stage.
set failed 0
foreach net_name $edited {
  foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set slew [get_property $load slew_max]
    if {$slew > $slew_target} {
      puts [format "eco_slew: %s still at %.1f ps on %s (estimate)" [get_full_name $load] $slew $net_name]
      incr failed
    }
    puts [format "eco_slew:   %-55s %6.1f ps slew, %7.1f ps setup, %7.1f ps hold (estimate)" [get_full_name $load] \
            $slew [get_property $load slack_max] [get_property $load slack_min]]
  }
}
if {$failed > 0} {
  error "eco_slew: $failed loads of edited nets over $slew_target ps"
}
report_worst_slack -max
report_worst_slack -min

if {$count > 0} {
  route_added_cells $before eco_slew
}

write_db $build_dir/eco_slew.odb
