# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

set stage      [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set checkpoint [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD_DIR)/$stage.odb"}]
source flow/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set core_area   [expr {$core_width * $core_height}]

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------

# Starting utilization counts the synthesized cells by their Liberty area and the macros by their outline.
set handle [open $::env(BUILD_DIR)/synth_stat.txt]
set statistics [read $handle]
close $handle
regexp {Chip area for module '\\?rocroi_ffd': ([0-9.]+)} $statistics -> synth_area
foreach {line area} [regexp -all -inline -line {^\s+\d+\s+([0-9.E+]+)\s+fake\S+$} $statistics] {
    set synth_area [expr {$synth_area - $area}]
}

set placed_area 0.0
set macro_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set placed_area [expr {$placed_area + $area}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] }
}
set synth_area [expr {$synth_area + $macro_area}]
set start_pct [expr {100.0 * $synth_area / $core_area}]
set final_pct [expr {100.0 * $placed_area / $core_area}]
puts [format "FIGURE start_utilization_pct %.1f" $start_pct]

# Global placement has no port buffers or repair cells yet, so its area is not the final one.
if {$stage eq "global_place"} {
    puts [format "FIGURE utilization_before_repair_pct %.1f" $final_pct]
} else {
    puts [format "FIGURE final_utilization_pct %.1f" $final_pct]
}
if {abs($start_pct - 100.0 * $start_utilization) > 1.5} {
    fail [format "starting utilization %.1f%% is not %.0f%%" $start_pct [expr {100.0 * $start_utilization}]]
}

