# ----------------------------------------------------------------------------
# global_place.tcl : global placement and scan stitching
# ----------------------------------------------------------------------------

set checkpoint $::env(BUILD_DIR)/floorplan.odb
source flow/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The placer stops raising its density penalty in a step that lengthens the wires by more than the
# reference. The default, 446e6 database units, is as large as this design's whole wire length, so the
# penalty always rose at its full rate and both passes of run 14 diverged near 15% overflow. At 250 um,
# under a tenth of a percent of the wire length, both passes converge and the spreading stays gradual.
set reference_hpwl [expr {250 * $dbu}]

# A first pass without the ports spreads the cells before the rx port registers are held in their region.
global_placement -skip_io -density $place_density -reference_hpwl $reference_hpwl

# ----------------------------------------------------------------------------
# rx port registers
# ----------------------------------------------------------------------------

# The ingress port registers must take the same rx_clk edge within 5% of its period, so they are held
# in one small region above the middle column-buffer files and their pins, where one branch of the
# tree clocks them all.
set port_registers {}
set queue {}
foreach bterm [$block getBTerms] {
    if {[string match rx_* [$bterm getName]] && [$bterm getIoType] eq "INPUT" && [$bterm getName] ni {rx_clk rx_rst_n}} {
        lappend queue [$bterm getNet]
    }
}
set seen {}
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            dict set port_registers [$inst getName] $inst
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

set pin_low  ""
set pin_high ""
foreach bterm [$block getBTerms] {
    if {![string match rx_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    set pin_low  [expr {$pin_low eq "" ? [$box xMin] : min($pin_low, [$box xMin])}]
    set pin_high [expr {$pin_high eq "" ? [$box xMax] : max($pin_high, [$box xMax])}]
}
# The gap between the middle files is too narrow for rows, so the region starts above the files.
set margin   [expr {round($port_region_um * $dbu)}]
set pin_low  [expr {$pin_low - $margin}]
set pin_high [expr {$pin_high + $margin}]
set bottom   [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $pin_low && [$box xMin] < $pin_high} {
        set bottom [expr {max($bottom, [$box yMax] + round($macro_halo_um * $dbu))}]
    }
}
set region [odb::dbRegion_create $block rx_port_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $pin_low $bottom $pin_high [expr {$bottom + $margin}]
set group [odb::dbGroup_create $region rx_port_registers]
foreach inst [dict values $port_registers] {
    $group addInst $inst
}
puts [format "FIGURE rx_port_registers %d in %.1f x %.1f um at y %.1f um" [dict size $port_registers] \
    [expr {($pin_high - $pin_low) / double($dbu)}] $port_region_um [expr {$bottom / double($dbu)}]]

# One timing-driven pass, at the start. The netlist of commit 467e5d0 sent the second pass's buffering,
# at 20% overflow, into a placement whose wire length rose thirtyfold and did not settle in 2,000 steps.
global_placement -density $place_density -timing_driven -routability_driven \
    -timing_driven_net_reweight_overflow {64} -reference_hpwl $reference_hpwl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl
write_db $::env(BUILD_DIR)/global_place.odb
