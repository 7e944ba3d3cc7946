source flow/settings.tcl
set work [expr {[info exists ::env(HOLD_OUT)] ? $::env(HOLD_OUT) : "build/scripts/hold_classes"}]
set run [expr {[info exists ::env(HOLD_RUN)] && $::env(HOLD_RUN) ne "" ? $::env(HOLD_RUN) : $results}]

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc read_lines {file} {
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    return $lines
}

proc write_lines {file lines} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
}

# DATABASE FACTS
# A session holds one database, so each database is read in a session of its own, started by
# the main one. It lists the hold buffers and, for a repair stage, traces the new ones forward
# through combinational cells to the pins that end timing paths.
proc is_sequential {master} {
    if {[$master isBlock]} { return 0 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            return [[$iterm getNet] getName]
        }
    }
    return -
}

proc endpoints_of {buffer} {
    set found {}
    set seen {}
    set nets {}
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [is_sequential $master]} {
                lappend found [pin_name $iterm]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return [lsort -unique $found]
}

proc pin_kind {block name} {
    if {[string first / $name] < 0} {
        return [expr {[$block findBTerm $name] eq "NULL" ? "missing" : "port"}]
    }
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} { return missing }
    set term [string range $name [expr {$cut + 1}] end]
    if {[$inst findITerm $term] eq "NULL"} { return missing }
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { return "macro:$master" }
    if {[string match ICG* $master]} { return gate }
    switch -- $term {
        D { return data }
        SI { return scan }
        SE { return enable }
        SETN - RESETN { return async }
    }
    return "other:$term"
}

