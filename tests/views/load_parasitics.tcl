# ============================================================================
# load_parasitics.tcl: block netlist, SPEF and SDC in OpenSTA
# ============================================================================

set top          $::env(TOP)
set tag          $::env(CORNER_TAG)
set netlist      $::env(NETLIST)
set spef         $::env(SPEF)
set sdc          $::env(SDC)

# ----------------------------------------------------------------------------
# Kit, SRAM and netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] kit_libs.tcl]

read_verilog $netlist
link_design $top
puts "views: linked [file tail $netlist] with the $tag kit libraries,\
  [llength [get_cells *]] instances"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> count names partial]} {
  error "no annotation report after [file tail $spef]"
}

# A driver whose net reaches no load has no wire, so it has no parasitics
# either (unused inputs, clock tree dummy loads).
set loaded {}
foreach name $names {
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net in {"" NULL}} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    lappend loaded $name
  }
}
puts "views: [file tail $spef] read, $count unannotated drivers\
  ([llength $loaded] with loads), $partial partially annotated"
if {[llength $loaded] > 0 || $partial > 0} {
  error "[file tail $spef] leaves loaded drivers without parasitics: [lrange $loaded 0 9]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC references its port budgets to the mean clock arrival of the
# routed tree, which it finds only with propagated clocks.
if {$sdc ne ""} {
  set ::clock_tree_built 1
  sta::redirect_string_begin
  read_sdc $sdc
  set sdc_log [sta::redirect_string_end]
  puts -nonewline $sdc_log
  set unmatched [regexp -all -inline -line {^.*(not found|no valid objects|matches no).*$} $sdc_log]
  if {[llength $unmatched] > 0} {
    error "[file tail $sdc] names objects that match nothing"
  }
  puts "views: [file tail $sdc] read, clocks [lsort [lmap clock [all_clocks] {get_name $clock}]],\
    [llength [all_inputs]] inputs and [llength [all_outputs]] outputs"
}
