r19: release 1.8, the dry-link close fix on a new base
======================================================

r19 builds release 1.8: the fix of R71 in the arbiter, later hold passes in
the routed ECO, the derivative's own cell ``nosing_cmb_wide`` and spare reach
after detailed placement, on new layouts of both designs. r19a to r19g were
trials on the way (below). r19 is the clean-checkout run of commit
``bfb5c7a`` with empty build and home folders, beside the locked limits:
``make signoff SIGNOFF_FLAGS=--record`` (both designs, with the own checks,
the power breakdown and the decap power of each), ``make views`` and ``make
WIDE=1 views``, ``signoff run --release`` on both configurations one after
the other, and beside them for each design ``make lane-doc RUN=r19``, ``make
spare-picture``, ``make hold-classes RUN=r19``, ``make power-breakdown
POWER_RUN=r19`` and ``make congestion-map``. The routed designs of r19 equal
those of trial r19g, DEF for DEF.

.. image:: r19_release/wide_final_small.png

The routed derivative of r19 (``runs/r19_release/wide_final_small.png``, and
``base_final_small.png`` for release 1.5), the flow's ``final.png`` scaled to
half with ImageMagick.

R71, test first
---------------

The close model of ``test=batching`` no longer follows the stale age: in the
cycle a buffer opens, it is no candidate for a dry-link close. It counts the
dry modes that meet an open, those in which the opened buffer is the oldest by
its previous open, and those of these in which another buffer is filling. A
new phase after a core reset (fill 16, no age close) sends one message to
each of destinations 1 to 20, fills two buffers of destination 0, and then
opens one-message buffers nine core cycles apart, so that they meet every
cycle of the dry-link close's rhythm. The phase fails if it meets no such
close. It met 5 of them at 64 and at 32 buffers and in the derivative.

With the testbench committed first (``2cfad7f``) and release 1.7's RTL, the
run failed at the first such close in both designs::

   [89832.330 ns] phase: dry-link closes in the cycle of an open
   [90182.650 ns] ERROR close model: batch 8 at the pins is destination 25 with messages 10810, predicted destination 6 with messages 10786
   BENCH FAIL 1 errors, first: close model: batch 8 at the pins is destination 25 with messages 10810, predicted destination 6 with messages 10786

The fix (``016e22d``) leaves the opened buffer out of the dry-link candidates,
and the same run passed. ``make rtl-equivalence`` proves the sources with the
fix taken out through ``tests/rtl_release_1.8_out.patch`` equal to release
1.5's (4,130 points in both directions); without the patch the proof fails at
``u_west.g_desc[0].u_desc.u_macro.ce_in``. CI now also runs ``make
bench-r71-bad``, which builds the bench on the RTL with the fix taken out and
expects the error above (R81).

Sign-off's mutant check on the fixed RTL first left mutant 8 surviving in
release 1.5's draw (9 in the derivative's), beside 22: bit 2 of descriptor
bank 6's write-queue slot enable inverted, ``rtl/cmb_write_queue.v`` line 75.
Its writes are lost only when three or more wait in that queue. A phase of
``test=batching`` (``b6eb9ac``) now sends a 32-message batch, whose four header
reads hold every descriptor bank, and puts the seventh messages of four
buffers behind them back to back at eight starts, so bank 6's queue holds
three or more writes. A copy of ``rtl/`` with the mutant fails it at seeds 1,
2 and 37, and the RTL passes.

Hold after routing
------------------

The routed ECO sizes the clock buffers on extracted wires, reads the
constraints again, repairs setup under 40 ps and hold under 12 ps, and routes
the touched nets again. Each later pass extracts the design again, reads the
constraints again and repairs the endpoints under 12 ps with the cells that
were already placed locked. The router's own messages count the nets whose
wires a pass removed: those the repair changed and those whose pins moved.

===========  ====  ==================  ==========  ==============  =================
Design       Pass  Endpoints under 12  Buffers     Nets changed    Nets with moved
                   ps at SS or FF      (resized)                   pins
===========  ====  ==================  ==========  ==============  =================
Release 1.5  1     936                 932 (30)    886             477
Release 1.5  2     8                   11          12              0
Release 1.5  3     0                   -           -               -
Derivative   1     893                 911 (49)    884             1,283
Derivative   2     16                  19 (5)      19              8
Derivative   3     0                   -           -               -
===========  ====  ==================  ==========  ==============  =================

