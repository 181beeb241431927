# ----------------------------------------------------------------------------
# count_cells.tcl : placed standard cells and macros
# ----------------------------------------------------------------------------

# Global placement comes before repair, so its count lacks the port buffers and repair cells.
set stage_suffix ""
if {[[ord::get_db] getChip] eq "NULL"} {
    source flow/settings.tcl
    set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
    read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD_DIR)/$stage.odb"}]
    if {$stage eq "global_place"} { set stage_suffix _before_repair }
    if {$stage eq "final"} { set stage_suffix _final }
}

# Taps count as placed cells, fill and decap do not.
set block [ord::get_db_block]
set cells  0
set taps   0
set macros 0
set fill   0
set slvt   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master isFiller] || [string match DECAP* [$master getName]]} {
        incr fill
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
        incr taps
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    incr cells
}

puts "FIGURE placed_instances$stage_suffix $cells"
puts "FIGURE placed_taps $taps"
puts "FIGURE placed_macros $macros"
puts "FIGURE placed_fill_excluded $fill"

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# The limit holds for the database that is handed over, so make signoff also runs this on final.odb.
set slvt_limit 28.0
set slvt_share [expr {100.0 * $slvt / max(1, $cells)}]
puts "FIGURE slvt_cells$stage_suffix $slvt"
puts [format "FIGURE slvt_pct$stage_suffix %.2f" $slvt_share]
if {$cells == 0 || $slvt_share > $slvt_limit} {
    puts [format "FAIL SLVT share %.2f%% (%d of %d cells) over %.0f%%" $slvt_share $slvt $cells $slvt_limit]
    exit 1
}
puts [format "ok SLVT share %.2f%% (%d of %d cells), limit %.0f%%" $slvt_share $slvt $cells $slvt_limit]
