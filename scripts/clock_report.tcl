source flow/settings.tcl
source flow/platform.tcl
set def [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "$results/final.def"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
foreach file [concat $def $spef] {
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}

# LIMITS (ps, slow corner)
set skew_limits {core_clk 45.0 lnk_clk 60.0}   ;# core_clk at the 1.25 GHz grade
set insertion_limit 380.0
set trunk_limit 135.0
set tree_limit 230.0
set lane_spread_limit 150.0
set port_register_limit 35.0
if {[info exists ::env(CLOCK_CASE)]} {
    source $::env(CLOCK_CASE)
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

# Latencies are nominal, since the derates stand for variation and not for the tree. The late
# arrival is then the slow corner's.
unset_timing_derate

set failures 0
proc check {what value limit} {
    global failures
    set verdict [expr {$value <= $limit ? "ok  " : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%s %-44s %6.1f ps  (limit %.0f)" $verdict $what $value $limit]
}
proc latency {pin} {
    get_property $pin arrival_max_rise
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
proc clock_pins {cells} {
    get_pins -of_objects $cells -filter "is_register_clock == 1"
}

# SINKS
# Register and macro clock pins are the sinks. Clock gates pass the clock on.
set macros [get_cells -hierarchical * -filter "is_memory == 1"]
set macro_pins [clock_pins $macros]
foreach pin [concat [all_registers -clock_pins] $macro_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    foreach clock [get_property [get_property $pin clocks] full_name] {
        dict lappend sinks $clock $pin
    }
}

# SKEW AND INSERTION
foreach clock {core_clk lnk_clk} {
    if {![dict exists $sinks $clock]} {
        puts "FAIL $clock reaches no sink"
        exit 1
    }
    set times {}
    set registers {}
    foreach pin [dict get $sinks $clock] {
        set time [latency $pin]
        lappend times $time
        if {$pin ni $macro_pins} { lappend registers $time }
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    dict set insertion $clock $latest
    dict set mean_arrival $clock [mean $registers]
    puts [format "%s: %d sinks, %d of them registers, latency %.1f to %.1f ps, register mean %.1f ps" \
              $clock [llength $times] [llength $registers] $earliest $latest [mean $registers]]
    check "$clock skew" [expr {$latest - $earliest}] [dict get $skew_limits $clock]
    check "$clock insertion delay" $latest $insertion_limit
}

# CORE_CLK TRUNK
# The trunk is the line of buffers that the clock tree stage builds from the west pin, and the
# tree below it starts at the output of its last buffer.
set last [get_pins -quiet "core_clk_trunk_$trunk_stages/Y"]
if {[llength $last] != 1} {
    puts "FAIL core_clk trunk buffer core_clk_trunk_$trunk_stages is missing"
    exit 1
}
set trunk [latency $last]
puts "core_clk tree starts at core_clk_trunk_$trunk_stages/Y"
check "core_clk trunk" $trunk $trunk_limit
check "core_clk tree below the trunk" [expr {[dict get $insertion core_clk] - $trunk}] $tree_limit

# LANE CLOCKS
# Each lane's clock arrival is the mean over its 68 launch flops.
set lanes {}
foreach lane {0 1 2 3} {
    set flops [get_fanin -to [get_ports "ftx_data${lane}[*] ftx_ctl${lane}[*]"] -startpoints_only -flat -only_cells]
    set times [lmap pin [clock_pins $flops] { latency $pin }]
    if {[llength $times] != 68} {
        puts "FAIL lane $lane has [llength $times] launch flops, not 68"
        incr failures
        continue
    }
    lappend lanes [mean $times]
    puts [format "lane %d: launch flops %.1f to %.1f ps, mean %.1f ps" $lane \
              [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
}
if {[llength $lanes] == 4} {
    check "lane clock spread" [expr {[tcl::mathfunc::max {*}$lanes] - [tcl::mathfunc::min {*}$lanes]}] $lane_spread_limit
}

# PORT REGISTERS
# The ingress and completion registers are timed from the mean core_clk arrival. The lane and
# credit ports are timed at their pins.
set inputs [get_ports {in_valid in_data[*] in_hdr[*] cpl_ready}]
set outputs [get_ports {in_ready cpl_valid cpl_data[*]}]
set port_cells [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
                       [get_fanin -to $outputs -startpoints_only -flat -only_cells]]
set worst 0.0
set worst_pin ""
foreach pin [clock_pins $port_cells] {
    set offset [expr {abs([latency $pin] - [dict get $mean_arrival core_clk])}]
    if {$offset > $worst} {
        set worst $offset
        set worst_pin [get_full_name $pin]
    }
}
puts "core_clk port registers: [llength [clock_pins $port_cells]], farthest from the mean $worst_pin"
check "core_clk port register from the mean" $worst $port_register_limit

if {$failures} {
    puts "FAIL $failures clock limits missed on $def"
    exit 1
}
puts "PASS clock trees of $def"
