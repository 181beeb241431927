# ----------------------------------------------------------------------------
# eco_fix.tcl : last timing fixes on the repaired database
# ----------------------------------------------------------------------------

set checkpoint $::env(BUILD_DIR)/eco.odb
source flow/open_corners.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4-M7 0.20

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The port budgets are read on the extracted database, and the SPEF again after them.
read_spef $build_dir/eco_after.spef
read_sdc constraints/flow_shift_ports.sdc
read_spef $build_dir/eco_after.spef
foreach corner {SS FF} {
    puts [format "FIGURE eco_fix_before_setup_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts [format "FIGURE eco_fix_before_hold_wns_%s_ps %.1f"  $corner [sta::worst_slack -corner $corner -min]]
}

foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental

# Raw clock repeaters
# The controller flops sit on the raw clock beside their root gate, and the pin buffer drives that net
# from the clock pin. In run 16 the core_clk pin lay 66 um from its controller, and five controller
# flops saw 66.3 ps of clock slew at TT against 60 ps. Registers on a pin buffer's net that stand more
# than 20 um from it get a repeater of their own beside them; the root gate stays on the pin net.
set dbu [$block getDbUnitsPerMicron]
set raw_repeaters 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *_pin_buffer* [[$driver getInst] getName]]} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set registers {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend registers $iterm
        incr sum_x $x
        incr sum_y $y
    }
    if {[llength $registers] == 0} continue
    set x [expr {$sum_x / double([llength $registers])}]
    set y [expr {$sum_y / double([llength $registers])}]
    if {abs($x - $driver_x) + abs($y - $driver_y) < 20 * $dbu} continue
    set pins {}
    foreach iterm $registers {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $pins \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name raw_clock_repeater -net_name raw_clock_net
    [[lindex $registers 0] getNet] setSigType CLOCK
    puts [format "NOTE raw clock repeater for %d registers on %s, %.1f um from its pin buffer" [llength $registers] \
        [$net getName] [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]]
    incr raw_repeaters
}
puts "FIGURE eco_fix_raw_clock_repeaters $raw_repeaters"

# A net can come out of the first repair's reroute over the slew limit (run 16: one pin at 348 ps at
# SS), so slew is repaired again with the first repair's 20% margin. Setup is repaired by sizing and
# threshold swaps, since the routed database gives the buffering no tree. Run 13's sign-off read
# -7.9 ps at SS from evt_ready, where its own extraction read +3.3 ps, so the margin is 10 ps.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 5 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
if {[catch {repair_timing -hold -hold_margin 12 -setup_margin 5 -max_buffer_percent 1} message]} {
    puts "NOTE hold repair stopped: $message"
}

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

set changed_insts 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lrange $before($name) 0 1] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        incr changed_insts
    }
}
puts "FIGURE eco_fix_changed_instances $changed_insts"

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

# As in the first repair, every signal wire is taken off and routed again from the updated guides.
global_route -end_incremental -congestion_report_file $build_dir/congestion_eco_fix.rpt
if {$changed_insts > 0} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set stage_start [clock seconds]
    detailed_route \
        -output_drc      $build_dir/eco_fix_drc.rpt \
        -droute_end_iter 64 \
        -verbose         1
    puts "FIGURE eco_fix_detailed_route_s [expr {[clock seconds] - $stage_start}]"

    set drc_report [open $build_dir/eco_fix_drc.rpt r]
    set markers [regexp -all -line {^\s*violation type:} [read $drc_report]]
    close $drc_report
    puts "FIGURE eco_fix_router_violations $markers"
}
write_db $build_dir/eco_fix.odb

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_fix_after.spef
read_spef $build_dir/eco_fix_after.spef
foreach corner {SS FF} {
    puts [format "FIGURE eco_fix_after_setup_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts [format "FIGURE eco_fix_after_hold_wns_%s_ps %.1f"  $corner [sta::worst_slack -corner $corner -min]]
}
puts "FIGURE eco_fix_after_slew_violations [sta::max_slew_violation_count]"
set report $build_dir/eco_fix_timing.rpt
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
