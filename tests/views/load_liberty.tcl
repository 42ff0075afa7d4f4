# ============================================================================
# load_liberty.tcl: block timing model of one corner in OpenSTA
# ============================================================================

set top          $::env(TOP)
set tag          $::env(CORNER_TAG)
set liberty      $::env(LIBERTY)
set work_dir     $::env(WORK_DIR)

# ----------------------------------------------------------------------------
# Kit, SRAM and block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] kit_libs.tcl]
puts "views: read [llength $kit_libs] kit libraries at $tag and the SRAM view"

read_liberty $liberty
set cell [get_lib_cells -quiet */$top]
if {[llength $cell] != 1} {
  error "[file tail $liberty] holds no cell $top"
}
set library [get_name [get_property $cell library]]

# ----------------------------------------------------------------------------
# Pins and arcs
# ----------------------------------------------------------------------------

set counts {}
set buses {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set direction [sta::liberty_port_direction $port]
  if {$direction in {power ground}} {
    dict incr counts $direction
  } elseif {[$port is_bus]} {
    set bits [$port member_iterator]
    set indices {}
    while {[$bits has_next]} {
      regexp {\[([0-9]+)\]$} [get_name [$bits next]] -> index
      lappend indices $index
    }
    $bits finish
    dict incr counts $direction [llength $indices]
    lappend buses [list $direction [get_name $port] [lindex $indices 0] [lindex $indices end]]
  } else {
    dict incr counts $direction
    lappend buses [list $direction [get_name $port]]
  }
}
$ports finish
puts "views: library $library cell $top pins ([join [lmap {direction count} $counts {string cat "$count $direction"}] {, }]),\
  [llength $buses] signal ports and buses"

set roles {}
foreach arc_set [$cell timing_arc_sets] {
  dict incr roles [$arc_set role]
}
set arc_total [tcl::mathop::+ {*}[dict values $roles]]
puts "views: $arc_total timing arc sets:\
  [join [lmap {role count} [lsort -stride 2 $roles] {string cat "$count $role"}] {, }]"
if {$arc_total == 0} {
  error "[file tail $liberty] gives $top no timing arcs"
}

# ----------------------------------------------------------------------------
# Instance in a netlist
# ----------------------------------------------------------------------------

# A top level with one instance of the block, every pin tied to a port of
# the same name, as the cluster netlist would hold it
set wrapper $work_dir/${top}_${tag}_top.v
set stream [open $wrapper w]
puts $stream "module ${top}_top ([join [lmap port $buses {lindex $port 1}] {, }]);"
foreach port $buses {
  lassign $port direction name from to
  set range [expr {$from eq "" ? "" : "\[$from:$to\] "}]
  puts $stream "  $direction $range$name;"
}
puts $stream "  $top u_block ([join [lmap port $buses {string cat ".[lindex $port 1]([lindex $port 1])"}] {, }]);"
puts $stream "endmodule"
close $stream

read_verilog $wrapper
link_design ${top}_top
set instance [get_cells u_block]
set edges [concat {*}[get_timing_edges -of_objects $instance]]
puts "views: linked ${top}_top with [llength [get_pins -of_objects $instance]] pins\
  and [llength $edges] timing edges on u_block"
