# ============================================================================
# layout_picture.tcl: README picture of the final layout
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells by module
# ----------------------------------------------------------------------------

proc module_group {name} {
  switch -regexp -matchvar match -- $name {
    {^u_encoder\.g_lane\\\[([0-3])\\\]\.}        { return lane[lindex $match 1] }
    {^u_encoder\.u_merge\.}                      { return merge }
    {^u_trace_buffer\.(packer|burst_fifo)\.}     { return packer }
    {^u_trace_buffer\.(async_fifo|atb_master)\.} { return atb }
    {^u_(axil_slave|config_regs)\.}              { return config }
    {\.}                                         { return other }
  }
  return ""
}

# The netlist is flat, and only registers and named wires keep their module
# in the name. Every other cell takes the module of the nearest named cell
# through signal nets of low fanout.
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set group [module_group [$inst getName]]
  if {$group eq ""} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set group [module_group [[$iterm getNet] getName]]
      }
    }
  }
  set module($inst) $group
  if {$group ne ""} {
    lappend queue $inst
  }
}

set head 0
while {$head < [llength $queue]} {
  set inst [lindex $queue $head]
  incr head
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [info exists visited($net)]} {
      continue
    }
    set visited($net) 1
    set iterms [$net getITerms]
    if {[$net getSigType] ne "SIGNAL" || [llength $iterms] > 16} {
      continue
    }
    foreach other $iterms {
      set neighbour [$other getInst]
      if {[info exists module($neighbour)] && $module($neighbour) eq ""} {
        set module($neighbour) $module($inst)
        lappend queue $neighbour
      }
    }
  }
}

foreach inst [array names module] {
  dict incr group_count [expr {$module($inst) eq "" ? "none" : $module($inst)}]
}
foreach group [lsort [dict keys $group_count]] {
  puts [format "layout_picture: %-8s %6d cells" $group [dict get $group_count $group]]
}

# ----------------------------------------------------------------------------
# Highlights
# ----------------------------------------------------------------------------

# The highlight colours are fixed by group number, so the groups are chosen
# to keep neighbouring modules apart. The legend colours are the ones that
# the highlights give over the cell fill.
set modules {
  lane0   0  "#35d333"  "lane 0"
  lane1   1  "#e0e02b"  "lane 1"
  lane2   2  "#2bdfe0"  "lane 2"
  lane3   7  "#2b2ce1"  "lane 3"
  merge   4  "#e02a2b"  "merge"
  packer  5  "#228523"  "packer, burst FIFO"
  atb     6  "#862b87"  "async FIFO, ATB"
  config  3  "#e02be0"  "AXI4-Lite, registers"
}
foreach {group highlight color text} $modules {
  dict set highlight_group $group $highlight
}
foreach inst [array names module] {
  if {[dict exists $highlight_group $module($inst)]} {
    gui::highlight_inst [$inst getName] [dict get $highlight_group $module($inst)]
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set die    [$block getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set region [list -6.0 -28.0 [expr {$width + 16.0}] [expr {$height + 12.0}]]
set work   [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] layout_picture.[pid]]
file mkdir $work

proc save_view {file} {
  gui::save_image $file {*}$::region 1000
}

# Cells
gui::set_display_controls "*"                            visible false
gui::set_display_controls "Instances/*"                  visible true
gui::set_display_controls "Instances/Physical/*"         visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible true
save_view $work/cells.png

# M8 straps
gui::clear_highlights -1
gui::set_display_controls "Instances/*"                  visible false
gui::set_display_controls "Layers/M8"                    visible true
gui::set_display_controls "Nets/Power"                   visible true
gui::set_display_controls "Nets/Ground"                  visible true
gui::set_display_controls "Shape Types/*"                visible true
save_view $work/grid.png

# SRAMs and pins
#
# Signal routing is hidden by shape type, because hiding the signal nets
# would also hide the block pins.
gui::set_display_controls "Layers/M8"                    visible false
gui::set_display_controls "Nets/*"                       visible true
gui::set_display_controls "Nets/Power"                   visible false
gui::set_display_controls "Nets/Ground"                  visible false
gui::set_display_controls "Shape Types/Routing/*"        visible false
gui::set_display_controls "Instances/Macro"              visible true
gui::set_display_controls "Misc/Instances/Blockages"     visible true
foreach layer {M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer"              visible true
}
save_view $work/pins.png

# ----------------------------------------------------------------------------
# Labels
# ----------------------------------------------------------------------------

gui::set_display_controls "*"                            visible false
gui::set_display_controls "Misc/Labels"                  visible true

# SRAM array
set sram_left   $width
set sram_right  0.0
set sram_top    0.0
set sram_bottom $height
set sram_count  0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set sram_left   [expr {min($sram_left,   [ord::dbu_to_microns [$box xMin]])}]
    set sram_right  [expr {max($sram_right,  [ord::dbu_to_microns [$box xMax]])}]
    set sram_bottom [expr {min($sram_bottom, [ord::dbu_to_microns [$box yMin]])}]
    set sram_top    [expr {max($sram_top,    [ord::dbu_to_microns [$box yMax]])}]
    regexp {[0-9]+x[0-9]+} [[$inst getMaster] getName] sram_size
    incr sram_count
  }
}
gui::add_label [expr {($sram_left + $sram_right) / 2}] [expr {($sram_bottom + $sram_top) / 2}] \
  "$sram_count x SRAM $sram_size" "center" white 12

