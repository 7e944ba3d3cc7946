r17: release 1.6, the wide-payload derivative
=============================================

r17 builds release 1.6: ``nosing_cmb_wide``, release 1.5 with its payload in
sixteen ``fakeram_256x128`` macros, beside release 1.5 in the same tree. r17a
to r17d were trials in the working build, each a whole flow to GDS from the
sources of its commit (about five minutes a design on eight threads). r17 is
the clean-checkout run of commit ``110a8c7`` with empty build and home
folders, beside the locked limits: ``make signoff SIGNOFF_FLAGS=--record``
(both designs), ``make views`` and ``make WIDE=1 views``, ``signoff run
--release`` on both configurations, then for each design ``make lane-doc
RUN=r17``, ``make spare-picture``, ``make hold-classes RUN=r17``, ``make
power-breakdown POWER_RUN=r17``, ``make decap-power``, ``make path-classes``
at placement and on the routed design, ``make congestion-map`` and ``make
spare-trial``.

.. image:: r17_release/wide_final_small.png

The derivative as routed in r17. Release 1.5's layout of the same run is
``r17_release/base_final_small.png``, and the derivative at placement in the
trial is ``r17_release/wide_placed_r17a.png``.

Trial
-----

r17a took the derivative through release 1.5's flow unchanged. ``make
path-classes`` at placement, ideal clocks, SS:

==========================  =======  ========  ===============================================
Class                       Paths    Worst     Worst path
==========================  =======  ========  ===============================================
Unit to unit                23,884   +46.2 ps  ``u_assembler.dest_timer[14]``, bit to bit
Macro read                  117      +135.6    west bank 0 read data to lane 1's FIFO
Macro write                 2,739    +88.4     ``u_west.s_select[3]`` to lane 1's FIFO
Clock gate enable           36       +119.6    ``u_west.r_valid`` to bank 0's payload gate
Input port to register      319      +117.8    ``in_valid`` to ``u_ingress.in_ready``
Register to output port     80       +108.3    age matrix to ``scan_out[0]``
==========================  =======  ========  ===============================================

Release 1.5's own trial had +40.3 ps unit to unit (r16a). Seven paths were
under 50 ps, all inside the assembler and from ingress to assembler. The
global route of the derivative had no gcell over 100% (``make
congestion-map``): along the eight payload channels wires took 5.5, 19.3,
17.0, 18.6, 15.2 and 17.1% of the free tracks on M2 to M7, against 7.1,
27.9, 17.5, 26.9, 15.0 and 24.8% in release 1.5, with 534 signal pins a
channel against 556. Routed, r17a met every target in the flow and in the
project's checks: setup +47.1 ps at SS, hold +6.4 ps at FF, ``core_clk`` skew
31.7 ps and insertion 300.5 ps, 1,274 hold buffers, SLVT 12.3%.

The plan (specification, Wide-payload derivative) keeps release 1.5's flow for
the derivative and adds three changes that both designs share or that the
review of release 1.5 asked for: the hold margin, the spare reach and the
derivative's decap classes. It was reviewed before the layout was chosen
(R65 to R70).

Attempts
--------

- r17b: the routed ECO repaired hold to 13.5 ps and the repairs before
  routing to 8 ps, in both designs, for run r16's flow-to-sign-off offset of
  3.9 ps and r17a's 1.5 ps between the ECO's estimate and the final report.
  The derivative's sign-off passed every check but the views and the record,
  which were not yet written: setup +40.0 ps, hold +11.6 ps at FF, 131.96 mW,
  drop 1.70%. But the hold buffers doubled (derivative 2,840, release 1.5
  2,441), and release 1.5's flow setup fell to +25.1 ps. The ECO's estimate
  and the final report agreed within 0.5 ps in both designs, so the 1.5 ps
  had been one run's. Not taken (R65).
- r17c: groups within 10 um of the registers that r17a found under 73.7 ps,
  before the cover of 18 um (85 groups, 1,306 cells, 2.1%). Routed, the set of
  tight registers moved to assembler state that the patterns left out (516
  registers under 73.7 ps), and 8 to 14 registers a spare type lay beyond
  their own reach. Not taken (R66).
- r17d: the routed ECO aims at 12 ps (8 ps plus 3.9 ps) and the repairs before
  routing at 5 ps, and the derivative's decap takes its class power from r17b.
  Taken. Release 1.5's sign-off of this layout passed (30 passed, record
  included) with +34.8 ps of setup and +7.9 ps of hold at FF.

