# ==============================================================================
# config.tcl    Kit views and settings shared by every stage
# ==============================================================================

set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set lef_dir   $platform/lef
set macros    {fakeram_256x128 fakeram7_128x64 fakeram7_256x32 fakeram_256x64}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}

# The slow corner alone, unless the stage has set its corners first. LVT
# comes first so that it sets the units. The SRAMs have one typical view,
# which every corner reads.
if {![info exists corners]} { set corners slow }
set corner_tags {slow SS fast FF}
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {L R SL} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            # one RVT FF view has a second, later release: the first is taken
            set lib [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*]] 0]
            read_liberty {*}$corner_option $lib
        }
    }
    foreach macro $macros {
        read_liberty {*}$corner_option $lib_dir/$macro.lib
    }
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set tap_master  TAPCELL_ASAP7_75t_L

# DFFHQx4 has no scan twin, plain flops are LVT and scan flops LVT or RVT,
# and the smallest cells crowd their pins.
set dont_use_cells {*DFFHQx4* *DFFLQx4* *DFFLQN* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL
                    *SDF*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7*}

# Hold repair alone may use the kit's delay cells, in RVT: at FF they give
# one and a half to two times the delay of a buffer of the same area.
set hold_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set signal_layers  M2-M7
# Clock nets above the leaf buffers (the trunks); leaf nets take the signal
# layers.
set clock_layers   M6-M7

# ------------------------------------------------------------------------------
# Stage settings
# ------------------------------------------------------------------------------

source flow/settings.tcl
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    source $::env(FLOW_GRADE)
}


# ------------------------------------------------------------------------------
# Scan enable in the layout
# ------------------------------------------------------------------------------

# The layout leaves scan_en free, so that its buffer tree is repaired for
# slew and the shift paths for hold; the modes hold it by case analysis.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    if {!$::scan_enable_setup} {
        set_false_path -setup -from [get_ports scan_en]
    }
}
