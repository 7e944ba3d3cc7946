r12: clock gating, hold buffers at their cause and release 1.1
===============================================================

r12 takes the clock-gated RTL of release 1.1 (specification, Clock gating)
through the flow at the outline of RTL freeze. r12a to r12i were layouts built
while the clock trees, the hold repair and the lane paths were worked out; r12
is the last of them built again from a clean checkout of commit ``b8b7eaf``
with an empty build folder, by ``make signoff SIGNOFF_FLAGS=--record``, ``make
views`` and ``signoff run signoff/nosing_cmb.toml --release``. The checkout
stood beside the locked limits, so the lock check compared them.

.. image:: r12_release/final.png

Power before the run
--------------------

The breakdown of release 1.0's run r11 (``runs/r11_release/power_breakdown.rst``,
written by ``make power-breakdown``) gave the groups, and its workload activity
gave each gate's duty: a payload macro's ``ce_in`` was high in 20.7% of core
cycles, a descriptor macro's in 5 to 6%, a lane FIFO macro's ``wen_in`` in 87.4%
and ``ren_in`` in 98.0%. A macro's clock power is 1.345 pJ at each edge, so its
gated power was taken as that share of its r11 internal power. Registers were
taken at their unit's r11 power per register, the age matrix loading with
``open_valid`` (a buffer opens in 4.7% of cycles) and the buffer counts with
``count_valid`` (18.5%). The prediction, made before the first layout:

============================== ===================
Group                          Predicted saving
============================== ===================
payload macros                 76.8 mW
descriptor macros              22.5 mW
lane FIFO macros               3.3 mW
age matrix                     2.6 mW
buffer counts                  1.0 mW
settings                       0.2 mW
clock gates added              -0.3 mW
total                          106.1 mW, to about 145 mW
============================== ===================

Clock trees with the gates
--------------------------

The gated registers have trees of their own, which the tree builder does not
balance against the core tree. Each trial was judged on the routed layout with
``make clock-report``:

- r12a: one tree-building pass with the gated nets listed, each register gate
  then moved up the core tree among its four nearest nets by arrival. The gated
  registers came 15 to 55 ps after the mean, and the core tree's skew was
  132.5 ps with 398.0 ps of insertion. 13,117 hold buffers went in.
- r12b: the gated trees built first and the core tree after them, so that the
  core tree counts the time behind each gate. The gated branches met the mean on
  the placement estimate, but the ungated registers alone spread over 68 ps once
  routed, and the macro clock pins over 271 to 435 ps: skew 163.6 ps, insertion
  434.8 ps.
- r12c: back to one pass, with each gate moved by measurement to any net of the
  core tree and delay cells for an early branch. On the placement estimate every
  branch came within 5 to 13 ps of its aim, but 84 gates hung on the root and
  its first nets over long wires slowed the core tree once routed: the ungated
  registers came at 374 ps on average against 297 ps estimated, and the skew
  was 112.7 ps.
- r12d: taps only on nets driven within 60 um of a macro gate and 150 um of a
  register gate, and ``ICGx8DC`` cells, as fast as a ``BUFx12f``, for all gates.
  Skew 52.6 ps, insertion 351.5 ps. The payload write-queue entries, gated per
  bank in r12c and r12d, came 24 to 155 ps after the mean from any nearby tap,
  since their flops spread along each bank end with their macros, so they went
  back to the free clock.
- r12e and r12f: the descriptor write-queue entries, gated per queue, spread
  over 31 ps inside their own trees and took the skew to 59.9 ps in r12e, so
  they went back to the free clock too. r12f gave 33.7 ps of skew and 325.2 ps
  of insertion, and its whole sign-off run passed every check but ``rebuilt``
  and ``record`` (the views and figures of release 1.0): 140.5 mW, setup
  +45.6 ps at SS, hold +2.4 ps at FF.

The gated groups that remain (age matrix, buffer counts, settings, the decode
stage and the 56 macro gates) come within -14 to +15 ps of the ungated mean on
the routed layout. The tree below the trunk takes about 201 ps, 2 ps over the
200 ps that release 1.0 gave it, so the specification derives the split again
(trunk 135 ps, tree 230 ps).

