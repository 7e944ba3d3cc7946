source flow/settings.tcl
set def [expr {[info exists ::env(CHANGE_DEF)] ? $::env(CHANGE_DEF) : "$results/final.def"}]
set spef [expr {[info exists ::env(CHANGE_SPEF)] ? $::env(CHANGE_SPEF) : "$results/final.spef"}]
set plan $::env(CHANGE_PLAN)
set corner [expr {[info exists ::env(CHANGE_CORNER)] ? $::env(CHANGE_CORNER) : "ss"}]
foreach file [list $def $spef $plan] {
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}

# LIBRARIES
# One corner a session, as sign-off times them.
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
read_spef $spef
set_propagated_clock [all_clocks]

# CHANGED PATHS
# The worst setup and hold path through the output of each spare that the plan takes.
set block [ord::get_db_block]
set channel [open $plan]
set spares [lmap line [split [read $channel] \n] { expr {[lindex $line 0] eq "spare" ? [lrange $line 1 end] : [continue]} }]
close $channel
if {![llength $spares]} {
    puts "FAIL $plan takes no spare"
    exit 1
}
puts [format "%-16s %-34s %9s %9s  %s" term spare "setup ps" "hold ps" "setup end, hold end"]
foreach spare $spares {
    lassign $spare instance master role
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        puts "FAIL spare $instance is not in $def"
        exit 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [[$iterm getMTerm] getName] }
    }
    set figures {}
    foreach delay {max min} {
        set path [lindex [find_timing_paths -through [get_pins $instance/$output] -path_delay $delay] 0]
        if {$path eq ""} {
            puts "FAIL no timed path through $instance/$output"
            exit 1
        }
        lappend figures [expr {[$path slack] * 1e12}] [get_full_name [$path endpoint]]
    }
    lassign $figures setup setup_end hold hold_end
    puts [format "%-16s %-34s %9.1f %9.1f  %s, %s" $role $instance $setup $hold $setup_end $hold_end]
}
