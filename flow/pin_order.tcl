# ----------------------------------------------------------------------------
# pin_order.tcl : signal pin groups in edge order
# ----------------------------------------------------------------------------

# A group lists its pins west to east on the north and south edges and south to north on the west
# edge. Its clock stands at the middle of the list, so that the farthest data pin is half the group
# away from it.

# The bits of a bus port, least significant first
proc pin_bus {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $name} {
            lappend bits $index
        }
    }
    if {![llength $bits]} {
        error "pins: the block has no bus $name"
    }
    return [lmap index [lsort -integer $bits] {string cat $name "\[$index\]"}]
}

proc with_clock {names clock} {
    set middle [expr {([llength $names] + 1) / 2}]
    return [linsert $names $middle $clock]
}

proc pin_group {group} {
    switch $group {
        ingress {
            set names [concat [pin_bus rx_data] [pin_bus rx_stream] rx_sof rx_eol rx_valid rx_rst_n]
            return [with_clock $names rx_clk]
        }
        event {
            set names [concat [pin_bus evt_data] evt_valid evt_ready core_rst_n]
            return [with_clock $names core_clk]
        }
        apb {
            set names [concat [pin_bus apb_paddr] [pin_bus apb_pwdata] apb_psel apb_penable apb_pwrite \
                [pin_bus apb_prdata] apb_pready apb_pslverr presetn]
            return [with_clock $names pclk]
        }
        test {
            return [concat test_trigger test_mode scan_en [pin_bus scan_in] [pin_bus scan_out]]
        }
        default {
            error "pins: no pin group $group"
        }
    }
}

set pin_groups {ingress event apb test}
