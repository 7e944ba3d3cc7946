source flow/settings.tcl
set def [expr {[info exists ::env(SPARE_DEF)] ? $::env(SPARE_DEF) : "$results/final.def"}]
set spef [expr {[info exists ::env(SPARE_SPEF)] ? $::env(SPARE_SPEF) : "$results/final.spef"}]
set made [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "$results/reports/spares.txt"}]
foreach {kind file} [list layout $def parasitics $spef list $made] {
    if {$file eq "" || ![file exists $file]} {
        puts "FAIL the $kind file '$file' is missing"
        exit 1
    }
}

# LIMITS
# A change routes a cut net to a spare and back, two legs from x1 drivers, and may spend half its
# register's setup margin at SS on them (specification, Spare cells). A register's reach is the leg
# length whose two legs cost that share, at most reach_limit. The reach_limit is counted to the
# centre of a group, whose cells must lie within the spread limit of it. A shorter own reach is
# counted to the spare cell itself.
set reach_limit 20.0
# The derivative's plan bounds the share of registers that keep less than the full reach's margin.
# Release 1.5 keeps release 1.3's plan, so its share is reported only.
set tight_share [dict get {fakeram_256x64 {} fakeram_256x128 5.0} $payload_master]
set spread_limit 3.0
set wire_share 0.5
set leg_linear 0.865                   ;# ps/um, x1 LVT drive into the mean signal wire at SS
set leg_square 0.0028                  ;# ps/um2
set logic_types {INV BUF NAND2 NAND3 NOR2 NOR3 AOI21 AOI22 OAI21 OAI22 XOR2}

proc reach_of {margin} {
    global reach_limit wire_share leg_linear leg_square
    if {$margin <= 0} { return 0.0 }
    set reach [expr {(sqrt($leg_linear ** 2 + 2 * $leg_square * $wire_share * $margin) - $leg_linear) / (2 * $leg_square)}]
    expr {min($reach, $reach_limit)}
}
set full_margin [expr {2 * ($leg_linear * $reach_limit + $leg_square * $reach_limit ** 2) / $wire_share}]

# DESIGN AND TIMING
# The routed design with its extracted wires and the flow's constraints, in functional mode.
source flow/platform.tcl
read_def $def
source flow/clocked.tcl
read_spef $spef
read_constraints
set_case_analysis 0 [get_ports $scan_controls]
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
set cells {}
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
    dict lappend cells $type [centre $inst]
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

# MARGINS
# Each register's margin is the worst setup slack at SS at its D pin. Registers above the full
# margin keep the full reach.
set margins {}
set timed 0
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $full_margin] {
    incr timed
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} continue
    set iterm [sta::sta_to_db_pin $end]
    if {[[$iterm getMTerm] getName] ne "D"} continue
    set name [[$iterm getInst] getName]
    set slack [get_property $path slack]
    if {![dict exists $margins $name] || $slack < [dict get $margins $name]} { dict set margins $name $slack }
}
if {![llength [find_timing_paths -path_delay max -corner ss]]} { fail "no setup path is timed at SS" }

# REACH
# Each register needs every logic type, a flop of its own clock and, behind a gate, a clock gate
# within the limit, and within its own reach where that is shorter.
proc nearest {places x y} {
    set least 1e12
    foreach place $places {
        lassign $place sx sy
        set least [expr {min($least, abs($sx - $x) + abs($sy - $y))}]
    }
    return $least
}
set limit [expr {$reach_limit * $dbu}]
set registers 0
set worst {}
set beyond {}
set short {}
set tight {}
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
    set margin [expr {[dict exists $margins $name] ? [dict get $margins $name] : ""}]
    set own [expr {$margin eq "" ? $reach_limit : [reach_of $margin]}]
    set types [concat $logic_types [list "DFF $clock"] [expr {$gated ? "ICG" : ""}]]
    foreach type $types {
        set distance [nearest [expr {[dict exists $spares $type] ? [dict get $spares $type] : {}}] $x $y]
        if {![dict exists $worst $type] || $distance > [lindex [dict get $worst $type] 0]} {
            dict set worst $type [list $distance $name]
        }
        if {$distance > $limit} { dict lappend beyond $type $name }
        if {$own >= $reach_limit} continue
        set distance [expr {[nearest [expr {[dict exists $cells $type] ? [dict get $cells $type] : {}}] $x $y] / $dbu}]
        set headroom [expr {$own - $distance}]
        if {![dict exists $tight $type] || $headroom < [lindex [dict get $tight $type] 0]} {
            dict set tight $type [list $headroom $distance $own $margin $name]
        }
        if {$headroom < 0} { dict lappend short $type [list $name $distance $own $margin $headroom] }
    }
}

# ERROR COUNTS
# The spares within reach of every error count register, for a change of the counts' next state
# such as release 1.2's clear.
set counts [lmap inst [$block getInsts] {
    expr {[regexp [string cat ^ $prefix_pattern {u_config\.(length|address)_errors}] [$inst getName]] ? [centre $inst] : [continue]}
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
set under [lsort -real -stride 2 -index 1 $margins]
puts [format "margins at SS: %d setup ends under %.1f ps, %d registers with a reach under %.1f um" \
          $timed $full_margin [dict size $margins] $reach_limit]
if {[dict size $margins]} {
    lassign $under name margin
    puts [format "tightest register %s, %.1f ps, reach %.1f um" $name $margin [reach_of $margin]]
}
foreach type [lsort [dict keys $tight]] {
    lassign [dict get $tight $type] headroom distance own margin name
    puts [format "%-14s least headroom %.1f um: %s at %.1f um of its reach %.1f um (%.1f ps)" \
              $type $headroom $name $distance $own $margin]
}
dict for {type names} $beyond {
    fail [format "%d registers lie farther than %.1f um from a %s spare, first %s" \
              [llength $names] $reach_limit $type [lindex $names 0]]
}
# The full reach stands while few registers keep less margin than it needs. A change on one of
# those takes the nearest group, and its own stage times the changed path.
dict for {type entries} $short {
    lassign [lindex [lsort -real -index 4 $entries] 0] name distance own margin
    set shown [expr {$distance >= 1e9 ? "none" : [format "%.1f um" $distance]}]
    puts [format "note: %d registers lie beyond their own reach from a %s spare, farthest %s at %s of %.1f um (%.1f ps)" \
              [llength $entries] $type $name $shown $own $margin]
}
if {$registers == 0} { fail "$def holds no registers" }
set share [expr {$registers ? 100.0 * [dict size $margins] / $registers : 100.0}]
puts [format "registers under %.1f ps at SS: %d of %d (%.2f%%, limit %s)" $full_margin [dict size $margins] \
          $registers $share [expr {$tight_share eq "" ? "none in this design's plan" : "$tight_share%"}]]
if {$tight_share ne "" && $share > $tight_share} {
    fail [format "%.2f%% of the registers keep less than %.1f ps at SS, over the %.1f%% for which the reach of %.1f um stands" \
              $share $full_margin $tight_share $reach_limit]
}
if {$failed} { exit 1 }
puts [format "PASS every register within %.1f um of each spare type, and %.2f%% of them under the margin it needs" \
          $reach_limit $share]
