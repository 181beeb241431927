# ----------------------------------------------------------------------------
# eco_vt.tcl : setup by threshold swaps on the routed database, without a reroute
# ----------------------------------------------------------------------------

# Each repair stage before this one ends with a full reroute, and run 16 lost 35 ps of setup at SS in
# the first of them against the repair's own estimate. The three threshold flavours of a cell share one
# abstract (pins, blockages and size; only the implant layer differs), so a swap keeps every wire
# valid. This stage therefore swaps thresholds only, on the extracted parasitics of the last reroute,
# and routes nothing: its timing after the swaps is read on the same extraction and holds as routed.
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
read_spef $spef
read_sdc constraints/flow_shift_ports.sdc
read_spef $spef
foreach corner {SS FF} {
    puts [format "FIGURE eco_vt_before_setup_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts [format "FIGURE eco_vt_before_hold_wns_%s_ps %.1f"  $corner [sta::worst_slack -corner $corner -min]]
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

# The resizer marks the nets of a swapped cell for the global router, which must therefore be open; its
# incremental session is never closed, so no net is routed again. The margin is that of the fix stage,
# since sign-off has read up to 11 ps below the flow's own extraction.
# ECO_VT_SEQUENCE can name other moves, which is how the footprint check below is shown to fail.
set sequence [expr {[info exists ::env(ECO_VT_SEQUENCE)] ? $::env(ECO_VT_SEQUENCE) : "vt_swap"}]
set stage_start [clock seconds]
global_route -start_incremental
repair_timing -setup -sequence $sequence -setup_margin 10 -repair_tns 100 -max_passes 10 -skip_last_gasp
puts "FIGURE eco_vt_repair_s [expr {[clock seconds] - $stage_start}]"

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

# Every change must be a swap within one footprint, and no cell may come or go.
set swaps 0
set faults {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![info exists before($name)]} {
        lappend faults "new instance $name ($master)"
        continue
    }
    if {$before($name) ne $master} {
        if {[footprint $before($name)] ne [footprint $master]} {
            lappend faults "$name changed from $before($name) to $master"
        }
        incr swaps
    }
}
if {[llength [array names before]] != [llength [$block getInsts]]} {
    lappend faults "instance count changed from [llength [array names before]] to [llength [$block getInsts]]"
}
puts "FIGURE eco_vt_swaps $swaps"
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
        puts "FAIL $fault"
    }
    error "eco_vt: [llength $faults] changes are not threshold swaps, so the routes no longer hold"
}
write_db $build_dir/eco_vt.odb

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The resizer estimated the swapped cells' nets from global routes; the extraction is read again, since
# no wire has moved.
read_spef $spef
foreach corner {SS FF} {
    puts [format "FIGURE eco_vt_after_setup_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts [format "FIGURE eco_vt_after_hold_wns_%s_ps %.1f"  $corner [sta::worst_slack -corner $corner -min]]
}
puts "FIGURE eco_vt_after_slew_violations [sta::max_slew_violation_count]"
set report $build_dir/eco_vt_timing.rpt
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