The setup repair found nothing under 40 ps in release 1.5 and resized 6 cells
in the derivative. The flow's final report reads FF hold +12.0 ps in release
1.5 and +12.1 ps in the derivative (+12.047 and +12.053 ps, read again from
``final.odb`` and ``final.spef`` with no endpoint under 12 ps), and sign-off
reads +9.2 ps and +9.4 ps. The hold classes follow each pass: release 1.5
holds 2,084 hold buffers (budget 2,796), 730 of them on SRAM inputs (budget
2,169), and the derivative 2,331 (budget 2,677), 554 of them on SRAM inputs
(budget 997). Of the second passes' buffers, 3 of 11 (release 1.5) and 7 of
19 (derivative) stand before endpoints that already met the margin (R80).

Trials
------

Each trial built both designs from the stage that its change touched. Figures
are the flow's final report (SS setup, FF hold).

=====  ==========================================================  ================  ================
Trial  Change                                                      Release 1.5       Derivative
=====  ==========================================================  ================  ================
r19a   the three changes on release 1.7's flow                     +31.0, +12.0      +27.4, +12.0
r19b   every hold repair keeps the routed setup margin (R72)       +39.9, +12.0      +42.8, +12.0
r19c   lane spare flops on the lane leaves (R79)                   +7.6, +12.1       +48.4, +12.0
r19d   setup repair on extracted wires in the routed ECO           +37.4, +12.1      +48.4, +12.0
r19e   constraints read again after the ECO's clock sizing (R73)   +35.3, +12.1      +47.8, +12.0
r19f   gate taps of one tree net three rows apart                  +38.6, +12.0      +30.8, +12.0
r19g   the routed ECO's setup repair aims at 40 ps                 +38.6, +12.0      +39.8, +12.1
=====  ==========================================================  ================  ================

- r19a: sign-off's ``slack`` on release 1.5 read +32.1 ps setup and +8.1 ps
  FF hold. In the derivative the close fix's path was the worst, at
  +27.4 ps: ``open_buffer[0]`` to ``dry_valid`` behind a ``BUFx2`` of 42.5 ps
  that the global-route hold repair had put on the register's net. The path
  read +35.4 ps after that repair and above +52 ps before it.
- r19b: with ``-setup_margin`` on every hold repair, the derivative's worst
  path became the age matrix write at +42.8 ps, with 2,277 hold buffers
  against 2,377.
- r19c: with the lane spare flops on the lane leaves, every stage from the
  clock tree on ran again, and in release 1.5 a payload macro address
  (``u_east.r_valid`` to ``u_east.g_bank[3].g_lane[3].u_payload``, behind
  three hold buffers) read +41.0 ps at global route and +7.6 ps routed.
- r19d: the routed ECO repairs setup under 30 ps on extracted wires before its
  hold repair. It resized 8 cells in release 1.5 (+37.4 ps) and found nothing
  to do in the derivative. The later hold passes move no cells in repair
  (R74).
- r19e: the ECO reads the constraints again after its clock sizing, so its
  first pass repairs against the budgets that sign-off sees. The derivative's
  second pass fell from 25 endpoints to 6. A clean-checkout run of commit
  ``6d748b4`` signed off release 1.5 on this layout (SIGNOFF PASS, setup
  +43.1 ps at SS, FF hold +9.8 ps), but sign-off read 2.87% of static drop on
  ``VDD`` against 1.67% in r18. The worst point was ``clock_gate_tap_59``:
  eighteen gates had chosen ``clknet_3_0_0_core_clk_root``, and sixteen of
  their taps stood within about 3 by 1.6 um beside its driver and a macro.
  That run was stopped in the derivative's sign-off.
- r19f: the taps of one tree net go three rows apart. No 5 um square holds
  more than seven. Every stage from the clock tree on ran again, and the
  derivative's age matrix write from ``u_core.u_assembler.open_buffer[2]``
  read +46.1 ps at global route and +30.8 ps routed, just over the ECO's
  setup margin of 30 ps.
