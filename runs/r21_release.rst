r21: release 1.9, four faults at the ports fixed and both designs laid out again
================================================================================

Release 1.9 mends four faults of release 1.8 that RTL simulation of both
designs showed at the ports (design review R83 to R86), and lays both designs
out again on one run of the flow. r21a is the study of the dry-link threshold
in the testbench, r21b the first layout trials, and r21 the release run on
commit ``17832c2``.

.. image:: r21_release/wide_final_small.png

The routed derivative of r21 (``runs/r21_release/wide_final_small.png``, and
``base_final_small.png`` for release 1.5's configuration), the flow's
``final.png`` scaled to half with ImageMagick.

Faults and fixes
----------------

=====  ===========================================  ==========================================  =================================================
Row    Fault in release 1.8                         Fix                                         Test, and what it gave on release 1.8's RTL
=====  ===========================================  ==========================================  =================================================
R83    a ``TIMEOUT`` write reached a destination    the age counts up from the open and is      ``test=config``, 13 cases: 11 fail, the two with
       only at its next open (the assembler's       compared in every cycle with the            a constant ``TIMEOUT`` pass (``no batch at the
       down-counter took ``TIMEOUT`` at the open)   ``TIMEOUT`` in force                        pins 200 ns after the age close due``)
R84    a reset that cut a batch right after a full  the first header beat of every batch        ``test=reset_sweep``: 174 cuts, 69 with a batch
       header beat hid where the next batch began   carries the last bit                        lost or discarded wrongly; the parser's
                                                                                                ``first header beat of a batch lacks the last
                                                                                                bit``
R85    the lanes, the pacing, the FIFO read side    one register after the synchronizer drives  ``make bench-link-side-bad``: with the pacing's
       and the credit crossing each took the link   them all; the credit side's three flops     flop an edge late ``sent count 300, 299 beats at
       reset's assertion in a flop of their own     became one                                  the pins``, with lane 0's ``lanes apart``
R86    with a fence every 64 or 128 messages the    the dry-link close after a stall needs 6    ``test=workload``, five fence cases (two at 64
       link carried a beat in as few as 98.95% of   held buffers, not 16                        buffers, three at 32) against the 99.9% floor:
       its cycles (99.9% promised)                                                              every case under it in at least one seed (r21a)
=====  ===========================================  ==========================================  =================================================

