# ----------------------------------------------------------------------------
# clock_trunks.tcl : scan_clk feed and core_clk trunks with taps
# ----------------------------------------------------------------------------

# Sourced by cts.tcl once the rx and apb muxes have their root buffers and the SRAM clock pins are off
# the tree. It leaves in clock_tree_nets the nets that the tree builder is to build: the core taps and
# the rx and apb roots. Nothing above them is handed to the builder, which
# would buffer the trunks again.

set feed_buffer    [cts_setting CTS_FEED_BUFFER BUFx12f]_ASAP7_75t_$clock_vt
set trunk_buffer   [cts_setting CTS_TRUNK_BUFFER BUFx16f]_ASAP7_75t_$clock_vt
set tap_buffer     BUFx16f_ASAP7_75t_$clock_vt
set feed_step_um   [cts_setting CTS_FEED_STEP 100]
set trunk_step_um  [cts_setting CTS_TRUNK_STEP 100]
set tap_width_um   [cts_setting CTS_TAP_WIDTH 65]
set trunk_offset_um [cts_setting CTS_TRUNK_OFFSET 3]

proc to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The net behind the root buffer that cts.tcl put beside a mux
proc root_net {mux_name} {
    set mux [[ord::get_db_block] findInst $mux_name]
    foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            return [[[$iterm getInst] getFirstOutput] getNet]
        }
    }
    error "no root buffer on $mux_name"
}

# A buffer at (x, y) um on net, driving a new clock net of its own
proc trunk_stage {master name net x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::trunk_segments $net $output
    return $output
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

set trunk_segments {}

# ----------------------------------------------------------------------------
# scan_clk feed
# ----------------------------------------------------------------------------

# The feed runs from the pin buffer along the pin's row to the muxes' column and up to them, cut by
# repeaters into equal steps of at most feed_step_um. Its stages are BUFx12f: on run 19's placement
# the feed read 112.4 ps at SS with them, 118.5 ps with BUFx16f and 131.5 ps with BUFx24, whose larger
# stages cost more delay than their drive saves on 76 um of wire.
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set scan_buffer [$iterm getInst]
    }
}
$scan_buffer swapMaster [[ord::get_db] findMaster $feed_buffer]
set scan_net  [[$scan_buffer findITerm Y] getNet]
set mux_loads   {}
set mux_x 0.0
set mux_y 0.0
foreach iterm [$scan_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend mux_loads $iterm
    lassign [[$iterm getInst] getLocation] x y
    set mux_x [expr {$mux_x + [to_um $x]}]
    set mux_y [expr {$mux_y + [to_um $y]}]
}
set mux_x [expr {$mux_x / [llength $mux_loads]}]
set mux_y [expr {$mux_y / [llength $mux_loads]}]
lassign [$scan_buffer getLocation] start_x start_y
set start_x [to_um $start_x]
set start_y [to_um $start_y]

set run_x  [expr {abs($mux_x - $start_x)}]
set run_y  [expr {abs($mux_y - $start_y)}]
set length [expr {$run_x + $run_y}]
set feed_steps [expr {max(1, int(ceil($length / $feed_step_um)))}]
set feed_net $scan_net
for {set stage 1} {$stage < $feed_steps} {incr stage} {
    set along [expr {$length * $stage / $feed_steps}]
    if {$along <= $run_x} {
        set x [expr {$start_x + ($mux_x > $start_x ? 1 : -1) * $along}]
        set y $start_y
    } else {
        set x $mux_x
        set y [expr {$start_y + ($mux_y > $start_y ? 1 : -1) * ($along - $run_x)}]
    }
    set feed_net [trunk_stage $feed_buffer scan_clk_feed_$stage $feed_net $x $y]
    puts [format "NOTE scan_clk feed stage %d at (%.1f, %.1f)" $stage $x $y]
}
move_loads $mux_loads $feed_net
puts [format "FIGURE scan_clk_feed_um %.1f" $length]
puts "FIGURE scan_clk_feed_repeaters [expr {$feed_steps - 1}]"

# ----------------------------------------------------------------------------
# core_clk trunks
# ----------------------------------------------------------------------------

# The core sinks are cut into slices of tap_width_um across the core. Each slice gets a tap buffer on
# the trunk at its sinks' mean x, and the builder grows that slice's tree from the tap. The east and
# west trunks start beside the core mux, each with a driver of its own, and run along the strip under
# the history banks with a trunk buffer every trunk_step_um at most. The drivers are BUFx12f, as in the
# feed: with their smaller input and stages the core's shift insertion read 1.5 ps less in run 20b.
set core_mux [$block findInst u_core_ctrl.u_mux.u_cell]
set core_root_net [[$core_mux findITerm Y] getNet]
lassign [$core_mux getLocation] root_x root_y
set root_x [to_um $root_x]
set root_y [to_um $root_y]

set bank_bottom [to_um [$core_box yMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set bank_bottom [expr {min($bank_bottom, [to_um [[$inst getBBox] yMin]])}]
    }
}
set trunk_y [expr {$bank_bottom - $macro_halo_um - $trunk_offset_um}]

