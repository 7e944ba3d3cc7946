source flow/settings.tcl
source flow/platform.tcl
read_db $results/cts_repair.odb
source flow/clocked.tcl
set_thread_count $threads

# GLOBAL ROUTE
file mkdir $results/reports
global_route -congestion_report_file $results/reports/congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
# Setup reads worse on the routed estimate than on placement, and hold at the fast corner too,
# so both are repaired again, and the routes follow the moved cells.
estimate_parasitics -global_routing
read_constraints
global_route -start_incremental
repair_timing -setup -setup_margin $routed_setup_margin
report_hold_endpoints global_route $hold_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -setup_margin $routed_setup_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
write_summary global_route

write_db $results/global_route.odb
