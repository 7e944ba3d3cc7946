source flow/settings.tcl
source flow/platform.tcl
read_db $results/clock_tree.odb
source flow/clocked.tcl
set_thread_count $threads
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_constraints

# REPAIR
repair_design
repair_timing -setup -setup_margin $routed_setup_margin
report_hold_endpoints cts_repair $hold_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -setup_margin $routed_setup_margin

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_summary cts_repair

write_db $results/cts_repair.odb
