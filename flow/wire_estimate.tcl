# ----------------------------------------------------------------------------
# wire_estimate.tcl : write the flow's wire estimate as SPEF
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $cell_libs(SS) $macro_libs] {
    read_liberty $lib
}
read_db $::env(WIRE_RC_ODB)
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Wire RC as the flow sets it
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Guides read back from a file give no parasitics, so the routed database is routed again with the
# stage's own layer adjustments.
set mode $::env(WIRE_RC_MODE)
if {$mode eq "global_routing"} {
    set_global_routing_layer_adjustment M2    0.45
    set_global_routing_layer_adjustment M3    0.35
    set_global_routing_layer_adjustment M4-M7 0.20
    global_route -congestion_iterations 100 -allow_congestion
}

# ----------------------------------------------------------------------------
# Estimates
# ----------------------------------------------------------------------------

# Each RC file is sourced on top of the ones before it.
set out_dir $::env(WIRE_RC_OUT_DIR)
estimate_parasitics -$mode -spef_file $out_dir/${mode}_platform.spef
foreach rc_file $::env(WIRE_RC_EXTRA) {
    source $rc_file
    set label [file rootname [file tail $rc_file]]
    estimate_parasitics -$mode -spef_file $out_dir/${mode}_$label.spef
    puts "FIGURE estimate_spef $out_dir/${mode}_$label.spef"
}
