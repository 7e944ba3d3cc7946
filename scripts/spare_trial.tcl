source flow/settings.tcl
source flow/platform.tcl
set database [expr {[info exists ::env(TRIAL_DB)] ? $::env(TRIAL_DB) : "$results/final.odb"}]
set spef [expr {[info exists ::env(TRIAL_SPEF)] ? $::env(TRIAL_SPEF) : "$results/final.spef"}]
set folder [expr {[info exists ::env(TRIAL_DIR)] ? $::env(TRIAL_DIR) : "$results/spare_trial"}]
set register [expr {[info exists ::env(TRIAL_REGISTER)] ? $::env(TRIAL_REGISTER) : ""}]
set planned [expr {[info exists ::env(TRIAL_DISTANCE)] ? $::env(TRIAL_DISTANCE) : ""}]
set floor [expr {[info exists ::env(TRIAL_FLOOR)] ? $::env(TRIAL_FLOOR) : ""}]
foreach file [list $database $spef] {
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}
file mkdir $folder

# DERIVATION
# Two legs of length d from x1 drivers take 2 (0.865 d + 0.0028 d^2) ps at SS, and a register may
# give half its setup margin to them (specification, Spare cells). A spare lies at the planned
# distance when it is at most this much nearer.
set leg_linear 0.865
set leg_square 0.0028
set wire_share 0.5
set reach_limit 20.0
set distance_tolerance 2.0
proc wire_cost {distance} {
    global leg_linear leg_square
    expr {2 * ($leg_linear * $distance + $leg_square * $distance ** 2)}
}
proc reach_of {margin} {
    global reach_limit wire_share leg_linear leg_square
    if {$margin <= 0} { return 0.0 }
    expr {min($reach_limit, (sqrt($leg_linear ** 2 + 2 * $leg_square * $wire_share * $margin) - $leg_linear) / (2 * $leg_square))}
}

