# ----------------------------------------------------------------------------
# count_units.tcl : placed instances by unit of the architecture
# ----------------------------------------------------------------------------

source flow/settings.tcl
set database [expr {[info exists ::env(UNITS_DB)] ? $::env(UNITS_DB) : "$build_dir/place.odb"}]
read_db $database
set block [ord::get_db_block]
puts "NOTE database $database"

# ----------------------------------------------------------------------------
# Units by hierarchical prefix
# ----------------------------------------------------------------------------

# First match wins, so a unit inside another comes before it. A flop at a unit's output takes the name
# of the net in the level above, so those nets are listed with the unit that drives them.
set unit_prefixes {
    event_queue         {u_core_path.u_decision.u_stuck_queue. u_core_path.u_decision.u_class_queue.}
    decision            {u_core_path.u_decision.}
    bin_feed            {u_core_path.u_correlator.u_cur_feed. u_core_path.u_correlator.u_old_feed.}
    correlator          {u_core_path.u_correlator. u_core_path.u_correlator_gate. u_core_path.result_
                         u_core_path.job_start u_core_path.job_done u_core_path.correlator_}
    projection_builder  {u_core_path.u_proj_build. u_core_path.projection_incomplete u_core_path.job_
                         u_core_path.corr_data}
    history             {u_core_path.gen_stream[*].u_history. u_core_path.frame_ u_core_path.decided_frames
                         u_core_path.history_incomplete u_core_path.accept}
    top_glue            {u_core_path.}
    unpacker            {u_rx_path.u_unpack. gen_unfinished_sync[*].}
    stream_accumulators {u_rx_path.gen_stream[*].u_stream_acc.}
    tile_state          {u_rx_path.u_tile_state.}
    record_merge        {u_rx_path.}
    tile_fifo           {u_tile_fifo.}
    column_buffers      {gen_stream[*].u_col_buffer.}
    crossings           {u_rx_config. u_core_config. u_rx_status. u_core_status.}
    apb                 {u_apb.}
    clock_controllers   {u_core_ctrl. u_rx_ctrl. u_apb_mux.}
    reset_synchronizers {u_rx_reset. u_core_reset. u_apb_reset. u_*_reset_*_sync.}
}

# Top-level nets by the unit that drives them
set unit_nets {
    unpacker           {rx_status rx_frame_error rx_incomplete rx_overrun rx_unfinished rx_unfinished_in_core}
    stream_accumulators {line_write line_word line_data line_commit}
    record_merge       {push_record fifo_push}
    tile_fifo          {pop_record fifo_valid fifo_full}
    column_buffers     {line_valid line_read_data line_full}
    projection_builder {line_read line_read_word line_release}
    decision           {evt_valid evt_data core_status core_evt_overflow}
    top_glue           {fifo_pop core_incomplete scan_out_gate_*}
    apb                {apb_cfg_rx apb_cfg_rx_write apb_cfg_core apb_cfg_core_write apb_prdata apb_pready
                        apb_pslverr}
    crossings          {apb_rx_status apb_rx_flag apb_rx_current apb_core_status apb_core_flag apb_core_current
                        rx_cfg rx_cfg_load core_cfg core_cfg_load}
    reset_synchronizers {rx_reset core_reset apb_reset *_reset_in_*}
    clock_controllers  {core_domain_clk rx_domain_clk apb_domain_clk}
}

# Output ports by the unit that drives them
set unit_ports {
    decision  {evt_valid evt_data*}
    apb       {apb_prdata* apb_pready apb_pslverr}
    top_glue  {scan_out*}
}

set units {
    unpacker stream_accumulators tile_state record_merge tile_fifo column_buffers history bin_feed
    projection_builder correlator decision event_queue crossings apb clock_controllers reset_synchronizers
    top_glue
}

puts "NOTE prefixes, first match wins"
foreach {unit prefixes} $unit_prefixes {
    puts [format "PREFIX  %-20s %s" $unit [join $prefixes { }]]
}
foreach {unit nets} $unit_nets {
    puts [format "NET     %-20s %s" $unit [join $nets { }]]
}
foreach {unit ports} $unit_ports {
    puts [format "PORT    %-20s %s" $unit [join $ports { }]]
}

