# ----------------------------------------------------------------------------
# cts_repair.tcl : timing repair on the built clock trees
# ----------------------------------------------------------------------------

source flow/settings.tcl
set checkpoint $build_dir/cts_tree.odb
source flow/open_corners.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints {estimate_parasitics -placement}

report_clock_skew -setup -scenes SS
report_clock_skew -hold  -scenes FF

set repair_start [clock seconds]
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10

# The delay cells are held back from placement repair by the *xp* pattern, and serve hold well here.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
puts "FIGURE cts_repair_s [expr {[clock seconds] - $repair_start}]"

# ----------------------------------------------------------------------------
# Legalization and results
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

set report $build_dir/cts_timing.rpt
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

foreach corner {SS FF} {
    puts [format "FIGURE setup_wns_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts [format "FIGURE setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -corner $corner -max]]
    puts [format "FIGURE hold_wns_%s_ps %.1f"  $corner [sta::worst_slack -corner $corner -min]]
    puts [format "FIGURE hold_tns_%s_ps %.1f"  $corner [sta::total_negative_slack -corner $corner -min]]
}
report_design_area

write_db $build_dir/cts.odb
