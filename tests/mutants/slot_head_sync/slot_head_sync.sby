# ============================================================================
# slot_head_sync.sby: mutant 23 against merge_arbiter, func mode
# ============================================================================

[tasks]
prove
control bmc changed
scan bmc
control_prove changed

[options]
multiclock on
prove: mode prove
control_prove: mode prove
bmc: mode bmc
bmc: depth 16
~bmc: aigsmt z3

[engines]
~bmc: abc pdr
bmc: smtbmc z3

[script]
read_verilog -formal clock_source.v
~scan: read_slang --top miter dte_pkg.sv merge_crossbar.sv clock_gate.sv merge_arbiter.sv merge_arbiter_mutant.sv miter.sv
scan: read_slang -D SCAN_FREE --top miter dte_pkg.sv merge_crossbar.sv clock_gate.sv merge_arbiter.sv merge_arbiter_mutant.sv miter.sv
proc
setundef -undriven -anyseq
prep -top miter
setundef -zero -init

[files]
@RTL@/dte_pkg.sv
@RTL@/merge_crossbar.sv
@RTL@/clock_gate.sv
@RTL@/merge_arbiter.sv
~changed: @WORK@/merge_arbiter_mutant.sv
changed: merge_arbiter_mutant.sv @WORK@/merge_arbiter_control.sv
@HERE@/miter.sv
@HERE@/../clock_source.v
