# ----------------------------------------------------------------
# xre_slots10_rel31.toml : sign-off configuration of the ten-slot
#                          derivative of release 3.1, the release 3.0
#                          function with the mends of fixes/, laid out anew
# ----------------------------------------------------------------

include = ["signoff/xre_slots10.limits.toml", "signoff/xre_block.toml"]
design  = "build/rel31/src/design.json"

# Modes, at 1.1 GHz
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[files]
synth = "build/rel31/synth/xre.v"
def   = "build/rel31/final/xre.def"
gds   = "build/rel31/final/xre.gds"

# Supply feeds: the top joins the M9 supply pins at points 20 um apart
# across the die, on every second pin of each net, in four rows 27.7 um
# from the south and north edges and 39.9 um apart.
[power]
sources.VDD = [
    ["M9",   8.08,  27.7], ["M9",   8.08,  67.6], ["M9",   8.08, 107.5], ["M9",   8.08, 147.3],
    ["M9",  28.08,  27.7], ["M9",  28.08,  67.6], ["M9",  28.08, 107.5], ["M9",  28.08, 147.3],
    ["M9",  48.08,  27.7], ["M9",  48.08,  67.6], ["M9",  48.08, 107.5], ["M9",  48.08, 147.3],
    ["M9",  68.08,  27.7], ["M9",  68.08,  67.6], ["M9",  68.08, 107.5], ["M9",  68.08, 147.3],
    ["M9",  88.08,  27.7], ["M9",  88.08,  67.6], ["M9",  88.08, 107.5], ["M9",  88.08, 147.3],
    ["M9", 108.08,  27.7], ["M9", 108.08,  67.6], ["M9", 108.08, 107.5], ["M9", 108.08, 147.3],
    ["M9", 128.08,  27.7], ["M9", 128.08,  67.6], ["M9", 128.08, 107.5], ["M9", 128.08, 147.3],
    ["M9", 148.08,  27.7], ["M9", 148.08,  67.6], ["M9", 148.08, 107.5], ["M9", 148.08, 147.3],
    ["M9", 168.08,  27.7], ["M9", 168.08,  67.6], ["M9", 168.08, 107.5], ["M9", 168.08, 147.3],
    ["M9", 188.08,  27.7], ["M9", 188.08,  67.6], ["M9", 188.08, 107.5], ["M9", 188.08, 147.3],
    ["M9", 208.08,  27.7], ["M9", 208.08,  67.6], ["M9", 208.08, 107.5], ["M9", 208.08, 147.3],
    ["M9", 228.08,  27.7], ["M9", 228.08,  67.6], ["M9", 228.08, 107.5], ["M9", 228.08, 147.3],
    ["M9", 248.08,  27.7], ["M9", 248.08,  67.6], ["M9", 248.08, 107.5], ["M9", 248.08, 147.3],
]
sources.VSS = [
    ["M9",   3.08,  27.7], ["M9",   3.08,  67.6], ["M9",   3.08, 107.5], ["M9",   3.08, 147.3],
    ["M9",  23.08,  27.7], ["M9",  23.08,  67.6], ["M9",  23.08, 107.5], ["M9",  23.08, 147.3],
    ["M9",  43.08,  27.7], ["M9",  43.08,  67.6], ["M9",  43.08, 107.5], ["M9",  43.08, 147.3],
    ["M9",  63.08,  27.7], ["M9",  63.08,  67.6], ["M9",  63.08, 107.5], ["M9",  63.08, 147.3],
    ["M9",  83.08,  27.7], ["M9",  83.08,  67.6], ["M9",  83.08, 107.5], ["M9",  83.08, 147.3],
    ["M9", 103.08,  27.7], ["M9", 103.08,  67.6], ["M9", 103.08, 107.5], ["M9", 103.08, 147.3],
    ["M9", 123.08,  27.7], ["M9", 123.08,  67.6], ["M9", 123.08, 107.5], ["M9", 123.08, 147.3],
    ["M9", 143.08,  27.7], ["M9", 143.08,  67.6], ["M9", 143.08, 107.5], ["M9", 143.08, 147.3],
    ["M9", 163.08,  27.7], ["M9", 163.08,  67.6], ["M9", 163.08, 107.5], ["M9", 163.08, 147.3],
    ["M9", 183.08,  27.7], ["M9", 183.08,  67.6], ["M9", 183.08, 107.5], ["M9", 183.08, 147.3],
    ["M9", 203.08,  27.7], ["M9", 203.08,  67.6], ["M9", 203.08, 107.5], ["M9", 203.08, 147.3],
    ["M9", 223.08,  27.7], ["M9", 223.08,  67.6], ["M9", 223.08, 107.5], ["M9", 223.08, 147.3],
    ["M9", 243.08,  27.7], ["M9", 243.08,  67.6], ["M9", 243.08, 107.5], ["M9", 243.08, 147.3],
]

