# ==============================================================================
# views.tcl    Hand-off views of the routed block, one corner
# ==============================================================================

# One corner a session: with both loaded, the fast model would take the slow
# clock-to-output and hide hold misses at the next level.
set corners [list $::env(VIEW_CORNER)]
source flow/config.tcl

read_db $::env(FLOW_IN).odb
source $platform/setRC.tcl
set out $::env(VIEW_DIR)/xre
file mkdir $::env(VIEW_DIR)

# The timing model would count the inputs' driving cell into every arc, so
# the constraints are read without their set_driving_cell lines.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef ${out}_$::env(VIEW_CORNER).spef
read_spef ${out}_$::env(VIEW_CORNER).spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

write_timing_model -library_name xre_$::env(VIEW_CORNER) -cell_name xre ${out}_$::env(VIEW_CORNER).lib
report_checks -path_delay min_max -format slack_only

# ------------------------------------------------------------------------------
# Corner-free views
# ------------------------------------------------------------------------------

if {$::env(VIEW_CORNER) eq "slow"} {
    # Every layer in use is closed over the whole die here, M7 and M9
    # included. scripts/abstract_lef.py then opens the reserved M7 tracks
    # and takes the cover off the M9 supply pins, which the tool cannot do.
    write_abstract_lef -bloat_occupied_layers ${out}_closed.lef
    write_verilog -remove_cells {FILLER* TAPCELL*} $out.v
    write_sdc -no_timestamp $out.sdc
}