- r19g: the ECO's setup repair aims at 40 ps. It resized 6 cells in the
  derivative. r19g is the release's flow, and r19 reproduced its layouts.

Cell names
----------

``make views`` wrote every view of both designs and checked their names::

   PASS 10 views name nosing_cmb
   PASS 10 views name nosing_cmb_wide

The ten are the GDS top cell, LEF macro, both netlists' modules, both mode
SDCs' design and the four Liberty cells. Sign-off's ``rebuilt`` check found
the committed ``views/nosing_cmb*`` and ``views/wide/nosing_cmb_wide*`` equal
to the built ones in both configurations. Release 1.5's LEF abstract is the
file of release 1.7.

Spares and lane leaves
----------------------

Detailed placement added no spare group in either design: after repair and
legalization every register lay within 20 um of each spare type. On the final
layouts release 1.5 holds 1,237 spare cells in 80 groups (1.95% of 63,374
placed cells) and the derivative 1,152 in 75 (1.85% of 62,388), and ``make
spare-reach`` passes on both (0.73% and 1.72% of the registers under the
73.7 ps that 20 um needs; the derivative's limit is 5%). Two spare flops a
lane join each lane leaf in both designs (``ftx_clk0: 68 launch flops, 2
spare flops and the forwarded clock on ftx_clk0_leaf_net``).

Sign-off
--------

Both configurations ended ``make signoff SIGNOFF_FLAGS=--record`` with
SIGNOFF PASS (29 checks passed each), and every own check of both designs
passed, the power breakdowns matching sign-off's totals (145.086 mW and
132.206 mW). The release runs then ended with SIGNOFF PASS for both (30 checks passed each; not applicable: frozen, antenna, levels, faults). Excerpts are in
``runs/r19_release/signoff_excerpts.txt``. The layout pictures, the hold
classes (``make hold-classes RUN=r19``) and the power breakdowns (``make
power-breakdown POWER_RUN=r19``) of both designs are in ``runs/r19_release/``.

Coverage is 99.75% of lines and 99.11% of branches in both designs. In
release 1.5's draw only mutant 22 survives (29 of 30) and the control draw is
20 of 20. The derivative's draws changed with its instance names, and they
now leave survivors that release 1.5's draw does not contain:

- main draw, 29 of 30: mutant 7, ``entry_valid[0]`` of the queue mirror's
  descriptor queue of bank 7 stuck at 0 in the shift of a pop
  (``rtl/cmb_write_queue.v`` line 39);
- control draw, 15 of 20 (bar 70%): mutant 92, ``!link_reset`` stuck at 1 in
  the link's sent count (``rtl/cmb_link_pacing.v`` line 57); mutant 96,
  ``~r_header`` stuck at 1 in the mirror's payload busy flag
  (``rtl/cmb_queue_mirror.v`` line 77); mutants 97, 104 and 106 on the
  assembler's ``sel_held_two`` term (``rtl/cmb_assembler.v`` line 114).

The target of mutant 22 as the only survivor in either draw and a control of
20 of 20 is therefore met in release 1.5 and missed in the derivative. After
the run, commit ``07886db`` added a phase to ``test=reset`` that stops the
credits after each of eight link resets in traffic and requires the whole
credit window to be used. A copy of ``rtl/`` with mutant 92 on that instance
fails it::

   [33052.150 ns] ERROR link stopped with 7 of 6656 credits unused after a link reset in traffic

and the RTL passes it at 64 and 32 buffers in release 1.5 and at 64 buffers
in the derivative. Sign-off's whole run has not seen this phase; CI's source
checks on ``e3d5458``, which run sign-off's mutant check, caught mutant 92
there and left the derivative's control draw at 16 of 20. Mutant 7
loses the second entry of the mirror's bank 7 descriptor queue on a pop,
which shows at the pins once two descriptor writes wait in that queue during
a header read; mutants 97, 104 and 106 let a destination that holds two
buffers take a third, which the pins show only while the lane FIFO is full.
No test was written for these four. Mutant 96 makes the mirror count bank 5's
payload queue busy during header reads, which by reading adds stalls only;
no proof was made.

Bench
-----

