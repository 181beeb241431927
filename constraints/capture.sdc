# ----------------------------------------------------------------------------
# capture.sdc : sign-off constraints of the at-speed capture mode
# ----------------------------------------------------------------------------

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Capture: each controller passes two functional pulses per trigger and the APB domain runs on scan_clk.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 888   [get_ports core_clk]
create_clock -name rx_clk   -period 1666  [get_ports rx_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 27  [get_clocks core_clk]
set_clock_uncertainty -setup 50  [get_clocks rx_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

# 5% on cells and nets, and 10% on the SRAMs, whose Liberty is typical only.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Ingress, rx_clk
# ----------------------------------------------------------------------------

set rx_inputs [get_ports {rx_valid rx_data[*] rx_stream[*] rx_sof rx_eol}]
set outside   [at_mean_arrival rx_clk]
set_input_delay {*}$outside -max 670 $rx_inputs
set_input_delay {*}$outside -min 40  $rx_inputs

# ----------------------------------------------------------------------------
# Event port, core_clk
# ----------------------------------------------------------------------------

set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 400 [get_ports evt_ready]
set_input_delay  {*}$outside -min 0   [get_ports evt_ready]
set_output_delay {*}$outside -max 445 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {evt_valid evt_data[*]}]

# ----------------------------------------------------------------------------
# APB, scan_clk
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set outside     [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 5000 $apb_inputs
set_input_delay  {*}$outside -min 0    $apb_inputs
set_output_delay {*}$outside -max 5500 $apb_outputs
set_output_delay {*}$outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan and test, scan_clk
# ----------------------------------------------------------------------------

set scan_inputs  [get_ports {scan_en scan_in[*] test_trigger}]
set outside      [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 5000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# In test mode the resets bypass their synchronizers and are held by the tester during capture, so
# their paths are bounded by one scan_clk period and have no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n presetn}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n presetn}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# test_trigger enters the controllers' synchronizers, and scan_in the scan inputs of the chain heads,
# which scan_en held at 0 never selects. Both are launched half a scan_clk period after the edge, so
# their bound into the functional clocks is that delay plus one period of the receiving clock.
set_max_delay 5888 -ignore_clock_latency -from [get_ports {test_trigger scan_in[*]}] -to [get_clocks core_clk]
set_max_delay 6666 -ignore_clock_latency -from [get_ports {test_trigger scan_in[*]}] -to [get_clocks rx_clk]

# The chain tails of the core and rx domains capture on their functional clock, and the tester reads
# scan_out only in the shift that follows. Their bound to the port is one period of the launching clock
# ahead of the output delay; the clock-to-clock bound below would leave them 4.1 ns short of the port's
# own output delay.
set_max_delay 5888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_ports {scan_out[*]}] ;# core chain tails to scan_out
set_max_delay 6666 -ignore_clock_latency -from [get_clocks rx_clk]   -to [get_ports {scan_out[*]}] ;# rx chain tails to scan_out

# Cross-domain paths are not captured at speed, but keep the functional bound: the faster clock's
# period, with no hold check between unrelated edges.
set_max_delay 888  -ignore_clock_latency -from [get_clocks rx_clk]   -to [get_clocks core_clk]
set_max_delay 888  -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_max_delay 888  -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks core_clk]
set_max_delay 888  -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks scan_clk]
set_max_delay 1666 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks rx_clk]
set_max_delay 1666 -ignore_clock_latency -from [get_clocks rx_clk]   -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks rx_clk]   -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk]   -to [get_clocks scan_clk]
