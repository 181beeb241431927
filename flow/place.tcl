# ----------------------------------------------------------------------------
# place.tcl : repair and detailed placement
# ----------------------------------------------------------------------------

set checkpoint $::env(BUILD_DIR)/global_place.odb
source flow/open.tcl

set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The longest nets were routed at 1.5 times their Steiner length in run 09, so slew and capacitance are
# repaired with a margin.
# A select net of 94 loads under one BUFx24 was routed with 9.6 kohm of wire in run 12 and reached
# 356 ps of slew at FF, which no Steiner estimate foresaw. Fanout is held to 32.
estimate_parasitics -placement
buffer_ports -inputs -outputs
set_max_fanout 32 [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

detailed_placement
estimate_parasitics -placement

# Setup is repaired with a margin, since placement parasitics read 40 to 70 ps better than global route.
repair_timing -setup -setup_margin $repair_setup_margin_ps -repair_tns 100 -max_utilization $repair_max_utilization

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# Repair buffers come without supply connections.
global_connect

estimate_parasitics -placement
source flow/report_timing.tcl
source flow/count_cells.tcl

write_db $::env(BUILD_DIR)/place.odb
write_def $::env(BUILD_DIR)/place.def
