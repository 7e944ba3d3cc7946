source flow/settings.tcl
source flow/platform.tcl
read_db $results/spares.odb
source flow/timing.tcl
set_thread_count $threads

# PORT BUFFERS
# Every switching port gets a buffer of its own, so the lane data and the lane clocks leave
# through the same kind of cell.
buffer_ports

# Setup repair took the buffer of in_data[202] out at 0.798 ns (r16g), and sign-off wants a
# buffer at every switching port. The north, credit and test port buffers are therefore kept as
# made. The lane ports' cells are fixed in the routed ECO, and the clocks' in the tree stage.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match ftx_* [$bterm getName]] || [string match *_clk [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[string match BUF* [[$cell getMaster] getName]]} {
            $cell setDoNotTouch 1
            incr kept
        }
    }
}
puts "Port buffers kept: $kept"

# ELECTRICAL
# Slew, load and fanout limits at both corners. This also builds the scan enable's buffer tree.
estimate_parasitics -placement
repair_design

# SETUP
repair_timing -setup -setup_margin $setup_margin

write_db $results/repair.odb
