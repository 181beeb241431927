# ----------------------------------------------------------------------------
# eco_route.tcl : detailed route of a repair stage in a session of its own
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads
set stage $::env(ECO_ROUTE_STAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $build_dir/${stage}_unrouted.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

set start [clock seconds]
detailed_route \
    -output_drc      $build_dir/${stage}_drc.rpt \
    -droute_end_iter 64 \
    -verbose         1
puts "FIGURE ${stage}_detailed_route_s [expr {[clock seconds] - $start}]"

source flow/eco_routes.tcl
set lost [eco_routes_unrouted $block $stage]
if {[llength $lost]} {
    error "$stage: [llength $lost] nets without a wire after the detailed route, first [lindex $lost 0]"
}

# The database is written ahead of the extraction, which drops the router's patches. Written after it,
# run 08's database showed 35,264 routing markers in sign-off, mostly corner spacing.
write_db $build_dir/${stage}.odb
