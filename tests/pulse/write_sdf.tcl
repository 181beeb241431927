# ----------------------------------------------------------------------------
# write_sdf.tcl : SDF and clock leaf list of one corner
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

set corner   $::env(PULSE_CORNER)
set database $::env(PULSE_DB)
set spef     $::env(PULSE_SPEF)
set out_dir  $::env(PULSE_OUT)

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

# ----------------------------------------------------------------------------
# Database, constraints and parasitics
# ----------------------------------------------------------------------------

read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file

set_timing_derate -early [expr {1.0 - $ocv_derate}] -cell_delay
set_timing_derate -late  [expr {1.0 + $ocv_derate}] -cell_delay
set_timing_derate -early [expr {1.0 - $ocv_derate}] -net_delay
set_timing_derate -late  [expr {1.0 + $ocv_derate}] -net_delay
foreach macro $macro_names {
    set_timing_derate -early [expr {1.0 - $sram_derate}] -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  [expr {1.0 + $sram_derate}] -cell_delay [get_lib_cells */$macro]
}

read_spef $spef

# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------

# Delays are written in ps with the hierarchy divider of the flat netlist's escaped names.
write_sdf -divider . -digits 2 -no_timestamp -no_version $out_dir/$corner.sdf

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# The earliest and latest register and macro clock pins of each domain, by the functional clock's
# rising edge, so that the testbench watches both ends of every tree. The controllers' own flops sit
# on the raw clock and are left out.
set_case_analysis 0 [get_ports test_mode]

set leaves [open $out_dir/$corner.leaves w]
foreach {domain clock} {core core_clk rx rx_clk apb pclk} {
    foreach kind {register macro} {
        set earliest ""
        set latest   ""
        foreach pin [all_registers -clock $clock -clock_pins] {
            set name [get_full_name $pin]
            if {[string match u_*_ctrl.* $name]} {
                continue
            }
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {([lsearch -exact $macro_names $master] >= 0) != ($kind eq "macro")} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
                set earliest [list $name $arrival]
            }
            if {$latest eq "" || $arrival > [lindex $latest 1]} {
                set latest [list $name $arrival]
            }
        }
        foreach {end pick} [list earliest $earliest latest $latest] {
            if {$pick ne ""} {
                puts $leaves [format "%-4s %-8s %-8s %7.1f %s" $domain $kind $end [lindex $pick 1] [lindex $pick 0]]
            }
        }
    }
}
close $leaves
puts "SDF $out_dir/$corner.sdf"