set core_x0 [to_um [$core_box xMin]]
set slices  [expr {max(1, int(round(([to_um [$core_box xMax]] - $core_x0) / $tap_width_um)))}]
set slice_width [expr {([to_um [$core_box xMax]] - $core_x0) / $slices}]
# The correlator's gate copies of a slice take a tap of their own. On a tap with registers, the builder
# would put the gates ahead of a buffer of its own that takes the registers, one stage more for every
# register of the slice.
set slice_sinks [dict create]
foreach iterm [$core_root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set slice [expr {min($slices - 1, int(([to_um $x] - $core_x0) / $slice_width))}]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set slice gates_$slice
    }
    dict lappend slice_sinks $slice [list $iterm [to_um $x] [to_um $y]]
}

# Taps west and east of the root, nearest first
set sides {west {} east {}}
foreach slice [dict keys $slice_sinks] {
    set members [dict get $slice_sinks $slice]
    set sum_x 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
    }
    set tap_x [expr {$sum_x / [llength $members]}]
    set side [expr {$tap_x < $root_x ? "west" : "east"}]
    dict lappend sides $side [list $slice $tap_x]
}
dict set sides west [lsort -real -decreasing -index 1 [dict get $sides west]]
dict set sides east [lsort -real -increasing -index 1 [dict get $sides east]]

# Each trunk is cut into equal steps of at most trunk_step_um up to its farthest tap, and a tap hangs on
# the step that holds it.
set clock_tree_nets {}
set tree_roots {}
set trunk_buffers 0
foreach side {west east} {
    set taps [dict get $sides $side]
    if {[llength $taps] == 0} continue
    set direction [expr {$side eq "west" ? -1 : 1}]
    set reach     [expr {abs([lindex $taps end 1] - $root_x)}]
    set steps     [expr {max(1, int(ceil($reach / $trunk_step_um)))}]
    set step_um   [expr {$reach / $steps}]
    set step_nets {}
    set net       $core_root_net
    for {set step 0} {$step < $steps} {incr step} {
        set x   [expr {$root_x + $direction * $step * $step_um}]
        set y   [expr {$step == 0 ? $root_y : $trunk_y}]
        set master [expr {$step == 0 ? $feed_buffer : $trunk_buffer}]
        set net [trunk_stage $master core_clk_trunk_${side}_$step $net $x $y]
        lappend step_nets $net
        incr trunk_buffers
    }
    foreach tap $taps {
        lassign $tap slice tap_x
        set step    [expr {min($steps - 1, int(abs($tap_x - $root_x) / $step_um))}]
        set tap_net [trunk_stage $tap_buffer core_clk_tap_$slice [lindex $step_nets $step] $tap_x $trunk_y]
        set members [dict get $slice_sinks $slice]
        move_loads [lmap member $members {lindex $member 0}] $tap_net
        lappend clock_tree_nets [$tap_net getName]
        lappend tree_roots [[$tap_net getFirstOutput] getInst]
        puts [format "NOTE core_clk tap %s at (%.1f, %.1f): %d sinks behind %d trunk buffers" \
            $slice $tap_x $trunk_y [llength $members] [expr {$step + 1}]]

        # The correlator's gate copies drive their registers directly. A tree of their own put two buffer
        # stages below each copy, and those registers then set the late edge that every other subtree of
        # the domain was balanced to (core at 353.2 ps in shift at SS on run 25's placement, 337.3 ps
        # without them).
    }
}
puts "FIGURE core_clk_trunk_buffers $trunk_buffers"
puts "FIGURE core_clk_taps [llength $tree_roots]"

foreach mux_name {u_rx_ctrl.u_mux.u_cell u_apb_mux.u_cell} {
    set net [root_net $mux_name]
    lappend clock_tree_nets [$net getName]
    lappend tree_roots [[$net getFirstOutput] getInst]
}

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Double width where a layer's width table holds it, and double spacing. ASAP7 accepts 0.024 um and then
# 0.120 um on M4 and M5, 0.032 um and then 0.160 um on M6 and M7, so every clock layer stays at single
# width: wires of double width on M5 gave 18 of run 04's 28 router violations (Rect Only).
proc legal_widths {layer} {
    set widths {}
    foreach rule [$layer getTechLayerWidthTableRules] {
        set table [$rule getWidthTable]
        for {set i 0} {$i < [::grt::vector_int_size $table]} {incr i} {
            lappend widths [::grt::vector_int_get $table $i]
        }
    }
    return $widths
}

set widths   {}
set spacings {}
foreach layer_name {M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set width [$layer getWidth]
    set legal [legal_widths $layer]
    if {[llength $legal] == 0 || [lsearch -exact $legal [expr {2 * $width}]] >= 0} {
        set width [expr {2 * $width}]
    }
    lappend widths   $layer_name [expr {double($width) / $dbu}]
    lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_segments [lsort -unique $trunk_segments]
foreach net $trunk_segments {
    $net setNonDefaultRule $trunk_rule
}
puts "FIGURE clock_trunk_rule_nets [llength $trunk_segments]"

detailed_placement

# The builder moves the driver of each net that it is given to the middle of that net's sinks, as it
# does with a clock gate, which took the apb root buffer 95 um from its mux in a trial. The roots are
# held in place until the trees are built.
foreach inst $tree_roots {
    $inst setPlacementStatus LOCKED
}
