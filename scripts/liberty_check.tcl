set model $::env(LIBERTY_MODEL)
set abstract $::env(LIBERTY_LEF)
set figures $::env(LIBERTY_PORTS)
set electrical $::env(LIBERTY_ELECTRICAL)
set work $::env(LIBERTY_WORK)
set cell $::env(LIBERTY_CELL)
foreach file [list $model $abstract $figures $electrical] {
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}
file mkdir $work
set label [string map [list ${cell}_ {}] [file rootname [file tail $model]]]

# LIMITS (ps)
# A model figure may differ from the block's own by the time or the share, whichever is larger.
# The model and the block are timed by different timers on the same extracted wires, which
# differ by a few ps on single paths (5.7 ps on the hold of in_valid at SS). The model may be
# pessimistic by that much, since the top then only loses margin, while an optimistic figure
# could hide a miss at the top.
set tolerance 2.0
set share 0.01
set pessimistic_tolerance 10.0
set pessimistic_share 0.05
if {[info exists ::env(LIBERTY_CASE)]} {
    source $::env(LIBERTY_CASE)
}

# BLOCK FIGURES
set file [open $figures]
gets $file
set block {}
set periods {}
set lane_clock {}
while {[gets $file line] >= 0} {
    lassign [split $line ,] port figure clock value
    switch -glob $figure {
        period { dict set periods $port $value }
        *_uncertainty - *_output_delay - *_slack { dict set block $port $figure $value }
        default { dict set block $port $figure [list $value $clock] }
    }
    if {[string match ftx_clk* $clock]} { dict set lane_clock $port $clock }
}
close $file

# MODEL
# The model stands in a wrapper of one instance, placed by the abstract, as the top will use it.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $abstract
if {[catch {read_liberty $model} message] || [get_lib_cells -quiet */$cell] eq ""} {
    puts "FAIL $label: $model does not parse as a model of $cell: $message"
    exit 1
}
set buses {}
set singles {}
foreach pin [get_lib_pins */$cell/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict set buses $base direction $direction
        dict set buses $base high [expr {[dict exists $buses $base high] ? max($bit, [dict get $buses $base high]) : $bit}]
        dict set found $name 1
    } else {
        dict set singles $name $direction
    }
}
foreach base [dict keys $buses] {
    dict unset singles $base
}
foreach name [dict keys $singles] {
    dict set found $name 1
}
set failures 0
foreach port [dict keys $block] {
    if {![dict exists $found $port]} {
        puts "FAIL $label: port $port is not in the model"
        incr failures
    }
}
foreach port [dict keys $found] {
    if {[regexp {^(in_|cpl_|crx_credit|crx_ack|ftx_)} $port] && ![dict exists $block $port]} {
        puts "FAIL $label: port $port has no timing in the block"
        incr failures
    }
}
if {$failures} {
    exit 1
}

set names [concat [dict keys $singles] [dict keys $buses]]
set wrapper [open $work/${label}_wrapper.v w]
puts $wrapper "module ${label}_wrapper ([join $names {, }]);"
dict for {name direction} $singles {
    puts $wrapper "  $direction $name;"
}
dict for {name bus} $buses {
    puts $wrapper "  [dict get $bus direction] \[[dict get $bus high]:0\] $name;"
}
puts $wrapper "  $cell u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $work/${label}_wrapper.v
link_design ${label}_wrapper

# CONSTRAINTS
# Clocks are ideal at the pins and take the block's periods. The loads and the derates are the
# block's own, so that the model's arcs are derated as in the top. Inputs count from the clock
# edge at the pin, and the lanes see the block's output delays and uncertainty.
foreach clock {core_clk lnk_clk crx_clk} {
    create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
}
foreach lane {0 1 2 3} {
    create_generated_clock -name ftx_clk$lane -source [get_ports lnk_clk] -divide_by 1 -invert [get_ports ftx_clk$lane]
}
set_propagated_clock [all_clocks]
source $electrical
dict for {port values} $block {
    foreach edge {rise fall} {
        if {[dict exists $values setup_$edge]} {
            set_input_delay 0 -clock [lindex [dict get $values setup_$edge] 1] [get_ports $port]
            break
        }
    }
    if {[dict exists $values setup_output_delay]} {
        set clock [dict get $lane_clock $port]
        set_output_delay -clock $clock -max [dict get $values setup_output_delay] [get_ports $port]
        set_output_delay -clock $clock -min [dict get $values hold_output_delay] [get_ports $port]
        set_clock_uncertainty -setup [dict get $values setup_uncertainty] [get_clocks $clock]
        set_clock_uncertainty -hold [dict get $values hold_uncertainty] [get_clocks $clock]
    }
}

