source flow/settings.tcl
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set mode $::env(VIEW_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $results/final.def

# LIBRARIES
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach vt {RVT LVT SLVT} {
        foreach library {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                         AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $library $vt $tag]
        }
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
    read_spef -corner $corner $results/final.spef
}

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival at both corners. The
# SDC written here names that register, so it reads without the helper that picks it.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $views/${design}_$mode.sdc
