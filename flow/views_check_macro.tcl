# ----------------------------------------------------------------------------
# views_check_macro.tcl : abstract and timing model placed in a small top
# ----------------------------------------------------------------------------

source flow/settings.tcl

set lef_file     $::env(VIEW_LEF)
set lib_file     $::env(VIEW_LIB)
set min_lib_file $::env(VIEW_LIB_MIN)
set sdc_file     $::env(VIEW_SDC)
set pins_file    $::env(VIEW_PINS)
set ports_file   $::env(VIEW_PORTS)
set netlist_file $::env(VIEW_NETLIST)
set top_file     $::env(VIEW_TOP)
set top_sdc_file [file rootname $top_file].sdc

# The model's arcs are tables over slew and load, so slack at the top follows the block's within a
# picosecond or two. A wider gap means the model and the budgets disagree.
set slack_tolerance_ps 2.0

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# ----------------------------------------------------------------------------
# Figures of the final database
# ----------------------------------------------------------------------------

set database_pins {}
set supply_boxes {}
set channel [open $pins_file r]
while {[gets $channel line] >= 0} {
    switch [lindex $line 0] {
        die {
            lassign [lrange $line 1 4] die_x0 die_y0 die_x1 die_y1
        }
        pin {
            lassign [lrange $line 1 end] name type layer x0 y0 x1 y1
            if {$type in {POWER GROUND}} {
                dict lappend supply_boxes $name [list $layer $x0 $y0 $x1 $y1]
            } else {
                dict lappend database_pins $name [list $layer $x0 $y0 $x1 $y1]
            }
        }
    }
}
close $channel

set block_figures {}
set references {}
set delays {}
set gated_ports {}
set gated_registers ""
set channel [open $ports_file r]
while {[gets $channel line] >= 0} {
    switch [lindex [split $line] 0] {
        delay {
            lappend delays [string range $line 6 end]
        }
        reference {
            lassign [lrange $line 1 end] name late early
            dict set references $name [dict create max $late min $early]
        }
        port {
            lassign [lrange $line 1 end] name side clock slack
            dict set block_figures $name,$side [list $clock $slack]
        }
        gates {
            if {![regexp {^gates (\d+) registers (\d+) unclocked (\d+) ?(\S*)$} $line -> gates registers unclocked first]} {
                fail "liberty: unreadable line in $ports_file: $line"
                continue
            }
            set gated_registers [list $gates $registers $unclocked $first]
        }
        gated {
            lassign [lrange $line 1 end] name direction clock count setup hold first
            dict set gated_ports $name [list $direction $clock $count $setup $hold $first]
        }
    }
}
close $channel

# The budgets of the hand-off SDC, as the model's session read them, must be those that the mode's
# own SDC set with the clock-arrival helper on the same database and corner.
proc delay_lines {file} {
    set lines {}
    if {![file readable $file]} {
        fail "sdc: $file cannot be read"
        return $lines
    }
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^set_(input|output)_delay } $line]} {
            lappend lines $line
        }
    }
    close $channel
    return [lsort $lines]
}
set handoff_delays [delay_lines [file rootname $ports_file].written.sdc]
set helper_delays  [delay_lines [file rootname $ports_file].helper.written.sdc]
if {![llength $handoff_delays]} {
    fail "sdc: no port delay in [file rootname $ports_file].written.sdc"
} elseif {$handoff_delays ne $helper_delays} {
    set differing 0
    foreach line $handoff_delays {
        if {$line ni $helper_delays} {
            incr differing
        }
    }
    fail "sdc: $differing of [llength $handoff_delays] port delays of the hand-off SDC differ from the helper's ([llength $helper_delays])"
} else {
    puts "sdc: [llength $handoff_delays] port delays equal to the helper's"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $lef_file
read_liberty -max $lib_file
read_liberty -min $min_lib_file
foreach lib $macro_libs {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Small top
# ----------------------------------------------------------------------------

# The top takes the block's port declarations from the netlist and wires each port straight through.
set declarations {}
set channel [open $netlist_file r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend declarations [list $direction $range $name]
    } elseif {[regexp {^\s*wire\s} $line]} {
        break
    }
}
close $channel

set channel [open $top_file w]
puts $channel "module views_top ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
foreach declaration $declarations {
    lassign $declaration direction range name
    puts $channel " $direction $range$name;"
}
set connections [lmap declaration $declarations {
    set name [lindex $declaration 2]
    string cat ".$name" "($name)"
}]
puts $channel " $design_name u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $top_file
link_design views_top

set margin_um 20
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 [expr {$die_x1 + 2 * $margin_um}] [expr {$die_y1 + 2 * $margin_um}]] \
    -core_area [list 1 1 [expr {$die_x1 + 2 * $margin_um - 1}] [expr {$die_y1 + 2 * $margin_um - 1}]]

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set inst   [$block findInst u_block]
set master [$inst getMaster]
$inst setOrient R0
$inst setLocation [expr {$margin_um * $micron}] [expr {$margin_um * $micron}]
$inst setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

