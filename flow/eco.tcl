source flow/settings.tcl
source flow/platform.tcl
read_db $results/detail_route.odb
# Passes of an earlier run would count as this run's in the hold classes.
foreach file [glob -nocomplain $results/eco_pass*.odb $results/eco_pass*.spef $results/reports/eco_pass*] {
    file delete $file
}
source flow/clocked.tcl
set_thread_count $threads

# HOLD ON EXTRACTED WIRES
# Hold at the fast corner reads worse on extracted wires than on the global routes. The misses
# are repaired on the routed design, and only the touched nets are routed again.
read_extraction $results/eco_before.spef
read_constraints
global_route -start_incremental

# CLOCK SKEW ON EXTRACTED WIRES
# Routed, the core tree's leaves spread over 29 to 36 ps against 15 ps as built, and the macro
# pins over 25 to 32 ps, so the skew came 36.8 to 48.1 ps from one run to the next (r16g, r16h).
# The buffers above the latest and the earliest sink are sized again on extracted wires, round by
# round, while that narrows the spread, and the latest sink may not move later.
set block [ord::get_db_block]
proc pin_arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}
proc mean_of {iterms} {
    expr {[tcl::mathop::+ {*}[lmap iterm $iterms { pin_arrival $iterm }]] / [llength $iterms]}
}
proc driver_cell {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set registers {}
foreach pin [get_pins -of_objects [get_cells -of_objects [all_registers -clock_pins -clock core_clk]] -filter "name == CLK"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} { lappend registers $iterm }
}
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        set cell [driver_cell $net]
        if {$cell eq "" || ![string match ICG* [[$cell getMaster] getName]]} continue
        if {"core_clk" in [get_property [get_property [sta::db_to_sta_pin $iterm] clocks] full_name]} {
            lappend macro_pins $iterm
        }
    }
}

# Each round takes the latest and the earliest sink, and among the clock buffers above it (its
# leaf, the levels above, a macro gate's tap and delay cells) the size that narrows the spread
# most. Macro pins count as sinks, as in the skew target.
proc sink_times {} {
    global registers macro_pins
    set times {}
    foreach iterm [concat $registers $macro_pins] { lappend times [list [pin_arrival $iterm] $iterm] }
    lsort -real -index 0 $times
}
proc spread {} {
    set times [sink_times]
    expr {[lindex $times end 0] - [lindex $times 0 0]}
}
proc latest {} {
    lindex [sink_times] end 0
}
proc buffers_above {iterm} {
    global clock_buffers
    set cells {}
    set cell [driver_cell [$iterm getNet]]
    for {set depth 0} {$depth < 12 && $cell ne ""} {incr depth} {
        set master [[$cell getMaster] getName]
        if {[string match *trunk* [$cell getName]]} break
        if {$master in $clock_buffers || [string match clock_gate_* [$cell getName]]} { lappend cells $cell }
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        if {[$cell findITerm $input] eq "NULL"} break
        set cell [driver_cell [[$cell findITerm $input] getNet]]
    }
    return $cells
}
set before [spread]
set ceiling [expr {[latest] + 0.5}]
set resized {}
for {set round 0} {$round < $skew_rounds} {incr round} {
    set times [sink_times]
    set now [expr {[lindex $times end 0] - [lindex $times 0 0]}]
    set best ""
    set least $now
    foreach end [list [lindex $times end 1] [lindex $times 0 1]] {
        foreach cell [buffers_above $end] {
            set start [$cell getMaster]
            foreach master $clock_buffers {
                $cell swapMaster [[ord::get_db] findMaster $master]
                set times [sink_times]
                set value [expr {[lindex $times end 0] - [lindex $times 0 0]}]
                if {$value < $least - 0.2 && [lindex $times end 0] <= $ceiling} {
                    set best [list $cell $master]
                    set least $value
                }
            }
            $cell swapMaster $start
        }
    }
    if {$best eq ""} break
    lassign $best cell master
    $cell swapMaster [[ord::get_db] findMaster $master]
    dict set resized [$cell getName] $master
}
puts [format "core_clk sinks on extracted wires: %.1f ps apart before, %.1f ps after, %d clock buffers resized" \
          $before [spread] [dict size $resized]]

# The port budgets count from the mean clock arrival, which the sizing has moved, so the
# constraints are read again before the repairs.
read_constraints

# LANE PORT PATHS
# The repairs size each lane bit's cells by its own slack, and some bits left through a
# one-fold flop and a BUFx3, 7 to 12 ps after the others of their lane at SS (r12). The launch
# flop, the inverter and the port buffer of every lane data and control pin take one cell each
# here, and the later repairs keep them.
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

# SETUP ON EXTRACTED WIRES
# A path can read far worse routed than on the global routes: a payload macro address behind three
# hold buffers read +41.0 ps at global route and +7.6 ps routed. Paths under the ECO's setup
# margin are repaired here, ahead of the hold repair, and no buffer is taken out, since that
# would undo hold repairs.
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal

report_hold_endpoints eco $eco_hold_margin
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -setup_margin $routed_setup_margin
detailed_placement
global_route -end_incremental
global_connect
detailed_route -output_drc $results/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $results/eco_pass1.odb

# HOLD AFTER THE REROUTE
# Routing the repaired nets again costs the untouched endpoints beside them 0.4 to 3.0 ps, so a
# few that met the margin end under it (r17). Those alone are repaired on the new extraction,
# with the cells that were already there locked and no cell moves by the repair, so that only the
# new and resized cells move and only their nets are routed again. At most three passes.
proc hold_misses {margin} {
    set ends {}
    foreach corner {ss ff} {
        foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                          -endpoint_path_count 1 -corner $corner] {
            dict set ends [get_full_name [get_property $path endpoint]] 1
        }
    }
    dict size $ends
}

# Each new extraction moves the clock arrivals too, so the constraints are read again with it.
for {set pass 2} {$pass <= 4} {incr pass} {
    read_extraction $results/eco_pass$pass.spef
    read_constraints
    set misses [hold_misses $eco_hold_margin]
    puts [format "eco pass %d: %d endpoints under the hold margin of %.1f ps" $pass $misses $eco_hold_margin]
    if {$misses == 0} break
    report_hold_endpoints eco_pass$pass $eco_hold_margin

    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getMaster] [$inst getPlacementStatus]]
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -setup_margin $routed_setup_margin -skip_cell_moves
    set locked {}
    set moving 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            incr moving
        }
    }
    puts "eco pass $pass: $moving new or resized cells placed, [llength $locked] cells locked"
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    global_connect
    detailed_route -output_drc $results/reports/eco_pass${pass}_drc.rpt -bottom_routing_layer M2 \
        -top_routing_layer M7 -verbose 1
    write_db $results/eco_pass$pass.odb
}

write_db $results/eco.odb
read_extraction $results/eco.spef
read_constraints
puts [format "eco final: %d endpoints under the hold margin of %.1f ps" [hold_misses $eco_hold_margin] $eco_hold_margin]
write_summary eco
