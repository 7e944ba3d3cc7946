run,record,netlist,buffers,stage,synth_cells,placed_cells,wns_ps,core_clk_wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,note
r01,r01_floorplan_ports_macros.rst,ports and macros,,detailed placement,3389,,,,,,,,,,grid pins and macro vias
r02a,r02_first_synthesis.rst,complete RTL,64,synthesis,60976,,,,,,,,34049,,
r02b,r02_first_synthesis.rst,complete RTL,48,synthesis,55287,,,,,,,,33240,,
r02c,r02_first_synthesis.rst,complete RTL,32,synthesis,50358,,,,,,,,32497,,
r03a,r03_scan_chain_order.rst,RTL with placeholder link side,64,detailed placement,57667,,-51.6,-51.6,-102.5,,,,,,chains in strips
r03b,r03_scan_chain_order.rst,RTL with placeholder link side,64,detailed placement,57667,,30.7,30.7,0,,,,,,chains in bands
r03c,r03_scan_chain_order.rst,earlier complete RTL,64,detailed placement,59547,,48.0,48.0,0,,,,,,chains in strips
r04a,r04_placed.rst,earlier complete RTL,64,detailed placement,60182,65452,47.1,80.8,0,,0,,36444,62.6,credit check 47 ps
r04,r04_placed.rst,complete RTL,64,detailed placement,60976,66122,54.1,54.1,0,,0,,36544,62.6,
r05,r05_routed.rst,complete RTL,64,GDS,,,13.8,13.8,0,-13.9,1,23,,,flow figures; hold and M4 DRC open
r05a,r05_clock_trees.rst,complete RTL,64,clock tree,60706,,,,,,,,,,core_clk skew 137.0 ps; gated branch 120 ps late
r05b,r05_clock_trees.rst,complete RTL,64,clock tree,60706,,,,,,,,,,core_clk skew 83.3 ps; macros late on shared leaves
r05c,r05_clock_trees.rst,complete RTL,64,clock tree,60706,,,,,,,,,,core_clk skew 36.2 ps; all clock limits met at placement
r06,r06_routed.rst,RTL working copy,64,GDS,61350,,16.8,16.8,0,11.7,0,23,37515,64,sign-off slack electrical clocks pass; tree below trunk 209 ps; M4 DRC open
r07a,r07_first_signoff.rst,RTL fb26060,64,GDS,61164,,-33.9,-33.9,-871.4,10.9,0,0,,,macro row gap; SLVT clock buffers
r07b,r07_first_signoff.rst,RTL fb26060,64,GDS,61164,,17.5,17.5,0,12.4,0,0,37653,65,setup margin 30 ps after the tree; whole sign-off: netlist names and V1/V0 deck rules
r07c,r07_first_signoff.rst,RTL fb26060,64,GDS,61164,,17.5,17.5,0,12.4,0,0,37653,65,trunk nets renamed; own checks pass
r08,r08_grid_and_crossings.rst,RTL fb26060,64,GDS,61302,,19.4,19.4,0,9.6,0,0,,,whole sign-off: crossings unlisted and drop 4.30% at lane FIFO macros; both fixed
r09,r09_signoff.rst,RTL 2526b24,64,GDS,61016,,19.5,19.5,0,12.4,0,0,37525,64,tree below trunk 205.4 ps (gated branch late)
r09b,r09_signoff.rst,RTL 2526b24,64,GDS,61016,,22.2,22.2,0,11.9,0,0,37525,64,SIGNOFF PASS; RTL freeze
r10a,r10_lane_clock.rst,RTL 2526b24,64,GDS,61016,,46.0,87.8,0,11.7,0,0,,64,lane clock delay cells; all sign-off checks pass but record
r10b,r10_lane_clock.rst,RTL 2526b24,64,GDS,61016,,44.4,,0,11.7,0,0,,64,BUFx12f macro clock buffers; flow figures only
r11a,r11_release.rst,RTL aa44989 (one-entry payload queues),64,GDS,51641,,46.0,87.2,0,11.6,0,0,,62,whole sign-off: one slew miss on an extracted net (fixed by the ECO); record moved
r11,r11_release.rst,commit c0be44d clean checkout,64,GDS,51641,64499,46.0,87.2,0,11.6,0,0,,62,SIGNOFF PASS; own checks pass; release run
