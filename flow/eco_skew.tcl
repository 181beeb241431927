# ----------------------------------------------------------------------------
# eco_skew.tcl : last setup misses by clock leaf flavours, without a reroute
# ----------------------------------------------------------------------------

# The trunks put the core registers of each slice behind a tap of their own, and a few slices arrive
# 60 ps apart (run 21: four endpoints of u_proj_build missed setup by up to 23.5 ps at SS, all launched
# from one register on a late tap-2 leaf and captured on an early tap-3 leaf). The leaf buffer of the
# launch register then takes a faster threshold flavour, or that of the capture register a slower one.
# As in the threshold stage, the flavours share one abstract, so no wire changes and the extraction of
# the last reroute still holds. A swap is kept only when setup at SS gets better and hold at SS and FF
# and the leaf's clock slew stay within their marks.

set checkpoint $::env(BUILD_DIR)/eco_vt.odb
source flow/open_corners.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set spef $build_dir/eco_fix_after.spef
read_constraints {read_spef $spef} constraints/flow_shift_ports.sdc

set setup_target_ps [expr {[info exists ::env(ECO_SKEW_SETUP_PS)] ? $::env(ECO_SKEW_SETUP_PS) : 5.0}]
set hold_floor_ps   5.0
set clock_slew_ps   58.0
set max_swaps       24

foreach corner {SS FF} {
    puts [format "FIGURE eco_skew_before_setup_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts [format "FIGURE eco_skew_before_hold_wns_%s_ps %.1f"  $corner [sta::worst_slack -corner $corner -min]]
}

# ----------------------------------------------------------------------------
# Flavours
# ----------------------------------------------------------------------------

set flavours {L R SL}

proc flavour_of {master_name} {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavour]} {
        return ""
    }
    return $flavour
}

# The master one flavour faster (step 1) or slower (step -1), or "" where there is none.
proc flavour_step {master_name step} {
    global flavours db
    set flavour [flavour_of $master_name]
    if {$flavour eq ""} {
        return ""
    }
    set index [expr {[lsearch $flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $flavours]} {
        return ""
    }
    regsub {_ASAP7_75t_(L|R|SL)$} $master_name "_ASAP7_75t_[lindex $flavours $index]" name
    if {[$db findMaster $name] eq "NULL"} {
        return ""
    }
    return $name
}

# The buffer that drives a register's clock pin, or "" where there is none.
proc leaf_driver {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] ne "CLK"} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            return [get_cells -of_objects $driver]
        }
    }
    return ""
}

proc leaf_slew_ps {cell} {
    set worst 0.0
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

proc timing_state {} {
    list [sta::worst_slack -corner SS -max] [sta::worst_slack -corner SS -min] [sta::worst_slack -corner FF -min]
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

set swaps {}
set tried {}
set state [timing_state]
while {[lindex $state 0] < $setup_target_ps && [llength $swaps] < $max_swaps} {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    set start_cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    set end_cell   [get_cells -of_objects [get_property $path endpoint]]
    set start_pin  [get_full_name [get_property $path startpoint]]
    set end_inst   [get_full_name $end_cell]
    set candidates {}
    set launch [expr {$start_cell eq "" ? "" : [leaf_driver $start_cell]}]
    if {$launch ne ""} {
        lappend candidates [list $launch 1]
    }
    set capture [leaf_driver $end_cell]
    if {$capture ne ""} {
        lappend candidates [list $capture -1]
    }

    set best ""
    foreach candidate $candidates {
        lassign $candidate cell step
        set inst [sta::sta_to_db_inst $cell]
        set from [[$inst getMaster] getName]
        set to   [flavour_step $from $step]
        if {$to eq "" || [dict exists $tried [$inst getName]]} continue
        $inst swapMaster [$db findMaster $to]
        set trial [timing_state]
        set slew  [leaf_slew_ps $cell]
        $inst swapMaster [$db findMaster $from]
        lassign $trial setup hold_ss hold_ff
        puts [format "NOTE eco_skew: trial %s %s to %s, setup %.1f ps at SS, hold %.1f / %.1f ps at SS / FF, leaf slew %.1f ps" \
            [$inst getName] $from $to $setup $hold_ss $hold_ff $slew]
        if {$setup <= [lindex $state 0] + 0.5} continue
        if {$hold_ss < min($hold_floor_ps, [lindex $state 1]) || $hold_ff < min($hold_floor_ps, [lindex $state 2])} continue
        if {$slew > $clock_slew_ps} continue
        if {$best eq "" || $setup > [lindex $best 3]} {
            set best [list $inst $from $to $setup]
        }
    }
    if {$best eq ""} {
        puts "NOTE eco_skew: no leaf swap mends $start_pin to $end_inst"
        break
    }
    lassign $best inst from to
    $inst swapMaster [$db findMaster $to]
    dict set tried [$inst getName] 1
    set state [timing_state]
    lappend swaps [list [$inst getName] $from $to]
    puts [format "NOTE eco_skew: %s %s to %s, setup %.1f ps at SS, hold %.1f / %.1f ps at SS / FF" \
        [$inst getName] $from $to {*}$state]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach entry $swaps {
    lassign $entry name from to
    regsub {_ASAP7_75t_(L|R|SL)$} $from {} from_base
    regsub {_ASAP7_75t_(L|R|SL)$} $to {} to_base
    if {$from_base ne $to_base} {
        error "eco_skew: $name changed from $from to $to, not a threshold swap"
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        error "eco_skew: [$net getName] has no wire"
    }
}

set file [open $build_dir/eco_skew_swaps.txt w]
puts $file "# clock leaf flavour swaps of the skew stage (written by flow/eco_skew.tcl)"
foreach entry $swaps {
    puts $file [join $entry "\t"]
}
close $file
puts "FIGURE eco_skew_swaps [llength $swaps]"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

foreach corner {SS FF} {
    puts [format "FIGURE eco_skew_after_setup_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts [format "FIGURE eco_skew_after_hold_wns_%s_ps %.1f"  $corner [sta::worst_slack -corner $corner -min]]
}
set report $build_dir/eco_skew_timing.rpt
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded -digits 1 >> $report

write_db $build_dir/eco_skew.odb
