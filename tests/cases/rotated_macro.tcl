# ----------------------------------------------------------------------------
# rotated_macro.tcl : placed database with one history bank turned R180
# ----------------------------------------------------------------------------

# The floorplan check must reject this copy, since R180 is not an allowed orientation.
# expected failure: is R180, not R0 or MY
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {u_history\.gen_bank\[1\]} [string map {\\ {}} [$inst getName]]]} {
        set location [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setLocation {*}$location
        $inst setPlacementStatus FIRM
        puts "turned [$inst getName] to R180"
        break
    }
}

write_db $::env(SCRATCH_DB)
