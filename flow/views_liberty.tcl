# ----------------------------------------------------------------------------
# views_liberty.tcl : max and min timing models of one mode and corner
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

set mode      $::env(VIEW_MODE)
set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(VIEWS_CHECK_DIR)
set view      ${design_name}_${mode}_$corner

# ----------------------------------------------------------------------------
# Views of one corner
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/final.odb

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The hand-off SDC of this mode and corner without its driving cell, which the model would add into
# every arc. The SDC sets the output load after the parasitics are read, so they are read again.
set spef $views_dir/${design_name}_$corner.spef
read_spef $spef
read_sdc $check_dir/${mode}_$corner.sdc

# With scan_en held at 1 on the port, OpenSTA passes no rising edge through the clock gates, and the
# registers behind them would have no clock in the shift model. Their test enables are left free, as
# in the clock script. VIEW_KEEP_SHIFT_CASE=1 keeps the case analysis on the gates, a spoiled input that
# the load check must reject.
set keep_shift_case [expr {[info exists ::env(VIEW_KEEP_SHIFT_CASE)] && $::env(VIEW_KEEP_SHIFT_CASE)}]
if {$mode eq "shift" && !$keep_shift_case} {
    source constraints/shift_gate_enables.tcl
    if {[free_gate_test_enables scan_en 1] == 0} {
        error "no clock gate test enable found behind scan_en"
    }
}
read_spef $spef

# Nothing may time the design between this read and the model. Written after a timing update, the model
# came out 14 ps slower at apb_prdata[17] at SS.
write_timing_model -library_name $view $views_dir/$view.lib

# The model is timed with the output loads taken off, and the parasitics reduced in that pass keep no
# load at the ports once they are put back. They are read again, or the port slack below comes out up to
# 3.3 ps optimistic at SS.
read_spef $spef

# The model's arcs carry no on-chip variation, so the block's figures are taken without the derates
# too.
unset_timing_derate

# ----------------------------------------------------------------------------
# Min model
# ----------------------------------------------------------------------------

# write_timing_model builds every clock-to-output table from the latest arrival at the output, which
# hides hold at the top. The min model is a copy in which each such table is moved by the earliest
# arrival less the latest, for its clock edge and output edge. A path launched at an input port has no
# part in a clock-to-output arc.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_name $clock] [get_full_name $source]
    }
}

# The search runs on demand, so both sides are timed before their paths are walked.
worst_slack -max
worst_slack -min
set earliest {}
set latest {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach vertex [[sta::get_port_pin $port] vertices] {
        foreach edge {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {[string first / [get_full_name [[$path start_path] pin]]] < 0} {
                        continue
                    }
                    if {![regexp {^\S+ \S+ ([\^v])(min|max) (\S+) ([\^v]) } [$path tag] -> output_mark path_side clock clock_mark]} {
                        continue
                    }
                    set key [list $name [dict get $clock_ports $clock] \
                        [expr {$clock_mark eq "^" ? "rising_edge" : "falling_edge"}] \
                        [expr {$output_mark eq "^" ? "cell_rise" : "cell_fall"}]]
                    set arrival [sta::time_sta_ui [$path arrival]]
                    if {$path_side eq "min"} {
                        dict set earliest $key [expr {[dict exists $earliest $key] ? min($arrival, [dict get $earliest $key]) : $arrival}]
                    } else {
                        dict set latest $key [expr {[dict exists $latest $key] ? max($arrival, [dict get $latest $key]) : $arrival}]
                    }
                }
                $paths finish
            }
        }
    }
}

set channel [open $views_dir/$view.lib r]
set lines [split [read $channel] "\n"]
close $channel

set moved {}
set largest 0.0
set output {}
set pin ""
set related ""
set type ""
set table ""
foreach line $lines {
    if {[regexp {^\s*library \((\S+)\) \{} $line -> name]} {
        set line [string map [list "($name)" "(${name}_min)"] $line]
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
        set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
        set table ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        if {$type eq "combinational"} {
            error "$view.lib: $pin has a combinational arc from $related, which the min model does not cover"
        }
    } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{\s*$} $line -> group]} {
        set table $group
    } elseif {[regexp {^(\s*)values\("([^"]*)"\);\s*$} $line -> indent values] &&
              $type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}} {
        set key [list $pin $related $type $table]
        if {![dict exists $earliest $key] || ![dict exists $latest $key]} {
            error "$view.lib: no earliest and latest arrival at $pin for $related $type $table"
        }
        set offset [expr {[dict get $earliest $key] - [dict get $latest $key]}]
        set largest [expr {max($largest, -$offset)}]
        dict set moved $key $offset
        set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $offset}]}]
        set line "${indent}values(\"[join $values ,]\");"
    } elseif {[regexp {^\s*values\(} $line] && $type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}} {
        error "$view.lib: a clock-to-output table of $pin is not one line of values"
    }
    lappend output $line
}
foreach key [dict keys $latest] {
    if {![dict exists $moved $key]} {
        error "$view.lib: no clock-to-output table for [join $key { }], which has a path in the block"
    }
}

