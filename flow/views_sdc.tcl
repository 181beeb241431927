# ----------------------------------------------------------------------------
# views_sdc.tcl : hand-off SDC of one mode and corner
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

set mode       $::env(VIEW_MODE)
set corner     $::env(VIEW_CORNER)
set views_dir  $::env(VIEWS_DIR)
set check_dir  $::env(VIEWS_CHECK_DIR)
set view       ${design_name}_${mode}_$corner
set source_sdc constraints/$mode.sdc

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/final.odb

set spef $views_dir/${design_name}_$corner.spef
read_spef $spef

# ----------------------------------------------------------------------------
# Mode SDC with the clock-arrival helper
# ----------------------------------------------------------------------------

set channel [open $source_sdc r]
set text [read $channel]
close $channel
set lines [split $text "\n"]

set helper_lines [lsearch -all -regexp $lines {^\s*source\s}]
if {[llength $helper_lines] != 1} {
    error "$source_sdc: expected one line that sources the clock-arrival helper, found [llength $helper_lines]"
}
set helper_line [lindex $helper_lines 0]

# The SDC is read in two parts, split where it sources the helper. In shift the clock gates' test
# enables are freed in between, so that the helper counts the registers behind the correlator's gate
# among scan_clk's sinks, as sign-off does.
set head_sdc $check_dir/$view.head.sdc
set tail_sdc $check_dir/$view.tail.sdc
set channel [open $head_sdc w]
puts $channel [join [lrange $lines 0 [expr {$helper_line - 1}]] "\n"]
close $channel
set channel [open $tail_sdc w]
puts $channel [join [lrange $lines $helper_line end] "\n"]
close $channel

set ::clock_tree_built 1
read_sdc $head_sdc
if {$mode eq "shift"} {
    source constraints/shift_gate_enables.tcl
    if {[free_gate_test_enables scan_en 1] == 0} {
        error "no clock gate test enable found behind scan_en"
    }
}
read_sdc $tail_sdc
read_spef $spef

# ----------------------------------------------------------------------------
# Reference pins as the timer holds them
# ----------------------------------------------------------------------------

source flow/views_ports.tcl
set delays [port_delays $check_dir/$view.helper.written.sdc]

set references {}
foreach line $delays {
    if {![regexp {\-clock \[get_clocks \{?([^\]\}]+)\}?\]} $line -> clock]} {
        error "port delay without a clock: $line"
    }
    if {![reference_pin $line pin]} {
        error "port delay without a reference pin, so the tree was not seen: $line"
    }
    dict set references [string trim $clock] $pin 1
}

set calls [lsort -unique [regexp -all -inline {\[at_mean_arrival \S+\]} $text]]
if {![llength $calls]} {
    error "$source_sdc: no port budget counts from at_mean_arrival"
}

# ----------------------------------------------------------------------------
# Hand-off SDC
# ----------------------------------------------------------------------------

set handoff $text

# Banner and origin
set title_pattern "(?n)^# [string map {. \\.} [file tail $source_sdc]] : .*$"
set title "# $view.sdc : $mode mode at $corner, budgets resolved"
if {[regsub $title_pattern $handoff $title handoff] != 1} {
    error "$source_sdc: no banner title"
}
set origin [join [list \
    "# Written by flow/views_sdc.tcl from $source_sdc on the final database. Each port" \
    "# budget counts from the register clock pin that the sign-off clock-arrival helper" \
    "# picked at $corner, so the file sources nothing."] "\n"]
if {[regsub {(?n)^(# -+\n# [^\n]*\n# -+\n)} $handoff "\\1\n$origin\n" handoff] != 1} {
    error "$source_sdc: no ruled banner"
}

# Helper
if {[regsub {(?n)^[ \t]*source[ \t]+\S+[ \t]*\n\n?} $handoff {} handoff] != 1} {
    error "$source_sdc: the helper's source line was not removed"
}

# Budgets
set resolved_count 0
foreach call $calls {
    regexp {\[at_mean_arrival (\S+)\]} $call -> clock
    if {![dict exists $references $clock]} {
        error "$source_sdc: $clock has no port delay with a reference pin"
    }
    set pins [dict keys [dict get $references $clock]]
    if {[llength $pins] != 1} {
        error "$source_sdc: $clock counts from [llength $pins] reference pins: [join $pins {, }]"
    }
    set resolved "\[list -clock $clock -reference_pin \[get_pins {[lindex $pins 0]}\]\]"
    incr resolved_count [llength [regexp -all -inline "\\\[at_mean_arrival $clock\\\]" $handoff]]
    set handoff [string map [list $call $resolved] $handoff]
    puts [format "FIGURE reference %s %s %s %.2f" $view $clock [lindex $pins 0] \
        [expr {([get_property [get_pins [lindex $pins 0]] arrival_max_rise] + [get_property [get_pins [lindex $pins 0]] arrival_min_rise]) / 2}]]
}

# The budgets count from the routed tree, so its clocks are always propagated.
set propagated {if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}}
if {[string first $propagated $handoff] < 0} {
    error "$source_sdc: no set_propagated_clock under ::clock_tree_built"
}
set handoff [string map [list $propagated {set_propagated_clock [all_clocks]}] $handoff]

foreach word {source at_mean_arrival mean_clock_arrival clock_tree_built /opt/signoff} {
    if {[regexp -line "^\[^#\]*$word" $handoff]} {
        error "$view.sdc still holds '$word'"
    }
}

set channel [open $views_dir/$view.sdc w]
puts -nonewline $channel $handoff
close $channel

puts "FIGURE port_delay_commands $view [llength $delays] resolved_calls $resolved_count"
