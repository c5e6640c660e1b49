# ----------------------------------------------------------------
# xre.toml : sign-off configuration of the xre block
# ----------------------------------------------------------------

include = "signoff/xre.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/xre.v"
def   = "build/flow/final/xre.def"
gds   = "build/flow/final/xre.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Macro models
[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port drivers, loads and the budgets that the specification leaves open
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.27]
output_ns = [0.0, 0.27]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

# Crossings between clk and pclk
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clk_reset.capture_q", "u_clk_reset.stable_q", "u_clk_port_reset.capture_q", "u_clk_port_reset.stable_q"]
reason = "rst_n asserts asynchronously and is released through the clk reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_pclk_reset.capture_q", "u_pclk_reset.stable_q"]
reason = "presetn asserts asynchronously and is released through the pclk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clk_reset.stable_q", "u_pclk_reset.stable_q"]
reason = "each domain sees the other's reset state as a level through two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_q", "u_cdc.ack_q"]
reason = "four-phase request and acknowledge levels of the register access"

[[crossing]]
scheme = "synchroniser"
from   = ["u_slots.initialized_q"]
reason = "initialized level of the clk domain, read by the APB side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.event_toggle"]
reason = "toggles of the discard, chunk-failed and sweep-done events, edge-detected in pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.tunnel_write", "u_regs.tunnel_address", "u_regs.tunnel_write_data"]
reason = "access held stable by pclk from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.read_data_q"]
reason = "read data held stable by clk from before the acknowledge rises until the request falls"

# Structure
[[allow]]
what   = "unread_input"
names  = ["hrq_data"]
reason = "the specification ignores host request bits 63:24"

[[allow]]
what   = "constant_output"
names  = ["cmd_data"]
reason = "command bits 15:13 and 63:41 are zero by the specification"
