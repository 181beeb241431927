# ----------------------------------------------------------------------------
# slow_rx_root.tcl : routed database with a delay cell at the rx root
# ----------------------------------------------------------------------------

# The rx root buffer beside controller B's mux becomes a hold delay cell. Its routes stay, so the
# extraction is still complete, and every rx sink arrives later by the same amount. The clock script
# must fail the rx domain on its insertion delay at SS, with its skew unchanged.
# expected failure: insertion over 350 ps
read_db $::env(CLOCK_CASE_IN)

set block [ord::get_db_block]
set mux   [$block findInst u_rx_ctrl.u_mux.u_cell]
if {$mux eq "NULL"} {
    error "slow_rx_root: no controller B mux"
}

set roots {}
foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend roots $inst
    }
}
if {[llength $roots] != 1} {
    error "slow_rx_root: [llength $roots] buffers on the mux output, expected one"
}
set root [lindex $roots 0]

set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set original   [[$root getMaster] getName]
if {![$root swapMaster $delay_cell]} {
    error "slow_rx_root: [$root getName] kept $original"
}
puts "NOTE slow_rx_root: [$root getName] $original replaced by [$delay_cell getName]"

write_db $::env(CLOCK_CASE_OUT)
