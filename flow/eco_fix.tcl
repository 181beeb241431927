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
read_constraints {read_spef $build_dir/eco_after.spef} constraints/flow_shift_ports.sdc
foreach corner {SS FF} {
    puts [format "FIGURE eco_fix_before_setup_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts [format "FIGURE eco_fix_before_hold_wns_%s_ps %.1f"  $corner [sta::worst_slack -corner $corner -min]]
}

foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
source flow/eco_routes.tcl
eco_routes_snapshot $block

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

# Clock leaf repeaters
# In run 17, six rx registers stood 25 um from the rest of their leaf net (clock_split_5_net), on a
# branch routed on M2 to M4, and saw 75.8 ps of clock slew at TT (79.0 ps at SS on the flow's
# extraction) against 60 ps, while the driver's output slew was 14.6 ps: the branch's wire sets it,
# so no swap of the driver can mend it. Register clock pins over CLOCK_REPEATER_SLEW_PS at SS (58 ps,
# about 54 to 56 ps at TT on run 17's leaves) get a repeater beside them on their net, which drives
# them alone. SRAM clock pins are not registers and keep their buffers.
set clock_repeater_slew [expr {[info exists ::env(CLOCK_REPEATER_SLEW_PS)] ? $::env(CLOCK_REPEATER_SLEW_PS) : 58.0}]
set slow_clock_pins {}
set clock_sink_pins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        incr clock_sink_pins
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $clock_repeater_slew} {
            dict lappend slow_clock_pins [[$iterm getNet] getName] [list $pin $inst $slew]
        }
    }
}
puts "FIGURE eco_fix_register_clock_pins $clock_sink_pins"
if {$clock_sink_pins == 0} {
    error "eco_fix: no register clock pin was read"
}
set clock_repeaters 0
dict for {net_name entries} $slow_clock_pins {
    set pins {}
    set sum_x 0
    set sum_y 0
    set worst 0.0
    foreach entry $entries {
        lassign $entry pin inst slew
        lassign [$inst getLocation] x y
        lappend pins $pin
        incr sum_x $x
        incr sum_y $y
        set worst [expr {max($worst, $slew)}]
    }
    set x [expr {$sum_x / double([llength $pins]) / $dbu}]
    set y [expr {$sum_y / double([llength $pins]) / $dbu}]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $pins -location [list $x $y] \
        -buffer_name clock_leaf_repeater -net_name clock_leaf_net
    puts [format "NOTE clock leaf repeater for %d registers on %s, worst %.1f ps at SS" [llength $pins] $net_name $worst]
    incr clock_repeaters
}
foreach net [$block getNets] {
    if {[string match clock_leaf_net* [$net getName]]} {
        $net setSigType CLOCK
    }
}
puts "FIGURE eco_fix_clock_leaf_repeaters $clock_repeaters"

