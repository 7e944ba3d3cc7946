r05: clock trees on the placed design
=====================================

The trees were built on the placed design of r04, after the scan outputs had lost their tie-off
buffers (see below). ``core_clk`` runs from the west pin through four ``BUFx16f`` stages on
M6 and M7 to the middle of the core, where the tree builder starts a balanced tree. ``lnk_clk``
and ``crx_clk`` get trees from their pins. Figures are from ``make clock-report`` on the DEF of
the clock tree stage, nominal delays at the slow corner with placement estimates.

Three tries
-----------

=================================== ========= ========= ========= =========
Figure (ps)                         r05a      r05b      r05c      limit
=================================== ========= ========= ========= =========
``core_clk`` skew                   137.0     83.3      36.2      60
``core_clk`` insertion              334.0     261.5     233.9     380
``core_clk`` trunk                  98.3      82.1      98.3      150
``core_clk`` tree below the trunk   235.7     179.4     135.6     200
``core_clk`` port registers         13.5      20.0      7.2       35
``lnk_clk`` skew                    36.5      36.5      30.3      60
``lnk_clk`` insertion               119.1     119.1     114.7     380
lane clock spread                   10.0      10.0      9.9       150
=================================== ========= ========= ========= =========

r05a. The one clock gate (``u_ingress.u_decode_gate``) hung from a leaf of the tree, and the
builder does not balance a gated branch against the rest when the tree nets are listed. Its
344 registers came out about 120 ps late::

   clknet_leaf_4__017445_ 20: 182      (after r05b, from the root)
   561.84 source latency u_ingress.d_data[29]$_DFF_P_/CLK ^     (r05a, with derates)

The macros had been hung on the nearest leaf net whatever its clock path, so some shared
a leaf behind the gate.

r05b. The gate was moved to the root of the core tree, and a leaf is now taken only where its
path to the pin runs through buffers alone. The gated registers then came 33 ps early (178 to
192 ps against a mean of 215 ps). The macros were 213 to 261 ps, because a macro clock pin
(25 fF) loads a leaf as much as 40 flops.

r05c. Each clock gate now moves to the tree net whose arrival brings its registers nearest the
mean of the rest (``clknet_1_0_0_core_clk``, 11 ps from the aim). Each macro gets a buffer of
its own, of the size of its nearest leaf's driver and fed from that leaf's input. Every limit
is met.

Scan outputs
------------

Synthesis ties ``scan_out[*]`` low through one ``TIELO`` and sixteen ``BUFx2`` cells whose
outputs are nets named ``scan_out[i]``. The stitching took the ports off those nets but left
the buffers, so a written netlist drove each port twice. The stitching now removes the
buffers, the tie cell and their nets. ``make scan-shift`` passes on the placed DEF, with all
16 chains intact (256 of 256 bits each).

Not checked here: the trees on extracted parasitics (see r06) and rise and fall balance of the
lane leaves, which the lane table must show.
