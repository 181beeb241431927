# ----------------------------------------------------------------------------
# flow_shift_ports.sdc : shift-mode port budgets for repair on the routed database
# ----------------------------------------------------------------------------

# In shift every data port is timed against scan_clk at half its period, as in the shift sign-off
# constraints. The flow's own constraints time the functional ports against their functional clocks
# only, so the routed database missed hold by up to 78 ps at FF from rx_data in shift. These budgets
# are added on top of the flow's constraints for the repair on the routed database.

# ----------------------------------------------------------------------------
# Data ports, scan_clk
# ----------------------------------------------------------------------------

set shift_inputs  [get_ports {rx_valid rx_data[*] rx_stream[*] rx_sof rx_eol evt_ready
                              apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set shift_outputs [get_ports {evt_valid evt_data[*] apb_prdata[*] apb_pready apb_pslverr}]
set outside       [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 5000 -add_delay $shift_inputs
set_input_delay  {*}$outside -min 0    -add_delay $shift_inputs
set_output_delay {*}$outside -max 5000 -add_delay $shift_outputs
set_output_delay {*}$outside -min 0    -add_delay $shift_outputs

# ----------------------------------------------------------------------------
# Scan ports, scan_clk
# ----------------------------------------------------------------------------

# The flow's constraints give these budgets too, but are read before any extraction, so their reference
# pin follows estimated arrivals. Run 13's sign-off then found -14.7 ps of hold at FF from scan_in[15] to
# a chain head in the rx domain. Read here again on the extracted database, they time the same paths
# against the extracted reference.
set scan_ports [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -max 5000 -add_delay $scan_ports
set_input_delay  {*}$outside -min 0    -add_delay $scan_ports
