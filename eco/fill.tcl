source flow/settings.tcl
source flow/platform.tcl
read_db $results/eco.odb
set_thread_count $threads

# FILL
# The change takes spares in their places and adds no cell, so the start's fill stands as it is.
check_placement -verbose

write_db $results/fill.odb
