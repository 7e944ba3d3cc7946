source flow/settings.tcl
source flow/platform.tcl
set def [expr {[info exists ::env(GATE_DEF)] ? $::env(GATE_DEF) : "$results/final.def"}]
set spef [expr {[info exists ::env(GATE_SPEF)] ? $::env(GATE_SPEF) : "$results/final.spef"}]
foreach file [list $def $spef] {
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}

# LIMITS (ps)
set setup_limit 0.0
set hold_limit 0.0
if {[info exists ::env(GATE_CASE)]} {
    source $::env(GATE_CASE)
}

read_def $def
read_sdc $func_sdc
source $platform/setRC.tcl
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# Each gate's enable against its own clock edge, less the gate's setup, at SS, and its hold at FF,
# in the functional mode.
set failures 0
set groups {
    payload  *u_payload.u_gate*
    descriptor *u_desc.u_gate*
    fifo_write *u_write_gate*
    fifo_read *u_read_gate*
    age *u_age_gate*
    counts *u_count_gate*
    settings *u_settings_gate*
    decode *u_decode_gate*
}
set total 0
foreach {group pattern} $groups {
    set pins [get_pins -hierarchical $pattern/ENA]
    if {![llength $pins]} {
        puts "FAIL no clock gate matches $pattern"
        incr failures
        continue
    }
    set setup ""
    set hold ""
    foreach pin $pins {
        set path [lindex [find_timing_paths -to $pin -path_delay max -corner ss] 0]
        if {$path eq ""} {
            puts "FAIL [get_full_name $pin] has no timed enable path"
            incr failures
            continue
        }
        set slack [get_property $path slack]
        if {$setup eq "" || $slack < $setup} { set setup $slack }
        set path [lindex [find_timing_paths -to $pin -path_delay min -corner ff] 0]
        set slack [get_property $path slack]
        if {$hold eq "" || $slack < $hold} { set hold $slack }
    }
    if {$setup eq ""} continue
    incr total [llength $pins]
    set verdict [expr {$setup >= $setup_limit && $hold >= $hold_limit ? "ok  " : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%s %-11s %3d gates, enable setup at SS %7.1f ps, hold at FF %6.1f ps" $verdict $group [llength $pins] $setup $hold]
}
if {$failures} {
    puts "FAIL $failures clock gate groups miss on $def"
    exit 1
}
puts "PASS the enables of $total clock gates of $def"
