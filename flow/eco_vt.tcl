# ----------------------------------------------------------------------------
# eco_vt.tcl : setup by threshold swaps on the routed database, without a reroute
# ----------------------------------------------------------------------------

# Each repair stage before this one ends with a full reroute, and run 16 lost 35 ps of setup at SS in
# the first of them against the repair's own estimate. The three threshold flavours of a cell share one
# abstract (pins, blockages and size; only the implant layer differs), so a swap keeps every wire
# valid. This stage therefore swaps thresholds only, on the extracted parasitics of the last reroute,
# and routes nothing: its timing after the swaps is read on the same extraction and holds as routed.
#
# The resizer's swaps go through its incremental global route, which takes the detailed wires off every
# net of a swapped cell (run 17: 173 nets left open in sign-off LVS). The swaps are therefore chosen in
# a session of their own, which writes them to a list, and this session makes them on a database that
# the resizer has not touched.
set plan [info exists ::env(ECO_VT_PLAN)]
if {!$plan} {
    set ::env(ECO_VT_PLAN) 1
    set stage_start [clock seconds]
    set planning [exec openroad -exit -no_init -threads $::env(THREADS) flow/eco_vt.tcl 2>@1]
    unset ::env(ECO_VT_PLAN)
    foreach line [split $planning "\n"] {
        if {[regexp {^(FIGURE|NOTE|FAIL) } $line]} {
            puts $line
        }
    }
    puts "FIGURE eco_vt_plan_s [expr {[clock seconds] - $stage_start}]"
}

set checkpoint $::env(BUILD_DIR)/eco_fix.odb
source flow/open_corners.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4-M7 0.20

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

set spef $build_dir/eco_fix_after.spef
read_constraints {read_spef $spef} constraints/flow_shift_ports.sdc
if {$plan} {
    foreach corner {SS FF} {
        puts [format "FIGURE eco_vt_before_setup_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
        puts [format "FIGURE eco_vt_before_hold_wns_%s_ps %.1f"  $corner [sta::worst_slack -corner $corner -min]]
    }
}

proc footprint {master_name} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} base
    return $base
}
foreach inst [$block getInsts] {
    set before([$inst getName]) [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------

if {$plan} {

    # The resizer marks the nets of a swapped cell for the global router, which must therefore be open.
    # The margin is that of the fix stage, since sign-off has read up to 11 ps below the flow's own
    # extraction.
    # ECO_VT_SEQUENCE can name other moves, which is how the footprint check below is shown to fail.
    set sequence [expr {[info exists ::env(ECO_VT_SEQUENCE)] ? $::env(ECO_VT_SEQUENCE) : "vt_swap"}]
    set stage_start [clock seconds]
    global_route -start_incremental
    repair_timing -setup -sequence $sequence -setup_margin 10 -repair_tns 100 -max_passes 10 -skip_last_gasp
    puts "FIGURE eco_vt_repair_s [expr {[clock seconds] - $stage_start}]"

    # A pin over the slew limit after the reroute whose driver's own output is near the limit takes
    # the driver's fastest flavour (run 17: commit_reg/D at 321.6 ps behind a NOR2x1 in RVT at 313.5 ps).
    # A pin whose wire sets its slew is left for the fix stage, which splits such wires before its
    # reroute.
    set slew_swaps 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set output [$net getFirstOutput]
        if {$output eq "NULL"} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
            if {[string is double -strict $slew]} {
                set worst [expr {max($worst, $slew)}]
            }
        }
        if {$worst <= 310.0} continue
        set driver [$output getInst]
        set driver_slew [get_property [get_pins [$driver getName]/[[$output getMTerm] getName]] slew_max]
        if {$worst - $driver_slew < 50.0 && [regsub {_ASAP7_75t_(L|R)$} [[$driver getMaster] getName] {_ASAP7_75t_SL} fast]
            && [llength [get_lib_cells -quiet */$fast]]} {
            replace_cell [$driver getName] $fast
            puts [format "NOTE driver %s to %s: %.1f ps at %s" [$driver getName] $fast $worst [$net getName]]
            incr slew_swaps
        }
    }
    puts "FIGURE eco_vt_slew_swaps $slew_swaps"

    # The resizer swaps the cells along a path but not its capture register, whose setup time is 4 ps
    # shorter at SS in SLVT (SDFHx1, 17.2 against 12.9 ps in run 16). Registers at endpoints still inside
    # the margin take the fastest flavour, and the swaps are undone if hold at FF gets worse below zero.
    set hold_before [sta::worst_slack -corner FF -min]
    set register_swaps {}
    foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 1 -slack_max 10] {
        set register [get_cells -quiet -of_objects [get_property $path endpoint]]
        if {[llength $register] == 0} continue
        set master [get_property $register ref_name]
        if {![regexp {^(DFF|SDF|DHL|DLL)} $master] || ![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} fast]} continue
        if {[llength [get_lib_cells -quiet */$fast]] == 0} continue
        replace_cell [get_full_name $register] $fast
        lappend register_swaps [list [get_full_name $register] $master]
    }
    set hold_after [sta::worst_slack -corner FF -min]
    if {$hold_after < 0 && $hold_after < $hold_before} {
        puts [format "NOTE register swaps undone: hold at FF %.1f ps against %.1f ps" $hold_after $hold_before]
        foreach entry $register_swaps {
            replace_cell {*}$entry
        }
        set register_swaps {}
    }
    puts "FIGURE eco_vt_register_swaps [llength $register_swaps]"

    set swap_list [open $build_dir/eco_vt_swaps.txt w]
    foreach inst [$block getInsts] {
        if {$before([$inst getName]) ne [[$inst getMaster] getName]} {
            puts $swap_list [list [$inst getName] $before([$inst getName]) [[$inst getMaster] getName]]
        }
    }
    close $swap_list
    exit 0
}

