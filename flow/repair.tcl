source flow/settings.tcl
source flow/platform.tcl
read_db $results/spares.odb
source flow/timing.tcl
set_thread_count $threads

# PORT BUFFERS
# Every switching port gets a buffer of its own, so the lane data and the lane clocks leave
# through the same kind of cell.
buffer_ports

# ELECTRICAL
# Slew, load and fanout limits at both corners. This also builds the scan enable's buffer tree.
estimate_parasitics -placement
repair_design

# SETUP
repair_timing -setup -setup_margin $setup_margin

write_db $results/repair.odb
