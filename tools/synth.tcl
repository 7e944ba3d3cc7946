lassign $argv file_list sdc netlist reports buffers top
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# LIBRARIES
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach library {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                     AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend libraries $nldm/asap7sc7p5t_[format $library $vt]
    }
}
# The payload macro is fakeram_256x64, or fakeram_256x128 in the wide-payload derivative (PAYLOAD_MACRO).
set payload_macro [expr {[info exists ::env(PAYLOAD_MACRO)] ? $::env(PAYLOAD_MACRO) : "fakeram_256x64"}]
foreach macro [list $payload_macro fakeram7_256x32 fakeregfile_32x46] {
    lappend libraries $nldm/$macro.lib
}
read_liberty $libraries

# DFFHQx4 and DFFLQx4 have no scan twin, and the tiny xp cells do not route well.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
set sources {}
set includes {}
set defines {}
foreach line [split [read [open $file_list]] \n] {
    regsub {(//|#).*$} $line {} line
    foreach word $line {
        if {[string match +incdir+* $word]} {
            lappend includes {*}[lrange [split $word +] 2 end]
        } elseif {[string match +define+* $word]} {
            lappend defines {*}[lrange [split $word +] 2 end]
        } elseif {[string match -I* $word]} {
            lappend includes [string range $word 2 end]
        } else {
            lappend sources $word
        }
    }
}
set options [list -top $top -parameter BUFFERS=$buffers]
foreach folder [lsort -unique $includes] {
    if {$folder ne ""} { lappend options -include $folder }
}
foreach define $defines {
    if {$define ne ""} { lappend options -define $define }
}
read_rtl {*}$options $sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# Each lane clock is taken from the leaf of the link tree that clocks its launch flops, through a
# delay chain matched to their clock-to-output delay. Ideal clocks leave both out, and the lane
# outputs would then miss by far and relax the whole link clock. 200 ps stands for the link tree
# of the synthesis estimate (about 160 ps) and the chain.
set_clock_latency -source 200 [get_clocks ftx_clk*]

# Clock gates stay as the RTL places them. Without this an always-enabled one is removed.
set clock_gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize

# RESULTS
write_netlist $netlist
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 > $reports/paths.txt
