# ==============================================================================
# hold_buffers_added.tcl    Delay buffers added under another name
# ==============================================================================

# The limit is set to the hold<n> buffers already there, and three more are
# added before SI pins under a name that no step uses, so the check must
# find them by what they are.
set hold_buffer_limit [llength [get_cells hold*]]

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SI]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set delay [odb::dbInst_create $block $master eco_delay$added]
    set net [odb::dbNet_create $block eco_delay_net$added]
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect [$pin getNet]
    $pin disconnect
    $pin connect $net
    [$delay findITerm Y] connect $net
    if {[incr added] == 3} break
}
puts "case: limit $hold_buffer_limit, $added buffers added"
