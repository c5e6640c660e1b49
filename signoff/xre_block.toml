# ----------------------------------------------------------------
# xre_block.toml : entries of the xre block that every
#                  configuration of its layout shares
# ----------------------------------------------------------------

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
names  = [
          "hrq_data[24]", "hrq_data[25]", "hrq_data[26]", "hrq_data[27]", "hrq_data[28]", "hrq_data[29]", "hrq_data[30]", "hrq_data[31]",
          "hrq_data[32]", "hrq_data[33]", "hrq_data[34]", "hrq_data[35]", "hrq_data[36]", "hrq_data[37]", "hrq_data[38]", "hrq_data[39]",
          "hrq_data[40]", "hrq_data[41]", "hrq_data[42]", "hrq_data[43]", "hrq_data[44]", "hrq_data[45]", "hrq_data[46]", "hrq_data[47]",
          "hrq_data[48]", "hrq_data[49]", "hrq_data[50]", "hrq_data[51]", "hrq_data[52]", "hrq_data[53]", "hrq_data[54]", "hrq_data[55]",
          "hrq_data[56]", "hrq_data[57]", "hrq_data[58]", "hrq_data[59]", "hrq_data[60]", "hrq_data[61]", "hrq_data[62]", "hrq_data[63]",
]
reason = "the specification ignores host request bits 63:24"

[[allow]]
what   = "constant_output"
names  = [
          "cmd_data[13]", "cmd_data[14]", "cmd_data[15]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]",
          "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]",
          "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]",
          "cmd_data[62]", "cmd_data[63]",
]
reason = "command bits 15:13 and 63:41 are zero by the specification"
