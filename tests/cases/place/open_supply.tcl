# ----------------------------------------------------------------------------
# open_supply.tcl : placed database with one cell's VDD pin disconnected
# ----------------------------------------------------------------------------

# The placement check must reject this copy.
# expected failure: is not on a POWER net
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set iterm [$inst findITerm VDD]
    if {$iterm eq "NULL"} continue
    $iterm disconnect
    puts "disconnected [$inst getName]/VDD"
    break
}

write_db $::env(SCRATCH_DB)
