# ----------------------------------------------------------------------------
# eco_routes.tcl : which routes a repair on the routed database has broken, and only those taken off
# ----------------------------------------------------------------------------
# A repair stage snapshots the block before its edits (eco_routes_snapshot) and, after legalization
# and global_route -end_incremental, takes off the wires of the nets whose routes no longer hold
# (eco_routes_take_off). The detailed router then routes those nets from their updated guides and
# keeps every other route as it is.
#
# A net's route no longer holds when the net is new, when its set of pins changed (a buffer inserted
# or removed), or when one of its instances is new, moved, turned, or took a master of another
# footprint. A threshold swap keeps the footprint: the three flavours of an ASAP7 cell share one
# abstract (the name without its _L, _R or _SL suffix), so its routes stay. The earlier repairs took
# off every wire, since routing only the nets whose pins changed had left the router with a broken
# connection of apb_psel, a net whose pins were the same but whose input buffer had been resized.

# The footprint of a master: the cell name without its threshold flavour.
proc eco_footprint {master_name} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} base
    return $base
}

proc eco_net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PORT/[$bterm getName]"
    }
    return [lsort $pins]
}

proc eco_routes_snapshot {block} {
    global eco_inst_before eco_net_before
    array unset eco_inst_before
    array unset eco_net_before
    foreach inst [$block getInsts] {
        set eco_inst_before([$inst getName]) [list [$inst getLocation] [$inst getOrient] \
            [eco_footprint [[$inst getMaster] getName]]]
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set eco_net_before([$net getName]) [eco_net_signature $net]
    }
}

# Whether a wire has a point on a gcell line inside one of its net's pins. The first router wrote
# such points where its worker edges crossed a pin (an M2 flop pin reached on M2). A later router
# whose worker edge falls on that line finds the pin through the point but none of its access
# points, and stops with DRT-1231 (run 19: _034022_ and _013248_, D pins of SDFHx1).
proc eco_wire_split_in_pin {net decoder grid_x grid_y} {
    upvar $grid_x lines_x $grid_y lines_y
    set pins {}
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend pins [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    $decoder begin [$net getWire]
    set layer ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
                || $opcode == $odb::dbWireDecoder_SHORT} {
            set layer [[$decoder getLayer] getName]
            continue
        }
        if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} continue
        lassign [$decoder getPoint] x y
        if {![info exists lines_x($x)] && ![info exists lines_y($y)]} continue
        foreach pin $pins {
            lassign $pin pin_layer x_min y_min x_max y_max
            if {$pin_layer eq $layer && $x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
                return 1
            }
        }
    }
    return 0
}

