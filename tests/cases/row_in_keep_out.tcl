# ----------------------------------------------------------------------------
# row_in_keep_out.tcl : placed database with a row under a history bank
# ----------------------------------------------------------------------------

# The floorplan check must reject this copy, since legalized cells would sit in the bank's keep-out.
# expected failure: enters the keep-out of u_core_path.gen_stream[0].u_history.gen_bank[1]
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set site  [[lindex [$block getRows] 0] getSite]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {^u_core_path\.gen_stream\[0\]\.u_history\.gen_bank\[1\]} [string map {\\ {}} [$inst getName]]]} {
        set box [$inst getBBox]
        odb::dbRow_create $block ROW_KEEP_OUT $site [$box xMin] [$box yMin] R0 HORIZONTAL 10 [$site getWidth]
        puts "row ROW_KEEP_OUT added under [$inst getName]"
        break
    }
}

write_db $::env(SCRATCH_DB)
