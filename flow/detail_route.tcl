source flow/settings.tcl
source flow/platform.tcl
read_db $results/global_route.odb
source flow/clocked.tcl
set_thread_count $threads

# DETAILED ROUTE
file mkdir $results/reports
detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
check_wiring

write_db $results/detail_route.odb
