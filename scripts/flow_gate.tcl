source flow/settings.tcl
source flow/platform.tcl
set database [expr {[info exists ::env(GATE_DB)] ? $::env(GATE_DB) : "$results/fill.odb"}]
# The routed ECO's first route and each later hold pass's route write a report of their own.
set drc_reports [expr {[info exists ::env(GATE_DRC)] ? $::env(GATE_DRC)
                       : [concat $results/reports/eco_drc.rpt [lsort [glob -nocomplain $results/reports/eco_pass*_drc.rpt]]]}]
set pending_file signoff/pending
foreach file [list $database {*}$drc_reports] {
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}
read_db $database
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/flow_gate.spef
foreach corner {ss ff} {
    read_spef -corner $corner $results/flow_gate.spef
}
set block [ord::get_db_block]
set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# PENDING MISSES
# A row of signoff/pending under flow_gate.ITEM lets that item of this gate stand.
set pending {}
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^flow_gate\.(\S+)} $line -> item]} { dict set pending $item 1 }
    }
    close $handle
}
proc judge {item message} {
    global pending
    if {[dict exists $pending $item]} {
        puts "pending $item: $message"
    } else {
        fail "$item: $message"
    }
}

# CONSTRAINTS
# Every object that the SDC names must exist. The warnings of the reader are caught and counted.
set extra_constraints {}
if {[info exists ::env(GATE_CASE)]} {
    source $::env(GATE_CASE)
}
set ::clock_tree_built 1
with_output_to_variable text {
    read_sdc $func_sdc
    foreach extra $extra_constraints { read_sdc $extra }
}
set unmatched [regexp -all -line {not found|matches nothing|no objects} $text]
if {$unmatched} {
    fail "$unmatched constraints match nothing"
    puts [join [lsearch -all -inline -regexp [split $text \n] {not found|matches nothing|no objects}] \n]
}
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_controls]
set checks [with_output_to_variable report { check_setup -unconstrained_endpoints }]
set unconstrained [llength [lsearch -all -regexp [split $report \n] {^\s+\S}]]
if {$unconstrained} {
    fail "$unconstrained unconstrained endpoints"
    puts $report
}

# MACROS
# Every macro is fixed inside the core, in R0 or MY, and overlaps no other.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro [$inst getName] stands in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] leaves the core"
    }
    foreach other $macros {
        lassign $other name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro [$inst getName] overlaps $name"
        }
    }
    lappend macros [list [$inst getName] $box]
}
puts "macros: [llength $macros]"

# SUPPLIES
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} { incr unpowered }
    }
}
if {$unpowered} {
    fail "$unpowered supply pins are on no supply net of their kind"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "$net grid: $message"
    }
}

# ROUTING
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
    fail "[llength $unrouted] nets are not routed, first [lindex $unrouted 0]"
}
set violations 0
foreach drc_report $drc_reports {
    set handle [open $drc_report]
    set found [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    if {$found} {
        judge router_violations "$found router DRC violations in $drc_report"
    }
    incr violations $found
}
puts "router violations: $violations in [llength $drc_reports] reports"

# SLACK
foreach corner {ss ff} {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner $setup $hold]
    if {$setup < 0} { judge setup_$corner [format "setup slack %.1f ps" $setup] }
    if {$hold < 0} { judge hold_$corner [format "hold slack %.1f ps" $hold] }
}

if {$failures} {
    puts "FAIL flow gate: $failures failures on $database"
    exit 1
}
puts "PASS flow gate on $database"
