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
  tee -variable sdc_log -quiet [list read_sdc $sdc]
  puts -nonewline $sdc_log
  set unmatched [regexp -all -inline -line {^.*(not found|no valid objects|matches no).*$} $sdc_log]
  if {[llength $unmatched] > 0} {
    error "constraints: [file tail $sdc] names objects that match nothing"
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
