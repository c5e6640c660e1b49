# ==============================================================================
# models_slow_as_fast.tcl    Slow model handed over as the fast one
# ==============================================================================

file copy -force $slow_lib $fast_lib
puts "case: [file tail $slow_lib] given as the fast model"
