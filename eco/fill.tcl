source flow/settings.tcl
source flow/platform.tcl
read_db $results/eco.odb
set_thread_count $threads

# FILLER CELLS
# The gaps that the change left are filled under a prefix of their own, so that no name of the
# start's fill is given to a new cell.
filler_placement -prefix ECO_FILL_ $fill_masters
global_connect
check_placement -verbose

write_db $results/fill.odb
