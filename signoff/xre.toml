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
