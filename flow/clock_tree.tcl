source flow/settings.tcl
source flow/platform.tcl
read_db $results/detail_place.odb
source flow/timing.tcl
set_thread_count $threads
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# A clock net traces back to its clock port through buffers. Nets behind a clock gate or any
# other cell trace to nothing.
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well apart from the
# registers. They leave their clock nets here and join the register tree once it is built.
set macro_sinks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins || [$iterm getNet] eq "NULL"} continue
        lappend macro_sinks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "Macro clock pins taken off: [llength $macro_sinks]"

# CORE_CLK TRUNK
# A line of large buffers runs from the west pin along its row to the middle of the core, where
# the balanced tree starts. The trunk nets route on M6 and M7 with double width and spacing.
set port [$block findBTerm core_clk]
set port_box [$port getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]

# The port keeps its own net, since a written netlist joins a net to the port of the same name.
# The sinks move to the root net at the end of the trunk. Trunk nets and buffers take different
# names, because a netlist reader refuses a cell named like a wire.
set port_net [$port getNet]
set root_net [odb::dbNet_create $block core_clk_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
set trunk_nets [list [$port_net getName]]
set driven $port_net
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
    set buffer [odb::dbInst_create $block $trunk_master core_clk_trunk_$stage]
    set x [expr {$stage * $middle_x / $trunk_stages}]
    set y [expr {$stage == $trunk_stages ? $middle_y : $port_y}]
    $buffer setLocation [expr {$x - [$trunk_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driven
    if {$stage == $trunk_stages} {
        [$buffer findITerm Y] connect $root_net
    } else {
        set driven [odb::dbNet_create $block core_clk_trunk_net_$stage]
        $driven setSigType CLOCK
        [$buffer findITerm Y] connect $driven
        lappend trunk_nets [$driven getName]
    }
}
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}
puts "core_clk trunk: $trunk_stages stages of $trunk_buffer to ([microns $middle_x], [microns $middle_y])"

# TREES
# The core tree starts at the end of the trunk. Nets behind clock gates are listed too, or they
# get no tree of their own.
set tree_nets [list [$root_net getName] lnk_clk crx_clk]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
}
set tree_options {}
if {[info exists ::env(CTS_ARGS)]} {
    set tree_options $::env(CTS_ARGS)
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -apply_ndr none {*}$tree_options

# LEAF NETS
# A leaf net drives register clock pins. Each is filed under its clock port with the place of
# its driver.
proc clock_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        set clock [clock_port $net]
        if {$clock eq "" || [llength [$net getBTerms]]} continue
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        dict lappend nets $clock [list {*}[$driver getLocation] $net $registers $driver]
    }
    return $nets
}
proc nearest {candidates x y} {
    set best ""
    foreach candidate $candidates {
        set span [expr {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)}]
        if {$best eq "" || $span < $distance} {
            set best $candidate
            set distance $span
        }
    }
    return $best
}
proc arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}
set tree [clock_nets $block]

