r16: release 1.5, the 1.25 GHz speed grade
==========================================

r16 builds release 1.5: the same block with ``core_clk`` at 0.798 ns, in the
same outline and slot, with release 1.4's saturating ``ERROR`` counts folded
into the RTL. r16a to r16i were trials in build folders of their own, each a
whole flow to GDS from the sources of its commit (about four minutes on eight
threads). r16 is the clean-checkout run of commit ``e1b2543`` with an empty
build folder and an empty home folder, beside the locked limits: ``make
signoff SIGNOFF_FLAGS=--record``, ``make views``, ``signoff run
signoff/nosing_cmb.toml --release``, then ``make lane-doc RUN=r16``, ``make
spare-picture``, ``make hold-classes RUN=r16``, ``make power-breakdown
POWER_RUN=r16`` and ``make path-classes`` at placement and on the routed
design.

.. image:: r16_release/final_small.png

Trial at placement
------------------

r16a took release 1.4's function (its three patches folded into the sources)
through the flow of release 1.4 with ``core_clk`` at 0.798 ns: scan flops,
clock gates, 5% OCV and 26.8 ps of setup uncertainty. ``make path-classes``
files every ``core_clk`` endpoint's worst path at SS by what starts and ends
it. At placement, with ideal clocks:

==========================  =======  ========  =============================================
Class                       Paths    Worst     Worst path
==========================  =======  ========  =============================================
Unit to unit                23,880   +40.3 ps  ``u_arbiter.picked[10]`` to ``ahead_msgs[4]``
Macro read                  84       +122.8    payload read data to a lane FIFO's write data
Macro write                 2,932    +110.8    ``u_east.s_select[2]`` to a lane FIFO's write data
Clock gate enable           52       +180.4    ``u_west.w_pay_bank[2]`` to a payload gate
Input port to register      319      +102.3    ``in_valid`` to ``u_ingress.port_data[10]``
Register to output port     80       +113.6    age matrix to ``scan_out[0]``
==========================  =======  ========  =============================================

Nine paths were under 50 ps, all in three pairs of units: the pick and its
age-matrix update (+40.3 ps), ingress to assembler (+43.9 ps) and assembler to
arbiter (+46.4 ps). After the tree and routing the flow read +30.3 ps at SS,
on ``in_valid`` to the ingress port registers, whose budget counts from the
mean clock arrival and which the tree reaches later than ideal clocks do. No
class missed, so the plan (specification, Speed grade of 1.25 GHz) adds no
pipeline stage and changes no RTL beyond the fold. The one target that r16a
missed was the ``core_clk`` skew: 56.5 ps against 45 ps, as release 1.4's
56.4 ps, with the age matrix's gated branch 29 ps after the mean of the
ungated registers.

The plan was reviewed before the layout was chosen (R59 to R64). The review
found the skew budget without the macro lead, the port class counted without
its uncertainty and early capture, the latency compared against the wrong
edge, a hold-buffer budget taken from release 1.0, the spare reach resting on
release 1.3's margins, and figures left at 1.12 GHz. Each has its fix or
reason in the review table.

Trials of the clock tree
------------------------

Each trial below is a whole flow from synthesis in a build folder of its own.
Skew counts the macro clock pins, as the target does.

- r16b: the grade's crossing bounds. Tree builder limits of 20 and 30 ps built
  the same tree (13.4 ps as built). Skew 45.5 ps. The age, count and settings
  gates each took one fixed ``BUFx2`` delay cell and went from early to 15 to
  24 ps late by the estimate, since one cell was a step of about 35 ps.
- r16c: the delay cell takes the size of a ladder that lands nearest the aim,
  and a cell that brings the branch no nearer is taken out. The gated branches
  landed within 8 ps of the aim. Skew 43.2 ps: the half of the core tree under
  one first-level net came 17 ps late. Two register gates hung on that net 65
  and 90 um from its driver, and delay cells on a third-level net, so the
  tree's buffers on it saw their clock 36 ps apart.
- r16d: the drivers of the nets that took gates were resized to bring their
  sinks back to their arrival as built. Misses of up to 52 ps could not be
  made up by size (42.1 ps). Dropped.
- r16e: each gate joins its net through a tap buffer placed beside the net's
  driver. The register gates and the core tree landed within 10 ps, but macro
  gates found no early enough net within their 60 um reach and ended 49 to
  70 ps late by the estimate. Skew 58.9 ps.
