# The port budgets count from the mean arrival of the tree, so the SDC is read again once the
# tree stands.
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_controls]
set_propagated_clock [all_clocks]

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
