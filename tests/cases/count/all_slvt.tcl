# ----------------------------------------------------------------------------
# all_slvt.tcl : placed database with every cell swapped to SLVT
# ----------------------------------------------------------------------------

# The count must reject this copy.
# expected failure: FAIL SLVT share
read_db $::env(CHECK_DB)

set db    [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin_name]} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} continue
    if {[$inst swapMaster $twin]} { incr swapped }
}
puts "swapped $swapped cells to SLVT"

write_db $::env(SCRATCH_DB)