Sign-off's bench ran the twelve runs of each design's configuration at 64
buffers, 17 of 17 items passed in each, in 17.8 s and 21.0 s of simulation.
``make bench32`` and ``make WIDE=1 bench32`` passed 12 of 12 each, on the
working tree of the release sources (the clean checkout's own ``bench32`` was
not run). ``link_beats_pct`` is 100.000 and ``latency_ns`` 9.580 in every
configuration.

Release 1.7 built again
-----------------------

A clean clone of ``6bc9d61`` ran ``make route views`` and ``make WIDE=1 route
views`` (exit 0, 8.9 and 9.3 minutes). Both ``final.def`` files and both LEF
abstracts are byte for byte those of run r18.

CI
--

``.ci/run`` (``make check``) ran on clean clones with an empty home folder,
alone on the machine. On ``e3d5458`` it took 28 min 37 s and failed one of its
33 steps, ``checks-bad``: the spare reach's margin case, 60 ps more
``core_clk`` setup uncertainty, left only 3.79% of release 1.5's registers of
r19 under the 73.7 ps that 20 um needs, so the check passed its bad input.
The case now takes 80 ps (8.69%, and 21.52% in the derivative), and the
batching run with the close fix taken out moved from the end of the sources'
stream to the end of the derivative's. On ``7f17494`` CI passed all 33 steps
(12 of the sources, 10 and 11 of the two designs' layouts) in 22 min 13 s.
Its sign-off source checks caught control mutant 92 of the derivative with
the later reset phase (control 16 of 20).

Before and after
----------------

``scripts/run_compare.py`` wrote both tables from the sign-off reports and
the own checks' logs of runs r18 and r19 (setup and hold are sign-off's, for
each mode and corner).

Release 1.5:

================================  ============  ============
Item                              r18           r19
================================  ============  ============
Setup func SS (ps)                +34.8         +40.0
Hold func SS (ps)                 +25.3         +23.3
Setup func FF (ps)                +59.2         +58.6
Hold func FF (ps)                 +7.9          +9.2
Setup shift SS (ps)               +122.8        +335.2
Hold shift SS (ps)                +25.3         +23.3
Setup shift FF (ps)               +429.8        +423.7
Hold shift FF (ps)                +7.9          +9.2
Lane offsets SS (ps)              -6.3 to +6.9  -6.1 to +7.1
Lane window setup, hold SS (ps)   54.1, 51.9    54.2, 51.7
Lane offsets FF (ps)              -8.7 to +6.0  -9.9 to +4.0
Lane window setup, hold FF (ps)   55.3, 68.5    54.0, 69.4
Lane clock spread (ps)            7.0           10.3
core_clk skew, insertion (ps)     37.7, 318.3   35.7, 314.6
lnk_clk skew, insertion (ps)      29.6, 147.8   33.6, 154.9
Port register from the mean (ps)  13.7          7.9
SLVT share (% of cells)           7.1           11.3
IR drop (%)                       1.67          1.67
Hold buffers, on SRAM inputs      1925, 726     2084, 730
Spare cells, groups               1157, 74      1237, 80
Placed cells                      60646         63374
Power (mW)                        144.54        145.05
Latency (ns)                      9.580         9.580
Link beats (%)                    100.000       100.000
================================  ============  ============

Derivative:

================================  ============  ============
Item                              r18           r19
================================  ============  ============
Setup func SS (ps)                +46.8         +41.6
Hold func SS (ps)                 +25.7         +27.7
Setup func FF (ps)                +61.9         +59.0
Hold func FF (ps)                 +6.8          +9.4
Setup shift SS (ps)               +352.2        +291.0
Hold shift SS (ps)                +25.7         +27.7
Setup shift FF (ps)               +430.6        +429.1
Hold shift FF (ps)                +6.8          +9.4
Lane offsets SS (ps)              -4.8 to +6.3  -5.6 to +7.6
Lane window setup, hold SS (ps)   55.6, 51.1    54.7, 49.5
Lane offsets FF (ps)              -7.6 to +4.6  -9.5 to +5.6
Lane window setup, hold FF (ps)   56.4, 68.4    54.6, 66.5
Lane clock spread (ps)            11.2          9.7
core_clk skew, insertion (ps)     31.7, 300.5   34.0, 317.3
lnk_clk skew, insertion (ps)      35.7, 154.1   35.8, 152.2
Port register from the mean (ps)  6.5           11.4
SLVT share (% of cells)           12.1          8.8
IR drop (%)                       1.68          1.67
Hold buffers, on SRAM inputs      2139, 797     2331, 554
Spare cells, groups               1250, 81      1152, 75
Placed cells                      62650         62388
Power (mW)                        131.92        132.21
Latency (ns)                      9.580         9.580
Link beats (%)                    100.000       100.000
================================  ============  ============

