# ----------------------------------------------------------------------------
# global_route.tcl : global route and repair on its parasitics
# ----------------------------------------------------------------------------

set checkpoint $::env(BUILD_DIR)/cts.odb
source flow/open_corners.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M2 and M3 carry the pin access under the rails, so they keep more spare tracks than the upper layers.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4-M7 0.20

# The router takes its critical nets from the timing on placement estimates.
read_constraints {estimate_parasitics -placement}

# Global route fails with GRT-0116 when overflow remains, and the congestion report then holds its places.
set stage_start [clock seconds]
set routed [expr {![catch {
    global_route \
        -congestion_iterations    100 \
        -congestion_report_file   $build_dir/congestion.rpt \
        -critical_nets_percentage 10 \
        -verbose
} message]}]
puts "FIGURE global_route_s [expr {[clock seconds] - $stage_start}]"
if {!$routed} {
    puts "STOP at global route: $message"
    exit 1
}
puts "FIGURE global_route_overflow 0"

# ----------------------------------------------------------------------------
# Legalization after repair
# ----------------------------------------------------------------------------

# repair_design puts its wire buffers along the net's route, which can leave them where the legalizer's
# default search of 500 sites and 100 rows finds no free site: run 14 stopped with DPL-0036 on two such
# buffers, whose places were not kept. On that failure the cells over a macro or outside the core are
# named with their places, the database is kept for a look, and the legalizer runs again with a search
# four times as wide.
# The rx port register group holds only the registers that global placement put in it. A buffer that the
# repair hangs on one of their nets may join the group, and it then has to be legalized inside the
# region however far along the net it was put, so such newcomers are taken out of the group first.
set ::group_members {}
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        dict set ::group_members [$inst getName] 1
    }
}

proc legalize {step} {
    set block [ord::get_db_block]
    set released 0
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            if {![dict exists $::group_members [$inst getName]]} {
                $group removeInst $inst
                incr released
            }
        }
    }
    puts "FIGURE ${step}_group_cells_released $released"
    if {![catch {detailed_placement} message]} {
        return
    }
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set named 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isCore]} {
            continue
        }
        set box [$inst getBBox]
        set where ""
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
            [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            set where "outside the core"
        }
        foreach macro $macros {
            if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] &&
                [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
                set where "over a macro"
                break
            }
        }
        if {$where ne ""} {
            puts [format "NOTE %s: %s (%s) %s at (%.3f, %.3f) um" $step [$inst getName] [$master getName] \
                $where [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
            incr named
        }
    }
    puts "NOTE $step: legalization failed ($message); $named cells over macros or outside the core;\
        searching 2000 sites and 400 rows"
    puts "FIGURE ${step}_legalize_retry 1"
    write_db $::build_dir/${step}_unlegalized.odb
    detailed_placement -max_displacement {2000 400}
}

# ----------------------------------------------------------------------------
# Repair at global route
# ----------------------------------------------------------------------------

# Hold is repaired again on global-route parasitics, since the chain heads behind scan_in missed it by
# 63.6 ps in run 05 after the tree had met it on placement estimates.
estimate_parasitics -global_routing
foreach corner {SS FF} {
    puts [format "FIGURE global_route_before_repair_setup_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts [format "FIGURE global_route_before_repair_hold_wns_%s_ps %.1f"  $corner [sta::worst_slack -corner $corner -min]]
}

# The repair works on the full global routes, and the incremental router then follows the legalizer's
# moves. A trial that opened the incremental router ahead of the repair, in two rounds, ended at
# -273.5 ps of setup at SS, against -158.3 ps this way.
set stage_start [clock seconds]
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 3} message]} {
    puts "NOTE first hold repair stopped: $message"
}
global_route -start_incremental
legalize global_route_first_repair
global_route -end_incremental -congestion_report_file $build_dir/congestion_incremental.rpt

# The legalizer's moves and the incremental reroute cost setup again: run 11's repair had reached
# -33.4 ps at SS, and the rerouted database read -406.4 ps, with a gate on a detoured net at 394 ps.
# Further rounds work on the rerouted nets, a third only while setup is still missed after the second.
#
# Run 15's rerouted database missed hold by 42.8 ps at FF at the rx port registers, behind a clock
# branch that the congested global route had detoured, and the second round then reached a cap of 1%
# (RSZ-0060, which ends the script). The cap is 3% as in the first round, and reaching it is noted.
foreach round {second third} {
    estimate_parasitics -global_routing
    foreach corner {SS FF} {
        puts [format "FIGURE global_route_before_${round}_setup_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
        puts [format "FIGURE global_route_before_${round}_hold_wns_%s_ps %.1f"  $corner [sta::worst_slack -corner $corner -min]]
    }
    if {$round eq "third" && [sta::worst_slack -max] >= 0} {
        break
    }
    set report $build_dir/global_route_before_${round}_timing.rpt
    report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded -digits 1 > $report
    report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded -digits 1 >> $report

    repair_design
    repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
    if {[catch {repair_timing -hold -hold_margin 5 -setup_margin 5 -max_buffer_percent 3} message]} {
        puts "NOTE $round hold repair stopped: $message"
    }
    global_route -start_incremental
    legalize global_route_${round}_repair
    global_route -end_incremental -congestion_report_file $build_dir/congestion_incremental_${round}.rpt
}
puts "FIGURE global_route_repair_s [expr {[clock seconds] - $stage_start}]"

# ----------------------------------------------------------------------------
# Timing at global route
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

set report $build_dir/global_route_timing.rpt
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

foreach corner {SS FF} {
    puts [format "FIGURE global_route_setup_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts [format "FIGURE global_route_setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -corner $corner -max]]
    puts [format "FIGURE global_route_hold_wns_%s_ps %.1f"  $corner [sta::worst_slack -corner $corner -min]]
}
set setup_wns [sta::worst_slack -max]

# Setup usually comes out 20 to 45 ps better after detailed routing than here, so a design within 10% of
# the core period is routed and anything worse goes back to repair first. ROUTE_SETUP_FLOOR_PS moves the
# floor for a pass that is routed only to be measured.
set setup_floor [expr {-0.10 * $core_period_ps}]
if {[info exists ::env(ROUTE_SETUP_FLOOR_PS)] && $::env(ROUTE_SETUP_FLOOR_PS) ne ""} {
    set setup_floor $::env(ROUTE_SETUP_FLOOR_PS)
}
if {$setup_wns < $setup_floor} {
    puts [format "STOP at global route: setup WNS %.1f ps against a floor of %.1f ps" $setup_wns $setup_floor]
    exit 1
}

write_guides $build_dir/route.guide
write_db $build_dir/global_route.odb
