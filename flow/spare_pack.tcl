# Legalization among dense logic can push a group's cells past the spread that the reach plan
# leaves them (3.3 um against 3 um in run r22a). Such a cell moves to the free sites nearest the
# group's centre, where it overlaps nothing, so no other cell moves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pack_limit [expr {round($spare_pack_spread * $dbu)}]
set pack_window [expr {round(($spare_pack_spread + 1.0) * $dbu)}]

proc pack_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# GROUPS
set members {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z]+[0-9]*_[0-9]+)_} [$inst getName] -> group]} continue
    dict lappend members $group $inst
}

# MOVES
set moved 0
dict for {group insts} $members {
    set places [lmap inst $insts { pack_centre $inst }]
    set gx [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
    set gy [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
    foreach inst $insts {
        lassign [pack_centre $inst] cx cy
        if {abs($cx - $gx) + abs($cy - $gy) <= $pack_limit} continue
        set master [$inst getMaster]
        set width [$master getWidth]
        set height [$master getHeight]

        # Sites of the rows near the centre, nearest first
        set candidates {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            set ry [$box yMin]
            if {abs($ry + $height / 2 - $gy) > $pack_window || [$box yMax] - $ry < $height} continue
            set step [[$row getSite] getWidth]
            set low [expr {max([$box xMin], $gx - $pack_window)}]
            set low [expr {[$box xMin] + (($low - [$box xMin] + $step - 1) / $step) * $step}]
            for {set x $low} {$x + $width <= min([$box xMax], $gx + $pack_window)} {incr x $step} {
                set distance [expr {abs($x + $width / 2 - $gx) + abs($ry + $height / 2 - $gy)}]
                if {$distance <= $pack_limit} { lappend candidates [list $distance $x $ry [$row getOrient]] }
            }
        }
        set nearby [lmap other [$block getInsts] {
            set box [$other getBBox]
            if {abs([$box xMin] - $gx) > 2 * $pack_window || abs([$box yMin] - $gy) > 2 * $pack_window} continue
            set other
        }]
        set placed 0
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate distance x y orient
            set clear 1
            foreach other $nearby {
                if {$other eq $inst} continue
                set box [$other getBBox]
                if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y} {
                    set clear 0
                    break
                }
            }
            if {!$clear} continue
            $inst setOrient $orient
            $inst setLocation $x $y
            puts [format "Spare %s moved to %.2f um from its group's centre" [$inst getName] [expr {double($distance) / $dbu}]]
            incr moved
            set placed 1
            break
        }
        if {!$placed} { puts "Spare [$inst getName] found no free site within the spread" }
    }
}
puts "Spare cells moved towards their group's centre: $moved"
