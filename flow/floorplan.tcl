# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, rows, taps, pins and power grid
# ----------------------------------------------------------------------------

set checkpoint $::env(BUILD_DIR)/synth.v
source flow/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline is fixed since RTL freeze. A synthesis that no longer fits it at the planned utilization
# stops here instead of growing the die.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} { set site [$lib findSite $site_name] }
}
set site_width [expr {double([$site getWidth]) / $dbu}]

set die_width   [expr {$core_width_um + 2 * $core_margin_um}]
set die_height  [expr {$core_height_um + 2 * $core_margin_um}]
set utilization [expr {($cell_area + $macro_area) / ($core_width_um * $core_height_um)}]

puts [format "FIGURE synth_cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE macro_area_um2 %.1f" $macro_area]
puts [format "FIGURE core_width_um %.3f" $core_width_um]
puts [format "FIGURE core_height_um %.3f" $core_height_um]
puts [format "FIGURE start_utilization_pct %.1f" [expr {100 * $utilization}]]
if {$utilization > $max_start_utilization} {
    error [format "synthesized area %.1f um2 fills %.1f%% of the fixed core, over the planned %.1f%%" \
        [expr {$cell_area + $macro_area}] [expr {100 * $utilization}] [expr {100 * $max_start_utilization}]]
}

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_um $core_margin_um [expr {$core_margin_um + $core_width_um}] [expr {$core_margin_um + $core_height_um}]]

# Tracks stop at M7, the top routing layer.
source $platform_dir/openRoad/make_tracks.tcl
foreach layer_name {M8 M9 Pad} {
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    if {$grid ne "NULL"} {
        odb::dbTrackGrid_destroy $grid
    }
}

# ----------------------------------------------------------------------------
# Synthesis buffers
# ----------------------------------------------------------------------------

# Tie fanout is split first, since one tie cell may drive several buffers that feed outputs.
# The buffers that ABC inserted then go, so that repair buffers each net from its placed loads.
repair_tie_fanout -separation 1 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout -separation 1 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]

set cells_before [llength [$block getInsts]]
remove_buffers
puts "FIGURE synthesis_buffers_removed [expr {$cells_before - [llength [$block getInsts]]}]"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Macros are found by the generate indices in their names. Every macro has its signal pins on its left edge,
# so macros go in mirrored pairs whose pin edges face a shared channel: MY, channel, R0.
proc macro_index {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp $pattern $name -> first second]} {
            dict set found [expr {$second eq "" ? $first : "$first.$second"}] $inst
        }
    }
    return $found
}

set history    [macro_index {(?:^|\.)gen_stream\[(\d+)\]\.u_history\.gen_bank\[(\d+)\]\..*u_macro$}]
set projection [macro_index {(?:^|\.)u_proj_build\.gen_stream\[(\d+)\]\.u_ram\..*u_macro()$}]
set tile_state [macro_index {(?:^|\.)u_tile_state\.gen_half\[(\d+)\]\.u_file\..*u_macro()$}]
set column     [macro_index {(?:^|\.)gen_stream\[(\d+)\]\.u_col_buffer\..*u_macro()$}]

foreach {group count} {history 12 projection 4 tile_state 2 column 4} {
    if {[dict size [set $group]] != $count} {
        error "found [dict size [set $group]] $group macros, expected $count"
    }
}

set core      [$block getCoreArea]
set core_llx  [expr {double([$core xMin]) / $dbu}]
set core_lly  [expr {double([$core yMin]) / $dbu}]
set core_urx  [expr {double([$core xMax]) / $dbu}]
set core_ury  [expr {double([$core yMax]) / $dbu}]
set core_mid  [expr {($core_llx + $core_urx) / 2}]

set history_width    16.72
set history_height   42.0
set projection_width 16.72
set projection_height 21.6
set file_width       8.36
set file_height      33.6

# North row: six history banks at each end and the projection pairs either side of the north pin gap.
set north_fixed [expr {12 * $history_width + 4 * $projection_width}]
set channel     [expr {min($pin_channel_um, ($core_width_um - $north_fixed - $north_pin_gap_um) / 8)}]
set channel     [expr {floor($channel / $site_width + 1e-6) * $site_width}]

proc place_pair {left right x y channel} {
    set width [expr {double([[$left getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    place_macro -macro_name [$left getName]  -location [list $x $y] -orientation MY
    place_macro -macro_name [$right getName] -location [list [expr {$x + $width + $channel}] $y] -orientation R0
    return [expr {$x + 2 * $width + $channel}]
}

# place_macro snaps pins onto the M4 tracks, up to one pitch, so the north row starts one pitch low.
set track_pitch 0.048
set y [expr {$core_ury - $history_height - $track_pitch}]
set x $core_llx
foreach {left right} {0.0 0.1 0.2 1.0 1.1 1.2} {
    set x [place_pair [dict get $history $left] [dict get $history $right] $x $y $channel]
}
set x [expr {$core_urx - 6 * $history_width - 3 * $channel}]
foreach {left right} {2.0 2.1 2.2 3.0 3.1 3.2} {
    set x [place_pair [dict get $history $left] [dict get $history $right] $x $y $channel]
}

set pair_width [expr {2 * $projection_width + $channel}]
set y [expr {$core_ury - $projection_height - $track_pitch}]
set x [expr {$core_llx + 6 * $history_width + 3 * $channel}]
set x [place_pair [dict get $projection 0] [dict get $projection 1] $x $y $channel]
set x [expr {$core_urx - 6 * $history_width - 3 * $channel - $pair_width}]
place_pair [dict get $projection 2] [dict get $projection 3] $x $y $channel

# South row: tile-state files at the ends, two-clock files inside them, the rx pin gap in the middle.
# S0 MY, channel, X0 R0, X1 MY, gap, X2 R0, X3 MY, channel, S1 R0
set south_gap [expr {max($channel, 12.0)}]
set south_gap [expr {ceil($south_gap / $site_width) * $site_width}]
set x [expr {$core_mid - $south_gap / 2 - 3 * $file_width - $channel}]
set x [expr {round($x / $site_width) * $site_width}]
set y $core_lly
set x [place_pair [dict get $tile_state 0] [dict get $column 0] $x $y $channel]
place_macro -macro_name [[dict get $column 1] getName] -location [list $x $y] -orientation MY
set x [expr {$x + $file_width + $south_gap}]
place_macro -macro_name [[dict get $column 2] getName] -location [list $x $y] -orientation R0
set x [expr {$x + $file_width}]
place_pair [dict get $column 3] [dict get $tile_state 1] $x $y $channel

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
puts [format "FIGURE macro_channel_um %.3f" $channel]

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# The halo keeps cells off every macro edge, and rows too short for a tap are removed.
tapcell -distance $tap_distance_um \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo_um \
    -halo_width_y   $macro_halo_um \
    -row_min_width  $row_min_width_um

# ----------------------------------------------------------------------------
# Pins and power grid
# ----------------------------------------------------------------------------

source flow/pins.tcl
source flow/pdn.tcl

write_db $::env(BUILD_DIR)/floorplan.odb
