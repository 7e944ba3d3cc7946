# DESIGN
# The top and the payload macro are chosen by make: nosing_cmb with fakeram_256x64 for release
# 1.5, nosing_cmb_wide with fakeram_256x128 for the wide-payload derivative (specification,
# Wide-payload derivative). The derivative's top holds the batcher as u_core, so each of its
# instance paths starts with instance_prefix, and every pattern that names an instance takes it.
set design [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "nosing_cmb"}]
set instance_prefix [expr {[info exists ::env(INSTANCE_PREFIX)] ? $::env(INSTANCE_PREFIX) : ""}]
set prefix_pattern [string map {. {\.}} $instance_prefix]   ;# for regexp
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/$design.v"}]
set results [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set payload_master [expr {[info exists ::env(PAYLOAD_MACRO)] ? $::env(PAYLOAD_MACRO) : "fakeram_256x64"}]
set macro_masters [list $payload_master fakeram7_256x32 fakeregfile_32x46]
set func_sdc constraints/func.sdc
set signal_layers M2-M7
set clock_layers M2-M7
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}   ;# as in synthesis

# FLOORPLAN
set site asap7sc7p5t
# The outline was set at RTL freeze from 62% utilization at 4 to 1 (specification, Floorplan)
# and stays fixed, so that later RTL changes leave it in place.
set core_size {482.544 120.960}
set core_margin {0.864 2.16}
set macro_band 85.0                    ;# northern band that holds the bank ends
set channel_width 10.0                 ;# between the facing macros of a pair
set macro_row_gap 0.864                ;# between the two macro rows, on M4 tracks (r06: abutted rows left
                                       ;# 23 M4 spacing markers at the pins nearest the shared edge)
set macro_halo 1.0                     ;# no rows this close to a macro
set fifo_lift 5.4                      ;# lane FIFO macros stand this far above the south edge
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0
set pin_layers {north {M5 M7} south {M5 M7} west {M4 M6}}
set lane_pin_pitch 1.08
set credit_pin_pitch 1.08
set west_pin_pitch 0.864

# POWER GRID
set rail_width 0.018
set straps {
    M5 {width 0.120 spacing 0.072 pitch 5.40 offset 0.300}
    M6 {width 0.288 spacing 0.096 pitch 5.40 offset 0.513}
    M7 {width 0.544 spacing 0.160 pitch 10.80 offset 1.000}
}
set m6_m7_cut_pitch 0.078
set bank_macro_masters [list $payload_master fakeram7_256x32]
set lane_fifo_master fakeregfile_32x46
set lane_fifo_straps {width 0.120 spacing 0.072 pitch 1.08 offset 1.0}

