source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_dont_use $dont_use

# CONSTRAINTS
# The port budgets count from a register whose clock arrival is nearest the mean of the tree.
# That register is picked as the SDC is read, so the SDC is read once the wires have parasitics,
# as sign-off does. Read before them, the pick moved by 20 ps between sessions.
proc read_constraints {} {
    global func_sdc scan_controls
    set ::clock_tree_built 1
    read_sdc $func_sdc
    unset_case_analysis [get_ports $scan_controls]
    set_propagated_clock [all_clocks]

    # The flow times the functional mode alone. The shift mode times the credit inputs from the
    # mean crx_clk arrival with no minimum delay, and the capture flops sit at the pins, so that
    # hold is added here for repair to see.
    set_input_delay {*}[at_mean_arrival crx_clk] -min 0 -add_delay [get_ports {crx_credit[*] crx_ack}]
}

# EXTRACTION
# The timer sees extracted wires only once they are read back as SPEF, for each corner.
proc read_extraction {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

# SUMMARY
proc write_summary {stage} {
    global results
    file mkdir $results/reports
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 -corner ss > $results/reports/${stage}_setup.txt
    report_checks -path_delay min -group_path_count 10 -digits 1 -corner ff > $results/reports/${stage}_hold.txt
    set summary [open $results/reports/${stage}_summary.txt w]
    foreach group {core_clk lnk_clk crx_clk ftx_clk0 ftx_clk1 ftx_clk2 ftx_clk3 {path delay} asynchronous} {
        set line [format "%-13s" $group]
        foreach {delay corner} {max ss max ff min ss min ff} {
            set path [lindex [find_timing_paths -path_delay $delay -path_group $group -corner $corner] 0]
            append line [format " %s %s %8s" [expr {$delay eq "max" ? "setup" : "hold"}] $corner \
                             [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]]
        }
        puts $summary $line
    }
    foreach corner {ss ff} {
        puts $summary [format "%s: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps, hold TNS %.1f ps" $corner \
                           [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
                           [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    close $summary
    puts [exec cat $results/reports/${stage}_summary.txt]
    report_design_area
}
