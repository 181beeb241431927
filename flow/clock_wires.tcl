# ----------------------------------------------------------------------------
# clock_wires.tcl : routed clock wire segments for the unit image
# ----------------------------------------------------------------------------

source flow/settings.tcl
set database [expr {[info exists ::env(CLOCK_WIRES_DB)] ? $::env(CLOCK_WIRES_DB) : "$build_dir/final.odb"}]
set output   [expr {[info exists ::env(CLOCK_WIRES_TSV)] ? $::env(CLOCK_WIRES_TSV) : "$build_dir/clock_wires.tsv"}]
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts "NOTE database $database"

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Die outline
# ----------------------------------------------------------------------------

set file [open $output w]
set die  [$block getDieArea]
puts $file [join [list die - [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \t]

# ----------------------------------------------------------------------------
# Segments of every clock net
# ----------------------------------------------------------------------------

# The Tcl binding has no dbWireShapeItr, so the wire is walked path by path. Vias are left out.
set paths    [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set element  [odb::dbWirePathShape]
set nets     0
set unrouted 0
set segments 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr nets
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unrouted
        continue
    }
    set name [string map {\\ {}} [$net getName]]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $element]} {
            set shape [$element cget -shape]
            if {[$shape isVia]} continue
            puts $file [join [list [[$shape getTechLayer] getName] $name [microns [$shape xMin]] [microns [$shape yMin]] \
                [microns [$shape xMax]] [microns [$shape yMax]]] \t]
            incr segments
        }
    }
}
close $file

puts "CLOCK nets $nets, unrouted $unrouted, segments $segments"
if {$nets == 0 || $segments == 0} {
    puts "FAIL no routed clock wires in $database"
    exit 1
}
puts "NOTE clock wires written to $output"
