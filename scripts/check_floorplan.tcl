source flow/settings.tcl
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/$macro.lef
}
read_def $results/placed.def
if {[info exists ::env(FLOORPLAN_CASE)]} {
    source $::env(FLOORPLAN_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set width [um [$core dx]]
set height [um [$core dy]]
if {abs($width / $height - 4.0) > 0.4} {
    fail [format "outline %.1f x %.1f um is not about 4 to 1" $width $height]
}
lassign $core_size frozen_width frozen_height
if {abs($width - $frozen_width) > 0.001 || abs($height - $frozen_height) > 0.001} {
    fail [format "core %.3f x %.3f um is not the outline of RTL freeze, %.3f x %.3f um" $width $height $frozen_width $frozen_height]
}
set used 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
}
# The outline starts from 62%, and repair and the trees may add a few points to it.
set placed_utilization [expr {$used / ($width * $height)}]
if {$placed_utilization < 0.60 || $placed_utilization > 0.75} {
    fail [format "placed utilization %.1f%% lies outside 60%% to 75%%" [expr {100 * $placed_utilization}]]
}

# ROUTING LAYERS
foreach setting [list $signal_layers $clock_layers] {
    if {[lindex [split $setting -] 1] ne "M7"} {
        fail "routing layers $setting do not end on M7"
    }
}
set allowed {M1 M2 M3 M4 M5 M6 M7}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "M7"} { fail "supply pin [$bterm getName] on $layer, not M7" }
            } elseif {$layer ni $allowed} {
                fail "pin [$bterm getName] on $layer, above M7"
            }
        }
    }
}

# MACROS
set north_band [expr {[um [$core yMax]] - $macro_band}]
set halo [expr {round($macro_halo * $dbu)}]
set counts {}
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    dict incr counts $master
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro [$inst getName] stands in [$inst getOrient], not R0 or MY"
    }
    if {$master eq "fakeregfile_32x46"} {
        if {[um [$box yMax]] > $north_band} { fail "lane FIFO [$inst getName] reaches into the northern band" }
    } elseif {[um [$box yMin]] < $north_band - 0.01} {
        fail "bank macro [$inst getName] lies below the northern band"
    }
}
# The payload takes 32 fakeram_256x64 in release 1.5 and 16 fakeram_256x128 in the derivative.
set payload_count [dict get {fakeram_256x64 32 fakeram_256x128 16} $payload_master]
foreach {master count} [list $payload_master $payload_count fakeram7_256x32 8 fakeregfile_32x46 8] {
    if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
        fail "expected $count $master"
    }
}

# Pins sit on the west edge in R0 and on the east edge in MY. Every bank macro faces another
# across a channel of the planned width.
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} continue
    set box [$inst getBBox]
    set facing 0
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box yMin] != [$box yMin]} continue
        if {[$inst getOrient] eq "R0"} {
            set gap [um [expr {[$box xMin] - [$other_box xMax]}]]
            set turned MY
        } else {
            set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
            set turned R0
        }
        if {abs($gap - $channel_width) < 0.01 && [$other getOrient] eq $turned} { set facing 1 }
    }
    if {!$facing} { fail "macro [$inst getName] has no macro facing its pins across a channel" }
}

# KEEP-OUTS
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            dict lappend intruders [$macro getName] [$inst getName]
        }
    }
}
dict for {macro cells} $intruders {
    fail "[llength $cells] cells stand in the keep-out of $macro, such as [lindex $cells 0]"
}

# PIN SIDES
proc pin_place {name} {
    global block
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc edge_of {name} {
    global block
    lassign [pin_place $name] x y
    set die [$block getDieArea]
    if {$y >= [$die yMax] - 100} { return north }
    if {$y <= [$die yMin] + 100} { return south }
    if {$x <= [$die xMin] + 100} { return west }
    return east
}
set sides {
    north {in_valid in_ready in_data* in_hdr* cpl_valid cpl_ready cpl_data*}
    south {ftx_* lnk_clk lnk_rst_n crx_*}
    west {core_clk core_rst_n scan_*}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set side $edge }
        }
    }
    if {$side eq ""} {
        fail "port $name belongs to no edge of the plan"
    } elseif {[edge_of $name] ne $side} {
        fail "port $name is on the [edge_of $name] edge, not $side"
    }
}

