source flow/settings.tcl
source flow/platform.tcl
read_db $results/detail_route.odb
source flow/clocked.tcl
set_thread_count $threads

# HOLD ON EXTRACTED WIRES
# Hold at the fast corner reads worse on extracted wires than on the global routes. The misses
# are repaired on the routed design, and only the touched nets are routed again.
read_extraction $results/eco_before.spef
read_constraints
global_route -start_incremental

# SLEW ON EXTRACTED WIRES
# A long net can end over the slew limit once extracted, as a lane FIFO write address did at
# 330 ps against 320 (r11a). Such nets are buffered again before the hold repair.
repair_design
report_hold_endpoints eco $eco_hold_margin
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
detailed_placement
global_route -end_incremental
global_connect
detailed_route -output_drc $results/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

write_db $results/eco.odb
read_extraction $results/eco.spef
write_summary eco
