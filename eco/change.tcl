source flow/settings.tcl
source flow/platform.tcl
read_db $::env(ECO_START)
source flow/clocked.tcl
source eco/connect.tcl
set_thread_count $threads

set block [ord::get_db_block]
file mkdir $results/reports

# START
# Every cell of the start, fill and taps included, with its master, place, orientation and
# status, and every net's wire as written, to show afterwards what the change touched.
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                             [$inst getOrient] [$inst getPlacementStatus]]
}
proc wire_of {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    return [$wire getLength]:[$wire count]
}

global_route -start_incremental

# CHANGE
# The spares join their nets, and only the nets whose pins changed lose their wires.
set touched [apply_plan $::env(ECO_PLAN)]
set start_wires [dict create]
foreach net [$block getNets] {
    dict set start_wires [$net getName] [wire_of $net]
}
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "nets to route: [llength $touched]"

# ROUTING
global_route -end_incremental
detailed_route -output_drc $results/reports/change_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_wiring

if {[info exists ::env(ECO_CASE)]} { source $::env(ECO_CASE) }

# FROZEN BASE
# The stage stops when a start cell moved, turned, changed its master or went, or a cell was
# added, since the change must leave the base layers as they were.
set faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend faults "cell $name was added"
        continue
    }
    lassign [dict get $start_cells $name] master location orient status
    if {[[$inst getMaster] getName] ne $master} { lappend faults "cell $name changed from $master to [[$inst getMaster] getName]" }
    if {[$inst getLocation] ne $location} { lappend faults "cell $name moved from $location to [$inst getLocation]" }
    if {[$inst getOrient] ne $orient} { lappend faults "cell $name turned from $orient to [$inst getOrient]" }
    if {[$inst getPlacementStatus] ne $status} { lappend faults "cell $name changed status from $status to [$inst getPlacementStatus]" }
}
dict for {name facts} $start_cells {
    if {[$block findInst $name] eq "NULL"} { lappend faults "cell $name of the start is gone" }
}
foreach fault [lrange $faults 0 19] { puts "FAIL $fault" }
if {[llength $faults]} { error "[llength $faults] changes to the start's cells" }

# RECORD
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_of $net]
        || $name in $touched} {
        lappend rerouted $name
    }
}
set channel [open $results/reports/change_rerouted.txt w]
foreach name [lsort $rerouted] { puts $channel $name }
close $channel
set unplanned [lmap name $rerouted { expr {$name in $touched ? [continue] : $name} }]
puts "cells added 0, removed 0, moved 0, resized 0; nets rerouted [llength $rerouted], planned [llength $touched],\
      others [llength $unplanned]"
if {[llength $unplanned]} {
    puts "FAIL nets rerouted beyond the plan: [lrange $unplanned 0 19]"
    error "[llength $unplanned] nets rerouted beyond the plan"
}
write_db $results/eco.odb

# TIMING OF THE CHANGED PATHS
# The worst setup path at SS and hold path at FF through the output of each spare taken. The
# stage stops when one has less setup than the release's margin at SS, or less hold than the
# routed repair's margin at FF. The flow reads register paths about 18 ps below sign-off (r14).
set path_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 58.3}]
read_extraction $results/eco.spef
read_constraints
report_hold_endpoints change $eco_hold_margin
set channel [open $::env(ECO_PLAN)]
set spares [lmap line [split [read $channel] \n] { expr {[lindex $line 0] eq "spare" ? [lrange $line 1 end] : [continue]} }]
close $channel
set slow {}
set report [open $results/reports/change_paths.txt w]
puts $report "term\tspare\tsetup_ss_ps\tsetup_end\thold_ff_ps\thold_end"
foreach spare $spares {
    lassign $spare instance master role
    foreach iterm [[$block findInst $instance] getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getMTerm] }
    }
    set pin [get_pins $instance/[$output getName]]
    set slacks {}
    foreach {corner delay} {ss max ff min} {
        set paths [find_timing_paths -through $pin -path_delay $delay -scenes $corner -group_path_count 1]
        if {![llength $paths]} { error "no timed path through $instance/[$output getName] at $corner" }
        lappend slacks [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]]
    }
    lassign $slacks setup setup_end hold hold_end
    puts [format "changed path %-16s %-24s setup ss %7.1f ps (%s), hold ff %7.1f ps (%s)" \
              $role $instance $setup $setup_end $hold $hold_end]
    puts $report [format "%s\t%s\t%.1f\t%s\t%.1f\t%s" $role $instance $setup $setup_end $hold $hold_end]
    if {$setup < $path_setup_margin} { lappend slow "$role setup $setup ps" }
    if {$hold < $eco_hold_margin} { lappend slow "$role hold $hold ps" }
}
close $report
foreach path $slow { puts "FAIL changed path $path, margins $path_setup_margin ps setup, $eco_hold_margin ps hold" }
if {[llength $slow]} { error "[llength $slow] changed paths under their margins" }
write_summary change
