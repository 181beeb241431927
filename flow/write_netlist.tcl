# ----------------------------------------------------------------------------
# write_netlist.tcl : gate-level netlist of a checkpoint
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(NETLIST_DB)

# A Verilog module has one namespace for instances and nets, and the resizer can give a net the name of
# an instance (finish.tcl). Such a net is renamed in the netlist, and the database is not written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "FIGURE netlist_nets_renamed $renamed"
write_verilog $::env(NETLIST_FILE)
