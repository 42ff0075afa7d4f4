# ============================================================================
# setup.tcl: kit views and settings read by every OpenROAD stage
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $::env(LIB_DIR)
set build_dir    $::env(BUILD_DIR)
set top          $::env(TOP)

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Stages up to placement time the slow corner alone. From the clock tree on,
# FLOW_CORNERS adds the fast one for hold. The cell libraries come first,
# because the first library read sets the units of every later command (ps
# and fF). The SRAM view is typical only, so both corners read it.
source $platform_dir/liberty_suppressions.tcl
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
set corner_tags {slow SS fast FF typical TT}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*VT_${tag}_*.lib]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# ----------------------------------------------------------------------------
# Cells used by the flow
# ----------------------------------------------------------------------------

set sram_master      fakeregfile_128x64
set tap_master       TAPCELL_ASAP7_75t_R
set lockup_master    DLLx1_ASAP7_75t_L
set port_buffer      BUFx2_ASAP7_75t_L
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL* DHL*}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set signal_layers    {M2 M7}
set clock_layers     {M4 M7}
set pin_layers_north {M5 M7}
set pin_layers_south {M5 M7}
set pin_layers_east  {M4 M6}
set supply_pin_layer M8

# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------

# Called by each stage once its design is loaded. The platform gives M8 and
# M9 no resistance, which stops the grid analysis (PSM-0021), so they get the
# values of the extraction rules. Clock trunks run on M5 and above, so clock
# wires are estimated as M5 rather than by the platform's 51 ohm/um.
proc set_parasitic_estimates {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------------

# Reads an SDC and stops on any object that it names and does not match,
# since OpenSTA only warns and drops such a constraint.
proc read_constraints {sdc} {
  unset -nocomplain ::cfg_pin_offset
  tee -variable sdc_log -quiet [list read_sdc $sdc]
  puts -nonewline $sdc_log
  set unmatched [regexp -all -inline -line {^.*(not found|no valid objects|matches no).*$} $sdc_log]
  if {[llength $unmatched] > 0} {
    error "constraints: [file tail $sdc] names objects that match nothing"
  }

  # Ideal clk_cfg registers are timed at clk_core's edge, where the built
  # trees put them, rather than at the pin offset. Propagated clocks ignore
  # this latency.
  if {[info exists ::cfg_pin_offset]} {
    set_clock_latency [expr {-$::cfg_pin_offset}] [get_clocks clk_cfg]
  }
}

# Stops on any timing endpoint without a constraint.
proc check_constrained_endpoints {} {
  tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints}
  puts -nonewline $setup_log
  if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $setup_log -> verb count]} {
    error "constraints: $count unconstrained endpoints"
  }
}

# Stops on any instance whose supply pins are not on the grid's nets. The
# geometric check of the grid needs legal rows, so it runs where cells are
# legal.
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "supply: [llength $open] unconnected supply pins, first [lrange $open 0 9]"
  }
}

# ----------------------------------------------------------------------------
# Sessions after the clock tree
# ----------------------------------------------------------------------------

# Reads a stage's database with its SLVT views, estimates and cell limits,
# then the SPEF of each corner where one is given, and the constraints with
# propagated clocks. The SPEF goes ahead of the SDC so that at_mean_arrival
# picks its reference registers on routed parasitics, as signoff does. Read
# after it, a port path came out 20 ps better than signoff (run 018,
# cfg_rst_n in shift mode). Nets that a later edit adds fall back to
# placement estimates.
proc read_design {database sdc {spef ""}} {
  read_db $database
  uplevel #0 [list source $::env(FLOW_DIR)/slvt.tcl]
  set_parasitic_estimates
  set_dont_use $::dont_use_cells
  if {$spef ne ""} {
    estimate_parasitics -placement
    foreach corner $::corners {
      read_spef -corner $corner $spef
    }
  }
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# Flat names of the synchronizer stages that synthesis listed, as a dict
proc synchronizer_stages {} {
  set stages {}
  set stream [open $::build_dir/synchronizers.txt]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
      dict set stages $name 1
    }
  }
  close $stream
  return $stages
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Data ports of each interface with their clock. Scan, test and reset ports
# are left out, since their mission paths carry exceptions.
set interfaces {
  record  {clock clk_core inputs {rec_*}                             outputs {}}
  control {clock clk_core inputs {ctl_stop}                          outputs {ctl_stopped ctl_overflow}}
  axi     {clock clk_cfg  inputs {axi_*}                             outputs {axi_*}}
  atb     {clock clk_atb  inputs {atb_ready atb_afvalid atb_syncreq} outputs {atb_*}}
}
set reset_ports {core_rst_n cfg_rst_n atb_rst_n}

# Database names of the registers on an interface's port paths: those whose
# D pins its inputs reach through logic, and those that drive its outputs
# through logic, found on the netlist.
proc port_registers {spec} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set direction [$bterm getIoType]
    set side [expr {$direction eq "INPUT" ? "inputs" : ($direction eq "OUTPUT" ? "outputs" : "")}]
    if {$side eq "" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set matched 0
    foreach pattern [expr {[dict exists $spec $side] ? [dict get $spec $side] : {}}] {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set nets [list [$bterm getNet]]
    set seen {}
    for {set level 0} {$level < 12 && [llength $nets] > 0} {incr level} {
      set next {}
      foreach net $nets {
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          set register [regexp {^(SDF|DFF)} [$master getName]]
          set output [$iterm isOutputSignal]
          if {$side eq "inputs" && !$output} {
            if {$register} {
              if {[[$iterm getMTerm] getName] eq "D"} {
                dict set registers [$inst getName] 1
              }
              continue
            }
            foreach other [$inst getITerms] {
              if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          } elseif {$side eq "outputs" && $output} {
            if {$register} {
              dict set registers [$inst getName] 1
              continue
            }
            foreach other [$inst getITerms] {
              if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort [dict keys $registers]]
}

# D pins that any data or reset input reaches, named as get_full_name
# names them, without the database's escapes
proc port_fed_pins {} {
  set names {}
  set specs [list [list inputs $::reset_ports]]
  dict for {interface spec} $::interfaces {
    lappend specs [list inputs [dict get $spec inputs]]
  }
  foreach spec $specs {
    foreach register [port_registers $spec] {
      dict set names "[string map {\\ {}} $register]/D" 1
    }
  }
  return [dict keys $names]
}
