# ----------------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clock pins, post-tree repair
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

# Tree settings; the environment can override them for a trial run in another build folder.
proc cts_setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set macro_clock_lead_ps [cts_setting MACRO_CLOCK_LEAD_PS 60]
set clock_buffers  [cts_setting CTS_BUFFERS {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}]
set balance_levels [cts_setting CTS_BALANCE_LEVELS 1]
set cluster_size   [cts_setting CTS_CLUSTER_SIZE 24]
set cluster_um     [cts_setting CTS_CLUSTER_DIAMETER 40]

# ----------------------------------------------------------------------------
# Views at both corners
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl

# Hold is repaired at SS and FF together. The SRAM views are typical only, so both corners read them.
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat $cell_libs($corner) $macro_libs] {
        read_liberty -corner $corner $lib
    }
}

set checkpoint [expr {[info exists ::env(PLACE_ODB)] ? $::env(PLACE_ODB) : "$build_dir/place.odb"}]
read_db $checkpoint
read_sdc $sdc_file

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set_timing_derate -early [expr {1.0 - $ocv_derate}] -cell_delay
set_timing_derate -late  [expr {1.0 + $ocv_derate}] -cell_delay
set_timing_derate -early [expr {1.0 - $ocv_derate}] -net_delay
set_timing_derate -late  [expr {1.0 + $ocv_derate}] -net_delay
foreach macro $macro_names {
    set_timing_derate -early [expr {1.0 - $sram_derate}] -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  [expr {1.0 + $sram_derate}] -cell_delay [get_lib_cells */$macro]
}

set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Controller cells and clock pin buffers
# ----------------------------------------------------------------------------

# The wrappers instantiate RVT cells. Their LVT twins of the same function take about 100 ps off the
# gate and mux at SS.
set db  [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach {inst_name master_name} {
    u_core_ctrl.u_gate.u_cell ICGx2_ASAP7_75t_L
    u_rx_ctrl.u_gate.u_cell   ICGx2_ASAP7_75t_L
    u_core_ctrl.u_mux.u_cell  AO22x2_ASAP7_75t_L
    u_rx_ctrl.u_mux.u_cell    AO22x2_ASAP7_75t_L
    u_apb_mux.u_cell          AO22x2_ASAP7_75t_L
} {
    [$block findInst $inst_name] swapMaster [$db findMaster $master_name]
}

# A buffer at each clock pin keeps the port's driver off the long wire to the controllers.
set core_box [$block getCoreArea]
foreach port {core_clk rx_clk pclk scan_clk} {
    set box [[$block findBTerm $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x [expr {min(max($x, [$core_box xMin] / double($dbu) + 1), [$core_box xMax] / double($dbu) - 3)}]
    set y [expr {min(max($y, [$core_box yMin] / double($dbu) + 1), [$core_box yMax] / double($dbu) - 1)}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $port -location [list $x $y] \
        -buffer_name ${port}_pin_buffer -net_name ${port}_pin
}
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the macros on a macro tree of their own, which clocks them well ahead of
# their registers. Each macro clock pin is taken off its net here and later joins a leaf net of the
# registers that shared that net.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[lsearch -exact {clk wclk rclk} [[$iterm getMTerm] getName]] < 0} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set registers {}
        foreach sink [$net getITerms] {
            set master [[$sink getInst] getMaster]
            if {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]] && [$sink isInputSignal]} {
                lappend registers [$sink getInst] [[$sink getMTerm] getName]
            }
        }
        if {[llength $registers] == 0} {
            puts "NOTE [$inst getName]/[[$iterm getMTerm] getName] shares its clock net with no register and stays on the tree"
            continue
        }
        lappend macro_clock_pins [list $iterm $registers]
        $iterm disconnect
    }
}
puts "FIGURE sram_clock_pins_moved [llength $macro_clock_pins]"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# LVT buffers give the flops' flavour to the whole tree. The builder's own rule would be taken off again
# by the repair below (ODB-0445), so trunks get their rule after the tree is built.
set cts_start [clock seconds]
set cts_args [list \
    -buf_list                     $clock_buffers \
    -root_buf                     BUFx16f_ASAP7_75t_L \
    -sink_clustering_enable \
    -sink_clustering_size         $cluster_size \
    -sink_clustering_max_diameter $cluster_um \
    -apply_ndr                    none \
    -repair_clock_nets]
