source flow/settings.tcl
source flow/platform.tcl
read_db $results/detail_place.odb
source flow/timing.tcl
set_thread_count $threads
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clocked spares are sinks of the trees, and the tree builder stops on a sink that is
# dont_touch, so they are free until the trees are built.
set clocked_spares [lmap inst [$block getInsts] {
    expr {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL" ? $inst : [continue]}
}]
foreach inst $clocked_spares { $inst setDoNotTouch 0 }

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

# MACRO CLOCK GATES
# Each macro clock pin has a clock gate of its own. The tree builder would put the gates on a tree
# of their own, clocked well apart from the registers, so the gates leave their clock nets here
# and join the register tree once it is built. They take the SLVT cell, as the clock buffers do.
set gate_master [[ord::get_db] findMaster $macro_clock_gate]
set macro_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    set macro_pins [lmap iterm $loads { expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]} }]
    if {![llength $macro_pins]} continue
    if {[llength $loads] != 1} {
        error "[$inst getName] drives [llength $loads] pins, not one macro clock pin"
    }
    set clock_pin [$inst findITerm CLK]
    lappend macro_gates [list $inst [lindex $macro_pins 0] [[$clock_pin getNet] getName]]
    $clock_pin disconnect
    $inst swapMaster $gate_master
}
puts "Macro clock gates taken off: [llength $macro_gates]"
set macro_gate_names [lmap gate $macro_gates { [lindex $gate 0] getName }]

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
# A register clock gate drives the root of its own tree, which a one-fold gate took 40 to 100 ps
# longer to reach than the core tree its registers (r12), so these take a stronger cell too.
set register_gate_master [[ord::get_db] findMaster $register_clock_gate]
set tree_nets [list [$root_net getName] lnk_clk crx_clk]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $macro_gate_names ||
        [string match spare_* [$inst getName]]} continue
    $inst swapMaster $register_gate_master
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
# A macro clock pin loads a leaf as much as 40 flops, so each macro's gate is fed from its nearest
# leaf's input and placed beside the pin. A buffer of the leaf's size took up to 73 ps with the
# 25 fF pin and made two macros the latest sinks of the tree, 10 ps after the latest register
# (r10a).
foreach gate $macro_gates {
    lassign $gate inst iterm clock
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaves [lmap net [dict get $tree $clock] { expr {[lindex $net 3] ? $net : [continue]} }]
    set leaf [nearest $leaves $x $y]
    set leaf_driver [lindex $leaf 4]
    set macro_box [[$iterm getInst] getBBox]
    if {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set gate_x [$macro_box xMax]
    } else {
        set gate_x [expr {[$macro_box xMin] - [$gate_master getWidth]}]
    }
    $inst setLocation $gate_x [expr {$y - $y % 270}]
    $inst setPlacementStatus PLACED
    [$inst findITerm CLK] connect [[$leaf_driver findITerm A] getNet]
}
puts "Macro clock gates on the tree: [llength $macro_gates]"

