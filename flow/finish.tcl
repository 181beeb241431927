# ----------------------------------------------------------------------------
# finish.tcl : fill, supply connection, final database and DEF
# ----------------------------------------------------------------------------

set checkpoint [expr {[info exists ::env(FINISH_ODB)] ? $::env(FINISH_ODB) : "$::env(BUILD_DIR)/eco_size.odb"}]
source flow/open.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only: a decap cell placed after routing can break spacing to the wires beside it. Each
# flavour gets its own fillers, which keep the implant of the cells beside them.
set fillers {}
foreach suffix $vt_suffixes {
    lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
check_placement -verbose

set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        incr fill
    }
}
puts "FIGURE fill_cells $fill"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# The resizer names inserted buffers and their nets from one counter, so a net can take an instance's
# name. A Verilog module has one namespace for both, and Yosys refused run 12's netlist for 95 such nets,
# so each is renamed.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "FIGURE nets_renamed $renamed"

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v
