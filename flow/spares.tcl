source flow/settings.tcl
source flow/platform.tcl
read_db $results/scan_stitch.odb
source flow/timing.tcl
set_thread_count $threads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($spare_cover * $dbu)}]

# LEGALIZATION
# Global placement leaves registers over the macros' edges, which would draw groups to places no
# register keeps, so the registers are taken from a legalized placement. The cells then go back to
# their global places: legalized this early, the repair's buffers displaced them later and cost
# 25 ps of core_clk setup at placement (run r14).
set global_places [lmap inst [$block getInsts] { list $inst {*}[$inst getLocation] }]
detailed_placement

# REGISTERS
# Each register is filed with its region, its clock port and whether a clock gate drives it. The
# clock nets have no buffers yet, so a clock pin reaches its port directly or through one gate.
proc region_of {name} {
    regsub ^$::prefix_pattern $name {} name
    if {[regexp {^u_link\.g_lane\\?\[(\d+)\\?\]} $name -> lane]} { return lane$lane }
    if {[regexp {^u_(west|east)\.g_bank\\?\[(\d+)\\?\]} $name -> side bank]} { return $side$bank }
    if {[regexp {^u_link\.u_credit} $name]} { return credit }
    if {[regexp {^u_([a-z]+)[._]} $name -> unit]} { return [string map {core reset} $unit] }
    return top
}

proc clock_of {iterm} {
    set gated 0
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list "" 0] }
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $gated] }
        set iterm ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set iterm [[$pin getInst] findITerm [expr {
                [string match ICG* [[[$pin getInst] getMaster] getName]] ? "CLK" : "A"}]] }
        }
        if {$iterm eq "" || $iterm eq "NULL"} { return [list "" 0] }
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gated 1 }
    }
    return [list "" 0]
}

set registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|ASYNC)} $master]} continue
    lassign [clock_of [$inst findITerm CLK]] clock gated
    if {$clock eq ""} { error "register [$inst getName] has no clock port" }
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                           [region_of [$inst getName]] $clock $gated]
}
puts "Registers: [llength $registers]"
foreach place $global_places {
    lassign $place inst x y
    $inst setLocation $x $y
}

# GROUP PLACES
# Groups are planned so that every register lies within the cover distance of one. The westmost
# register left out takes the next group, at the place within reach of it that covers the most
# registers still left out. Places over a macro are skipped. Global placement leaves some registers
# over a macro's edge, so a register with no free place within reach looks twice as far.
set step [expr {round(1.08 * $dbu)}]
set halo [expr {round(0.5 * $dbu)}]
set core [$block getCoreArea]
set macro_boxes [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
# A group's cells stand in a square around its place, so a place on the core's south or west edge
# pushes half of them inwards in legalization: in trial r21c a group on the south edge spread its
# cells 3.0 um from its centre. Places keep 1 um from those edges, as from the north edge.
proc free_place {x y} {
    global macro_boxes core
    if {$x < [$core xMin] + 1000 || $x > [$core xMax] - 8000 || $y < [$core yMin] + 1000 || $y > [$core yMax] - 1000} { return 0 }
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
    }
    return 1
}

proc covers {cx cy radius {region ""}} {
    upvar left left
    set keys {}
    dict for {key register} $left {
        lassign $register x y owner
        if {$x > $cx + $radius} break
        if {$region ne "" && $owner ne $region} continue
        if {abs($x - $cx) + abs($y - $cy) <= $radius} { lappend keys $key }
    }
    return $keys
}

# The free place within the radius of a point that covers the most registers still left out
proc best_place {fx fy radius {region ""}} {
    global step reach
    upvar left left
    set best {}
    set best_count -1
    for {set dx -$radius} {$dx <= $radius} {incr dx $step} {
        for {set dy [expr {abs($dx) - $radius}]} {$dy <= $radius - abs($dx)} {incr dy $step} {
            set cx [expr {$fx + $dx}]
            set cy [expr {$fy + $dy}]
            if {![free_place $cx $cy]} continue
            set count [llength [covers $cx $cy $reach $region]]
            if {$count > $best_count} { set best [list $cx $cy]; set best_count $count }
        }
    }
    return $best
}

proc take_group {cx cy radius} {
    global groups
    upvar left left
    set regions {}
    foreach key [covers $cx $cy $radius] {
        dict incr regions [lindex [dict get $left $key] 2]
        dict unset left $key
    }
    return $regions
}

set order [lsort -integer -index 0 [lsort -integer -index 1 $registers]]
set left {}
set index 0
foreach register $order { dict set left $index $register; incr index }
set groups {}
set widened {}

# The regions likeliest to change are covered first, each by groups of its own: the median of its
# registers still left out takes the next group.
foreach region $spare_seed_regions {
    while 1 {
        set members [lmap key [dict keys $left] {
            set register [dict get $left $key]
            expr {[lindex $register 2] eq $region ? $register : [continue]}
        }]
        if {![llength $members]} break
        set middle [expr {[llength $members] / 2}]
        set mx [lindex [lsort -integer [lmap member $members { lindex $member 0 }]] $middle]
        set my [lindex [lsort -integer [lmap member $members { lindex $member 1 }]] $middle]
        set place [best_place $mx $my $reach $region]
        if {$place eq ""} { error "no free place near region $region" }
        lassign $place cx cy
        take_group $cx $cy $reach
        lappend groups [list $cx $cy $region]
    }
}
set seeded [llength $groups]

