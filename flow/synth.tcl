# ============================================================================
# synth.tcl: Yosys synthesis of dte onto ASAP7 LVT and RVT
# ============================================================================

yosys -import

set top       $::env(TOP)
set build_dir $::env(BUILD_DIR)
set lib_dir   $::env(LIB_DIR)
set flow_dir  $::env(FLOW_DIR)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner for mapping. Flip-flops and clock cells are LVT, and ABC picks
# between LVT and RVT for the logic. SLVT is left out while the placed
# timing does not call for it.
set vt_tags    {L R}
set cell_libs  {}
foreach tag $vt_tags {
  lappend cell_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${tag}VT_SS_*.lib]]
}
set sequential_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_*.lib] 0]
set sram_lib       $lib_dir/fakeregfile_128x64.lib

foreach lib $cell_libs {
  read_liberty -lib -overwrite $lib
}
read_liberty -lib -overwrite $sram_lib

# DFFHQx4 has no scan twin, and the other sequential cells are instantiated
# by wrapper or by the scan script only.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

read_slang --top $top \
  --blackboxed-module clock_gate \
  --blackboxed-module clock_mux \
  --blackboxed-module fakeregfile_128x64 \
  --keep-hierarchy --ignore-assertions \
  {*}$::env(RTL_FILES)
setattr -unset init

hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Clock wrappers
# ----------------------------------------------------------------------------

techmap -map $flow_dir/cells_clock.v t:clock_gate t:clock_mux

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# The hierarchy is kept down to single-bit flip-flops, which then take the
# names of their RTL registers. Flattened later, they keep the instance path,
# where the net names would take that of the port they drive.
synth -top $top -run :fine
synth -top $top -run fine:check -noabc
chformal -remove
delete t:\$print

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------

splitnets
yosys rename -wire -move-to-cell -suffix _reg t:\$_*DFF*

# Synchronizer stages are listed for scan stitching, which must not end a
# chain on one.
setattr -set synchronizer_stage 1 sync_2ff*/t:\$_*DFF* reset_sync*/t:\$_*DFF*

flatten
opt -purge
tee -q -o $build_dir/synchronizers.txt select -list a:synchronizer_stage

dfflibmap -liberty $sequential_lib {*}$dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

# No adder map: ABC maps the full adders itself, which the stock FAx1 and
# HAxp5 cells would slow down at this size.
set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint "set_load 3.898"
close $constraint

set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
setundef -zero
abc -D $::env(CLOCK_PERIOD_PS) -script $abc_script -constr $constraint_file \
  {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

tee -o $build_dir/reports/synth_check.rpt check -mapped
check -assert -mapped

set stat_args {}
foreach lib [concat $cell_libs $sram_lib] {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/reports/synth_cells.rpt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