# COMPARE
proc property {port name} {
    set value [get_property [sta::get_port_pin [get_ports $port]] $name]
    expr {$value eq "" || abs($value) > 1e6 ? "" : $value}
}
proc model_figure {port figure clock} {
    global periods
    switch -regexp -matchvar parts -- $figure {
        {^setup_(rise|fall)$} {
            set slack [property $port slack_max_[lindex $parts 1]]
            return [expr {$slack eq "" ? "" : [dict get $periods $clock] - $slack}]
        }
        {^hold_(rise|fall)$} {
            set slack [property $port slack_min_[lindex $parts 1]]
            return [expr {$slack eq "" ? "" : -$slack}]
        }
        {^late_(rise|fall)$} { return [property $port arrival_max_[lindex $parts 1]] }
        {^early_(rise|fall)$} { return [property $port arrival_min_[lindex $parts 1]] }
        {^setup_slack_no_credit$} { return [property $port slack_max] }
        {^hold_slack_no_credit$} { return [property $port slack_min] }
    }
}
set worst {}
set lanes {}
set count {}
dict for {port values} $block {
    if {[string match ftx_clk* $port]} {
        set group "lane clocks"
    } elseif {[string match ftx_* $port]} {
        set group lanes
    } elseif {[string match crx_* $port]} {
        set group credit
    } else {
        set group north
    }
    dict for {figure entry} $values {
        if {[llength $entry] != 2} continue
        lassign $entry expected clock
        set value [model_figure $port $figure $clock]
        if {$value eq ""} {
            puts "FAIL $label $port $figure: the model has no arc for it"
            incr failures
            continue
        }
        # Positive is pessimistic: a later arrival, a larger requirement or a smaller slack. The
        # lane clocks count both ways, since a late clock helps setup and hurts hold.
        set difference [expr {$value - $expected}]
        set sign [expr {[regexp {^early_|_slack_no_credit$} $figure] ? -1 : 1}]
        set pessimism [expr {$sign * $difference}]
        if {$group eq "lane clocks"} {
            set pessimism [expr {-abs($difference)}]
        }
        if {$pessimism < 0} {
            set limit [expr {max($tolerance, $share * abs($expected))}]
        } else {
            set limit [expr {max($pessimistic_tolerance, $pessimistic_share * abs($expected))}]
        }
        if {abs($difference) > $limit} {
            if {[incr failures] <= 20} {
                puts [format "FAIL %s %s %s: model %.1f ps, block %.1f ps" $label $port $figure $value $expected]
            }
        }
        if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
            dict set worst $group [list $difference "$port $figure"]
        }
        dict incr count $group
        if {[string match *_slack_no_credit $figure]} {
            set lane [string index $clock end]
            dict lappend lanes $lane [list $figure [dict get $values [string map {_no_credit {}} $figure]] $expected $value]
        }
    }
}

# REPORT
foreach group {north credit lanes {lane clocks}} {
    if {![dict exists $count $group]} {
        puts "$label $group: no figures"
        continue
    }
    lassign [dict get $worst $group] difference where
    puts [format "%s %s: %d figures, largest difference %+.2f ps (%s)" $label $group [dict get $count $group] $difference $where]
}
foreach lane [lsort [dict keys $lanes]] {
    set line "$label lane $lane:"
    foreach check {setup hold} {
        set rows [lsearch -all -inline -index 0 [dict get $lanes $lane] ${check}_slack_no_credit]
        set signed [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]]
        set bare [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 2 }]]
        set modelled [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 3 }]]
        append line [format " %s slack %.1f ps in the block, %.1f ps without the shared clock path, %.1f ps from the model;" $check $signed $bare $modelled]
    }
    puts [string trimright $line ";"]
}
if {$failures} {
    puts "FAIL $label: $failures figures differ from the block's own by more than the limits"
    exit 1
}
puts "PASS $label: every arc at the north, credit and lane ports agrees with the block's own timing"
