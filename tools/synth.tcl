# ==============================================================================
# synth.tcl    Synthesis of xre for gatesyn
# ==============================================================================
#
# Run from the repository root:  gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC

lassign $argv out_dir file_list sdc_file
set threads   [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir   $::env(FLOW_HOME)/platforms/asap7/lef

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries, slow corner
# ------------------------------------------------------------------------------

# LVT first: it sets the flops, the clock gates and the units.
foreach vt {L R SL} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] {
            read_liberty $lib
        }
    }
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_256x32 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef

# DFFHQx4 has no scan twin, the scan flops come in after the floorplan,
# flops are LVT only, and the smallest cells crowd their pins.
set_dont_use {*DFFHQx4* *DFFLQx4* *DFFLQN* SDF* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL
              *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set files {}
set list_handle [open $file_list]
foreach line [split [read $list_handle] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend files $line }
}
close $list_handle

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top xre {*}$files
link_design xre

read_sdc -read_dir /opt/signoff -read_dir constraints $sdc_file

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------

file mkdir $out_dir
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/xre.v
