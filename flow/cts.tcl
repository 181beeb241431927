# ----------------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clock pins, post-tree repair
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

# Tree settings; the environment can override them for a trial run in another build folder.
proc cts_setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set macro_clock_lead_ps [cts_setting MACRO_CLOCK_LEAD_PS 30]
set clock_vt       [cts_setting CTS_VT SL]
set clock_buffers  {}
foreach size {BUFx4 BUFx8 BUFx12 BUFx16f} {
    lappend clock_buffers ${size}_ASAP7_75t_$clock_vt
}
set root_buffer    BUFx16f_ASAP7_75t_$clock_vt
set balance_levels [cts_setting CTS_BALANCE_LEVELS 1]
set cluster_size   [cts_setting CTS_CLUSTER_SIZE 32]
set cluster_um     [cts_setting CTS_CLUSTER_DIAMETER 30]
set buffer_um      [cts_setting CTS_BUFFER_DISTANCE 60]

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
source flow/wire_rc.tcl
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

# The wrappers instantiate RVT cells. Their twins in the tree's flavour take over 100 ps off the gate
# and mux at SS. The correlator's gate and its copies drive their registers without a tree below them,
# so they are ICGx4.
set db  [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach {inst_name master_name} {
    u_core_ctrl.u_gate.u_cell            ICGx2
    u_rx_ctrl.u_gate.u_cell              ICGx2
    u_core_path.u_correlator_gate.u_cell ICGx4
    u_core_ctrl.u_mux.u_cell             AO22x2
    u_rx_ctrl.u_mux.u_cell               AO22x2
    u_apb_mux.u_cell                     AO22x2
} {
    [$block findInst $inst_name] swapMaster [$db findMaster ${master_name}_ASAP7_75t_$clock_vt]
}

# The placer pulls the controllers toward the scan_clk pin on the west edge: run 12's stood 80 um west of
# the middle, which cost about 90 ps of insertion in every domain. They are moved to the middle of the
# core, where each tree has its root, and legalized there.
set core_box [$block getCoreArea]
set middle_x [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
set middle_y [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
foreach inst [$block getInsts] {
    if {[regexp {^(u_core_ctrl|u_rx_ctrl|u_apb_mux)\.} [$inst getName]]} {
        $inst setLocation $middle_x $middle_y
        $inst setPlacementStatus PLACED
    }
}
detailed_placement

# A buffer at each clock pin keeps the port's driver off the long wire to the controllers.
set core_box [$block getCoreArea]
foreach port {core_clk rx_clk pclk scan_clk} {
    set box [[$block findBTerm $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x [expr {min(max($x, [$core_box xMin] / double($dbu) + 1), [$core_box xMax] / double($dbu) - 3)}]
    set y [expr {min(max($y, [$core_box yMin] / double($dbu) + 1), [$core_box yMax] / double($dbu) - 1)}]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_$clock_vt -net $port -location [list $x $y] \
        -buffer_name ${port}_pin_buffer -net_name ${port}_pin
}

# A unit clock gate far from its controller starts its branch late, and the builder then delays the whole
# domain to match: seven delay buffers after the core mux in one trial. With clone_gates set, the gate is
# copied once for each group of its registers, and every copy drives its group as a leaf driver of the
# domain's tree; otherwise the gate is moved beside its domain's mux, so that its branch
# starts at the root. The enable comes from a register and has a whole cycle to cross.
set clone_gates [cts_setting CTS_CLONE_GATES 1]
set gate_clones 0
foreach {gate_name mux_name} {u_core_path.u_correlator_gate.u_cell u_core_ctrl.u_mux.u_cell} {
    set gate [$block findInst $gate_name]
    if {!$clone_gates} {
        lassign [[$block findInst $mux_name] getLocation] x y
        $gate setLocation $x [expr {$y + [[$gate getMaster] getHeight]}]
        $gate setPlacementStatus PLACED
        continue
    }

    # Groups: strips of one cluster width, cut along y into runs of at most one cluster
    set strips {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        dict lappend strips [expr {int($x / ($cluster_um * $dbu))}] [list $iterm $x $y]
    }
    set groups {}
    foreach strip [dict keys $strips] {
        set members [lsort -integer -index 2 [dict get $strips $strip]]
        set count   [expr {int(ceil([llength $members] / double($cluster_size)))}]
        set size    [expr {int(ceil([llength $members] / double($count)))}]
        for {set first 0} {$first < [llength $members]} {incr first $size} {
            lappend groups [lrange $members $first [expr {$first + $size - 1}]]
        }
    }

    set first_group 1
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach member $group {
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            set sum_y [expr {$sum_y + [lindex $member 2]}]
        }
        if {$first_group} {
            set copy $gate
            set first_group 0
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] ${gate_name}_copy$gate_clones]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set output [odb::dbNet_create $block ${gate_name}_copy${gate_clones}_clk]
            $output setSigType CLOCK
            [$copy findITerm GCLK] connect $output
            foreach member $group {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $output
            }
            incr gate_clones
        }
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
    }
}
puts "FIGURE unit_gate_copies $gate_clones"
if {$gate_clones} {
    global_connect
}

# The builder roots each tree at its sinks' centre, which the mux reached over up to 60 um of wire. A
# root buffer beside each mux drives that wire. The core mux drives its east and west trunks instead.
# The root buffers are BUFx12f: with BUFx24, whose larger stages are slower, rx read 350.5 ps in
# shift at SS on run 20b's tree, and 343.1 ps with BUFx12f.
foreach mux_name {u_rx_ctrl.u_mux.u_cell u_apb_mux.u_cell} {
    set mux [$block findInst $mux_name]
    lassign [$mux getLocation] x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$clock_vt -net [get_nets -of_objects [get_pins $mux_name/Y]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name [string map {.u_cell {} . _} $mux_name]_root -net_name [string map {.u_cell {} . _} $mux_name]_root_net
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
# Trunks
# ----------------------------------------------------------------------------

source flow/clock_trunks.tcl

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tree is built of SLVT buffers, which take about a quarter off each stage at SS against LVT and
# bring the insertion within 350 ps. The builder's own rule would be taken off again by the repair
# below (ODB-0445), so trunks get their rule after the tree is built.
set cts_start [clock seconds]
set cts_args [list \
    -buf_list                     $clock_buffers \
    -root_buf                     $root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size         $cluster_size \
    -sink_clustering_max_diameter $cluster_um \
    -distance_between_buffers     $buffer_um \
    -apply_ndr                    none \
    -clk_nets                     [join $clock_tree_nets] \
    -repair_clock_nets]
if {$balance_levels} {
    lappend cts_args -balance_levels
}

# Most rx sinks lie west of the root. With the builder's default balance of sink counts between branches,
# west clusters hung on east branches 100 um away; a looser balance took the rx insertion from 392 to
# 359 ps at SS in a trial on run 10's placement.
lappend cts_args -clustering_unbalance_ratio [cts_setting CTS_UNBALANCE_RATIO 0.85]
lappend cts_args {*}[cts_setting CTS_EXTRA {}]
clock_tree_synthesis {*}$cts_args
foreach inst $tree_roots {
    $inst setPlacementStatus PLACED
}
puts "FIGURE cts_build_s [expr {[clock seconds] - $cts_start}]"

# ----------------------------------------------------------------------------
# Leaf split
# ----------------------------------------------------------------------------

# The builder puts the sinks left over from clustering into one last leaf, wherever they stand. One such
# leaf spanned 160 um, and another gave 296 ps of clock slew in run 09. The sinks of a leaf wider than
# two clusters are split into strips of one cluster's width, and each strip beyond the first gets a buffer
# of its own on the leaf's parent net, so that it stays at the leaf's depth.
set split_leaves 0
set split_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {[llength $sinks] < 2} continue
    set sinks [lsort -integer -index 1 $sinks]
    set low  [lindex $sinks 0 1]
    set high [lindex $sinks end 1]
    if {$high - $low <= 2 * $cluster_um * $dbu} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    lassign [[$driver getInst] getLocation] driver_x driver_y

    # Strips of one cluster width from the west; the strip holding the driver keeps it.
    set strips {}
    foreach sink $sinks {
        dict lappend strips [expr {int(([lindex $sink 1] - $low) / ($cluster_um * $dbu))}] $sink
    }
    set own [expr {int(($driver_x - $low) / ($cluster_um * $dbu))}]
    foreach strip [dict keys $strips] {
        if {$strip == $own} continue
        set members [dict get $strips $strip]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            set sum_y [expr {$sum_y + [lindex $member 2]}]
        }
        set name   "clock_split_${split_buffers}"
        set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $output
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $output
        }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        incr split_buffers
    }
    incr split_leaves
}
puts "FIGURE clock_leaves_split $split_leaves"
puts "FIGURE clock_split_buffers $split_buffers"
if {$split_buffers} {
    global_connect
    detailed_placement
}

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

# Nets of the tree that drive only other clock cells take the trunks' rule as well.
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
    if {!$leaf && [$net getNonDefaultRule] eq "NULL"} {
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
# SRAM clock pins
# ----------------------------------------------------------------------------

# Every SRAM input needs 50 ps of hold. Each macro clock pin gets a buffer of its own beside it, fed
# from the tree net macro_feed_levels above its nearest leaf, and the balancing below sets it
# macro_clock_lead_ps ahead of its registers, inside the domain's skew window. A macro clock pin takes
# 25 fF, which slowed the other branches of a tree net by up to 90 ps when hung on it directly.
set macro_feed_levels [cts_setting MACRO_FEED_LEVELS 2]

proc upper_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return $net
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    return [expr {$upper eq "NULL" ? $net : $upper}]
}

# The slice trees under the core taps are shallower than a tree of the whole domain, and a history
# bank fed two levels above its leaf was clocked after every register of its slice in a trial. Macros
# under a tap are fed one level higher.
proc under_tap {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        if {[string match core_clk_tap* [[$driver getInst] getName]]} {
            return 1
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set pin_feeds {}
foreach entry $macro_clock_pins {
    set iterm [lindex $entry 0]
    set feed  [$iterm getNet]
    set levels [expr {$macro_feed_levels + [under_tap $feed]}]
    for {set level 0} {$level < $levels} {incr level} {
        set feed [upper_net $feed]
    }
    $iterm disconnect
    $iterm connect $feed
    lappend pin_feeds [list $iterm $feed]
}

# The resizer refuses to insert on nets edited since the last estimate (EST-0104).
estimate_parasitics -placement
set macro_sinks {}
foreach entry $pin_feeds {
    lassign $entry iterm feed
    set inst_name [[$iterm getInst] getName]
    set pin_name  [[$iterm getMTerm] getName]
    set box [$iterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin] + $dbu), [$core_box xMax] - 3 * $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin] + $dbu), [$core_box yMax] - $dbu)}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$clock_vt \
        -load_pins   [get_pins $inst_name/$pin_name] \
        -location    [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name macro_clock_buffer \
        -net_name    macro_clock
    dict set macro_sinks $inst_name/$pin_name 1
    puts "NOTE macro clock $inst_name/$pin_name fed from [$feed getName]"
}
puts "FIGURE macro_clock_buffers [dict size $macro_sinks]"

# ----------------------------------------------------------------------------
# Tree balancing
# ----------------------------------------------------------------------------

set balance_parasitics placement
source flow/clock_balance.tcl
detailed_placement
write_db $build_dir/cts_tree.odb
