set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# CELLS ALONE
# Only the cells whose names match PICTURE_KEEP (the spare groups, or the decap cells) and the
# macros stay in this session's copy of the design, so that they stand out against the empty rows.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $::env(PICTURE_KEEP) $name] || [[$inst getMaster] isBlock]} {
        incr kept
        continue
    }
    odb::dbInst_destroy $inst
}
puts "cells kept: $kept"

set options {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Instances/Physical/Welltap Misc/Instances/Names Misc/Instances/Pins} {
    lappend options -display_option [list $control false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
