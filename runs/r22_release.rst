r22: release 1.10, the dry-link close after a fence, and both designs laid out again
=====================================================================================

Release 1.10 mends fault R88 of release 1.9: with fences over few busy
destinations the link idled between batches. r22p is the study of the rule in
the testbench, r22a and r22b the first layouts, and r22 the release run on
commit ``ae4c9ec``.

.. image:: r22_release/wide_final_small.png

The routed derivative of r22 (``runs/r22_release/wide_final_small.png``, and
``base_final_small.png`` for release 1.5's configuration), the flow's
``final.png`` scaled to half with ImageMagick.

Fault and fix
-------------

A fence closes every filling buffer. A destination that still holds a batch of
the fenced epoch then holds two buffers, so its next message waits, and the
stall window opens. Once that epoch has drained, the new epoch holds one buffer
for each busy destination. With fewer than six busy destinations that is under
the 6 held buffers that release 1.9's dry-link close needed after a stall, so
nothing was eligible and the link idled until a buffer reached ``FILL`` or the
next fence came.

Release 1.10 keeps the close on for 1,024 core cycles after a new epoch, and
after a wait for a buffer, while the decode stage has held a beat in each of
the last 127 core cycles
(``rtl/cmb_arbiter.v``, ``fence_window`` and ``busy_run``), besides while 6
buffers are held. A busy decode stage means that the sender offers beats as
fast as the core takes them, faster than the link sends them. At light load
the stage empties, and without a fence the new term never applies, so one or
two busy destinations keep their batches.

r22p: the rule in the testbench
-------------------------------

Copies of the RTL with the loaded condition chosen by a define ran the fence
case of the testbench alone (a credit window of 48 beats, ``FILL`` 16,
``TIMEOUT`` 0, messages of 1 to 8 beats to the first D destinations, a fence
on every k-th message, idle cycles ahead of i% of them, the link rate over
12 us after 3 us). Four rules: release 1.9's; the busy run alone; a fence in
the last 1,024 cycles alone; both together, which release 1.10 takes. The
copies were release 1.5's configuration, whose figures came out the same at 64
and 32 buffers in every case run at both. Lowest link rate in % over six seeds
(three for the cases without a fence or with idle cycles), and messages a
batch:

=================  ================  ================  ================  ================
Case (D, k, i)     Release 1.9       Busy run          Fence window      Both (1.10)
=================  ================  ================  ================  ================
1, 8, 0            98.925, 3.41      99.942, 2.99      99.942, 2.99      99.942, 2.99
2, 8, 0            99.758, 2.89      100, 2.50         100, 2.51         100, 2.50
3, 12, 0           99.942, 2.90      100, 2.72         100, 2.72         100, 2.72
4, 16, 0 (64)      99.958, 2.87      100, 2.77         100, 2.77         100, 2.77
4, 32, 0 (64)      99.967, 3.36      100, 3.24         100, 3.24         100, 3.24
5, 32, 0 (64)      99.917, 3.18      100, 3.14         100, 3.14         100, 3.14
5, 16, 0 (32)      99.933, 2.63      100, 2.58         100, 2.58         100, 2.58
6, 32, 0 (32)      99.975, 3.04      100, 3.02         100, 3.02         100, 3.02
2, 0, 0            100, 4.08         100, 3.95         100, 4.08         100, 4.08
3, 0, 0            100, 4.09         100, 4.02         100, 4.09         100, 4.09
1, 8, 50           85.608, 3.41      85.608, 3.41      91.950, 2.10      85.608, 3.41
2, 8, 50           91.258, 2.88      91.258, 2.88      98.417, 1.85      91.258, 2.88
2, 0, 50           94.817, 4.08      94.817, 4.08      94.817, 4.08      94.817, 4.08
=================  ================  ================  ================  ================

The busy run alone closed small batches for two or three destinations without
a fence, where release 1.9 already kept the full rate. The fence window alone
closed them at light load with fences, where the sender cannot fill the link
and the extra header beats only take link cycles. Both together changed
neither and met every fenced case but one: one destination with a fence every
8 messages, 99.842 to 100% over 18 seeds at 64 and at 32 buffers, under 99.9%
in two of them. Its cause was not traced.

The testbench's fence phase run alone (``+test=fence_rate``, seed 1) misses
its floor on release 1.9's RTL only in that one-destination case (98.800% at
64 buffers and 98.783% at 32); its other cases read 99.95 to 100% at that
seed, so the phase shows the fault through that case alone. On release 1.10's
RTL the case reads 99.942% at 64 buffers and 99.800% at 32, in both designs,
so ``make bench-fence-rate`` fails (listed below). Sign-off allows twelve bench
runs, so the phase runs at the end of ``test=workload``, where the stimulus
differs and every case reads 100.000% at both buffer counts.

