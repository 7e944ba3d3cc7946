source flow/settings.tcl
set def $::env(PORT_DEF)
set spef $::env(PORT_SPEF)
set sdc $::env(PORT_SDC)
set corner $::env(PORT_CORNER)
set out $::env(PORT_OUT)
foreach file [list $def $spef $sdc] {
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}

# LIBRARIES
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

# DESIGN
# The SDC is read once the wires have parasitics, so that the port budgets count from the same
# register as when the models were written.
read_def $def
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc ps {seconds} {
    expr {$seconds * 1e12}
}
proc property {port name} {
    set value [get_property [sta::get_port_pin $port] $name]
    expr {$value eq "" || abs($value) > 1e6 ? "" : $value}
}

set csv [open $out w]
puts $csv "port,figure,clock,ps"
foreach clock [all_clocks] {
    puts $csv "[get_name $clock],period,,[get_property $clock period]"
}

# INPUTS
# Setup and hold as a model gives them, from the data at the pin to the clock edge at the clock
# pin, so that the input delay and its reference register drop out. They follow from the slack
# and the arrival at the pin, so no port needs a path search of its own. One path of each group
# gives the clock and its uncertainty.
set groups {
    north {in_valid in_data[*] in_hdr[*] cpl_ready}
    credit {crx_credit[*] crx_ack}
}
foreach {group names} $groups {
    set ports [get_ports $names]
    set clock ""
    foreach port $ports {
        # A search frees the paths of the one before, so each is read at once.
        set hold [lindex [find_timing_paths -from $port -path_delay min] 0]
        if {$hold eq ""} continue
        set hold_uncertainty [expr {[ps [$hold data_required_time]] - [ps [$hold target_clk_delay]] - [ps [$hold margin]]}]
        set setup [lindex [find_timing_paths -from $port -path_delay max] 0]
        if {$setup eq ""} continue
        set clock [$setup target_clk]
        set period [get_property $clock period]
        set setup_uncertainty [expr {$period + [ps [$setup target_clk_delay]] - [ps [$setup margin]] - [ps [$setup data_required_time]]}]
        break
    }
    if {$clock eq ""} {
        puts "note: no $group input is timed"
        continue
    }
    puts $csv "[get_name $clock],setup_uncertainty,,[format %.2f $setup_uncertainty]"
    puts $csv "[get_name $clock],hold_uncertainty,,[format %.2f $hold_uncertainty]"
    foreach port $ports {
        foreach edge {rise fall} {
            set arrival [property $port arrival_max_$edge]
            set slack [property $port slack_max_$edge]
            if {$arrival ne "" && $slack ne ""} {
                puts $csv "[get_name $port],setup_$edge,[get_name $clock],[format %.2f [expr {$period - $setup_uncertainty - $arrival - $slack}]]"
            }
            set arrival [property $port arrival_min_$edge]
            set slack [property $port slack_min_$edge]
            if {$arrival ne "" && $slack ne ""} {
                puts $csv "[get_name $port],hold_$edge,[get_name $clock],[format %.2f [expr {$arrival - $hold_uncertainty - $slack}]]"
            }
        }
    }
}

# OUTPUTS
# Arrivals count from the launching clock's edge at its pin.
set lanes [get_ports {ftx_data*[*] ftx_ctl*[*]}]
foreach port [concat [get_ports {in_ready cpl_valid cpl_data[*]}] $lanes [get_ports ftx_clk*]] {
    foreach side {max min} figure {late early} {
        foreach edge {rise fall} {
            set arrival [property $port arrival_${side}_$edge]
            if {$arrival ne ""} {
                puts $csv "[get_name $port],${figure}_$edge,,[format %.2f $arrival]"
            }
        }
    }
}

# LANE WINDOW
# Slack at the pins against the forwarded clock, as signed off and without the credit for the
# clock path that the launch flops and the forwarded clock share, which a model of the block
# cannot give. The output delays and uncertainties go along, so that the model can be timed
# against the same window.
foreach credit {1 0} {
    set sta_crpr_enabled $credit
    foreach port $lanes {
        foreach side {max min} check {setup hold} {
            set end [lindex [find_timing_paths -to $port -path_delay $side] 0]
            if {$end eq "" || ![string match ftx_clk* [get_name [$end target_clk]]]} continue
            set clock [get_name [$end target_clk]]
            if {$credit} {
                puts $csv "[get_name $port],${check}_slack,$clock,[format %.2f [ps [$end slack]]]"
                continue
            }
            set edge [ps [[$end target_clk_edge] time]]
            set delay [ps [$end target_clk_delay]]
            set required [ps [$end data_required_time]]
            set margin [ps [$end margin]]
            set uncertainty [expr {$side eq "max" ? $edge + $delay - $margin - $required : $required - $edge - $delay - $margin}]
            puts $csv "[get_name $port],${check}_slack_no_credit,$clock,[format %.2f [ps [$end slack]]]"
            puts $csv "[get_name $port],${check}_output_delay,$clock,[format %.2f [expr {$side eq "max" ? $margin : -$margin}]]"
            puts $csv "[get_name $port],${check}_uncertainty,$clock,[format %.2f $uncertainty]"
        }
    }
}
close $csv
puts "PASS port timing of [file tail $def] at $tag with [file tail $sdc], in $out"