Hold buffers
------------

``make hold-classes`` traced each hold buffer of r11 to its endpoints
(``runs/r11_release/hold_classes.rst``). 5,202 of its 7,262 hold buffers stood
only before endpoints that already met their stage's margin, 4,446 were on
macro inputs (4,280 on ``wd_in``, whose Liberty asks 50 ps of hold at every
corner) and 1,431 on shift paths between flops on different leaves. Each class
was taken at its cause:

- Padding: every hold repair now runs with ``-hold_missed_only``. The routed
  ECO's margin went from 10 to 3 ps, from the flow's final hold against
  sign-off's (11.7 against 11.6 ps at FF in r11, 3.3 against 2.4 ps in r12f).
- Macro inputs: each macro gate aims its pin 15 ps before the mean of the
  ungated registers, which the skew limit still allows.
- Shift paths: after the tree, each chain keeps its first and last flop and
  takes its flops leaf by leaf (r12g), which cut the shift paths between leaves
  from 5,064 to 1,006.
- Per-endpoint buffers on a shared fan-in were not a class of their own: the
  buffers per endpoint were 1.0 to 1.8 in every class.

Lanes
-----

Within a lane the bits spread over up to 29 ps at SS (r12g, lane 3 at
-28.6 ps), since the launch flops sat on up to three leaf nets and the repairs
sized each bit's cells by its own slack. Each lane's launch flops and its
forwarded clock now share one leaf net of their own (r12h), driven by a
``BUFx16f`` beside the leaf that clocked most of them. That net's far flops see
its edge up to 12 ps after the clock's inverter, so the lanes came 18 to 20 ps
early on average at SS, and a third delay cell after the inverter took that up
(r12h). r12i held the lane cells with a don't-touch from the first repair on;
that moved the whole placement, cost 12 ps of setup and was dropped. In r12 the
routed ECO gives every lane data and control pin one launch flop, inverter and
port buffer cell (``SDFHx4``, ``INVx4``, ``BUFx12f``, SLVT) and keeps them.

Sign-off
--------

The clean checkout of ``b8b7eaf`` gave, from ``make signoff
SIGNOFF_FLAGS=--record``::

   SIGNOFF PASS nosing_cmb: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  power        5 of 5 items passed, 556 s
   PASS  mutants      2 of 2 items passed, 739 s
   PASS  slack        48 of 48 items passed, 415 s
   PASS power of run b8b7eaf: 141.046 mW in groups 1 to 8, report.json 141.046 mW
   PASS 2118 hold buffers of build/flow/final.odb traced to their endpoints and classed
   PASS clock trees of build/flow/final.def
   PASS every lane bit at SS, table in build/scripts/lane_table/lane_table_ss.csv
   PASS SLVT share 8.9% of cells, limit 25.0%

Every other own check passed too (reset check on the RTL and on the netlist,
scan shift through 16 chains, Liberty check of the four models), and the power
breakdown's bad case failed as it must. The other checks' bad cases ran in the
CI run of the same commit (``make check``, 12 of 12 steps passed). ``make
views`` then rebuilt nothing, and the release run ended with::

   PASS  rebuilt      5 of 5 items passed, 4 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS nosing_cmb: 30 passed; not applicable: frozen, antenna, levels, faults

The tightest sign-off figures: setup +77.9 ps at SS on ``issued_count`` to
``credit_open`` (``lnk_clk``), +61.8 ps at FF on ``launch_ctl[2]`` to
``ftx_ctl3[2]``, and hold +2.5 ps at FF from ``scan_in[7]`` to a write-queue
entry's scan input, whose input delay is 0. ``make gate-timing``, added after
the run and run on the same layout rebuilt in the working build (DEF and SPEF
byte for byte the same), gave the gates' enables 137.3 ps of setup at SS and
85.8 ps of hold at FF at least.

Before and after
----------------

Figures of r11 come from its clean-checkout run (``runs/r11_release.rst``),
those of r12 from this one. Power groups and cells by class are from ``make
power-breakdown`` (``r11_release/power_breakdown.rst`` and
``r12_release/power_breakdown.rst``), hold buffers from ``make hold-classes``,
lane offsets from ``make lane-table`` and clock figures from ``make
clock-report``.

