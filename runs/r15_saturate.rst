r15: release 1.4, saturating error counts as a metal-only ECO with spare cells
==============================================================================

r15 builds release 1.4: both ``ERROR`` counts stop at 0xFFFF, made in metal
and vias on release 1.3's routed database with the spare cells that release
1.3 placed. r15a to r15c were trials of the ECO stage in the working build,
each on the routed database of release 1.3 as make rebuilds it (its DEF equal
to run r14's). r15 is the clean-checkout run of commit ``1312150`` with an
empty build folder: ``make signoff SIGNOFF_FLAGS=--record``, which signs off
release 1.3's configuration and the ECO configuration, ``make views
eco-views`` and ``signoff run signoff/nosing_cmb_eco.toml --release``, then
``make eco-lane-doc RUN=r15``, ``make eco-change-picture eco-spare-picture``,
``make eco-hold-classes RUN=r15``, ``make eco-power-breakdown POWER_RUN=r15``
and ``make eco-plan-doc``. The checkout stood beside the locked limits, so the
lock check compared them.

.. image:: r15_release/change.png

The picture shows the 28 spares that the change took and the 70 nets that it
routed again, with the other spare cells and the cells on those nets, around
the error count registers (``make eco-change-picture``). The taken spares sit
in three groups, ``spare_config_1`` and ``spare_config_2`` west and north of
the counts and ``spare_ingress_4`` among them.

Plan before the stage
---------------------

``make eco-plan`` compares release 1.3's synthesized netlist with that of the
patched copy (``tools/eco_points.sh``): 64 ends differ, the 32 count bits and
bits 0 to 31 of the completion data, and the patched netlist adds the two
flags. ``eco/plan.py`` maps the change onto spares of release 1.3's routed
netlist, checks the new logic through the cells' Liberty functions over every
value of a count, its event and its flag, and writes the ECO plan of release
1.4 among the generated documents. Spares taken, by type: 5 ``NOR2x1``, 5
``AOI22x1`` and 2 ``AOI21x1`` as NOR2 with joined inputs, 4 ``NOR3x1``, 2
``NAND3x1``, 4 ``NAND2x1``, 2 ``OAI21x1``, 2 ``INVx1`` and 2 ``DFFHQNx1`` of
the core clock. Each lies within 20 um of every pin it joins, 15.8 um at most.
Nets: 28 new, 34 joined (count bits, the events, bit 0), 8 tie nets cut, 70 to
route. Left within reach of both counts: one ``NOR3x1``, one ``NAND2x1``, no
``NOR2x1`` or ``AOI22x1``.

Trials
------

The first plans gated each event with a 16-input AND of its count, built from
spares in front of the adders' carry chains. The flow's timing of the changed
paths (which reads about 18 ps below sign-off on register paths) ruled them
out:

- r15a: the adder's own AND of bits 0 to 13 (a net 13 gates deep) and a
  ``NOR3x1``, ``NOR2x1`` and ``INVx1`` a count, 6 spares. The read data missed
  setup at SS by 359.0 ps (``u_config.cpl_data[31]``).
- r15b: a three-level tree of spares a count (NOR terms of the QN outputs,
  two ``NAND3x1``, an ``OAI21x1``). With the adder's AND of bits 0 to 4 for the
  address count (three gates, 146 ps from the clock through an ``OR4x1``),
  18 spares, the address paths kept +7.4 ps. Keeping the five ``NOR3x1`` within
  reach for the address count and building the length count's last four bits
  from two ``NAND2x1`` and a NOR (21 spares) left +25.8 ps and +9.0 ps.
  Release 1.3 had +202 ps and +228 ps on these paths, and 112.0 ps on
  ``core_clk`` in the flow. The x1 spares, with wires of 10 to 16 um between
  groups, add about 150 ps to a path that the carry chain already makes long.
- r15c: the flag registers (specification, Error counts). A count reads 0xFFFF
  only after 0xFFFE or 0xFFFF, so the full term is bit 0 and a flag holding the
  AND of bits 15 to 1 from the cycle before, and the event passes one
  ``OAI21x1``. 28 spares. The changed paths kept +120.1 ps setup at SS and
  +40.6 ps hold at FF, and ``core_clk``'s worst setup at SS stayed at 111.9 ps
  (112.0 before). Sign-off's frozen, equiv and rtl checks passed on it.

The RTL patch took the flag with r15c. Review finding R55 then added the
changed paths' margins to the stage (58.3 ps setup at SS, 8 ps hold at FF), and
R56 moved the ``NOR3x1`` cells to the end of the NOR2 choices, which changed
which spares the plan took but no timing figure above by more than 1.1 ps.

Review before the stage
-----------------------

The change plan (RTL patch, the generated plan, the plan and stage scripts,
the ECO configuration and the specification's sections) was reviewed by a
reviewer with no part in the plan, once the plan and trial r15c stood. The five
findings are R54 to R58 in the review table. The two serious ones:

- R54: the bench and model still expected the counts to wrap, and nothing but
  the equivalence to the patched RTL stood behind the flag. The bench and
  model patches now test saturation (``test=error_wrap``), ``make
  bench-wrap-bad`` shows release 1.3's RTL failing that run, and
  ``formal/error_flags.sby`` proves each flag with bit 0 equal to the AND of
  its count from the first cycle after a core reset, with free inputs.
- R55: the ECO configuration held only the frozen figures. It now holds the
  release's setup, hold and power targets as goals, and the stage stops on a
  changed path under 58.3 ps of setup at SS or 8 ps of hold at FF.

The minor ones made the reach check say what it passes on a changed layout
and list what is left, kept the NOR3 cells for later changes (R56), stated
that the flags are outside scan and that patterns are generated again (R57),
and made the plan's function check and the stage stop rather than print (R58).

Bench, model and proof
----------------------

``test=error_wrap`` of release 1.4's bench drives each count to 0xFFFF with
65,535 length and 65,535 address errors among normal messages, reads
``ERROR`` 32 times on the beat right after a one-beat length error (the bench
confirms from the ports that each read was decoded with the error pending),
holds the counts at 0xFFFF through 600 mixed steps, clears them with a write
right behind a length error, and counts again from 0. An address error can
never be pending when a read of ``ERROR`` is decoded, since a bad read holds
the next read until its completion has gone, so the pending case is the length
count's. Release 1.3's RTL fails the run at the first read past 0xFFFF
(``make bench-wrap-bad``)::

   [150871.316 ns] ERROR read of 0x006 returned 0x00000000ffff0000, expected 0x00000000ffffffff
   PASS release 1.3's RTL fails test=error_wrap at the first ERROR read past 0xFFFF

The flag proof ran in under a second on ``abc pdr``. Its bad case takes the
length flag as the OR of bits 15 to 1 and fails at step 6.

Mutant 24
---------

The request asked for run r14's argument on mutant 24 (bit 6 of the arbiter's
held-buffer count stuck at 0) to be proved. It is false. The count is read
only through the ``loaded`` register, so the close at cycle t+1 uses the count
of cycle t, which can be 64: in cycle t the batch that finished just before is
still counted, since its release lowers the count at the next edge. With
fence-heavy traffic every batch is its own epoch, and the one-cycle lag of
eligibility after the oldest epoch moves on leaves nothing eligible in cycle
t+1. A probe build of the bench (outside the repository) with round-robin
traffic over 32 destinations, fences on 40 to 95% of messages and full credit
found the case 30 times in 94 us (seed 1):

===================== =========================================================
Cycle ends at (ns)    What happens
===================== =========================================================
5955.212              64 held, count 63; the drain issues the last read of
                      b51 (epoch 99); the arbiter picks b11, the only buffer
                      of epoch 100
5956.104              count 64, b51 released, b11 taken, nothing ready
5956.996              count 63, nothing ahead, nothing ready (oldest epoch
                      100 to 101), drain low, no hold-off, stall window open:
                      ``loaded`` 1 in the RTL, 0 in the mutant
5957.888              RTL: dry mode, no pick; the mutant picks
5958.780              RTL: the oldest filling buffer is closed
===================== =========================================================

The lane pins of the RTL and the mutant first differ at 13,300 ns (a
one-message batch for destination 1 against one for destination 21). Seeds 2
and 3 found the case 12 and 21 times, and seed 3's pins differ from 60,106 ns.
A bounded proof with the real ingress, configuration, assembler, arbiter,
queue mirror, drain and FIFO write side had not reached the counterexample's
depth (about 70 cycles) after 5 minutes.

The bench passes on both, because the reference model accepts any legal
batching. A bench case that catches the mutant must know the core cycle in
which a dry-link close is due, which the pins do not show within the lane
FIFO's crossing, and the specification does not state the cycle-exact facts
that a model of it would need (no pick in the cycle after the rule fires, the
drain's wait for FIFO room, the close's own latency and the hold-off's start,
the eligibility lag's reference edge, the ingress timing under back-pressure).
No case was written, so mutant 24 survives and is not equivalent. Sign-off's
mutant check on the ECO configuration gives 28 of 30 with survivors 22 and 24,
as before.

Sign-off from a clean checkout
------------------------------

Commit ``1312150`` was cloned into an empty folder beside the locked limits,
with an empty build folder and an empty home folder:

- ``make signoff SIGNOFF_FLAGS=--record``: release 1.3's configuration ended
  ``SIGNOFF PASS nosing_cmb: 29 passed``, and release 1.4's ``SIGNOFF PASS
  nosing_cmb_eco: 30 passed``. Every own check passed on both layouts, with
  its bad case where it has one, and both power breakdowns matched the
  sign-off's total (exit 0, 66 minutes).
- ``make views eco-views`` rebuilt nothing.
- ``signoff run signoff/nosing_cmb_eco.toml --release`` (24 minutes)::

     SIGNOFF PASS nosing_cmb_eco: 31 passed; not applicable: antenna, levels, faults

The frozen check of that run::

   frozen: base_layers 0 changes, ports 0, pins 0, pin_order 0, outline 0, clock_tree 0
   goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 70 (at most 70)
          setup_slack_func_SS_ns 0.063293 (at least 0.0583), setup_slack_func_FF_ns 0.059496 (at least 0.0545)
          hold_slack_func_FF_ns 0.006585 (at least 0.0023), power_mw 141.47 (at most 144)

``runs/r15_release/signoff_excerpts.txt`` holds more. The changed paths, one
corner a session on the flow's extraction (``make eco-change-paths``, in
``runs/r15_release/change_paths.txt``): worst setup +120.1 ps at SS and
+474.8 ps at FF (``address_event_n`` to ``u_config.cpl_data[31]``), worst hold
+92.2 ps at SS and +40.6 ps at FF (to ``u_config.address_errors[1]``). The flag
inputs have at least 581 ps of setup at SS.

Clean clones of ``9a9b0ff`` (release 1.3, ``make route views``, 493 s),
``c73deb6`` (release 1.2, ``make route eco-route views eco-views``, 798 s),
``b8b7eaf`` (release 1.1, 639 s) and ``c0be44d`` (release 1.0, 374 s) built
their layouts and views again beside this run, four threads each, each ending
with exit 0.

Before and after
----------------

r14 is release 1.3's clean-checkout run. Timing figures are sign-off's, with
OCV. Release 1.3's configuration gave r14's figures again in this run.

====================================== =================== ===================
Figure                                 r14 (release 1.3)   r15 (release 1.4)
====================================== =================== ===================
Setup, worst, SS (func)                +63.3 ps            +63.3 ps
Setup, worst, FF (func)                +59.5 ps            +59.5 ps
Setup to a register, SS (func)         +113.6 ps           +113.2 ps
Setup, worst, shift SS and FF          +346.3 ps, +428.3   +346.3 ps, +428.3
Hold, worst, SS                        +20.9 ps            +20.9 ps
Hold, worst, FF                        +6.5 ps             +6.6 ps
Changed paths, setup SS, hold FF       none                +120.1 ps, +40.6 ps
``core_clk`` skew, insertion           56.4 ps, 338.8 ps   56.4 ps, 338.8 ps
``lnk_clk`` skew, insertion            35.2 ps, 167.0 ps   35.2 ps, 167.0 ps
Lane offsets, SS                       -7.3 to +6.9 ps     -7.3 to +6.9 ps
Lane offsets, FF                       -10.1 to +3.7 ps    -10.1 to +3.7 ps
Lane clock spread                      8.1 ps              8.1 ps
Port registers from the mean           24.4 ps             24.3 ps
Power in the workload                  141.471 mW          141.472 mW
SLVT share                             8.0%                8.0%
Static drop, VDD and VSS               1.67%, 1.36%        1.67%, 1.36%
Registers                              12,542              12,544
Synthesized cells                      51,699              51,900 (ECO copy)
Cells after layout                     61,266              61,266
Spares free                            1,195               1,167
Hold buffers                           2,237               2,237
Coverage, lines and branches           99.75%, 99.11%      99.75%, 99.11%
Mutants, main draw and control         28 of 30, 20 of 20  28 of 30, 20 of 20
====================================== =================== ===================

r14's record gave the FF lane offsets as -9.4 to +3.7 ps. Lane 0 reaches
-10.1 ps at FF in both configurations of this run, on the same layout as r14
(its DEF is byte for byte r14's), so that figure was misread then. The
register-path figure of r14's record (+130.1 ps) was not the sign-off's
``setup/func/SS`` item, which is +113.6 ps on release 1.3 in this run.

What failed or went unchecked
-----------------------------

- Mutant 24 survives (above): the target of catching it is unmet, and run
  r14's argument that it was unreachable was wrong.
- No scan patterns were generated. The flags are spare flops outside the scan
  chains, and release 1.3's patterns do not hold for release 1.4 (R57).
- The workload has no length or address errors, so the sign-off's power gives
  the spares taken no switching; their share stays at 0.24 mW with the rest.
- The plan has no timing of its own before the stage. The changed paths' slack
  comes from the stage on the routed database (trials above), bounded there.
- The DRC deck ran on 128 of the die's 637 windows, as in every release.