# DESIGN AND TIMING BEFORE
read_db $database
source flow/clocked.tcl
set_thread_count $threads
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
read_constraints
set_case_analysis 0 [get_ports $scan_controls]
if {[info exists ::env(TRIAL_CASE)]} {
    source $::env(TRIAL_CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc slack_at {pin delay corner} {
    set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
    if {$path eq ""} { return "" }
    get_property $path slack
}

# SPARES
# Every group with two free INVx1
set pairs {}
foreach spare [$block getInsts] {
    if {![regexp {^(spare_[a-z]+[0-9]*_[0-9]+)_inv_} [$spare getName] -> group]} continue
    if {![string match INVx1_* [[$spare getMaster] getName]]} continue
    set output [[$spare findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
    dict lappend pairs $group $spare
}

# The pair whose farther inverter lies nearest a distance from an instance, within it
proc pair_within {inst limit} {
    global pairs dbu
    lassign [centre $inst] x y
    set chosen ""
    set distance 0.0
    dict for {group spares} $pairs {
        if {[llength $spares] < 2} continue
        set farther 0.0
        foreach spare [lrange $spares 0 1] {
            lassign [centre $spare] sx sy
            set farther [expr {max($farther, (abs($sx - $x) + abs($sy - $y)) / $dbu)}]
        }
        if {$farther <= $limit && $farther > $distance} {
            set chosen [lrange $spares 0 1]
            set distance $farther
        }
    }
    list $chosen $distance
}

# REGISTER
# By default the register at the edge of the full reach: the least setup margin at SS that still
# gives 20 um, whose D net a cell drives and which has a pair of spares at the planned distance,
# its own reach unless one is given. A lower floor of margin lets tighter registers take part.
set full_margin [expr {[wire_cost $reach_limit] / $wire_share}]
if {$floor eq ""} { set floor $full_margin }
set candidates {}
if {$register ne ""} {
    set candidates [list $register]
} else {
    foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max [expr {$full_margin + 100}]] {
        if {[get_property $path slack] < $floor} continue
        set end [get_property $path endpoint]
        if {[get_property $end is_port]} continue
        set iterm [sta::sta_to_db_pin $end]
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "D" || [string match spare_* [$inst getName]]
            || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        lappend candidates [$inst getName]
    }
}
set chosen ""
foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    set driver ""
    foreach iterm [[$data getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    set data_pin [sta::db_to_sta_pin $data]
    set setup_before [slack_at $data_pin max ss]
    set hold_before [slack_at $data_pin min ff]
    if {$setup_before eq "" || $hold_before eq ""} continue
    set own [reach_of $setup_before]
    set distance_planned [expr {$planned eq "" ? $own : $planned}]
    lassign [pair_within $inst $distance_planned] chosen distance
    set register $name
    set register_data $data
    if {$chosen ne "" && $distance >= $distance_planned - $distance_tolerance} break
}
if {![info exists register_data]} {
    puts "FAIL no timed register '$register' with a driven D net in [file tail $database]"
    exit 1
}
set planned $distance_planned
set data $register_data
set data_pin [sta::db_to_sta_pin $data]
set setup_before [slack_at $data_pin max ss]
set hold_before [slack_at $data_pin min ff]
set own [reach_of $setup_before]
set inst [$data getInst]
set data_net [$data getNet]
puts [format "register %s: setup %.1f ps at SS, hold %.1f ps at FF, own reach %.1f um, planned %.1f um" \
          $register $setup_before $hold_before $own $planned]
if {$chosen eq "" || $distance < $planned - $distance_tolerance} {
    puts [format "FAIL no free INVx1 pair lies within %.1f um of the planned %.1f um from %s (nearest below it %.1f um)" \
              $distance_tolerance $planned $register $distance]
    exit 1
}
lassign $chosen first second
puts [format "spares %s and %s at %.1f um" [$first getName] [$second getName] $distance]

# CHANGE
# The D net is cut at the register and runs through both inverters, which keeps the function. The
# spares and their tie nets are dont_touch, so each is released while its pins move.
global_route -start_incremental
proc join_pin {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    $iterm connect $net
    $inst setDoNotTouch $held
}
set touched [list $data_net [[$first findITerm A] getNet] [[$second findITerm A] getNet]]
set middle [odb::dbNet_create $block spare_trial_middle]
set tail [odb::dbNet_create $block spare_trial_tail]
foreach net [list $middle $tail] { $net setSigType SIGNAL }
join_pin [$first findITerm A] $data_net
join_pin [$first findITerm Y] $middle
join_pin [$second findITerm A] $middle
join_pin [$second findITerm Y] $tail
join_pin $data $tail
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# ROUTING
global_route -end_incremental
detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
set failed 0
foreach net [concat [lsort -unique $touched] $middle $tail] {
    if {[$net getWire] eq "NULL"} {
        puts "FAIL net [$net getName] is not routed"
        set failed 1
    }
}
set violations [expr {[file exists $folder/drc.rpt] ? [llength [regexp -all -inline {violation type} [exec cat $folder/drc.rpt]]] : 0}]
if {$violations} {
    puts "FAIL the router left $violations violations ($folder/drc.rpt)"
    set failed 1
}
set legs [lmap net [list $data_net $tail] { expr {[[$net getWire] getLength] / double($dbu)} }]

# TIMING AFTER
read_extraction $folder/spare_trial.spef
set setup_after [slack_at $data_pin max ss]
set hold_after [slack_at $data_pin min ff]
set through [llength [find_timing_paths -through [get_pins [$second getName]/A] -to $data_pin -path_delay max -corner ss]]
set predicted [wire_cost $distance]

# REPORT
set report [open $folder/spare_trial.txt w]
foreach line [list \
    [format "register\t%s" $register] \
    [format "spares\t%s %s" [$first getName] [$second getName]] \
    [format "distance_um\t%.1f\tplanned\t%.1f\town_reach\t%.1f" $distance $planned $own] \
    [format "routed_legs_um\t%.1f\t%.1f" {*}$legs] \
    [format "setup_ss_ps\t%.1f\t%.1f" $setup_before $setup_after] \
    [format "hold_ff_ps\t%.1f\t%.1f" $hold_before $hold_after] \
    [format "wire_predicted_ps\t%.1f\tshare\t%.1f" $predicted [expr {$wire_share * $setup_before}]]] {
    puts $report $line
}
close $report
puts [format "routed legs %.1f and %.1f um; setup at SS %.1f -> %.1f ps (%.1f ps), hold at FF %.1f -> %.1f ps" \
          {*}$legs $setup_before $setup_after [expr {$setup_before - $setup_after}] $hold_before $hold_after]
puts [format "derivation: two legs of %.1f um take %.1f ps of wire, against the share of %.1f ps" \
          $distance $predicted [expr {$wire_share * $setup_before}]]
if {!$through} {
    puts "FAIL no timed path reaches $register/D through [$second getName]"
    set failed 1
}
if {$setup_after < 0} {
    puts [format "FAIL the changed path misses setup at SS by %.1f ps" [expr {-$setup_after}]]
    set failed 1
}
if {$hold_after < 0} {
    puts [format "FAIL the changed path misses hold at FF by %.1f ps" [expr {-$hold_after}]]
    set failed 1
}
if {$failed} { exit 1 }
puts [format "PASS %s through two spares at %.1f um keeps %.1f ps of setup and %.1f ps of hold" \
          $register $distance $setup_after $hold_after]
