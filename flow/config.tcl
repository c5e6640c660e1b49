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

# slow corner; LVT first so that it sets the units
foreach vt {L R SL} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] {
            read_liberty $lib
        }
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set tap_master  TAPCELL_ASAP7_75t_L

# DFFHQx4 has no scan twin, flops are LVT only, and the smallest cells
# crowd their pins.
set dont_use_cells {*DFFHQx4* *DFFLQx4* *DFFLQN* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL
                    *SDF*_ASAP7_75t_R *SDF*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7*}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set signal_layers  M2-M7
set clock_layers   M2-M7

