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

# LANE PORT PATHS
# The repairs size each lane bit's cells by its own slack, and some bits left through a
# one-fold flop and a BUFx3, 7 to 12 ps after the others of their lane at SS (r12). The launch
# flop, the inverter and the port buffer of every lane data and control pin take one cell each
# here, and the later repairs keep them.
set block [ord::get_db_block]
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
set fixed 0
foreach bterm [$block getBTerms] {
    if {![string match ftx_data* [$bterm getName]] && ![string match ftx_ctl* [$bterm getName]]} continue
    set cell [driver_of [$bterm getNet]]
    foreach master [list $lane_port_buffer $lane_port_inverter $lane_launch_flop] kind {BUF INV SDFH} {
        if {$cell eq "" || ![string match $kind* [[$cell getMaster] getName]]} {
            error "lane pin [$bterm getName] is not driven through a $kind cell"
        }
        $cell swapMaster [[ord::get_db] findMaster $master]
        $cell setDoNotTouch 1
        incr fixed
        set cell [expr {$kind eq "SDFH" ? "" : [driver_of [[$cell findITerm A] getNet]]}]
    }
}
puts "Lane port path cells fixed: $fixed"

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
