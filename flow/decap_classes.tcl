# The classes of cells that take decap first: clock tree buffers and gates, lane launch flops,
# macro pin drivers and arbiter registers. Spares, macros, taps, fill and decap take no part.
proc drives_macro {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} { return 1 }
        }
    }
    return 0
}

proc switching_classes {block} {
    set classes {clock {} lane {} macro {} arbiter {}}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[[$inst getMaster] isBlock] || [string match spare_* $name] || [regexp {^(TAP|FILL|DECAP)} $master]} continue
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {[string match ICG* $master] ||
            ($output ne "" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK")} {
            dict lappend classes clock $inst
        } elseif {[string match SDFHx4* $master] && [string match ${::instance_prefix}u_link.g_lane* $name]} {
            dict lappend classes lane $inst
        } elseif {[drives_macro $inst]} {
            dict lappend classes macro $inst
        } elseif {[string match ${::instance_prefix}u_arbiter.* $name] && [regexp {^(SDF|DFF)} $master]} {
            dict lappend classes arbiter $inst
        }
    }
    return $classes
}
