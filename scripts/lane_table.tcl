source flow/settings.tcl
set def [expr {[info exists ::env(LANE_DEF)] ? $::env(LANE_DEF) : "$results/final.def"}]
set spef [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : ""}]
set corner [expr {[info exists ::env(LANE_CORNER)] ? $::env(LANE_CORNER) : "ss"}]
set out [expr {[info exists ::env(LANE_OUT)] ? $::env(LANE_OUT) : "build/scripts/lane_table"}]
foreach file [concat $def $spef] {
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}
if {$corner ni {ss ff}} {
    puts "FAIL corner $corner is neither ss nor ff"
    exit 1
}
file mkdir $out

# LIMITS (ps)
set relation_limit 40.0
set spread_limit 150.0
if {[info exists ::env(LANE_CASE)]} {
    source $::env(LANE_CASE)
}

# LIBRARIES
# One corner a session: with both corners loaded, the timer takes a generated clock's early
# latency from the fast corner and its late latency from the slow one, even within one corner.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
set tag [string toupper $corner]
foreach vt {RVT LVT SLVT} {
    foreach library {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                     AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $library $vt $tag]
    }
}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_def $def
read_sdc $func_sdc
source $platform/setRC.tcl
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

proc ps {seconds} {
    expr {$seconds * 1e12}
}
proc lane_bits {lane} {
    concat [lmap bit [lsort -integer [lmap port [get_ports "ftx_data${lane}[*]"] { scan [get_name $port] {%*[^\[][%d]} }]] { get_ports "ftx_data${lane}\[$bit\]" }] \
           [lmap bit {0 1 2 3} { get_ports "ftx_ctl${lane}\[$bit\]" }]
}

# PHY WINDOW
# Setup and hold at each pin as the SDC states them, with the lane clock's uncertainty and the
# derates.
foreach lane {0 1 2 3} {
    foreach port [lane_bits $lane] {
        set name [get_name $port]
        foreach side {max min} check {setup hold} {
            set end [find_timing_paths -to $port -path_delay $side]
            dict set slack $name $check [expr {$end eq "" ? "" : [ps [$end slack]]}]
        }
    }
}

# RELATION TO THE FORWARDED CLOCK
# The offset is the forwarded clock's rising edge at its pin less the middle of the bit at the
# data pin, nominal at this corner, so 0 is a centred clock. The worse of a rising and a falling
# bit counts.
unset_timing_derate
set csv [open $out/lane_table_$corner.csv w]
puts $csv "corner,lane,port,data_rise_ps,data_fall_ps,clock_ps,offset_ps,setup_slack_ps,hold_slack_ps,result"
set failures 0
set summary {}
set arrivals_at_pins {}
set summary_csv [open $out/lane_summary_$corner.csv w]
puts $summary_csv "corner,lane,bits,offset_min_ps,offset_max_ps,offset_mean_ps,setup_slack_ps,hold_slack_ps,clock_ps,result"
foreach lane {0 1 2 3} {
    set bits 0
    set misses {}
    set offsets {}
    set setups {}
    set holds {}
    set lane_clock ""
    foreach port [lane_bits $lane] {
        set name [get_name $port]
        incr bits
        set arrivals {}
        set clock ""
        set offset ""
        foreach transition {rise_to fall_to} {
            set end [find_timing_paths -$transition $port -path_delay max]
            if {$end eq ""} continue
            set data [ps [$end data_arrival_time]]
            set clock [ps [$end target_clk_delay]]
            lappend arrivals $data
            set candidate [expr {$clock - $data}]
            if {$offset eq "" || abs($candidate) > abs($offset)} { set offset $candidate }
        }
        set setup [dict get $slack $name setup]
        set hold [dict get $slack $name hold]
        if {[llength $arrivals] != 2 || $setup eq "" || $hold eq ""} {
            puts "FAIL $name has no timed path to $corner"
            lappend misses $name
            puts $csv "$corner,$lane,$name,,,,,,,untimed"
            continue
        }
        lappend offsets $offset
        lappend setups $setup
        lappend holds $hold
        set lane_clock $clock
        set reasons {}
        if {abs($offset) > $relation_limit} { lappend reasons "offset [format %.1f $offset] ps" }
        if {$setup < 0} { lappend reasons "setup [format %.1f $setup] ps" }
        if {$hold < 0} { lappend reasons "hold [format %.1f $hold] ps" }
        set result [expr {[llength $reasons] ? [join $reasons " and "] : "ok"}]
        if {[llength $reasons]} {
            lappend misses $name
            if {$failures + [llength $misses] <= 20} { puts "FAIL $corner $name: $result" }
        }
        puts $csv [format "%s,%d,%s,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%s" $corner $lane $name \
                       {*}$arrivals $clock $offset $setup $hold $result]
    }
    incr failures [llength $misses]
    set row [list $lane $bits]
    set fields {{} {} {} {} {} {}}
    if {[llength $offsets]} {
        set low [tcl::mathfunc::min {*}$offsets]
        set high [tcl::mathfunc::max {*}$offsets]
        set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
        set setup [tcl::mathfunc::min {*}$setups]
        set hold [tcl::mathfunc::min {*}$holds]
        lappend row [format "%+.1f to %+.1f" $low $high] [format %+.1f $mean] [format %.1f $setup] [format %.1f $hold] \
                    [format %.1f $lane_clock]
        set fields [lmap value [list $low $high $mean $setup $hold $lane_clock] { format %.1f $value }]
        dict set arrivals_at_pins $lane $lane_clock
    } else {
        lappend row - - - - -
    }
    lappend row [expr {[llength $misses] ? "[llength $misses] bits miss" : "met"}]
    lappend summary $row
    puts $summary_csv [join [list $corner $lane $bits {*}$fields [lindex $row end]] ,]
}
close $csv

# LANE CLOCK SPREAD
# The latest less the earliest forwarded clock at its pin, nominal at this corner.
if {[dict size $arrivals_at_pins] == 4} {
    set times [dict values $arrivals_at_pins]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set spread_result [expr {$spread > $spread_limit ? "over the limit" : "met"}]
    if {$spread > $spread_limit} {
        puts [format "FAIL %s lane clock spread %.1f ps at the pins, over %.0f ps" $corner $spread $spread_limit]
        incr failures
    }
} else {
    set spread ""
    set spread_result "not measured, a lane has no timed bit"
    puts "FAIL $corner lane clock spread not measured"
    incr failures
}
puts $summary_csv [join [list $corner spread {} {} {} {} {} {} [expr {$spread eq "" ? "" : [format %.1f $spread]}] $spread_result] ,]
close $summary_csv

# TABLE
set columns {Lane Bits {Offset (ps)} {Mean offset (ps)} {Setup slack (ps)} {Hold slack (ps)} {Clock at pin (ps)} Result}
set widths {}
foreach column $columns index {0 1 2 3 4 5 6 7} {
    lappend widths [tcl::mathfunc::max [string length $column] {*}[lmap row $summary { string length [lindex $row $index] }]]
}
set rule [join [lmap width $widths { string repeat = $width }] " "]
set rst [open $out/lane_table_$corner.rst w]
set title "Lane timing at the pins, $tag corner"
puts $rst "$title\n[string repeat - [string length $title]]\n"
puts $rst "[file tail $def], [expr {$spef eq "" ? "parasitics estimated from placement" : "parasitics from [file tail $spef]"}]. Offset is the forwarded clock's rising edge less the middle of the bit, limit $relation_limit ps. Slacks are against the PHY window at the pins.\n"
puts $rst $rule
puts $rst [string trimright [join [lmap column $columns width $widths { format %-${width}s $column }] " "]]
puts $rst $rule
foreach row $summary {
    puts $rst [string trimright [join [lmap value $row width $widths { format %-${width}s $value }] " "]]
}
puts $rst $rule
if {$spread ne ""} {
    puts $rst [format "\nThe forwarded clocks reach their pins within %.1f ps of each other (limit %.0f ps)." $spread $spread_limit]
}
close $rst

set file [open $out/lane_table_$corner.rst]
puts [read $file]
close $file
if {$failures} {
    puts "FAIL $failures lane bits miss at $tag, table in $out/lane_table_$corner.csv"
    exit 1
}
puts "PASS every lane bit at $tag, table in $out/lane_table_$corner.csv"
