# ----------------------------------------------------------------------------
# global_place.tcl : global placement and scan stitching
# ----------------------------------------------------------------------------

set checkpoint $::env(BUILD_DIR)/floorplan.odb
source flow/open.tcl

set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# A first pass without the ports lets the pins move to their cells within their edge regions.
global_placement -skip_io -density $place_density
source flow/pins.tcl
global_placement -density $place_density -timing_driven -routability_driven

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl
write_db $::env(BUILD_DIR)/global_place.odb
