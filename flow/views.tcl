# ============================================================================
# views.tcl: hand-off views of the routed block
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/final.odb
source $::env(FLOW_DIR)/slvt.tcl

set views_dir $build_dir/views
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The SDC gives every input the cluster's BUFx2 as driving cell, and
# neither set_input_transition nor set_drive takes it off again. The model
# counts that driver into every arc, on top of the driver that the cluster
# puts on the port in its own timing, so the driving cell is left out while
# the SDC is read. The model's input checks are then taken at an ideal
# input slew; its output arcs are tables of the load.
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_sdc set_driving_cell
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# One corner a session, since with several loaded the fast view takes the
# slow clock-to-output.
set corner [lindex $corners 0]
set liberty $views_dir/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner $liberty

# ----------------------------------------------------------------------------
# Timing view area and supplies
# ----------------------------------------------------------------------------

# The model gives the cell its standard-cell area, without the closing
# semicolon, and writes the supply ports as signal inputs. The area is set
# to the die area, and VDD and VSS become pg_pins on a voltage map, as in
# the kit's own libraries.
set stream [open $liberty]
set text [read $stream]
close $stream

set die [[ord::get_db_block] getDieArea]
set die_area [format %.3f [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
if {![regsub {\n(\s*)area : [0-9.]+ *;?\n} $text "\n\\1area : $die_area ;\n" text]} {
  error "views: no cell area in [file tail $liberty]"
}

if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;\n} $text nominal indent voltage]} {
  error "views: no nominal voltage in [file tail $liberty]"
}
set voltage_map {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getName]
  switch [$bterm getSigType] {
    POWER   { set type primary_power;  append voltage_map "${indent}voltage_map ($net, $voltage);\n" }
    GROUND  { set type primary_ground; append voltage_map "${indent}voltage_map ($net, 0);\n" }
    default { continue }
  }
  set pg_pin "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
  if {![regsub [format {pin\("%s"\) \{[^\}]*\}} $net] $text $pg_pin text]} {
    error "views: no supply pin $net in [file tail $liberty]"
  }
}
set text [string map [list $nominal $nominal$voltage_map] $text]

set stream [open $liberty w]
puts -nonewline $stream $text
close $stream

# The abstract and the physical netlist need one session only
if {$corner ne "slow"} {
  exit
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The bloated abstract also blocks the implant layers and M8. Only the
# obstructions on M1 to M7 are kept, because M8 holds nothing but the supply
# straps, which are pins, so the cluster may route on M8 between them.
set full_lef $views_dir/$top.full.lef
write_abstract_lef -bloat_occupied_layers $full_lef

set stream [open $full_lef]
set lines [split [string trimright [read $stream] \n] \n]
close $stream

set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set in_obstruction 0
set keep 1
set stream [open $views_dir/$top.lef w]
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set keep [expr {$layer in $obstruction_layers}]
  }
  if {$keep} {
    puts $stream $line
  }
}
close $stream
file delete $full_lef

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The netlist without physical cells is the final stage's final.v, copied by
# make. This one keeps the taps and fillers and their supply connections.
write_verilog -include_pwr_gnd $views_dir/${top}_physical.v
