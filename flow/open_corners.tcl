# ----------------------------------------------------------------------------
# open_corners.tcl : load a checkpoint with SS and FF views
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Views at both corners
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl

# The SRAM views are typical only, so both corners read them.
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat $cell_libs($corner) $macro_libs] {
        read_liberty -corner $corner $lib
    }
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

read_db $checkpoint
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Parasitics and derates
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl
source flow/wire_rc.tcl
set_wire_rc -clock -layer M5

set_timing_derate -early [expr {1.0 - $ocv_derate}] -cell_delay
set_timing_derate -late  [expr {1.0 + $ocv_derate}] -cell_delay
set_timing_derate -early [expr {1.0 - $ocv_derate}] -net_delay
set_timing_derate -late  [expr {1.0 + $ocv_derate}] -net_delay
foreach macro $macro_names {
    set_timing_derate -early [expr {1.0 - $sram_derate}] -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  [expr {1.0 + $sram_derate}] -cell_delay [get_lib_cells */$macro]
}

set_dont_use $repair_dont_use

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets take their reference register from the clock arrivals when the constraints are read,
# so each stage reads them once its parasitics are annotated. Read ahead of the extraction, they left
# every core_clk budget of run 24's repair stages 7.2 ps optimistic against sign-off. A load that the
# constraints set is timed wrongly until the parasitics are annotated again.
proc read_constraints {annotate args} {
    uplevel 1 $annotate
    read_sdc $::sdc_file
    foreach sdc $args {
        read_sdc $sdc
    }
    uplevel 1 $annotate
}
