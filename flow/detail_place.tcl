source flow/settings.tcl
source flow/platform.tcl
read_db $results/repair.odb
source flow/timing.tcl
set_thread_count $threads

# LEGALIZATION
detailed_placement
optimize_mirroring

# SPARE REACH AFTER REPAIR
# The setup repair moved a few registers of the payload path 14 to 19 um after the spare cover,
# one of them to 20.1 um from its nearest group (run r18a), so such registers get a group here.
source flow/spare_topup.tcl
source flow/spare_pack.tcl
check_placement -verbose

# REPORTS
file mkdir $results/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 -corner ss > $results/reports/placed_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner ff > $results/reports/placed_hold.txt
set summary [open $results/reports/placed_summary.txt w]
foreach group {core_clk lnk_clk crx_clk ftx_clk0 ftx_clk1 ftx_clk2 ftx_clk3 {path delay} asynchronous} {
    set path [lindex [find_timing_paths -path_delay max -path_group $group -corner ss] 0]
    set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    puts $summary [format "%-13s worst setup slack %8s ps" $group $slack]
}
puts $summary [format "WNS %.1f ps, TNS %.1f ps at ss" [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss]]
puts $summary [format "worst hold slack %.1f ps at ff" [sta::worst_slack -min -corner ff]]
close $summary
report_design_area

write_db $results/detail_place.odb
write_def $results/placed.def
write_verilog -remove_cells [list $tap_master] $results/placed.v
