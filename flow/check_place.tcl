# ----------------------------------------------------------------------------
# check_place.tcl : constraint, macro and supply checks of the placed design
# ----------------------------------------------------------------------------

set stage      [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set checkpoint [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD_DIR)/$stage.odb"}]
source flow/open.tcl
estimate_parasitics -placement

set failures 0
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
    puts "FAIL check_setup:"
    puts $setup_report
    incr failures
} else {
    puts "ok   check_setup: no unconstrained endpoint, unclocked register, loop or generated clock fault"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        puts "FAIL macro [$inst getName] is not fixed"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL macro [$inst getName] lies outside the core"
        incr failures
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "FAIL macro [$inst getName] overlaps [$other getName]"
            incr failures
        }
    }
}
puts "ok   $macros macros checked for place, core and overlap"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$open_supplies < 10} {
                puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    puts "FAIL $open_supplies supply pins unconnected"
    incr failures
} else {
    puts "ok   every supply pin is on its supply net"
}

# Cells of a global placement are off their rows, so their rail pins cannot meet the followpins yet.
# There the grid is checked without its instances.
set grid_options {}
set grid_scope "grid and cells"
if {$stage eq "global_place"} {
    set grid_options -floorplanning
    set grid_scope "grid alone"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        puts "FAIL power grid of $net: $message"
        incr failures
    } else {
        puts "ok   power grid of $net is connected ($grid_scope)"
    }
}

if {$failures > 0} {
    puts "PLACE CHECK FAIL: $failures"
    exit 1
}
puts "PLACE CHECK PASS"
