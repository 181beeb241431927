# ----------------------------------------------------------------------------
# open.tcl : load views, checkpoint, constraints and timing setup
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $cell_libs(SS) $macro_libs] {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Checkpoint and constraints
# ----------------------------------------------------------------------------

if {[file extension $checkpoint] eq ".v"} {
    read_verilog $checkpoint
    link_design $design_name
} else {
    read_db $checkpoint
}
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Parasitics and derates
# ----------------------------------------------------------------------------

# Signal wires take the RC fitted to a routed run's extraction. Clock wires are estimated on M5, whose
# resistance is well below the platform's single clock figure.
source $platform_dir/setRC.tcl
source flow/wire_rc.tcl
set_wire_rc -clock -layer M5

set_timing_derate -early [expr {1.0 - $ocv_derate}] -cell_delay
set_timing_derate -late  [expr {1.0 + $ocv_derate}] -cell_delay
set_timing_derate -early [expr {1.0 - $ocv_derate}] -net_delay
set_timing_derate -late  [expr {1.0 + $ocv_derate}] -net_delay

# The SRAM views are typical only, so they carry the wider derate.
foreach macro $macro_names {
    set_timing_derate -early [expr {1.0 - $sram_derate}] -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  [expr {1.0 + $sram_derate}] -cell_delay [get_lib_cells */$macro]
}