# Slow pins on the extraction
# The resizer judges the routed database by wire load models (EST-0027), so it leaves pins whose slew
# comes from the routed wire: in run 17 it left fanout7785/A at 348 ps at SS behind 92 um of wire from
# a BUFx5, whose own output was at 109 ps, and after the reroute commit_reg/D at 321 ps behind a
# NOR2x1 whose output was at 313 ps. Pins over 80% of the 320 ps limit on the extraction are mended
# here by their cause: where the wire adds more than 100 ps, a buffer halfway from the driver takes
# the slow loads; where the driver's own output is over the mark, it takes its fastest flavour.
set slew_mark [expr {0.8 * 320.0}]
set slow_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set output [$net getFirstOutput]
    if {$output eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0 || [llength $loads] >= 24} continue
    set slow {}
    foreach iterm $loads {
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        if {[string is double -strict $slew] && $slew > $slew_mark} {
            lappend slow [list $iterm $slew]
        }
    }
    if {[llength $slow]} {
        lappend slow_nets [list $net $output $slow]
    }
}
set wire_splits 0
set driver_swaps 0
foreach entry $slow_nets {
    lassign $entry net output slow
    set driver [$output getInst]
    set driver_pin [get_pins [$driver getName]/[[$output getMTerm] getName]]
    set driver_slew [get_property $driver_pin slew_max]
    set far {}
    set worst 0.0
    foreach item $slow {
        lassign $item iterm slew
        set worst [expr {max($worst, $slew)}]
        if {$slew - $driver_slew > 100.0} {
            lappend far $iterm
        }
    }
    if {[llength $far]} {
        lassign [$driver getLocation] driver_x driver_y
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach iterm $far {
            lassign [[$iterm getInst] getLocation] x y
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {($driver_x + $sum_x / double([llength $far])) / 2.0 / $dbu}]
        set y [expr {($driver_y + $sum_y / double([llength $far])) / 2.0 / $dbu}]
        puts [format "NOTE wire split on %s: %d of %d loads, %.1f ps against %.1f ps at the driver" \
            [$net getName] [llength $far] [expr {[llength [$net getITerms]] - 1}] $worst $driver_slew]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $pins -location [list $x $y] \
            -buffer_name wire_split -net_name wire_split_net
        incr wire_splits
    } elseif {$driver_slew > $slew_mark && [regsub {_ASAP7_75t_(L|R)$} [[$driver getMaster] getName] {_ASAP7_75t_SL} fast]
              && [llength [get_lib_cells -quiet */$fast]]} {
        replace_cell [$driver getName] $fast
        puts [format "NOTE driver %s of %s to %s: %.1f ps at its output" [$driver getName] [$net getName] $fast $driver_slew]
        incr driver_swaps
    }
}
puts "FIGURE eco_fix_wire_splits $wire_splits"
puts "FIGURE eco_fix_slew_driver_swaps $driver_swaps"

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

# As in the first repair, only the routes that the fixes broke are taken off and routed again.
foreach corner {SS FF} {
    puts [format "FIGURE eco_fix_repaired_setup_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts [format "FIGURE eco_fix_repaired_hold_wns_%s_ps %.1f"  $corner [sta::worst_slack -corner $corner -min]]
}
global_route -end_incremental -congestion_report_file $build_dir/congestion_eco_fix.rpt

# The route runs in a session of its own, which writes eco_fix.odb (flow/eco_routes.tcl).
if {[eco_routes_take_off $block eco_fix $build_dir/eco_fix_rerouted_nets.tsv] > 0} {
    eco_routes_detailed_route $block eco_fix $build_dir/eco_fix_rerouted_nets.tsv

    set drc_report [open $build_dir/eco_fix_drc.rpt r]
    set markers [regexp -all -line {^\s*violation type:} [read $drc_report]]
    close $drc_report
    puts "FIGURE eco_fix_router_violations $markers"
} else {
    set lost [eco_routes_unrouted $block eco_fix]
    if {[llength $lost]} {
        error "eco_fix: [llength $lost] nets without a wire, first [lindex $lost 0]"
    }
    write_db $build_dir/eco_fix.odb
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set ::env(EXTRACT_DB)   $build_dir/eco_fix.odb
set ::env(EXTRACT_SPEF) $build_dir/eco_fix_after.spef
file delete $build_dir/eco_fix_after.spef
if {[catch {exec openroad -exit -no_init -threads $threads -log $build_dir/logs/eco_fix_extract.log flow/extract.tcl 2>@1} message]
        || ![file exists $build_dir/eco_fix_after.spef]} {
    error "eco_fix: the extraction of $build_dir/eco_fix.odb failed: $message"
}
read_spef $build_dir/eco_fix_after.spef
foreach corner {SS FF} {
    puts [format "FIGURE eco_fix_after_setup_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts [format "FIGURE eco_fix_after_hold_wns_%s_ps %.1f"  $corner [sta::worst_slack -corner $corner -min]]
}
puts "FIGURE eco_fix_after_slew_violations [sta::max_slew_violation_count]"
set report $build_dir/eco_fix_timing.rpt
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
