source flow/settings.tcl
source flow/platform.tcl
read_db $results/fill.odb
source flow/clocked.tcl
set_thread_count $threads

# TIMING
read_extraction $results/final.spef
read_constraints
write_summary final

# VIEWS
write_def $results/final.def
write_verilog -remove_cells [list $tap_master {*}$fill_masters] $results/final.v
write_db $results/final.odb