proc write_facts {database report before out} {
    read_db $database
    set block [ord::get_db_block]
    set lines {}
    set known {}
    if {$before ne ""} {
        foreach line [read_lines $before] {
            if {[lindex [split $line \t] 0] eq "hold"} { dict set known [lindex [split $line \t] 1] 1 }
        }
    }

    # HOLD BUFFERS
    set pins {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match hold* $name]} continue
        lappend lines "hold\t$name"
        if {$report eq "" || [dict exists $known $name]} continue
        set reached [endpoints_of $inst]
        lappend lines [join [concat new $name $reached] \t]
        foreach pin $reached { dict set pins $pin 1 }
    }
    if {$report eq ""} {
        write_lines $out $lines
        return
    }

    # ENDPOINTS AND START POINTS
    set starts {}
    foreach line [lrange [read_lines $report] 2 end] {
        set fields [split $line \t]
        dict set pins [lindex $fields 0] 1
        set start [lindex $fields 3]
        if {[string first / $start] >= 0} {
            dict set starts [string range $start 0 [expr {[string last / $start] - 1}]] 1
        }
    }
    foreach pin [dict keys $pins] {
        set kind [pin_kind $block $pin]
        set net -
        if {$kind ne "port" && $kind ne "missing"} {
            set net [clock_net [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]]
        }
        lappend lines "pin\t$pin\t$kind\t$net"
    }
    foreach name [dict keys $starts] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend lines "start\t$name\tmissing\t-"
        } else {
            lappend lines "start\t$name\t[expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]\t[clock_net $inst]"
        }
    }

    # LANE LAUNCH FLOPS
    # Each lane output is traced back through buffers and inverters to the flop that drives it.
    foreach bterm [$block getBTerms] {
        if {![string match ftx_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
        set net [$bterm getNet]
        for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            if {[is_sequential [$driver getMaster]]} {
                lappend lines "launch\t[$driver getName]"
                break
            }
            if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
    }
    write_lines $out [lsort -unique $lines]
}

if {[info exists ::env(HOLD_DATABASE)]} {
    foreach name {HOLD_REPORT HOLD_BEFORE} {
        if {![info exists ::env($name)]} { set ::env($name) "" }
    }
    write_facts $::env(HOLD_DATABASE) $::env(HOLD_REPORT) $::env(HOLD_BEFORE) $::env(HOLD_FACTS)
    exit 0
}

# STAGES
# Each repair stage is compared with the database before it. The routed ECO follows detailed
# routing, which adds no cells. Its first pass is saved as eco_pass1, and each later pass that
# repaired anything as eco_passN with its own endpoint report.
set stages {
    cts_repair clock_tree
    global_route cts_repair
    eco detail_route
}
foreach database {clock_tree cts_repair global_route detail_route} {
    dict set files $database $results/$database.odb
}
dict set files eco $results/eco_pass1.odb
set previous eco
for {set pass 2} {[file exists $results/reports/eco_pass${pass}_hold_endpoints.txt]} {incr pass} {
    dict set stages eco_pass$pass $previous
    dict set files eco_pass$pass $results/eco_pass$pass.odb
    set previous eco_pass$pass
}
dict for {stage before} $stages {
    dict set reports $stage $results/reports/${stage}_hold_endpoints.txt
}
dict set files final $results/final.odb
set databases [dict keys $files]
file delete -force $work
file mkdir $work
# BUDGET
# In all and on the payload and descriptor macro inputs: release 1.5's from run r15 and a quarter
# more (specification, Speed grade), the derivative's by class (specification, Wide-payload
# derivative)
lassign [dict get {
    fakeram_256x64  {2796 2169}
    fakeram_256x128 {2677 997}
} $payload_master] hold_budget macro_budget
if {[info exists ::env(HOLD_CASE)]} {
    source $::env(HOLD_CASE)
}
if {![info exists ::env(CHECK_RUN)]} {
    fail "CHECK_RUN does not name the command of a session"
}
foreach file [concat [dict values $files] [dict values $reports]] {
    if {![file exists $file]} { fail "$file is missing" }
}

# REPORTS
set header [join {endpoint slack corner startpoint start_clock end_clock skew} \t]
set number {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$}
dict for {stage file} $reports {
    set lines [read_lines $file]
    if {![regexp {^# (\S+) hold endpoints under (\S+) ps, repair margin (\S+) ps$} [lindex $lines 0] -> name limit margin]
        || $name ne $stage || ![regexp $number $limit] || ![regexp $number $margin]} {
        fail "$file line 1 cannot be parsed: [lindex $lines 0]"
    }
    if {[lindex $lines 1] ne $header} {
        fail "$file line 2 is not the header of a hold endpoint report: [lindex $lines 1]"
    }
    dict set margins $stage $margin
    set entries {}
    set index 2
    foreach line [lrange $lines 2 end] {
        incr index
        set fields [split $line \t]
        lassign $fields endpoint slack corner start start_clock end_clock skew
        if {[llength $fields] != 7 || $endpoint eq "" || ![regexp $number $slack] || $corner ni {ss ff}
            || $start eq "" || $start_clock eq "" || $end_clock eq "" || !($skew eq "-" || [regexp $number $skew])} {
            fail "$file line $index cannot be parsed: $line"
        }
        dict set entries $endpoint [list $slack $corner $start $start_clock $end_clock $skew]
    }
    dict set endpoints $stage $entries
}

# SESSIONS
foreach database $databases {
    set ::env(HOLD_DATABASE) [dict get $files $database]
    set ::env(HOLD_FACTS) $work/$database.facts
    set ::env(HOLD_REPORT) ""
    set ::env(HOLD_BEFORE) ""
    if {[dict exists $reports $database]} {
        set ::env(HOLD_REPORT) [dict get $reports $database]
        set ::env(HOLD_BEFORE) $work/[dict get $stages $database].facts
    }
    if {[catch {exec {*}$::env(CHECK_RUN) scripts/hold_classes.tcl >& $work/$database.log}] || ![file exists $work/$database.facts]} {
        fail "the session on [dict get $files $database] failed, log in $work/$database.log"
    }
    set facts [dict create hold {} new {} pin {} start {} launch {}]
    foreach line [read_lines $work/$database.facts] {
        set fields [split $line \t]
        set key [lindex $fields 0]
        switch -- $key {
            hold { dict lappend facts hold [lindex $fields 1] }
            new { dict set facts new [lindex $fields 1] [lrange $fields 2 end] }
            pin { dict set facts pin [lindex $fields 1] [lrange $fields 2 3] }
            start { dict set facts start [lindex $fields 1] [lrange $fields 2 3] }
            launch { dict set facts launch [lindex $fields 1] 1 }
        }
    }
    dict set session $database $facts
}
unset ::env(HOLD_DATABASE)

# CLASSES
# The first rule that matches names the class of an endpoint.
proc classify {facts entry pin} {
    lassign [dict get $facts pin $pin] kind net
    switch -glob -- $kind {
        missing { return missing }
        port { return "output port" }
        macro:* { return "macro [string range $kind 6 end]" }
        gate { return "clock gate enable" }
        async { return "reset or asynchronous pin" }
    }
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[dict exists $facts launch $inst]} { return "lane launch flop" }
    if {$entry eq ""} { return "register, not in the report" }
    lassign $entry slack corner start start_clock end_clock
    if {$start_clock ne $end_clock} { return "clock crossing" }
    if {[string first / $start] < 0} { return "input port" }
    lassign [dict get $facts start [string range $start 0 [expr {[string last / $start] - 1}]]] start_kind start_net
    if {$start_kind eq "macro"} { return "register from macro" }
    set leaf [expr {$start_net eq $net ? "same leaf" : "another leaf"}]
    switch -- $kind {
        scan { return "scan input, $leaf" }
        data { return "register, $leaf" }
        enable { return "scan enable, $leaf" }
    }
    return "register [string range $kind 6 end], $leaf"
}

proc median {values} {
    if {![llength $values]} { return - }
    set values [lsort -real $values]
    set middle [expr {[llength $values] / 2}]
    if {[llength $values] % 2} { return [lindex $values $middle] }
    return [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
}

set rows {}
set sums {}
set all_slacks {}
set all_skews {}
set below {}
set total 0
set taken 0
set notes {}
dict for {stage before} $stages {
    set facts [dict get $session $stage]
    set entries [dict get $endpoints $stage]
    set known [dict create {*}[concat {*}[lmap name [dict get $session $before hold] { list $name 1 }]]]
    set added [lmap name [dict get $facts hold] { expr {[dict exists $known $name] ? [continue] : $name} }]
    set new [dict get $facts new]

    # An ECO can take hold buffers out with the logic they served.
    set present [dict create {*}[concat {*}[lmap name [dict get $facts hold] { list $name 1 }]]]
    set removed [llength [lmap name [dict get $session $before hold] { expr {[dict exists $present $name] ? [continue] : 1} }]]
    incr taken $removed

    # Report pins missing from the database
    dict for {pin entry} $entries {
        if {![dict exists $facts pin $pin] || [lindex [dict get $facts pin $pin] 0] eq "missing"} {
            fail "[dict get $reports $stage] names $pin, which [dict get $files $stage] does not hold"
        }
        lassign $entry slack corner start
        if {[string first / $start] >= 0 && [lindex [dict get $facts start [string range $start 0 [expr {[string last / $start] - 1}]]] 0] eq "missing"} {
            fail "[dict get $reports $stage] starts a path at $start, which [dict get $files $stage] does not hold"
        }
    }

    # Buffers to endpoints
    # A buffer counts for the endpoints it reaches under the margin, or else for those it reaches
    # that the report lists, or else for every endpoint it reaches. It is shared equally among
    # them, so that a buffer before several classes adds a share to each.
    set margin [dict get $margins $stage]
    set class_of {}
    set stats {}
    set shared 0
    set padding 0
    set outside 0
    foreach buffer $added {
        if {![dict exists $new $buffer]} { fail "hold buffer $buffer of [dict get $files $stage] was not traced" }
        set reached [dict get $new $buffer]
        if {![llength $reached]} { fail "hold buffer $buffer of [dict get $files $stage] reaches no endpoint" }
        set listed [lmap pin $reached { expr {[dict exists $entries $pin] ? $pin : [continue]} }]
        set repaired [lmap pin $listed { expr {[lindex [dict get $entries $pin] 0] < $margin ? $pin : [continue]} }]
        if {![llength $repaired]} {
            set repaired $listed
            incr padding
        }
        if {![llength $repaired]} {
            set repaired $reached
            incr outside
        }
        set classes {}
        foreach pin $repaired {
            set entry [expr {[dict exists $entries $pin] ? [dict get $entries $pin] : ""}]
            set class [classify $facts $entry $pin]
            if {$class eq "missing"} { fail "hold buffer $buffer reaches $pin, which [dict get $files $stage] does not hold" }
            dict set class_of $pin $class
            dict set classes $class 1
            dict set stats $class pins $pin 1
            set share [expr {1.0 / [llength $repaired]}]
            if {[dict exists $stats $class buffers]} {
                set share [expr {$share + [dict get $stats $class buffers]}]
            }
            dict set stats $class buffers $share
        }
        if {[dict size $classes] > 1} { incr shared }
    }
    incr total [llength $added]

    # Report endpoints by class
    dict for {pin entry} $entries {
        if {[lindex $entry 0] >= $margin} continue
        set class [expr {[dict exists $class_of $pin] ? [dict get $class_of $pin] : [classify $facts $entry $pin]}]
        dict incr below $stage,$class
        if {![dict exists $stats $class]} { dict set stats $class pins {} }
    }

    foreach class [lsort [dict keys $stats]] {
        set pins [dict keys [dict get $stats $class pins]]
        set buffers [expr {[dict exists $stats $class buffers] ? [dict get $stats $class buffers] : 0.0}]
        set slacks [lmap pin $pins { expr {[dict exists $entries $pin] ? [lindex [dict get $entries $pin] 0] : [continue]} }]
        set skews [lmap pin $pins {
            expr {[dict exists $entries $pin] && [lindex [dict get $entries $pin] 5] ne "-" ? [lindex [dict get $entries $pin] 5] : [continue]}
        }]
        set under [expr {[dict exists $below $stage,$class] ? [dict get $below $stage,$class] : 0}]
        set over [llength [lmap slack $slacks { expr {$slack >= $margin ? 1 : [continue]} }]]
        foreach {key value} [list under $under pins [llength $pins] over $over buffers $buffers] {
            dict set sums $class $key [expr {([dict exists $sums $class $key] ? [dict get $sums $class $key] : 0) + $value}]
        }
        dict lappend all_slacks $class {*}$slacks
        dict lappend all_skews $class {*}$skews
        lappend rows [list $stage $class $under [llength $pins] $over $buffers \
                          [expr {[llength $pins] ? [format %.1f [expr {$buffers / [llength $pins]}]] : "-"}] \
                          [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}] \
                          [expr {[llength $skews] ? [format %.1f [median $skews]] : "-"}]]
    }
    set slacks [lmap pin [dict keys $class_of] { expr {[dict exists $entries $pin] ? [lindex [dict get $entries $pin] 0] : [continue]} }]
    lappend rows [list $stage "all classes" [llength [lmap {pin entry} $entries { expr {[lindex $entry 0] < $margin ? 1 : [continue]} }]] \
                      [dict size $class_of] [llength [lmap slack $slacks { expr {$slack >= $margin ? 1 : [continue]} }]] \
                      [expr {double([llength $added])}] \
                      [expr {[dict size $class_of] ? [format %.1f [expr {double([llength $added]) / [dict size $class_of]}]] : "-"}] \
                      [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}] -]
    lappend notes [format "%s: %d hold buffers for %d endpoints, %d of the buffers before endpoints of several classes, %d only before endpoints that met the margin of %.1f ps, %d before none that the report lists" \
                       $stage [llength $added] [dict size $class_of] $shared $padding $margin $outside]
    if {$removed} {
        lappend notes "$stage: $removed hold buffers of [dict get $files $before] taken out"
    }
}

# ALL STAGES
# An endpoint repaired in several stages counts once in each.
foreach class [lsort [dict keys $sums]] {
    set sum [dict get $sums $class]
    set slacks [expr {[dict exists $all_slacks $class] ? [dict get $all_slacks $class] : {}}]
    set skews [expr {[dict exists $all_skews $class] ? [dict get $all_skews $class] : {}}]
    lappend rows [list "all stages" $class [dict get $sum under] [dict get $sum pins] [dict get $sum over] [dict get $sum buffers] \
                      [expr {[dict get $sum pins] ? [format %.1f [expr {[dict get $sum buffers] / [dict get $sum pins]}]] : "-"}] \
                      [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}] \
                      [expr {[llength $skews] ? [format %.1f [median $skews]] : "-"}]]
}