proc microns {value} {
    return [expr {double($value) / $::micron}]
}

proc near {a b} {
    return [expr {abs($a - $b) < 0.0015}]
}

if {[$master getType] ne "BLOCK"} {
    fail "abstract: $design_name is of class [$master getType], not BLOCK"
}
if {![near [microns [$master getWidth]] [expr {$die_x1 - $die_x0}]] || ![near [microns [$master getHeight]] [expr {$die_y1 - $die_y0}]]} {
    fail "abstract: size [microns [$master getWidth]] x [microns [$master getHeight]] against the die of $die_x1 x $die_y1"
}

# Signal pins
set signal_pins 0
set supply_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes [list [[$box getTechLayer] getName] \
                [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply_pins $name [list [$mterm getSigType] $boxes]
        continue
    }
    incr signal_pins
    if {![dict exists $database_pins $name]} {
        fail "abstract: pin $name is not a port of the database"
        continue
    }
    if {[llength $boxes] != 1} {
        fail "abstract: pin $name has [llength $boxes] shapes"
        continue
    }
    lassign [lindex $boxes 0] layer x0 y0 x1 y1
    lassign [lindex [dict get $database_pins $name] 0] want_layer want_x0 want_y0 want_x1 want_y1
    if {$layer ne $want_layer || ![near $x0 $want_x0] || ![near $y0 $want_y0] || ![near $x1 $want_x1] || ![near $y1 $want_y1]} {
        fail "abstract: pin $name is $layer ($x0 $y0 $x1 $y1), the database has $want_layer ($want_x0 $want_y0 $want_x1 $want_y1)"
    }
    if {[near $y1 $die_y1] || [near $y0 $die_y0]} {
        set edge_layer $pin_layer_vertical
    } elseif {[near $x0 $die_x0] || [near $x1 $die_x1]} {
        set edge_layer $pin_layer_horizontal
    } else {
        fail "abstract: pin $name ($x0 $y0 $x1 $y1) is on no edge"
        continue
    }
    if {$layer ne $edge_layer} {
        fail "abstract: pin $name is on $layer, its edge takes $edge_layer"
    }
}
if {$signal_pins != [dict size $database_pins]} {
    fail "abstract: $signal_pins signal pins against [dict size $database_pins] in the database"
}

# Supply pins
foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supply_pins $name]} {
        fail "abstract: no supply pin $name"
        continue
    }
    lassign [dict get $supply_pins $name] sig_type boxes
    if {$sig_type ne $type} {
        fail "abstract: $name is $sig_type, not $type"
    }
    set off_layer [lsearch -all -inline -not -index 0 $boxes $top_routing_layer]
    if {[llength $off_layer]} {
        fail "abstract: $name has [llength $off_layer] shapes off $top_routing_layer"
    }
    if {[llength $boxes] != [llength [dict get $supply_boxes $name]]} {
        fail "abstract: $name has [llength $boxes] shapes against [llength [dict get $supply_boxes $name]] in the database"
    }
}

