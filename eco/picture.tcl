set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# AREA OF THE CHANGE
# The picture frames the cells that the ECO added, with a margin, and marks them.
set block [ord::get_db_block]
set boxes {}
foreach inst [$block getInsts] {
    if {[string match eco* [$inst getName]]} {
        lappend boxes [$inst getBBox]
    }
}
if {![llength $boxes]} { error "no cell of the change in $::env(PICTURE_DEF)" }
set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
set margin [ord::microns_to_dbu 5.0]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
    ord::dbu_to_microns $value
}]
puts "change area: $area um, [llength $boxes] cells"
# Only the new cells and the macros stay in this session's copy of the design, so that the new
# cells stand out against the empty rows.
foreach inst [$block getInsts] {
    if {![string match eco* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}

set options {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Instances/Physical/Fill\ cell Instances/Physical/Welltap Misc/Instances/Names Misc/Instances/Pins} {
    lappend options -display_option [list $control false]
}
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
