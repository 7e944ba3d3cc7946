# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name lnk_clk -period 10000 [get_ports lnk_clk]
create_clock -name crx_clk -period 10000 [get_ports crx_clk]

# The lane clocks keep their functional form, so their pins stay clock outputs in test.
foreach lane {0 1 2 3} {
    create_generated_clock -name ftx_clk$lane -source [get_ports lnk_clk] -divide_by 1 -invert [get_ports ftx_clk$lane]
}

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Scan mode stays high for the whole test. Scan enable is timed (below), since it falls for each
# capture cycle.
set_case_analysis 1 [get_ports scan_mode]

source constraints/electrical.sdc

# PORTS BY DOMAIN
source constraints/scan_chains.sdc
set ports_by_clock {
    core_clk {in_valid in_ready in_data[*] in_hdr[*] cpl_valid cpl_ready cpl_data[*]}
    lnk_clk {ftx_data*[*] ftx_ctl*[*]}
    crx_clk {crx_credit[*] crx_ack}
}
foreach {clock chains} $scan_chains_by_clock {
    foreach chain $chains {
        dict lappend ports_by_clock $clock "scan_in[$chain]" "scan_out[$chain]"
    }
}

source /opt/signoff/sdc.tcl
foreach {clock names} $ports_by_clock {
    set budget [at_mean_arrival $clock]
    set inputs [get_ports $names -filter "direction == input"]
    set outputs [get_ports $names -filter "direction == output"]
    set_input_delay {*}$budget -max 3000 $inputs
    set_input_delay {*}$budget -min 0 $inputs
    set_output_delay {*}$budget -max 3000 $outputs
    set_output_delay {*}$budget -min 0 $outputs
}

# SCAN ENABLE
# The tester drives scan_en in the same window as the other inputs, from the one shift clock that
# reaches all three clock pins. It counts from core_clk, whose mean arrival is the latest of the
# three, so each scan enable and test enable of the link and credit domains is timed against its own
# clock's edge from the same shift edge.
set_input_delay {*}[at_mean_arrival core_clk] -max 3000 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]

source constraints/crossings.sdc