Three hand-made changes of the rule, each built and run once and not kept,
showed what the phase catches: without the busy run the close model failed in
``fence_light_d2_k8`` (``batch 14 at the pins is destination 0 with messages
25075 25076, predicted destination 1``); without the fence window
``unfenced_wait`` failed (``4 batches left without 16 payload beats``); with
release 1.9's rule the rate failed (``fence_rate_d1_k8 is 98.800%, below
99.9%``). With 63 cycles in place of 127 every run still passed, so the length
of the busy run, and the fence window's length and start, have no test.

r22a and r22b: first layouts
----------------------------

Both designs ran the flow to GDS from commit ``1e08ce0`` (r22a, eight threads
each, side by side, about 11 minutes each). Timing closed in the flow's final
report, but release 1.5's own spare check failed::

   FAIL a cell of spare_arbiter_8 lies 3.3 um from the group's centre
   spares: 1105 cells in 72 groups, widest spread 3.3 um; registers: 12560, limit 20.0 um

The group stood in dense logic well inside the core. Its cells left the
square where they were made in the placement stage's legalization, which
pushed the ICG two rows up and the rest a row down and west; later stages
moved them by less than 0.5 um. Exclusive fences around every group, or around
that group alone, stopped the legalizer (``DPL-0036``, 9 to 191 sites short),
so the placement stage now moves a spare cell that legalization leaves more
than 2.5 um from its group's centre to the nearest free sites within 2.5 um,
where it overlaps nothing (``flow/spare_pack.tcl``, commit ``2794503``). On
r22a's database that moved two cells, to 1.51 and 2.25 um.

With that (r22b) every own check passed on both designs, release 1.5's widest
spread was 2.5 um, but the derivative's plan held 84 groups and 1,290 cells,
2.03% of its cells against the plan's 2%. The sweep leaves groups whose
registers later groups also cover, so the plan now drops such groups, the last
planned first (commit ``703e534``): the derivative's plan went to 81 groups
and 1,246 cells, and release 1.5's kept its 72.

=================================  ======================  ======================
Flow's final report                r22a                    r22b
=================================  ======================  ======================
Release 1.5, setup SS/FF           +31.2 ps, +54.8 ps      +30.2 ps, +53.9 ps
Release 1.5, hold SS/FF            +27.6 ps, +12.0 ps      +27.6 ps, +12.0 ps
Derivative, setup SS/FF            +33.4 ps, +54.7 ps      +37.1 ps, +54.4 ps
Derivative, hold SS/FF             +27.3 ps, +12.0 ps      +27.4 ps, +12.1 ps
Spare groups, cells                72, 1,105; 84, 1,290    72, 1,105; 84, 1,290
=================================  ======================  ======================

r22: layouts
------------

Both designs ran the flow to GDS from commit ``703e534`` (eight threads each,
side by side, about 11 minutes each), and the views of commit ``e38e3c3`` were
written from those layouts. Release 1.5's flow report and spare plan came out
as in r22b, since its plan dropped no group. The placement stage's stamp then
took in the packing script (commit ``a4d4b13``), so both designs ran again from
that stage, and both final DEFs came out equal to the byte. In both designs the plan named no spare group after lane 1 (R87
covers that), and no group was added after detailed placement.

=================================  ======================  ======================
Figure                             Release 1.5             Derivative
=================================  ======================  ======================
Flow's final report, setup SS/FF   +30.2 ps, +53.9 ps      +48.7 ps, +55.1 ps
Flow's final report, hold SS/FF    +27.6 ps, +12.0 ps      +27.7 ps, +12.0 ps
Synthesized cells (sign-off)       53,602                  53,631
Cells in the layout (sign-off's    63,051                  63,430
placed cells)
Hold buffers (on SRAM inputs)      1,856 (370)             2,015 (525)
Spare groups, cells, share         72, 1,105, 1.75%        81, 1,246, 1.96%
Widest spread of a group           2.5 um                  2.7 um
Farthest register from a spare     19.7 um                 19.2 um
Registers under 73.7 ps            2.01%                   1.55%
Decap                              885 um2                 900 um2
SLVT share                         10.0%                   11.0%
=================================  ======================  ======================

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on commit ``ae4c9ec`` (beside the
locked limits, in the working checkout whose build folder held the layouts
above) ended with::

   SIGNOFF PASS nosing_cmb: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS power of run ae4c9ec: 139.299 mW in groups 1 to 9, report.json 139.299 mW
   SIGNOFF PASS nosing_cmb_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check and bad case passed on both layouts, and ``make views`` and
