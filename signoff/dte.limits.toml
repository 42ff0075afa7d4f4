# ----------------------------------------------------------------------------
# dte.limits.toml: specification limits of the data trace encoder
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 1.882
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name           = "clk_atb"
modes          = ["func"]
period_ns      = 1.250
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "rec_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]

[[timing.port]]
name      = "atb_*"
modes     = ["func"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.750]
output_ns = [0.0, 0.750]

[[timing.port]]
name      = "ctl_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

# Sustained throughput scales with the merge width, at 950 records per 1,000
# core cycles for each merge slot. The block is built three messages wide.
[[goal]]
figure = "bench_records_per_kcycle"
min    = 2850

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Ceiling from the outline fixed at RTL freeze (229.392 x 143.370 um).
[[goal]]
figure = "die_area_um2"
max    = 32888