- r16f: macro gates look within 150 um, as register gates do, since the tap
  takes the wire. Skew 41.2 ps, insertion 320.8 ps, setup +47.1 ps in the
  flow. The ladder then held LVT and RVT cells as well.
- r16g: the ladder holds SLVT cells only, so that a branch aimed at SS keeps
  its place at FF (R59). Skew 36.8 ps. Its whole sign-off passed every timing
  and clock check (27 passed) and failed on ``in_data[202]``, which met logic
  with no buffer: setup repair had taken its port buffer out.
- r16h: the north, credit and test port buffers are kept as made. Skew
  48.1 ps, since the core tree's own leaves spread over 36 ps once routed
  (15 ps as built), and the macro pins down to 272.5 ps.
- r16i: the routed ECO sizes the clock buffers above the latest and the
  earliest ``core_clk`` sink on extracted wires, round by round, while the
  spread narrows and the latest sink does not move later. On r16h's layout it
  took the spread from 51.2 to 41.0 ps with five buffers, and the clock report
  read 37.7 ps once the ECO was routed, with 318.3 ps of insertion.

The flow repeats exactly at eight threads: the working build of the final
sources and the clean checkout gave r16i's layout again.

==========  ======  =========  ========  =============  ==================
Run         Skew    Insertion  Setup SS  Hold FF        Note
==========  ======  =========  ========  =============  ==================
r16a        56.5    340.1      +30.3     +8.1           release 1.4's tree
r16b        45.5               +30.9     +8.1           fixed delay cell
r16c        43.2               +22.7     +7.6           ladder
r16d        42.1               +23.7     +8.0           drivers resized
r16e        58.9               +45.9     +7.5           taps, 60 um
r16f        41.2    320.8      +47.1     +8.1           taps, 150 um
r16g        36.8               +26.4     +8.1           SLVT ladder
r16h        48.1    320.6      +34.1     +8.1           port buffers kept
r16i, r16   37.7    318.3      +34.2     +8.0           routed sizing
==========  ======  =========  ========  =============  ==================

Figures in ps, from the flow's final timing and the clock report on the
extracted layout, at SS unless named.

The chosen layout at placement and routed
-----------------------------------------

``make path-classes`` on r16's layout, at placement with ideal clocks and on
the routed design with its extracted wires (flow timing at SS):

==========================  ==============  ==============
Class                       At placement    Routed
==========================  ==============  ==============
Unit to unit                +45.3 ps        +34.2 ps
Macro read                  +153.5          +148.4
Macro write                 +92.6           +83.9
Clock gate enable           +144.5          +68.0
Input port to register      +95.9           +34.6
Register to output port     +117.3          +81.9
==========================  ==============  ==============

Routed, the worst pairs are ingress to assembler (+34.2 ps), assembler to
assembler (+39.5 ps), the configuration unit (+41.1 ps) and arbiter to drain
(+42.8 ps). The pick and its age-matrix update keep +46.7 ps in one core
cycle. Sign-off read the worst ``core_clk`` path 3.3 ps better than the flow
(+37.5 against +34.2 ps at SS) and the worst hold 3.9 ps worse (+4.1 against
+8.0 ps at FF).

Worst paths, before and after
-----------------------------

================================  ===============================  ===============================
Path, sign-off at SS              r15 (release 1.4, 0.8928 ns)     r16 (release 1.5, 0.798 ns)
================================  ===============================  ===============================
Worst ``core_clk`` setup          +113.6 ps, ``in_valid`` to       +37.5 ps, ``in_valid`` to
                                  ``u_ingress.port_data[226]``     ``u_ingress.port_data[182]``
Worst setup, every clock          +59.5 ps, lane outputs (FF)      +37.5 ps, as above
Worst hold                        +6.6 ps (FF)                     +4.1 ps (FF), scan input of a
                                                                   descriptor queue entry
================================  ===============================  ===============================

The ``in_valid`` paths are the port class of R60: the input budget counts
360 ps from the mean clock arrival, and ``in_valid`` loads the enable of 256
port registers. They lost 76 ps of the 94.8 ps that the period lost.

Clock report
------------

``make clock-report`` on r16's extracted layout at SS::

   core_clk: 12313 sinks, 12233 of them registers, latency 280.5 to 318.3 ps, register mean 305.8 ps
   ok   core_clk skew                                  37.7 ps  (limit 45)
   ok   core_clk insertion delay                      318.3 ps  (limit 380)
   lnk_clk: 409 sinks, 393 of them registers, latency 118.2 to 147.8 ps, register mean 135.9 ps
   ok   lnk_clk skew                                   29.6 ps  (limit 60)
   ok   lnk_clk insertion delay                       147.8 ps  (limit 380)
   ok   core_clk trunk                                123.1 ps  (limit 135)
   ok   core_clk tree below the trunk                 195.2 ps  (limit 230)
   ok   lane clock spread                               7.0 ps  (limit 150)
   ok   core_clk port register from the mean           13.7 ps  (limit 35)
   PASS clock trees of build/flow/final.def