# SCAN
set scan_masters {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_controls {scan_mode scan_en}
source constraints/scan_chains.sdc

# PLACEMENT
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set placement_density 0.70
set placement_seed 1

# Each lane clock leaves through a delay chain matched to its launch flops, which ideal clocks
# leave out, so the stages before the clock tree see the lane clock edges this much later.
set lane_clock_chain 80

# SPARE CELLS
# Every register lies within spare_reach of each spare type (specification, Spare cells). Groups
# are planned closer, for the spread of a group and its legalization, which put the farthest
# register 0.8 um beyond the cover distance in both designs (run r21b). At 18.0 um release 1.5's
# configuration took 90 groups, 2.2% of its cells, against the plan's 2%.
set spare_reach 20.0
set spare_cover 18.5
set spare_vt L
set spare_logic {INVx1 2 BUFx2 1 NAND2x1 1 NOR2x1 1 NAND3x1 1 NOR3x1 1 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 XOR2x1 1}
set spare_flop DFFHQNx1
set spare_flops 2                      ;# for each clock with registers within reach
set spare_gate ICGx1
set spare_tie TIELOx1
set spare_tie_loads 20
set spare_pack_spread 2.5              ;# um from the group's centre after legalization
# The configuration unit's registers are covered first, by groups of their own that hold the logic
# twice: the clear of release 1.2 as a metal change needs about 36 two-input gates and 36
# inverters (specification, Spare cells).
set spare_seed_regions {config}
set spare_seed_copies 2

# REPAIR
set setup_margin 0.0
# Routing took about 40 ps of core_clk setup slack after the tree repair (r07), so that repair
# and the one at global route aim above zero.
set routed_setup_margin 30.0
# On extracted wires a path can still lose 15 to 34 ps against global route (trials r19c and
# r19f), so the routed ECO's setup repair aims further.
set eco_setup_margin 40.0
# Hold repair pads only the ends that miss its margin. Padding ends that already met it took 5,202
# of the 7,262 hold buffers of r11. Sign-off read FF hold 3.9 ps under the flow's final report in
# r16 (+4.1 against +8.0 ps), so the routed ECO aims at its former 8 ps plus that offset
# (specification, Wide-payload derivative).
set hold_margin 5.0
set eco_hold_margin 12.0

# CLOCK TREES
# SLVT clock buffers: in LVT the tree below the trunk took 209 ps (r06), over its 200 ps share.
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_stages 4
set trunk_layers M6-M7
set clock_wire_layer M5               ;# estimates of the tree's own wires
set macro_clock_gate ICGx8DC_ASAP7_75t_SL    ;# beside each macro clock pin, as fast as a BUFx12f
set register_clock_gate ICGx8DC_ASAP7_75t_SL ;# at the root of a gated register tree
# Each gate's registers are brought within this of their aim (ps). A macro pin aims this much
# before the mean of the ungated registers, for the macros' 50 ps input hold.
set gate_tolerance 5.0
set macro_gate_reach 150.0            ;# um from a gate to the driver of its clock net (the tap takes the wire)
set register_gate_reach 150.0
set macro_clock_lead 15.0
set skew_rounds 40                    ;# sizing rounds of the routed ECO on the core tree
set gate_tap_cell BUFx6f_ASAP7_75t_SL       ;# joins a gate to a tree net, beside the net's driver
# Delay cells at a gate's clock pin, from the shortest delay to the longest. SLVT, as the tree's
# buffers, so that a branch aimed at SS keeps its place at FF.
set gate_delay_cells {BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set lane_clock_cell [string cat $instance_prefix {u_link.g_lane\[%d\].u_lane.u_clock_invert.u_cell}]
set lane_leaf_buffer BUFx16f_ASAP7_75t_SL    ;# drives a lane's 68 launch flops and its clock
set lane_launch_flop SDFHx4_ASAP7_75t_SL
set lane_port_inverter INVx4_ASAP7_75t_SL
set lane_port_buffer BUFx12f_ASAP7_75t_SL
# Delay cells after each lane clock's inverter stand for the launch flops' clock-to-output, which
# the clock alone lacks. Without them the clock edge came 21 to 36 ps (SS) and 15 to 24 ps (FF)
# ahead of the middle of the bit (r09b). SLVT, as the launch flops, so that both track over
# the corners. The third stands for the lane leaf net, whose far flops see its edge up to 12 ps
# after the inverter near its buffer: with two cells each lane's bits came 18 to 20 ps (SS) and
# 12 to 14 ps (FF) ahead on average (r12).
set lane_clock_delay {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}

# DECAP
# Beside the cells of the highest switching current, in proportion to their power in the workload
# (mW: run r13 for release 1.5, run r17b for the derivative, make decap-power), and within the
# first reach (um) of their edges in their own row and the rows above and below that gives the
# area (specification, Decoupling capacitance)
set decap_masters [lmap size {1 2 4 6 10} { format DECAPx%d_ASAP7_75t_R $size }]
set decap_classes [dict get {
    fakeram_256x64  {clock 7.41 lane 1.24 macro 3.2 arbiter 0.42}
    fakeram_256x128 {clock 8.19 lane 1.24 macro 2.60 arbiter 0.44}
} $payload_master]
set decap_density 72.0                 ;# um2 for each mW
set decap_reaches {1.5 3.0 4.5 6.0}

# FILL
set fill_masters [concat {*}[lmap vt {R L SL} { list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }]]
