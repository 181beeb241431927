# ----------------------------------------------------------------------------
# clock_balance.tcl : clock subtrees balanced to each domain's late edge
# ----------------------------------------------------------------------------


# The builder leaves whole subtrees of a domain up to 80 ps apart at SS. Each round measures every
# subtree against the domain's late edge (a high quantile of its leaves) and delays the highest subtree
# that is early as a whole by one buffer stage a step, inserted on its own net so that no other branch
# is touched. Leaves that are early by less than a stage get a slower twin of their driver. Late leaves
# stay as they are, so insertion does not grow. The SRAM clock buffers are set the lead ahead.
proc balance_setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set block            [ord::get_db_block]
set db               [ord::get_db]
set dbu              [$block getDbUnitsPerMicron]
set balance_rounds   [balance_setting CTS_BALANCE_ROUNDS 4]
set balance_quantile [balance_setting CTS_BALANCE_QUANTILE 0.9]
set stage_ps         26.0
set balance_buffer   BUFx16f_ASAP7_75t_[balance_setting CTS_VT SL]
set macro_lead_ps    [balance_setting MACRO_CLOCK_LEAD_PS 30]

# SRAM clock pins
set macro_sinks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {clk wclk rclk}} {
            dict set macro_sinks [$inst getName]/[[$iterm getMTerm] getName] 1
        }
    }
}

# Slower twins of a leaf driver and the delay they add at SS, measured on BUFx16f with 33 flops
set twin_delays {L 8 R 17}

proc pin_arrival {iterm} {
    set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return ""
    }
    return $value
}

proc is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])}]
}

# Latest arrival below a net, and the goal of its earliest-needing sink, recorded for every net
proc measure_tree {net target lead macro_sinks} {
    set latest ""
    set goal   $target
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_sink $iterm]} {
            set arrival [pin_arrival $iterm]
            if {$arrival eq ""} continue
            if {[dict exists $macro_sinks [$inst getName]/[[$iterm getMTerm] getName]]} {
                set goal [expr {min($goal, $target - $lead)}]
            }
            set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lassign [measure_tree [$output getNet] $target $lead $macro_sinks] child_latest child_goal
                if {$child_latest eq ""} continue
                set latest [expr {$latest eq "" ? $child_latest : max($latest, $child_latest)}]
                set goal   [expr {min($goal, $child_goal)}]
            }
        }
    }
    if {$latest ne ""} {
        set ::tree_early([$net getId]) [expr {$goal - $latest}]
    }
    return [list $latest $goal]
}

proc leaf_arrivals {net macro_sinks} {
    set arrivals {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_sink $iterm]} {
            set arrival [pin_arrival $iterm]
            if {$arrival ne "" && ![dict exists $macro_sinks [$inst getName]/[[$iterm getMTerm] getName]]} {
                lappend arrivals $arrival
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend arrivals {*}[leaf_arrivals [$output getNet] $macro_sinks]
            }
        }
    }
    return $arrivals
}

# The highest nets that are early as a whole by at least one stage, and leaf nets early by less
proc early_nets {net stage} {
    set early [expr {[info exists ::tree_early([$net getId])] ? $::tree_early([$net getId]) : 0}]
    if {$early >= $stage} {
        return [list [list $net $early]]
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_sink $iterm]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[early_nets [$output getNet] $stage]
            }
        }
    }
    if {[llength $found] == 0 && $early > 4} {
        lappend found [list $net $early]
    }
    return $found
}

# A register that the builder hangs on a branch net beside its buffers takes that branch's early arrival,
# and no delay on a whole net can reach it: in run 16 one history register sat on a level-4 net, 41 ps
# ahead of every other core sink at placement and 30 ps at the routed database. Such registers, early
# by at least one stage, get a buffer of their own, after which they stand on a leaf net like the rest.
proc lone_sinks {net target stage macro_sinks} {
    # A subtree that is early as a whole is delayed as one, and its registers with it.
    if {[info exists ::tree_early([$net getId])] && $::tree_early([$net getId]) >= $stage} {
        return {}
    }
    set found    {}
    set children {}
    set direct   {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_sink $iterm]} {
            if {![dict exists $macro_sinks [$inst getName]/[[$iterm getMTerm] getName]]} {
                lappend direct $iterm
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend children [$output getNet]
            }
        }
    }
    if {[llength $children]} {
        foreach iterm $direct {
            set arrival [pin_arrival $iterm]
            if {$arrival ne "" && $target - $arrival >= $stage} {
                lappend found [list $iterm [expr {$target - $arrival}]]
            }
        }
    }
    foreach child $children {
        lappend found {*}[lone_sinks $child $target $stage $macro_sinks]
    }
    return $found
}

