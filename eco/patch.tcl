# ----------------------------------------------------------------------------
# patch.tcl : functional patch into the routed start database
# ----------------------------------------------------------------------------

package require json

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4-M7 0.20

set file [open $::env(ECO_PATCH) r]
set patch [json::json2dict [read $file]]
close $file

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# The netlist writer escapes brackets inside names, and the patch names them plainly.
foreach inst [$block getInsts] {
    set inst_by_name([string map {\\ ""} [$inst getName]]) $inst
}
foreach net [$block getNets] {
    set net_by_name([string map {\\ ""} [$net getName]]) $net
}

proc layout_net {source} {
    global net_by_name eco_net
    if {[dict exists $source constant]} {
        error "patch: a constant input needs a tie cell, which this patch script does not add"
    }
    set name [dict get $source net]
    if {[info exists eco_net($name)]} {
        return $eco_net($name)
    }
    if {![info exists net_by_name($name)]} {
        error "patch: net $name is not in the start database"
    }
    return $net_by_name($name)
}

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

source flow/eco_routes.tcl
eco_routes_snapshot $block
global_route -start_incremental

set new_cells {}
foreach cell [dict get $patch cells] {
    set name [dict get $cell name]
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "patch: no master [dict get $cell master]"
    }
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block [dict get $cell output_net]]
    set eco_net([dict get $cell output_net]) $net
    [$inst findITerm [dict get $cell output]] connect $net
    lappend new_cells $inst
}
foreach cell [dict get $patch cells] {
    set inst [$block findInst [dict get $cell name]]
    dict for {pin source} [dict get $cell inputs] {
        [$inst findITerm $pin] connect [layout_net $source]
    }
}

set reconnected 0
foreach point [dict get $patch changed_points] {
    set inst_name [dict get $point instance]
    if {![info exists inst_by_name($inst_name)]} {
        error "patch: instance $inst_name is not in the start database"
    }
    set iterm [$inst_by_name($inst_name) findITerm [dict get $point pin]]
    set old [string map {\\ ""} [[$iterm getNet] getName]]
    if {$old ne [dict get $point old_net]} {
        error "patch: $inst_name/[dict get $point pin] is on $old, not on [dict get $point old_net]"
    }
    $iterm disconnect
    $iterm connect [layout_net [dict get $point source]]
    puts "NOTE patch: $inst_name/[dict get $point pin] from $old to [dict get [dict get $point source] net]"
    incr reconnected
}
puts "FIGURE eco_cells_added [llength $new_cells]"
puts "FIGURE eco_pins_reconnected $reconnected"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the middle of the cells that it joins, the new ones counted once placed.
set placed {}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
        if {[lsearch -exact $placed $inst] >= 0} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[lsearch -exact $new_cells $neighbour] >= 0 && [lsearch -exact $placed $neighbour] < 0} continue
                lassign [$neighbour getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count == 0} continue
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
        lappend placed $inst
    }
}
if {[llength $placed] != [llength $new_cells]} {
    error "patch: [expr {[llength $new_cells] - [llength $placed]}] new cells join nothing placed"
}

# The legalizer moves only the new cells: every start cell is locked around it. Fill is lifted
# first and put back where no new cell took its place, under its own name.
set fill {}
set status {}
set origin {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    if {[[$inst getMaster] isFiller]} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
        continue
    }
    dict set status [$inst getName] [$inst getPlacementStatus]
    dict set origin [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] in {PLACED}} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
        $inst setPlacementStatus [dict get $status $name]
    }
}

set boxes {}
foreach inst $new_cells {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign [$inst getLocation] x y
    puts [format "NOTE patch: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set fill_removed {}
foreach entry $fill {
    lassign $entry name master_name location orient fill_status
    set master [$db findMaster $master_name]
    lassign $location x y
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    set overlap 0
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $x_max > $bx0 && $y < $by1 && $y_max > $by0} {
            set overlap 1
            break
        }
    }
    if {$overlap} {
        lappend fill_removed $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $fill_status
}
puts "FIGURE eco_fill_removed [llength $fill_removed]"
foreach name $fill_removed {
    puts "NOTE patch: fill $name removed"
}

# Start cells that moved would be a fault of this script, so they stop it.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $status $name]} continue
    if {[$inst getPlacementStatus] ne [dict get $status $name] || [$inst getLocation] ne [dict get $origin $name]} {
        incr moved
    }
}
if {$moved} {
    error "patch: $moved start cells moved or changed their placement status"
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

# Guides for the new and changed nets. Only the wires of nets whose pins changed are taken off, and
# the route stage routes them again.
global_route -end_incremental -congestion_report_file $build_dir/congestion_patch.rpt
set taken_off {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[info exists eco_net_before($name)] && $eco_net_before($name) eq [eco_net_signature $net]} continue
    set reason [expr {[info exists eco_net_before($name)] ? "pins changed" : "new net"}]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend taken_off [list $name $reason]
}
set file [open $build_dir/eco_route_nets.tsv w]
puts $file "# nets whose routes the patch took off, and why (written by eco/patch.tcl)"
foreach item $taken_off {
    puts $file [join $item "\t"]
    puts "NOTE patch: route of [lindex $item 0] taken off, [lindex $item 1]"
}
close $file
puts "FIGURE eco_nets_taken_off [llength $taken_off]"

write_db $::env(ECO_PATCH_ODB)
