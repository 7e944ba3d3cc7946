r07: first whole sign-off run
=============================

r07 took the RTL of commit ``fb26060`` through the whole flow three times, closing the two
misses left open by r06, and then ran the whole sign-off once on the result. The sign-off run
found a naming fault in the routed netlist and two rules of the deck that the router breaks.
Those were fixed in r08.

Changes and results
-------------------

================================= ============ ============ ============ ============
Item                              r06          r07a         r07b         r07c
================================= ============ ============ ============ ============
gap between the macro rows        none         0.864 um     0.864 um     0.864 um
clock buffers                     LVT          SLVT         SLVT         SLVT
setup margin after the tree       0            0            30 ps        30 ps
setup at SS, flow final stage     +4.2 ps      -33.9 ps     +17.5 ps     +17.5 ps
hold at FF, flow final stage      +11.7 ps     +10.9 ps     +12.4 ps     +12.4 ps
router DRC markers                23 (M4)      0            0            0
``core_clk`` trunk                128.4 ps     109.6 ps     not run      143.1 ps
``core_clk`` tree below the trunk 209.0 ps     193.5 ps     not run      195.2 ps
================================= ============ ============ ============ ============

**Router markers at the macro rows.** The two rows of each bank end abutted, and the wires into
the pins nearest the shared edge ran within spacing of the other macro::

   violation type: Metal Spacing
       srcs: net:_016365_ inst:u_west.g_bank\[1\].g_lane\[0\].u_payload.u_macro
       bbox = (17.5600, 81.1200) - (17.5840, 81.1680) on Layer M4

The rows now stand 0.864 um apart (18 M4 tracks), so both rows still fit in the northern 85 um.

**Tree below the trunk.** The path to the latest sink in r06 had five levels of LVT buffers
under the trunk and a macro clock buffer of 58 ps. With SLVT clock buffers the tree below the
trunk is 195.2 ps on extracted wires. The trunk reads 143.1 ps in r07c against 128.4 ps in r06,
because r06's trunk nets had no parasitics (see below) and r07c's have.

**Setup after routing.** The first try lost about 40 ps of setup between the repair after the
tree (+2.8 ps on placement estimates) and the final stage (-33.9 ps), in the arbiter's pick
path. The repairs after the tree and at global route now aim 30 ps above zero.

Sign-off on r07b
----------------

``signoff run signoff/nosing_cmb.toml``, whole, on r07b: 19 checks passed (among them slack,
clocks, electrical, lvs, grid, macros, routing, sdc, constrained, mutants and coverage).
The others failed or could not run::

   ERROR rtl   error run: yosys exited with 1: .../layout/final.v:282573: ERROR: Cannot add cell
               `\core_clk_trunk_1' because a signal with the same name was already created
   FAIL  parasitics  fail SS: 3 of 81585 loaded nets have no or partial parasitics
               (unrouted or open?): core_clk_trunk_1, core_clk_trunk_2, core_clk_trunk_3
   FAIL  drc   fail rule/V1.S.3: 93 of 'Min. corner-to-corner spacing between two V1
               instances—both without a 5 nm M2 end-cap : 30nm' ... stock blocks have none
               fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...'
   ERROR record  error run: runs/signoff.csv has no row for nosing_cmb

The netlist fault also stopped equiv, structure, crossings, gatesim, power and ir.

- The trunk nets were named ``core_clk_trunk_N`` like their buffers. They are now
  ``core_clk_trunk_net_N`` (r07c).
- The V1 markers sat at the M5 straps, where the grid dropped a lone V1 from each M1 rail to
  M5. The grid now carries M2 rails over the M1 rails, joined along their length, as the
  kit's stock grid does (r08).
- The V0 marker lay under an M1 signal wire at (216.62, 80.87). Detailed routing now starts
  at M2, as global routing does (r08).

Own checks on r07c
------------------

- ``make clock-report``: passed (figures above; ``core_clk`` skew 47.3 ps, insertion 338.3 ps,
  ``lnk_clk`` skew 24.2 ps, insertion 147.0 ps, lane spread 6.8 ps, port registers 10.1 ps from
  the mean).
- ``make lane-table``: passed. Offsets of the forwarded clock from the middle of the bit run
  from -36.9 to -26.7 ps at SS and from -23.4 to -15.7 ps at FF, against 40 ps.
- ``make scan-shift``: 16 chains, 256 of 256 bits intact on each.
- ``make cell-mix``: 78,613 cells, SLVT 8.3%, utilization 64.5%.
- ``make xcheck``: passed. Every ``-bad`` case failed as intended.