``make WIDE=1 views`` wrote the views that the rebuilt check compared. A first
sign-off on commit ``46c7a76`` was stopped a quarter of an hour in, so that the
fence phase could get its make target first; the tree it judged differed only
by that target. Before that, the function checks on commit ``00aad1f``, with
the fence phase as a run of its own, failed the design check
(``bench/runs: 13 runs (at most 12)``), which moved the phase into the
workload run. Excerpts are in ``runs/r22_release/signoff_excerpts.txt``.

=================================  ======================  ======================
Sign-off figure                    Release 1.5             Derivative
=================================  ======================  ======================
Setup, ``func``, SS and FF         +33.6 ps, +58.4 ps      +48.4 ps, +59.5 ps
Setup, ``shift``, SS and FF        +284.1 ps, +428.2 ps    +353.0 ps, +431.2 ps
Hold, ``func``, FF and SS          +8.8 ps, +27.4 ps       +9.6 ps, +27.6 ps
Static drop, VDD and VSS           1.57%, 1.28%            1.57%, 1.28%
Power in the workload              139.30 mW               127.95 mW
``core_clk`` skew (sign-off)       38.2 ps                 30.6 ps
=================================  ======================  ======================

Power is taken over the whole workload run, which now ends with the fence
phase, so the 2.6 and 1.9 mW less than run r21 are not a like-for-like
comparison.

``signoff run signoff/nosing_cmb.toml --release`` then ran on the same build
(the checkout at ``ae4c9ec``, whose documents were being changed) and ended
with::

   SIGNOFF PASS nosing_cmb: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/nosing_cmb_wide.toml --release`` ran last, alone on the
machine, on the checkout at ``20a607f`` (which changes only the order of CI's
steps and documents), and ended with::

   SIGNOFF PASS nosing_cmb_wide: 30 passed; not applicable: frozen, antenna, levels, faults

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
Coverage, lines and branches    99.76%, 99.14%                  99.76%, 99.14%
Bench runs at 64 buffers        12 in 32.3 s                    12 in 30.5 s
``make bench32``                12 of 12                        12 of 12
``make bench-fence-rate``       64: pass; 32: 99.800%, fails    the same figures
``make bench-fence-rate-bad``   98.800%, fails as it must       not run
==============================  ==============================  ==============================

The bench times are sign-off's measured simulation times, taken while other
runs shared the machine (bench builds beside release 1.5's, a CI trial beside
the derivative's). In the fence phase of the workload run every case
read 100.000% in both designs at 64 and 32 buffers; ``fence_light_d2_k8``
matched 382 of 382 predicted batches, with the busy run holding back 4,062 dry
modes, and ``unfenced_wait`` left 96 of 96 batches with 16 payload beats.
Mutant 104 survives as in r21; no test or proof was added for it.

CI
--

``.ci/run`` (``make check``) ran on a clean clone of ``ae4c9ec`` with an empty
home folder beside the sign-off run and passed all 36 steps (12 of the
sources, 10 of release 1.5's layout and 14 of the derivative's) in 41 min 22 s,
which says nothing of CI's time alone. On a clean clone of ``d80eee1``, alone
on the machine, it passed all 36 in 28 min 19 s, using 9.7 GB of ``build/``.
The derivative's stream ended last there: release 1.5's stream ended after
22 minutes and the sources' after 24, while the derivative's bench build for
``make bench-fence-rate-bad`` began after its other two benches, at 24.5
minutes. Commit ``20a607f`` moves that step to the end of release 1.5's
stream. On a clean clone of ``20a607f`` with an empty home folder, alone on
the machine, ``.ci/run`` then passed all 36 steps (12, 11 and 13) in 21 min
49 s, using 9.7 GB of ``build/``. Why the trial on ``d80eee1`` took 6 minutes
longer was not looked into.

What failed or went unchecked
-----------------------------

- One busy destination with a fence every 8 messages stays under the 99.9%
  promised at some seeds (99.842% at the worst of 18), and ``make
  bench-fence-rate`` fails on it at 32 buffers (99.800%). The cause was not
  traced, and the target is listed as unmet.
- The fence phase shows release 1.9's fault through its one-destination case
  only; the length of the busy run and the fence window's length and start
  have no test (63 cycles in place of 127 passed), and ``unfenced_wait`` caught
  a rule without the fence window through 4 of its 96 batches.
- Mutant 104 of the derivative's control draw survives (unmet, as in r21).
- The derivative's ``make bench-fence-rate-bad`` was not run; its RTL patch
  is the same.
- R80 stays open. Releases 1.0 to 1.9 were not built again. No scan patterns
  were generated for either design.
- Power, static drop and every path through a macro rest on the macros'
  typical-only Liberty and estimated power.
