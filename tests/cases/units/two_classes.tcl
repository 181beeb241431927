# ----------------------------------------------------------------------------
# two_classes.tcl : placed database with a tap named as a clock buffer
# ----------------------------------------------------------------------------

# The unit count must reject this copy.
# expected failure: counted twice: taps, clock_tree
read_db $::env(UNITS_SOURCE_DB)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set name [$inst getName]
        $inst rename clkbuf_spare_tap
        puts "renamed $name to [$inst getName]"
        break
    }
}

write_db $::env(SCRATCH_DB)
