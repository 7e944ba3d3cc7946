source flow/settings.tcl
set def [expr {[info exists ::env(CELL_DEF)] ? $::env(CELL_DEF) : "$results/final.def"}]
if {![file exists $def]} {
    puts "FAIL $def is missing"
    exit 1
}

# LIMITS (%)
set slvt_limit 25.0
if {[info exists ::env(CELL_CASE)]} {
    source $::env(CELL_CASE)
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# COUNT AND AREA
# Fill and decap cells only fill the rows after routing, so they count neither as cells nor as
# used area.
set kinds {macros 0 taps 0 RVT 0 LVT 0 SLVT 0}
set areas {macros 0.0 taps 0.0 cells 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[string match TAPCELL* $name]} {
        set kind taps
    } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    } else {
        set kind [dict get {R RVT L LVT SL SLVT} [lindex [split $name _] end]]
    }
    dict incr kinds $kind
    set group [expr {$kind in {macros taps} ? $kind : "cells"}]
    dict set areas $group [expr {[dict get $areas $group] + $area}]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [tcl::mathop::+ {*}[dict values $areas]]
set cells [expr {[dict get $kinds RVT] + [dict get $kinds LVT] + [dict get $kinds SLVT]}]
if {$cells == 0} {
    puts "FAIL $def holds no standard cells"
    exit 1
}

# REPORT
puts [format "core %.0f um2, macros %.0f um2 (%d), cells %.0f um2 (%d), taps %.0f um2 (%d)" \
          $core_area [dict get $areas macros] [dict get $kinds macros] [dict get $areas cells] $cells \
          [dict get $areas taps] [dict get $kinds taps]]
puts [format "utilization %.1f%%" [expr {100.0 * $used / $core_area}]]
foreach vt {RVT LVT SLVT} {
    puts [format "%-4s %6d cells, %4.1f%%" $vt [dict get $kinds $vt] [expr {100.0 * [dict get $kinds $vt] / $cells}]]
}
set slvt [expr {100.0 * [dict get $kinds SLVT] / $cells}]
if {$slvt > $slvt_limit} {
    puts [format "FAIL SLVT share %.1f%% of cells is over %.1f%%" $slvt $slvt_limit]
    exit 1
}
puts [format "PASS SLVT share %.1f%% of cells, limit %.1f%%" $slvt $slvt_limit]
