# ============================================================================
# scan_swap.tcl: flip-flops replaced by their scan twins
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_enable] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# DFFHQNxN and SDFHxN share D, CLK and QN, so each flop is rebuilt under its
# own name with the twin of the same drive. SI is looped back to the flop's
# own QN until the chains are stitched: a constant would need one tie cell
# per flop, or one net of every flop that the placer would pull together.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set d    [[$inst findITerm D] getNet]
  set clk  [[$inst findITerm CLK] getNet]
  set qn   [[$inst findITerm QN] getNet]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] $name]
  [$scan findITerm D]   connect $d
  [$scan findITerm CLK] connect $clk
  [$scan findITerm QN]  connect $qn
  [$scan findITerm SE]  connect $scan_enable
  [$scan findITerm SI]  connect $qn
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan_swap: $swapped flip-flops replaced by SDFH, $left plain flip-flops left"
if {$left > 0} {
  error "scan_swap: $left flip-flops have no scan twin"
}

global_connect

write_db $build_dir/scan_swap.odb
