# ============================================================================
# sram_read_edge.sby: mutant 11, SRAM read at the falling edge
# ============================================================================

[tasks]
prove
control bmcrun
inputs bmcrun

[options]
multiclock on
prove: mode prove
prove: depth 8
bmcrun: mode bmc
bmcrun: depth 16

[engines]
smtbmc z3

[script]
read_verilog -formal clock_source.v
~control: read_verilog -formal fakeregfile_formal.v
control: read_verilog -formal -D EVERY_EDGE fakeregfile_formal.v
~inputs: read_slang --top harness dte_pkg.sv clock_gate.sv sram_128x64.sv burst_fifo.sv harness.sv
inputs: read_slang -D UNREGISTERED --top harness dte_pkg.sv clock_gate.sv sram_128x64.sv burst_fifo.sv harness.sv
proc
setundef -undriven -anyseq
prep -top harness

[files]
@RTL@/dte_pkg.sv
@RTL@/clock_gate.sv
@RTL@/sram_128x64.sv
@RTL@/burst_fifo.sv
@HERE@/harness.sv
@HERE@/fakeregfile_formal.v
@HERE@/../clock_source.v
