# ----------------------------------------------------------------------------
# route.tcl : antenna check and detailed route
# ----------------------------------------------------------------------------

set checkpoint $::env(BUILD_DIR)/global_route.odb
source flow/open_corners.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build_dir/route.guide

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules and the library no diode, so the check is run and
# is expected to find nothing.
check_antennas -report_file $build_dir/antenna.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set stage_start [clock seconds]
detailed_route \
    -output_drc      $build_dir/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose         1
puts "FIGURE detailed_route_s [expr {[clock seconds] - $stage_start}]"

set drc_report [open $build_dir/route_drc.rpt r]
set markers [regexp -all -line {^\s*violation type:} [read $drc_report]]
close $drc_report
puts "FIGURE router_violations $markers"

write_db $build_dir/route.odb
