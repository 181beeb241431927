# ----------------------------------------------------------------------------
# views_check_physical.tcl : physical netlist linked in OpenROAD
# ----------------------------------------------------------------------------

source flow/settings.tcl

set netlist $::env(VIEW_NETLIST)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
# The SRAM Liberty has no supply pins, so the SRAMs link from their LEF alone and keep their supplies.
source $platform_dir/liberty_suppressions.tcl
foreach lib $cell_libs(TT) {
    read_liberty $lib
}

set failures 0
if {[catch {read_verilog $netlist; link_design $design_name} message]} {
    puts "FAIL physical: $message"
    puts "VIEW CHECK FAIL: [file tail $netlist] does not link"
    exit 1
}

# ----------------------------------------------------------------------------
# Instances and supplies
# ----------------------------------------------------------------------------

set channel [open $::env(VIEW_PINS) r]
regexp -line {^instances (\d+)$} [read $channel] -> expected
close $channel

set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isFiller] ? "fill" : [string match TAPCELL* [$master getName]] ? "taps" : "cells"}]
    dict incr counts $kind
}
set instances [tcl::mathop::+ {*}[dict values $counts]]
if {$instances != $expected} {
    puts "FAIL physical: $instances instances against $expected in the database"
    incr failures
}

# Every instance must have its supply pins wired, since LVS compares them.
set unpowered {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unpowered [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $unpowered]} {
    puts "FAIL physical: [llength $unpowered] supply pins left open, first [lindex $unpowered 0]"
    incr failures
}

puts [format "physical: %d instances (%d cells and macros, %d taps, %d fill), %d supply pins open" $instances \
    [dict get $counts cells] [dict get $counts taps] [dict get $counts fill] [llength $unpowered]]
if {$failures} {
    puts "VIEW CHECK FAIL: $failures items in [file tail $netlist]"
    exit 1
}
puts "VIEW CHECK ok: [file tail $netlist] links in OpenROAD"