# MACROS ON THE TREE
# A macro clock pin loads a leaf as much as 40 flops, so each macro gets a buffer of its own,
# fed from its nearest leaf's input and placed beside the pin. A buffer of the leaf's size took
# up to 73 ps with the 25 fF pin and made two macros the latest sinks of the tree, 10 ps after
# the latest register (r10a).
set macro_buffers 0
foreach sink $macro_sinks {
    lassign $sink iterm clock
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaves [lmap net [dict get $tree $clock] { expr {[lindex $net 3] ? $net : [continue]} }]
    set leaf [nearest $leaves $x $y]
    set leaf_driver [lindex $leaf 4]
    set master [[ord::get_db] findMaster $macro_clock_buffer]
    set buffer [odb::dbInst_create $block $master macro_clock_buffer_$macro_buffers]
    set net [odb::dbNet_create $block macro_clock_$macro_buffers]
    $net setSigType CLOCK
    set macro_box [[$iterm getInst] getBBox]
    if {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set buffer_x [$macro_box xMax]
    } else {
        set buffer_x [expr {[$macro_box xMin] - [$master getWidth]}]
    }
    $buffer setLocation $buffer_x [expr {$y - $y % 270}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    incr macro_buffers
}
puts "Macro clock buffers: $macro_buffers"

# GATED BRANCHES
# The builder does not balance a gated branch against the rest. Each clock gate moves up the
# core tree to the net that brings its registers nearest the mean of the others. The four
# nearest by driver arrival are tried with the gate connected, since the wire to the gate adds
# up to 20 ps (r09).
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set registers [get_pins -of_objects [get_cells -of_objects [all_registers -clock_pins -clock core_clk]] -filter "name == CLK"]
proc mean_arrival {pins} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins]}
}
proc gated_offset {gated} {
    global registers
    estimate_parasitics -placement
    set branch [expr {[tcl::mathop::+ {*}[lmap iterm $gated { arrival $iterm }]] / [llength $gated]}]
    expr {$branch - [mean_arrival $registers]}
}
set mean [mean_arrival $registers]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set nets [list [[$inst findITerm GCLK] getNet]]
    set gated {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set cell [$iterm getInst]
            if {[string match BUF* [[$cell getMaster] getName]]} {
                lappend nets [[$cell findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend gated $iterm
            }
        }
    }
    set times [lmap iterm $gated { arrival $iterm }]
    set aim [expr {[arrival $clock_pin] - ([tcl::mathop::+ {*}$times] / [llength $times] - $mean)}]
    set ranked {}
    foreach net [concat [list [list 0 0 $root_net 0 ""]] [dict get $tree core_clk]] {
        lassign $net x y candidate
        set driver [lindex [lmap iterm [$candidate getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        lappend ranked [list $candidate [expr {abs([arrival $driver] - $aim)}]]
    }
    set best ""
    foreach entry [lrange [lsort -real -index 1 $ranked] 0 3] {
        set candidate [lindex $entry 0]
        $clock_pin disconnect
        $clock_pin connect $candidate
        set offset [gated_offset $gated]
        puts [format "%s on %s: registers %.1f ps from the mean" [$inst getName] [$candidate getName] $offset]
        if {$best eq "" || abs($offset) < abs($least)} {
            set best $candidate
            set least $offset
        }
    }
    $clock_pin disconnect
    $clock_pin connect $best
    puts [format "%s: %d registers, clocked from %s, %.1f ps from the mean" [$inst getName] [llength $gated] [$best getName] $least]
}

# LANE CLOCKS
# Each forwarded clock leaves from the leaf net that clocks most of its lane's launch flops, so
# that clock and data share every buffer up to the leaf.
foreach lane {0 1 2 3} {
    set flops [get_fanin -to [get_ports "ftx_data${lane}[*] ftx_ctl${lane}[*]"] -startpoints_only -flat -only_cells]
    set counts {}
    foreach flop $flops {
        set inst [sta::sta_to_db_inst $flop]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} continue
        dict incr counts [[$clock_pin getNet] getName]
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set inverter [$block findInst [format $lane_clock_cell $lane]]
    set input [$inverter findITerm A]
    $input disconnect
    $input connect [$block findNet $leaf]
    puts "ftx_clk$lane: from $leaf, which clocks [dict get $counts $leaf] of [llength $flops] launch flops"

    # The delay cells go between the inverter and its loads, next to the inverter.
    set loads [lmap iterm [[[$inverter findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} { sta::db_to_sta_pin $iterm } else continue
    }]
    lassign [$inverter getLocation] x y
    set stage 0
    foreach cell [lreverse $lane_clock_delay] {
        set delay [insert_buffer -buffer_cell $cell -load_pins $loads -location [list [microns $x] [microns $y]] \
                       -buffer_name ftx_clk${lane}_delay_$stage -net_name ftx_clk${lane}_delay_net_$stage]
        set loads [get_pins -of_objects $delay -filter "direction == input"]
        incr stage
    }
    puts "ftx_clk$lane: [llength $lane_clock_delay] delay cells after the inverter"
}

# LEGALIZATION
detailed_placement
check_placement

# REPORTS
set_routing_layers -signal $signal_layers -clock $trunk_layers
estimate_parasitics -placement
report_cts
file mkdir $results/reports
report_clock_skew -setup -corner ss > $results/reports/clock_tree_skew.txt
report_clock_skew -hold -corner ff >> $results/reports/clock_tree_skew.txt
report_clock_latency -corner ss > $results/reports/clock_tree_latency.txt

write_db $results/clock_tree.odb
write_def $results/clock_tree.def