# GATED BRANCHES
# The builder does not balance a gated branch against the rest: built in one pass, the gated
# registers came 85 to 195 ps after the others, and built in a second pass the ungated registers
# spread over 68 ps (r12). Each clock gate therefore moves to the net of the core tree that brings
# its registers nearest their aim, the mean arrival of the ungated registers, and a macro gate's
# pin to a lead before that mean. Only nets driven near the gate are taken: taps on the root and
# trunk with long wires looked balanced on placement and came 70 ps apart once routed (r12). Each
# try connects the gate and measures, and the next try takes the net whose driver is as much
# earlier or later as the registers missed. A gate left early gets delay buffers at its clock pin.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
proc gated_registers {gate} {
    set nets [list [[$gate findITerm GCLK] getNet]]
    set gated {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set cell [$iterm getInst]
            if {[string match BUF* [[$cell getMaster] getName]]} {
                lappend nets [[$cell findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] in {CLK clk wclk rclk}} {
                lappend gated $iterm
            }
        }
    }
    return $gated
}
proc mean_arrival {iterms} {
    expr {[tcl::mathop::+ {*}[lmap iterm $iterms { arrival $iterm }]] / [llength $iterms]}
}
proc driver_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [arrival $iterm] }
    }
}
proc driver_distance {net x y} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] dx dy
            return [expr {abs($dx - $x) + abs($dy - $y)}]
        }
    }
    return 1e12
}
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set gated [gated_registers $inst]
    set lead [expr {[$inst getName] in $macro_gate_names ? $macro_clock_lead : 0.0}]
    dict set gates [$inst getName] [list $inst $gated $lead]
    foreach iterm $gated { set behind_gate($iterm) 1 }
}
foreach clock {core_clk lnk_clk} {
    set ungated($clock) {}
    foreach pin [get_pins -of_objects [get_cells -of_objects [all_registers -clock_pins -clock $clock]] -filter "name == CLK"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {![info exists behind_gate($iterm)]} { lappend ungated($clock) $iterm }
    }
    set candidates($clock) [lmap net [dict get $tree $clock] { lindex $net 2 }]
}
lappend candidates(core_clk) $root_net
proc offset {gated clock lead} {
    global ungated
    estimate_parasitics -placement
    expr {[mean_arrival $gated] - [mean_arrival $ungated($clock)] + $lead}
}
# An early branch is preferred to a late one, since delay cells can make it up.
proc score {value} {
    global gate_tolerance
    if {$value > $gate_tolerance} { return [expr {1000.0 + $value}] }
    if {$value < -$gate_tolerance} { return [expr {$gate_tolerance - $value / 2.0}] }
    return [expr {abs($value)}]
}
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
}

# Each gate hangs on a tree net through a tap buffer beside that net's driver, so that the net
# takes one small pin and no long wire. Joined directly, two register gates 65 and 90 um from a
# first-level driver made the tree's buffers on that net 36 ps apart, and that half of the core
# tree came 17 ps late (r16c, r16d).
# The taps of one tree net go three rows apart, alternately above and below its driver: sixteen
# packed within 2.5 by 1.6 um beside a macro drew 20.1 mV of static drop there in trial r19e,
# against 11.7 mV at the worst point of release 1.7.
set delay_cells 0
set tap_master [[ord::get_db] findMaster $gate_tap_cell]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taps_on {}
set taps 0
foreach name [lsort [dict keys $gates]] {
    lassign [dict get $gates $name] inst gated lead
    set clock [expr {[string match *read_gate* $name] ? "lnk_clk" : "core_clk"}]
    lassign [$inst getLocation] x y
    set tap [odb::dbInst_create $block $tap_master clock_gate_tap_$taps]
    set tap_net [odb::dbNet_create $block clock_gate_tap_net_$taps]
    $tap_net setSigType CLOCK
    incr taps
    set gate_pin [$inst findITerm CLK]
    set net [$gate_pin getNet]
    $gate_pin disconnect
    $gate_pin connect $tap_net
    [$tap findITerm Y] connect $tap_net
    set clock_pin [$tap findITerm A]
    $clock_pin connect $net
    $tap setLocation {*}[driver_location $net]
    $tap setPlacementStatus PLACED
    set reach [expr {[$inst getName] in $macro_gate_names ? $macro_gate_reach : $register_gate_reach}]
    set nearby [lmap net $candidates($clock) {
        expr {[driver_distance $net $x $y] <= $reach * $dbu ? $net : [continue]}
    }]
    set best [$clock_pin getNet]
    set least [offset $gated $clock $lead]
    set tried [list $best]
    set target [expr {[driver_arrival $best] - $least}]
    for {set attempt 0} {$attempt < 6 && ($least > $gate_tolerance || $least < -$gate_tolerance)} {incr attempt} {
        set candidate ""
        foreach net $nearby {
            if {$net in $tried} continue
            set distance [expr {abs([driver_arrival $net] - $target)}]
            if {$candidate eq "" || $distance < $nearest} {
                set candidate $net
                set nearest $distance
            }
        }
        if {$candidate eq ""} break
        lappend tried $candidate
        $clock_pin disconnect
        $clock_pin connect $candidate
        $tap setLocation {*}[driver_location $candidate]
        set value [offset $gated $clock $lead]
        if {[score $value] < [score $least]} {
            set best $candidate
            set least $value
        }
        set target [expr {[driver_arrival $candidate] - $value}]
    }
    $clock_pin disconnect
    $clock_pin connect $best
    lassign [driver_location $best] tap_x tap_y
    dict incr taps_on $best
    set shared [dict get $taps_on $best]
    set rows [expr {($shared / 2) * ($shared % 2 ? 3 : -3)}]
    $tap setLocation $tap_x [expr {$tap_y + $rows * $row_height}]
    set least [offset $gated $clock $lead]
    # Each delay cell takes the size of the ladder that lands nearest the aim. One fixed cell
    # stepped over it: three gated branches went from early to 15 to 24 ps late (r16b), and the
    # age matrix's set the skew. A cell that brings the branch no nearer is taken out again.
    set count 0
    while {$least < -$gate_tolerance && $count < 8} {
        set delay [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $gate_delay_cells 0] \
            -load_pins [sta::db_to_sta_pin $gate_pin] -location [list [microns $x] [microns $y]] \
            -buffer_name clock_gate_delay_$delay_cells -net_name clock_gate_delay_net_$delay_cells]]
        set chosen ""
        foreach cell $gate_delay_cells {
            $delay swapMaster [[ord::get_db] findMaster $cell]
            set value [offset $gated $clock $lead]
            if {$chosen eq "" || [score $value] < [score $chosen_value]} {
                set chosen $cell
                set chosen_value $value
            }
        }
        if {[score $chosen_value] >= [score $least]} {
            set input [[$delay findITerm A] getNet]
            set output [[$delay findITerm Y] getNet]
            $gate_pin disconnect
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $output
            $gate_pin connect $input
            set least [offset $gated $clock $lead]
            break
        }
        $delay swapMaster [[ord::get_db] findMaster $chosen]
        incr delay_cells
        incr count
        set least [offset $gated $clock $lead]
    }
    puts [format "%s: %d sinks, clocked from %s and %d delay cells, %.1f ps from the aim" $name [llength $gated] \
              [$best getName] $count $least]
}
puts "Clock gate taps: $taps, delay cells: $delay_cells"

