# ----------------------------------------------------------------------------
# north_rx_pin.tcl : placed database with rx_valid moved to the north edge
# ----------------------------------------------------------------------------

# The floorplan check must reject this copy, since ingress pins belong on the south edge.
# expected failure: port rx_valid is not on the south edge
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set die   [$block getDieArea]
set bpin  [lindex [[$block findBTerm rx_valid] getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set depth [expr {[$box yMax] - [$box yMin]}]
set x     [expr {([$die xMin] + [$die xMax]) / 2}]

odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $depth}] [expr {$x + $width}] [$die yMax]
puts "moved rx_valid to the north edge at x = [expr {$x / 1000.0}] um"

write_db $::env(SCRATCH_DB)