set channel [open $views_dir/${view}_min.lib w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts [format "FIGURE min_model %s %d tables moved, by up to %.2f ps" $view [dict size $moved] $largest]

# ----------------------------------------------------------------------------
# Budgets and port slack for the load check
# ----------------------------------------------------------------------------

source flow/views_ports.tcl

set out [open $check_dir/$view.ports w]
set delays [port_delays $check_dir/$view.written.sdc]
puts $out [join [concat [lmap line $delays {string cat "delay " $line}] [reference_arrivals $delays] [port_slacks $delays]] "\n"]

# ----------------------------------------------------------------------------
# Port paths of the gated registers in shift
# ----------------------------------------------------------------------------

# Gates whose test enable scan_en reaches through buffers and inverters
proc enabled_gates {port} {
    set gates {}
    set queue [list [get_nets $port]]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set net_name [get_full_name $net]
        if {[dict exists $seen $net_name]} continue
        dict set seen $net_name 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $pin]
            set ref  [get_property $cell ref_name]
            if {[string match ICG* $ref] && [get_property $pin lib_pin_name] eq "SE"} {
                lappend gates [get_full_name $cell]
            } elseif {[regexp {^(BUF|HB|INV)} $ref]} {
                foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                    set output_net [get_nets -quiet -of_objects $output]
                    if {[llength $output_net]} {
                        lappend queue $output_net
                    }
                }
            }
        }
    }
    return $gates
}

# Registers and macros below a gate, through the clock buffers. The database escapes the brackets in
# instance names, and the timer does not.
proc gated_sinks {gate} {
    set block [ord::get_db_block]
    set sinks {}
    set queue [list [[[$block findInst $gate] findITerm GCLK] getNet]]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                dict set sinks [string map {\\ {}} [$inst getName]] [[$iterm getMTerm] getName]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $sinks
}

proc worst_slack {paths} {
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

if {$mode eq "shift"} {
    set gates [enabled_gates scan_en]
    set gated {}
    set unclocked {}
    foreach gate $gates {
        dict for {name clock_pin} [gated_sinks $gate] {
            dict set gated $name $name/$clock_pin
            set arrival [get_property [get_pins $name/$clock_pin] arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
                lappend unclocked $name
            }
        }
    }
    puts $out "gates [llength $gates] registers [dict size $gated] unclocked [llength $unclocked] [lindex $unclocked 0]"

    # Ports with a path to or from one of them, and the worst slack of those paths alone. Inputs are
    # searched with -through, since a search from an input port can run without end on this design.
    set clock_sources [dict values $clock_ports]
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_sources} continue
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            set reached [get_fanout -from $port -flat -endpoints_only -trace_arcs enabled]
        } else {
            set reached [get_fanin -to $port -flat -startpoints_only -trace_arcs enabled]
        }
        set pins {}
        set registers {}
        foreach pin $reached {
            set pin_name [get_full_name $pin]
            set slash [string last / $pin_name]
            if {$slash < 0} continue
            set register [string range $pin_name 0 [expr {$slash - 1}]]
            if {[dict exists $gated $register]} {
                lappend pins $pin
                dict set registers $register 1
            }
        }
        if {![dict size $registers]} continue
        set first [lindex [dict keys $registers] 0]
        set clocks [get_property [get_pins [dict get $gated $first]] clocks]
        set clock_port [expr {[llength $clocks] ? [dict get $clock_ports [get_name [lindex $clocks 0]]] : "-"}]
        set slacks {}
        foreach side {max min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -path_delay $side -through $port -to $pins -group_path_count 1000 -endpoint_path_count 1]
            } else {
                set clock_pins [get_pins [lmap register [dict keys $registers] {dict get $gated $register}]]
                set paths [find_timing_paths -path_delay $side -from $clock_pins -to $port -group_path_count 1000 -endpoint_path_count 1]
            }
            set slack [worst_slack $paths]
            if {$slack eq ""} {
                lappend slacks -
            } else {
                lappend slacks [format %.2f $slack]
            }
        }
        puts $out [format "gated %s %s %s %d %s %s %s" $name $direction $clock_port [dict size $registers] {*}$slacks $first]
    }
}
close $out
