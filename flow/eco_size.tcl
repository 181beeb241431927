# ----------------------------------------------------------------------------
# eco_size.tcl : last setup misses by buffer sizing on the extraction
# ----------------------------------------------------------------------------

# The resizer re-estimates every net that it touches from placement, which on a routed database misses
# long routed wires: in run 22 the fix stage's own estimate read +10.0 ps at SS and its extraction
# -54.9 ps, on a path whose wire buffer drives 100 um of routed wire. This stage therefore sizes up
# only the buffers and inverters on the paths that still miss at SS, judges each size on the routed
# extraction, whose wires the swap keeps, and routes again only the nets that the legalization moved.

set checkpoint $::env(BUILD_DIR)/eco_skew.odb
source flow/open_corners.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4-M7 0.20

set spef $build_dir/eco_fix_after.spef
read_constraints {read_spef $spef} constraints/flow_shift_ports.sdc

set setup_target_ps [expr {[info exists ::env(ECO_SIZE_SETUP_PS)] ? $::env(ECO_SIZE_SETUP_PS) : 5.0}]
set hold_floor_ps   5.0
set stage_floor_ps  40.0
set max_sizes       12

foreach corner {SS FF} {
    puts [format "FIGURE eco_size_before_setup_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts [format "FIGURE eco_size_before_hold_wns_%s_ps %.1f"  $corner [sta::worst_slack -corner $corner -min]]
}

foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
source flow/eco_routes.tcl
eco_routes_snapshot $block
global_route -start_incremental

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

set families {
    {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8}
}

# The next larger masters of a buffer or inverter, in the same threshold flavour.
proc larger_masters {master_name} {
    global families db
    if {![regexp {^(\w+?)_ASAP7_75t_(L|R|SL)$} $master_name -> base flavour]} {
        return {}
    }
    foreach family $families {
        set index [lsearch $family $base]
        if {$index < 0} continue
        set names {}
        foreach size [lrange $family [expr {$index + 1}] [expr {$index + 3}]] {
            set name ${size}_ASAP7_75t_$flavour
            if {[$db findMaster $name] ne "NULL"} {
                lappend names $name
            }
        }
        return $names
    }
    return {}
}

proc timing_state {} {
    list [sta::worst_slack -corner SS -max] [sta::worst_slack -corner SS -min] [sta::worst_slack -corner FF -min]
}

# Buffers and inverters of a path with their stage delay (from the point before), slowest first.
proc path_stages {path} {
    set stages {}
    set last_arrival ""
    foreach point [get_property $path points] {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$last_arrival ne "" && [get_property $pin direction] eq "output"} {
            set cell [get_cells -of_objects $pin]
            lappend stages [list $cell [expr {$arrival - $last_arrival}]]
        }
        set last_arrival $arrival
    }
    return [lsort -real -decreasing -index 1 $stages]
}

set sizes {}
set tried {}
set state [timing_state]
while {[lindex $state 0] < $setup_target_ps && [llength $sizes] < $max_sizes} {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    set best ""
    foreach stage [path_stages $path] {
        lassign $stage cell delay
        if {$delay < $stage_floor_ps} break
        set inst [sta::sta_to_db_inst $cell]
        if {[dict exists $tried [$inst getName]]} continue
        set from [[$inst getMaster] getName]
        foreach to [larger_masters $from] {
            $inst swapMaster [$db findMaster $to]
            set trial [timing_state]
            $inst swapMaster [$db findMaster $from]
            lassign $trial setup hold_ss hold_ff
            puts [format "NOTE eco_size: trial %s %s to %s (stage %.1f ps), setup %.1f ps at SS, hold %.1f / %.1f ps at SS / FF" \
                [$inst getName] $from $to $delay $setup $hold_ss $hold_ff]
            if {$setup <= [lindex $state 0] + 1.0} continue
            if {$hold_ss < min($hold_floor_ps, [lindex $state 1]) || $hold_ff < min($hold_floor_ps, [lindex $state 2])} continue
            if {$best eq "" || $setup > [lindex $best 3]} {
                set best [list $inst $from $to $setup]
            }
        }
    }
    if {$best eq ""} {
        puts "NOTE eco_size: no size mends [get_full_name [get_property $path endpoint]]"
        break
    }
    lassign $best inst from to
    $inst swapMaster [$db findMaster $to]
    dict set tried [$inst getName] 1
    set state [timing_state]
    lappend sizes [list [$inst getName] $from $to]
    puts [format "NOTE eco_size: %s %s to %s, setup %.1f ps at SS, hold %.1f / %.1f ps at SS / FF" \
        [$inst getName] $from $to {*}$state]
}

set file [open $build_dir/eco_size_swaps.txt w]
puts $file "# buffer and inverter sizes of the sizing stage (written by flow/eco_size.tcl)"
foreach entry $sizes {
    puts $file [join $entry "\t"]
}
close $file
puts "FIGURE eco_size_swaps [llength $sizes]"
foreach corner {SS FF} {
    puts [format "FIGURE eco_size_sized_setup_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts [format "FIGURE eco_size_sized_hold_wns_%s_ps %.1f"  $corner [sta::worst_slack -corner $corner -min]]
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only the sized cells may move, as in the fix stage.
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
global_route -end_incremental -congestion_report_file $build_dir/congestion_eco_size.rpt

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

if {[eco_routes_take_off $block eco_size $build_dir/eco_size_rerouted_nets.tsv] > 0} {
    eco_routes_detailed_route $block eco_size $build_dir/eco_size_rerouted_nets.tsv
    set drc_report [open $build_dir/eco_size_drc.rpt r]
    set markers [regexp -all -line {^\s*violation type:} [read $drc_report]]
    close $drc_report
    puts "FIGURE eco_size_router_violations $markers"
    set spef $build_dir/eco_size_after.spef
    set ::env(EXTRACT_DB)   $build_dir/eco_size.odb
    set ::env(EXTRACT_SPEF) $spef
    file delete $spef
    if {[catch {exec openroad -exit -no_init -threads $threads -log $build_dir/logs/eco_size_extract.log flow/extract.tcl 2>@1} message]
            || ![file exists $spef]} {
        error "eco_size: the extraction of $build_dir/eco_size.odb failed: $message"
    }
} else {
    write_db $build_dir/eco_size.odb
    file copy -force $build_dir/eco_fix_after.spef $build_dir/eco_size_after.spef
    set spef $build_dir/eco_size_after.spef
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

read_spef $spef
foreach corner {SS FF} {
    puts [format "FIGURE eco_size_after_setup_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts [format "FIGURE eco_size_after_hold_wns_%s_ps %.1f"  $corner [sta::worst_slack -corner $corner -min]]
}
puts "FIGURE eco_size_after_slew_violations [sta::max_slew_violation_count]"
set report $build_dir/eco_size_timing.rpt
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
