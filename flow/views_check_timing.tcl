# ----------------------------------------------------------------------------
# views_check_timing.tcl : netlist, SPEF and mode SDCs loaded in OpenSTA
# ----------------------------------------------------------------------------

source flow/settings.tcl

set corner  $::env(VIEW_CORNER)
set netlist $::env(VIEW_NETLIST)
set spef    $::env(VIEW_SPEF)
set report  $::env(VIEW_REPORT)

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc finish {} {
    if {$::failures} {
        puts "VIEW CHECK FAIL: $::failures items in [file tail $::netlist] and [file tail $::spef]"
        exit 1
    }
    puts "VIEW CHECK ok: [file tail $::netlist], [file tail $::spef] and the mode SDCs at $::corner load in OpenSTA"
    exit 0
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

suppress_msg 1212
foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty $lib
}
if {[catch {read_verilog $netlist; link_design $design_name} message]} {
    fail "netlist: $message"
    finish
}
puts "netlist: [llength [get_cells *]] instances, [llength [get_ports *]] ports"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {[catch {read_spef $spef} message]} {
    fail "spef: $message"
    finish
}
# A driver without a load has no wire, so it has no parasitics either: unread inputs, unused SRAM read
# bits and the clock tree's dummy loads.
report_parasitic_annotation -report_unannotated > $report
set channel [open $report r]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $annotation -> count names partial]} {
    fail "spef: the annotation report $report could not be read"
    finish
}
set loaded {}
foreach name [split [string trim $names] "\n"] {
    set name [string trim $name]
    if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        fail "spef: unannotated driver $name is not in the netlist"
        continue
    }
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    fail "spef: [llength $loaded] drivers with loads have no parasitics, first [lindex $loaded 0]"
}
if {$partial} {
    fail "spef: $partial drivers partly annotated, listed in $report"
}
puts "spef: $count drivers unannotated, [llength $loaded] of them with a load"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The hand-off SDCs must load where the sign-off tool is not installed, so the session refuses to
# source any file while they are read, and a command that only the tool defines stays unknown.
foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands $command] ne ""} {
        fail "sdc: $command is defined before the SDCs are read"
    }
}
rename source ::views_source
proc source {args} {
    error "sources [lindex $args end]"
}

foreach sdc $::env(VIEW_SDCS) {
    if {![regexp {_([a-z]+)_([A-Z]+)\.sdc$} $sdc -> mode sdc_corner] || $sdc_corner ne $corner} {
        fail "sdc: $sdc is not named for a mode at $corner"
        continue
    }
    set channel [open $sdc r]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^(\s*|[^#]*[;\[\{]\s*)source\s+(\S+)} $line -> before file]} {
            fail "sdc: $mode: line $number sources $file"
        }
    }
    close $channel

    sta::redirect_string_begin
    set status [catch {read_sdc -mode $mode $sdc} message]
    set said [sta::redirect_string_end]
    if {$status} {
        fail "sdc: $mode: $message"
        continue
    }
    foreach line [split $said "\n"] {
        if {[regexp {^(Warning|Error)} $line]} {
            fail "sdc: $mode: $line"
        }
    }
    set_mode $mode
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {![llength $clocks]} {
        fail "sdc: $sdc defines no clock"
    }
    puts "sdc: $mode at $corner with [join $clocks {, }]"
}
rename source {}
rename ::views_source source

finish
