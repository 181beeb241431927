# ----------------------------------------------------------------------------
# shift_gate_enables.tcl : shift-mode case analysis with the clock gates' test enables left free
# ----------------------------------------------------------------------------
# constraints/shift.sdc holds scan_en at 1 on the port. OpenSTA then passes no rising edge through an
# ASAP7 clock gate (ICGx*) whose test enable is 1: the cell's only rising arc from CLK to GCLK has no
# condition, and the timer disables it whenever the conditional arc "ENA + !ENA*SE", which models the
# falling edge alone, is true (tests/cases/icg_shift). The registers behind the correlator's gate then
# have no clock in the flow's own shift timing. On silicon the gate is open in shift and passes both
# edges, and the sign-off command clocks these registers in its shift mode.
#
# free_gate_test_enables moves the case analysis from the port to the pins that scan_en reaches through
# its buffers and inverters: every scan register's scan enable and the clock-mux select logic keep the
# value 1, and only the gates' test enables are left free, so that the timer takes the gate's
# unconditional arc and clocks the registers behind it. It is used by the clock script
# (flow/clock_report.tcl) after constraints/shift.sdc has been read. It prints
# one FIGURE line with the counts and returns the number of gate pins left free.

proc free_gate_test_enables {{port scan_en} {value 1}} {
    unset_case_analysis [get_ports $port]
    set held 0
    set freed 0
    # A top port's net carries the port's name.
    set port_net [get_nets -quiet $port]
    if {[llength $port_net] != 1} {
        error "free_gate_test_enables: no net named $port"
    }
    set queue [list [list $port_net $value]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level
        set queue [lrange $queue 1 end]
        set net_name [get_full_name $net]
        if {[dict exists $seen $net_name]} continue
        dict set seen $net_name 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $pin]
            set ref  [get_property $cell ref_name]
            set name [get_property $pin lib_pin_name]
            if {[string match ICG* $ref] && $name eq "SE"} {
                incr freed
                continue
            }
            if {[regexp {^(BUF|HB)} $ref] || [regexp {^INV} $ref]} {
                set next [expr {[regexp {^INV} $ref] ? 1 - $level : $level}]
                foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                    set output_net [get_nets -quiet -of_objects $output]
                    if {[llength $output_net]} {
                        lappend queue [list $output_net $next]
                    }
                }
                continue
            }
            set_case_analysis $level $pin
            incr held
        }
    }
    puts "FIGURE shift_case_pins_held $held"
    puts "FIGURE shift_gate_test_enables_free $freed"
    return $freed
}
