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

# Supply feeds: the top joins the block's M9 supply pins at points 20 um
# apart across the block, at three heights, on every second pin of each net.
[power]
sources.VDD = [
    ["M9",   8.08,  27.7], ["M9",   8.08,  80.0], ["M9",   8.08, 132.2],
    ["M9",  28.08,  27.7], ["M9",  28.08,  80.0], ["M9",  28.08, 132.2],
    ["M9",  48.08,  27.7], ["M9",  48.08,  80.0], ["M9",  48.08, 132.2],
    ["M9",  68.08,  27.7], ["M9",  68.08,  80.0], ["M9",  68.08, 132.2],
    ["M9",  88.08,  27.7], ["M9",  88.08,  80.0], ["M9",  88.08, 132.2],
    ["M9", 108.08,  27.7], ["M9", 108.08,  80.0], ["M9", 108.08, 132.2],
    ["M9", 128.08,  27.7], ["M9", 128.08,  80.0], ["M9", 128.08, 132.2],
    ["M9", 148.08,  27.7], ["M9", 148.08,  80.0], ["M9", 148.08, 132.2],
    ["M9", 168.08,  27.7], ["M9", 168.08,  80.0], ["M9", 168.08, 132.2],
    ["M9", 188.08,  27.7], ["M9", 188.08,  80.0], ["M9", 188.08, 132.2],
    ["M9", 208.08,  27.7], ["M9", 208.08,  80.0], ["M9", 208.08, 132.2],
    ["M9", 228.08,  27.7], ["M9", 228.08,  80.0], ["M9", 228.08, 132.2],
]
sources.VSS = [
    ["M9",   3.08,  27.7], ["M9",   3.08,  80.0], ["M9",   3.08, 132.2],
    ["M9",  23.08,  27.7], ["M9",  23.08,  80.0], ["M9",  23.08, 132.2],
    ["M9",  43.08,  27.7], ["M9",  43.08,  80.0], ["M9",  43.08, 132.2],
    ["M9",  63.08,  27.7], ["M9",  63.08,  80.0], ["M9",  63.08, 132.2],
    ["M9",  83.08,  27.7], ["M9",  83.08,  80.0], ["M9",  83.08, 132.2],
    ["M9", 103.08,  27.7], ["M9", 103.08,  80.0], ["M9", 103.08, 132.2],
    ["M9", 123.08,  27.7], ["M9", 123.08,  80.0], ["M9", 123.08, 132.2],
    ["M9", 143.08,  27.7], ["M9", 143.08,  80.0], ["M9", 143.08, 132.2],
    ["M9", 163.08,  27.7], ["M9", 163.08,  80.0], ["M9", 163.08, 132.2],
    ["M9", 183.08,  27.7], ["M9", 183.08,  80.0], ["M9", 183.08, 132.2],
    ["M9", 203.08,  27.7], ["M9", 203.08,  80.0], ["M9", 203.08, 132.2],
    ["M9", 223.08,  27.7], ["M9", 223.08,  80.0], ["M9", 223.08, 132.2],
]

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
