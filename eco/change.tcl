source flow/settings.tcl
source flow/platform.tcl
read_db $::env(ECO_START)
source flow/clocked.tcl
set_thread_count $threads

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $results/reports

# START TIMING
read_extraction $results/change_before.spef
read_constraints
write_summary change_before

# PLAN
set plan [open $::env(ECO_PLAN)]
set ends {}
set cells {}
set pins {}
set removable {}
foreach line [split [read $plan] \n] {
    if {$line eq ""} continue
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        end { lappend ends [lrange $fields 1 end] }
        cell { lappend cells [lrange $fields 1 end] }
        pin { lappend pins [lrange $fields 1 end] }
        remove { dict set removable [lindex $fields 1] 1 }
        default { error "plan line cannot be read: $line" }
    }
}
close $plan
puts "plan: [llength $ends] ends, [llength $cells] cells to add, [dict size $removable] to remove"

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] \
                                             [$inst getLocation] [$inst isDoNotTouch]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] [$net isDoNotTouch]
}

global_route -start_incremental

# NETS
# An old net is found through its driver in the old netlist. The first driver that the database
# still holds serves.
set touched [dict create]
proc old_net {reference} {
    global block
    foreach candidate [split $reference |] {
        lassign [split $candidate :] kind name pin
        if {$kind eq "port"} {
            set bterm [$block findBTerm $name]
            if {$bterm ne "NULL"} { return [$bterm getNet] }
        } elseif {$kind eq "old"} {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL"} { return $net }
            }
        }
    }
    error "no net in the database for $reference"
}

proc net_of {reference} {
    global block touched
    if {[string match new:* $reference]} {
        set name eco_net[string trim [string range $reference 4 end] _]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
    } else {
        set net [old_net $reference]
    }
    dict set touched [$net getName] 1
    return $net
}

# CELLS
set added {}
foreach cell $cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set inst_name eco[string trim $name _]
    if {[$block findInst $inst_name] ne "NULL"} { error "instance $inst_name already exists" }
    dict set added $name [odb::dbInst_create $block $master $inst_name]
}
foreach pin $pins {
    lassign $pin name pin_name reference
    set iterm [[dict get $added $name] findITerm $pin_name]
    if {$iterm eq "NULL"} { error "no pin $pin_name on $name" }
    $iterm connect [net_of $reference]
}

# ENDS
# Each changed register takes its new next state. The nets that fed the old one are kept for the
# sweep below.
set released {}
foreach end $ends {
    lassign $end name pin_name reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no register $name in the database" }
    set iterm [$inst findITerm $pin_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend released $old
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect [net_of $reference]
}

# DEAD GATES
# The old next-state logic of the changed registers now drives nothing, together with the repair
# buffers on it. A gate is removed only when none of its outputs has a load, so logic that other
# registers share stays.
proc loads_of {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}
set removed {}
set queue $released
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[catch {$net getName}] || [loads_of $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver isDoNotTouch] || [regexp {^(DFF|SDF|ICG|DHL|DLL|fake)} [[$driver getMaster] getName]]
        || [[$driver getMaster] getType] ne "CORE"} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
        continue
    }
    set outputs_loaded 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]]} {
            set outputs_loaded 1
        }
    }
    if {$outputs_loaded} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    foreach input $inputs {
        dict set touched [$input getName] 1
        lappend queue $input
    }
}
puts "removed [llength $removed] dead cells"

# PLACEMENT
# Each new cell starts at the mean of the placed cells it connects to, found in rounds so that a
# cell between new cells follows them. Every start cell is locked while the new ones are legalized.
set located {}
for {set round 0} {$round < 20 && [dict size $located] < [dict size $added]} {incr round} {
    dict for {name inst} $added {
        if {[dict exists $located $name]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[$neighbour getPlacementStatus] in {PLACED LOCKED FIRM}} {
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setPlacementStatus PLACED
            dict set located $name 1
        }
    }
}
if {[dict size $located] < [dict size $added]} { error "[expr {[dict size $added] - [dict size $located]}] new cells have no placed neighbour" }

# Fill stays in place but for the fill cells around the new cells, which make room for them.
# Fill is placed again after routing, under its own prefix.
proc clear_fill_near {insts} {
    global block
    set reach_x [ord::microns_to_dbu 4.0]
    set reach_y [ord::microns_to_dbu 1.08]
    set boxes {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
                           [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
    }
    set cleared 0
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $inst
                incr cleared
                break
            }
        }
    }
    return $cleared
}

proc new_cells {} {
    global block start_cells
    lmap inst [$block getInsts] { expr {[dict exists $start_cells [$inst getName]] ? [continue] : $inst} }
}

proc lock_start_cells {} {
    global block start_cells
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc unlock_start_cells {} {
    global block start_cells
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus [lindex [dict get $start_cells [$inst getName]] 1]
        }
    }
}
puts "fill cells cleared: [clear_fill_near [new_cells]]"
lock_start_cells
detailed_placement

# REPAIR
# Only the new cells and the nets that the change touched may be sized or buffered. The start
# cells stay locked, since the repair legalizes the buffers that it inserts and would otherwise
# shift their neighbours by a site (3,631 cells in a trial).
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} { $net setDoNotTouch 1 }
}
estimate_parasitics -placement
repair_design
# The new counter logic came out of synthesis as a chain of small RVT gates, 29 ps from the core
# clock at SS after routing. The register paths of the start had 77.9 ps at sign-off (r12), so
# the new cells are repaired up to that, with room for the difference between the estimates and
# the extracted wires.
set eco_setup_margin 90.0
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch [lindex [dict get $start_cells [$inst getName]] 3]
    }
}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]]} {
        $net setDoNotTouch [dict get $start_nets [$net getName]]
    }
}
puts "fill cells cleared: [clear_fill_near [new_cells]]"
detailed_placement
unlock_start_cells

# ROUTING
# Nets whose pins changed lose their wires and are routed again, with the nets that the change
# and its repair created. No other net is rerouted.
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name] || ![dict exists $start_nets $name]} {
        lappend rerouted $name
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
global_route -end_incremental
global_connect
detailed_route -output_drc $results/reports/change_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $results/eco.odb

# RECORD
proc write_list {file lines} {
    set channel [open $file w]
    foreach line $lines { puts $channel $line }
    close $channel
}
set new_cells {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $start_cells $name]} {
        if {![string match FILLER* $master]} { lappend new_cells "$name\t$master" }
        continue
    }
    lassign [dict get $start_cells $name] start_master status location
    if {$master ne $start_master} { lappend resized "$name\t$start_master\t$master" }
    if {[$inst getLocation] ne $location && ![string match FILLER* $master]} {
        lappend moved "$name\t$location\t[$inst getLocation]"
    }
}
set gone {}
dict for {name facts} $start_cells {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $facts 0]]} {
        lappend gone "$name\t[lindex $facts 0]"
    }
}
write_list $results/reports/change_added.txt [lsort $new_cells]
write_list $results/reports/change_removed.txt [lsort $gone]
write_list $results/reports/change_resized.txt [lsort $resized]
write_list $results/reports/change_moved.txt [lsort $moved]
write_list $results/reports/change_rerouted.txt [lsort $rerouted]
set planned [llength [lmap name [dict keys $removable] { expr {[$block findInst $name] eq "NULL" ? 1 : [continue]} }]]
puts "cells added [llength $new_cells], removed [llength $gone] ($planned of [dict size $removable] planned), resized [llength $resized], moved [llength $moved], nets rerouted [llength $rerouted]"

# END TIMING
read_extraction $results/eco.spef
read_constraints
report_hold_endpoints change $eco_hold_margin
write_summary change
