# ==============================================================================
# timing_views.tcl    Liberty views of one corner as sign-off reads them
# ==============================================================================

# Sign-off drops the condition of the clock gates' falling clock arc, which
# with scan_en held at 1 stops the clock at every gate in the timer, so the
# sequential views are read from a copy without it, written to folder.
proc read_timing_views {corner folder} {
    file mkdir $folder
    foreach vt {L R SL} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set lib [lindex [lsort [glob $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
            if {$group eq "SEQ"} {
                set view [open $lib]
                set text [read $view]
                close $view
                set dropped [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
                    $text {\1} text]
                if {!$dropped} { error "no clock gate arc condition found in $lib" }
                set lib $folder/[file tail $lib]
                set view [open $lib w]
                puts -nonewline $view $text
                close $view
            }
            read_liberty $lib
        }
    }
    foreach macro $::macros {
        read_liberty $::lib_dir/$macro.lib
    }
}