# SCAN ORDER
# A shift path between flops on different leaf nets of the tree needs hold buffers for the skew
# between the leaves (1,431 of r11's 7,262 hold buffers). Each chain keeps its flops, its first
# and its last flop, which the stitch chose to keep off synchronizer first stages, and takes its
# flops leaf by leaf, the leaves in the order in which the chain first reached them. Buffers that
# repair put on shift nets are passed, and those left without a load go; the tree repair buffers
# the new shift nets again where they need it.
proc next_shift {net depth} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [list [$iterm getInst] {}] }
    }
    if {$depth == 0} { return {} }
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$cell getMaster] getName]]} continue
        set found [next_shift [[$cell findITerm Y] getNet] [expr {$depth - 1}]]
        if {[llength $found]} { return [list [lindex $found 0] [concat [list $cell] [lindex $found 1]]] }
    }
    return {}
}
proc reaches_port {net port depth} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} { return 1 }
    if {$depth == 0} { return 0 }
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$cell getMaster] getName]] && \
            [reaches_port [[$cell findITerm Y] getNet] $port [expr {$depth - 1}]]} { return 1 }
    }
    return 0
}
set crossings_before 0
set crossings_after 0
set shift_buffers 0
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set passed {}
    while {1} {
        set found [next_shift $net 4]
        if {![llength $found] || [lindex $found 0] in $members} break
        lassign $found flop buffers
        lappend members $flop
        if {[llength $members] > 1} { lappend passed {*}$buffers }
        set net [[$flop findITerm QN] getNet]
    }
    if {![reaches_port $net "scan_out\[$chain\]" 4]} {
        puts "Chain $chain stays in its order: its walk stops after [llength $members] flops"
        continue
    }
    set last [lindex $members end]
    set groups {}
    set previous ""
    foreach flop $members {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} { incr crossings_before }
        set previous $leaf
        if {$flop ne $last} { dict lappend groups $leaf $flop }
    }
    set ordered [concat {*}[dict values $groups] [list $last]]
    set previous ""
    set net ""
    foreach flop $ordered {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} { incr crossings_after }
        set previous $leaf
        if {$net ne ""} {
            set shift [$flop findITerm SI]
            $shift disconnect
            $shift connect $net
        }
        set net [[$flop findITerm QN] getNet]
    }
    foreach cell [lreverse $passed] {
        set output [[$cell findITerm Y] getNet]
        if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
            incr shift_buffers
        }
    }
}
puts "Scan shift paths between leaves: $crossings_before before, $crossings_after after the new order"
puts "Buffers taken off shift nets: $shift_buffers"