# Blockages
set covered {}
foreach obstruction [$master getObstructions] {
    if {[near [microns [$obstruction xMin]] $die_x0] && [near [microns [$obstruction yMin]] $die_y0] &&
        [near [microns [$obstruction xMax]] $die_x1] && [near [microns [$obstruction yMax]] $die_y1]} {
        lappend covered [[$obstruction getTechLayer] getName]
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $covered} {
        fail "abstract: $layer is not blocked over the whole outline"
    }
}
puts [format "abstract: %d signal pins, %d VDD and %d VSS shapes, blockages on %s" $signal_pins \
    [llength [lindex [dict get $supply_pins VDD] 1]] [llength [lindex [dict get $supply_pins VSS] 1]] \
    [join [lsort -unique $covered] " "]]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# Every port of the netlist must be a pin of the model.
set cell [get_lib_cells */$design_name]
set model_pins [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
foreach declaration $declarations {
    lassign $declaration direction range name
    if {$range eq ""} {
        set bits [list $name]
    } else {
        regexp {\[(\d+):(\d+)\]} $range -> high low
        set bits {}
        for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
            lappend bits "$name\[$bit\]"
        }
    }
    foreach bit $bits {
        if {$bit ni $model_pins} {
            fail "liberty: port $bit of the netlist is not a pin of the model"
        }
    }
}

# The top reads the hand-off SDC with the block's reference pins taken out, since the model has no
# registers. The arcs carry no on-chip variation, and the block's figures were taken without it, so
# the derates go. Each budget counted from a register's clock pin in the block, so it is moved by that
# pin's arrival there.
set channel [open $sdc_file r]
set handoff [read $channel]
close $channel
regsub -all {\s*-reference_pin \[get_pins \{[^\}]*\}\]} $handoff {} handoff
set top_constraints [file rootname $top_file].handoff.sdc
set channel [open $top_constraints w]
puts -nonewline $channel $handoff
close $channel
if {[catch {read_sdc $top_constraints} message]} {
    fail "sdc: $sdc_file does not load at the top: $message"
}
unset_timing_derate
source flow/views_ports.tcl
top_delays $delays $references

# Every port that has a budget in the block must show the same slack at the top. A port that an
# exception names is bounded against its synchronizers or chain tails rather than by its budget, and
# the model does not keep such bounds apart, so it is left out on both sides.
proc exception_ports {sdc_file} {
    set names {}
    set channel [open $sdc_file r]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    foreach line [split $text "\n"] {
        if {![regexp {^set_(max_delay|min_delay|false_path|multicycle_path) } $line]} {
            continue
        }
        foreach {match braced bare} [regexp -all -inline {\[get_ports (?:\{([^\}]*)\}|([^\s\]]+))\]} $line] {
            lappend names {*}$braced {*}$bare
        }
    }
    return [lsort -unique $names]
}

set excluded [exception_ports [file rootname $ports_file].written.sdc]
foreach key [dict keys $block_figures] {
    if {[lindex [split $key ,] 0] in $excluded} {
        dict unset block_figures $key
    }
}
if {[llength $excluded]} {
    puts "liberty: not compared, bounded by exceptions: [join $excluded { }]"
}

set top_figures {}
foreach line [port_slacks [port_delays $top_sdc_file]] {
    lassign [lrange $line 1 end] name side clock slack
    dict set top_figures $name,$side [list $clock $slack]
}

