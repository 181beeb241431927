# ----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ----------------------------------------------------------------------------

set checkpoint $::env(BUILD_DIR)/route.odb
source flow/open_corners.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4-M7 0.20

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The extraction drops the detailed router's patches from the wires in memory, and the routes that
# this stage keeps must stay whole, so it runs in a session of its own.
set ::env(EXTRACT_DB)   $checkpoint
set ::env(EXTRACT_SPEF) $build_dir/eco_before.spef
file delete $build_dir/eco_before.spef
if {[catch {exec openroad -exit -no_init -threads $threads -log $build_dir/logs/eco_extract.log flow/extract.tcl 2>@1} message]
        || ![file exists $build_dir/eco_before.spef]} {
    error "eco: the extraction of $checkpoint failed: $message"
}

# The shift budgets too are read on the extracted database. Read ahead of the extraction, they left run 12
# with -15.7 ps of shift hold at FF from the rx input ports.
read_constraints {read_spef $build_dir/eco_before.spef} constraints/flow_shift_ports.sdc
foreach corner {SS FF} {
    puts [format "FIGURE eco_before_setup_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts [format "FIGURE eco_before_hold_wns_%s_ps %.1f"  $corner [sta::worst_slack -corner $corner -min]]
}

# ----------------------------------------------------------------------------
# Slow nets of many loads
# ----------------------------------------------------------------------------

# The repair sees global-route estimates, which missed run 12's worst net: 94 loads under one BUFx24,
# routed with 9.6 kohm of wire, at 356 ps of slew at FF. A fanout limit on the routed database added
# 776 buffers and cost 85 ps of setup, so only a net whose extracted slew passes 80% of the limit is
# split, its loads taken by position in groups of 24, each behind a buffer at their centre.
proc split_slow_nets {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set slow  {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] < 24} continue
        set worst 0.0
        foreach iterm $loads {
            set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
            if {[string is double -strict $slew]} {
                set worst [expr {max($worst, $slew)}]
            }
        }
        if {$worst > 0.8 * 320} {
            lappend slow [list $net $loads $worst]
        }
    }

    set buffers 0
    foreach entry $slow {
        lassign $entry net loads worst
        puts [format "NOTE split %s: %d loads, %.1f ps" [$net getName] [llength $loads] $worst]
        set ordered {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            lappend ordered [list $x $y $iterm]
        }
        set ordered [lsort -integer -index 0 $ordered]
        for {set first 0} {$first < [llength $ordered]} {incr first 24} {
            set group [lrange $ordered $first [expr {$first + 23}]]
            set pins {}
            set sum_x 0
            set sum_y 0
            foreach item $group {
                lassign $item x y iterm
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / double([llength $group]) / $dbu}]
            set y [expr {$sum_y / double([llength $group]) / $dbu}]
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins -location [list $x $y] \
                -buffer_name slew_split -net_name slew_split_net
            incr buffers
        }
    }
    puts "FIGURE eco_slow_nets_split [llength $slow]"
    puts "FIGURE eco_slow_net_buffers $buffers"
}

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
source flow/eco_routes.tcl
eco_routes_snapshot $block

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew and capacitance first. Rebuffering and cloning on a routed database stop with RSZ-0074 (no tree
# from the global routes), so setup is repaired by sizing and threshold swaps only.
# The scan flops come from the swap as SDFHx1, which drove 29 fF of cross-stream wire at 282 ps of slew
# in the first routed pass. Their larger sizes are released here.
unset_dont_use [get_lib_cells {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}]

# Slew is repaired with a 20% margin, since the larger input pins of the FF libraries add a few percent
# to the routed slew at SS.
global_route -start_incremental
split_slow_nets
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 5 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
# With a 5 ps margin, run 09's repair ended at -1.9 ps of hold at FF after the reroute, and sign-off read
# -2.7 to -4.2 ps, so the margin is 12 ps. Run 12 reached the cap of 2% there (RSZ-0060, which ends
# the session) with 2,310 endpoints to repair, so the cap is 5% and reaching it no longer stops the stage.
# Hold buffers keep 10 ps of setup. A trial without that margin put a second buffer on evt_ready,
# whose path to the event register then missed setup at SS by 1.9 ps after the reroute.
if {[catch {repair_timing -hold -hold_margin 12 -setup_margin 10 -max_buffer_percent 5} message]} {
    puts "NOTE hold repair stopped: $message"
}

# Unchanged cells are locked while the new and resized ones are legalized, so that only those move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} continue
    if {[lindex $before($name) 1] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

set changed_insts 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lrange $before($name) 0 1] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        incr changed_insts
    }
}
puts "FIGURE eco_changed_instances $changed_insts"

# The repair's own estimate: extracted parasitics on the nets that it left, its estimates on the rest.
foreach corner {SS FF} {
    puts [format "FIGURE eco_repaired_setup_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts [format "FIGURE eco_repaired_hold_wns_%s_ps %.1f"  $corner [sta::worst_slack -corner $corner -min]]
}

global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt
# The guides after the incremental global route, beside the first route's in route.guide.
write_guides $build_dir/eco.guide

# Only the routes that the repair broke are taken off (flow/eco_routes.tcl); the router keeps the rest.
eco_routes_take_off $block eco $build_dir/eco_rerouted_nets.tsv

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The route runs in a session of its own, which reads eco_unrouted.odb and writes eco.odb. This session
# keeps the block without the new routes, so its parasitics come from the extraction of eco.odb.
eco_routes_detailed_route $block eco $build_dir/eco_rerouted_nets.tsv

set drc_report [open $build_dir/eco_drc.rpt r]
set markers [regexp -all -line {^\s*violation type:} [read $drc_report]]
close $drc_report
puts "FIGURE eco_router_violations $markers"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set ::env(EXTRACT_DB)   $build_dir/eco.odb
set ::env(EXTRACT_SPEF) $build_dir/eco_after.spef
file delete $build_dir/eco_after.spef
if {[catch {exec openroad -exit -no_init -threads $threads -log $build_dir/logs/eco_after_extract.log flow/extract.tcl 2>@1} message]
        || ![file exists $build_dir/eco_after.spef]} {
    error "eco: the extraction of $build_dir/eco.odb failed: $message"
}
read_spef $build_dir/eco_after.spef
foreach corner {SS FF} {
    puts [format "FIGURE eco_after_setup_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts [format "FIGURE eco_after_hold_wns_%s_ps %.1f"  $corner [sta::worst_slack -corner $corner -min]]
}
puts "FIGURE eco_after_slew_violations [sta::max_slew_violation_count]"
set report $build_dir/eco_timing.rpt
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded -digits 1 >> $report