==================================== ============== ============== ==================
Figure                               r11            r12            Predicted saving
==================================== ============== ============== ==================
power, total                         251.5 mW       141.0 mW       106.1 mW
payload macros                       102.8 mW       24.7 mW        76.8 mW
lane FIFO macros                     46.9 mW        43.4 mW        3.3 mW
descriptor macros                    25.7 mW        2.8 mW         22.5 mW
per-active-macro estimates           39.2 mW        39.2 mW        0
registers                            19.0 mW        15.2 mW        3.8 mW
arbiter registers (age matrix)       3.0 mW         0.4 mW         2.6 mW
assembler registers (counts)         5.6 mW         4.7 mW         1.0 mW
configuration registers (settings)   0.5 mW         0.2 mW         0.2 mW
clock gates                          0.0 mW         0.5 mW         -0.3 mW
clock tree                           9.5 mW         6.9 mW         not predicted
logic                                4.9 mW         4.9 mW         not predicted
repair and port buffers              2.8 mW         3.2 mW         not predicted
hold buffers                         0.9 mW         0.2 mW         not predicted
cells: registers                     12,542         12,542
cells: clock gates                   1              60
cells: clock tree                    461            772
cells: logic                         37,796         39,342
cells: repair and port buffers       6,437          6,336
cells: hold buffers                  7,262          2,118
synthesized cells                    51,641         52,364
hold buffers: payload macro inputs   3,787          1,343
hold buffers: descriptor inputs      640            196
hold buffers: lane FIFO inputs       20             25
hold buffers: scan inputs            1,438          39
hold buffers: input ports            804            502
hold buffers: registers, other leaf  366            0
hold buffers: lane launch flops      208            13
hold buffers at the tree repair      3,617          1,723
hold buffers at global route         2,235          392
hold buffers in the routed ECO       1,410          3
setup slack, worst (sign-off)        +46.0 ps       +61.8 ps
setup, register paths at SS          +87.2 ps       +77.9 ps
hold slack, worst (FF)               +11.6 ps       +2.5 ps
core_clk skew, insertion             34.5, 322.7 ps 34.2, 326.4 ps
core_clk trunk, tree below           122.8, 199.8   124.9, 201.6
lnk_clk skew, insertion              12.2, 151.7 ps 33.4, 159.0 ps
lane clock spread                    5.5 ps         7.3 ps
port registers from the mean         14.6 ps        12.4 ps
lane offsets at SS                   -10.4, +2.4 ps -5.6, +11.5 ps
lane offsets at FF                   -6.6, +2.6 ps  -7.7, +9.4 ps
SLVT share                           5.4%           8.9%
static drop VDD, VSS                 1.80, 1.47%    1.67, 1.36%
==================================== ============== ============== ==================

Each register group's load rate in the workload is the toggle rate of its
gate's output against its clock's in the sign-off power run: the age matrix
loads in 4.7% of core cycles, the buffer counts in 18.5%, the settings in
0.07%, and the decode stage of release 1.0 in 82.7%. A payload macro is clocked
in 20.7% of cycles, a descriptor macro in 9.4%, a lane FIFO macro's write clock
in 87.4% and its read clock in 98.0%.

A count of the instances of r11 whose names begin with ``hold`` gives 7,297, but
35 of them are registers (``u_arbiter.holdoff`` and the crossings' ``hold``
registers). r11 had 7,262 hold buffers, so the target of half is 3,631.

Release 1.0
-----------

A clone of release 1.0's commit ``c0be44d`` built its layout and views again on
this machine after r12 (``make route views`` with ``PNR_THREADS=4``, 7 min
56 s), so that release stays buildable from its commit.

Not checked
-----------

- The macros' power and timing rest on their typical-only Liberty and the
  estimates of the limits, as in release 1.0. The macro saving rests on that
  Liberty charging an idle edge as much as an access.
- The DRC deck ran on a sample of the die's windows.
- ``scan_en``'s own timing to the gates' test enables is checked in no mode
  (design review, R36).
