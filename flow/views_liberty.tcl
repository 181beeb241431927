# ----------------------------------------------------------------------------
# views_liberty.tcl : timing model of the block in one mode and corner
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

set mode      $::env(VIEW_MODE)
set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(VIEWS_CHECK_DIR)
set view      ${design_name}_${mode}_$corner

# ----------------------------------------------------------------------------
# Views of one corner
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/final.odb

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The mode's SDC without its driving cell, which the model would add into every arc. The SDC sets the
# output load after the parasitics are read, so they are read again.
set ::clock_tree_built 1
set spef $views_dir/${design_name}_$corner.spef
read_spef $spef
read_sdc $check_dir/$mode.sdc
read_spef $spef

# Nothing may time the design between this read and the model. Written after a timing update, the model
# came out 14 ps slower at apb_prdata[17] at SS.
write_timing_model -library_name $view $views_dir/$view.lib

# The model is timed with the output loads taken off, and the parasitics reduced in that pass keep no
# load at the ports once they are put back. They are read again, or the port slack below comes out up to
# 3.3 ps optimistic at SS.
read_spef $spef

# ----------------------------------------------------------------------------
# Budgets and port slack for the load check
# ----------------------------------------------------------------------------

# The model's arcs carry no on-chip variation, so the block's port slack is taken without the derates
# too. Without them the early and late arrivals agree, and the top can match the block exactly.
source flow/views_ports.tcl

set out [open $check_dir/$view.ports w]
foreach clock [all_clocks] {
    puts $out [format "arrival %s %.2f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
unset_timing_derate
set delays [port_delays $check_dir/$view.written.sdc]
puts $out [join [concat [lmap line $delays {string cat "delay " $line}] [reference_arrivals $delays] [port_slacks $delays]] "\n"]
close $out
