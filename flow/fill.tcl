source flow/settings.tcl
source flow/platform.tcl
read_db $results/eco.odb
set_thread_count $threads

# FILLER CELLS
# Only the plain fillers are used. Decap cells placed after routing can break spacing to the wires.
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $results/fill.odb