# LANE CLOCKS
# Each lane's launch flops and its forwarded clock share one leaf net of their own. The buffer
# that drives it takes its input from the net above the leaf that clocked most of the lane's
# launch flops, and stands at their centre. With the launch flops on up to three leaves, the bits
# of one lane spread over 10 to 29 ps at SS (r11, r12).
set lane_leaf_master [[ord::get_db] findMaster $lane_leaf_buffer]
set taken_groups {}
foreach lane {0 1 2 3} {
    set flops [get_fanin -to [get_ports "ftx_data${lane}[*] ftx_ctl${lane}[*]"] -startpoints_only -flat -only_cells]
    set counts {}
    set clock_pins {}
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        set inst [sta::sta_to_db_inst $flop]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} continue
        lappend clock_pins $clock_pin
        dict incr counts [[$clock_pin getNet] getName]
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]

    set leaf_driver [lindex [lmap iterm [[$block findNet $leaf] getITerms] {
        expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
    }] 0]
    set buffer [odb::dbInst_create $block $lane_leaf_master ftx_clk${lane}_leaf]
    set net [odb::dbNet_create $block ftx_clk${lane}_leaf_net]
    $net setSigType CLOCK
    set count [llength $clock_pins]
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count - ($sum_y / $count) % 270}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach clock_pin $clock_pins {
        $clock_pin disconnect
        $clock_pin connect $net
    }

    # The spare flops of the lane's own group join the leaf, so that a change can add a launch
    # stage. A group is named after the region with most registers in its reach, so a lane can
    # have none of its own: the lnk_clk flops of the group nearest the launch flops' centre that
    # no other lane has taken then serve. Up to release 1.7 the pattern missed the flops' names
    # and they stayed on lnk_clk's leaves, so finding none stops the stage.
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set lane_groups {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_[a-z]+[0-9]*_[0-9]+)_dffhqn_lnk_clk_[0-9]+$} [$inst getName] -> group]} continue
        if {$group in $taken_groups} continue
        dict lappend lane_groups $group $inst
    }
    set group spare_lane${lane}_1
    if {![dict exists $lane_groups $group]} {
        set nearest ""
        dict for {candidate insts} $lane_groups {
            lassign [[lindex $insts 0] getLocation] x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance; set group $candidate }
        }
        if {$nearest eq ""} { error "ftx_clk$lane: no spare flop of lnk_clk left to join the leaf" }
        puts "ftx_clk$lane: no group of its own, the flops of $group join, [format %.1f [expr {$nearest / double($dbu)}]] um from the launch flops' centre"
    }
    lappend taken_groups $group
    set spare_flops 0
    foreach inst [dict get $lane_groups $group] {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
        incr spare_flops
    }
    set inverter [$block findInst [format $lane_clock_cell $lane]]
    set input [$inverter findITerm A]
    $input disconnect
    $input connect $net
    puts "ftx_clk$lane: $count launch flops, $spare_flops spare flops and the forwarded clock on [$net getName], fed beside $leaf"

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

# Later stages leave the clocked spares as made.
foreach inst $clocked_spares { $inst setDoNotTouch 1 }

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
