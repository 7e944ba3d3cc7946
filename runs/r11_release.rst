r11: one-entry write queues, clean-checkout sign-off and release 1.0
====================================================================

r11 takes the RTL with one entry in each payload write queue (design review,
R26) through the flow at the outline of RTL freeze, with the lane clock delay
cells of r10 and the macro clock buffers of r10b. r11a was the first layout and
its whole sign-off run. r11 is the same layout built again from a clean
checkout of commit ``c0be44d`` with an empty build folder, by ``make signoff
SIGNOFF_FLAGS=--record`` (the flow to GDS, the hand-off views, the whole
sign-off and the project's own checks), then ``make views`` and ``signoff run
signoff/nosing_cmb.toml --release``. The clean checkout stood beside the
locked limits, so the lock check compared them.

.. image:: r11_release/final.png

RTL change
----------

An assertion in every bench run and a formal proof (``make formal``) showed
that the second entry of each payload write queue never held a write. The
queues now hold one entry, with the ingress limit unchanged, since letting the
limit use the second entry gained nothing in the bench's figures. Synthesis at
64 buffers went from 61,016 cells (14,790 registers) to 51,641 (12,542). The
outline stayed fixed at its RTL-freeze figures, so the core is less full.

r11a: slew on one extracted net
-------------------------------

The whole sign-off run on r11a passed every check but two::

   FAIL  electrical   11 of 13 items passed, 476 s
           fail slew/func/SS: 1 pins over; worst rebuffer118/Y 0.3347 ns (at most 0.32)
   FAIL  record       16 of 22 items passed, 0 s

``rebuffer118`` is a ``BUFx4`` at x = 340 um that drives bit 2 of the lane FIFO
write address to six macros of lanes 0 to 2, 78 fF of which 48 fF is wire. The
repair before routing had judged it on estimated wires. The routed-design ECO
now runs ``repair_design`` on the extracted parasitics ahead of its hold repair.
It resized that one buffer, and the slew check passed on the next run.
``record`` failed because the new RTL and layout moved the figures, and the
file was renewed from run r11.

r11: clean checkout
-------------------

The first clean-checkout run failed ``rebuilt``, because ``make signoff`` ran
the sign-off before the views existed. ``make signoff`` now builds the views
first. The run of ``c0be44d`` then ended with::

   SIGNOFF PASS nosing_cmb: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` wrote the figures to ``runs/signoff.csv``, which is committed after
the run. The project's own checks all passed::

   PASS reset check on the RTL
   PASS reset check on build/synth/nosing_cmb.v
   PASS scan shift through 16 chains of build/flow/final.def
   ok   core_clk skew                                  34.5 ps  (limit 60)
   ok   core_clk insertion delay                      322.7 ps  (limit 380)
   ok   lnk_clk skew                                   12.2 ps  (limit 60)
   ok   lnk_clk insertion delay                       151.7 ps  (limit 380)
   ok   core_clk trunk                                122.8 ps  (limit 150)
   ok   core_clk tree below the trunk                 199.8 ps  (limit 200)
   ok   lane clock spread                               5.5 ps  (limit 150)
   ok   core_clk port register from the mean           14.6 ps  (limit 35)
   PASS every lane bit at SS, table in build/scripts/lane_table/lane_table_ss.csv
   PASS every lane bit at FF, table in build/scripts/lane_table/lane_table_ff.csv
   PASS SLVT share 5.4% of cells, limit 25.0%
   PASS func_ss: every arc at the north, credit and lane ports agrees with the block's own timing
   PASS func_ff: every arc at the north, credit and lane ports agrees with the block's own timing
   PASS shift_ss: every arc at the north, credit and lane ports agrees with the block's own timing
   PASS shift_ff: every arc at the north, credit and lane ports agrees with the block's own timing

The routed DEF equalled byte for byte the one built from the same flow scripts
in the working build folder, from which the committed views came, and sign-off's
rebuilt check found the built LEF and Liberty models equal to the committed
ones.

Release run
-----------

On the same checkout, ``make views`` rebuilt nothing, and ``signoff run
signoff/nosing_cmb.toml --release`` ended with::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 310 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS nosing_cmb: 30 passed; not applicable: frozen, antenna, levels, faults

It read ``runs/signoff.csv`` as the first run had written it, which is
committed after ``c0be44d``. ``make lane-doc RUN=r11`` then wrote the lane
table in the documents from the same layout.

Results
-------

=================================== ============= ============= ============
Item                                r09b          r11           limit
=================================== ============= ============= ============
synthesized cells (64 buffers)      61,016        51,641        about 80,000
cells after the layout, utilization 76,666, 64.3% 64,499, 61.6%
setup, sign-off (SS)                +22.2 ps      +46.0 ps      0
setup, register paths (SS)          +49.2 ps      +87.2 ps      0
hold, sign-off (FF)                 +11.9 ps      +11.6 ps      0
lane offsets, SS                    -36.0..-20.9  -10.4..+2.4   40 ps
lane offsets, FF                    -24.2..-14.5  -6.6..+2.6    40 ps
lane clock spread                   4.8 ps        5.5 ps        150 ps
``core_clk`` skew, insertion        43.2, 340.6   34.5, 322.7   60, 380 ps
``core_clk`` trunk, tree below it   143.7, 196.9  122.8, 199.8  150, 200 ps
``lnk_clk`` skew, insertion         17.4, 137.0   12.2, 151.7   60, 380 ps
SLVT share                          6.9%          5.4%          25%
static drop, VDD and VSS            1.80, 1.47%   1.80, 1.47%   3%
power in the workload               255.1 mW      251.5 mW
coverage, lines and branches        99.5, 98.8%   99.7, 99.1%   90%
mutants, main and control draws     26/30, 18/20  28/30, 20/20  85%, 70%
=================================== ============= ============= ============

The r09b trunk figure ended at the tree builder's root buffer, which followed
the trunk alone then. The clock report now ends the trunk at the last buffer of
the built trunk, so r11's 122.8 ps leaves that root buffer, about 22 ps, to the
tree below. The tree below the trunk is 0.2 ps inside its 200 ps; the whole
insertion delay is 57 ps inside the 380 ps target.

Not run or not closed
---------------------

- The DRC deck ran on 128 of the die's 637 windows, which the sign-off command
  draws.
- Mutants 22 and 24 survive. 22 is proved by ``formal/mutant_desc_write.sby``
  to change no lane FIFO write, and sign-off still counts it. 24 has neither a
  test nor a proof.
