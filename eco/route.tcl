# ----------------------------------------------------------------------------
# route.tcl : detailed route of the nets that the patch changed
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $build_dir/patch.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The flow's repair route: a session of its own for each attempt, with the nets on which the router
# stops with DRT-1231 taken off too and listed (flow/eco_routes.tcl).
source flow/eco_routes.tcl
file copy -force $build_dir/eco_route_nets.tsv $build_dir/eco_route_nets_routed.tsv
eco_routes_detailed_route $block eco_route $build_dir/eco_route_nets_routed.tsv

set file [open $build_dir/eco_route_drc.rpt r]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "FIGURE eco_route_router_violations $markers"
