source flow/settings.tcl
source flow/platform.tcl
read_db $results/global_route.odb
set_thread_count $threads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SWITCHING CELLS
# Decap goes first beside the cells that draw the most current at a clock edge, in the order of
# the power breakdown (specification, Decoupling capacitance).
source flow/decap_classes.tcl
set classes [switching_classes $block]

# FREE SITES
# Each row's cells are listed by their left edge, so that the gaps between them can be found.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        if {[dict exists $rows $y]} { dict lappend occupied $y [list [$box xMin] [$box xMax]] }
    }
}
proc gaps {y} {
    global rows occupied
    set cells [lsort -integer -index 0 [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]]
    set gaps {}
    foreach segment [dict get $rows $y] {
        lassign $segment start end orient
        set x $start
        foreach cell $cells {
            lassign $cell x0 x1
            if {$x1 <= $start || $x0 >= $end} continue
            if {$x0 > $x} { lappend gaps [list $x $x0 $orient] }
            if {$x1 > $x} { set x $x1 }
        }
        if {$end > $x} { lappend gaps [list $x $end $orient] }
    }
    return $gaps
}

# DECAP CELLS
# Each class takes decap in proportion to its power. Its cells' gaps in their own row and the rows
# above and below, within the first reach of their edges, take the widest decap cells that fit,
# and the reach grows until the class has its area. Gaps taken are marked as occupied.
set masters [lmap name $decap_masters { [ord::get_db] findMaster $name }]
set masters [lsort -decreasing -command {apply {{a b} { expr {[$a getWidth] - [$b getWidth]} }}} $masters]
set serial 0
file mkdir $results/reports
set report [open $results/reports/decap.txt w]
puts $report "class\tpower_mw\tcells\tdecap_cells\tdecap_area_um2\treach_um"
foreach {class power} $decap_classes {
    set insts [dict get $classes $class]
    set budget [expr {$power * $decap_density}]
    set placed 0
    set area 0.0
    foreach reach_um $decap_reaches {
        set reach [expr {round($reach_um * $dbu)}]
        foreach inst $insts {
            if {$area >= $budget} break
            set box [$inst getBBox]
            set x0 [expr {[$box xMin] - $reach}]
            set x1 [expr {[$box xMax] + $reach}]
            foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
                if {![dict exists $rows $y]} continue
                foreach gap [gaps $y] {
                    lassign $gap g0 g1 orient
                    set g0 [expr {max($g0, $x0)}]
                    set g1 [expr {min($g1, $x1)}]
                    set g0 [expr {$g0 + ($site_width - $g0 % $site_width) % $site_width}]
                    while {$g1 - $g0 >= [[lindex $masters end] getWidth]} {
                        set master [lindex [lmap m $masters { expr {[$m getWidth] <= $g1 - $g0 ? $m : [continue]} }] 0]
                        set decap [odb::dbInst_create $block $master decap_${class}_$serial]
                        incr serial
                        $decap setOrient $orient
                        $decap setLocation $g0 $y
                        $decap setPlacementStatus PLACED
                        dict lappend occupied $y [list $g0 [expr {$g0 + [$master getWidth]}]]
                        set g0 [expr {$g0 + [$master getWidth]}]
                        incr placed
                        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
                    }
                }
            }
        }
        if {$area >= $budget} break
    }
    puts $report [format "%s\t%.2f\t%d\t%d\t%.1f\t%.1f" $class $power [llength $insts] $placed $area $reach_um]
    puts [format "Decap beside %s cells: %d cells of %d, %.1f um2 of %.1f, reach %.1f um" \
              $class $placed [llength $insts] $area $budget $reach_um]
}
close $report
global_connect
check_placement -verbose

write_db $results/decap.odb