# Edge names sit at the middle of the pins on each edge.
foreach edge {north east south} {
  set low($edge)  1e9
  set high($edge) -1e9
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] == [$die yMax]} {
      set edge  north
      set along [$box xCenter]
    } elseif {[$box xMax] == [$die xMax]} {
      set edge  east
      set along [$box yCenter]
    } elseif {[$box yMin] == [$die yMin]} {
      set edge  south
      set along [$box xCenter]
    } else {
      continue
    }
    set low($edge)  [expr {min($low($edge), $along)}]
    set high($edge) [expr {max($high($edge), $along)}]
  }
}
proc edge_middle {edge} {
  return [ord::dbu_to_microns [expr {($::low($edge) + $::high($edge)) / 2}]]
}
gui::add_label [edge_middle north] [expr {$height + 8.0}] "retirement records" "center" white 13
gui::add_label [expr {$width + 10.5}] [edge_middle east] "ATB" "center" white 13
gui::add_label [edge_middle south] -8.0 "AXI4-Lite, control, scan" "center" white 13

# Legend
set legend $modules
lappend legend other - "#8c8c90" "other cells" sram - "#a6b48a" "SRAM" grid - "#b0b0b0" "M8 VDD, VSS"
set x 0.0
set y -16.0
foreach {group highlight color text} $legend {
  if {$x + 2.1 * [string length $text] > $width} {
    set x 0.0
    set y [expr {$y - 7.0}]
  }
  gui::add_label $x $y "\u25a0" "left center" $color 14
  gui::add_label [expr {$x + 5.0}] $y $text "left center" white 12
  set x [expr {$x + 12.0 + 2.1 * [string length $text]}]
}
gui::add_label $width $y [format "die %.1f x %.1f um" $width $height] "right center" white 12
save_view $work/labels.png

# ----------------------------------------------------------------------------
# Composite
# ----------------------------------------------------------------------------

# The highlights are drawn above every layer, so the straps, pins and labels
# are drawn alone and laid over the cells. The straps are drawn in white at
# 30% to leave the cells under them visible.
exec magick $work/cells.png \
  ( $work/pins.png -transparent black ) -composite \
  ( $work/grid.png -transparent black -fill white -colorize 100 -channel A -evaluate multiply 0.3 +channel ) -composite \
  ( $work/labels.png -transparent black ) -composite \
  -colors 96 -strip PNG8:$::env(PICTURE)
file delete -force $work
