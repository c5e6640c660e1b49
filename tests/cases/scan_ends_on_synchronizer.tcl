# ==============================================================================
# scan_ends_on_synchronizer.tcl    Chain 0 ends on a first synchronizer stage
# ==============================================================================

set block [ord::get_db_block]

# The last flop of chain 0 is made to read a pclk register only.
set net [[$block findBTerm "scan_out\[0\]"] getNet]
set driver [$net getFirstOutput]
while {![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
    }
    set driver [[$input getNet] getFirstOutput]
}
set last [$driver getInst]

set source [$block findInst {u_cdc.u_ack_sync.stable_q$_DFF_P_}]
set data [$last findITerm D]
$data disconnect
$data connect [[$source findITerm QN] getNet]
puts "case: [$last getName] reads [$source getName]"