Each test passes on release 1.9's RTL in both designs at 64 and 32 buffers
(``make bench``, ``make bench32`` and the derivative's), except the link
side's unit bench, which holds the link side alone: it is the same module in
all four. The sign-off testbench never reaches inside the design, since
sign-off runs it on netlists and mutated RTL, so the register forced an edge
late lives in the unit bench. A further check of the new parser, a drain that
sets the last bit on every header beat, failed with ``header beat 2 of a batch
carries the last bit``.

r21a: the dry-link threshold
----------------------------

The fence phase of ``test=workload`` ran on copies of the RTL with
``LOADED_HELD`` read from the command line (the drain of release 1.8 in those
copies, since the parser did not yet take the new mark). A credit window of
48 beats, ``FILL`` 16, ``TIMEOUT`` 0, messages of 1 to 8 beats at random to the
first D destinations, a fence on every k-th message, measured over 12 us after
3 us. Link cycles with a beat, in %, seeds 1 to 4 where run:

==========  ================  ================  ================  ================  ================
Threshold   64, D 16, k 128   64, D 32, k 64    32, D 16, k 64    32, D 16, k 128   32, D 8, k 128
==========  ================  ================  ================  ================  ================
16          99.758, 99.533,   100, 99.433,      98.950, 99.358,   99.642, 99.642,   99.933, 99.617,
            -, 99.083         -, 99.975         99.558, 99.758    99.525, 99.800    99.992, 99.867
12          100               100               99.808            100               99.892
10          100               100               99.950            100               99.900
8           100, 99.975,      100 (3 seeds)     100, 100, 100,    100 (4 seeds)     100, 99.933,
            -, 100                              99.967                              99.958, 100
6           100, 100          100, 100          100 (4 seeds)     100 (4 seeds)     100 (4 seeds)
1 to 4      100, 100          100, 100          100, 100          100, 100          100, 100
==========  ================  ================  ================  ================  ================

Messages per batch at light load, seed 1 (64 buffers): the workload phase
3.89 at every threshold; one busy destination 4.11 at every threshold; two
busy destinations with idle cycles 4.02 from 16 down to 4, 3.11 at 3 and 2.75
at 2; one busy destination with idle cycles 4.11 down to 3, 2.66 at 2. At 4,
3 and 2 the batching run failed (``batch of N payload beats left with age
closes off and fill 32``), and at 8 ``test=reset_sweep`` failed once at seed 1
(``first beat 4 lnk_clk edge(s) late after the link credit release``), which
seeds 2 to 4 and thresholds 16 and 6 passed; it was not looked into further,
and the copies then held release 1.8's drain. At 6 all 12 runs passed at 64
and 32 buffers. Release 1.9 takes 6: two busy destinations hold four buffers
at most, so one or two of them still close on fill.

r21b: first layout trials
-------------------------

The first trial (commit ``4db2b94``, threshold 16) stopped in the clock-tree
stage of release 1.5's configuration: ``ftx_clk1: no spare flop of group
spare_lane1_1 to join the leaf``. The spare plan names a group after the
region with most registers in its reach, and named none after lane 1 (R87).
With the stage taking the nearest group's ``lnk_clk`` flops instead, both
designs reached GDS in about 11 minutes each on eight threads:

========================  ======================  ======================
Flow's final report       Release 1.5             Derivative
========================  ======================  ======================
Setup, SS and FF          +55.1 ps, +56.7 ps      +40.8 ps, +57.1 ps
Hold, SS and FF           +28.0 ps, +12.0 ps      +27.8 ps, +12.0 ps
Spare groups, cells       82, 1,259               82, 1,256
Farthest register         18.8 um                 18.8 um
========================  ======================  ======================

Every own check passed on both, and a sign-off of release 1.5's trial
without the function checks passed every layout check; its power and static
drop could not run, since the testbench of that commit did not yet take the
new header mark. The crossing check passed with the narrowed entries, and its
table lists exactly the flops that they name.

With the threshold of 6 (commit ``d71fb5f``) release 1.5's configuration took
90 spare groups and 1,385 cells, 2.2% of its 62,974 cells against the plan's
2%. Sweeps from the east and dropping groups that others cover gave 88 and 87;
a cover of 18.5 um instead of 18 gave 80 groups and 1,244 cells, and 82 and
1,239 in the derivative.

r21c: first sign-off
--------------------

On commit ``a3fb924`` (cover 18.5 um) release 1.5's configuration ended
``make signoff`` with SIGNOFF PASS (29 checks), but its own spare check
failed::

   FAIL a cell of spare_arbiter_5 lies 3.0 um from the group's centre
   spares: 1244 cells in 80 groups, widest spread 3.0 um; registers: 12536, limit 20.0 um

The plan had put that group on the core's south edge (its cells at y 2.2 to
4.1 um), and legalization pushed the lower half of its square inwards. Group
places now keep 1 um from the south and west edges, as they did from the
north edge (commit ``d678311``); the plan then takes 81 groups and 1,260 cells
in release 1.5's configuration and 78 and 1,177 in the derivative. The run
was stopped before the derivative's sign-off, and both designs were laid out
again. Its sign-off report read hold at FF +7.2 ps and setup at SS +40.8 ps
in the flow's final report; its mutant draws left only mutant 23 (descriptor
bank 2's write enable stuck at 1, r20's mutant 22 under a new number).

r21: layouts
------------

Both designs ran the flow to GDS from commit ``d678311`` (eight threads,
about 11 minutes each), and the views of commit ``17832c2`` were written from
those layouts. In both the plan named no spare group after lane 1, so the
lane leaf took one ``lnk_clk`` spare flop of a nearby group::

   ftx_clk1: no group of its own, the flops of spare_arbiter_5 join, 4.2 um from the launch flops' centre
   ftx_clk1: no group of its own, the flops of spare_assembler_6 join, 13.1 um from the launch flops' centre

