# ============================================================================
# 01_hold.tcl: functional hold repair on the routed database
# ============================================================================

# The tree's hold repair works on placement estimates. What the routes leave
# is repaired here at SS and FF on the extracted parasitics, with scan_enable
# free so that the chain paths are repaired too.
unset_case_analysis [get_ports scan_enable]
unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
set_case_analysis 0 [get_ports scan_enable]
