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
synthesized cells                60,976 (14,772 registers)
placed cells, without taps       66,122 (14,764 scan flops)
outline (core)                   482.54 x 120.96 um, 58,369 um2
utilization                      62.6% (macros, cells and taps)
worst setup slack, ``core_clk``  +54.1 ps
worst setup slack, all clocks    +54.1 ps (``core_clk``)
total negative slack             0
hold                             not judged before the clock trees
global route overflow            0 (1.3% of the die above 100% on the way)
router DRC                       not routed
SLVT share                       4.5%
================================ ==========================================

============================ ======== =============
Area                         cells    um2
============================ ======== =============
macros                       48       26,098
flops                        14,772   5,407
other logic                  48,713   4,497
repair buffers               2,637    270
taps                         9,328    272
total                                 36,544
============================ ======== =============

The early sign-off run (``make early``) passed on the placed DEF in both modes: lock, taps,
SDC, constrained and exceptions, with 65,921 timed endpoints and 11 exceptions. Its one note
is that the three resets are timed by their ``set_max_delay`` alone, as asynchronous inputs
should be.

An earlier version of the RTL placed with less room on the link clock, and the credit check
then had the worst path of the block:

================== ============= =============
Worst setup slack  earlier RTL   this RTL
================== ============= =============
``core_clk``       +80.8 ps      +54.1 ps
``lnk_clk``        +47.1 ps      +162.4 ps
synthesized cells  60,182        60,976
================== ============= =============

Worst paths
-----------

======== ========== ===== ========================================== ==================================
Clock    slack (ps) cells start                                      end
======== ========== ===== ========================================== ==================================
core_clk +54.1      16    ``u_assembler.held[37]``                   ``u_arbiter.ahead_dest[3]``
core_clk +58.5      15    ``u_assembler.held[37]``                   ``u_arbiter.ahead_dest[2]``
core_clk +67.0      16    ``u_arbiter.dry_mode``                     ``u_arbiter.ahead_fill[4]``
core_clk +67.6      18    ``u_arbiter.picked[38]``                   ``u_arbiter.ahead_msgs[6]``
lnk_clk  +162.4     17    ``u_link.u_pacing.sent_count[0]``          ``u_link.u_pacing.sent_count[14]``
lnk_clk  +163.0     22    ``u_link.u_credit.u_credit_cross.held[0]`` ``u_link.u_pacing.credit_open``
ftx_clk0 +64.6      1     ``u_link.g_lane[0].u_lane.launch_ctl[0]``  ``ftx_ctl0[0]``
======== ========== ===== ========================================== ==================================

- The worst ``core_clk`` paths are the pick. They run from the buffer state and the picked
  flags through the eligibility terms, the oldest-first search and the encoders into the
  picked-ahead registers (``ahead_dest``, ``ahead_fill``, ``ahead_msgs``), in 15 to 19 cells
  and about 780 ps of the 836 ps allowed. Two buffer trees of fan-out 18 and 28 carry the
  eligibility terms across the matrix, and the search ends in a row of OR4 and OR5 cells.
- The ``lnk_clk`` paths have over 160 ps to spare. The credit check, which was a ripple of 13
  full adders and 47 ps from failing in an earlier version of the RTL, now takes 22 cells
  with 163 ps to spare.
- The lane outputs leave their launch flops, which stand 3.5 um from their pins on average
  (4.9 um at most), with 63 to 66 ps of setup slack against the 80 ps chain.
- The reset and crossing bounds have at least 420 ps to spare.

Nothing misses at placement. The pick has the least room for the clock trees, 54 ps before
skew, and no spare stage by design. If the trees take more than that, the RTL must shorten the
search from ``held`` and ``picked`` to the picked-ahead registers, for example by registering
the eligibility vector, since placement has no more to give there.

Not checked here: clock trees, hold, shift-mode timing in the flow, routing, IR drop and the
per-lane table.
