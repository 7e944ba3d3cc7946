source flow/settings.tcl
set def [expr {[info exists ::env(SPARE_DEF)] ? $::env(SPARE_DEF) : "$results/final.def"}]
set made [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "$results/reports/spares.txt"}]
foreach file [list $def $made] {
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}

# LIMITS
# A change may add 39 ps of wire, half the register paths' setup margin at SS, which two legs of
# 20 um from x1 drivers take (specification, Spare cells). A register's distance is counted to the
# centre of a group, whose cells must lie within the spread limit of it.
set reach_limit 20.0
set spread_limit 3.0
set logic_types {INV BUF NAND2 NAND3 NOR2 NOR3 AOI21 AOI22 OAI21 OAI22 XOR2}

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
if {[info exists ::env(SPARE_CASE)]} {
    source $::env(SPARE_CASE)
}

set failed 0
proc fail {message} {
    global failed
    puts "FAIL $message"
    set failed 1
}

# CLOCKS
# A clock pin traces back through buffers, inverters and gates to its clock port.
proc clock_of {iterm} {
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list "" 0] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gated] }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} { return [list "" 0] }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set iterm [$driver findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set iterm [$driver findITerm A]
        } else {
            return [list "" 0]
        }
    }
    return [list "" 0]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# SPARES AS MADE
# Every spare of the flow's list stands with its cell, inputs on its group's tie cells, outputs
# open, and clocked spares on their clock.
set listed {}
set file [open $made]
gets $file
while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 8} {
        fail "$made: cannot parse '$line'"
        continue
    }
    dict set listed [lindex $fields 6] [lindex $fields 7]
}
close $file

set members {}
set held {}
set found 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie_* $name]} continue
    incr found
    set master [[$inst getMaster] getName]
    if {![dict exists $listed $name]} {
        fail "spare $name ($master) is not in the flow's list"
        continue
    }
    if {[dict get $listed $name] ne $master} {
        fail "spare $name is $master, not [dict get $listed $name] as made"
    }
    set type [regsub {x[0-9p]+(DC)?_ASAP7_75t_.*$} $master ""]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} { fail "spare $name drives [$net getName]" }
        } elseif {[$mterm getName] eq "CLK"} {
            lassign [clock_of $iterm] clock gated
            if {$clock eq ""} { fail "spare $name has no clock at CLK" }
            if {$type eq "DFFHQN"} { set type "DFF $clock" }
        } elseif {$net eq "NULL" || ![string match spare_*_tie_net_* [$net getName]]} {
            fail "spare $name pin [$mterm getName] is not tied"
        }
    }
    if {![regexp {^(spare_[a-z]+[0-9]*_[0-9]+)_} $name -> group]} {
        fail "spare $name names no group"
        continue
    }
    dict lappend members $group [centre $inst]
    dict set held $group $type [expr {[dict exists $held $group $type] ? [dict get $held $group $type] + 1 : 1}]
}
if {$found != [dict size $listed]} {
    fail "[dict size $listed] spares were made and $found stand in the layout"
}

# GROUPS
set spares {}
set spread 0.0
dict for {group places} $members {
    set gx [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
    set gy [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
    foreach place $places {
        lassign $place x y
        set distance [expr {(abs($x - $gx) + abs($y - $gy)) / $dbu}]
        if {$distance > $spread} { set spread $distance }
        if {$distance > $spread_limit} {
            fail [format "a cell of %s lies %.1f um from the group's centre" $group $distance]
        }
    }
    foreach type [dict keys [dict get $held $group]] { dict lappend spares $type [list $gx $gy] }
}

# REACH
# Each register needs every logic type, a flop of its own clock and, behind a gate, a clock gate
# within the limit.
set limit [expr {$reach_limit * $dbu}]
set registers 0
set worst {}
set beyond {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match spare_* $name] || ![regexp {^(SDF|DFF|ASYNC)} $master]} continue
    incr registers
    lassign [clock_of [$inst findITerm CLK]] clock gated
    if {$clock eq ""} {
        fail "register $name has no clock"
        continue
    }
    lassign [centre $inst] x y
    set types [concat $logic_types [list "DFF $clock"] [expr {$gated ? "ICG" : ""}]]
    foreach type $types {
        set nearest 1e12
        if {[dict exists $spares $type]} {
            foreach place [dict get $spares $type] {
                lassign $place sx sy
                set distance [expr {abs($sx - $x) + abs($sy - $y)}]
                if {$distance < $nearest} { set nearest $distance }
            }
        }
        if {![dict exists $worst $type] || $nearest > [lindex [dict get $worst $type] 0]} {
            dict set worst $type [list $nearest $name]
        }
        if {$nearest > $limit} { dict lappend beyond $type $name }
    }
}

# ERROR COUNTS
# The spares within reach of every error count register, for a change of the counts' next state
# such as release 1.2's clear.
set counts [lmap inst [$block getInsts] {
    expr {[regexp {^u_config\.(length|address)_errors} [$inst getName]] ? [centre $inst] : [continue]}
}]
set near {}
set near_groups 0
dict for {group places} $members {
    set gx [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
    set gy [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
    set inside 1
    foreach count $counts {
        lassign $count x y
        if {abs($gx - $x) + abs($gy - $y) > $limit} { set inside 0; break }
    }
    if {!$inside} continue
    incr near_groups
    dict for {type number} [dict get $held $group] { dict incr near [lindex $type 0] $number }
}
puts "error counts: [llength $counts] registers; $near_groups groups within reach of all, with [lsort -stride 2 $near]"

# REPORT
puts [format "spares: %d cells in %d groups, widest spread %.1f um; registers: %d, limit %.1f um" \
          $found [dict size $members] $spread $registers $reach_limit]
foreach type [lsort [dict keys $worst]] {
    lassign [dict get $worst $type] distance name
    set count [expr {[dict exists $spares $type] ? [llength [dict get $spares $type]] : 0}]
    set shown [expr {$distance >= 1e12 ? "none" : [format "%.1f um" [expr {$distance / $dbu}]]}]
    puts [format "%-14s %3d groups, farthest register %s (%s)" $type $count $shown $name]
}
dict for {type names} $beyond {
    fail [format "%d registers lie farther than %.1f um from a %s spare, first %s" \
              [llength $names] $reach_limit $type [lindex $names 0]]
}
if {$registers == 0} { fail "$def holds no registers" }
if {$failed} { exit 1 }
puts "PASS every register within $reach_limit um of each spare type"