==========  =======================  ========  =======  =============  ==========
Run         Design                   Setup SS  Hold FF  Hold buffers   Note
==========  =======================  ========  =======  =============  ==========
r16         release 1.5              +37.5     +4.1     1,179          sign-off
r17a        derivative               +47.1     +6.4     1,274          flow
r17b        derivative               +40.0     +11.6    2,840          sign-off
r17b        release 1.5              +25.1     +13.0    2,441          flow
r17c        derivative               +40.4     +7.7                    flow
r17d, r17   derivative               +46.8     +6.8     2,139          sign-off
r17d, r17   release 1.5              +34.8     +7.9     1,925          sign-off
==========  =======================  ========  =======  =============  ==========

Figures in ps. The flow's final report at r17d read hold +9.6 ps (derivative)
and +11.2 ps (release 1.5) at FF, so sign-off read 3.3 ps less on release 1.5,
as run r16's offset foretold.

The chosen layouts, routed
--------------------------

``make path-classes`` on r17's layouts with their extracted wires (flow timing
at SS). The derivative's placement is r17a's, since no stage before the tree
changed.

==========================  ==============  ==============  ==============
Class                       Derivative at   Derivative      Release 1.5
                            placement       routed          routed
==========================  ==============  ==============  ==============
Unit to unit                +46.2 ps        +47.6 ps        +34.2 ps
Macro read                  +135.6          +129.0          +148.4
Macro write                 +88.4           +114.0          +83.9
Clock gate enable           +119.6          +109.3          +68.0
Input port to register      +117.8          +45.7           +33.6
Register to output port     +108.3          +148.2          +81.9
==========================  ==============  ==============  ==============

Routed, the derivative's worst pairs are ingress to assembler (+47.6 ps, the
destination select to ``cur_row``) and the pick inside the arbiter (+49.9 ps).

Worst paths, against r16
------------------------

================================  ===============================  ===============================
Path, sign-off                    r16 (release 1.5)                r17 (derivative)
================================  ===============================  ===============================
Worst ``core_clk`` setup, SS      +37.5 ps, ``in_valid`` to        +46.8 ps, ``in_valid`` to
                                  ``u_ingress.port_data[182]``     ``u_ingress.port_data[119]``
Worst setup, FF                   +59.1 ps                         +61.9 ps
Worst hold, FF                    +4.1 ps, scan input of a         +6.8 ps, scan input of a
                                  descriptor queue entry           payload write-queue entry
                                                                   (``u_west.g_bank[5]``)
Shift setup, SS                   +122.8 ps                        +352.2 ps
================================  ===============================  ===============================

Release 1.5 in r17 read +34.8 ps (``in_valid`` to ``port_data[240]``) and
+7.9 ps of hold (scan input of an ingress queue entry). The ``in_valid`` paths
are the port class of R60 in both designs.

Clock report
------------

``make WIDE=1 clock-report`` on r17's extracted layout at SS::

   core_clk: 12294 sinks, 12246 of them registers, latency 268.8 to 300.5 ps, register mean 292.7 ps
   ok   core_clk skew                                  31.7 ps  (limit 45)
   ok   core_clk insertion delay                      300.5 ps  (limit 380)
   lnk_clk: 411 sinks, 395 of them registers, latency 118.4 to 154.1 ps, register mean 140.5 ps
   ok   lnk_clk skew                                   35.7 ps  (limit 60)
   ok   lnk_clk insertion delay                       154.1 ps  (limit 380)
   ok   core_clk trunk                                124.0 ps  (limit 135)
   ok   core_clk tree below the trunk                 176.5 ps  (limit 230)
   ok   lane clock spread                              11.2 ps  (limit 150)
   ok   core_clk port register from the mean            6.5 ps  (limit 35)

r16 (release 1.5) read 37.7 ps of skew, 318.3 ps of insertion (280.5 to
318.3 ps), trunk 123.1 ps, tree 195.2 ps, ``lnk_clk`` 29.6 and 147.8 ps, lane
clocks 7.0 ps and port registers 13.7 ps, and release 1.5 read the same in
r17. The derivative's tree has 19 fewer sinks and 16 fewer macro gates, and
its tree below the trunk is 18.7 ps shorter. Sign-off's own skew figure was
36.1 ps (32.2 ps in r16).

Power
-----

``make WIDE=1 power-breakdown POWER_RUN=r17`` splits the derivative's
131.92 mW by group (``r17_release/wide_power_breakdown.rst``), against r16's
144.44 mW:

==============================================  ========  ========
Group                                           r16       r17
==============================================  ========  ========
Payload macros, internal                        20.212    10.106
Payload macros, leakage                         4.125     2.062
All macros                                      70.969    58.760
Macro estimates (flat)                          39.200    39.200
Total                                           144.441   131.920
==============================================  ========  ========

The specification expected 132.3 mW from r16's breakdown. Release 1.5 read
144.54 mW in r17, 0.10 mW over r16, from its 746 added hold buffers.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the clean checkout ended with::

   SIGNOFF PASS nosing_cmb: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS nosing_cmb_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every own check after each passed: the reset check, the scan shift, the
