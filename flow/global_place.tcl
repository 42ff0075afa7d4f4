# ============================================================================
# global_place.tcl: timing-driven global placement and electrical repair
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/scan_swap.odb
set_parasitic_estimates

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_constraints $::env(SDC_FILE)
check_constrained_endpoints

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Synthesis buffers
# ----------------------------------------------------------------------------

# The first timing-driven reweight rebuffers every net, and it spent 426 of
# the placement's 716 s taking apart the 8,770 buffers that synthesis left
# (run 026), so they are removed first. The buffers on port nets stay,
# because they give each constant output port a driver of its own: without
# them 20 output ports, scan_out among them, shared one tie net.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend port_buffers $inst
    }
  }
}
remove_buffers
foreach inst $port_buffers {
  $inst setDoNotTouch 0
}

set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[dict exists $port_nets [$net getName]]} {
    error "global_place: ports [dict get $port_nets [$net getName]] and [$bterm getName] share a net"
  }
  dict set port_nets [$net getName] [$bterm getName]
}
puts "global_place: [llength $port_buffers] port buffers kept"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set density 0.65

global_placement \
  -timing_driven \
  -routability_driven \
  -density   $density \
  -pad_left  1 \
  -pad_right 1

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The resizer leaves nets under case analysis alone, so scan_enable, which
# reaches every scan flop, is freed while the design is repaired.
unset_case_analysis [get_ports scan_enable]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_enable]
global_connect

check_supply_pins

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/global_place.odb
