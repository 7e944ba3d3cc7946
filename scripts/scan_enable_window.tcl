source flow/settings.tcl
set def [expr {[info exists ::env(WINDOW_DEF)] ? $::env(WINDOW_DEF) : "$results/final.def"}]
set spef [expr {[info exists ::env(WINDOW_SPEF)] ? $::env(WINDOW_SPEF) : ""}]
set corner [expr {[info exists ::env(WINDOW_CORNER)] ? $::env(WINDOW_CORNER) : "ff"}]
foreach file [concat $def $spef] {
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}
if {$corner ni {ss ff}} {
    puts "FAIL corner $corner is neither ss nor ff"
    exit 1
}

# LIMITS (ns after the shift clock's rising edge at the clock pins)
# The tester's window for scan_en as the integration notes give it. The shift mode's SDC counts
# scan_en from each clock's mean arrival at its registers, so the window at the pins is checked
# here with the same delays counted from the pins.
set window_start 0.40
set window_end 3.00
if {[info exists ::env(WINDOW_CASE)]} {
    source $::env(WINDOW_CASE)
}

# LIBRARIES
# One corner a session, as for the lane table.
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

# The shift mode's constraints are read without their delays on scan_en, which the pins' window
# takes below.
read_def $def
set ::clock_tree_built 1
set file [open constraints/shift.sdc]
set lines [split [read $file] "\n"]
close $file
set kept [lmap line $lines { expr {[regexp {set_input_delay.*scan_en} $line] ? [continue] : $line} }]
if {[llength $lines] - [llength $kept] != 2} {
    puts "FAIL constraints/shift.sdc has [expr {[llength $lines] - [llength $kept]}] input delay lines on scan_en, not 2"
    exit 1
}
set copy [file join [file dirname $def] shift_pins.sdc]
set file [open $copy w]
puts $file [join $kept "\n"]
close $file
read_sdc $copy
source $platform/setRC.tcl
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# PIN TIMING
# Each clock's copy of scan_en now counts from the clock's edge at its pin.
set port [get_ports scan_en]
foreach clock {core_clk lnk_clk crx_clk} {
    set_input_delay -clock $clock -min [expr {$window_start * 1000}] -add_delay $port
    set_input_delay -clock $clock -max [expr {$window_end * 1000}] -add_delay $port
}

set failed 0
set ends 0
foreach {check kind} {min hold max setup} {
    set paths [find_timing_paths -from $port -path_delay $check -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts "FAIL no $kind path from scan_en at $corner"
        set failed 1
        continue
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [get_property $worst slack]} { set worst $path }
    }
    set slack [get_property $worst slack]
    set pin [get_full_name [get_property $worst endpoint]]
    set ends [llength $paths]
    puts [format "%s %s: %d ends, worst slack %.1f ps at %s" $corner $kind [llength $paths] $slack $pin]
    if {$slack < 0} {
        puts [format "FAIL %s %s from scan_en misses by %.1f ps at %s, window %.2f to %.2f ns" \
                  $corner $kind [expr {-$slack}] $pin $window_start $window_end]
        set failed 1
    }
    if {$kind eq "hold"} {
        puts [format "%s earliest change %.2f ns after the edge at the pins" $corner [expr {$window_start - $slack / 1000.0}]]
    } else {
        puts [format "%s latest change %.2f ns after the edge at the pins" $corner [expr {$window_end + $slack / 1000.0}]]
    }
}
if {$failed} { exit 1 }
puts [format "PASS %s scan_en window %.2f to %.2f ns at the pins, %d ends" $corner $window_start $window_end $ends]
