# ----------------------------------------------------------------------------
# unknown_prefix.tcl : placed database with one flop under an unknown unit
# ----------------------------------------------------------------------------

# The unit count must reject this copy.
# expected failure: FAIL unclassified instance u_spare_unit.
read_db $::env(UNITS_SOURCE_DB)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_tile_fifo.* $name] && [[$inst getMaster] isSequential]} {
        $inst rename u_spare_unit.[string range $name [string length u_tile_fifo.] end]
        puts "renamed $name to [$inst getName]"
        break
    }
}

write_db $::env(SCRATCH_DB)
