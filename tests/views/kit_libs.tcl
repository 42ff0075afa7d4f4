# ============================================================================
# kit_libs.tcl: kit and SRAM Liberty of one corner
# ============================================================================

set kit_dir  $::env(PLATFORM_DIR)/lib/NLDM
set kit_libs [lsort -unique [glob $kit_dir/asap7sc7p5t_*_{R,L,SL}VT_$::env(CORNER_TAG)_nldm_{211120,220122,220123}.lib*]]
foreach lib $kit_libs {
  read_liberty $lib
}
read_liberty $kit_dir/fakeregfile_128x64.lib
