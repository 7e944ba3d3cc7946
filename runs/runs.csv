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
r12a,r12_clock_gating.rst,RTL clock gates (queue entries gated),64,GDS,48482,,-117.4,,,10.3,0,0,,,one tree pass; core_clk skew 132.5 ps; 13117 hold buffers
r12b,r12_clock_gating.rst,RTL clock gates (queue entries gated),64,GDS,48482,,10.8,,0,10.4,0,0,,,gated trees built first; skew 163.6 ps; 17623 hold buffers
r12c,r12_clock_gating.rst,RTL clock gates (queue entries gated),64,GDS,48482,,-33.6,,-281.0,11.4,0,0,,,gates tapped anywhere with delay cells; skew 112.7 ps; 17860 hold buffers
r12d,r12_clock_gating.rst,RTL clock gates (descriptor entries gated),64,GDS,,,31.3,,0,10.3,0,0,,,nearby taps only and ICGx8DC; skew 52.6 ps; 8552 hold buffers
r12e,r12_clock_gating.rst,RTL clock gates (descriptor entries gated),64,GDS,,,45.4,,0,3.3,0,0,,,hold repair of missed ends only and macro lead; skew 59.9 ps; 3165 hold buffers
r12f,r12_clock_gating.rst,RTL clock gates,64,GDS,52364,,39.9,,0,3.3,0,0,,,skew 33.7 ps; 2429 hold buffers; whole sign-off 140.5 mW and all checks pass but rebuilt and record
r12g,r12_clock_gating.rst,RTL clock gates,64,GDS,52364,,29.1,,0,3.2,0,0,,,scan chains by leaf; 2122 hold buffers; lane offsets -28.6 to +0.9 ps at SS
r12h,r12_clock_gating.rst,RTL clock gates,64,GDS,52364,,37.1,,0,3.3,0,0,,,lane leaf nets and third clock delay cell; lane offsets -22.0 to +5.2 ps at SS
r12i,r12_clock_gating.rst,RTL clock gates,64,GDS,52364,,-12.3,,-21.2,3.7,0,0,,,lane cells held from the first repair; dropped
r12,r12_clock_gating.rst,commit b8b7eaf clean checkout,64,GDS,52364,61170,61.8,77.9,0,2.5,0,0,,61,SIGNOFF PASS; own checks pass; 141.0 mW; 2118 hold buffers; release 1.1
r13a,r13_eco.rst,ECO of the ERROR clear on r12,64,ECO,51884,61216,29.4,29.4,0,3.3,0,0,,,nets reused by their synthesized names; sign-off equiv fails at u_config.address_event (an inverter pair of repair complemented a synthesized net); new counter logic 29.4 ps at SS
r13b,r13_eco.rst,ECO of the ERROR clear on r12,64,ECO,51884,61216,54.9,106.3,0,3.3,0,0,,,repair of the new cells aims at 90 ps; core_clk back to 106.3 ps in the flow
r13c,r13_eco.rst,ECO of the ERROR clear on r12,64,ECO,51884,61219,54.9,106.2,0,3.4,0,0,,,nets reused from the routed netlist; equiv passes; the repair's legalization shifted 3631 start cells by a site
r13d,r13_eco.rst,ECO of the ERROR clear on r12,64,ECO,51884,61220,54.9,104.0,0,2.5,0,0,,,start cells locked through the repair; 142 added 92 removed 0 moved; sign-off frozen equiv slack electrical clocks pass; setup +61.8 hold +2.3 ps
r13,r13_eco.rst,commit c73deb6 clean checkout,64,GDS,51884,61220,61.8,77.9,0,2.3,0,0,,61,SIGNOFF PASS both configurations and release run (31 passed); own checks pass; 141.1 mW; 142 added 92 removed 0 moved 360 nets rerouted; release 1.2
r14a,r14_spares.rst,folded RTL of release 1.2,64,GDS,51699,,56.4,,0,1.9,0,0,,,spares planned and kept on a legalized placement (88 groups 1311 cells); core_clk at placement 31.7 ps against 55.7 without spares; scan_en copies with false paths fail constrained; one port buffer lost
r14b,r14_spares.rst,folded RTL of release 1.2,64,GDS,51699,,,,0,,0,0,,,cells back to their global places after planning (core_clk at placement 52.2 ps); repair swapped spare flop Vt; one register 20.1 um from an AOI22 cell by cell
r14c,r14_spares.rst,folded RTL of release 1.2,64,GDS,51699,,60.9,,0,-0.9,0,0,,,every spare dont_touch; cover 17 um (91 groups 1397 cells); decap by power; hold at FF -0.9 ps at sign-off against +3.3 ps in the flow
r14d,r14_spares.rst,folded RTL of release 1.2,64,GDS,51699,61266,59.5,130.1,0,6.5,0,0,,61,cover 18 um square groups (78 groups 1195 cells); scan_en from core_clk; crossing bounds from registers; routed hold margin 8 ps; sign-off passes but views record and shift reset crossings
r14,r14_spares.rst,commit 9a9b0ff clean checkout,64,GDS,51699,61266,59.5,130.1,0,6.5,0,0,,61,SIGNOFF PASS and release run (30 passed); own checks pass; 141.5 mW; 1195 spares in 78 groups; 885 um2 decap; scan_en timed; release 1.3
r15a,r15_saturate.rst,patched RTL of release 1.4 (16-input AND),64,ECO on r14 layout,,61266,-359.0,-359.0,-4374.2,8.1,0,0,,61,adder's own AND of bits 0-13 with a NOR3 NOR2 INV a count (6 spares); flow timing; read data misses by 359 ps
r15b,r15_saturate.rst,patched RTL of release 1.4 (16-input AND),64,ECO on r14 layout,,61266,9.0,9.0,0,8.1,0,0,,61,three-level tree of spares a count (18 then 21 spares); address +7.4 then +25.8 ps and length +9.0 ps against 202 and 228 ps before; flow timing
r15c,r15_saturate.rst,patched RTL of release 1.4 (flag a cycle ahead),64,ECO on r14 layout,51900,61266,52.9,111.9,0,8.1,0,0,,61,flag registers on spare flops; 28 spares 70 nets; changed paths +120.1 ps setup SS +40.6 ps hold FF; frozen equiv rtl pass; flow timing
r15,r15_saturate.rst,commit 1312150 clean checkout,64,GDS and ECO,51900,61266,59.5,113.2,0,6.6,0,0,,61,SIGNOFF PASS for release 1.3 (29) and 1.4 (30); release run of 1.4 31 passed; cells added removed moved resized 0; 70 nets rerouted; 141.5 mW; mutant 24 survives (reachable); release 1.4
r16a,r16_grade.rst,release 1.4 RTL folded at 0.798 ns,64,GDS,57331,,30.3,30.3,0,8.1,0,0,,61,trial of the grade with release 1.4's flow; every path class met at placement (unit to unit +40.3 ps); core_clk skew 56.5 ps; synthesis with the old crossing bounds; flow timing
r16b,r16_grade.rst,crossing bounds of the grade,64,GDS,51426,,30.9,30.9,0,8.1,0,0,,61,tree builder limits of 20 and 30 ps built the same tree; skew 45.5 ps; gated branches 15 to 24 ps late after one fixed delay cell; flow timing
r16c,r16_grade.rst,crossing bounds of the grade,64,GDS,51426,,22.7,22.7,0,7.6,0,0,,61,delay cell ladder; gated branches within 8 ps of the aim; skew 43.2 ps; half the tree 17 ps late under gates on upper nets; flow timing
r16d,r16_grade.rst,crossing bounds of the grade,64,GDS,51426,,23.7,23.7,0,8.0,0,0,,61,drivers of loaded tree nets resized (dropped); skew 42.1 ps; flow timing
r16e,r16_grade.rst,crossing bounds of the grade,64,GDS,51426,,45.9,45.9,0,7.5,0,0,,61,every gate on a tap buffer; macro gates within 60 um ended 49 to 70 ps late; skew 58.9 ps; flow timing
r16f,r16_grade.rst,crossing bounds of the grade,64,GDS,51426,,47.1,47.1,0,8.1,0,0,,61,macro gates reach 150 um; skew 41.2 ps insertion 320.8 ps; flow timing
r16g,r16_grade.rst,crossing bounds of the grade,64,GDS,51426,59900,21.1,21.1,0,6.2,0,0,,61,SLVT ladder; skew 36.8 ps; sign-off 27 passed and failed on a port without a buffer (in_data[202]) besides views and record; 144.17 mW
r16h,r16_grade.rst,crossing bounds of the grade,64,GDS,51426,,34.1,34.1,0,8.1,0,0,,61,port buffers kept as made; skew 48.1 ps from the routed tree's own spread; flow timing
r16i,r16_grade.rst,crossing bounds of the grade,64,GDS,51426,,34.2,34.2,0,8.0,0,0,,61,routed ECO sizes the buffers above the earliest and latest sinks (51.2 to 41.0 ps on extracted wires with 5 buffers); skew 37.7 ps insertion 318.3 ps; flow timing
r16,r16_grade.rst,commit e1b2543 clean checkout,64,GDS,51378,59900,37.5,37.5,0,4.1,0,0,,61,SIGNOFF PASS (29) and release run; goals period 0.798 ns latency 9.58 ns power 144.4 mW; core_clk skew 37.7 ps insertion 318.3 ps; 1179 hold buffers; mutants 28 of 30 with stress seed 37 added; release 1.5
r17a,r17_wide.rst,derivative (16 fakeram_256x128) with release 1.5's flow,64,GDS,52606,,47.1,47.1,0,6.4,0,0,35762,61,trial of the derivative; every path class met at placement (unit to unit +46.2 ps); no global-route overflow; skew 31.7 ps insertion 300.5 ps; 1274 hold buffers; every own check passes; flow timing
r17b,r17_wide.rst,both designs with hold margins 8 and 13.5 ps,64,GDS,52606,,40.0,40.0,0,11.6,0,0,,61,derivative sign-off 28 passed (views and record not yet written) 131.96 mW drop 1.70%; flow hold FF +13.6 (derivative) and +13.0 ps (release 1.5); hold buffers 2840 and 2441 (1274 and 1179 before); release 1.5 flow setup +25.1 ps
r17c,r17_wide.rst,derivative with a tight spare cover by pattern,64,GDS,52606,,40.4,40.4,0,7.7,0,0,,61,groups within 10 um of registers named tight in r17a (85 groups 1306 cells 2.1%); tight set moved to other assembler state (516 registers under 73.7 ps); dropped; flow timing
r17d,r17_wide.rst,both designs with the routed ECO at 12 ps and the derivative's decap classes,64,GDS,52606,62650,46.8,46.8,0,6.8,0,0,,61,chosen; release 1.5 sign-off of the same flow 30 passed (+34.8 ps setup +7.9 ps hold 1925 hold buffers 144.54 mW); derivative flow hold FF +9.6 ps; derivative 2139 hold buffers
r17,r17_wide.rst,commit 110a8c7 clean checkout,64,GDS,52606,62650,46.8,46.8,0,6.8,0,0,,61,SIGNOFF PASS for release 1.5 (29) and the derivative (29); release runs 30 and 30 passed; derivative 131.92 mW skew 31.7 ps insertion 300.5 ps 2139 hold buffers 1250 spares (1.13% under 73.7 ps); release 1.5 144.54 mW; release 1.6
r18a,r18_bench.rst,both designs with the fix of R71 (not released),64,GDS,53253,63033,32.1,32.1,0,8.1,0,0,,61,trial; release 1.5 sign-off layout and timing checks pass (+32.1 ps setup +8.1 ps hold 144.95 mW); derivative +40.5 ps +5.2 ps 132.14 mW but spare reach fails (u_assembler.c_pay_data[11] at 20.1 um after a 14.1 um move in repair); mutants 8 and 19 survive with release 1.6's bench
r18b,r18_bench.rst,derivative with the fix of R71 and a spare group after detailed placement (not released),64,GDS,52706,,,,,,0,0,,61,trial; one group added (84 groups 1275 spares 2.04%); every own check passes; sign-off not run
r18,r18_bench.rst,commit 6bc9d61 clean checkout,64,GDS,52606,62650,46.8,46.8,0,6.8,0,0,,61,SIGNOFF PASS for release 1.5 (29) and the derivative (29); release runs 30 and 30; layouts equal to r17 (same final.def); new bench: reset release bounds and the close model; mutants 29 of 30 in both (22 survives); release 1.7
r19a,r19_release.rst,both designs with the close fix the derivative's own cell and the second hold pass on release 1.7's flow,64,GDS,,,31.0,31.0,0,12.0,0,0,,61,trial; flow final report; release 1.5 sign-off slack +32.1 ps setup +8.1 ps hold; derivative +27.4 ps (close path behind a 42.5 ps hold buffer of the global-route repair) hold +12.0 ps in the flow; 2166 and 2377 hold buffers; review made on it (R72 to R82)
r19b,r19_release.rst,r19a with every hold repair keeping the routed setup margin,64,GDS,,,39.9,39.9,0,12.0,0,0,,61,trial; flow final report; derivative +42.8 ps setup +12.0 ps hold with 2277 hold buffers
r19c,r19_release.rst,r19b with the lane spare flops on the lane leaves,64,GDS,,,7.6,7.6,0,12.1,0,0,,61,trial; flow final report; release 1.5 payload macro address behind three hold buffers +41.0 ps at global route and +7.6 ps routed; derivative +48.4 ps
r19d,r19_release.rst,r19c with setup repair on extracted wires in the routed ECO and no cell moves in later hold passes,64,GDS,,,37.4,37.4,0,12.1,0,0,,61,trial; flow final report; 8 cells resized in release 1.5; derivative +48.4 ps and nothing to repair
r19e,r19_release.rst,r19d with the constraints read again after the ECO's clock sizing,64,GDS,,,35.3,35.3,0,12.1,0,0,,61,trial; flow final report; second pass 4 endpoints in release 1.5 and 6 in the derivative (25 before); derivative +47.8 ps +12.0 ps; first clean run of 6d748b4 signed off release 1.5 on it (+43.1 ps setup +9.8 ps hold) with 2.87% static drop at a cluster of gate taps and was stopped
r19f,r19_release.rst,r19e with the gate taps of one tree net three rows apart,64,GDS,,,38.6,38.6,0,12.0,0,0,,61,trial; flow final report; at most seven taps in a 5 um square (sixteen in r19e where sign-off read 2.87% static drop); derivative +30.8 ps (age matrix write from the open buffer register after routing)
r19g,r19_release.rst,r19f with the routed ECO's setup repair aiming at 40 ps,64,GDS,,,38.6,38.6,0,12.0,0,0,,61,trial; flow final report; derivative +39.8 ps +12.1 ps after 6 cells resized; release flow and layouts
r19,r19_release.rst,commit bfb5c7a clean checkout,64,GDS,52706,62388,41.6,41.6,0,9.4,0,0,,61,derivative figures; SIGNOFF PASS for release 1.5 (29) and the derivative (29); release runs 30 and 30; layouts equal to r19g; release 1.5 +40.0 ps setup +9.2 ps hold 145.05 mW; derivative mutants 29 of 30 (7 survives) and control 15 of 20; not landed (CI out of disk)
r20,r20_release.rst,commit aa1a2ce clean checkout,64,GDS,52706,62388,41.6,41.6,0,9.4,0,0,,61,derivative figures; SIGNOFF PASS for release 1.5 (29) and the derivative (29); release runs 30 and 30; layouts equal to r19 (same final.def); new phases for the derivative's survivors; mutants 29 of 30 (22) and 30 of 30 with control 20 of 20 in both; release 1.8
r21a,r21_release.rst,RTL copies with LOADED_HELD from the command line,64,simulation,,,,,,,,,,,testbench study of the dry-link threshold: fence cases at 16 under 99.9% (as low as 98.950%); 6 gives 100.000% in every case and seed and keeps light-load batching; 3 and 4 fail the batching run
r21b,r21_release.rst,commit 4db2b94 with the clock-tree fix,64,GDS,,,55.1,55.1,0,12.0,0,0,,61,trial; flow final report; derivative +40.8 ps +12.0 ps; first trial stopped in the clock-tree stage (no spare group of lane 1); spares 82 and 82 groups at a cover of 18 um
r21c,r21_release.rst,commit a3fb924 (threshold 6; spare cover 18.5 um),64,GDS,53314,,40.8,40.8,0,12.1,0,0,,61,release 1.5 signed off (29) but make spare-reach failed: a cell of spare_arbiter_5 3.0 um from its group's centre on the core's south edge; stopped before the derivative's sign-off
r21,r21_release.rst,commit 17832c2,64,GDS,53314,62851,36.2,36.2,0,10.4,0,0,,61,release 1.5 figures from sign-off; SIGNOFF PASS for release 1.5 (29) and the derivative (29); derivative +47.2 ps setup +8.8 ps hold 129.89 mW; release 1.5 141.94 mW; spares 1260 (2.005%, unmet) and 1177 (1.86%); mutants 29 of 30 (23) control 20 of 20 and 30 of 30 control 19 of 20 (104); release 1.9
r22p,r22_release.rst,RTL copies with the loaded condition from a define,64,simulation,,,,,,,,,,,testbench study of the dry-link rule after a fence: release 1.9's rule as low as 98.925% (one destination a fence every 8 messages) and 99.758% (two); busy run and fence window together give 100.000% in every case with two to eight destinations and keep batching without fences and at light load; one destination with a fence every 8 messages 99.842 to 100% over 18 seeds
r22a,r22_release.rst,commit 1e08ce0,64,GDS,53602,,31.2,31.2,0,12.0,0,0,,61,flow final report; derivative +33.4 ps +12.0 ps; make spare-reach failed on release 1.5 (spare_arbiter_8 3.3 um from its centre); spares 72 and 84 groups
r22b,r22_release.rst,commit 2794503 (spare packing),64,GDS,53602,,30.2,30.2,0,12.0,0,0,,61,flow final report; derivative +37.1 ps +12.1 ps; every own check passed; derivative's spares 84 groups 1290 cells (2.03%)
r22,r22_release.rst,commit ae4c9ec,64,GDS,53602,63051,33.6,33.6,0,8.8,0,0,,61,release 1.5 figures from sign-off; SIGNOFF PASS for release 1.5 (29) and the derivative (29); derivative +48.4 ps setup +9.6 ps hold 127.95 mW; release 1.5 139.30 mW; spares 1105 (1.75%) and 1246 (1.96%); mutants 29 of 30 (23) control 20 of 20 and 30 of 30 control 19 of 20 (104); fence phase 100.000% in the workload run; make bench-fence-rate 99.800% at 32 buffers (unmet); release 1.10
r23p,r23_rate_scope.rst,release 1.10 RTL (ae4c9ec) with the rate probe,64,simulation,,,,,,,,,,,link rate over fenced traffic in three start states: 981 cases inside the scope at 64 buffers all 99.9% or more (lowest 99.958%); outside as low as 41.767% (one destination one-beat messages a fence on each; seeds 1 to 40) and 69.600% (7-and-1 batches after eight-beat messages); the 83 edge cases inside the scope at least 99.942% over seeds 3 to 20; same figures at 32 buffers and in the derivative on the edges set; a close held off for 16 cycles after a new epoch gave 90.2% and was not kept
r23,r23_rate_scope.rst,commit 6d508eb testbench on release 1.10 RTL,64,simulation,,,,,,,,,,,test=rate_scope passes at 64 and 32 buffers in both designs (inside the scope 100.000%; outside 41.767 to 75.167% against floors 41.7 69.5 64.2 75.0%); fails with the dry-link close taken out (97.867%); make bench and bench32 12 of 12
