# ----------------------------------------------------------------
# xre_rel15.toml : sign-off configuration of the block of release 1.5,
#                  the release 1.4 function with the mends of fixes/,
#                  laid out anew with the spare islands of release 1.3
# ----------------------------------------------------------------

include = ["signoff/xre_stop_status.limits.toml", "signoff/xre_block.toml"]
design  = "build/rel15/src/design.json"

# Modes, at 1.1 GHz
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[files]
synth = "build/rel15/synth/xre.v"
def   = "build/rel15/final/xre.def"
gds   = "build/rel15/final/xre.gds"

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

# Targets of release 1.4, unchanged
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
build = "make rel15-src"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_ready_reset.patch"
build = "make rel15-src"
fails = "bench"

# Faults of the sweep stop, planted as the sweep-stop RTL patch under the
# later patches; the sweep-stop runs must catch them on the copy
[[fault]]
name    = "stop_choose_registered"
build   = "cp tests/cases/fault_stop_choose_registered.patch eco/sweep_stop/rtl.patch"
command = "make rel15-sim REL15_SIM_RUNS=stop_epoch_first"
says    = "FAIL stop_epoch_first"

[[fault]]
name    = "stop_two_late"
build   = "cp tests/cases/fault_stop_two_late.patch eco/sweep_stop/rtl.patch"
command = "make rel15-sim REL15_SIM_RUNS=stop_limits"
says    = "FAIL stop_limits"

# Faults of STOPPED, each planted as its RTL patch; the run stop_status
# must catch them
[[fault]]
name    = "status_no_arm"
build   = "cp tests/cases/fault_status_no_arm.patch eco/stop_status/rtl.patch"
command = "make rel15-sim REL15_SIM_RUNS=stop_status"
says    = "FAIL stop_status"

[[fault]]
name    = "status_plain_set"
build   = "cp tests/cases/fault_status_plain_set.patch eco/stop_status/rtl.patch"
command = "make rel15-sim REL15_SIM_RUNS=stop_status"
says    = "FAIL stop_status"

[[fault]]
name    = "status_no_clear"
build   = "cp tests/cases/fault_status_no_clear.patch eco/stop_status/rtl.patch"
command = "make rel15-sim REL15_SIM_RUNS=stop_status"
says    = "FAIL stop_status"

# The mends, each left out in turn from the mends' RTL patch; its run must
# catch the fault
[[fault]]
name    = "fix_watchdog"
build   = "cp tests/cases/fault_fix_watchdog.patch fixes/rtl.patch"
command = "make rel15-sim REL15_SIM_RUNS=fix_watchdog"
says    = "FAIL fix_watchdog"

[[fault]]
name    = "fix_idle"
build   = "cp tests/cases/fault_fix_idle.patch fixes/rtl.patch"
command = "make rel15-sim REL15_SIM_RUNS=fix_idle"
says    = "FAIL fix_idle"

[[fault]]
name    = "fix_init"
build   = "cp tests/cases/fault_fix_init.patch fixes/rtl.patch"
command = "make rel15-sim REL15_SIM_RUNS=fix_init"
says    = "FAIL fix_init"

[[fault]]
name    = "fix_ctrl"
build   = "cp tests/cases/fault_fix_ctrl.patch fixes/rtl.patch"
command = "make rel15-sim REL15_SIM_RUNS=fix_ctrl"
says    = "FAIL fix_ctrl"

# Committed hand-off views, written by make rel15-views: the abstract is
# the block's own, the timing models the release's
[[rebuilt]]
committed = "views/xre.lef"
built     = "build/rel15/views/xre.lef"

[[rebuilt]]
committed = "views/xre_rel15_slow.lib"
built     = "build/rel15/views/xre_slow.lib"

[[rebuilt]]
committed = "views/xre_rel15_fast.lib"
built     = "build/rel15/views/xre_fast.lib"
