# ============================================================================
# slvt.tcl: SLVT cell views for the clock tree and later stages
# ============================================================================

# The clock tree is built from SLVT buffers to keep clk_core insertion under
# its limit from the southwest pin. Setup repair may use them too, within
# the SLVT share of the specification.
if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach lib [lsort [glob $lib_dir/slvt/asap7sc7p5t_*SLVT_${tag}_*.lib]] {
    read_liberty -corner $corner $lib
  }
}
