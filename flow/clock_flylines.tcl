# ----------------------------------------------------------------------------
# clock_flylines.tcl : clock cells and driver-to-load lines
# ----------------------------------------------------------------------------

source flow/settings.tcl
set database [expr {[info exists ::env(CLOCK_LINES_DB)] ? $::env(CLOCK_LINES_DB) : "$build_dir/cts.odb"}]
set output   [expr {[info exists ::env(CLOCK_LINES_TSV)] ? $::env(CLOCK_LINES_TSV) : "$build_dir/clock_lines.tsv"}]
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts "NOTE database $database"

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Centre of an instance, in microns
proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Drawing classes by the name of the driving cell
proc cell_class {name} {
    foreach {class patterns} {
        feed  {scan_clk_feed* scan_clk_pin_buffer*}
        trunk {core_clk_trunk* u_core_ctrl_u_mux_root*}
        tap   {core_clk_tap*}
        mux   {u_core_ctrl.* u_rx_ctrl.* u_apb_mux.*}
    } {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $class
            }
        }
    }
    return tree
}

# ----------------------------------------------------------------------------
# Outline and macros
# ----------------------------------------------------------------------------

set file [open $output w]
set die  [$block getDieArea]
puts $file [join [list die - [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \t]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $file [join [list macro [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]] \t]
    }
}

# ----------------------------------------------------------------------------
# Clock cells and their nets
# ----------------------------------------------------------------------------

# A net that drives only clock cells is drawn from its driver to every load. Leaf nets are left out,
# and their buffers are drawn as cells.
set lines 0
set cells 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    set class  [cell_class [$source getName]]
    if {[[$source getMaster] isSequential] && ![string match ICG* [[$source getMaster] getName]]} continue
    lassign [centre $source] x0 y0
    puts $file [join [list cell $class $x0 $y0 $x0 $y0] \t]
    incr cells
    set loads {}
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
            set leaf 1
            break
        }
        lappend loads [$iterm getInst]
    }
    if {$leaf} continue
    foreach load $loads {
        lassign [centre $load] x1 y1
        puts $file [join [list line $class $x0 $y0 $x1 $y1] \t]
        incr lines
    }
}
close $file

puts "CLOCK cells $cells, lines $lines"
if {$lines == 0} {
    puts "FAIL no clock lines in $database"
    exit 1
}
puts "NOTE clock lines written to $output"
