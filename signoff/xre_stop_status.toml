# ----------------------------------------------------------------
# xre_stop_status.toml : sign-off configuration of the STOPPED ECO
# ----------------------------------------------------------------

include = ["signoff/xre_stop_status.limits.toml", "signoff/xre_block.toml"]
design  = "build/stop_status/src/design.json"

# Modes, at 1.1 GHz
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[files]
synth = "build/stop_status/synth/xre.v"
def   = "build/stop_status/final/xre.def"
gds   = "build/stop_status/final/xre.gds"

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

# The ECO rewires spare cells of the routed release 1.3 layout and reuses
# every base-layer mask of it.
[frozen]
start  = "build/spares/final/xre.def"
keep   = ["base_layers", "clock_tree", "pins", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "release 1.4 is a metal-only change through spare cells on M2 to M4 and vias up to V3, so M5 and above stay as in release 1.3"

# Targets of release 1.3, unchanged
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
# RTL and carried into the patched copy
[[fault]]
patch = "tests/cases/fault_egress_load.patch"
build = "make status-src"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_ready_reset.patch"
build = "make status-src"
fails = "bench"

# Faults of the sweep stop, planted as the sweep-stop RTL patch under the
# STOPPED patch; the sweep-stop runs must catch them on the copy
[[fault]]
name    = "stop_choose_registered"
build   = "cp tests/cases/fault_stop_choose_registered.patch eco/sweep_stop/rtl.patch"
command = "make status-sim STATUS_SIM_RUNS=stop_epoch_first"
says    = "FAIL stop_epoch_first"

[[fault]]
name    = "stop_two_late"
build   = "cp tests/cases/fault_stop_two_late.patch eco/sweep_stop/rtl.patch"
command = "make status-sim STATUS_SIM_RUNS=stop_limits"
says    = "FAIL stop_limits"

# Faults of the STOPPED change, each planted as its RTL patch; the run
# stop_status must catch them (Design Review, section 7, F1 and F3)
[[fault]]
name    = "status_no_arm"
build   = "cp tests/cases/fault_status_no_arm.patch eco/stop_status/rtl.patch"
command = "make status-sim STATUS_SIM_RUNS=stop_status"
says    = "FAIL stop_status"

[[fault]]
name    = "status_plain_set"
build   = "cp tests/cases/fault_status_plain_set.patch eco/stop_status/rtl.patch"
command = "make status-sim STATUS_SIM_RUNS=stop_status"
says    = "FAIL stop_status"

[[fault]]
name    = "status_no_clear"
build   = "cp tests/cases/fault_status_no_clear.patch eco/stop_status/rtl.patch"
command = "make status-sim STATUS_SIM_RUNS=stop_status"
says    = "FAIL stop_status"

# Committed hand-off views, written by make status-views: the abstract is
# the block's own, the timing models the ECO's
[[rebuilt]]
committed = "views/xre.lef"
built     = "build/stop_status/views/xre.lef"

[[rebuilt]]
committed = "views/xre_stop_status_slow.lib"
built     = "build/stop_status/views/xre_slow.lib"

[[rebuilt]]
committed = "views/xre_stop_status_fast.lib"
built     = "build/stop_status/views/xre_fast.lib"
