# ----------------------------------------------------------------------------
# shift_timing.tcl : setup and hold in shift with the clock gates' test enables left free
# ----------------------------------------------------------------------------
# Stand-in for the shift timing that sign-off leaves out: OpenSTA passes no rising edge through an
# ASAP7 clock gate whose test enable is held at 1 (tests/cases/icg_shift), so in sign-off's shift mode
# the registers behind the correlator's clock gate and its copies have no clock. This session reads
# the final database, sign-off's extraction of one corner and constraints/shift.sdc as sign-off does,
# lists the register clock pins that have no rising clock arrival under it, then moves the case
# analysis off the gates' test enables (constraints/shift_gate_enables.tcl) and times every path.
#
# It fails when any register or macro clock pin still has no rising clock arrival, on a negative setup
# or hold slack, or on a missing input. Run by make shift-timing for SS and FF, one session each.
# SHIFT_TIMING_KEEP_CASE=1 leaves the case analysis on the gates, as a spoiled input that must fail.

source flow/settings.tcl
set_thread_count $threads

proc fail {message} {
    puts "SHIFT TIMING FAILED: $message"
    exit 1
}

foreach name {SHIFT_DB SHIFT_SPEF SHIFT_CORNER} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set database $::env(SHIFT_DB)
set spef     $::env(SHIFT_SPEF)
set corner   $::env(SHIFT_CORNER)
set keep     [expr {[info exists ::env(SHIFT_TIMING_KEEP_CASE)] && $::env(SHIFT_TIMING_KEEP_CASE)}]
foreach file [list $database $spef] {
    if {![file exists $file]} {
        fail "missing $file"
    }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
read_spef $spef
source constraints/shift_gate_enables.tcl

# Register and macro clock pins; the clock gates are not sinks.
proc clock_sinks {} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match ICG* $ref]} {
            lappend sinks $pin
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach pin [get_pins -quiet [$inst getName]/clk] {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

proc unclocked_sinks {sinks} {
    set unclocked {}
    foreach pin $sinks {
        set rise [get_property $pin arrival_max_rise]
        if {![string is double -strict $rise] || abs($rise) > 1e20} {
            lappend unclocked $pin
        }
    }
    return $unclocked
}

# A search first, so that pin arrivals are up to date when they are read.
report_worst_slack -max -digits 1
set sinks [clock_sinks]
if {[llength $sinks] == 0} {
    fail "no register clock pins in $database"
}
set under_port_case [unclocked_sinks $sinks]
puts [format "FIGURE shift_timing_%s_sinks %d" $corner [llength $sinks]]
puts [format "FIGURE shift_timing_%s_unclocked_with_port_case %d" $corner [llength $under_port_case]]
if {[llength $under_port_case]} {
    puts "first without a clock under the port's case analysis: [get_full_name [lindex $under_port_case 0]]"
}

if {!$keep} {
    free_gate_test_enables scan_en 1
}
report_worst_slack -max -digits 1
set unclocked [unclocked_sinks $sinks]
puts [format "FIGURE shift_timing_%s_unclocked %d" $corner [llength $unclocked]]

set worst_setup [sta::worst_slack -max]
set worst_hold  [sta::worst_slack -min]
puts [format "FIGURE shift_timing_%s_setup_ps %.1f" $corner $worst_setup]
puts [format "FIGURE shift_timing_%s_hold_ps %.1f" $corner $worst_hold]

# The registers that the port's case analysis leaves without a clock: their own worst paths.
if {[llength $under_port_case]} {
    set data_pins {}
    foreach pin $under_port_case {
        foreach data [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
            if {[get_property $data lib_pin_name] in {D SI SE}} {
                lappend data_pins $data
            }
        }
    }
    foreach {delay name} {max setup min hold} {
        set paths [find_timing_paths -to $data_pins -path_delay $delay -group_path_count 1]
        if {[llength $paths]} {
            set path [lindex $paths 0]
            puts [format "FIGURE shift_timing_%s_gated_%s_ps %.1f" $corner $name [get_property $path slack]]
            puts [format "gated registers, worst %s: %s to %s" $name \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        } else {
            puts "gated registers: no $name path found"
            set unclocked [concat $unclocked $under_port_case]
        }
    }
    report_checks -path_delay min -to $data_pins -format full_clock_expanded -digits 1
}

set failures {}
set unclocked [lsort -unique $unclocked]
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] register clock pins without a rising clock arrival, first [get_full_name [lindex $unclocked 0]]"
}
if {$worst_setup < 0} {
    lappend failures [format "setup %.1f ps" $worst_setup]
}
if {$worst_hold < 0} {
    lappend failures [format "hold %.1f ps" $worst_hold]
}
if {[llength $failures]} {
    fail "$corner: [join $failures {; }]"
}
puts "SHIFT TIMING PASSED $corner"