(release 1.5's configuration, then the derivative). No spare group was added
after detailed placement in either.

=================================  ======================  ======================
Figure                             Release 1.5             Derivative
=================================  ======================  ======================
Flow's final report, setup SS/FF   +39.9 ps, +56.4 ps      +41.9 ps, +55.4 ps
Flow's final report, hold SS/FF    +28.2 ps, +12.1 ps      +16.9 ps, +12.0 ps
Synthesized cells                  53,314                  53,710
Cells in the layout (no fill,      62,851                  63,330
taps or decap)
Hold buffers (on SRAM inputs)      1,578 (459)             2,118 (586)
Spare groups, cells, share         81, 1,260, 2.005%       78, 1,177, 1.86%
Farthest register from a spare     19.4 um                 19.4 um
Registers under 73.7 ps            0.94%                   1.91%
Decap                              886 um2                 899 um2
SLVT share                         9.9%                    8.9%
=================================  ======================  ======================

Release 1.5's spare share is three cells over the plan's 2%: the plan with
the edge keep-off took one group more than the 80 of r21c on a placement
that moved with it. Another layout was not made for it.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on commit ``17832c2`` (beside the
locked limits, in the working checkout whose build folder held the layouts
above) ended with::

   SIGNOFF PASS nosing_cmb: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS power of run 17832c2: 141.939 mW in groups 1 to 9, report.json 141.939 mW
   SIGNOFF PASS nosing_cmb_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS power of run 17832c2: 129.889 mW in groups 1 to 9, report.json 129.889 mW

Every own check and bad case passed on both layouts. ``make views`` and
``make WIDE=1 views`` wrote the views that the rebuilt check compared
(``PASS 10 views name nosing_cmb``, ``PASS 10 views name nosing_cmb_wide``).
The run took 77 minutes, beside the CI run below. The crossing check passed
with one ``other`` entry a reset pin in the ``func`` mode, and its table
lists exactly the flops that those entries name. Excerpts are in
``runs/r21_release/signoff_excerpts.txt``.

=================================  ======================  ======================
Sign-off figure                    Release 1.5             Derivative
=================================  ======================  ======================
Setup, ``func``, SS and FF         +36.2 ps, +60.6 ps      +47.2 ps, +59.9 ps
Setup, ``shift``, SS and FF        +278.6 ps, +432.5 ps    +301.7 ps, +430.3 ps
Hold, ``func``, FF and SS          +10.4 ps, +28.1 ps      +8.8 ps, +23.3 ps
Static drop, VDD and VSS           1.63%, 1.32%            1.63%, 1.32%
Power in the workload              141.94 mW               129.89 mW
``core_clk`` skew (sign-off)       37.0 ps                 34.0 ps
=================================  ======================  ======================

``signoff run signoff/nosing_cmb.toml --release`` then ran on the same build
(the checkout at ``a691346``, which changes only the Makefile's bench build
setting) and ended with::

   SIGNOFF PASS nosing_cmb: 30 passed; not applicable: frozen, antenna, levels, faults

The derivative's release run was not made, so that the CI trial below could
run alone on the machine.

Mutants and bench
-----------------

==============================  ==============================  ==============================
Item                            Release 1.5                     Derivative
==============================  ==============================  ==============================
Mutants, main draw              29 of 30                        30 of 30
Survivors, main draw            23 (descriptor bank 2's         none
                                write enable stuck at 1)
Mutants, control draw           20 of 20                        19 of 20
Survivors, control draw         none                            104
Coverage, lines and branches    99.75%, 99.11%                  99.75%, 99.11%
Bench runs at 64 buffers        12 in 33.9 s                    12 in 25.5 s
``make bench32``                12 of 12                        12 of 12
==============================  ==============================  ==============================

The descriptor-bank mutant is r20's mutant 22 under a new number; its proof
(``formal/mutant_desc_write.sby``) stands. Mutant 104 inverts ``age_any`` in
the clear of destination 4's age flag. With no age close due the first-one
index reads 0, so the clear never fires for destination 4 and its flag stays
on after its close is served. The request can then be raised once more, and
a buffer that opened for destination 4 in the meantime could be closed at
once. No test reached that window, the proof did not decide it, and nothing
was added for it in this run. The bench times are sign-off's measured
simulation times, taken while the CI run below shared the machine; the
testbench grew by the four phases. ``make bench32`` ran on the working tree,
before the commit of the views.

CI
--

``.ci/run`` (``make check``) ran on a clean clone of ``17832c2`` with an empty
home folder and passed all 35 steps (12 of the sources, 10 of release 1.5's
layout and 13 of the derivative's), using 8.3 GB of ``build/``. It ran beside
the sign-off run and took 65 min 38 s, so it says nothing of CI's time alone.
Its critical path was the bench built for ``make bench-800``: the testbench's
processes compile to one C++ function of about 10 MB, and the optimizing
compiler spent over 25 minutes on it under that load (sign-off's own build,
which splits such functions, took about 3). The Makefile's bench builds are
unoptimized from commit ``a691346``: the bench then built in 2.5 minutes, and
its batching run took 22 s. ``.ci/run`` on a clean clone of ``a691346`` with
an empty home folder then passed all 35 steps in 23 min 9 s, using 8.4 GB of
``build/``; its first 7 minutes overlapped the end of release 1.5's release
run, and it ran alone after that.

What failed or went unchecked
-----------------------------

- Release 1.5's spare share (2.005%) misses the plan's 2%, and mutant 104
  of the derivative's control draw survives; both are listed as unmet.
- The link side's unit bench passes by construction on release 1.9's RTL,
  since the forced register delays every region together; its bad case on
  release 1.8's link side is the real test, and covers only a flop an edge
  late. With lane 0's flop late the lanes were apart for one cycle, not from
  then on as RTL reasoning had suggested.
- The ``TIMEOUT`` phase's exact close edge was not seen to fail on its own,
  and its second message joins only within about two cycles of the write.
- In r21a ``test=reset_sweep`` failed once at a threshold of 8 (seed 1, copies
  holding release 1.8's drain); the cause was not looked into.
- A phase that forced a region's reset flop inside the sign-off testbench was
  written and not kept, because sign-off runs that bench on netlists and
  mutated RTL, where an inside reference cannot stand.
- CI's trial on ``a691346`` shared its first 7 minutes with the end of a
  sign-off run, so its 23 min 9 s is a little above CI's time alone.
- The derivative's release run (``--release``) was not made.
- R80 stays open. Releases 1.0 to 1.8 were not built again. No scan patterns
  were generated for either design.
- Power, static drop and every path through a macro rest on the macros'
  typical-only Liberty and estimated power.
