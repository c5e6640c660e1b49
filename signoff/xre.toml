# ----------------------------------------------------------------
# xre.toml : sign-off configuration of the xre block
# ----------------------------------------------------------------

include = ["signoff/xre.limits.toml", "signoff/xre_block.toml"]
design  = "design.json"

# Modes, at 1.1 GHz
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[files]
synth = "build/flow/synth/xre.v"
def   = "build/flow/final/xre.def"
gds   = "build/flow/final/xre.gds"

# Release 1.1 targets: hold and setup margin, cell area and power
[[goal]]
figure = "hold_slack_ns"
min    = 0.020

[[goal]]
figure = "setup_slack_ns"
min    = 0.100

[[goal]]
figure = "cell_area_um2"
max    = 7500

[[goal]]
figure = "power_mw"
max    = 66.3

# Faults of this design that the bench must catch
[[fault]]
patch = "tests/cases/fault_egress_load.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_ready_reset.patch"
fails = "bench"
