# ----------------------------------------------------------------------------
# views_ports.tcl : port budgets and port slack, for the model's load check
# ----------------------------------------------------------------------------

# Input and output delays as the timer holds them, one line each, from write_sdc.
proc port_delays {scratch_sdc} {
    write_sdc -no_timestamp $scratch_sdc
    set delays {}
    set channel [open $scratch_sdc r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^set_(input|output)_delay } $line]} {
            lappend delays $line
        }
    }
    close $channel
    return $delays
}

proc delay_ports {line} {
    if {![regexp {\[get_ports \{([^\}]*)\}\]\s*$} $line -> names] &&
        ![regexp {\[get_ports ([^\s\]]+)\]\s*$} $line -> names]} {
        error "port delay without a port: $line"
    }
    return $names
}

proc reference_pin {line name_variable} {
    upvar $name_variable name
    return [expr {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> name] ||
                  [regexp {\-reference_pin \[get_pins (\S+)\]} $line -> name]}]
}

# Clock arrival of each reference pin, late and early: the budget of a port counts from it.
proc reference_arrivals {delays} {
    set lines {}
    foreach line $delays {
        if {[reference_pin $line name]} {
            dict set lines $name [format "reference %s %.2f %.2f" $name \
                [get_property [get_pins $name] arrival_max_rise] [get_property [get_pins $name] arrival_min_rise]]
        }
    }
    return [dict values $lines]
}

# Worst slack at every port that has a budget, with the budget's clock. An unread input or a constant
# output has no path, and the timer's slack there is left over from its arrival alone.
proc port_slacks {delays} {
    set clocks {}
    foreach line $delays {
        if {[regexp {\-clock \[get_clocks \{?([^\]\}]+)\}?\]} $line -> clock]} {
            foreach name [delay_ports $line] {
                dict set clocks $name [string trim $clock]
            }
        }
    }

    set lines {}
    foreach name [lsort [dict keys $clocks]] {
        set port [get_ports $name]
        if {[get_property $port direction] eq "input"} {
            set reached [get_fanout -from $port -flat -endpoints_only -trace_arcs enabled]
        } else {
            set reached [get_fanin -to $port -flat -startpoints_only -trace_arcs enabled]
        }
        if {![llength $reached]} {
            continue
        }
        foreach side {max min} {
            set slack [get_property $port slack_$side]
            if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e20} {
                continue
            }
            lappend lines [format "port %s %s %s %.2f" $name $side [dict get $clocks $name] $slack]
        }
    }
    return $lines
}

# The block's budgets again at a top without the block's registers: each delay moves by the arrival of
# its reference pin, later for an input and earlier for an output, and the reference goes.
proc top_delays {delays references} {
    foreach line $delays {
        if {![reference_pin $line name]} {
            continue
        }
        set side [expr {[string first " -max " $line] >= 0 ? "max" : "min"}]
        set offset [dict get $references $name $side]
        regexp {^(set_\w+_delay) ([-\d.]+) (.*)$} $line -> command value rest
        regsub {\-reference_pin \[get_pins (\{[^\}]+\}|\S+)\] } $rest {} rest
        regsub {\-add_delay } $rest {} rest
        if {$command eq "set_input_delay"} {
            eval [list $command] [expr {$value + $offset}] $rest
        } else {
            eval [list $command] [expr {$value - $offset}] $rest
        }
    }
}
