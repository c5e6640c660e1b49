# ----------------------------------------------------------------
# xre_spares.toml : sign-off configuration of the spare-cell revision
# ----------------------------------------------------------------

include = ["signoff/xre_spares.limits.toml", "signoff/xre_block.toml"]
design  = "build/spares/src/design.json"

# Modes, at 1.1 GHz
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[files]
synth = "build/spares/synth/xre.v"
def   = "build/spares/final/xre.def"
gds   = "build/spares/final/xre.gds"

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

# Targets of release 1.1, with the spare cells in
[[goal]]
figure = "setup_slack_ns"
min    = 0.100

[[goal]]
figure = "hold_slack_ns"
min    = 0.020

[[goal]]
figure = "cell_area_um2"
max    = 7500

[[goal]]
figure = "power_mw"
max    = 66.3

# Faults of this design that the bench must catch, planted in the block's
# RTL and carried into the revision's patched copy
[[fault]]
patch = "tests/cases/fault_egress_load.patch"
build = "make spares-src"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_ready_reset.patch"
build = "make spares-src"
fails = "bench"

# Faults of the sweep stop, each planted as the RTL patch of the copy; the
# sweep-stop runs must catch them on the revision's copy
[[fault]]
name    = "stop_choose_registered"
build   = "cp tests/cases/fault_stop_choose_registered.patch eco/sweep_stop/rtl.patch"
command = "make sim-stop SIM_STOP_ROOT=build/spares/src SIM_STOP_BUILD=build/spares/tb SIM_PERIOD_NS=0.909 SIM_RUNS= SIM_STOP_RUNS=stop_epoch_first"
says    = "FAIL stop_epoch_first"

[[fault]]
name    = "stop_two_late"
build   = "cp tests/cases/fault_stop_two_late.patch eco/sweep_stop/rtl.patch"
command = "make sim-stop SIM_STOP_ROOT=build/spares/src SIM_STOP_BUILD=build/spares/tb SIM_PERIOD_NS=0.909 SIM_RUNS= SIM_STOP_RUNS=stop_limits"
says    = "FAIL stop_limits"

# Committed hand-off views, written by make spares-views: the abstract is
# the block's own, the timing models the revision's
[[rebuilt]]
committed = "views/xre.lef"
built     = "build/spares/views/xre.lef"

[[rebuilt]]
committed = "views/xre_spares_slow.lib"
built     = "build/spares/views/xre_slow.lib"

[[rebuilt]]
committed = "views/xre_spares_fast.lib"
built     = "build/spares/views/xre_fast.lib"
