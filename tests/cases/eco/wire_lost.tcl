# ----------------------------------------------------------------------------
# wire_lost.tcl : routed database with one signal net's wire taken off
# ----------------------------------------------------------------------------

# The skew stage must refuse this copy, and the repair stages' check after each detailed route must
# name the net, since a threshold or size swap never reroutes a net that lost its wire.
# expected failure: has no wire
read_db $::env(ECO_CASE_IN)

set block [ord::get_db_block]
set victim ""
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] < 3 || [$net getWire] eq "NULL"} continue
    set victim $net
    break
}
if {$victim eq ""} {
    error "eco_wire_lost: no routed signal net with three pins or more"
}
odb::dbWire_destroy [$victim getWire]
puts "NOTE eco_wire_lost: wire of [$victim getName] taken off"

# The check of flow/eco_routes.tcl must name exactly that net.
source flow/eco_routes.tcl
set lost [eco_routes_unrouted $block case]
if {$lost ne [list [$victim getName]]} {
    error "eco_wire_lost: the route check named {$lost}, not [$victim getName]"
}
puts "NOTE eco_wire_lost: the route check names [$victim getName]"

write_db $::env(ECO_CASE_OUT)
