# ----------------------------------------------------------------------------
# clock_report.tcl : clock skew and insertion delay per domain and mode
# ----------------------------------------------------------------------------

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Limits and database
# ----------------------------------------------------------------------------

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set skew_limit      80
set insertion_limit 350

# The split of the insertion delay at SS is printed against the plan's allocation, a guide for
# building the trees. Only the two limits above fail the check.
set feed_guide 80
set mux_guide  60
set tree_guide 210

set database ""
foreach stage {final route cts} {
    if {[file exists $build_dir/$stage.odb]} {
        set database $build_dir/$stage.odb
        break
    }
}
set database [setting CLOCK_DB $database]

# ----------------------------------------------------------------------------
# One session a mode and corner
# ----------------------------------------------------------------------------

# The constraints of one mode cannot be taken out of a session again, and pin arrivals are read one
# corner at a time, so each pair gets its own openroad session and this one collects their lines.
if {![info exists ::env(CLOCK_MODE)]} {
    puts "clock report of $database"
    puts [format "limits: skew %s ps, insertion %s ps, per domain, mode and corner" $skew_limit $insertion_limit]
    puts [format "allocation at SS (guide): feed %s ps, mux and gate %s ps, tree %s ps" $feed_guide $mux_guide $tree_guide]
    # A routed database is extracted once, and every session reads the same parasitics.
    if {![info exists ::env(CLOCK_SPEF)]} {
        set ::env(CLOCK_MODE) extract
        set ::env(CLOCK_DB)   $database
        set extraction [exec openroad -exit -no_init -threads $threads flow/clock_report.tcl 2>@1]
        regexp -line {^SPEF (.*)$} $extraction -> ::env(CLOCK_SPEF)
        if {![info exists ::env(CLOCK_SPEF)]} {
            puts "CLOCK REPORT FAILED: the extraction session gave no parasitics"
            exit 1
        }
    }
    puts "parasitics: [expr {$::env(CLOCK_SPEF) eq "" ? "placement estimate" : $::env(CLOCK_SPEF)}]"

    # At most $threads sessions run at once.
    set pairs {}
    foreach mode {func shift capture} {
        foreach corner {SS FF} {
            lappend pairs [list $mode $corner]
        }
    }
    set lines {}
    set status 0
    for {set first 0} {$first < [llength $pairs]} {incr first $threads} {
        set sessions {}
        foreach pair [lrange $pairs $first [expr {$first + $threads - 1}]] {
            lassign $pair ::env(CLOCK_MODE) ::env(CLOCK_CORNER)
            set ::env(CLOCK_DB) $database
            lappend sessions [open "| openroad -exit -no_init -threads 1 flow/clock_report.tcl 2>@1" r]
        }
        foreach session $sessions {
            foreach line [split [read $session] "\n"] {
                if {[regexp {^(DOMAIN|REGS|SPLIT|SPREAD|NOTE|FAIL|FIGURE) |^Error|^\[ERROR} $line]} {
                    lappend lines $line
                }
            }
            if {[catch {close $session}]} {
                set status 1
            }
        }
    }
    unset ::env(CLOCK_MODE) ::env(CLOCK_CORNER)

    # Every domain, mode and corner must have given its figures, and the core and rx domains their split.
    foreach {domain split} {core 1 rx 1 apb 0} {
        foreach pair $pairs {
            lassign $pair mode corner
            set key [format "%-8s %-7s %-3s " $domain $mode $corner]
            if {![llength [lsearch -all -glob $lines "DOMAIN  $key*"]] &&
                ![llength [lsearch -all -glob $lines "FAIL $domain $mode $corner: *"]]} {
                lappend lines "FAIL $domain $mode $corner: no figures from its session"
            }
            if {$split && ![llength [lsearch -all -glob $lines "SPLIT   $key*"]]} {
                lappend lines "FAIL $domain $mode $corner: no split of the insertion delay"
            }
        }
    }

    puts [format "%-7s %-8s %-7s %-3s %-9s %6s %10s %10s %10s %8s" \
        "" domain mode corner source sinks "min (ps)" "max (ps)" "skew (ps)" result]
    foreach line [lsort -dictionary [lsearch -all -inline $lines {DOMAIN *}]] { puts $line }
    puts ""
    foreach line [lsort -dictionary [lsearch -all -inline $lines {REGS *}]] { puts $line }
    puts ""
    puts [format "split of the insertion delay (information), allocation at SS: feed %s ps, mux and gate %s ps, tree %s ps" \
        $feed_guide $mux_guide $tree_guide]
    puts [format "%-7s %-8s %-7s %-3s %12s %14s %12s  %s" "" domain mode corner "feed (ps)" "mux+gate (ps)" "tree (ps)" "above allocation"]
    foreach line [lsort -dictionary [lsearch -all -inline $lines {SPLIT *}]] { puts $line }
    puts ""
    foreach line [lsort -dictionary [lsearch -all -inline $lines {SPREAD *}]] { puts $line }
    foreach line [lsort -dictionary [lsearch -all -inline $lines {NOTE *}]] { puts $line }
    foreach line [lsearch -all -inline -regexp $lines {^(Error|\[ERROR)}] { puts $line }
    foreach line [lsearch -all -inline $lines {FAIL *}] { puts $line }
    foreach line [lsort -dictionary [lsearch -all -inline $lines {FIGURE *}]] { puts $line }

    set failures [llength [lsearch -all $lines {FAIL *}]]
    set errors   [llength [lsearch -all -regexp $lines {^(Error|\[ERROR)}]]
    if {$status || $failures || $errors} {
        puts "CLOCK REPORT FAILED: $failures items failed, $errors tool errors, session status $status"
        exit 1
    }
    puts "CLOCK REPORT PASSED"
    exit 0
}

# ----------------------------------------------------------------------------
# Views, one corner
# ----------------------------------------------------------------------------

set mode   $::env(CLOCK_MODE)
set corner [expr {$mode eq "extract" ? "SS" : $::env(CLOCK_CORNER)}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty $lib
}
read_db $database

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$mode eq "extract"} {
    set block [ord::get_db_block]
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        puts "SPEF "
        exit 0
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/clock_report.spef
    puts "SPEF $build_dir/clock_report.spef"
    exit 0
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# OpenSTA passes no rising edge through an ASAP7 clock gate whose test enable is held at 1, as scan_en
# is in shift (tests/cases/icg_shift). The case analysis is moved off the gates' test enables, so that
# the registers behind the correlator's gate are clocked through the gate as on silicon and counted.
# CLOCK_KEEP_SHIFT_CASE=1 keeps the case analysis on the gates, a spoiled input that must fail.
if {$mode eq "shift" && ![setting CLOCK_KEEP_SHIFT_CASE 0]} {
    source constraints/shift_gate_enables.tcl
    free_gate_test_enables scan_en 1
}

set_timing_derate -early [expr {1.0 - $ocv_derate}] -cell_delay
set_timing_derate -late  [expr {1.0 + $ocv_derate}] -cell_delay
set_timing_derate -early [expr {1.0 - $ocv_derate}] -net_delay
set_timing_derate -late  [expr {1.0 + $ocv_derate}] -net_delay

if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $platform_dir/setRC.tcl
    source flow/wire_rc.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Domain sinks
# ----------------------------------------------------------------------------

# A domain's sinks are the register and macro clock pins below its mux, traced through buffers and unit
# clock gates. The controllers' own flops sit on the raw clock above the root gate and are left out.
set domains {
    core u_core_ctrl.u_mux.u_cell u_core_ctrl.u_gate.u_cell {func core_clk shift scan_clk capture core_clk}
    rx   u_rx_ctrl.u_mux.u_cell   u_rx_ctrl.u_gate.u_cell   {func rx_clk   shift scan_clk capture rx_clk}
    apb  u_apb_mux.u_cell         ""                        {func pclk     shift scan_clk capture scan_clk}
}

proc pin_arrival {inst_name pin_name} {
    set value [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return ""
    }
    return $value
}

set all_arrivals {}
foreach {domain mux_name gate_name sources} $domains {
    set source [dict get $sources $mode]
    set mux    [$block findInst $mux_name]
    set queue  [list [[$mux findITerm Y] getNet]]
    set seen   {}
    set arrivals {}
    set register_arrivals {}
    set unclocked {}
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set sink   [expr {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])}]
            if {$sink} {
                set arrival [pin_arrival [$inst getName] [[$iterm getMTerm] getName]]
                if {$arrival ne ""} {
                    lappend arrivals $arrival
                    if {![$master isBlock]} {
                        lappend register_arrivals $arrival
                    }
                } else {
                    lappend unclocked [$inst getName]
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }

    # Every domain is clocked in every mode, so a sink without a rising clock arrival fails.
    puts [format "FIGURE clock_sinks_%s_%s_%s %d" $domain $mode $corner [expr {[llength $arrivals] + [llength $unclocked]}]]
    if {[llength $unclocked]} {
        puts [format "FAIL %s %s %s: %d sinks without a clock arrival, first %s" $domain $mode $corner \
            [llength $unclocked] [lindex $unclocked 0]]
    }
    if {[llength $arrivals] == 0} {
        puts "FAIL $domain $mode $corner: no clocked sink below $mux_name"
        continue
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    set skew     [expr {$latest - $earliest}]
    set result   [expr {$skew <= $skew_limit && $latest <= $insertion_limit ? "ok" : "OVER"}]
    puts [format "DOMAIN  %-8s %-7s %-3s %-9s %6d %10.1f %10.1f %10.1f %8s" \
        $domain $mode $corner $source [llength $arrivals] $earliest $latest $skew $result]
    puts [format "FIGURE clock_insertion_%s_%s_%s_ps %.1f" $domain $mode $corner $latest]
    puts [format "FIGURE clock_skew_%s_%s_%s_ps %.1f" $domain $mode $corner $skew]
    if {$skew > $skew_limit} {
        puts [format "FAIL %s %s %s: skew %.1f ps over %s ps" $domain $mode $corner $skew $skew_limit]
    }
    if {$latest > $insertion_limit} {
        puts [format "FAIL %s %s %s: insertion %.1f ps over %s ps" $domain $mode $corner $latest $insertion_limit]
    }
    lappend all_arrivals {*}$arrivals

    # The SRAM clocks lead their registers on purpose, so the registers' own spread is shown beside.
    if {[llength $register_arrivals] && [llength $register_arrivals] < [llength $arrivals]} {
        set register_skew [expr {[tcl::mathfunc::max {*}$register_arrivals] - [tcl::mathfunc::min {*}$register_arrivals]}]
        puts [format "REGS    %-8s %-7s %-3s registers only: skew %.1f ps (information)" $domain $mode $corner $register_skew]
        puts [format "FIGURE clock_register_skew_%s_%s_%s_ps %.1f" $domain $mode $corner $register_skew]
    }

    # Insertion split: feed to the mux, mux and gate, tree below the mux
    if {$gate_name eq ""} continue
    set mux_out [pin_arrival $mux_name Y]
    if {$source eq "scan_clk"} {
        set entry [pin_arrival $mux_name B1]
        set feed  $entry
    } else {
        set entry [pin_arrival $gate_name CLK]
        set feed  ""
    }
    if {$mux_out eq "" || $entry eq ""} {
        puts "FAIL $domain $mode $corner: no clock arrival at $mux_name for the split"
        continue
    }
    set mux_delay  [expr {$mux_out - $entry}]
    set tree_delay [expr {$latest - $mux_out}]
    set above {}
    if {$corner eq "SS"} {
        if {$feed ne "" && $feed > $feed_guide} {
            lappend above feed
        }
        if {$mux_delay > $mux_guide} {
            lappend above "mux and gate"
        }
        if {$tree_delay > $tree_guide} {
            lappend above tree
        }
    }
    puts [format "SPLIT   %-8s %-7s %-3s %12s %14.1f %12.1f  %s" $domain $mode $corner \
        [expr {$feed eq "" ? "-" : [format %.1f $feed]}] $mux_delay $tree_delay \
        [expr {[llength $above] ? [join $above ", "] : "-"}]]
    if {$feed ne ""} {
        puts [format "FIGURE clock_feed_%s_%s_%s_ps %.1f" $domain $mode $corner $feed]
    }
    puts [format "FIGURE clock_mux_gate_%s_%s_%s_ps %.1f" $domain $mode $corner $mux_delay]
    puts [format "FIGURE clock_tree_%s_%s_%s_ps %.1f" $domain $mode $corner $tree_delay]
}

# The skew limit is per domain. The spread across domains under one scan_clk is shown for information.
if {$mode eq "shift" && [llength $all_arrivals]} {
    puts [format "SPREAD  shift %s: all domains on scan_clk from %.1f to %.1f ps, %.1f ps (information)" $corner \
        [tcl::mathfunc::min {*}$all_arrivals] [tcl::mathfunc::max {*}$all_arrivals] \
        [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]]
}
