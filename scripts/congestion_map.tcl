source flow/settings.tcl
set odb [expr {[info exists ::env(CONGESTION_ODB)] ? $::env(CONGESTION_ODB) : "$results/cts_repair.odb"}]
set out [expr {[info exists ::env(CONGESTION_OUT)] ? $::env(CONGESTION_OUT) : "build/scripts/congestion"}]
if {![file exists $odb]} {
    puts "FAIL $odb is missing"
    exit 1
}
file mkdir $out
file delete -force $out/grid.txt $out/routes.txt $out/congestion.rpt

# GLOBAL ROUTE
# The same route as the flow's global route stage before its timing repair. Overflow is accepted
# here, so that a crowded floorplan still gets its map and the report file lists the overflow.
source flow/platform.tcl
read_db $odb
source flow/clocked.tcl
global_route -allow_congestion -congestion_report_file $out/congestion.rpt
write_global_route_segments $out/routes.txt

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    puts "FAIL the global route left no gcell grid in the database"
    exit 1
}

# ROUTE FILE SIZE
# Lines and nets are counted here, so that the report can tell a cut route file from a whole one.
set lines 0
set nets 0
set file [open $out/routes.txt]
while {[gets $file line] >= 0} {
    incr lines
    if {$line eq "("} { incr nets }
}
close $file

# GCELLS
# Capacity and usage are tracks for each gcell and layer, as the router keeps them. Usage holds the
# tracks that blockages take as well as those of routed wires.
set grid_file [open $out/grid.txt.new w]
puts $grid_file "design $design"
puts $grid_file "dbu [$block getDbUnitsPerMicron]"
set core [$block getCoreArea]
puts $grid_file "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
puts $grid_file "grid_x [$grid getGridX]"
puts $grid_file "grid_y [$grid getGridY]"
puts $grid_file "routes $lines $nets"

lassign [split $signal_layers -] lowest highest
set low_level [[$tech findLayer $lowest] getRoutingLevel]
set high_level [[$tech findLayer $highest] getRoutingLevel]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $low_level || $level > $high_level} continue
    puts $grid_file "layer [$layer getName] [string tolower [$layer getDirection]]"
    for {set y 0} {$y < $rows} {incr y} {
        set values {}
        for {set x 0} {$x < $columns} {incr x} {
            lappend values [expr {int([$grid getCapacity $layer $x $y])}] [expr {int([$grid getUsage $layer $x $y])}]
        }
        puts $grid_file $values
    }
}

# MACROS AND THEIR SIGNAL PINS
# The clock tree turns a macro's clock pin into a CLOCK pin, so every pin but supply counts.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    puts $grid_file "macro [$inst getName] [$master getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set connected [expr {[$iterm getNet] ne "NULL"}]
        puts $grid_file "pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $connected"
    }
}
puts $grid_file "end"
close $grid_file
file rename -force $out/grid.txt.new $out/grid.txt
puts "Gcell grid: $columns x $rows, route file: $nets nets in $lines lines"