The changes beyond noise and their causes:

- Setup: both designs' worst ``core_clk`` paths are again the ingress port
  registers from ``in_valid`` (release 1.5 +40.0 ps against +34.8 ps, the
  derivative +41.6 ps against +46.8 ps). The derivative's worst port
  register sits 11.4 ps from the tree's mean against 6.5 ps in r18, which the
  port budgets count from. The close fix's path is no longer the worst in
  either design (R72).
- Hold at FF: +9.2 ps and +9.4 ps against +7.9 ps and +6.8 ps, from the later
  hold passes and the port budgets read again after the clock sizing. The
  flow's final report reads +12.0 ps and +12.1 ps; the rest of the gap is the
  extraction's (specification, Release 1.8 layout job).
- Hold buffers: 2,084 and 2,331 against 1,925 and 2,139, within the budgets of
  2,796 and 2,677. Every hold repair now keeps the routed setup margin, so it
  puts more buffers at single endpoints instead of on shared nets, and the
  ECO's first pass repairs against the current port budgets. On SRAM inputs
  the derivative takes 554 against 797 (budget 997).
- Release 1.5's cells: synthesis gave 53,253 cells against 51,378 with the
  close fix (as in trial r18a), most of them inverters and ``AO332`` cells in
  place of ``OAI21`` cells around the pick. Placed cells rose by 2,728, and the
  SLVT share from 7.1% to 11.3%, within the 25% limit. The derivative's
  synthesis moved by 100 cells.
- Shift setup at SS: release 1.5's worst shift path reads +335.2 ps against
  +122.8 ps and the derivative's +291.0 ps against +352.2 ps; both are far
  from the 10 ns shift period's limits and follow the scan chains' new order.
- Static drop: 1.67% in both designs, at the lane FIFO macros as in r18, after
  the gate taps were spread (r19e had 2.87%).
- Lane windows, clock skew and insertion, power (+0.51 mW and +0.29 mW),
  latency and link rate stay within noise of r18.

What failed or went unchecked
-----------------------------

- The derivative's mutant draws changed with its instance names and left
  mutant 7 in the main draw and five control mutants (92, 96, 97, 104, 106)
  surviving. Sign-off's bars pass (96.7% and 75%), but the target of mutant
  22 as the only survivor and a control of 20 of 20 is missed for the
  derivative. A later phase catches mutant 92 in a probe; the other five
  have no test.
- CI's first run on the release's checks failed on a bad case that the new
  layout no longer tripped (above), fixed in ``4860a73``.
- Two clean-checkout runs came before r19. One of commit ``d6c5e60``
  (layouts of r19d) was stopped in release 1.5's sign-off when the review
  found the stale port budgets (R73). One of commit ``6d748b4`` (layouts of
  r19e) signed off release 1.5 and was stopped in the derivative's sign-off,
  when its static drop of 2.87% was traced to the gate taps. Their figures
  appear above only where they explain a change.
- Sign-off reads FF hold 2.7 and 2.8 ps under the flow's final report. The
  cause found on release 1.7's layout is the extraction (about 5% less
  capacitance on a clock net in the flow); no change was made for it.
- R80 stays open: a hold pass also buffers endpoints that meet the margin (3
  of 11 and 7 of 19 in the second passes).
- R74's fix (no cell moves in a later pass) was not measured again on r19 by
  comparing positions; decap cells may still move, and they carry no signal.
- ``make bench32`` ran on the working tree with the release sources, not in
  the clean checkout.
- Releases 1.0 to 1.6 were not built again in this run; release 1.7 was.
- No scan patterns were generated for either design.
- Power, static drop and every path through a macro rest on the macros'
  typical-only Liberty and estimated power.
