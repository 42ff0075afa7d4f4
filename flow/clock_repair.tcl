# ============================================================================
# clock_repair.tcl: setup and hold repair on the built clock trees
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# The port budgets count from the mean register arrival once the tree is
# built, so the constraints are read again with the flag set.
read_design $build_dir/clock_tree.odb $::env(SDC_FILE)
check_constrained_endpoints

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# clk_cfg to the mean arrival of clk_core
# ----------------------------------------------------------------------------

# Each port budget counts from the mean arrival of its own clock's
# registers, so both clocks should reach their registers at one mean
# arrival. The clk_cfg tree is 60 to 75 ps shorter than clk_core's at SS
# and at FF, and the SDC carries 60 ps of it as the pin offset of clk_cfg.
# A chain of buffers ahead of the mission input of its root mux makes up
# the rest and leaves shift mode alone. Its cells speed up more from SS to
# FF than the wire-heavy clk_core tree, which is why the offset carries the
# bulk. The chain grows one buffer at a time while that lowers the larger
# miss of the two corners, and its last buffer then takes the drive
# strength that misses least.
set core_means {}
foreach corner {slow fast} {
  dict set core_means $corner [mean_clock_arrival clk_core $corner]
}

proc cfg_miss {} {
  estimate_parasitics -placement
  set misses {}
  foreach corner {slow fast} {
    lappend misses [expr {[mean_clock_arrival clk_cfg $corner] - [dict get $::core_means $corner]}]
  }
  puts [format "clock_repair: clk_cfg against clk_core %+.1f ps at SS, %+.1f ps at FF" {*}$misses]
  return [tcl::mathfunc::max {*}[lmap miss $misses {expr {abs($miss)}}]]
}

set cfg_mux   [[ord::get_db_block] findInst u_cfg_clock_mux]
set cfg_input [$cfg_mux findITerm A1]
set cfg_box   [$cfg_input getBBox]
set cfg_cell  [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]

# The buffer that drives the mux input
proc cfg_driver {} {
  foreach iterm [[$::cfg_input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock_repair: the clk_cfg mux input has no driver"
}

set best  [cfg_miss]
set count 0
while {$count < 12} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins u_cfg_clock_mux/A1] \
    -location [list [ord::dbu_to_microns [$cfg_box xMin]] [ord::dbu_to_microns [$cfg_box yMin]]] \
    -buffer_name cfg_align_$count -net_name cfg_align_net_$count
  set miss [cfg_miss]
  if {$miss >= $best} {
    set last   [cfg_driver]
    set output [$cfg_input getNet]
    $cfg_input disconnect
    $cfg_input connect [[$last findITerm A] getNet]
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    break
  }
  set best $miss
  incr count
}

if {$count > 0} {
  set last [cfg_driver]
  foreach cell {BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} {
    $last swapMaster [[ord::get_db] findMaster $cell]
    set miss [cfg_miss]
    if {$miss < $best} {
      set best $miss
      set cfg_cell [$last getMaster]
    }
  }
  $last swapMaster $cfg_cell
}
puts [format "clock_repair: clk_cfg delayed by %d buffers, the last %s, larger miss %.1f ps" \
  $count [expr {$count > 0 ? [$cfg_cell getName] : "none"}] [cfg_miss]]

# ----------------------------------------------------------------------------
# Slew and load
# ----------------------------------------------------------------------------

# scan_mode selects the three clock muxes across the core. Held by case
# analysis, it got no port buffer and no repair, so it is given a port
# buffer here and repaired with the test inputs free, like scan_enable at
# placement.
set scan_mode_pin [[[ord::get_db_block] findBTerm scan_mode] getBBox]
insert_buffer -buffer_cell $port_buffer -net scan_mode -buffer_name scan_mode_port_buffer \
  -location [list [ord::dbu_to_microns [$scan_mode_pin xMin]] [ord::dbu_to_microns [$scan_mode_pin yMax]]]
unset_case_analysis [get_ports {scan_mode scan_enable}]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# The routed database reads setup about 70 ps worse than this stage's
# estimates (run 018: +24.4 ps here, -45.9 ps extracted). A margin of 75
# spread the repair over twice the endpoints and ended at +17.4 ps in a trial
# with the new tree, so the margin stays at 40, and setup is repaired again
# on the global routes.
repair_timing -setup -setup_margin 40 -repair_tns 100
report_worst_slack -max

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# The margin covers the difference between placement estimates and the
# extracted routes. The SRAM inputs need about 50 ps of hold at every corner.
# A shift path from a chain flop to the next one's SI reaches only about
# 17 ps at FF even on one leaf, so it is repaired to 5 ps, which its routed
# clock arrival kept to within 6.4 ps for 95% of the paths in run 015. The
# routed ECO takes the rest. The HB delay cells hold more delay per area
# than a buffer and are allowed for this repair alone.
set scan_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SI"]
unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]

set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin 15 -max_buffer_percent 15
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin 5 -max_buffer_percent 15
report_worst_slack -min

set_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
set_case_analysis 0 [get_ports scan_enable]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Cells are not mirrored for wire length: optimize_mirroring mirrored 37,174
# and 37,176 cells of the same database in two clean runs of one commit
# (runs 027 and 028), so every later stage differed, for 1% of HPWL.
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build_dir/clock_repair.odb
