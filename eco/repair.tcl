# ----------------------------------------------------------------------------
# repair.tcl : timing of the paths that the ECO touched, and their repair
# ----------------------------------------------------------------------------

set checkpoint $::env(BUILD_DIR)/eco_route.odb
source flow/open_corners.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

set ::env(EXTRACT_DB)   $checkpoint
set ::env(EXTRACT_SPEF) $build_dir/eco_route.spef
file delete $build_dir/eco_route.spef
if {[catch {exec openroad -exit -no_init -threads $threads -log $build_dir/logs/eco_route_extract.log flow/extract.tcl 2>@1} message]
        || ![file exists $build_dir/eco_route.spef]} {
    error "repair: the extraction of $checkpoint failed: $message"
}
# The SPEF is read once for each corner. Read once for both, as the flow's repair stages read it, the
# FF corner kept the SS pin loads in its net models, and release 1.3's worst hold at FF read +6.4 ps
# against sign-off's +3.3 ps; read per corner it equals sign-off's.
read_constraints {
    read_spef -corner SS $build_dir/eco_route.spef
    read_spef -corner FF $build_dir/eco_route.spef
} constraints/flow_shift_ports.sdc

foreach corner {SS FF} {
    puts [format "FIGURE eco_setup_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts [format "FIGURE eco_hold_wns_%s_ps %.1f"  $corner [sta::worst_slack -corner $corner -min]]
}

# ----------------------------------------------------------------------------
# Touched paths
# ----------------------------------------------------------------------------

# The touched paths run through the new cells or end at a reconnected pin.
set new_pins {}
foreach inst [$block getInsts] {
    if {[string match eco_fix_cell_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend new_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}
if {[llength $new_pins] == 0} {
    error "repair: the database holds no cell of the patch"
}

set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : 5.0}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN_PS)] ? $::env(ECO_SETUP_MARGIN_PS) : 5.0}]
set report $build_dir/eco_touched_paths.rpt
file delete $report
set worst_setup 1e9
set worst_hold  1e9
foreach pin $new_pins {
    foreach {corner kind} {SS max FF min SS min FF max} {
        set paths [find_timing_paths -through $pin -path_delay $kind -corner $corner -group_path_count 1]
        foreach path $paths {
            set slack [get_property $path slack]
            if {$kind eq "max"} {
                set worst_setup [expr {min($worst_setup, $slack)}]
            } else {
                set worst_hold [expr {min($worst_hold, $slack)}]
            }
        }
    }
    report_checks -through $pin -path_delay max -corner SS -format full_clock_expanded -digits 1 >> $report
    report_checks -through $pin -path_delay min -corner FF -format full_clock_expanded -digits 1 >> $report
}
puts [format "FIGURE eco_touched_setup_ps %.1f" $worst_setup]
puts [format "FIGURE eco_touched_hold_ps %.1f" $worst_hold]

set slow 0
foreach pin $new_pins {
    set net [get_nets -of_objects $pin]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set slew [get_property $load slew_max]
        if {[string is double -strict $slew] && $slew > 0.8 * 320.0} {
            puts [format "NOTE repair: slew %.1f ps at %s" $slew [get_full_name $load]]
            incr slow
        }
    }
}
puts "FIGURE eco_touched_slow_pins $slow"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A touched path under its margin would get its repair here. None of the patch's paths needs one,
# and a repair that this script does not make stops the stage.
if {$worst_setup < $setup_margin || $worst_hold < $hold_margin || $slow > 0} {
    error [format "repair: touched paths under their margins (setup %.1f ps, hold %.1f ps, %d slow pins); see %s" \
        $worst_setup $worst_hold $slow $report]
}
puts "NOTE repair: every touched path within its margins, no change"
write_db $build_dir/eco_repair.odb
