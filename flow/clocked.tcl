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

    # The shift mode times scan_en from the mean core_clk arrival with no minimum delay, into
    # every scan enable and test enable, and its hold is added for repair to see too.
    set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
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

# HOLD ENDPOINTS
# Every endpoint under the hold margin at either corner, as the hold repair sees it, with its
# worst path. The repair also pads ends that meet the margin narrowly, up to 26 ps over it in r11,
# so the ends up to the reach over the margin are listed too. Pins take the database's names, as
# the repair's own messages do. The skew is the capture minus the launch clock arrival, both early
# and at the faster corner.
proc db_pin_name {pin} {
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    set iterm [sta::sta_to_db_pin $pin]
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc report_hold_endpoints {stage margin {reach 30.0}} {
    global results
    set worst {}
    set limit [expr {$margin + $reach}]
    foreach corner {ss ff} {
        foreach path [find_timing_paths -path_delay min -slack_max $limit -group_path_count 1000000 \
                          -endpoint_path_count 1 -corner $corner] {
            set endpoint [db_pin_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} continue
            set start [get_property $path startpoint]
            set skew -
            if {![get_property $start is_port] && ![get_property [get_property $path endpoint] is_port]} {
                set launch [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
                set capture [get_property $path endpoint_clock_pin]
                if {[llength $launch] == 1} {
                    set skew [format %.3f [expr {[get_property $capture arrival_min_rise] - [get_property $launch arrival_min_rise]}]]
                }
            }
            dict set worst $endpoint [list $slack $corner [db_pin_name $start] \
                                          [get_property [get_property $path startpoint_clock] full_name] \
                                          [get_property [get_property $path endpoint_clock] full_name] $skew]
        }
    }

    file mkdir $results/reports
    set report [open $results/reports/${stage}_hold_endpoints.txt w]
    puts $report [format "# %s hold endpoints under %.1f ps, repair margin %.1f ps" $stage $limit $margin]
    puts $report [join {endpoint slack corner startpoint start_clock end_clock skew} \t]
    foreach {endpoint line} [lsort -stride 2 -real -index {1 0} $worst] {
        lassign $line slack corner start start_clock end_clock skew
        puts $report [join [list $endpoint $slack $corner $start $start_clock $end_clock $skew] \t]
    }
    close $report
    set under [llength [lmap {endpoint line} $worst { expr {[lindex $line 0] < $margin ? 1 : [continue]} }]]
    puts [format "%s: %d endpoints under the hold margin of %.1f ps, %d under %.1f ps" $stage $under $margin \
              [dict size $worst] $limit]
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
