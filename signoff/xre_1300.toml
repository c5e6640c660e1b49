# ----------------------------------------------------------------
# xre_1300.toml : sign-off configuration of the 1.3 GHz grade
# ----------------------------------------------------------------

include = ["signoff/xre_1300.limits.toml", "signoff/xre_block.toml"]
design  = "build/grade_1300/src/design.json"

# Modes, at 1.3 GHz
[[mode]]
name = "func"
sdc  = ["constraints/func_1300.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[files]
synth = "build/grade_1300/synth/xre.v"
def   = "build/grade_1300/final/xre.def"
gds   = "build/grade_1300/final/xre.gds"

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

# Targets of the grade
[[goal]]
figure = "setup_slack_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_ns"
min    = 0.020

[[goal]]
figure = "cell_area_um2"
max    = 7800

[[goal]]
figure = "power_mw"
max    = 80

# Faults of this design that the bench must catch, planted in the block's
# RTL and carried into the grade's patched copy
[[fault]]
patch = "tests/cases/fault_egress_load.patch"
build = "make grade-src"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_ready_reset.patch"
build = "make grade-src"
fails = "bench"

# Faults of the sweep stop, each planted as the RTL patch of the copy; the
# sweep-stop runs must catch them at the grade's period
[[fault]]
name    = "stop_choose_registered"
build   = "cp tests/cases/fault_stop_choose_registered.patch eco/sweep_stop/rtl.patch"
command = "make sim-stop SIM_STOP_ROOT=build/grade_1300/src SIM_STOP_BUILD=build/grade_1300/tb SIM_PERIOD_NS=0.769 SIM_RUNS= SIM_STOP_RUNS=stop_epoch_first"
says    = "FAIL stop_epoch_first"

[[fault]]
name    = "stop_two_late"
build   = "cp tests/cases/fault_stop_two_late.patch eco/sweep_stop/rtl.patch"
command = "make sim-stop SIM_STOP_ROOT=build/grade_1300/src SIM_STOP_BUILD=build/grade_1300/tb SIM_PERIOD_NS=0.769 SIM_RUNS= SIM_STOP_RUNS=stop_limits"
says    = "FAIL stop_limits"

# Committed hand-off views, written by make grade-views: the abstract is the
# block's own, the timing models the grade's
[[rebuilt]]
committed = "views/xre.lef"
built     = "build/grade_1300/views/xre.lef"

[[rebuilt]]
committed = "views/xre_1300_slow.lib"
built     = "build/grade_1300/views/xre_slow.lib"

[[rebuilt]]
committed = "views/xre_1300_fast.lib"
built     = "build/grade_1300/views/xre_fast.lib"
