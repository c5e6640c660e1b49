# ==============================================================================
# vt_slvt_heavy.tcl    Every RVT cell swapped for its SLVT twin
# ==============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr swapped
}
puts "case: $swapped cells swapped to SLVT"
