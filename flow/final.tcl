source flow/settings.tcl
source flow/platform.tcl
read_db $results/fill.odb
source flow/clocked.tcl
set_thread_count $threads

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_summary final
write_spef $results/final.spef

# VIEWS
write_def $results/final.def
write_verilog -remove_cells [list $tap_master {*}$fill_masters] $results/final.v