# Hold at an output is timed on the min model's clock-to-output tables, and is held to the same
# tolerance as every other slack.
set compared 0
set worst_gap 0.0
set output_hold_gap 0.0
dict for {key figure} $block_figures {
    lassign [split $key ,] name side
    lassign $figure clock slack
    if {![dict exists $top_figures $key]} {
        fail "liberty: $name $side has no path at the top, the block has $slack ps against $clock"
        continue
    }
    lassign [dict get $top_figures $key] top_clock top_slack
    set gap [expr {$top_slack - $slack}]
    incr compared
    set output_hold [expr {$side eq "min" && [get_property [get_ports $name] direction] eq "output"}]
    if {$output_hold && abs($gap) > abs($output_hold_gap)} {
        set output_hold_gap $gap
    }
    set worst_gap [expr {max($worst_gap, abs($gap))}]
    if {$top_clock ne $clock || abs($gap) > $slack_tolerance_ps} {
        fail [format "liberty: %s%s %s slack %.2f ps against %s at the top, %.2f ps against %s in the block" \
            [expr {$output_hold ? "output hold " : ""}] $name $side $top_slack $top_clock $slack $clock]
    }
}
puts [format "liberty: %d port slacks compared with the block, largest gap %.2f ps" $compared $worst_gap]
puts [format "liberty: output hold at the top less the block's, largest %+.2f ps" $output_hold_gap]

# ----------------------------------------------------------------------------
# Registers behind the clock gates in shift
# ----------------------------------------------------------------------------

# The model's session lists the registers behind the gates and every port with a path to or from one
# of them. Each must be clocked there, and each such port must keep its arc in the model. A port with
# a budget is compared by slack above, and one bounded by an exception keeps only its arc.
if {$gated_registers eq "" && [string match *_shift_* [file tail $ports_file]]} {
    fail "liberty: [file tail $ports_file] does not count the registers behind the clock gates"
}
if {$gated_registers ne ""} {
    lassign $gated_registers gate_count register_count unclocked_count first_unclocked
    if {$gate_count == 0 || $register_count == 0} {
        fail "liberty: no registers found behind the clock gates ($gate_count gates, $register_count registers)"
    }
    if {$unclocked_count > 0} {
        fail "liberty: $unclocked_count of $register_count registers behind the clock gates have no clock in the model's session, first $first_unclocked"
    }
    puts "liberty: $register_count registers behind $gate_count clock gates, $unclocked_count unclocked"
    dict for {name figure} $gated_ports {
        lassign $figure direction clock count setup hold first
        set arcs {}
        if {$clock ne "-"} {
            set arcs [get_timing_edges -from [get_pins u_block/$clock] -to [get_pins u_block/$name]]
        }
        set compared_figures {}
        foreach side {max min} {
            if {[dict exists $block_figures $name,$side] && [dict exists $top_figures $name,$side]} {
                lappend compared_figures [format "%s %.2f / %.2f ps" $side \
                    [lindex [dict get $block_figures $name,$side] 1] [lindex [dict get $top_figures $name,$side] 1]]
            }
        }
        if {![llength $arcs]} {
            fail "liberty: gated port $name has no arc against $clock in the model, and reaches $count gated registers in the block"
        }
        if {$name ni $excluded && ![dict exists $block_figures $name,max] && ![dict exists $block_figures $name,min]} {
            fail "liberty: gated port $name has a budget but no slack in the block, so its paths to the gated registers are untimed"
        }
        if {[llength $compared_figures]} {
            set outcome "port slack block / top [join $compared_figures {, }]"
        } elseif {$name in $excluded} {
            set outcome "bounded by an exception, [expr {[llength $arcs] ? {arc present} : {no arc}}]"
        } else {
            set outcome "not timed"
        }
        puts [format "liberty: gated port %s (%s) reaches %d gated registers, first %s, paths %s / %s ps, %s" \
            $name $direction $count $first $setup $hold $outcome]
    }
    if {![dict size $gated_ports]} {
        puts "liberty: no port has a path to or from the registers behind the clock gates"
    }
}

if {$failures} {
    puts "VIEW CHECK FAIL: $failures items in [file tail $lef_file] and [file tail $lib_file]"
    exit 1
}
puts "VIEW CHECK ok: [file tail $lef_file] and [file tail $lib_file] load in a top"