proc glob_of {text} {
    return [string map {[ \\[ ] \\]} $text]
}

proc unit_of_name {name} {
    foreach {unit prefixes} $::unit_prefixes {
        foreach prefix $prefixes {
            if {[string match [glob_of $prefix]* $name]} {
                return $unit
            }
        }
    }
    if {[string first . $name] >= 0} {
        return ""
    }
    regsub {(\[[0-9]+\])*(_reg)?$} $name {} stem
    foreach {unit nets} $::unit_nets {
        foreach net $nets {
            if {[string match $net $stem]} {
                return $unit
            }
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Classes by name and master
# ----------------------------------------------------------------------------

# Each rule is tried on every instance, and an instance that matches none or more than one fails.
# Names are those given by the placer, the tree builder, the project's tree script and the repairer. The
# tree builder appends the name of the clock net, which may be hierarchical.
set class_rules {
    fill        {master {FILLER* DECAP*}}
    taps        {master {TAPCELL*}      name {TAP_* PHY_EDGE_*}}
    clock_tree  {name {clkbuf* clkload* delaybuf* clock_balance* clock_split* macro_clock_buffer*
                       *_pin_buffer* *_root* scan_clk_feed* core_clk_trunk* core_clk_tap* raw_clock_repeater* clock_leaf_repeater*}}
    hold        {master {HB*}           name {hold*}}
    repair      {name {place* rebuffer* split* slew_split* fanout* wire* input* output* load_slew* clone* max_length*}}
    anonymous   {name {_[0-9]*}}
}
puts "NOTE classes by name or master"
foreach {class rule} $class_rules {
    puts [format "CLASS   %-12s %s" $class $rule]
}

set failures 0
set counts [dict create]
foreach unit $units {
    dict set counts $unit {logic 0 flops 0 macros 0}
}
foreach class {taps clock_tree hold repair fill} {
    dict set counts $class 0
}
set anonymous {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [string map {\\ {}} [$inst getName]]

    set matched {}
    foreach {class rule} $class_rules {
        set hit 0
        if {[dict exists $rule master]} {
            foreach pattern [dict get $rule master] {
                if {[string match $pattern $master_name]} { set hit 1 }
            }
        }
        if {[dict exists $rule name]} {
            foreach pattern [dict get $rule name] {
                if {[string match $pattern $name]} { set hit 1 }
            }
        }
        if {$hit} { lappend matched $class }
    }
    set unit [unit_of_name $name]
    if {$unit ne ""} {
        lappend matched unit
    }

    if {[llength $matched] == 0} {
        puts "FAIL unclassified instance $name ($master_name)"
        incr failures
        continue
    }
    if {[llength $matched] > 1} {
        puts "FAIL instance $name ($master_name) counted twice: [join $matched {, }]"
        incr failures
        continue
    }

    switch [lindex $matched 0] {
        anonymous {
            lappend anonymous $inst
        }
        unit {
            if {[$master isBlock]} {
                dict with counts $unit { incr macros }
            } elseif {[$master isSequential] && ![string match ICG* $master_name]} {
                dict with counts $unit { incr flops }
            } else {
                dict with counts $unit { incr logic }
            }
            set ::inst_unit([$inst getId]) $unit
        }
        default {
            dict incr counts [lindex $matched 0]
            set ::inst_unit([$inst getId]) [lindex $matched 0]
        }
    }
}

# ----------------------------------------------------------------------------
# Logic without a hierarchical name
# ----------------------------------------------------------------------------

# Mapped logic loses its module in the flattened netlist. A cell goes to the unit of the net it drives
# when that net kept a unit's name, and otherwise to the unit that most of its loads belong to, looking
# through repair and hold buffers and other unnamed logic, or to the unit of the output port it drives.
# Ties go to the unit listed first.
set by_net   0
set by_loads 0

proc load_unit {inst} {
    set id [$inst getId]
    if {[info exists ::inst_unit($id)]} {
        set unit $::inst_unit($id)
        if {$unit ni {repair hold}} {
            return $unit
        }
    }
    if {[info exists ::resolved($id)]} {
        return $::resolved($id)
    }
    set ::resolved($id) ""

    set votes [dict create]
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set net [$output getNet]
        if {$net eq "NULL"} continue
        if {![info exists ::inst_unit($id)]} {
            set unit [unit_of_name [string map {\\ {}} [$net getName]]]
            if {$unit ne ""} {
                incr ::by_net
                set ::resolved($id) $unit
                return $unit
            }
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set unit [load_unit [$load getInst]]
            if {$unit ne "" && $unit ni {clock_tree taps fill}} {
                dict incr votes $unit
            }
        }
        foreach bterm [$net getBTerms] {
            foreach {unit ports} $::unit_ports {
                foreach port $ports {
                    if {[string match $port [$bterm getName]]} {
                        dict incr votes $unit
                    }
                }
            }
        }
    }

    set best ""
    foreach unit $::units {
        if {[dict exists $votes $unit] && ($best eq "" || [dict get $votes $unit] > [dict get $votes $best])} {
            set best $unit
        }
    }
    if {$best ne "" && ![info exists ::inst_unit($id)]} {
        incr ::by_loads
    }
    set ::resolved($id) $best
    return $best
}

foreach inst $anonymous {
    set unit [load_unit $inst]
    if {$unit eq ""} {
        puts "FAIL unclassified instance [$inst getName] ([[$inst getMaster] getName]): no unit on its net or loads"
        incr failures
        continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        dict with counts $unit { incr flops }
    } else {
        dict with counts $unit { incr logic }
    }
}
puts "NOTE unnamed logic: [llength $anonymous] cells, $by_net by the name of their net, $by_loads by their loads"

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set total_logic  0
set total_flops  0
set total_macros 0
puts [format "UNIT    %-20s %8s %8s %8s %8s" unit logic flops macros cells]
foreach unit $units {
    dict with counts $unit {
        puts [format "UNIT    %-20s %8d %8d %8d %8d" $unit $logic $flops $macros [expr {$logic + $flops}]]
        incr total_logic  $logic
        incr total_flops  $flops
        incr total_macros $macros
    }
}
puts [format "UNIT    %-20s %8d %8d %8d %8d" total $total_logic $total_flops $total_macros \
    [expr {$total_logic + $total_flops}]]

set placed [expr {$total_logic + $total_flops}]
foreach class {taps clock_tree hold repair} {
    puts [format "CLASS   %-20s %8d" $class [dict get $counts $class]]
    incr placed [dict get $counts $class]
}
puts [format "CLASS   %-20s %8d (excluded)" fill [dict get $counts fill]]

set instances [llength [$block getInsts]]
set counted   [expr {$placed + $total_macros + [dict get $counts fill]}]
if {$failures == 0 && $counted != $instances} {
    puts "FAIL $counted instances counted of $instances in the database"
    incr failures
}

puts "FIGURE unit_cells $total_logic"
puts "FIGURE unit_flops $total_flops"
puts "FIGURE placed_instances $placed"
puts "FIGURE placed_macros $total_macros"
if {$failures} {
    puts "FAIL $failures instances unclassified or counted twice"
    exit 1
}

# ----------------------------------------------------------------------------
# Instance list
# ----------------------------------------------------------------------------

if {[info exists ::env(UNITS_TSV)] && $::env(UNITS_TSV) ne ""} {
    set dbu  [$block getDbUnitsPerMicron]
    set file [open $::env(UNITS_TSV) w]
    foreach inst [$block getInsts] {
        set id [$inst getId]
        set unit [expr {[info exists ::inst_unit($id)] ? $::inst_unit($id) : $::resolved($id)}]
        set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
        set box  [$inst getBBox]
        puts $file [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%s" [string map {\\ {}} [$inst getName]] $unit \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] $kind]
    }
    close $file
    puts "NOTE instances by unit written to $::env(UNITS_TSV)"
}
puts "UNITS OK $instances instances, each in exactly one class"
