# CLOCKS
create_clock -name core_clk -period 798 [get_ports core_clk]
create_clock -name lnk_clk -period 1000 [get_ports lnk_clk]
create_clock -name crx_clk -period 2000 [get_ports crx_clk]

# Each lane clock is lnk_clk inverted at its own pin, so its rising edge falls in the middle of the bit.
foreach lane {0 1 2 3} {
    create_generated_clock -name ftx_clk$lane -source [get_ports lnk_clk] -divide_by 1 -invert [get_ports ftx_clk$lane]
}

set_clock_uncertainty -setup 26.8 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks {lnk_clk ftx_clk*}]
set_clock_uncertainty -setup 60 [get_clocks crx_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Scan is off in functional operation, and the shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

source constraints/electrical.sdc

# INGRESS AND COMPLETION
source /opt/signoff/sdc.tcl
set core_mean [at_mean_arrival core_clk]
set north_inputs [get_ports {in_valid in_data[*] in_hdr[*] cpl_ready}]
set north_outputs [get_ports {in_ready cpl_valid cpl_data[*]}]
set_input_delay {*}$core_mean -max 360 $north_inputs
set_input_delay {*}$core_mean -min 0 $north_inputs
set_output_delay {*}$core_mean -max 400 $north_outputs
set_output_delay {*}$core_mean -min 0 $north_outputs

# LANES
foreach lane {0 1 2 3} {
    set bits [get_ports "ftx_data${lane}[*] ftx_ctl${lane}[*]"]
    set_output_delay -clock ftx_clk$lane -max 400 $bits
    set_output_delay -clock ftx_clk$lane -min -400 $bits
}

# CREDIT RETURN
set credit_inputs [get_ports {crx_credit[*] crx_ack}]
set_input_delay -clock crx_clk -max 1200 $credit_inputs
set_input_delay -clock crx_clk -min 800 $credit_inputs

# SCAN PORTS
source constraints/scan_chains.sdc
foreach {clock chains} $scan_chains_by_clock {
    set budget [at_mean_arrival $clock]
    foreach chain $chains {
        set_input_delay {*}$budget -max 360 [get_ports "scan_in[$chain]"]
        set_input_delay {*}$budget -min 0 [get_ports "scan_in[$chain]"]
        set_output_delay {*}$budget -max 400 [get_ports "scan_out[$chain]"]
        set_output_delay {*}$budget -min 0 [get_ports "scan_out[$chain]"]
    }
}

source constraints/crossings.sdc
