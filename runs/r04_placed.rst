r04: complete RTL through detailed placement
============================================

The first complete RTL ran from synthesis through detailed placement with the scripts in
``flow/``: floorplan, power grid, scan flop swap, global placement, chain stitching, repair at
the slow and fast corners, and legalization. Timing below is at the slow corner with ideal
clocks, the 5% and 10% derates and the setup uncertainty of the SDC, and with every flop a
scan flop. The lane clocks carry the 80 ps of their delay chain as a source latency until the
trees are built.

.. image:: r04_placed/placed.png

Results
-------

================================ ==========================================
Item                             Result
================================ ==========================================
stage reached                    detailed placement
synthesized cells                60,182 (14,452 registers)
placed cells, without taps       65,452 (14,444 scan flops)
outline (core)                   481.68 x 120.96 um, 58,264 um2
utilization                      62.6% (macros, cells and taps)
worst setup slack, ``core_clk``  +80.8 ps
worst setup slack, all clocks    +47.1 ps (``lnk_clk``)
total negative slack             0
hold                             not judged before the clock trees
global route overflow            0 (1.5% of the die above 100% on the way)
router DRC                       not routed
SLVT share                       4.4%
================================ ==========================================

============================ ======== =============
Area                         cells    um2
============================ ======== =============
macros                       48       26,098
flops                        14,452   5,288
other logic                  48,364   4,512
repair buffers               2,636    274
taps                         9,328    272
total                                 36,444
============================ ======== =============

The early sign-off run (``make early``) on the placed DEF passed its lock, tap, SDC,
constrained and exceptions checks in both modes.

Worst paths
-----------

======== ========== ===== =========================================== =========================================
Clock    slack (ps) cells start                                       end
======== ========== ===== =========================================== =========================================
core_clk +80.8      17    ``u_assembler.held[35]``                    ``u_arbiter.ahead_buffer[2]``
core_clk +81.8      13    ``u_arbiter.head_epoch[3]``                 ``u_arbiter.head_epoch[2]``
core_clk +82.3      17    ``u_arbiter.dry_mode``                      ``u_arbiter.ahead_msgs[0]``
lnk_clk  +47.1      20    ``u_link.u_pacing.issued_count[1]``         ``u_link.u_pacing.credit_open``
lnk_clk  +89.3      8     lane 1 FIFO ``rdata_out[38]``               ``u_link.g_lane[1].u_lane.launch_ctl[3]``
ftx_clk0 +63.5      1     ``u_link.g_lane[0].u_lane.launch_data[54]`` ``ftx_data0[54]``
======== ========== ===== =========================================== =========================================

- The worst ``core_clk`` paths are the pick. They run from the buffer state through the
  eligibility terms, the oldest-first search and the index encoder into the picked-ahead
  registers, in 17 to 19 cells and about 760 ps of the 866 ps left after uncertainty. Three
  buffer trees of fan-out 10 to 34 carry the eligibility terms across the matrix.
- The worst ``lnk_clk`` path is the credit check. The 16-bit difference of the credit sample
  and the issued count is a ripple of 13 full adders (about 600 ps), followed by the range
  compare, 898 ps of the 945 ps allowed.
- The lane outputs leave their launch flops, which stand 3.5 um from their pins on average
  (5.1 um at most), with 61 to 65 ps of setup slack against the 80 ps chain.
- The shift-mode reset path from ``core_rst_n`` on the west edge to the asynchronously cleared
  port flops in the centre takes 825 ps of its 890 ps bound. It crosses 240 um in a string of
  about 20 small buffers, which repair sized only as far as the bound needed.

Nothing misses at placement. The credit check and the pick have the least room for the clock
trees. Registering the credit difference one cycle ahead would take the adder off the
``credit_open`` path, while the pick has no spare stage by design. The reset path has room to
gain from better buffers if routing takes its margin.

Not checked here: clock trees, hold, shift-mode timing in the flow, routing, IR drop and the
per-lane table. The RTL instantiates no clock gates yet.
