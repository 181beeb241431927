# ----------------------------------------------------------------------------
# write_netlist.tcl : gate-level netlist of a checkpoint
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)
