# ============================================================================
# dte.toml: signoff configuration of the data trace encoder
# ============================================================================

include        = "signoff/dte.limits.toml"
design         = "design.json"

# Tool time-outs are stretched for about 50,000 placed instances.
patience       = 4
related_clocks = [["clk_core", "clk_cfg"]]

# A partial run may judge an earlier stage's database (-D stage=global_route).
[vars]
stage = "final"

[files]
synth = "build/dte/synth.v"
odb   = "build/dte/$stage.odb"
gds   = "build/dte/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# Cluster side of every port
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10

# The tester takes 3 ns each way of the 100 MHz shift cycle.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ----------------------------------------------------------------------------
# SRAM
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_trace_buffer.async_fifo.write_*"]
to     = ["u_trace_buffer.async_fifo.write_sync.stage1"]
modes  = ["func"]
reason = "Gray write pointer of the asynchronous FIFO into clk_atb; its top bit may be the binary count's"

[[crossing]]
scheme = "synchroniser"
from   = ["u_trace_buffer.async_fifo.release_*"]
to     = ["u_trace_buffer.async_fifo.release_sync.stage1"]
modes  = ["func"]
reason = "Gray release pointer of the asynchronous FIFO into clk_core; its top bit may be the binary count's"

[[crossing]]
scheme = "qualified"
from   = ["u_trace_buffer.async_fifo.slot*"]
modes  = ["func"]
reason = "FIFO entries are read on clk_atb only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_trace_buffer.atb_master.atb_flush_request*"]
to     = ["u_flush_request_sync.stage1"]
modes  = ["func"]
reason = "flush request level of the four-phase handshake into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_encoder.u_stop.flush_done*"]
to     = ["u_trace_buffer.atb_master.flush_sync.stage1"]
modes  = ["func"]
reason = "flush done level of the four-phase handshake into clk_atb"

[[crossing]]
scheme = "synchroniser"
from   = ["u_trace_buffer.atb_master.atb_sync_toggle*"]
to     = ["u_atb_sync_toggle_sync.stage1"]
modes  = ["func"]
reason = "sync request toggle from clk_atb into clk_core"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n", "atb_rst_n"]
modes  = ["func"]
reason = "reset inputs asserted asynchronously and released through reset_sync"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after global placement"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["atb_bytes", "axi_bresp", "axi_rresp"]
reason = "ATBYTES is always 15 and both AXI responses are always OKAY"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "AXI4-Lite byte address bits below the word are ignored"
