# ----------------------------------------------------------------------------
# wire_lengths.tcl : routed length per layer of every signal net
# ----------------------------------------------------------------------------

read_db $::env(WIRE_RC_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set layers {M1 M2 M3 M4 M5 M6 M7}
set cuts   {V1 V2 V3 V4 V5 V6}

# ----------------------------------------------------------------------------
# Decode each wire
# ----------------------------------------------------------------------------

# Lengths are taken between path points, so the line ends' extensions and the router's patches
# (RECT) count for nothing. Virtual and short paths carry no metal.
set output [open $::env(WIRE_RC_OUT) w]
puts $output [join [concat net pins $layers $cuts] "\t"]

set decoder [odb::dbWireDecoder]
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    foreach name [concat $layers $cuts] {
        set amount($name) 0
    }
    set previous {}
    set metal 1
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION {
                set previous {}
                set metal 1
            } \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set previous {}
                set metal 0
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                set point [lrange [$decoder getPoint] 0 1]
                set layer [[$decoder getLayer] getName]
                if {$metal && $previous ne "" && [info exists amount($layer)]} {
                    set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                    set amount($layer) [expr {$amount($layer) + $step}]
                }
                set previous $point
                set metal 1
            } \
            $odb::dbWireDecoder_TECH_VIA {
                set bottom [[[$decoder getTechVia] getBottomLayer] getName]
                incr amount(V[string range $bottom 1 end])
            } \
            $odb::dbWireDecoder_VIA {
                set bottom [[[$decoder getVia] getBottomLayer] getName]
                incr amount(V[string range $bottom 1 end])
            }
    }

    set row [list [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
    foreach layer $layers {
        lappend row [format %.4f [expr {double($amount($layer)) / $dbu}]]
    }
    foreach cut $cuts {
        lappend row $amount($cut)
    }
    puts $output [join $row "\t"]
    incr routed_nets
}
close $output

if {$routed_nets == 0} {
    puts "Error: no routed signal net in $::env(WIRE_RC_ODB)"
    exit 1
}
puts "FIGURE routed_signal_nets $routed_nets"
