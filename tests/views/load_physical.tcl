# ============================================================================
# load_physical.tcl: block abstract and netlist in OpenROAD
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set top          $::env(TOP)
set block_lef    $::env(BLOCK_LEF)
set netlist      $::env(NETLIST)
set kind         $::env(NETLIST_KIND)

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# ----------------------------------------------------------------------------
# Kit and SRAM
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef

# ----------------------------------------------------------------------------
# Block abstract
# ----------------------------------------------------------------------------

set lef_pins {}
if {$block_lef ne ""} {
  read_lef $block_lef
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "[file tail $block_lef] holds no macro $top"
  }
  puts "views: LEF macro $top class [$master getType]\
    size [microns [$master getWidth]] x [microns [$master getHeight]] um"

  set counts {}
  set pin_layers {}
  foreach mterm [$master getMTerms] {
    dict incr counts [$mterm getSigType]
    if {[$mterm getSigType] eq "SIGNAL"} {
      lappend lef_pins [$mterm getName]
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr pin_layers "[$mterm getSigType] [[$box getTechLayer] getName]"
      }
    }
  }
  puts "views: LEF pins [llength [$master getMTerms]] ([join [lmap {type count} $counts {string cat "$count $type"}] {, }])"
  dict for {key count} $pin_layers {
    puts "views: LEF pin shapes $key $count"
  }

  set obstruction_layers {}
  foreach box [$master getObstructions] {
    dict incr obstruction_layers [[$box getTechLayer] getName]
  }
  puts "views: LEF obstructions on [dict keys $obstruction_layers]"
  if {[dict get $counts POWER] < 1 || [dict get $counts GROUND] < 1} {
    error "[file tail $block_lef] has no supply pins"
  }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_verilog $netlist
link_design $top
set block [ord::get_db_block]

set instances [$block getInsts]
set physical_only 0
set macros 0
foreach inst $instances {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  }
  set signal_pins [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
  }]
  if {[llength $signal_pins] == 0} {
    incr physical_only
  }
}
puts "views: netlist [file tail $netlist] linked: [llength $instances] instances\
  ($macros macros, $physical_only physical-only), [llength [$block getBTerms]] ports,\
  [llength [$block getNets]] nets"

# The logical netlist leaves out taps and fillers, the physical one keeps them
if {$kind eq "logical" && $physical_only > 0} {
  error "[file tail $netlist] holds $physical_only physical-only instances"
}
if {$kind eq "physical" && $physical_only == 0} {
  error "[file tail $netlist] holds no physical-only instances"
}

# Ports against the abstract
if {$block_lef ne ""} {
  set ports [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
  }]
  set missing [lmap name $lef_pins {expr {$name in $ports ? [continue] : $name}}]
  set extra   [lmap name $ports {expr {$name in $lef_pins ? [continue] : $name}}]
  if {[llength $missing] > 0 || [llength $extra] > 0} {
    error "LEF pins and netlist ports differ: [llength $missing] only in the LEF\
      ([lrange $missing 0 4]), [llength $extra] only in the netlist ([lrange $extra 0 4])"
  }
  puts "views: LEF signal pins match the [llength $ports] netlist ports"
}