# Lanes run west to east with their clocks in the middle, lnk_clk between lanes 1 and 2, and
# the credit return east of lane 3.
set spans {}
foreach lane {0 1 2 3} {
    set places {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^ftx_(data|ctl|clk)$lane\\M" [$bterm getName]]} {
            lappend places [list [lindex [pin_place [$bterm getName]] 0] [$bterm getName]]
        }
    }
    set places [lsort -integer -index 0 $places]
    if {[llength $places] != 69} { fail "lane $lane has [llength $places] pins, not 69" }
    if {[lindex $places 34 1] ne "ftx_clk$lane"} { fail "ftx_clk$lane is not in the middle of its lane" }
    lappend spans [list [lindex $places 0 0] [lindex $places end 0]]
}
for {set lane 1} {$lane < 4} {incr lane} {
    if {[lindex $spans $lane 0] <= [lindex $spans [expr {$lane - 1}] 1]} {
        fail "lane $lane does not lie east of lane [expr {$lane - 1}]"
    }
}
set link_x [lindex [pin_place lnk_clk] 0]
if {$link_x <= [lindex $spans 1 1] || $link_x >= [lindex $spans 2 0]} {
    fail "lnk_clk is not between lanes 1 and 2"
}
foreach bterm [$block getBTerms] {
    if {[string match crx_* [$bterm getName]] && [lindex [pin_place [$bterm getName]] 0] <= [lindex $spans 3 1]} {
        fail "credit port [$bterm getName] is not east of lane 3"
    }
}

# SCAN CHAINS
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc is_buffer {inst} {
    expr {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]}
}
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set next ""
        foreach pin {CLK A} {
            set iterm [[$driver getInst] findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set next [$iterm getNet]; break }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}
# The pins that a net reaches through buffers: {scan-in pins} {ports}
proc reach {net} {
    set pins {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend pins $iterm
            } elseif {[is_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return [list $pins $ports]
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops $inst 0 }
}
set chains 0
foreach {clock numbers} $scan_chains_by_clock {
    foreach chain $numbers {
        incr chains
        lassign [reach [[$block findBTerm "scan_in\[$chain\]"] getNet]] pins ports
        set length 0
        set last ""
        while {[llength $pins] == 1} {
            set flop [[lindex $pins 0] getInst]
            if {[dict get $scan_flops $flop]} { fail "chain $chain runs into a loop"; break }
            dict set scan_flops $flop 1
            incr length
            if {[clock_port [[$flop findITerm CLK] getNet]] ne $clock} {
                fail "chain $chain leaves $clock at [$flop getName]"
            }
            set last $flop
            lassign [reach [[$flop findITerm QN] getNet]] pins ports
        }
        if {[llength $pins] > 1} { fail "chain $chain forks after [$last getName]" }
        if {"scan_out\[$chain\]" ni $ports} { fail "chain $chain does not end at scan_out\[$chain\]" }
        if {$last ne ""} {
            set source [driver_of [[$last findITerm D] getNet]]
            if {$source ne "" && [[$source getInst] findITerm CLK] ne "NULL" &&
                [clock_port [[[$source getInst] findITerm CLK] getNet]] ne $clock} {
                fail "chain $chain ends on the synchronizer stage [$last getName]"
            }
        }
        puts "chain $chain: $length flops on $clock"
    }
}
proc enable_port {net} {
    for {set depth 0} {$depth < 256} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}
set stray 0
dict for {flop seen} $scan_flops {
    if {[enable_port [[$flop findITerm SE] getNet]] ne "scan_en"} { incr stray }
}
if {$stray} { fail "$stray scan flops take their enable from elsewhere than scan_en's buffer tree" }
if {$chains != 16} { fail "$chains scan chains, not 16" }
set unchained [llength [lmap {flop seen} $scan_flops { if {$seen} continue; set flop }]]
if {$unchained} { fail "$unchained scan flops are on no chain" }

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
