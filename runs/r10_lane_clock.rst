r10: lane clocks centred on their bits
======================================

The lane table of r09b put every bit's forwarded clock edge ahead of the middle
of the bit, by 20.9 to 36.0 ps at SS and 14.5 to 24.2 ps at FF, against the
40 ps relation. The worst bit at SS had 4 ps left. r10a takes the same RTL
(``2526b24``) and the fixed outline through the flow with one change at the
cause.

.. image:: r10_lane_clock/final.png

Cause
-----

A data bit leaves its launch flop's clock pin through the flop's clock-to-output,
an inverter and an output buffer. Its forwarded clock leaves the leaf net of the
same tree through the clock inverter and an output buffer alone. At SS, lane 1's
bit 5 took 72.7 ps from the flop's clock pin to the data pin (45.4 ps of it the
flop), and the clock took 43.5 ps from its leaf to the clock pin. At FF the
figures were 43.7 and 24.6 ps. The 29 ps (SS) and 19 ps (FF) that the clock
lacks are the offsets of the table.

Fix
---

The clock tree stage puts two ``BUFx2`` SLVT cells between each lane clock's
inverter and its output buffer, next to the inverter. They are SLVT, as the
launch flops are, so that their delay follows the flops' over the corners. The
relation's limit and the table's offset stay as they were.

Results
-------

Lane tables (``make lane-table``) on the extracted parasitics of each run, both
read now with the place-and-route tool's timer. The offset is the clock edge at
the pin less the middle of the bit, the worse of a rising and a falling bit.

======= ====== ================ ============ ================ ============
Corner  Lane   r09b offset (ps) r09b mean    r10a offset (ps) r10a mean
======= ====== ================ ============ ================ ============
SS      0      -35.9 to -29.2   -32.5        -8.8 to -1.5     -5.0
SS      1      -36.1 to -25.1   -33.0        -12.9 to +3.1    -6.2
SS      2      -33.9 to -20.9   -28.2        -9.2 to +6.9     -1.6
SS      3      -35.9 to -24.3   -32.4        -17.8 to +4.6    -7.1
FF      0      -23.6 to -14.5   -21.3        -5.8 to +3.9     -3.8
FF      1      -24.2 to -16.9   -21.3        -7.7 to +0.8     -4.3
FF      2      -22.2 to -15.1   -18.4        -6.0 to +3.8     -0.4
FF      3      -21.9 to -16.5   -19.8        -9.1 to +2.1     -3.2
======= ====== ================ ============ ================ ============

The worst bit now has 22.2 ps left at SS and 30.9 ps at FF. The PHY window
holds at both sides: the worst setup slack at the pins went from 23.0 to
43.3 ps at SS and from 37.9 to 53.4 ps at FF, and the worst hold slack from
81.7 to 53.6 ps at SS and from 88.7 to 70.5 ps at FF.

======================================= ============ ============ ============
Item                                    r09b         r10a         limit
======================================= ============ ============ ============
setup, sign-off (SS)                    +22.2 ps     +46.0 ps     0
hold, sign-off (FF)                     +11.9 ps     +11.7 ps     0
lane clock spread                       4.8 ps       5.6 ps       150 ps
``core_clk`` skew, insertion            43.2, 340.6  44.2, 342.1  60, 380 ps
``core_clk`` trunk, tree below it       143.7, 196.9 143.5, 198.6 150, 200 ps
``lnk_clk`` skew, insertion             17.4, 137.0  17.8, 137.8  60, 380 ps
static drop, VDD and VSS                1.80, 1.47%  1.80, 1.47%  3%
power in the workload                   255.1 mW     254.9 mW
======================================= ============ ============ ============

The whole sign-off run on r10a passed every check but ``record``, which fails
because setup moved by more than 2% of the period from ``runs/signoff.csv``::

   fail setup_slack_ns: 0.045992, recorded as 0.02217 (within 0.0179)
   SIGNOFF FAIL nosing_cmb (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The file is renewed with ``--record`` from the final run, not from this one.

The spread of offsets within a lane grew from about 12 to about 22 ps at SS,
since the launch flops sit on up to three leaf nets of ``lnk_clk`` and the
clock follows the one that clocks most of them. It was not traced further.

r10b: macro clock buffers
-------------------------

The latest sinks of the ``core_clk`` tree in r10a were two payload macros of
the west end, at 342.1 ps, 8 ps after the latest register. Each macro's own
clock buffer had the size of its nearest leaf's (``BUFx6f``) and took 67 to
73 ps with the macro's 25 fF clock pin and a 48 ps input slew, against 27 ps
for the leaf buffer beside it. r10b gives every macro a ``BUFx12f``. The clock
figures after the layout (``make clock-report``, no sign-off run):

======================================= ============ ============ ============
Item                                    r10a         r10b         limit
======================================= ============ ============ ============
``core_clk`` skew                       44.2 ps      41.3 ps      60 ps
``core_clk`` insertion                  342.1 ps     338.8 ps     380 ps
``core_clk`` trunk, tree below it       143.5, 198.6 142.9, 195.9 150, 200 ps
setup, flow final stage (SS)            +43.3 ps     +44.4 ps     0
hold, flow final stage (FF)             +11.7 ps     +11.7 ps     0
======================================= ============ ============ ============

The latest sinks are now ingress registers. The lane table moved by less than
2 ps.

