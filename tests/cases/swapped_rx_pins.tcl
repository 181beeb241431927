# ----------------------------------------------------------------------------
# swapped_rx_pins.tcl : placed database with two ingress pins swapped
# ----------------------------------------------------------------------------

# The floorplan check must reject this copy, since the ingress pins follow bit order.
# expected failure: port rx_data[3] is out of order
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set boxes {}
foreach name {rx_data[3] rx_data[4]} {
    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
    set box  [lindex [$bpin getBoxes] 0]
    lappend boxes [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
}
lassign $boxes first second
odb::dbBox_create [lindex $first 0] {*}[lrange $second 1 end]
odb::dbBox_create [lindex $second 0] {*}[lrange $first 1 end]
puts "swapped rx_data\[3\] and rx_data\[4\]"

write_db $::env(SCRATCH_DB)
