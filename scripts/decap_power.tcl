source flow/settings.tcl
set def [expr {[info exists ::env(DECAP_DEF)] ? $::env(DECAP_DEF) : "$results/final.def"}]
set table [expr {[info exists ::env(DECAP_POWER)] ? $::env(DECAP_POWER) : ""}]
foreach file [list $def $table] {
    if {$file eq "" || ![file exists $file]} {
        puts "FAIL the file '$file' is missing"
        exit 1
    }
}

# DESIGN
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
source flow/decap_classes.tcl
set classes [switching_classes $block]
set class_of {}
dict for {class insts} $classes {
    foreach inst $insts { dict set class_of [string map {\\ ""} [$inst getName]] $class }
}

# POWER BY CLASS
# The sign-off's power of each instance in the workload, in watts.
set power {clock 0.0 lane 0.0 macro 0.0 arbiter 0.0}
set found 0
set channel [open $table]
if {[gets $channel header] < 0 || [lrange [split $header \t] 0 5] ne {instance cell internal_w switching_w leakage_w total_w}} {
    puts "FAIL $table does not start with the columns instance, cell, internal_w, switching_w, leakage_w, total_w"
    exit 1
}
set line_number 1
while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line \t]
    set total [lindex $fields 5]
    if {[llength $fields] < 6 || ![string is double -strict $total]} {
        puts "FAIL $table line $line_number cannot be parsed"
        exit 1
    }
    set name [lindex $fields 0]
    if {![dict exists $class_of $name]} continue
    incr found
    dict set power [dict get $class_of $name] [expr {[dict get $power [dict get $class_of $name]] + $total}]
}
close $channel
set members [tcl::mathop::+ {*}[lmap {class insts} $classes { llength $insts }]]
if {$found != $members} {
    puts "FAIL $found of the $members cells of the classes have a power in $table"
    exit 1
}

# REPORT
puts [format "%-8s %7s %9s %10s %10s" class cells "power mW" "planned mW" "decap um2"]
foreach {class planned} $decap_classes {
    set milliwatts [expr {1000.0 * [dict get $power $class]}]
    puts [format "%-8s %7d %9.2f %10.2f %10.0f" $class [llength [dict get $classes $class]] $milliwatts \
              $planned [expr {$milliwatts * $decap_density}]]
}
puts "PASS switching power of the decap classes from [file tail $table]"
