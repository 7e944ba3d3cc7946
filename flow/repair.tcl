source flow/settings.tcl
source flow/platform.tcl
read_db $results/scan_stitch.odb
source flow/timing.tcl
set_thread_count $threads

# ELECTRICAL
# Slew, load and fanout limits at both corners. This also builds the scan enable's buffer tree.
estimate_parasitics -placement
repair_design

# SETUP
repair_timing -setup -setup_margin $setup_margin

write_db $results/repair.odb
