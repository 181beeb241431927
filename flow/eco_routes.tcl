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

# Takes off the wires of the nets that need a new route, writes them with their reason to a file, and
# returns their count. Nets without a wire that have two pins or more are counted too. Every net keeps
# its guides: a kept net that the router rips up in its repair passes needs them. ECO_REROUTE=all takes
# off every signal wire instead, as the repairs did up to run 18.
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

# Detailed route of the nets taken off. The router can stop on a kept net whose pin has lost its access
# point to a new neighbour (DRT-1231); that net's wire is then taken off too and the route run again.
proc eco_routes_detailed_route {block stage list_file} {
    global build_dir
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        # The router's error carries only its number, and the log file is not yet written out, so the
        # router's own lines are kept in a string as well.
        set start [clock seconds]
        utl::teeStringBegin
        set failed [catch {detailed_route \
            -output_drc      $build_dir/${stage}_drc.rpt \
            -droute_end_iter 64 \
            -verbose         1} message]
        set text [utl::teeStringEnd]
        puts "FIGURE ${stage}_detailed_route_s [expr {[clock seconds] - $start}]"
        if {!$failed} {
            puts "FIGURE ${stage}_detailed_route_attempts $attempt"
            return
        }
        puts "NOTE $stage: detailed route stopped: $message"
        append text "\n" $message
        set nets {}
        foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
            set slash [string last / $pin]
            set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            dict set nets [[$iterm getNet] getName] $pin
        }
        if {[dict size $nets] == 0} {
            error "$stage: detailed route failed: $message"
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
