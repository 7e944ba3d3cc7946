source flow/settings.tcl
source flow/platform.tcl
read_db $results/detail_route.odb
source flow/clocked.tcl
set_thread_count $threads

# HOLD ON EXTRACTED WIRES
# Extraction reads hold at the fast corner up to 16 ps worse than the global routes did. The
# misses are repaired on the routed design, and only the touched nets are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set eco_hold_margin 10.0
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/reports/eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_summary eco

write_db $results/eco.odb
