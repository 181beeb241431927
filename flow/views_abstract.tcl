# ----------------------------------------------------------------------------
# views_abstract.tcl : netlists, abstract LEF and SPEF of the final database
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

set views_dir $::env(VIEWS_DIR)
set check_dir $::env(VIEWS_CHECK_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $cell_libs(TT) $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/final.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The logical netlist leaves out the cells that have no function, and the physical one keeps them with
# the supply connections that LVS compares.
write_verilog -remove_cells {FILLER* TAPCELL*} $views_dir/${design_name}.v
write_verilog -include_pwr_gnd $views_dir/${design_name}_physical.v

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The outline is blocked on every routing layer, so the blockages are drawn over the whole die rather
# than bloated from the shapes, which stop short of the east edge.
set die [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $views_dir/${design_name}.lef

# ----------------------------------------------------------------------------
# Pins of the database for the load check
# ----------------------------------------------------------------------------

set micron [$block getDbUnitsPerMicron]
set out [open $check_dir/pins.txt w]
puts $out [format "die %.3f %.3f %.3f %.3f" \
    [expr {double([$die xMin]) / $micron}] [expr {double([$die yMin]) / $micron}] \
    [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}]]
set instances 0
foreach inst [$block getInsts] {
    incr instances
}
puts $out "instances $instances"
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out [format "pin %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getSigType] \
                [[$box getTechLayer] getName] \
                [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
                [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
        }
    }
}
close $out

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# ASAP7 has one extraction rule set, so the SPEF of every corner holds the same parasitics.
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
    write_spef $views_dir/${design_name}_$corner.spef
}
