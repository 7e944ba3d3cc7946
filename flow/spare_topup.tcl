set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc topup_master {name} {
    global spare_vt
    set found [[ord::get_db] findMaster ${name}_ASAP7_75t_$spare_vt]
    if {$found eq "NULL"} { error "no cell ${name}_ASAP7_75t_$spare_vt" }
    return $found
}

proc topup_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock nets have no buffers yet, so a clock pin reaches its port directly or through a gate.
proc topup_clock {iterm} {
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

# SPARES AND REGISTERS
# A type's places are the centres of the groups that hold it, as the spare reach check counts them.
set topup_counters {}
set topup_registers {}
set group_cells {}
set group_types {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match spare_* $name]} {
        if {[string match *_tie* $name]} continue
        regexp {^(spare_([a-z]+[0-9]*)_([0-9]+))_} $name -> group region serial
        if {![dict exists $topup_counters $region] || [dict get $topup_counters $region] < $serial} {
            dict set topup_counters $region $serial
        }
        set type [regsub {x[0-9p]+(DC)?_ASAP7_75t_.*$} $master ""]
        if {$type eq "DFFHQN"} { set type "DFF [lindex [topup_clock [$inst findITerm CLK]] 0]" }
        dict lappend group_cells $group [topup_centre $inst]
        dict set group_types $group $type 1
        continue
    }
    if {![regexp {^(SDF|DFF|ASYNC)} $master]} continue
    lassign [topup_clock [$inst findITerm CLK]] clock gated
    lappend topup_registers [list $inst {*}[topup_centre $inst] $clock $gated]
}
set topup_places {}
dict for {group places} $group_cells {
    set gx [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / double([llength $places])}]
    set gy [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / double([llength $places])}]
    foreach type [dict keys [dict get $group_types $group]] { dict lappend topup_places $type [list $gx $gy] }
}

proc topup_nearest {places x y} {
    set least 1e12
    foreach place $places {
        lassign $place sx sy
        set least [expr {min($least, abs($sx - $x) + abs($sy - $y))}]
    }
    return $least
}

proc topup_needs {x y clock gated} {
    global topup_places spare_logic spare_reach dbu
    set types [lmap {kind count} $spare_logic { regsub {x\d+$} $kind "" }]
    lappend types "DFF $clock"
    if {$gated} { lappend types ICG }
    foreach type $types {
        set places [expr {[dict exists $topup_places $type] ? [dict get $topup_places $type] : {}}]
        if {[topup_nearest $places $x $y] > $spare_reach * $dbu} { return 1 }
    }
    return 0
}

# GROUPS
# Each register left beyond spare_reach of a spare type gets a group centred on it, with the
# flops and gate that the registers within spare_reach of it need, as the cover's groups have.
# The list keeps only the spares that stand in this database, so a second run adds no line twice.
set lines {}
set file [open $results/reports/spares.txt]
while {[gets $file line] >= 0} {
    set instance [lindex [split $line "\t"] 6]
    if {![llength $lines] || [$block findInst $instance] ne "NULL"} { lappend lines $line }
}
close $file
set report [open $results/reports/spares.txt w]
foreach line $lines { puts $report $line }
set row_height [[topup_master INVx1] getHeight]
set full [expr {round($spare_reach * $dbu)}]
set added 0
set untouched {}
foreach register $topup_registers {
    lassign $register target cx cy clock gated
    if {![topup_needs $cx $cy $clock $gated]} continue
    set target_name [$target getName]
    set unit_name [regsub ^$prefix_pattern $target_name {}]
    set region [string map {core reset} [lindex [regexp -inline {^u_([a-z]+)[._]} $unit_name] 1]]
    if {$region eq ""} { set region top }
    dict incr topup_counters $region
    set name spare_${region}_[dict get $topup_counters $region]

    set clocks {}
    set any_gated 0
    foreach other $topup_registers {
        lassign $other - x y other_clock other_gated
        if {abs($x - $cx) + abs($y - $cy) > $full} continue
        dict incr clocks $other_clock
        if {$other_gated} { set any_gated 1 }
    }
    set clocks [lsort -stride 2 -index 1 -integer -decreasing $clocks]
    set cells {}
    foreach {kind count} $spare_logic {
        for {set k 0} {$k < $count} {incr k} { lappend cells [list $kind ""] }
    }
    set first 1
    foreach {flop_clock count} $clocks {
        for {set k 0} {$k < ($first ? $spare_flops : 1)} {incr k} { lappend cells [list $spare_flop $flop_clock] }
        set first 0
    }
    if {$any_gated} { lappend cells [list $spare_gate core_clk] }

    set width [tcl::mathop::+ {*}[lmap cell $cells { [topup_master [lindex $cell 0]] getWidth }]]
    set side [expr {round(sqrt(double($width) * $row_height))}]
    set x [expr {$cx - $side / 2}]
    set y [expr {$cy - $side / 2 - ($cy - $side / 2) % $row_height}]
    set row_start $x
    set serial 0
    set tie_loads $spare_tie_loads
    set ties 0
    foreach cell $cells {
        lassign $cell kind cell_clock
        set type [string tolower [regsub {x\d+$} $kind ""]][expr {$kind eq $spare_flop ? "_$cell_clock" : ""}]
        set inst [odb::dbInst_create $block [topup_master $kind] ${name}_${type}_$serial]
        incr serial
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        if {$x - $row_start >= $side} { set x $row_start; incr y $row_height }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getName] eq "CLK"} {
                $iterm connect [[$block findBTerm $cell_clock] getNet]
                continue
            }
            if {$tie_loads >= $spare_tie_loads} {
                set tie [odb::dbInst_create $block [topup_master $spare_tie] ${name}_tie_$ties]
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
        set type_key [regsub {x\d+$} $kind ""]
        if {$kind eq $spare_flop} { set type_key "DFF $cell_clock" }
        if {$kind eq $spare_gate} { set type_key ICG }
        dict lappend topup_places $type_key [list $cx $cy]
        puts $report [join [list $name $region [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] \
                               $clocks $any_gated [$inst getName] [[$inst getMaster] getName]] "\t"]
    }
    incr added
    puts "Spare group $name for $target_name"
}
close $report
foreach object $untouched { $object setDoNotTouch 1 }
puts "Spare groups added after detailed placement: $added"
if {$added} {
    global_connect
    detailed_placement
}
