set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# PLAN
set taken {}
set nets {}
set channel [open $::env(PICTURE_PLAN)]
foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        spare { dict set taken [lindex $fields 1] 1 }
        net { dict set nets [lindex $fields 1] 1 }
        connect - move { dict set nets [lindex $fields 4] 1 }
    }
}
close $channel
if {![dict size $taken]} { error "the plan takes no spare" }

# AREA OF THE CHANGE
# The picture frames the spares taken and every cell on a rerouted net, with a margin.
set keep {}
dict for {name -} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in $::env(PICTURE_DEF)" }
    foreach iterm [$net getITerms] { dict set keep [[$iterm getInst] getName] 1 }
}
set boxes [lmap name [dict keys $keep] { [$block findInst $name] getBBox }]
set margin [ord::microns_to_dbu 3.0]
set area [list [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin}]] \
               [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin}]] \
               [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin}]] \
               [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin}]]]
puts "change area: $area um, [dict size $taken] spares taken, [dict size $nets] nets"

# Only the spares, the cells on the change's nets and the macros stay in this session's copy, and
# only the change's nets keep their wires, so that they stand out.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] && ![dict exists $keep $name] && ![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $nets [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set options {}
foreach control {Nets/Power Nets/Ground Nets/Clock Instances/Physical/Fill\ cell Instances/Physical/Welltap Misc/Instances/Pins} {
    lappend options -display_option [list $control false]
}
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
