r13: release 1.2, ``ERROR`` cleared by a write, as an ECO on release 1.1
=========================================================================

r13 makes the change of release 1.2 (interface, Configuration; specification,
Error counts) on release 1.1's routed database. The RTL, bench and reference
model of release 1.1 stay frozen, and ``eco/`` holds the change as three
patches that make applies to a copy in ``build/eco/src``. The copy is
synthesized with the frozen synthesis script, the changed logic is carried into
release 1.1's final database by the ECO stage ``eco/change.tcl``, and the
result is signed off by ``signoff/nosing_cmb_eco.toml``. r13a to r13d were the
trials of the ECO stage in the working build. r13 is the clean-checkout run of
commit ``c73deb6`` with an empty build folder: ``make signoff
SIGNOFF_FLAGS=--record`` (both configurations), ``make views eco-views`` and
``signoff run signoff/nosing_cmb_eco.toml --release``, then ``make
eco-lane-doc RUN=r13``, ``make eco-change-picture`` and ``make eco-hold-classes
RUN=r13``. The checkout stood
beside the locked limits, so the lock check compared them.

.. image:: r13_release/change.png

The picture shows the cells that the ECO added, alone on their rows (``make
eco-change-picture``). Most sit beside the configuration unit's counters; the
decode cells on the left sit beside the decode stage's address flops, which
feed them.

Review before the RTL patch
---------------------------

The changed interface and the ECO plan were reviewed before the RTL patch was
written, by a reviewer with no part in the change, with a directed bench of
seven cases on a copy of the planned RTL. The eleven findings are R37 to R47 in
the review table. The four serious ones shaped the ECO: the bench and model
needed patches of their own (R37), no frozen run had an error in flight at the
clear (R38), a structural comparison of the two netlists marked most of the
design as changed (R39), and the removed cells needed the frozen check's
``except`` list (R40). The RTL patch is the plan's, unchanged.

Derivation before the run
-------------------------

Synthesis of the patched copy gave 51,884 cells against release 1.1's 52,364
and restructured logic far from the change: 11,691 register inputs differ from
release 1.1's netlist in the structure of their cones. The changed registers
are therefore found by an equivalence run of the two netlists with registers
paired by name (``make eco-plan``), which lists 33: the 16 length error bits,
the 16 address error bits and ``address_event``. From the cones of those 33 in
the new netlist, ``eco/cones.py`` takes every net whose cone the routed
database already has, and adds the rest::

   changed ends: 33
   cells added: 142 (AND2 10, AND3 10, AND4 6, AND5 4, AO21 7, AO32 36, AOI21 4, INV 24,
                     NAND2 6, NOR2 9, OA21 8, OA211 2, OA33 2, OR2 9, OR3 3, OR4 1, XOR2 1)
   cells removed: 92
   nets taken from the routed database: 79

The reused nets come from the routed database's netlist and not from release
1.1's synthesized one (r13a below). The cells removed are the old next-state
logic that only the 33 registers used.

The ECO stage
-------------

``eco/change.tcl`` reads release 1.1's final database, starts an incremental
global route, creates the planned cells and nets, connects each changed
register's ``D`` to its new logic, and removes every gate of the old cones whose
outputs then drive nothing. New cells start at the mean of the cells they
connect to, the fill around them is cleared, and every start cell is locked
while they are legalized. Setup, hold and slew repair may touch only the new
cells and the nets that the change touched: every other instance and net is
``dont_touch``. The nets whose pins changed lose their wires, and the
incremental global route and the detailed router wire them again. Fill goes
back under the prefix ``ECO_FILL_`` (``eco/fill.tcl``), and the frozen final
stage extracts and writes the views.

- r13a: nets reused by their driver's name in release 1.1's synthesized
  netlist. Sign-off's ``equiv`` failed on ``u_config.address_event``: the
  flow's repair had built an inverter pair from the synthesized inverter
  ``_058646_``, so the net ``_019081_`` that it drives carries the complement
  of synthesis's. The plan now reuses only nets of the routed database's own
  netlist (``build/flow/final.v``) whose cones match. The counter logic also
  came 29.4 ps from the clock at SS in the flow's timing, a chain of RVT gates
  from synthesis that the repair, aiming at 30 ps, did not improve.
- r13b: the repair of the new cells aims at 90 ps of setup, since the register
  paths of the start had 77.9 ps at sign-off: the flow's ``core_clk`` setup at
  SS came back to 106.3 ps, as before the change.
- r13c: the repair's own legalization of one new buffer shifted 3,631 start
  cells by one site, and the incremental route then took the wires off 5,979
  nets. The start cells now stay locked from the first legalization to the
  last.
- r13d: no start cell moved or resized. ``signoff run --only
  frozen,equiv,slack,electrical,clocks,goals`` passed every check it ran.

In the clean run the stage took 31 s on eight threads, its detailed route
included, and the patches, synthesis, plan, stage, fill, final stage and GDS
together took 55 s. It wrote
what it added, removed, resized, moved and rerouted to
``build/eco/flow/reports/change_*.txt``::

   removed 92 dead cells
   cells added 142, removed 92 (92 of 92 planned), resized 0, moved 0, nets rerouted 256

The 142 added cells are 138 of the plan and four from the repair (two slew
buffers and two cells of a rebuilt gate, which replaced four planned ones). 70
of them are SLVT, where the repair met its 90 ps. 5,229 fill cells were cleared
around the new cells before they were legalized and 489 around the repair's
cells. The router also rewired some neighbours of the touched
nets: sign-off counts 360 rerouted nets against the stage's 256.