clock report, the lane table at SS and FF, the cell mix, the Liberty check of
the four models, the hold-buffer classes against the design's budget, the
spare reach, the spare trial, the ``scan_en`` window, the power breakdown
against the sign-off's total and the decap power. ``make views`` and ``make
WIDE=1 views`` rebuilt nothing, and the release runs ended with::

   SIGNOFF PASS nosing_cmb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS nosing_cmb_wide: 30 passed; not applicable: frozen, antenna, levels, faults

The run's tables are in ``r17_release/``: hold buffers by class
(``*_hold_classes.rst``, with ``.tsv``, by ``make hold-classes``), power by
group (``*_power_breakdown.rst`` and ``.tsv``, by ``make power-breakdown``), the
congestion tables and maps of both designs (``*_congestion.txt`` and ``.png``,
by ``make congestion-map``) and the derivative's spares alone
(``wide_spares.png``, by ``make spare-picture``).

The goals passed on both: period 0.798 ns, latency 9.58 ns (goal 10.58 ns),
power 131.9 mW (goal 136 mW) and 144.5 mW (158 mW), link rate 100%, die
60,670 um2. Each mutant check caught 28 of 30 in the main draw and 20 of 20
in the control draw, with mutants 22 and 24 left. Coverage was 99.75% of lines
and 99.11% of branches in both. The twelve bench runs passed in Verilator and
in the gate-level runs of both designs, and ``make bench32`` ran them at 32
buffers on both: 12 and 12 passed. Excerpts are in
``r17_release/signoff_excerpts.txt``.

Spare reach and the trial of a change
-------------------------------------

``make WIDE=1 spare-reach``: 1,250 spares in 81 groups (2.0% of 62,650 cells),
every register within 18.8 um of each type, 142 registers (1.13%) under the
73.7 ps that 20 um needs, the tightest ``u_ingress.port_data[119]`` at
45.7 ps (reach 12.7 um), and 2 to 8 registers a spare type beyond their own
reach. Release 1.5: 1,157 spares in 74 groups (1.9%), 18.9 um, 627 registers
(5.00%) under 73.7 ps, reported only.

``make WIDE=1 spare-trial`` on r17's layout took ``u_arbiter.ahead_dest[3]``
(74.1 ps of setup at SS) through two ``INVx1`` of ``spare_assembler_9`` at
18.8 um: routed legs of 18.7 and 18.5 um, setup 74.1 to +28.5 ps (45.6 ps
taken, 33.9 ps of it wire by the derivation), hold at FF 49.5 to 70.9 ps. On
release 1.5, ``u_assembler.dest_fits[7][2]`` (73.8 ps) through spares at
19.8 um kept +14.1 ps (59.7 ps taken). A change at the edge of reach fits in
the margin that the reach assumes, with 14 to 29 ps left.

Older releases
--------------

Clean clones of the earlier release commits built their layouts and views
again beside r17 on four threads: ``e1b2543``
(release 1.5, ``make route views``, exit 0 in 12.6 minutes), ``1312150`` (1.4,
``make route eco-route views eco-views``, 13.8 minutes), ``9a9b0ff`` (1.3,
16.2 minutes), ``c73deb6`` (1.2, 12.2 minutes), ``b8b7eaf`` (1.1, 12.8 minutes) and
``c0be44d`` (1.0, 6.2 minutes). The first try of ``c73deb6`` stopped in its
ECO plan step, whose equivalence run left 718 points undecided within its time
budget while the release runs and the other builds shared the machine, and
built again on a second try.

CI
--

``make check`` passed on a clean clone of ``110a8c7`` with an empty home
folder in 16 minutes 34 seconds, beside the release run: 9 source steps, 9
layout steps of release 1.5 and 9 of the derivative. Alone, it passed in
15 minutes 37 seconds on ``3b40c14`` and, with the congestion map and its bad
cases added to each design's steps, in 15 minutes 24 seconds on
``b391799``. A first trial on
commit ``9ed867a`` found two faults: the equivalence script stopped with no
message on a file list without defines, and the spare trial's bad case passed
on the derivative, whose tightest register kept +5.0 ps through a change at
19.4 um. Both were fixed before the run above.

What failed or went unchecked
-----------------------------

- Mutants 22 and 24 survive in both designs, for the reasons of run r15.
- In the derivative 2 to 8 registers a spare type lie beyond their own reach,
  the farthest by 4.3 um. The plan bounds their share, not their distance.
- The cause of the lower use of M3, M5 and M7 in the derivative's channels was
  not isolated.
- Release 1.5's figures moved from r16's with the shared hold margin.
- No scan patterns were generated.

