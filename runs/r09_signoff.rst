r09: signed-off layout and RTL freeze
=====================================

r09 takes the RTL of commit ``2526b24``, which keeps the dry-link close on for 1,024 cycles
after an ingress stall while 16 buffers are held, through the whole flow with the lane FIFO
grid of r08. r09b adds one change to the clock tree stage. The whole sign-off run on r09b
(``signoff run signoff/nosing_cmb.toml --record``) ended with::

   SIGNOFF PASS nosing_cmb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: r09_signoff/final.png

RTL freeze
----------

The RTL is frozen at ``2526b24``. Later changes need a reason from a report, a review or a
failing test. The floorplan sizes the core from macros (26,098 um2), cells with scan flops
(9,689 um2) and taps (273 um2) at 62% and 4:1::

   Outline 482.544 x 120.960 um: macros 26098 um2, cells with scan 9689 um2, taps 273 um2

The core is 482.544 x 120.960 um (58,369 um2) and the die 484.272 x 125.280 um (60,670 um2).
After the trees, repair and hold buffers the cells fill 64.3% of the core.

Results
-------

======================================= ============ ============ ============
Item                                    r09          r09b         limit
======================================= ============ ============ ============
synthesized cells                       61,016       61,016
setup, flow final stage (SS)            +19.5 ps     +23.0 ps     0
hold, flow final stage (FF)             +12.4 ps     +12.1 ps     0
router DRC markers                      0            0            0
``core_clk`` skew                       52.8 ps      43.2 ps      60 ps
``core_clk`` insertion                  347.9 ps     340.6 ps     380 ps
``core_clk`` trunk                      142.5 ps     143.7 ps     150 ps
``core_clk`` tree below the trunk       205.4 ps     196.9 ps     200 ps
``lnk_clk`` skew, insertion             19.8, 140.2  17.4, 137.0  60, 380 ps
lane clock spread                       7.0 ps       4.8 ps       150 ps
port registers from the mean            6.8 ps       7.1 ps       35 ps
SLVT share                              6.8%         6.9%         25%
======================================= ============ ============ ============

**Gated branch late.** In r09 ``make clock-report`` failed on the tree below the trunk::

   FAIL core_clk tree below the trunk                 205.4 ps  (limit 200)

The latest sinks were the 344 ingress decode registers behind the design's one clock gate,
about 40 ps after the mean. The stage had hung the gate on the tree net whose driver arrival
matched its aim, and left out the wire from that net to the gate. It now tries the four nearest
nets with the gate connected and measures the branch::

   u_ingress.u_decode_gate.u_cell on clknet_1_0_0_core_clk_root: registers 39.6 ps from the mean
   u_ingress.u_decode_gate.u_cell on clknet_0_core_clk_root: registers -5.0 ps from the mean

Sign-off on r09b
----------------

======================================= ===============================================
Check                                   Figure
======================================= ===============================================
setup, worst of every corner and mode   +22.2 ps (``ftx_data2[12]`` at SS, func)
setup, register paths at SS             +49.2 ps
hold, worst of every corner and mode    +11.9 ps (FF)
static drop                             VDD 1.80%, VSS 1.47%
power in the workload                   255.1 mW
clock slew (TT)                         33.7 ps, limit 60 ps
port skew (SS)                          9.2 ps ``core_clk``, 6.5 ps ``lnk_clk``
coverage                                lines 99.5%, branches 98.8%
mutants                                 26 of 30, control 18 of 20
======================================= ===============================================

Excerpts::

   PASS  crossings    7 of 7 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  lvs          7 of 7 items passed, 380 s
   PASS  slack        48 of 48 items passed, 470 s
   PASS  drc          3 of 3 items passed, 769 s
   PASS  ir           2 of 2 items passed, 786 s
   PASS  clocks       22 of 22 items passed, 1337 s
        note: survivor 24 (all): rtl/cmb_arbiter.v:200: u_arbiter.held_count[6] stuck at 0

The run wrote its figures to ``runs/signoff.csv``, which later runs are compared against.
``r09_signoff/final.png`` is the picture that ``make route`` draws (``flow/picture.tcl``), and
``final_small.png`` is the same picture scaled to 900 pixels wide with ImageMagick's
``convert``.

Own checks on r09b
------------------

- ``make clock-report``: passed, figures above.
- ``make lane-table``: passed. Offsets run from -36.0 to -20.9 ps at SS and from -24.2 to
  -14.5 ps at FF, against 40 ps. Setup slack at the pins is at least 25.0 ps at SS, hold at
  least 83.5 ps.
- ``make scan-shift``: 16 chains, 256 of 256 bits intact on each.
- ``make xcheck``: no control output unknown after reset, on the RTL and on the netlist.
- ``make cell-mix``: 76,666 cells, RVT 87.7%, LVT 5.4%, SLVT 6.9%.

Not checked
-----------

- The sign-off DRC deck ran on a sample of the die's windows. The kit has no antenna rules.
- The crossing of each reset's assertion through its synchronizer's clear is listed with a
  reason and not verified by sign-off.
- ``make bench32`` fails ``credit``, ``batching`` and ``order`` at 32 buffers, where the rate
  is not promised.