# Targets of release 3.0, unchanged
[[goal]]
figure = "setup_slack_ns"
min    = 0.050

[[goal]]
figure = "hold_slack_ns"
min    = 0.020

[[goal]]
figure = "cell_area_um2"
max    = 9200

[[goal]]
figure = "power_mw"
max    = 80

# Faults of this design that the bench must catch, planted in the block's
# RTL and carried into the derivative's patched copy
[[fault]]
patch = "tests/cases/fault_egress_load.patch"
build = "make rel31-src"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_ready_reset.patch"
build = "make rel31-src"
fails = "bench"

# Faults of the sweep stop, each planted as the RTL patch of the copy; the
# sweep-stop runs must catch them with ten slots
[[fault]]
name    = "stop_choose_registered"
build   = "cp tests/cases/fault_stop_choose_registered.patch eco/sweep_stop/rtl.patch"
command = "make rel31-sim REL31_SIM_RUNS=stop_epoch_first"
says    = "FAIL stop_epoch_first"

[[fault]]
name    = "stop_two_late"
build   = "cp tests/cases/fault_stop_two_late.patch eco/sweep_stop/rtl.patch"
command = "make rel31-sim REL31_SIM_RUNS=stop_limits"
says    = "FAIL stop_limits"

# The mends, each left out in turn from the mends' RTL patch; its run must
# catch the fault
[[fault]]
name    = "fix_watchdog"
build   = "cp tests/cases/fault_fix_watchdog.patch fixes/rtl.patch"
command = "make rel31-sim REL31_SIM_RUNS=fix_watchdog"
says    = "FAIL fix_watchdog"

[[fault]]
name    = "fix_idle"
build   = "cp tests/cases/fault_fix_idle.patch fixes/rtl.patch"
command = "make rel31-sim REL31_SIM_RUNS=fix_idle"
says    = "FAIL fix_idle"

[[fault]]
name    = "fix_init"
build   = "cp tests/cases/fault_fix_init.patch fixes/rtl.patch"
command = "make rel31-sim REL31_SIM_RUNS=fix_init"
says    = "FAIL fix_init"

[[fault]]
name    = "fix_ctrl"
build   = "cp tests/cases/fault_fix_ctrl.patch fixes/rtl.patch"
command = "make rel31-sim REL31_SIM_RUNS=fix_ctrl"
says    = "FAIL fix_ctrl"

# Committed hand-off views of the derivative, written by make rel31-views:
# the abstract is that of release 3.0, the timing models the release's
[[rebuilt]]
committed = "views/xre_slots10.lef"
built     = "build/rel31/views/xre.lef"

[[rebuilt]]
committed = "views/xre_slots10_rel31_slow.lib"
built     = "build/rel31/views/xre_slow.lib"

[[rebuilt]]
committed = "views/xre_slots10_rel31_fast.lib"
built     = "build/rel31/views/xre_fast.lib"