# The westmost register still left out takes the next group.
while {[dict size $left]} {
    lassign [lindex [dict values $left] 0] fx fy
    set radius $reach
    set place [best_place $fx $fy $radius]
    if {$place eq "" || [llength [covers {*}$place $radius]] == 0} {
        set radius [expr {2 * $reach}]
        set place [best_place $fx $fy $radius]
    }
    if {$place eq ""} { error "no free place near the register at ([expr {$fx / $dbu}], [expr {$fy / $dbu}])" }
    lassign $place cx cy
    set regions [take_group $cx $cy $radius]
    if {$radius > $reach} { lappend widened [llength $groups] }
    lappend groups [list $cx $cy [lindex [lsort -stride 2 -index 1 -integer -decreasing $regions] 0]]
}
puts "Groups: $seeded for $spare_seed_regions, [expr {[llength $groups] - $seeded}] for reach"

# REDUNDANT GROUPS
# The sweep leaves groups whose registers all lie within the cover distance of later or earlier
# groups. They are dropped, the last planned first. The seeded groups and those planned at twice
# the reach stay.
set planned [llength $groups]
for {set index [expr {$planned - 1}]} {$index >= $seeded} {incr index -1} {
    if {$index in $widened} continue
    lassign [lindex $groups $index] cx cy
    set others [lreplace $groups $index $index]
    set needed 0
    foreach register $registers {
        lassign $register x y
        if {abs($x - $cx) + abs($y - $cy) > $reach} continue
        set covered 0
        foreach other $others {
            lassign $other ox oy
            if {abs($x - $ox) + abs($y - $oy) <= $reach} { set covered 1; break }
        }
        if {!$covered} { set needed 1; break }
    }
    if {!$needed} { set groups $others }
}
puts "Groups dropped as covered by others: [expr {$planned - [llength $groups]}]"

# A register may also need a flop of its clock, or a gate, from a group planned for a neighbour.
# Each group takes the clocks and gating of every register within the full reach, with
# spare_flops flops of its most common clock and one of each other.
set full [expr {round($spare_reach * $dbu)}]
set groups [lmap group $groups {
    lassign $group cx cy region
    set clocks {}
    set gated 0
    foreach register $registers {
        lassign $register x y - clock gate
        if {abs($x - $cx) + abs($y - $cy) > $full} continue
        dict incr clocks $clock
        if {$gate} { set gated 1 }
    }
    set clocks [lsort -stride 2 -index 1 -integer -decreasing $clocks]
    set flops {}
    foreach {clock count} $clocks { lappend flops $clock [expr {[llength $flops] ? 1 : $spare_flops}] }
    list $cx $cy $region $flops $gated
}]

# CELLS
# Inputs go to tie cells of their group, at most spare_tie_loads pins each, and outputs stay
# open, so that a later change cuts and joins metal only. Clocked spares take their clock port's
# net, and the tree builder makes them sinks of the tree.
proc master {name} {
    global spare_vt
    set found [[ord::get_db] findMaster ${name}_ASAP7_75t_$spare_vt]
    if {$found eq "NULL"} { error "no cell ${name}_ASAP7_75t_$spare_vt" }
    return $found
}
set row_height [[master INVx1] getHeight]
set counters {}
file mkdir $results/reports
set report [open $results/reports/spares.txt w]
puts $report "group\tregion\tx_um\ty_um\tclocks\tgated\tinstance\tcell"
set total 0
set untouched {}
foreach group $groups {
    lassign $group cx cy region clocks gated
    dict incr counters $region
    set name spare_${region}_[dict get $counters $region]
    set cells {}
    set copies [expr {$region in $spare_seed_regions ? $spare_seed_copies : 1}]
    for {set copy 0} {$copy < $copies} {incr copy} {
        foreach {kind count} $spare_logic {
            for {set k 0} {$k < $count} {incr k} { lappend cells [list $kind ""] }
        }
    }
    foreach {clock count} $clocks {
        for {set k 0} {$k < $count} {incr k} { lappend cells [list $spare_flop $clock] }
    }
    if {$gated} { lappend cells [list $spare_gate core_clk] }

    set tie ""
    set tie_loads $spare_tie_loads
    set ties 0
    # The cells stand in a square of rows around the group's place.
    set width [tcl::mathop::+ {*}[lmap cell $cells { [master [lindex $cell 0]] getWidth }]]
    set side [expr {round(sqrt(double($width) * $row_height))}]
    set x [expr {$cx - $side / 2}]
    set y [expr {$cy - $side / 2 - ($cy - $side / 2) % $row_height}]
    set row_start $x
    set serial 0
    foreach cell $cells {
        lassign $cell kind clock
        set type [string tolower [regsub {x\d+$} $kind ""]][expr {$kind eq $spare_flop ? "_$clock" : ""}]
        set inst [odb::dbInst_create $block [master $kind] ${name}_${type}_$serial]
        incr serial
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        if {$x - $row_start >= $side} { set x $row_start; incr y $row_height }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getName] eq "CLK"} {
                $iterm connect [[$block findBTerm $clock] getNet]
                continue
            }
            if {$tie_loads >= $spare_tie_loads} {
                set tie [odb::dbInst_create $block [master $spare_tie] ${name}_tie_$ties]
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
                set tie_net [odb::dbNet_create $block ${name}_tie_net_$ties]
                [$tie findITerm L] connect $tie_net
                lappend untouched $tie $tie_net
                incr ties
                set tie_loads 0
            }
            $iterm connect $tie_net
            incr tie_loads
        }
        lappend untouched $inst
        puts $report [join [list $name $region [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] \
                               $clocks $gated [$inst getName] [[$inst getMaster] getName]] "\t"]
        incr total
    }
}
close $report

# Repair and resizing leave the spares and the tie nets as made. The tree builder frees the
# clocked spares while it builds the tree, and holds them again after.
foreach object $untouched { $object setDoNotTouch 1 }
global_connect
puts "Spare groups: [llength $groups], cells: $total"
foreach {region count} [lsort -stride 2 $counters] { puts "  $region: $count groups" }

write_db $results/spares.odb
