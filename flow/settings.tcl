# DESIGN
set design nosing_cmb
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/nosing_cmb.v"}]
set results [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_32x46}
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
set bank_macro_masters {fakeram_256x64 fakeram7_256x32}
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
set threads 8
set placement_density 0.70
set placement_seed 1

# Each lane clock leaves through a delay chain matched to its launch flops, which ideal clocks
# leave out, so the stages before the clock tree see the lane clock edges this much later.
set lane_clock_chain 80

# REPAIR
set setup_margin 0.0
# Routing took about 40 ps of core_clk setup slack after the tree repair (r07), so that repair
# and the one at global route aim above zero.
set routed_setup_margin 30.0
# Hold repair pads only the ends that miss its margin. Padding ends that already met it took 5,202
# of the 7,262 hold buffers of r11. The routed ECO's margin covers the difference between the
# flow's final hold and sign-off's, 0.1 ps at FF in r11.
set hold_margin 5.0
set eco_hold_margin 3.0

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
set macro_gate_reach 60.0             ;# um from a gate to the driver of its clock net
set register_gate_reach 150.0
set macro_clock_lead 15.0
set gate_delay_cell BUFx2_ASAP7_75t_SL
set lane_clock_cell {u_link.g_lane\[%d\].u_lane.u_clock_invert.u_cell}
# Delay cells after each lane clock's inverter stand for the launch flops' clock-to-output, which
# the clock alone lacks. Without them the clock edge came 21 to 36 ps (SS) and 15 to 24 ps (FF)
# ahead of the middle of the bit (r09b). SLVT, as the launch flops, so that both track over
# the corners.
set lane_clock_delay {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}

# FILL
set fill_masters [concat {*}[lmap vt {R L SL} { list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }]]
