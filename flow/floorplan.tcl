# ============================================================================
# floorplan.tcl: die, SRAM array, pins, taps and power grid
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/$sram_master.lef
read_verilog $build_dir/synth.v
link_design $top
set_parasitic_estimates

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Die size
# ----------------------------------------------------------------------------

set aspect          1.6
set row_height      0.270
set site_width      0.054
set tap_distance    25.0
set margin_y        1.080
set margin_x        [expr {$margin_y * $aspect}]

# Flip-flops are counted as the scan flops that replace them after the
# floorplan.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    set area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# The outline was fixed at RTL freeze from the cell area of that synthesis,
# with the core 1.6 times as wide as it is tall at 54% starting utilization.
# Later RTL changes are placed in it as it stands, and the estimate below
# only reports the utilization that they reach.
set die_width   229.392
set die_height  143.370
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set rows        [expr {int(round($core_height / $row_height))}]

set tap [$db findMaster $tap_master]
set tap_area [expr {[um [$tap getWidth]] * [um [$tap getHeight]]}]
set taps_per_row [expr {ceil($core_width / (2.0 * $tap_distance)) + 2}]
set tap_area_total [expr {$rows * $taps_per_row * $tap_area}]

puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, taps %.1f um2 (estimate), %.2f%% of the core" \
  $cell_area $macro_area $tap_area_total \
  [expr {100.0 * ($cell_area + $macro_area + $tap_area_total) / ($core_width * $core_height)}]]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, %d rows" \
  $core_width $core_height $die_width $die_height $rows]