Sign-off
--------

The clean checkout of ``c73deb6`` gave, from ``make signoff
SIGNOFF_FLAGS=--record``::

   SIGNOFF PASS nosing_cmb: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS nosing_cmb_eco: 30 passed; not applicable: antenna, levels, faults, record

and from the release run on the ECO configuration, which read the
``runs/signoff.csv`` that the first run had written::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS nosing_cmb_eco: 31 passed; not applicable: antenna, levels, faults

A first clean run, of commit ``9c56d53``, signed off both configurations and
passed the release run (31 passed), but ``make power-breakdown`` failed on
release 1.2: the 138 gates named ``eco*`` fell in no group of the breakdown.
They now count as logic in a subgroup of their own (commit ``c73deb6``), and the
clean run was made again on that commit. Its layout and sign-off figures equal
the first run's.

The frozen check on release 1.2::

   PASS  frozen       7 of 7 items passed, 300 s
           note: placement: frozen.except allows 92 changes
   PASS  goals        4 of 4 items passed, 0 s
           note: nets_rerouted = 360, with no bound

with ``cells_added`` 142, ``cells_removed`` 92, ``cells_resized`` 0 and
``cells_moved`` 0 in its report.

Every own check passed on both layouts (reset check on the RTL and netlist,
scan shift, clock report, lane table, cell mix, Liberty check, hold classes,
power breakdown), each with its bad case. The power breakdown
(``runs/r13_release/power_breakdown.rst``) puts the 138 gates of the plan at
0.003 mW, and the whole block at 141.060 mW against r12's 141.046 mW. The hold
classes (``runs/r13_release/hold_classes.rst``) find no hold buffer added or
removed by the ECO.

Before and after
----------------

r12 is release 1.1's clean-checkout run. Both timing figures are sign-off's, in
the functional mode, with OCV.

==================================== =================== ===================
Figure                               r12 (release 1.1)   r13 (release 1.2)
==================================== =================== ===================
Setup, worst, SS                     +64.9 ps            +64.9 ps
Setup, worst, FF                     +61.8 ps            +61.8 ps
Setup into the 33 changed registers  +168.6 ps (SS)      +172.6 ps (SS)
Hold, worst, SS                      +18.2 ps            +18.2 ps
Hold, worst, FF                      +2.5 ps             +2.3 ps
Hold into the changed registers      +21.8 ps (FF)       +21.8 ps (FF)
``core_clk`` skew, insertion         34.2 ps, 326.4 ps   34.2 ps, 326.4 ps
``lnk_clk`` skew, insertion          33.4 ps, 159.0 ps   33.4 ps, 159.0 ps
Lane offsets, SS                     -5.6 to +11.5 ps    -5.6 to +11.5 ps
Lane offsets, FF                     -7.7 to +9.4 ps     -7.7 to +9.4 ps
Lane clock spread                    7.3 ps              7.3 ps
Port registers from the mean         12.4 ps             12.0 ps
Power in the workload                141.0 mW            141.1 mW
SLVT share                           8.9%                9.0%
Static drop, VDD and VSS             1.67%, 1.36%        1.67%, 1.36%
Cells after layout                   61,170              61,220
Synthesized cells                    52,364              51,884
Hold buffers                         2,118               2,118
==================================== =================== ===================

The worst hold at FF stays on the same endpoint, a scan input of a payload
write-queue entry far from the change (``u_west.g_bank[1].u_queue.entry[0][58]``),
and lost 0.17 ps. The clock tree was kept, so every clock figure is unchanged
but the port register nearest the mean, which the SDC picks anew.

Tests of the change
-------------------

The bench patch adds the clear cases to ``+test=config``, each checked against
the patched reference model with exact counts: write then read, an error on the
beat just before and just after the write with a gap of 0 to 3 cycles, two
writes back to back, a read held by ``cpl_ready`` ahead of the write, write
data of all ones and zeros, writes to the read-only and unlisted addresses, a
random mix under back-pressure, the write as the first packet after a core
reset, and the write while a link or a credit reset alone is asserted in
traffic. On release 1.1's RTL the config run fails with 193 errors, every new
case among them. On the patched RTL all ten runs pass in Verilator (10.4 s of
simulation together) and in the four-state simulator.

Sign-off's function checks on the ECO configuration: lines 99.75%, branches
99.11%, mutants 28 of 30 and 20 of 20. The draw put one mutant in the
configuration unit (``readable``), which was caught. The survivors are 22 and
24 of release 1.1, outside the change. A second draw (``--seed 2``), outside
sign-off, gave 27 of 30 and 18 of 20, its two mutants in the configuration unit
caught. Since no draw reached the clear itself, three wrong versions of it were
run by hand: the clear keeping a pending length error (5 errors), the same for
address errors (9 errors), and a decode of the low address byte only (25
errors). Each failed the config run.

CI and earlier releases
-----------------------

``make check`` on a clean clone of commit ``8470472`` with an empty home folder
passed all 18 steps in 12 min 21 s, the source checks and the layout steps side
by side. Clean clones of release 1.1 (``b8b7eaf``) and release 1.0
(``c0be44d``) built their layouts and views again with ``make route views`` on
four threads, in 552 s and 406 s.

Not checked
-----------

- A count that wraps before a clear (65,536 errors) is not run.
- ``make gate-timing`` was removed in this release: sign-off's setup and hold
  checks time every clock gate's enable pin.
- The ECO's timing repair aimed at 90 ps on the new cells alone, and reported
  that it could not repair the rest, which it may not touch (the lane outputs
  at 45.6 ps in its estimate).
