# ============================================================================
# 00_setup.tcl: functional setup repair on the routed database
# ============================================================================

# After routing, the worst paths leave the lane queues' stored_index
# registers through placement buffers in series, each on a long net with 25
# to 30 loads, and their slew costs the next gate as much again. The margin
# covers the nets that are timed on estimates here and extracted afterwards.
# Buffering is left out because rebuffering builds its trees from global
# routes, which stopped on nets of this database (RSZ-0074), so the repair
# swaps threshold voltages and sizes and splits loads only.
repair_timing -setup -setup_margin 25 \
  -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
report_worst_slack -max
report_tns