if {$balance_levels} {
    lappend cts_args -balance_levels
}
clock_tree_synthesis {*}$cts_args
puts "FIGURE cts_build_s [expr {[clock seconds] - $cts_start}]"

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# The leaf net chosen is the one whose buffer stands nearest the macro's clock pin, so that the added
# wire is short and the macro is clocked with its registers.
foreach entry $macro_clock_pins {
    lassign $entry iterm registers
    set pin_box [$iterm getBBox]
    set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest     ""
    set nearest_gap 0
    foreach {inst pin} $registers {
        set leaf   [[$inst findITerm $pin] getNet]
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] x y
        set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest     $leaf
            set nearest_gap $gap
        }
    }
    $iterm connect $nearest
}

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Nets of the tree that drive only other clock cells carry the trunks: double spacing there. Wires of
# double width on M5 gave 18 of run 04's 28 router violations (Rect Only), so the width stays single.
set widths   {}
set spacings {}
foreach layer_name {M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    lappend widths   $layer_name [expr {1.0 * [$layer getWidth] / $dbu}]
    lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_rule [$block findNonDefaultRule clock_trunk]

set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach sink [$net getITerms] {
        if {[$sink isOutputSignal]} continue
        if {[[[$sink getInst] getMaster] isBlock] || [[[$sink getInst] getMaster] isSequential]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        $net setNonDefaultRule $trunk_rule
        incr trunk_nets
    }
}
puts "FIGURE clock_trunk_nets $trunk_nets"

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

# Port budgets follow the tree, so the constraints are read again once it exists.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins ahead of their registers
# ----------------------------------------------------------------------------

# Every SRAM input needs 50 ps of hold, and on a leaf of the register tree each one took about five
# delay cells. Each macro clock pin therefore gets a buffer of its own beside it, fed from the tree net
# whose buffer stands nearest among those clocked early enough for the macro to lead its leaf by
# macro_clock_lead_ps at SS, below the same clock gate or mux. A macro clock pin takes 25 fF: hung on a
# tree net without its buffer, it slowed that net's other branches by up to 90 ps. The lead stays well
# inside the 218 ps from the macro clock to its read data.
proc clock_pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

proc buffer_tree_nets {net} {
    set nets [list $net]
    foreach sink [$net getITerms] {
        if {[$sink isOutputSignal]} continue
        set inst [$sink getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            lappend nets {*}[buffer_tree_nets $output]
        }
    }
    return $nets
}

# The macro's own buffer and its wire take about macro_buffer_ps at SS.
set macro_buffer_ps 40
set lead_low  [expr {$macro_clock_lead_ps + $macro_buffer_ps}]
set lead_high [expr {$lead_low + 80}]
set pin_targets {}
foreach entry $macro_clock_pins {
    set iterm  [lindex $entry 0]
    set leaf   [$iterm getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf_arrival [clock_pin_arrival $driver]

    set top $leaf
    while {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set upper [[[$driver getInst] findITerm A] getNet]
        if {$upper eq "NULL" || [$upper getFirstOutput] eq "NULL"} break
        set top    $upper
        set driver [$upper getFirstOutput]
    }

    set pin_box [$iterm getBBox]
    set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set target  ""
    set lead    0.0
    set gap     0
    foreach net [buffer_tree_nets $top] {
        set net_driver [$net getFirstOutput]
        if {$net_driver eq "NULL"} continue
        set net_lead [expr {$leaf_arrival - [clock_pin_arrival $net_driver]}]
        if {$net_lead < $lead_low || $net_lead > $lead_high} continue
        lassign [[$net_driver getInst] getLocation] x y
        set net_gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$target eq "" || $net_gap < $gap} {
            set target $net
            set lead   $net_lead
            set gap    $net_gap
        }
    }
    if {$target eq ""} {
        set target $leaf
    }
    lappend pin_targets [list $iterm $target $lead $gap $pin_x $pin_y]
}

# The resizer refuses to insert on nets edited since the last estimate (EST-0104), so the pins move
# first and the buffers follow a new estimate.
foreach entry $pin_targets {
    lassign $entry iterm target
    $iterm disconnect
    $iterm connect $target
}
estimate_parasitics -placement

set macro_buffers 0
foreach entry $pin_targets {
    lassign $entry iterm target lead gap pin_x pin_y
    set inst_name [[$iterm getInst] getName]
    set pin_name  [[$iterm getMTerm] getName]
    set core_x [expr {min(max($pin_x, [$core_box xMin] + $dbu), [$core_box xMax] - 3 * $dbu)}]
    set core_y [expr {min(max($pin_y, [$core_box yMin] + $dbu), [$core_box yMax] - $dbu)}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
        -load_pins   [get_pins $inst_name/$pin_name] \
        -location    [list [expr {$core_x / double($dbu)}] [expr {$core_y / double($dbu)}]] \
        -buffer_name macro_clock_buffer_$macro_buffers \
        -net_name    macro_clock_$macro_buffers
    incr macro_buffers
    puts [format "NOTE macro clock %s/%s fed from %s, whose buffer leads the leaf by %.1f ps at SS and stands %.1f um away" \
        $inst_name $pin_name [$target getName] $lead [expr {$gap / double($dbu)}]]
}
puts "FIGURE macro_clock_buffers $macro_buffers"
detailed_placement
write_db $build_dir/cts_tree.odb
