r02: first synthesis and the buffer count
=========================================

The first synthesis of the complete RTL at 1.12 GHz, at the slow corner, with the RVT, LVT and
SLVT cells, gave 60,976 cells at the planned ``BUFFERS`` = 64. We synthesized the same RTL at 48
and 32 buffers too, to show how the count follows the parameter. Scan flops are not yet in
these counts. They replace the plain flops one for one after the floorplan and add 1,080 um2
of area but no cells.

========= ======== ========= =========================
BUFFERS   cells    registers area, cells and macros
========= ======== ========= =========================
64        60,976   14,772    34,049 um2
48        55,287   13,388    33,240 um2
32        50,358   12,166    32,497 um2
========= ======== ========= =========================

The macros take 25,426 um2 of these areas by their Liberty views, and 26,098 um2 by their
layout views. The standard cells of the 64-buffer netlist take about 8,600 um2, and 9,700 um2
with scan flops, against the 11,000 to 13,000 um2 that the plan assumed.

Buffer count
------------

Within the accepted range of 32 to 64 the count comes nearest to 80,000 cells at 64, which is
still 19,000 cells short. The age matrix grows with the square of the count and the per-buffer
state with the count itself, and the total falls by about 5,300 cells for every 16 buffers. No count in
the range reaches the estimate, and the planned size must be corrected to about 60,000 cells
rather than padded. The outline then follows from 62% utilization at about 483 x 121 um.

Lane clocks in synthesis
------------------------

Synthesis times with ideal clocks, so the lane outputs first showed the forwarded clock's edge
at 500 ps with no delay behind it, while the launch flops counted a clock tree. The lane
outputs then missed by about 100 ps and held back the whole link clock. The synthesis script
now gives the lane clocks a source latency of 200 ps, which stands for the link tree of the
estimate (about 160 ps) and the delay chain. With it the estimate meets every clock, with 2 ps
to spare on ``core_clk``, the 893 ps clock.

Cells by threshold
------------------

After placement 2,997 of the 66,122 placed cells (4.5%) are SLVT, against the specification's
limit of 25%.

The RTL instantiates one clock gate, which the netlist keeps.

Not checked here: equivalence of the netlist to the RTL.
