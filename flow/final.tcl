# ============================================================================
# final.tcl: fill, final database and netlist
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/via_repair.odb
source $::env(FLOW_DIR)/slvt.tcl
set_parasitic_estimates

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Filler cells carry only the supply rails, so they go in after routing.
# Each Vt flavour needs its own, since the placer keeps implants apart.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
check_supply_pins

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v
report_design_area

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Supply straps are hidden, since they would cover every cell.
save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build_dir/reports/final.png