initialize_floorplan \
  -site       asap7sc7p5t \
  -die_area   [list 0 0 $die_width $die_height] \
  -core_area  [list $margin_x $margin_y \
                 [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

set core        [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]

# ----------------------------------------------------------------------------
# SRAM array
# ----------------------------------------------------------------------------

# Two rows of four, flush with the north and east core edges, with pins on
# the west face towards the packer. Lines alternate between the two groups,
# so the first four by name (group 0) form the north row.
set sram_columns   4
set sram_rows      2
set sram_channel   6.0
set sram_halo      3.0
set m4_pitch       0.048

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != $sram_columns * $sram_rows} {
  error "floorplan: found [llength $srams] $sram_master instances, expected [expr {$sram_columns * $sram_rows}]"
}

set sram_width  [um [[$db findMaster $sram_master] getWidth]]
set sram_height [um [[$db findMaster $sram_master] getHeight]]

# The row is lowered to the M4 track grid, at most one pitch, so that the
# pins on M4 lie on tracks.
set north_y [expr {$m4_pitch * floor(($core_top - $sram_height) / $m4_pitch + 1e-6)}]
set index 0
foreach name $srams {
  set row    [expr {$index / $sram_columns}]
  set column [expr {$index % $sram_columns}]
  set x [expr {$core_right - $sram_width \
                 - ($sram_columns - 1 - $column) * ($sram_width + $sram_channel)}]
  set y [expr {$north_y - $row * ($sram_height + $sram_channel)}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set halo [expr {round($sram_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts [format "floorplan: %-50s row %d column %d at (%.3f, %.3f)" $name $row $column $x $y]
  incr index
}

set array_left   [expr {$core_right - $sram_columns * $sram_width - ($sram_columns - 1) * $sram_channel}]
set array_bottom [expr {$north_y - ($sram_rows - 1) * ($sram_height + $sram_channel)}]

# The channels carry only the SRAM pin escapes, so no cell is placed there.
odb::dbBlockage_create $block \
  [expr {round(($array_left - $sram_halo) * $dbu)}] [expr {round(($array_bottom - $sram_halo) * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]

# ----------------------------------------------------------------------------
# I/O pins
# ----------------------------------------------------------------------------

# Spreads an ordered list of ports over one edge, alternating between the
# given layers and snapping each pin to a track of its layer.
proc place_edge_pins {names edge from to layers} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  set die  [$::block getDieArea]
  set tech [$::db getTech]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer  [$tech findLayer $layer_name]
    set width  [um [$layer getWidth]]
    set grid   [$::block findTrackGrid $layer]
    if {$edge eq "north" || $edge eq "south"} {
      set origin [um [lindex [$grid getGridX] 0]]
      set pitch  [um [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
    } else {
      set origin [um [lindex [$grid getGridY] 0]]
      set pitch  [um [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
    }
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$origin + $pitch * round(($along - $origin) / $pitch)}]
    switch $edge {
      north { set location [list $along [um [$die yMax]]]; set size [list $width 0.2] }
      south { set location [list $along [um [$die yMin]]]; set size [list $width 0.2] }
      east  { set location [list [um [$die xMax]] $along]; set size [list 0.2 $width] }
      west  { set location [list [um [$die xMin]] $along]; set size [list 0.2 $width] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Record port: hart order from the west, then slot, field and bit, so that
# each lane sits under its own span.
set record_fields {valid 1 type 2 size 2 addr 48 data 64 index 16}
set record_keys {}
foreach name [ports_matching rec_*] {
  regexp {^rec_([a-z]+)\[([0-9]+)\]$} $name -> field bit
  set width      [dict get $record_fields $field]
  set slot       [expr {$bit / $width}]
  set field_rank [lsearch [dict keys $record_fields] $field]
  lappend record_keys [list $slot $field_rank $bit $name]
}
set record_pins {}
foreach index {2 1 0} {
  set record_keys [lsort -integer -index $index $record_keys]
}
foreach key $record_keys {
  lappend record_pins [lindex $key 3]
}

set record_from [expr {$core_left + 1.0}]
set record_to   [expr {$array_left - $sram_halo - 2.0}]
place_edge_pins $record_pins north $record_from $record_to $pin_layers_north

# ATB master: east edge below the SRAM array, with its clock in the middle.
set atb_pins [ports_matching atb_*]
set middle   [expr {[llength $atb_pins] / 2}]
set atb_pins [linsert $atb_pins $middle clk_atb]
place_edge_pins $atb_pins east [expr {$core_bottom + 1.0}] [expr {$array_bottom - $sram_halo - 2.0}] \
  $pin_layers_east

# South edge: clock roots at the southwest corner, then resets and test
# controls, the AXI4-Lite slave and the trace-stop port on M5, and the scan
# chain ports spread over the whole edge on M7.
set south_pins [concat \
  clk_core clk_cfg scan_clk core_rst_n cfg_rst_n atb_rst_n scan_mode scan_enable \
  [ports_matching axi_*] [ports_matching ctl_*]]
place_edge_pins $south_pins south [expr {$core_left + 0.5}] [expr {$core_left + 0.6 * $core_width}] \
  [lindex $pin_layers_south 0]

set scan_pins {}
for {set chain 0} {$chain < [llength [ports_matching scan_in*]]} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $scan_pins south [expr {$core_left + 2.0}] [expr {$core_right - 2.0}] \
  [lindex $pin_layers_south 1]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a pin: $unplaced"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance        $tap_distance \
  -tapcell_master  $tap_master \
  -endcap_master   $tap_master \
  -halo_width_x    $sram_halo \
  -halo_width_y    $sram_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M5 and M6 at the stock pitch, and M8 between the M6 pairs, so
# that the M5 to M8 via stacks never land on an M6 strap of the other net.
# A full M5 to M8 stack under a 1.6 um M8 strap leaves M6 and M7 landing
# pads 1.536 um tall, over the deck's 640 nm maximum height of M6 (M6.W.2,
# run 012). Seven rows of cuts keep the pads near 0.54 um.
set stack_rows 7
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.800 -pitch 10.8 -offset 2.750
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows

# SRAM grid: their supply pins are M4 bars, crossed here by M5 straps. Its
# M6 straps continue the core pattern, whose offset counts from the core
# origin, so the M8 stacks stay clear of them over the SRAMs too.
set m6_offset [expr {fmod($core_bottom + 0.513 - $north_y, 5.4)}]
if {$m6_offset < 0} {
  set m6_offset [expr {$m6_offset + 5.4}]
}
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.600
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/floorplan.odb
