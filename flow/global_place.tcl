source flow/settings.tcl
source flow/platform.tcl
read_db $results/scan_swap.odb
source flow/timing.tcl
set_thread_count $threads

# GLOBAL PLACEMENT
global_placement -timing_driven -density $placement_density -random_seed $placement_seed

write_db $results/global_place.odb
