# ----------------------------------------------------------------------------
# pins.tcl : ports in a fixed order on the free edge spans
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Free edge spans
# ----------------------------------------------------------------------------

# The gap between macros that holds the core's middle, along the north or south edge; for the west
# edge, the span below the lowest macro that touches it. Macros within a micron of an edge touch it,
# since place_macro snaps them onto the M4 tracks.
proc edge_gap {side} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set dbu   [$block getDbUnitsPerMicron]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set near   $dbu
    set low  [expr {$side eq "west" ? [$core yMin] : [$core xMin]}]
    set high [expr {$side eq "west" ? [$core yMax] : [$core xMax]}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        switch $side {
            north {
                if {[$box yMax] < [$core yMax] - $near} continue
                if {[$box xMax] <= $middle} { set low [expr {max($low, [$box xMax])}] }
                if {[$box xMin] >= $middle} { set high [expr {min($high, [$box xMin])}] }
            }
            south {
                if {[$box yMin] > [$core yMin] + $near} continue
                if {[$box xMax] <= $middle} { set low [expr {max($low, [$box xMax])}] }
                if {[$box xMin] >= $middle} { set high [expr {min($high, [$box xMin])}] }
            }
            west {
                if {[$box xMin] > [$core xMin] + $near} continue
                set high [expr {min($high, [$box yMin])}]
            }
        }
    }
    return [list [expr {double($low) / $dbu + 1.0}] [expr {double($high) / $dbu - 1.0}]]
}

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

source flow/pin_order.tcl

# ----------------------------------------------------------------------------
# Pin tracks
# ----------------------------------------------------------------------------

# North and south pins sit on the vertical pin layer's tracks and west pins on the horizontal layer's,
# every second track, so that each pin has a free track on either side.
set tech [ord::get_db_tech]
proc pin_tracks {layer_name axis} {
    set block [ord::get_db_block]
    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
    return [list $origin $step]
}

# A group's pins run at the pitch from the first pin, with the group's clock, if any, at the track
# nearest the given centre.
proc place_group {names side layer_name centre_um} {
    global pin_track_pitch
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    lassign [pin_tracks $layer_name [expr {$side eq "west" ? "y" : "x"}]] origin step
    set pitch [expr {$pin_track_pitch * $step}]
    set centre_index [expr {[llength $names] / 2}]
    set centre_track [expr {round(($centre_um * $dbu - $origin) / double($step))}]
    set first [expr {$origin + $centre_track * $step - $centre_index * $pitch}]
    lassign $::pin_size_um width depth
    set size [expr {$side eq "west" ? [list $depth $width] : [list $width $depth]}]
    set positions {}
    foreach name $names {
        set position [expr {$first + [llength $positions] * $pitch}]
        lappend positions $position
        set location [expr {double($position) / $dbu}]
        switch $side {
            north { set xy [list $location [expr {[$die yMax] / double($dbu)}]] }
            south { set xy [list $location [expr {[$die yMin] / double($dbu)}]] }
            west  { set xy [list [expr {[$die xMin] / double($dbu)}] $location] }
        }
        place_pin -pin_name $name -layer $layer_name -location $xy -pin_size $size -force_to_die_boundary
    }
    return [list [expr {double([lindex $positions 0]) / $dbu}] [expr {double([lindex $positions end]) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Free edge spans
# ----------------------------------------------------------------------------

set grouped [concat scan_clk {*}[lmap group $pin_groups {pin_group $group}]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
        error "pins: port [$bterm getName] is in no pin group"
    }
}

lassign [edge_gap north] north_low north_high
lassign [edge_gap south] south_low south_high
lassign [edge_gap west]  west_low  west_high
set north_middle [expr {($north_low + $north_high) / 2}]
set south_middle [expr {($south_low + $south_high) / 2}]
set west_middle  [expr {($west_low + $west_high) / 2}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The ingress and event groups have their clocks at the middle of the south and north spans, above and
# below the clock controllers, which stand at the middle of the core.
set spans {}
lappend spans [list south [place_group [pin_group ingress] south $pin_layer_vertical $south_middle] $south_low $south_high]
set event [place_group [pin_group event] north $pin_layer_vertical $north_middle]
lappend spans [list north $event $north_low $north_high]

# Two pin positions stay free between the APB group and the event group.
lassign [pin_tracks $pin_layer_vertical x] origin step
set gap_um   [expr {3 * $pin_track_pitch * $step / double($dbu)}]
set apb      [pin_group apb]
set apb_high [expr {[lindex $event 0] - $gap_um}]
set apb_centre [expr {$apb_high - ([llength $apb] - 1 - [llength $apb] / 2) * $pin_track_pitch * $step / double($dbu)}]
lappend spans [list north [place_group $apb north $pin_layer_vertical $apb_centre] $north_low $north_high]

# The scan and test ports sit in the middle of the free west span, away from the core's corner.
lappend spans [list west [place_group [pin_group test] west $pin_layer_horizontal $west_middle] $west_low $west_high]

# scan_clk enters level with the clock controllers, which stand at the core's middle height, so that its
# feed to their muxes runs straight along one row: 196 um against 228 um from the middle of the span.
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
lappend spans [list west [place_group scan_clk west $pin_layer_horizontal [expr {min($core_middle, $west_high - 1.0)}]] $west_low $west_high]

foreach span $spans {
    lassign $span side range low high
    lassign $range first last
    if {$first < $low || $last > $high} {
        error [format "pins: %s pins from %.3f to %.3f um leave the free span %.3f to %.3f um" $side $first $last $low $high]
    }
}
