source flow/settings.tcl
source flow/platform.tcl
set database [expr {[info exists ::env(CLASS_DB)] ? $::env(CLASS_DB) : "$results/detail_place.odb"}]
set corner [expr {[info exists ::env(CLASS_CORNER)] ? $::env(CLASS_CORNER) : "ss"}]
if {![file exists $database]} {
    puts "FAIL $database is missing"
    exit 1
}

# DESIGN
# The stage's own timing: ideal clocks before the tree, and after it the flow's constraints read
# once the wires have parasitics. Extracted wires come from a SPEF where one is given.
read_db $database
set stage [file rootname [file tail $database]]
if {$stage in {floorplan pdn scan_swap global_place scan_stitch spares repair detail_place}} {
    source flow/timing.tcl
    estimate_parasitics -placement
} else {
    source flow/clocked.tcl
    if {[info exists ::env(CLASS_SPEF)]} {
        read_spef $::env(CLASS_SPEF)
    } elseif {$stage in {clock_tree cts_repair}} {
        estimate_parasitics -placement
    } else {
        estimate_parasitics -global_routing
    }
    read_constraints
}
set_case_analysis 0 [get_ports $scan_controls]

# CLASSES
# Each core_clk endpoint's worst path is filed by what starts and ends it: a unit's registers,
# a macro's read data, a macro's inputs, a clock gate's enable or a port.
proc unit {name} {
    lindex [split [regsub ^$::prefix_pattern $name {}] .] 0
}
proc side {pin} {
    if {[get_property $pin is_port]} {
        return [list port [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]]
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} { return [list macro [get_name $cell]] }
    if {[string match ICG* [get_property $cell ref_name]]} { return [list gate [get_name $cell]] }
    return [list unit [unit [get_name $cell]]]
}
set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 200000 -endpoint_path_count 1 \
               -slack_max 1000]
set classes {}
set pairs {}
foreach path $paths {
    set end_clock [get_property $path endpoint_clock]
    if {$end_clock eq "" || [get_name $end_clock] ne "core_clk"} continue
    set start_clock [get_property $path startpoint_clock]
    if {$start_clock ne "" && [get_name $start_clock] ne "core_clk"} continue
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lassign [side $start] start_kind start_name
    lassign [side $end] end_kind end_name
    if {$start_kind eq "port"} {
        set class "input port to register"
    } elseif {$end_kind eq "port"} {
        set class "register to output port"
    } elseif {$end_kind eq "gate"} {
        set class "clock gate enable"
    } elseif {$start_kind eq "macro"} {
        set class "macro read"
    } elseif {$end_kind eq "macro"} {
        set class "macro write"
    } else {
        set class "unit to unit"
        set pair "[unit [get_full_name $start]] to $end_name"
        if {![dict exists $pairs $pair] || $slack < [dict get $pairs $pair]} {
            dict set pairs $pair $slack
        }
    }
    if {![dict exists $classes $class]} {
        dict set classes $class [list $slack 0 0 [get_full_name $start] [get_full_name $end]]
    }
    lassign [dict get $classes $class] worst count tight first last
    incr count
    if {$slack < 50.0} { incr tight }
    if {$slack < $worst} {
        set worst $slack
        set first [get_full_name $start]
        set last [get_full_name $end]
    }
    dict set classes $class [list $worst $count $tight $first $last]
}

# REPORT
puts "path classes of core_clk at $corner, [file tail $database]"
puts [format "%-26s %9s %9s %9s  %s" class paths "under 50" "worst ps" "worst path"]
foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] worst count tight first last
    puts [format "%-26s %9d %9d %9.1f  %s -> %s" $class $count $tight $worst $first $last]
}
puts "unit to unit, by start unit and end unit:"
set rows [lsort -real -index 1 [lmap {pair value} $pairs { list $pair $value }]]
foreach row [lrange $rows 0 14] {
    puts [format "pair %-40s %9.1f" {*}$row]
}
if {![dict size $classes]} {
    puts "FAIL no core_clk path was found"
    exit 1
}
