# ----------------------------------------------------------------------------
# pins.tcl : port sides and regions from the macro rows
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
# Port groups
# ----------------------------------------------------------------------------

set north_ports {}
set south_ports {}
set west_ports  {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match rx_* $name]} {
        lappend south_ports $name
    } elseif {[regexp {^(evt_|apb_|core_clk$|core_rst_n$|pclk$|presetn$)} $name]} {
        lappend north_ports $name
    } elseif {$name eq "scan_clk"} {
        continue
    } elseif {[regexp {^(scan_|test_)} $name]} {
        lappend west_ports $name
    } else {
        error "port $name has no side"
    }
}

lassign [edge_gap north] north_low north_high
lassign [edge_gap south] south_low south_high
lassign [edge_gap west]  west_low  west_high

# The scan and test ports sit in the middle of the free west span, away from the core's corner.
set west_middle [expr {($west_low + $west_high) / 2}]
set west_half   [expr {min(($west_high - $west_low) / 2, 15.0)}]

set_io_pin_constraint -pin_names $north_ports -region [format "top:%.3f-%.3f" $north_low $north_high]
set_io_pin_constraint -pin_names $south_ports -region [format "bottom:%.3f-%.3f" $south_low $south_high]
set_io_pin_constraint -pin_names $west_ports  -region [format "left:%.3f-%.3f" \
    [expr {$west_middle - $west_half}] [expr {$west_middle + $west_half}]]

# scan_clk enters level with the clock controllers, which stand at the core's middle height, so that its
# feed to their muxes runs straight along one row: 196 um against 228 um from the middle of the span.
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set scan_clk_y  [expr {min($core_middle, $west_high - 1.0)}]
set_io_pin_constraint -pin_names scan_clk -region [format "left:%.3f-%.3f" [expr {$scan_clk_y - 1.0}] [expr {$scan_clk_y + 1.0}]]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
