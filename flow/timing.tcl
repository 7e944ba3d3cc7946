read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# The flow leaves the scan controls free, so shift paths are timed and repaired too.
unset_case_analysis [get_ports $scan_controls]
set_clock_latency -source $lane_clock_chain [get_clocks ftx_clk*]