# Takes off the wires of the nets that need a new route, writes them with their reason to a file, and
# returns their count. Nets without a wire that have two pins or more are counted too, and so are the
# nets whose wire is split on a gcell line in a pin. Every net keeps its guides: a kept net that the
# router rips up in its repair passes needs them. ECO_REROUTE=all takes off every signal wire instead,
# as the repairs did up to run 18.
proc eco_routes_take_off {block stage list_file} {
    global eco_inst_before eco_net_before
    set take_all [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all"}]
    set changed_insts {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [$inst getLocation] [$inst getOrient] [eco_footprint [[$inst getMaster] getName]]]
        if {![info exists eco_inst_before($name)]} {
            dict set changed_insts $name new
        } elseif {$eco_inst_before($name) ne $now} {
            set what {}
            if {[lindex $eco_inst_before($name) 0] ne [lindex $now 0]} { lappend what moved }
            if {[lindex $eco_inst_before($name) 1] ne [lindex $now 1]} { lappend what turned }
            if {[lindex $eco_inst_before($name) 2] ne [lindex $now 2]} {
                lappend what "[lindex $eco_inst_before($name) 2] to [lindex $now 2]"
            }
            dict set changed_insts $name [join $what ", "]
        }
    }

    set grid [$block getGCellGrid]
    foreach x [$grid getGridX] { set grid_x($x) 1 }
    foreach y [$grid getGridY] { set grid_y($y) 1 }
    set decoder [odb::dbWireDecoder]

    set reasons {}
    set kept 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set reason ""
        if {![info exists eco_net_before($name)]} {
            set reason "new net"
        } elseif {$eco_net_before($name) ne [eco_net_signature $net]} {
            set reason "pins changed"
        } else {
            foreach iterm [$net getITerms] {
                set inst_name [[$iterm getInst] getName]
                if {[dict exists $changed_insts $inst_name]} {
                    set reason "instance $inst_name [dict get $changed_insts $inst_name]"
                    break
                }
            }
        }
        if {$reason eq "" && [$net getWire] eq "NULL" \
                && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            set reason "no wire"
        }
        if {$reason eq "" && $take_all && [$net getWire] ne "NULL"} {
            set reason "all wires"
        }
        if {$reason eq "" && [$net getWire] ne "NULL" && [eco_wire_split_in_pin $net $decoder grid_x grid_y]} {
            set reason "split on a gcell line in a pin"
        }
        if {$reason eq ""} {
            incr kept
        } else {
            lappend reasons [list $name $reason]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }

    set file [open $list_file w]
    puts $file "# nets whose routes $stage took off, and why (written by flow/eco_routes.tcl)"
    foreach item $reasons {
        puts $file [join $item "\t"]
    }
    close $file
    set kinds {}
    foreach item $reasons {
        set kind [lindex [split [lindex $item 1]] 0]
        dict incr kinds $kind
    }
    puts "FIGURE ${stage}_route_changed_instances [dict size $changed_insts]"
    puts "FIGURE ${stage}_rerouted_nets [llength $reasons]"
    dict for {kind count} $kinds {
        puts "FIGURE ${stage}_rerouted_nets_${kind} $count"
    }
    puts "FIGURE ${stage}_kept_nets $kept"
    return [llength $reasons]
}

# After the detailed route: every signal net with two pins or more has a wire.
proc eco_routes_unrouted {block stage} {
    set lost {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend lost [$net getName]
        }
    }
    puts "FIGURE ${stage}_nets_without_wire [llength $lost]"
    return $lost
}

# Detailed route of the nets taken off, in a session of its own for each attempt (flow/eco_route.tcl),
# which reads ${stage}_unrouted.odb and writes ${stage}.odb. The router keeps its design and its markers
# from one detailed_route to the next in a session: in run 19 the attempt after DRT-1231 ran in the
# stage's own session and ended with the 689 markers of the first attempt, which no wire matched.
# A kept net on which the router still stops with DRT-1231 is taken off too, and the route starts again.
proc eco_routes_detailed_route {block stage list_file} {
    global build_dir threads
    set ::env(ECO_ROUTE_STAGE) $stage
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        write_db $build_dir/${stage}_unrouted.odb
        file delete $build_dir/${stage}.odb
        set log $build_dir/logs/${stage}_route_$attempt.log
        set start [clock seconds]
        set failed [catch {exec openroad -exit -no_init -threads $threads -log $log flow/eco_route.tcl > /dev/null 2>@1} message]
        set file [open $log r]
        set text [read $file]
        close $file
        foreach line [regexp -all -inline -line {^FIGURE .*$} $text] {
            puts $line
        }
        if {!$failed && [file exists $build_dir/${stage}.odb]} {
            puts "FIGURE ${stage}_detailed_route_attempts $attempt"
            return
        }

        puts "NOTE $stage: detailed route attempt $attempt stopped after [expr {[clock seconds] - $start}] s"

        set nets {}
        foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
            set slash [string last / $pin]
            set owner [string range $pin 0 [expr {$slash - 1}]]
            set term  [string range $pin [expr {$slash + 1}] end]
            if {$owner eq "PIN"} {
                set bterm [$block findBTerm $term]
                if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
                dict set nets [[$bterm getNet] getName] $pin
                continue
            }
            set inst [$block findInst $owner]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm $term]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            dict set nets [[$iterm getNet] getName] $pin
        }
        if {[dict size $nets] == 0} {
            error "$stage: detailed route failed (see $log): $message"
        }
        set file [open $list_file a]
        dict for {name pin} $nets {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts $file "$name\tDRT-1231 at $pin, attempt $attempt"
            puts "NOTE $stage: route of $name taken off after DRT-1231 at $pin"
        }
        close $file
    }
    error "$stage: detailed route failed after [expr {$attempt - 1}] attempts"
}