set ratio [expr {$core_width / $core_height}]
puts [format "FIGURE core_um %.2f x %.2f" $core_width $core_height]
puts [format "FIGURE die_um %.2f x %.2f" [um [$die dx]] [um [$die dy]]]
if {abs($ratio / $aspect_ratio - 1.0) > 0.03} {
    fail [format "outline is %.2f:1, not %.0f:1 with the long edges north and south" $ratio $aspect_ratio]
}
if {abs($core_width - $core_width_um) > 0.001 || abs($core_height - $core_height_um) > 0.001} {
    fail [format "core is %.3f x %.3f um, not the fixed %.3f x %.3f um" $core_width $core_height $core_width_um $core_height_um]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_of {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set core_box [box_of $block]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set channel  [expr {int(round($min_pin_channel_um * $dbu))}]
set halo     [expr {int(round($macro_halo_um * $dbu)) - 1}]

# Global placement leaves the movable cells off their rows, so there only fixed cells are held to
# the keep-outs. The rows, checked below, keep the legalized cells out.
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {$stage eq "global_place" && ![$inst isFixed]} continue
    lappend cells [box_of $inst]
}

foreach macro $macros {
    set name   [string map {\\ {}} [$macro getName]]
    set orient [$macro getOrient]
    lassign [box_of $macro] x1 y1 x2 y2
    if {$orient ni {R0 MY}} {
        fail "macro $name is $orient, not R0 or MY"
        continue
    }

    # Signal pins are on the master's left edge, so R0 faces west and MY faces east.
    if {$orient eq "R0"} {
        set pin_channel [list [expr {$x1 - $channel}] $y1 $x1 $y2]
    } else {
        set pin_channel [list $x2 $y1 [expr {$x2 + $channel}] $y2]
    }
    lassign $pin_channel cx1 cy1 cx2 cy2
    if {$cx1 < [lindex $core_box 0] || $cx2 > [lindex $core_box 2]} {
        fail "macro $name faces its pins to the core edge"
    }
    foreach other $macros {
        if {$other ne $macro && [overlaps $pin_channel [box_of $other]]} {
            fail "macro $name has less than $min_pin_channel_um um to [string map {\\ {}} [$other getName]] at its pin edge"
        }
    }

    set keep_out [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    set intruders 0
    foreach cell $cells {
        if {[overlaps $keep_out $cell]} { incr intruders }
    }
    if {$intruders} {
        fail "macro $name has $intruders cells inside its $macro_halo_um um keep-out"
    }

    set master_name [[$macro getMaster] getName]
    set touches_north [expr {[lindex $core_box 3] - $y2 <= 0.1 * $dbu && $y2 <= [lindex $core_box 3]}]
    set touches_south [expr {$y1 - [lindex $core_box 1] <= 0.1 * $dbu && $y1 >= [lindex $core_box 1]}]
    if {$master_name in {fakeram_256x64 fakeram7_128x64} && !$touches_north} {
        fail "macro $name is not on the north edge"
    }
    if {$master_name eq "fakeregfile_128x64" && !$touches_south} {
        fail "macro $name is not on the south edge"
    }
}

foreach row [$block getRows] {
    set row_box [box_of $row]
    foreach macro $macros {
        lassign [box_of $macro] x1 y1 x2 y2
        if {[overlaps $row_box [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]]} {
            fail "row [$row getName] enters the keep-out of [string map {\\ {}} [$macro getName]]"
        }
    }
}
puts "FIGURE macros [llength $macros]"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set die_box  [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set third    [expr {([lindex $die_box 2] - [lindex $die_box 0]) / 3}]
set middle_low  [expr {[lindex $die_box 0] + $third}]
set middle_high [expr {[lindex $die_box 2] - $third}]

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match rx_* $name]} {
        set side south
    } elseif {[regexp {^(evt_|apb_|core_clk$|core_rst_n$|pclk$|presetn$)} $name]} {
        set side north
    } elseif {[regexp {^(scan_|test_)} $name]} {
        set side west
    } else {
        fail "port $name has no assigned side"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
            set centre [expr {($x1 + $x2) / 2}]
            switch $side {
                south { set ok [expr {$y1 == [lindex $die_box 1] && $centre > $middle_low && $centre < $middle_high}] }
                north { set ok [expr {$y2 == [lindex $die_box 3] && $centre > $middle_low && $centre < $middle_high}] }
                west  { set ok [expr {$x1 == [lindex $die_box 0]}] }
            }
            if {!$ok} {
                fail "port $name is not on the $side edge[expr {$side eq "west" ? "" : ", middle third"}]"
            }
            if {![regexp {^M([1-7])$} $layer]} {
                fail "port $name has a pin on $layer, above $top_routing_layer"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# Within each group the pins follow the group's list, one pin pitch apart, along their edge.
source flow/pin_order.tcl
foreach group $pin_groups {
    set names [pin_group $group]
    set side [expr {$group eq "test" ? "west" : ($group eq "ingress" ? "south" : "north")}]
    set layer_name [expr {$side eq "west" ? $pin_layer_horizontal : $pin_layer_vertical}]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    lassign [expr {$side eq "west" ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}] origin count step
    set pitch [expr {$pin_track_pitch * $step}]
    set previous ""
    foreach name $names {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        set position [expr {$side eq "west" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        if {$previous ne "" && $position - [lindex $previous 1] != $pitch} {
            fail [format "port %s is out of order: %.3f um after %s at %.3f um, pitch %.3f um" $name \
                [um $position] [lindex $previous 0] [um [lindex $previous 1]] [um $pitch]]
        }
        set previous [list $name $position]
    }
    puts [format "FIGURE pin_group %s %d pins from %s to %s" $group [llength $names] [lindex $names 0] [lindex $names end]]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_level [[[[ord::get_db] getTech] findLayer $top_routing_layer] getRoutingLevel]
if {$top_routing_layer ne "M7" || [lindex [split $signal_layers -] 1] ne "M7" || [lindex [split $clock_layers -] 1] ne "M7"} {
    fail "flow settings route above or below M7: $signal_layers, $clock_layers"
}
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getRoutingLevel] > $top_level} {
        fail "tracks on [[$grid getTechLayer] getName], above $top_routing_layer"
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                fail "supply net [$net getName] has wires on [$layer getName]"
                break
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

foreach clock {core_clk rx_clk pclk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        lappend domain_of([get_full_name $cell]) $clock
    }
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}

# Chains are traced from each scan_in port through buffers inserted by repair, flop by flop, to the
# test_mode gate that drives the matching scan_out port. Loads come back as cell pins, and the
# ports reached are kept apart.
proc buffered_loads {net ports_name} {
    upvar $ports_name ports
    set ports {}
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$current getBTerms] {
            lappend ports [$bterm getName]
        }
    }
    return $loads
}

proc driving_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set chained 0
set index 0
while {[set head [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set tail_port "scan_out\[$index\]"
    set net [$head getNet]
    set length 0
    set domains {}
    set last ""
    set reached_gate 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next "NULL"
        foreach load [buffered_loads $net ports] {
            set inst [$load getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match SDFH* $master_name] && [[$load getMTerm] getName] eq "SI"} {
                set name [string map {\\ {}} [$inst getName]]
                incr length
                set last $name
                foreach clock [expr {[info exists domain_of($name)] ? $domain_of($name) : "none"}] {
                    if {$clock ni $domains} { lappend domains $clock }
                }
                set next [[$inst findITerm QN] getNet]
            } elseif {[string match AND2* $master_name]} {
                buffered_loads [[$inst findITerm Y] getNet] gate_ports
                set other [expr {[[$load getMTerm] getName] eq "A" ? "B" : "A"}]
                if {$tail_port in $gate_ports && [driving_port [[$inst findITerm $other] getNet]] eq "test_mode"} {
                    set reached_gate 1
                }
            }
        }
        set net $next
    }
    incr chained $length
    puts [format "scan chain %2d  %4d flops  %s" $index $length $domains]
    if {!$reached_gate} { fail "scan chain $index does not reach $tail_port through a test_mode gate" }
    if {$length > $scan_limit_chain} { fail "scan chain $index has $length flops, over $scan_limit_chain" }
    if {[llength $domains] != 1} { fail "scan chain $index spans the domains $domains" }
    if {[string match *.stage1_reg $last]} { fail "scan chain $index ends on the synchronizer stage $last" }
    incr index
}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match *.stage1_reg $name]} {
        fail "synchronizer first stage $name is a scan flop"
    }
}
puts "FIGURE scan_chains $index"
puts "FIGURE scan_flops_chained $chained of $scan_flops"
if {$chained != $scan_flops} {
    fail "[expr {$scan_flops - $chained}] scan flops are on no chain"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures violations"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
