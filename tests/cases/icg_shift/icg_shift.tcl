# ----------------------------------------------------------------------------
# icg_shift.tcl : clock arrival and hold at a register behind an ASAP7 clock gate, by case analysis
# ----------------------------------------------------------------------------
# Run from the project's root: ICG_CORNER=SS sta -no_init -exit tests/cases/icg_shift/icg_shift.tcl
# (make icg-shift-case runs SS and FF). One session a corner; each setting is applied, timed and
# taken off again. A line per setting gives the rising clock arrival at the gated register's clock
# pin (none where the timer has no rising edge there) and the hold slack of the path from the launch
# register into it (none where the path has no clock). The case fails unless the figures are those
# that the specification's section on the shift mode records: no rising edge with either enable held
# at 1, an arrival with both free, with the test enable held at 0, and with scan_en held at 1 by
# constraints/shift_gate_enables.tcl, which leaves the gate's test enable free.
# ICG_SHIFT_SPOIL=1 skips that procedure, and the case must then fail.

set case_dir [file dirname [info script]]
set corner   [expr {[info exists ::env(ICG_CORNER)] ? $::env(ICG_CORNER) : "SS"}]
set spoil    [expr {[info exists ::env(ICG_SHIFT_SPOIL)] && $::env(ICG_SHIFT_SPOIL)}]
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source constraints/shift_gate_enables.tcl

foreach vt {LVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_verilog $case_dir/icg_shift.v
link_design icg_shift
create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports {d enable scan_en}]
set_output_delay 0 -clock clk [get_ports q]

# setting name, ports held, whether the gate's test enable is then freed, arrival expected
set settings {
    test_enable_held_1    {scan_en 1} 0 0
    functional_enable_1   {enable 1}  0 0
    both_free             {}          0 1
    test_enable_held_0    {scan_en 0} 0 1
    gate_test_enable_free {scan_en 1} 1 1
}

set failures 0
foreach {name cases free expected} $settings {
    foreach {port value} $cases {
        set_case_analysis $value [get_ports $port]
    }
    if {$free && !$spoil} {
        free_gate_test_enables scan_en 1
    }
    # The path search comes first: it brings arrivals up to date before a pin's property is read.
    set hold none
    set paths [find_timing_paths -to [get_pins u_capture/D] -path_delay min]
    if {[llength $paths] && [get_property [lindex $paths 0] startpoint_clock] ne ""} {
        set hold [format %.1f [get_property [lindex $paths 0] slack]]
    }
    set arrival none
    set rise [get_property [get_pins u_capture/CLK] arrival_max_rise]
    if {[string is double -strict $rise] && abs($rise) < 1e6} {
        set arrival [format %.1f $rise]
    }
    set case_se [sta::pin_sim_logic_value [get_pins u_capture/SE]]
    set gate_se [sta::pin_sim_logic_value [get_pins u_gate/SE]]
    set result ok
    if {($arrival ne "none") != $expected} {
        set result FAIL
        incr failures
    }
    puts [format "FIGURE icg_shift %s %-22s register SE=%-2s gate SE=%-2s arrival=%-6s hold=%-6s %s" \
        $corner $name $case_se $gate_se $arrival $hold $result]
    unset_case_analysis [get_ports {scan_en enable}]
    foreach pin [get_pins u_capture/SE] {
        catch {unset_case_analysis $pin}
    }
}
if {$failures} {
    puts "ICG SHIFT CASE FAILED: $failures settings differ from the recorded timer behaviour"
    exit 1
}
puts "ICG SHIFT CASE PASSED"