# TOTAL
set final [llength [dict get $session final hold]]

# TABLES
set columns {stage class under_margin endpoints over_margin buffers buffers_per_endpoint worst_slack_ps median_skew_ps}
set rows [lmap row $rows { lreplace $row 5 5 [format %.1f [lindex $row 5]] }]
set tsv [list [join $columns \t]]
foreach row $rows {
    lappend tsv [join $row \t]
}
write_lines $work/hold_classes.tsv $tsv

set rst [list ".. Generated by make hold-classes (scripts/hold_classes.tcl) for run $run." "" \
             ".. list-table:: Hold buffers by endpoint class, run $run" "   :header-rows: 1" ""]
set titles {Stage Class "Under the margin" "Buffered endpoints" "Of them over the margin" "Hold buffers" \
                "Buffers per endpoint" "Worst slack before (ps)" "Median skew (ps)"}
foreach row [concat [list $titles] $rows] {
    lappend rst "   * - [lindex $row 0]"
    foreach cell [lrange $row 1 end] {
        lappend rst "     - $cell"
    }
}
write_lines $work/hold_classes.rst $rst

# SUMMARY
puts [format "%-13s %-30s %6s %9s %6s %8s %6s %7s %6s" stage class under buffered over buffers each worst skew]
foreach row $rows {
    puts [format "%-13s %-30s %6s %9s %6s %8s %6s %7s %6s" {*}$row]
}
foreach note $notes {
    puts $note
}
puts "tables in $work/hold_classes.tsv and $work/hold_classes.rst"
set macro_buffers 0.0
foreach row $rows {
    if {[lindex $row 0] eq "all stages" && [regexp {^macro fakeram} [lindex $row 1]]} {
        set macro_buffers [expr {$macro_buffers + [lindex $row 5]}]
    }
}
puts [format "hold buffers %d (budget %d), on SRAM macro inputs %.0f (budget %d)" $final $hold_budget $macro_buffers $macro_budget]
if {$final > $hold_budget} { fail "$final hold buffers are over the budget of $hold_budget" }
if {$macro_buffers > $macro_budget} { fail [format "%.0f hold buffers on SRAM macro inputs are over the budget of %d" $macro_buffers $macro_budget] }
if {$total - $taken != $final} {
    fail "$total hold buffers are new in the repair stages and $taken were taken out, but [dict get $files final] holds $final"
}
puts "PASS $final hold buffers of [dict get $files final] traced to their endpoints and classed"