# ----------------------------------------------------------------------------
# Swaps on the untouched database
# ----------------------------------------------------------------------------

set db [ord::get_db]
set swap_list [open $build_dir/eco_vt_swaps.txt r]
set swaps_read [split [string trim [read $swap_list]] "\n"]
close $swap_list
set faults {}
set swapped {}
foreach entry $swaps_read {
    if {$entry eq ""} continue
    lassign $entry name old_master new_master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old_master} {
        lappend faults "$name is not $old_master in the database"
        continue
    }
    if {[footprint $old_master] ne [footprint $new_master]} {
        lappend faults "$name changed from $old_master to $new_master"
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set routed [$net getName] $net
        }
    }
    $inst swapMaster [$db findMaster $new_master]
    lappend swapped $inst
}

# No wire may be lost
set lost 0
if {[info exists routed]} {
    dict for {name net} $routed {
        if {[$net getWire] eq "NULL"} {
            incr lost
            lappend faults "net $name lost its wire"
        }
    }
}
puts "FIGURE eco_vt_nets_without_wire $lost"

# Every change must be a swap within one footprint, and no cell may come or go.
set swaps [llength $swapped]
if {[llength [array names before]] != [llength [$block getInsts]]} {
    lappend faults "instance count changed from [llength [array names before]] to [llength [$block getInsts]]"
}
puts "FIGURE eco_vt_swaps $swaps"
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
        puts "FAIL $fault"
    }
    error "eco_vt: [llength $faults] faults, so the routes no longer hold"
}
write_db $build_dir/eco_vt.odb

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# No wire has moved, so the extraction still holds.
read_spef $spef
foreach corner {SS FF} {
    puts [format "FIGURE eco_vt_after_setup_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts [format "FIGURE eco_vt_after_hold_wns_%s_ps %.1f"  $corner [sta::worst_slack -corner $corner -min]]
}
puts "FIGURE eco_vt_after_slew_violations [sta::max_slew_violation_count]"
set report $build_dir/eco_vt_timing.rpt
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