Sign-off's own skew figure, over the registers on port paths, was 32.2 ps,
its port skew 20.6 ps and its clock slew at typical 52.3 ps (limit 60).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the clean checkout ended with::

   SIGNOFF PASS nosing_cmb: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every own check after it passed, among them the clock report, the lane
table at SS and FF, the Liberty check of the four models, the hold-buffer
classes against their budget, the spare reach, the ``scan_en`` window and the
power breakdown against the sign-off's total (144.441 mW). ``make views``
rebuilt nothing, and the release run ended with::

   SIGNOFF PASS nosing_cmb: 30 passed; not applicable: frozen, antenna, levels, faults

The goals passed: period 0.798 ns, latency 9.58 ns (goal 10.58 ns), power
144.4 mW (158 mW), link rate 100% (99.9%), die 60,670 um2. The mutant check
caught 28 of 30 in the main draw and 20 of 20 in the control draw, with
mutants 22 and 24 left, and the twelve bench runs passed in Verilator and in
the gate-level runs.

Excerpts of the reports are in ``r16_release/signoff_excerpts.txt``, the hold
buffers by class in ``r16_release/hold_classes.rst`` and the power by group in
``r16_release/power_breakdown.rst``. Power was 144.4 mW against the 143.9 mW
that the specification expects from run r15's breakdown: the clock part
scaled, and the core's data activity followed the link.

The first clean-checkout run of this release (commit ``ae19977``) passed
sign-off (29 passed) and its release run (30 passed), and its mutant check
listed mutant 19 as a new survivor: the link reset synchronizer's first stage
stuck at 1, which the bench's ``test=stress +seed=2`` caught at 1.12 GHz with
a header beat inside a batch. A build of the bench with the mutant ran 64
runs at 0.798 ns (``test=stress`` seeds 1 to 40, ``test=reset`` and
``test=reset_sweep`` seeds 1 to 12), outside the repository. Only
``test=stress +seed=37`` caught it (a header beat inside a batch at
13,851 ns), and it passes on the RTL, so the run list holds it. r16 is the
run of the commit that adds it.

================================  ============  ============  =============
Figure                            r15           r16           Limit
================================  ============  ============  =============
``core_clk`` period               0.8928 ns     0.798 ns      0.798 ns
Setup, SS                         +63.3 ps      +37.5 ps      met
Hold, FF                          +6.6 ps       +4.1 ps       met
``core_clk`` skew                 56.4 ps       37.7 ps       45 ps
``core_clk`` insertion            338.8 ps      318.3 ps      380 ps
Hold buffers                      2,237         1,179         2,796
Power                             141.5 mW      144.4 mW      158 mW
Latency (bench)                   10.24 ns      9.58 ns       10.58 ns
Mutants caught                    28 of 30      28 of 30         85%
Cells placed                      61,266        59,900        -
SLVT                              8.0%          7.2%          25%
================================  ============  ============  =============

``make bench32`` ran the twelve runs at 32 buffers in the working build of the
same sources: 12 passed. A clean clone of ``1312150`` (release 1.4) built its
layouts and views again beside r16 (``make route eco-route views eco-views``,
exit 0 in 15.5 minutes on four threads). CI's test command passed on a clean
clone of ``3ea3e2d`` with an empty home folder in 13 minutes 44 seconds,
beside the second sign-off run, and on ``ae19977`` in 11 minutes 15 seconds.

What failed or went unchecked
-----------------------------

- r16g's sign-off failed on the port buffer of ``in_data[202]`` (fixed in
  r16h), and every trial up to r16i moved the skew by several ps from one
  flow change to the next. The routed ECO's sizing bounds it on the layout
  that it sees, not in general.
- Mutants 22 and 24 still survive, for the reasons of run r15.
- Hold at FF keeps 4.1 ps at sign-off, where the flow read 8.0 ps.
- The spare reach was not re-derived for the grade's margins (R63), and no
  change at the edge of reach was timed.
- No scan patterns were generated.
- ``runs/signoff.csv`` keeps release 1.4's rows of its ECO configuration,
  which ``--record`` leaves in place.