# The clocks are balanced as in func mode. With test_mode and scan_en free, the select inputs' port
# delays would pass through the muxes as arrivals at every clock pin.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set balance_buffers 0
set balance_swaps   0
set balance_lone    0
for {set round 1} {$round <= $balance_rounds} {incr round} {
    estimate_parasitics -$balance_parasitics
    set delays {}
    set lone_delays {}
    foreach mux_name {u_core_ctrl.u_mux.u_cell u_rx_ctrl.u_mux.u_cell u_apb_mux.u_cell} {
        set root     [[[$block findInst $mux_name] findITerm Y] getNet]
        set arrivals [lsort -real [leaf_arrivals $root $macro_sinks]]
        if {$round == 1} {
            set late_edge($mux_name) [lindex $arrivals [expr {int($balance_quantile * ([llength $arrivals] - 1))}]]
        }
        set target $late_edge($mux_name)
        array unset ::tree_early
        measure_tree $root $target $macro_lead_ps $macro_sinks
        set found [early_nets $root $stage_ps]
        set lone  [lone_sinks $root $target $stage_ps $macro_sinks]
        lappend delays {*}$found
        lappend lone_delays {*}$lone
        puts [format "NOTE balance round %d %s: late edge %.1f ps, earliest %.1f ps, %d nets to delay, %d registers on branch nets" \
            $round $mux_name $target [lindex $arrivals 0] [llength $found] [llength $lone]]
    }
    if {[llength $delays] == 0 && [llength $lone_delays] == 0} break

    # One buffer a stage between a lone register and its branch net, beside the register
    foreach entry $lone_delays {
        lassign $entry iterm early
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [[$iterm getInst] getLocation] x y
        for {set step 0} {$step < int($early / $stage_ps)} {incr step} {
            insert_buffer -buffer_cell $balance_buffer -load_pins $pin \
                -location    [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clock_balance \
                -net_name    clock_balance_net
            incr balance_buffers
        }
        incr balance_lone
    }

    # Buffers go in ahead of the swaps, since the resizer refuses to insert next to a swapped cell
    # until the parasitics are estimated again (EST-0104).
    set delays [lsort -real -decreasing -index 1 $delays]
    foreach entry $delays {
        lassign $entry net early
        set output [$net getFirstOutput]
        if {$output eq "NULL"} continue
        set driver [$output getInst]
        if {$early >= $stage_ps} {
            lassign [$driver getLocation] x y
            for {set step 0} {$step < int($early / $stage_ps)} {incr step} {
                set loads {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                    }
                }
                # Buffers and nets are numbered from one counter, so a net named like the buffer
                # could take another buffer's name, and SPEF readers then drop its parasitics.
                insert_buffer -buffer_cell $balance_buffer -load_pins $loads \
                    -location    [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name clock_balance \
                    -net_name    clock_balance_net
                set net [$output getNet]
                incr balance_buffers
            }
        } elseif {[regexp {^(BUF\w+_ASAP7_75t_)(\w+)$} [[$driver getMaster] getName] -> base flavour]} {
            set needed [expr {$early + ([dict exists $twin_delays $flavour] ? [dict get $twin_delays $flavour] : 0)}]
            set chosen $flavour
            foreach {twin delay} $twin_delays {
                if {$delay <= $needed + 4} {
                    set chosen $twin
                }
            }
            if {$chosen ne $flavour && [$db findMaster $base$chosen] ne "NULL"} {
                $driver swapMaster [$db findMaster $base$chosen]
                incr balance_swaps
            }
        }
    }
}
unset_case_analysis [get_ports {test_mode scan_en}]
puts "FIGURE clock_balance_buffers $balance_buffers"
puts "FIGURE clock_balance_swaps $balance_swaps"
puts "FIGURE clock_balance_lone_registers $balance_lone"
