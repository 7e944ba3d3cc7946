source flow/settings.tcl
source flow/platform.tcl
read_db $results/global_place.odb

set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin traces back to through buffers,
# inverters and clock gates.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

set flops {}
set domain {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops $inst
    dict set domain $inst [clock_port [[$inst findITerm CLK] getNet]]
}

# A flop whose data comes straight from a flop of another domain is a synchronizer's first
# stage, and no chain may end on one.
set first_stages {}
foreach inst $flops {
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set source [$iterm getInst]
        set clock [$source findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        if {[clock_port [$clock getNet]] ne [dict get $domain $inst]} {
            dict set first_stages $inst 1
        }
    }
}

# CHAINS
# The flops of a domain are split into bands of rows, one chain each. A chain runs east along
# the upper half of its band and back west along the lower half, so that it starts and ends
# near the scan ports on the west edge.
set chains {}
foreach {clock numbers} $scan_chains_by_clock {
    set members {}
    foreach inst $flops {
        if {[dict get $domain $inst] eq $clock} {
            lappend members [list {*}[$inst getLocation] $inst]
        }
    }
    set members [lsort -integer -index 1 $members]
    set count [llength $numbers]
    set total [llength $members]
    for {set index 0} {$index < $count} {incr index} {
        set band [lrange $members [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
        if {![llength $band]} { error "chain [lindex $numbers $index] on $clock has no flops" }
        set half [expr {[llength $band] / 2}]
        set outward [lsort -integer -index 0 [lrange $band $half end]]
        set homeward [lsort -integer -decreasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
        set ordered [lmap member [concat $outward $homeward] { lindex $member 2 }]
        set last [expr {[llength $ordered] - 1}]
        for {set tail $last} {$tail >= 0 && [dict exists $first_stages [lindex $ordered $tail]]} {incr tail -1} {}
        if {$tail < 0} { error "chain [lindex $numbers $index] holds only synchronizer first stages" }
        if {$tail != $last} {
            set ordered [linsert [lreplace $ordered $tail $tail] end [lindex $ordered $tail]]
        }
        dict set chains [lindex $numbers $index] $ordered
    }
}

set chained [tcl::mathop::+ {*}[lmap {chain members} $chains { llength $members }]]
if {$chained != [llength $flops]} {
    puts "Warning: [expr {[llength $flops] - $chained}] scan flops trace to no listed clock and stay off the chains"
}

# STITCHING
# Synthesis ties each scan output low through a buffer. The buffers, the tie cell and their nets
# must all go, because a net left with the port's name drives the port a second time in a
# written netlist.
proc remove_tie_off {net} {
    if {$net eq "NULL"} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    if {[llength [$net getBTerms]]} return
    odb::dbNet_destroy $net
    foreach cell $drivers {
        set master [[$cell getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $cell
        } elseif {[string match BUF* $master]} {
            set input [[$cell findITerm A] getNet]
            odb::dbInst_destroy $cell
            remove_tie_off $input
        } else {
            error "scan output net [$net getName] is driven by $master, not a tie-off"
        }
    }
}

dict for {chain members} $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
        set shift [$inst findITerm SI]
        $shift disconnect
        $shift connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The scan output leaves its tie-off for the last flop of the chain.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    remove_tie_off $old
    $port connect $previous
    puts "Chain $chain: [llength $members] flops on [dict get $domain [lindex $members 0]]"
}

write_db $results/scan_stitch.odb
