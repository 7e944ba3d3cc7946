source flow/settings.tcl
set def [expr {[info exists ::env(SCAN_DEF)] ? $::env(SCAN_DEF) : "$results/final.def"}]
set work [expr {[info exists ::env(SCAN_WORK)] ? $::env(SCAN_WORK) : "build/scripts/scan_shift"}]
set sim_run $::env(SIM_RUN)
set sim_netlist $::env(SIM_NETLIST)
set cell_models $::env(CELL_MODELS)
foreach file [list $def $cell_models tests/cases/scan_shift_tb.sv] {
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}
file delete -force $work
file mkdir $work

# LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $def
if {[info exists ::env(SCAN_CASE)]} {
    source $::env(SCAN_CASE)
}
set block [ord::get_db_block]

# CHAIN LENGTHS
# Each chain is walked back from its scan output through the shift inputs. Every SDFH has only
# QN, so a chain inverts once per flop and once per inverter that repair put on it.
set failures 0
set instances [llength [$block getInsts]]
set lengths {}
set inversions {}
set clocks {}
foreach {clock chains} $scan_chains_by_clock {
    foreach chain $chains {
        dict set clocks $chain [lsearch {core_clk lnk_clk crx_clk} $clock]
    }
}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops 0
    set inverters 0
    set start ""
    while {$net ne "NULL" && $flops <= $instances} {
        if {[$block findBTerm "scan_in\[$chain\]"] in [$net getBTerms]} {
            set start "scan_in\[$chain\]"
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr flops
            set next [$inst findITerm SI]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            if {[string match INV* $master]} { incr inverters }
            set next [$inst findITerm A]
        } else {
            break
        }
        set net [$next getNet]
    }
    if {$start eq ""} {
        puts "FAIL chain $chain does not lead back to scan_in\[$chain\], it stops after $flops flops"
        incr failures
    }
    lappend lengths $flops
    lappend inversions [expr {($flops + $inverters) % 2}]
    puts [format "chain %2d: %5d flops, %d inverters, on %s" $chain $flops $inverters \
              [lindex {core_clk lnk_clk crx_clk} [dict get $clocks $chain]]]
}

set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDFH*]]
set chained [tcl::mathop::+ {*}$lengths]
if {$chained != $scan_flops} {
    puts "FAIL [expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
    incr failures
}

# A net that bears a port's name but is not on that port becomes the port itself in Verilog.
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        puts "FAIL net [$net getName] is not on the port of that name, and the netlist joins the two"
        incr failures
    }
}

set include [open $work/scan_chains.svh w]
puts $include "localparam int LENGTH \[16\] = '{[join $lengths {, }]};"
puts $include "localparam bit INVERT \[16\] = '{[join $inversions {, }]};"
puts $include "localparam int CLOCK \[16\] = '{[join [lmap chain [lsort -integer [dict keys $clocks]] { dict get $clocks $chain }] {, }]};"
close $include

# NETLIST AND SHIFT
write_verilog $work/$design.v
set command [list {*}$sim_run scan_shift_tb {*}$sim_netlist -f $cell_models {*}[glob tb/macros/*.v] \
                 $work/$design.v +incdir+$work +define+CMB_DUT=$design tests/cases/scan_shift_tb.sv]
set status [catch {exec {*}$command >& $work/sim.log}]
set log [open $work/sim.log]
set text [read $log]
close $log
foreach line [split $text \n] {
    if {[regexp {^(FAIL|ERROR|chain|scan_shift:)} $line]} { puts $line }
}
if {$status != 0 || ![regexp -line {^scan_shift: passed} $text]} {
    puts "FAIL shift simulation, log in $work/sim.log"
    incr failures
}
if {$failures} {
    exit 1
}
puts "PASS scan shift through 16 chains of $def"
