source flow/settings.tcl
source flow/platform.tcl
read_db $results/decap.odb
source flow/clocked.tcl
set_thread_count $threads

# DETAILED ROUTE
# Signal wires start at M2, as in global routing. M1 wires over cell pins broke the V0 width
# rule of the deck (r07).
file mkdir $results/reports
detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_wiring

write_db $results/detail_route.odb
