Nosing-CMB release notes
========================

Release 1.10
------------

Release 1.10 mends one fault of release 1.9 in the arbiter of both designs and
lays both out again. Outline, pin order and sides, clocks, modes, port budgets
and the behaviour at the pins are release 1.9's, except for the batches that a
dry link closes after a fence:

- After a fence or map write has started an epoch, the dry-link close also
  holds for 1,024 core cycles while the decode stage has held a beat in each
  of the last 127 core cycles, besides while 6 buffers are held. With a fence
  every 8 to 32 messages over one to eight busy destinations the link carried a
  beat in as few as 98.78% of its cycles, against the 99.9% promised at
  ``FILL`` 16 and up: once a fenced epoch had drained, the next one held one
  buffer for each busy destination, fewer than the 6 that the close needed
  (R88). Batches without a fence, and at light load with fences, close as in
  release 1.9.
- The full link rate holds where fences leave long enough epochs: every epoch
  of 64 payload beats or more with one busy destination, and of 8 or more
  with 2 to 16 (with 17 to 32 also messages of 3 beats or more on average).
  Shorter epochs leave the link idle between batches, as low as 41.7% of its
  cycles with one destination and a fence on every one-beat message, and one
  busy destination can settle into batches of 7 and 1 messages that carry a
  beat in 69.5% of the cycles (R89). The interface (Batches) lists the lowest
  shares outside the scope. The fence phase's one-destination case lies
  outside it and reads 99.800% at 32 buffers when the phase runs alone
  (``make bench-fence-rate``).

The testbench's workload run ends with a fence phase that holds the new cases,
a light load with fences under the close model and a wait for a buffer
without a fence, and ``make bench-fence-rate-bad`` (in CI) shows the phase
failing with the change taken out. The flow drops spare groups that other
groups cover and moves a spare cell that legalization leaves more than 2.5 um
from its group's centre back within that distance.

The release commit is ``ae4c9ec``, signed off in run r22 (record
``runs/r22_release.rst``): ``make signoff SIGNOFF_FLAGS=--record`` ended with
SIGNOFF PASS for both configurations, 29 checks passed each, and every own
check passed on both layouts::

   SIGNOFF PASS nosing_cmb: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS nosing_cmb_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record

The release run of release 1.5's configuration then ended with::

   SIGNOFF PASS nosing_cmb: 30 passed; not applicable: frozen, antenna, levels, faults

and the derivative's release run, on the checkout at ``20a607f`` (which
changes only the order of CI's steps and documents), with::

   SIGNOFF PASS nosing_cmb_wide: 30 passed; not applicable: frozen, antenna, levels, faults

Two targets are unmet: the link rate with fences outside the scope above, and
the derivative's control draw of mutants, which leaves mutant 104 surviving as
in release 1.9, with no test or proof. Nothing stands in ``signoff/pending``.
The testbench's ``test=rate_scope`` (``make bench-rate-scope``) checks the
scope from three start states and the lowest listed shares outside it. It
is not in the sign-off's list of bench runs, and the sign-off runs above were
made on ``ae4c9ec``, before it was added. Its own runs are run r23.

Figures
~~~~~~~

=================================  ======================  ======================
Figure (run r22, sign-off)         Release 1.5             Derivative
=================================  ======================  ======================
Setup, ``func``, SS and FF         +33.6 ps, +58.4 ps      +48.4 ps, +59.5 ps
Hold at FF (flow's final report)   +8.8 ps (+12.0 ps)      +9.6 ps (+12.0 ps)
Hold buffers (budget)              1,856 (2,796)           2,015 (2,677)
Static drop, VDD                   1.57%                   1.57%
Power in the workload              139.30 mW               127.95 mW
Spare cells                        1,105 in 72 groups      1,246 in 81 groups
Close to header, link rate         9.58 ns, 100.000%       9.58 ns, 100.000%
Link rate with fences (workload)   100.000%                100.000%
Mutants, control                   29 of 30, 20 of 20      30 of 30, 19 of 20
=================================  ======================  ======================

Against release 1.9 (run r21), setup at SS moved by -2.6 ps in release 1.5's
configuration and +1.2 ps in the derivative. Power is taken over the whole
workload run, which now ends with the fence phase, so its 2.6 and 1.9 mW less
than run r21 are not a like-for-like comparison.


Release 1.9
-----------

Release 1.9 mends four faults of release 1.8 at the ports of both designs and
lays both out again. Outline, pin order and sides, clocks, modes and port
budgets are release 1.8's. A PHY receiver and software see these changes:

- The first header beat of every batch carries the last bit (``ftx_ctl``
  bit 2), so a receiver finds where a batch starts after any reset. A reset
  that cut a batch right after a full header beat left nothing at the pins to
  tell the next batch's header from a further header beat of the cut one, and
  a receiver merged the two (R84). The interface's Link beats gives the
  receiver's rule, and the integration notes what a receiver built to
  release 1.8 changes.
- A ``TIMEOUT`` write applies to the buffers already open: the age counts up
  from the open and is compared in every cycle with the ``TIMEOUT`` in force.
  Up to release 1.8 a write reached a destination only at its next open
  (R83). With ``TIMEOUT`` constant every close registers on the same edge as
  before.
- The link side takes a link reset through one register, so the lanes, the
  pacing with its sent count, the FIFO read side and the credit crossing
  change on the same edge. Separate flops could leave the sent count a beat
  off the beats at the pins, or one lane a beat apart, when they took the
  assertion an edge apart (R85). The credit side's reset flops became one as
  well. No release bound moves.
- The dry-link close after a stall needs 6 held buffers, not 16. With a fence
  every 64 or 128 messages the link carried a beat in as few as 98.95% of its
  cycles, against the 99.9% promised at ``FILL`` 16 and up (R86).

The testbench gained a phase for each fault, each failing on release 1.8's
RTL, and the link side's unit bench a late-reset phase with a bad case in CI
(design review R83 to R86). Sign-off's crossing entries of the reset pins in
the ``func`` mode now name the flops that their reasons cover, one entry a
pin. The flow takes the ``lnk_clk`` spare flops of the nearest group for a lane
that has no spare group of its own (R87), plans spare groups within 18.5 um
instead of 18 um, and keeps their places 1 um off the core's south and west
edges.

The release commit is ``17832c2``, signed off in run r21 (record
``runs/r21_release.rst``): ``make signoff SIGNOFF_FLAGS=--record`` ended with
SIGNOFF PASS for both configurations, 29 checks passed each, and every own
check passed on both layouts::

   SIGNOFF PASS nosing_cmb: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS nosing_cmb_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record

The release run of release 1.5's configuration then ended with::

   SIGNOFF PASS nosing_cmb: 30 passed; not applicable: frozen, antenna, levels, faults

The derivative's release run was not made in this release.

Two targets are unmet. Release 1.5's configuration holds 1,260 spare cells,
2.005% of its 62,851 cells, three cells over the plan's 2%. The derivative's
control draw leaves mutant 104 surviving, a branch of the new age logic for
destination 4, with no test or proof. Nothing stands in
``signoff/pending``.

Figures
~~~~~~~

=================================  ======================  ======================
Figure (run r21, sign-off)         Release 1.5             Derivative
=================================  ======================  ======================
Setup, ``func``, SS and FF         +36.2 ps, +60.6 ps      +47.2 ps, +59.9 ps
Hold at FF (flow's final report)   +10.4 ps (+12.1 ps)     +8.8 ps (+12.0 ps)
Hold buffers (budget)              1,578 (2,796)           2,118 (2,677)
Static drop, VDD                   1.63%                   1.63%
Power in the workload              141.94 mW               129.89 mW
Spare cells                        1,260 in 81 groups      1,177 in 78 groups
Close to header, link rate         9.58 ns, 100.000%       9.58 ns, 100.000%
Link rate with fences              100.000%                100.000%
Mutants, control                   29 of 30, 20 of 20      30 of 30, 19 of 20
=================================  ======================  ======================

Against release 1.8 (run r20), setup at SS moved by -3.8 ps in release 1.5's
configuration and +5.6 ps in the derivative. Power is taken over the whole
workload run, which now also holds the fence and light-load phases, so its
3.1 and 2.3 mW less than run r20 are not a like-for-like comparison.

Release 1.8
-----------

Release 1.8 fixes the dry-link close fault R71 in the arbiter and builds both
designs again on one new base, with the routed ECO's later hold passes, the
derivative's own cell name ``nosing_cmb_wide`` and spare reach kept after
detailed placement. Function at the pins, outline, pin order and sides,
clocks, modes and port budgets are release 1.7's.

The release commit is ``aa1a2ce``. Every figure below comes from run r20 on a
clean checkout of that commit with empty build and home folders: ``make
signoff SIGNOFF_FLAGS=--record``, which signs off both designs, ``make views``
and ``make WIDE=1 views``, and ``signoff run --release`` on
``signoff/nosing_cmb.toml`` and ``signoff/nosing_cmb_wide.toml``. Run r20's
layouts equal those of run r19 (commit ``bfb5c7a``), which had the testbench
without its last four phases. The run records are ``runs/r19_release.rst``
(layouts, trials, hold passes, before and after) and ``runs/r20_release.rst``.

Release 1.8 is signed off, with both designs. ``make signoff`` on the clean
checkout ended with SIGNOFF PASS for both configurations (29 checks passed
each, the goals among them), every own check passed on both layouts, and both
power breakdowns matched the sign-off's totals. The release runs then ended
with::

   SIGNOFF PASS nosing_cmb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS nosing_cmb_wide: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stands in ``signoff/pending``, and every target of the release is
met. Release 1.5's draws leave only mutant 22, and the derivative's none.

What changed
~~~~~~~~~~~~

- R71: in the cycle a buffer opens, the dry-link close leaves that buffer out
  and closes the oldest of the other filling buffers, or nothing if there is
  none. Release 1.7 could close the buffer just opened, whose age row still
  ranked it by its previous open, and leave a batch of one message. The
  close model of ``test=batching`` follows the rule, and a new phase meets
  such a close five times and fails on release 1.7's RTL.
- Testbench: a phase of ``test=batching`` queues descriptor writes three deep
  behind header reads, which catches sign-off's mutant of a write-queue slot
  enable that the fixed RTL had left surviving. The derivative's draws changed
  with its instance names, and four more phases catch their survivors: writes
  beside two header reads in every descriptor bank and in the first payload
  bank (``test=batching``), a third buffer asked for by each destination while
  its lane is stopped (``test=credit``), and the credit window used in full
  after link resets in traffic (``test=reset``). The testbench only gained
  checks.
- Routed ECO: the constraints are read again after the clock sizing, paths
  under the routed setup margin are repaired on extracted wires, and later
  hold passes repair the endpoints that the reroute leaves under 12 ps, with
  only new and resized cells moving. Every hold repair keeps the routed setup
  margin.
- Clock trees: the spare flops of each lane's own group sit on the lane leaf,
  as the specification has said since release 1.3.
- Derivative: the top module and cell ``nosing_cmb_wide`` holds the batcher as
  ``u_core``. Its views are ``views/wide/nosing_cmb_wide.*``, and every inner
  instance path starts with ``u_core.``. The integration notes list what a
  chip built on release 1.6 or 1.7 changes.
- Checks: ``make views`` fails when a view names another cell, the flow gate
  reads every hold pass's route report, the hold classes follow each pass,
  and CI runs the batching test with the close fix taken out.
- Design review R72 to R82, from a review of the three changes together.

Figures
~~~~~~~

=================================  ======================  ======================
Figure (run r20, sign-off)         Release 1.5             Derivative
=================================  ======================  ======================
Setup, ``func``, SS and FF         +40.0 ps, +58.6 ps      +41.6 ps, +59.0 ps
Hold at FF (flow's final report)   +9.2 ps (+12.0 ps)      +9.4 ps (+12.1 ps)
Hold buffers (budget)              2,084 (2,796)           2,331 (2,677)
Static drop, VDD                   1.67%                   1.67%
Power in the workload              145.05 mW               132.21 mW
Spare cells                        1,237 in 80 groups      1,152 in 75 groups
Close to header, link rate         9.58 ns, 100.000%       9.58 ns, 100.000%
Mutants, control                   29 of 30, 20 of 20      30 of 30, 20 of 20
=================================  ======================  ======================

Against release 1.7 (run r18), setup at SS rose by 5.2 ps in release 1.5 and
fell by 5.2 ps in the derivative, both at the ingress port registers, and
hold at FF rose by 1.3 and 2.6 ps. Release 1.5's synthesis gives 1,875 more
cells with the close fix, and its SLVT share is 11.3% against 7.1%.

Release 1.7
-----------

Release 1.7 changes the testbench, the reference model and the documents. The
RTL, constraints and flow are release 1.6's (commit ``110a8c7``), and so are
both layouts, which run r18 built again from a clean checkout. Nothing that an
integrator or software sees changes, and the views equal release 1.6's.

The release commit is ``6bc9d61``. Every figure below comes from run r18 on a
clean checkout of that commit with empty build and home folders: ``make
signoff SIGNOFF_FLAGS=--record``, which signs off both designs, ``make views``
and ``make WIDE=1 views``, and ``signoff run --release`` on
``signoff/nosing_cmb.toml`` and ``signoff/nosing_cmb_wide.toml``. The run
record is ``runs/r18_bench.rst``.

Release 1.7 is signed off, with both designs. ``make signoff`` on the clean
checkout ended with SIGNOFF PASS for both configurations (29 checks passed
each, the goals among them), every own check passed on both layouts, and both
power breakdowns matched the sign-off's totals. The release runs then ended
with::

   SIGNOFF PASS nosing_cmb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS nosing_cmb_wide: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stands in ``signoff/pending``. Both routed designs equal run r17's,
DEF for DEF, so release 1.6's layouts and views stand.

What changed
~~~~~~~~~~~~

- Reset release: the interface (Resets, Release timing) gives for each reset
  the edge on which its domain leaves reset and the earliest and latest edge
  at which ``in_ready``, ``cpl_valid``, the credit sample and the first beat
  act, and the specification the crossings behind each. ``test=reset`` and
  ``test=reset_sweep`` check every release at the pins against bounds built
  from their own clock edges (17 and 337 releases), and ``test=reset`` checks
  the acknowledge count at the credit release edge by edge. A domain that
  leaves reset one edge early or late fails: probes of the first stage of
  each reset synchronizer stuck at 1 (the link's is mutant 19) failed every
  seed from 1 to 10 of both runs.
- Held-buffer count: the specification (Close and pick by core cycle) states
  the close, pick and drain per core cycle, and a cycle model predicts every
  batch and the batch order at the lanes in a fence-heavy phase at the end of
  ``test=batching`` (6,001 batches, 1,819 dry-link closes, all 64 buffers held
  1,937 times). Mutant 24 fails it. The specification gives the reason for
  this choice over a check of the count inside the design.
- Interface, Credits: the strobes left uncounted after a credit release are
  those sampled on its first two ``crx_clk`` edges. The earlier text said the
  first three cycles, which the RTL never did, and the reset run now tests it.
- Design review R71 (open): a dry-link close in the cycle a buffer opens can
  take that buffer as the oldest filling one. No check fails on it, so the
  RTL stays release 1.6's, and the specification and interface state it.
- The findings of the review of release 1.6 are settled in the
  specification's "Next layout job" (from release 1.8 "Release 1.8 layout
  job"): the cause and fix of the routed ECO's hold shortfall, the
  derivative's own cell name, and the fix of R71 with its trials. The
  integration notes say how the two designs' views are told apart.

=========================================== ========================== ====================== ======================
Target                                      Limit                      Derivative (r18)       Release 1.5 (r18)
=========================================== ========================== ====================== ======================
Mutants, main draw                          only mutant 22 survives    29 of 30               29 of 30
Mutants, control                            70%                        20 of 20               20 of 20
Mutant 19 (link reset synchronizer)         caught by the reset runs   every seed 1 to 10     every seed 1 to 10
Mutant 24 (held-buffer count bit 6)         caught                     ``test=batching``      ``test=batching``
Coverage, lines and branches                90%                        99.75%, 99.11%         99.75%, 99.11%
Bench runs at 64 and at 32 buffers          all pass, under 40 s       12 and 12              12 and 12 (19.1 s)
Link rate, close to header                  99.9%, 10.58 ns            100.000%, 9.58 ns      100.000%, 9.58 ns
Setup, ``func``, SS and FF                  met with OCV               +46.8 ps, +61.9 ps     +34.8 ps, +59.2 ps
Hold, both modes                            met                        +6.8 ps (FF)           +7.9 ps (FF)
Power in the workload                       136 mW, 158 mW             131.9 mW               144.5 mW
CI, both designs beside run r18             30 minutes                 26 min 19 s            the same run
=========================================== ========================== ====================== ======================

Every layout figure of release 1.6's table below holds for release 1.7.

Open and listed items
~~~~~~~~~~~~~~~~~~~~~

- R71 is open, with its fix planned and tried (trials r18a and r18b). In
  release 1.7 a dry-link close can leave a batch of one message where the
  oldest filling buffer should have closed. The pins stay legal.
- Mutant 22 is proved harmless and still counted as a survivor.
- After a link reset alone the late bound on ``in_ready`` applies to about one
  release in eight, and the first beat's late bound rests on a practical
  condition (a batch on the link and credit in the first sample).
- The routed ECO's hold shortfall (+6.8 and +7.9 ps at sign-off) and the
  shared cell name stay in the layouts until the next layout job.
- No scan patterns were generated for either design.
- Those of release 1.6 below stand, except mutant 24, which is now caught.

Release 1.6
-----------

Release 1.6 adds ``nosing_cmb_wide``, a derivative of release 1.5 for the same
slot with the payload in sixteen ``fakeram_256x128`` macros (one a bank at each
end) instead of thirty-two ``fakeram_256x64``. Its function, outline, pin
order and sides, clocks at the 1.25 GHz grade, shift mode and port budgets are
release 1.5's, and so are its descriptor and lane FIFO macros: 32 macros in
all. Release 1.5 stays in the same tree and is signed off again from the same
checkout.

The release commit is ``110a8c7``. Every figure below comes from run r17 on a
clean checkout of that commit with empty build and home folders: ``make
signoff SIGNOFF_FLAGS=--record``, which signs off both designs, ``make views``
and ``make WIDE=1 views``, and ``signoff run --release`` on
``signoff/nosing_cmb.toml`` and ``signoff/nosing_cmb_wide.toml``. The run
record is ``runs/r17_wide.rst``.

Release 1.6 is signed off, and release 1.5 with it. ``make signoff`` on the
clean checkout ended with SIGNOFF PASS for both configurations (29 checks
passed each, the goals among them), every own check passed on both layouts,
and both power breakdowns matched the sign-off's totals. The release runs then
ended with::

   SIGNOFF PASS nosing_cmb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS nosing_cmb_wide: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stands in ``signoff/pending``. Clean clones of the earlier release
commits built their layouts and views again beside this run.

What changed
~~~~~~~~~~~~

- RTL: the define ``CMB_WIDE_PAYLOAD`` puts each bank end's bank in one
  ``cmb_payload_ram_wide`` (one clock gate, one 256 x 128 macro).
  ``rtl/files_wide.f``, ``design_wide.json`` and
  ``signoff/nosing_cmb_wide.toml`` choose the derivative, which builds in
  ``build/wide`` (``make WIDE=1`` or ``make wide-TARGET``). With the define off
  the RTL is proved equal to release 1.5's (``make rtl-equivalence``, with a
  bad case of one payload bit, in CI).
- Testbench: ``tb/macros/fakeram_256x128.v``, written from the kit's Liberty
  and LEF pins. The locked bench runs unchanged on both designs.
- Floorplan: one script places both designs. A payload macro taller than a
  row fills both rows, flush with the top, banks in order from the outer edge.
- Hold: the routed ECO repairs hold to 12 ps, its former 8 ps plus run r16's
  flow-to-sign-off offset of 3.9 ps, in both designs.
- Decap: the derivative's classes take their power from its own workload
  (``make decap-power``, a new report).
- Spares: each register's reach follows from its routed margin. The reach of
  20 um stands for the derivative while at most 5% of its registers keep less
  than the 73.7 ps it needs (``make spare-reach``), and ``make spare-trial``
  times one change at the edge of reach on the routed design.
- Reports: ``make congestion-map`` (the global route around the payload
  channels) and ``make decap-power``.
- Hold-buffer budgets are per design. ``runs/signoff.csv`` holds only
  configurations that the tree builds.
- CI runs the derivative's source checks and layout steps beside release
  1.5's.
- The plan was reviewed before the layout was chosen: R65 to R70 in the
  review table.

=========================================== ========================== ====================== ====================== ===================
Target                                      Limit                      Derivative (r17)       Release 1.5 (r17)      Release 1.5 (r16)
=========================================== ========================== ====================== ====================== ===================
``core_clk`` period                         at most 0.798 ns           0.798 ns               0.798 ns               0.798 ns
Setup, ``func``, SS and FF                  met with OCV               +46.8 ps, +61.9 ps     +34.8 ps, +59.2 ps     +37.5 ps, +59.1 ps
Setup, ``shift``, SS                        met                        +352.2 ps              +122.8 ps              +122.8 ps
Hold, both modes                            met                        +6.8 ps (FF)           +7.9 ps (FF)           +4.1 ps (FF)
Lane bits against their forwarded clock     within 20 ps               -7.6 to +6.3 ps        -8.7 to +6.9 ps        -8.8 to +6.9 ps
``core_clk`` skew, insertion                45 ps, 380 ps              31.7 ps, 300.5 ps      37.7 ps, 318.3 ps      37.7 ps, 318.3 ps
Port registers from the mean                35 ps                      6.5 ps                 13.7 ps                13.7 ps
Hold buffers (budget)                       by design                  2,139 (2,677)          1,925 (2,796)          1,179 (2,796)
Power in the workload                       136 mW, 158 mW             131.9 mW               144.5 mW               144.4 mW
Close to header                             10.58 ns                   9.58 ns                9.58 ns                9.58 ns
SLVT share                                  at most 25% of cells       12.1%                  7.1%                   7.2%
Static drop                                 3% a rail                  VDD 1.68%, VSS 1.38%   VDD 1.67%, VSS 1.47%   VDD 1.67%, VSS 1.47%
Spares, share of cells                      1 to 2%                    2.0% (1,250)           1.9% (1,157)           1.9% (1,157)
Registers under 73.7 ps (derivative 5%)     spare reach of 20 um       1.13%                  5.00% (reported)       -
Mutants, main draw                          85%                        28 of 30               28 of 30               28 of 30
=========================================== ========================== ====================== ====================== ===================

Integration
~~~~~~~~~~~

The derivative's LEF abstract is release 1.5's, byte for byte, and its
Liberty models have the same pins and arcs. It draws less power in the
workload and has 32 macros instead of 48. Both designs' views name the cell
``nosing_cmb``, so a chip library holds one of them (integration notes,
Wide-payload derivative). Release 1.5's Liberty models are written again from
its new layout. Scan patterns follow each design's own chains.

Open and listed items
~~~~~~~~~~~~~~~~~~~~~

- Mutant 24 survives in both designs, as in release 1.4, for the reason
  given there. The bench is locked, so no case was written. Mutant 22 is
  proved harmless and still counted as a survivor. The derivative's draw has
  the same two survivors.
- In the derivative 142 registers (1.13%) keep less than the 73.7 ps that a
  change at 20 um needs, and 2 to 8 of them a spare type lie beyond their own
  reach. A change on one of them takes the nearest group (specification, Spare
  cells). Release 1.5 keeps release 1.3's plan, with 5.00% of its registers
  under 73.7 ps.
- Release 1.5's figures differ from run r16's where the routed ECO's hold
  margin changed (12 ps against 8 ps): hold at FF +7.9 against +4.1 ps, setup
  at SS +34.8 against +37.5 ps, 1,925 hold buffers against 1,179, power
  144.5 against 144.4 mW, and new Liberty models.
- The routed ECO left hold at FF at +9.6 ps in the derivative, short of its
  12 ps aim, and sign-off read +6.8 ps, under the 8 ps that the margin is
  meant to leave.
- The cause of the lower use of M3, M5 and M7 in the derivative's payload
  channels was not isolated.
- No scan patterns were generated for either design.
- Those of release 1.5 and earlier below stand, except the spare reach of
  release 1.5's list, which this release derives.

Release 1.5
-----------

Release 1.5 is the 1.25 GHz speed grade of the block: ``core_clk`` is timed and
simulated at 0.798 ns instead of 0.8928 ns, in the same outline and slot. The
outline, pin order and sides, the 48 macros, the spare and decap plan,
``lnk_clk``, the lane clocks, ``crx_clk``, the shift mode and every port
budget are unchanged, so a chip built around release 1.4 takes release 1.5 in
the same place. It folds release 1.4's saturating ``ERROR`` counts into the
sources as a new base.

The release commit is ``e1b2543``. Every figure below comes from run r16
on a clean checkout of that commit with empty build and home folders: ``make
signoff SIGNOFF_FLAGS=--record``, ``make views`` and ``signoff run
signoff/nosing_cmb.toml --release``. The run record is ``runs/r16_grade.rst``.

Release 1.5 is signed off. ``make signoff`` on the clean checkout ended with
SIGNOFF PASS (29 checks passed, the grade's goals among them), every own check
passed, and the power breakdown matched the sign-off's total. The release run
then ended with::

   SIGNOFF PASS nosing_cmb: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stands in ``signoff/pending``. A clean clone of ``1312150`` (release
1.4) built its layouts and views again beside this run.

What changed
~~~~~~~~~~~~

- Period: 0.798 ns in the design description, the SDC and every bench run
  (``+period_ns=0.798``), 2 ps under 0.800 ns, where the testbench's clocks
  meet at five phases only and its latency run fails
  (``make bench-800`` shows that failure). Setup uncertainty stays 26.8 ps,
  hold 8 ps (specification, Speed grade of 1.25 GHz).
- Crossing bounds: 790 ps where ``core_clk`` is one side, 890 ps between the
  link and credit clocks, 500 ps on the write pointer.
- RTL: release 1.4's flag registers for the saturating counts are part of
  ``rtl/cmb_config.v``, ordinary flops on the scan chains. No other RTL change:
  every path class met the period at placement (run r16a), so no stage was
  added and the latency is unchanged in cycles.
- Clock tree: each clock gate joins its tree net through a tap buffer beside
  the net's driver, and its delay cells come from a ladder of SLVT sizes that
  lands nearest the aim. The routed ECO sizes the clock buffers above the
  earliest and latest ``core_clk`` sinks on extracted wires. ``core_clk`` skew
  fell from 56.5 ps (release 1.4's tree at 0.798 ns) to the figure below.
- Port buffers at the north, credit and test ports are kept as made, since
  setup repair at the grade took one out.
- Bench runs: ``test=stress +seed=37`` joins the list, since it catches a
  mutant that the other runs no longer catch at 0.798 ns (mutant 19).
- Checks: the clock report holds ``core_clk`` skew to 45 ps, the hold-buffer
  check holds the buffers to a budget derived by class, and ``make
  path-classes`` files the worst ``core_clk`` paths by class.
- Sign-off configuration: the grade's period (0.798 ns), latency (10.58 ns)
  and power (158 mW) are goals. The ECO configuration of release 1.4 and its
  ECO mode left the tree, and release 1.4 is built from its commit.
- The plan for the grade was reviewed before the layout was chosen: R59 to
  R64 in the review table.

=========================================== ========================== ======================== ===================
Target                                      Limit                      Release run r16          Release 1.4 (r15)
=========================================== ========================== ======================== ===================
``core_clk`` period                         at most 0.798 ns           0.798 ns                 0.8928 ns
Setup, ``func``, SS and FF                  met with OCV               +37.5 ps, +59.1 ps       +63.3 ps, +59.5 ps
Setup, ``shift``, SS                        met                        +122.8 ps                met
Hold, both modes                            met                        +4.1 ps (FF)             +6.6 ps (FF)
Lane bits against their forwarded clock     within 20 ps               -8.8 to +6.9 ps          -10.1 to +6.9 ps
``core_clk`` skew, insertion                45 ps, 380 ps              37.7 ps, 318.3 ps        56.4 ps, 338.8 ps
Port registers from the mean                35 ps                      13.7 ps                  24.3 ps
Hold buffers                                2,796                      1,179                    2,237
Power in the workload                       at most 158 mW             144.4 mW                 141.5 mW
Close to header                             10.58 ns                   9.58 ns                  10.24 ns (11.25)
SLVT share                                  at most 25% of cells       7.2%                     8.0%
Static drop                                 3% a rail                  VDD 1.67%, VSS 1.47%     VDD 1.67%, VSS 1.36%
Mutants, main draw                          85%, 24 caught             28 of 30, 24 survives    28 of 30
=========================================== ========================== ======================== ===================

Integration
~~~~~~~~~~~

The ports, pins, outline, supplies and LEF abstract are release 1.4's. The
Liberty models are written at 0.798 ns, and ``core_clk`` reaches the
registers 280 to 318 ps after its pin at SS, against 282 to 339 ps before. The
latency limit is 10.586 ns from the close edge. Values that software sets in
core cycles (``TIMEOUT``) are 10.6% shorter in time. Scan patterns are
generated again, since the flags are now on the chains and the chains follow
the new layout (integration notes).

Open and listed items
~~~~~~~~~~~~~~~~~~~~~

- Mutant 24 survives, as in release 1.4, for the reason given there. The
  bench is locked for the grade, so no case was written.
- Mutant 19, the link reset synchronizer's first stage stuck at 1, survived
  every run at 0.798 ns, where stress seed 2 caught it at 1.12 GHz. A probe of
  64 runs found ``test=stress +seed=37``, which catches it, and the run list
  holds that run.
- The spare reach of 20 um rests on release 1.3's register margins, which the
  grade halves (R63).
- No scan patterns were generated for release 1.5.
- Those of release 1.4 and 1.3 below stand, except the spares that release
  1.4 took, which release 1.5's new base has free again.

Release 1.4
-----------

Release 1.4 makes both ``ERROR`` counts stop at 0xFFFF: an error past 0xFFFF
is not counted, a read with an error still on its way returns 0xFFFF, never
0, and a write to ``ERROR`` clears the counts as before (interface,
Configuration). A wrapped count read as few errors to software. The change was
made in metal and vias only, on release 1.3's routed database, with 28 of the
spare cells that release 1.3 placed, so release 1.3's base layers, ports,
pins, outline and clock trees stand. The release commit is ``1312150``. Every
figure below comes from run r15 on a clean checkout of that commit with an
empty build folder: ``make signoff SIGNOFF_FLAGS=--record``, which signs off
release 1.3's configuration and release 1.4's, ``make views eco-views`` and
``signoff run signoff/nosing_cmb_eco.toml --release``. The run record is
``runs/r15_saturate.rst``.

Release 1.4 is signed off. ``make signoff`` on the clean checkout ended with
SIGNOFF PASS for release 1.3 (29 checks passed) and for release 1.4 (30
passed, the frozen check among them), every own check passed on both layouts
with its bad case, and both power breakdowns matched the sign-off's total.
The release run then ended with::

   SIGNOFF PASS nosing_cmb_eco: 31 passed; not applicable: antenna, levels, faults

Nothing stands in ``signoff/pending``. Clean clones of ``9a9b0ff``
(release 1.3), ``c73deb6`` (1.2), ``b8b7eaf`` (1.1) and ``c0be44d`` (1.0)
built their layouts and views again beside this run.

What changed
~~~~~~~~~~~~

- ``eco/rtl.patch``: each count's increment and the read adder take the event
  gated with the count not being full. A count reads 0xFFFF only after 0xFFFE
  or 0xFFFF, so the full term is bit 0 and a new flag register holding the AND
  of bits 15 to 1 from the cycle before (``length_high``, ``address_high``),
  which keeps a 16-input AND off the event path (specification, Error counts).
  ``rtl/`` stays release 1.3's.
- The change in metal: for each count one ``OAI21x1`` gates the event from
  registers only, an ``INVx1`` gives the event's true polarity, a spare
  ``DFFHQNx1`` of the core clock is the flag, and eleven NOR and NAND spares
  build its input. The event's loads move to the gated event, the scan input
  of the next flop stays on the event register. 28 spares in three groups, 70
  nets routed again, no cell added, removed, moved or resized, fill kept
  (specification, Spare cells; ECO plan of release 1.4).
- ``make eco-plan`` derives the plan from the two netlists and checks the new
  logic through the cells' Liberty functions over every value. The ECO stage
  stops on a moved, changed, removed or added cell, on a net rerouted beyond
  the plan, and on a changed path under 58.3 ps of setup at SS or 8 ps of hold
  at FF. CI runs sign-off's frozen check on the ECO configuration.
- The bench's ``test=error_wrap`` now tests saturation, the reference model
  saturates, and a proof shows each flag with bit 0 equal to the AND of its
  count after a core reset (``formal/error_flags.sby``).
- Views: release 1.4's timing models in ``views/``, release 1.3's in
  ``views/release_1.3/``. The abstract is unchanged.
- The plan was reviewed before the bench patch was merged: R54 to R58 in the
  review table.

=========================================== ========================== ======================== ===================
Target                                      Limit                      Release run r15          Release 1.3 (r15)
=========================================== ========================== ======================== ===================
Cells added, removed, moved, resized        0                          0, 0, 0, 0               -
Nets rerouted                               as planned (70)            70                       -
Setup, both modes, SS                       no worse than r14 by 5 ps  +63.3 ps                 +63.3 ps
Setup, both modes, FF                       no worse than r14 by 5 ps  +59.5 ps                 +59.5 ps
Changed paths, setup SS, hold FF            58.3 ps, 8 ps              +120.1 ps, +40.6 ps      -
Hold, both modes, SS and FF                 at least +2.3 ps           +6.6 ps (FF)             +6.5 ps (FF)
Lane bits against their forwarded clock     within 20 ps               -10.1 to +6.9 ps         same
``core_clk`` skew, insertion                60 ps, 380 ps              56.4 ps, 338.8 ps        same
Power in the workload                       at most 144 mW             141.5 mW                 141.5 mW
SLVT share                                  at most 25% of cells       8.0%                     8.0%
Static drop                                 3% a rail                  VDD 1.67%, VSS 1.36%     same
Mutants, main draw                          24 caught                  28 of 30, 24 survives    28 of 30
=========================================== ========================== ======================== ===================

Integration
~~~~~~~~~~~

The ports, pins, outline, supplies, clock trees and LEF abstract are release
1.3's, and the timing models move by a few ps. Software must read 0xFFFF in
an error count as 65,535 errors or more (integration notes, Software). Scan
patterns must be generated again for release 1.4: the two flags are spare
flops outside the scan chains, and a release 1.3 pattern that captures an
error event with bits 15 to 1 of a count set expects a different count.

Open and listed items
~~~~~~~~~~~~~~~~~~~~~

- Mutant 24 survives, and is not equivalent: a probe build of the bench
  reached the case and the lane pins of the RTL and the mutant differ (run
  record r15). Release 1.3's reason for calling it unreachable was wrong. No
  bench case catches it yet, since the specification does not fix the cycle
  in which a dry-link close is due exactly enough for a bench model.
- No scan patterns were generated for release 1.4.
- The change leaves one ``NOR3x1``, one ``NAND2x1`` and no ``NOR2x1`` or
  ``AOI22x1`` within reach of both error counts.
- Those of release 1.3 below stand.

Release 1.3
-----------

Release 1.3 is a new base layout of ``nosing_cmb`` at the same outline, made
ready for a change after tape-out that can only cut and join metal. It adds
spare cells and decap, times ``scan_en`` in the shift mode, and folds release
1.2's clear of the ``ERROR`` counts into the RTL, bench and reference model.
The function, ports, pins and outline are release 1.2's. Every figure below
comes from run r14 on a clean checkout of commit ``9a9b0ff`` with an empty
build folder: ``make signoff SIGNOFF_FLAGS=--record``, ``make views`` and
``signoff run signoff/nosing_cmb.toml --release``. The run record is
``runs/r14_spares.rst``.

Release 1.3 is signed off. ``make signoff`` on the clean checkout ended with
SIGNOFF PASS (29 checks passed, 5 not applicable), every own check passed with
its bad case, and the power breakdown matched the sign-off's total. The
release run then ended with::

   SIGNOFF PASS nosing_cmb: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stands in ``signoff/pending``. The release run read the
``runs/signoff.csv`` that the first run had just written, which a commit after
the release commit holds. A clean clone of release 1.2's commit ``c73deb6``
built its layouts and views again beside this run.

What changed
~~~~~~~~~~~~

- ``rtl/``, ``tb/`` and ``model/`` take release 1.2's patches, and the RTL is
  the locked RTL. The ECO configuration, its patches and its stage retire; the
  scripts that planned it stay for the next change.
- 1,195 spare cells in 78 groups, placed after global placement so that every
  register lies within 20 um of each type, with the configuration unit's four
  groups holding the logic twice. Inputs are tied low and outputs open, every
  spare is dont_touch, and the spare flops and clock gates are sinks of their
  region's tree (specification, Spare cells). ``make spare-reach`` checks the
  final layout.
- 885 um2 of decap before detailed routing, beside the clock tree, the lane
  launch flops, the macro pin drivers and the arbiter's registers, in
  proportion to their power (specification, Decoupling capacitance). The
  decap cells' capacitance and leakage come from the kit's transistor models
  (``make decap-cells``).
- ``scan_en`` is timed in the shift mode from the mean ``core_clk`` arrival,
  0 to 3.0 ns, into every scan and test enable, and the flow repairs its hold.
  The crossings' bounds now start at registers, and the reset pins' crossings
  in the shift mode are listed. ``make scan-enable-window`` times the tester's
  window at the pins.
- The bench has a run of its own in which both ``ERROR`` counts wrap and are
  cleared (``test=error_wrap``), and bounds the rate and count of dry-link
  closes in a case that holds every buffer.
- The plans were reviewed before the flow changed. The six findings are R48
  to R53 in the review table.

=========================================== ========================== ======================== ===================
Target                                      Limit                      Release run r14          Release 1.2 (r13)
=========================================== ========================== ======================== ===================
Setup, both modes, SS                       no worse than r13 by 5 ps  +63.3 ps                 +64.9 ps
Setup, both modes, FF                       no worse than r13 by 5 ps  +59.5 ps                 +61.8 ps
Hold, both modes, SS and FF                 at least +2.3 ps           +6.5 ps (FF)             +2.3 ps (FF)
``scan_en``, shift mode, setup and hold     met at SS and FF           +4.29 ns, +10.9 ps       untimed
Lane bits against their forwarded clock     within 20 ps               -9.4 to +6.9 ps          -7.7 to +11.5 ps
``core_clk`` skew, insertion                60 ps, 380 ps              56.4 ps, 338.8 ps        34.2 ps, 326.4 ps
``lnk_clk`` skew, insertion                 60 ps, 380 ps              35.2 ps, 167.0 ps        33.4 ps, 159.0 ps
Lane clock spread                           150 ps                     8.1 ps                   7.3 ps
Power in the workload                       at most 144 mW             141.5 mW                 141.1 mW
SLVT share                                  at most 25% of cells       8.0%                     9.0%
Static drop                                 3% a rail                  VDD 1.67%, VSS 1.36%     VDD 1.67%, VSS 1.36%
Spares, reach                               1 to 2%, 20 um             1.95%, 19.2 um           none
Mutants, main draw                          24 caught                  28 of 30, 24 survives    28 of 30
=========================================== ========================== ======================== ===================

Integration
~~~~~~~~~~~

The ports, pins, outline, supplies and LEF abstract are release 1.2's. The
tester may now move ``scan_en`` between shift edges: from 0.40 ns to 3.0 ns
after the shift clock's edge at the clock pins (integration notes, Scan), and
the shift models time it. A metal-only change draws on the spare groups
(specification, Spare cells).

Open and listed items
~~~~~~~~~~~~~~~~~~~~~

- Mutant 24 survives. No bench case reaches 64 held buffers in a cycle with a
  dry-link close due, and probes of eleven bench runs and eight random runs
  found none (run record r14). No proof stands.
- ``core_clk`` skew is 56.4 ps of its 60 ps, up from 34.2 ps in release 1.2.
- Spare flops are on no scan chain. Decap leakage is an estimate from the
  kit's models.
- Those of release 1.1 below stand but the ones that release 1.3 closes:
  ``scan_en`` is timed, and a count that wraps before a clear is run.

Release 1.2
-----------

Release 1.2 lets software restart the ``ERROR`` counts: a configuration write
to ``ERROR`` (0x006) sets both of its counts to 0 and is no longer an address
error (interface, Configuration). The change was made as an ECO on release
1.1's signed-off routed database, so the ports, pins, outline, placement and
clock trees of release 1.1 stand. The release commit is ``c73deb6``. Every
figure below comes from run r13 on a clean checkout of that commit with an
empty build folder: ``make signoff SIGNOFF_FLAGS=--record``, which signs off
both configurations, ``make views eco-views`` and ``signoff run
signoff/nosing_cmb_eco.toml --release``. The run record is
``runs/r13_eco.rst``.

Release 1.2 is signed off. ``make signoff`` on the clean checkout ended with
SIGNOFF PASS for release 1.1 (``signoff/nosing_cmb.toml``) and for release 1.2
(``signoff/nosing_cmb_eco.toml``, its frozen check included), and every own
check passed on both layouts. The release run then ended with::

   SIGNOFF PASS nosing_cmb_eco: 31 passed; not applicable: antenna, levels, faults

Nothing stands in ``signoff/pending``. The release run read the
``runs/signoff.csv`` that the first run had just written, which a commit after
the release commit holds.

What changed
~~~~~~~~~~~~

- The RTL, bench and reference model changes stand as patches in ``eco/``.
  Release 1.1's RTL, bench, model, constraints, design description,
  synthesis script and flow are frozen, so make still builds release 1.1's
  routed database from the checkout, and applies the patches to a copy for
  release 1.2.
- The changed registers are found by an equivalence run of release 1.1's and
  the patched copy's netlists (33: both 16-bit counts and ``address_event``).
  Their new cones are brought into release 1.1's final database by a stage of
  their own (``eco/change.tcl``): 142 cells added and 92 removed, as derived
  from the netlists before the run, no start cell moved or resized, 360 nets
  rerouted, and repair limited to the new cells and touched nets.
- The ECO has a sign-off configuration of its own with a ``[frozen]`` table:
  ports, pins, pin order, outline, placement and clock tree kept against
  release 1.1's final database, with the removed cells listed under
  ``except``. Its goals bound the added cells at 250 and moved cells at 0.
- The change was reviewed before its RTL patch. Its eleven findings are R37 to
  R47 in the review table.
- ``make gate-timing`` is removed. Sign-off's setup and hold checks time every
  clock gate's enable pin.
- The committed views are release 1.2's. Release 1.1's stand in
  ``views/release_1.1/``.

=========================================== ====================== ======================== ===================
Target                                      Limit                  Release run r13          Release 1.1 (r12)
=========================================== ====================== ======================== ===================
Start cells moved                           none                   0                        
Cells added                                 at most 250            142                      
Setup, both modes, SS and FF with OCV       within 2 ps of r12     +61.8 ps                 +61.8 ps
Hold, both modes, SS and FF with OCV        within 2 ps of r12     +2.3 ps (FF)             +2.5 ps (FF)
Lane bits against their forwarded clock     as r12 within 1 ps     -7.7 to +11.5 ps         -7.7 to +11.5 ps
``core_clk`` skew, insertion                as r12 within 1 ps     34.2 ps, 326.4 ps        34.2 ps, 326.4 ps
``lnk_clk`` skew, insertion                 as r12 within 1 ps     33.4 ps, 159.0 ps        33.4 ps, 159.0 ps
Lane clock spread                           as r12 within 1 ps     7.3 ps                   7.3 ps
Power in the workload                       within 1 mW of r12     141.1 mW                 141.0 mW
SLVT share                                  at most 25% of cells   9.0%                     8.9%
Static drop                                 3% a rail              VDD 1.67%, VSS 1.36%     VDD 1.67%, VSS 1.36%
=========================================== ====================== ======================== ===================

Integration
~~~~~~~~~~~

Nothing changes for the chip but the register: the ports, pins, outline,
timing budgets, supplies and the LEF abstract are release 1.1's, and the
Liberty models are written again from the ECO'd layout. Software may clear
the error counts with a write to ``ERROR`` in service, in place of a core
reset (integration notes, Software).

Open and listed items
~~~~~~~~~~~~~~~~~~~~~

- Those of release 1.1 below stand. Hold at FF has 2.3 ps left at sign-off,
  on a scan input far from the change.
- A count that wraps before a clear is not run.
- CI runs no frozen check. A start cell moved by the ECO stage would show only
  in the whole sign-off.

Release 1.1
-----------

Release 1.1 cuts the power of ``nosing_cmb`` by clock gating, with the block's
function, ports, outline and views unchanged. The release commit is
``b8b7eaf``. Every figure below comes from run r12 on a clean checkout of that
commit with an empty build folder: ``make signoff SIGNOFF_FLAGS=--record``,
``make views`` and ``signoff run signoff/nosing_cmb.toml --release``. The run
record is ``runs/r12_clock_gating.rst``.

The block is signed off. ``make signoff`` on the clean checkout ended with
SIGNOFF PASS (29 checks passed, 5 not applicable), every own check passed, and
the power breakdown matched the sign-off's total. The release run then ended
with::

   SIGNOFF PASS nosing_cmb: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stands in ``signoff/pending``. As for release 1.0, the release run read
the ``runs/signoff.csv`` that the first run had just written, which a commit
after the release commit holds.

What changed
~~~~~~~~~~~~

- Every memory macro's clock passes a gate of its own, enabled only in a cycle
  that accesses the macro: 32 payload, 8 descriptor, and the write and read
  clocks of the 8 lane FIFO macros. The age matrix, the buffers' fill and
  message counts and the settings registers are gated too. Each gate is the
  kit's integrated clock gate behind ``cmb_clock_gate``, and ``scan_en`` opens
  every gate in scan shift (specification, Clock gating).
- The clock-gating plan was reviewed before the RTL. Its ten findings are R27
  to R36 in the review table, each with its fix and the check that covers it.
- The clock trees are rebuilt with the gates in them, each gate tapped from a
  nearby net that balances its registers against the rest. The split of the
  ``core_clk`` insertion delay is derived again: trunk at most 135 ps, tree
  below it at most 230 ps.
- Hold repair pads only the endpoints that miss its margin, the macros are
  clocked 15 ps ahead of the registers, the scan chains are ordered leaf by
  leaf after the tree, and the routed ECO's hold margin follows the measured
  difference between the flow and sign-off.
- Each lane's launch flops and forwarded clock share a leaf net of their own,
  with a third delay cell on the clock, and every lane pin leaves through the
  same flop, inverter and port buffer cells.
- New own checks: ``make power-breakdown`` (after each sign-off),
  ``make hold-classes`` and ``make gate-timing``, each with its bad case.

=========================================== ====================== ======================== ===================
Target                                      Limit                  Release run r12          Release 1.0 (r11)
=========================================== ====================== ======================== ===================
Power in the workload                       at most 188 mW         141.0 mW                 251.5 mW
Hold buffers                                at most 3,631          2,118                    7,262
Setup, both modes, SS and FF with OCV       met at 1.12 GHz        +61.8 ps                 +46.0 ps
Hold, both modes, SS and FF with OCV        met                    +2.5 ps (FF)             +11.6 ps
Lane bits against their forwarded clock     20 ps                  -7.7 to +11.5 ps         -10.4 to +2.6 ps
``core_clk`` skew, insertion                60 ps, 380 ps          34.2 ps, 326.4 ps        34.5 ps, 322.7 ps
``lnk_clk`` skew, insertion                 60 ps, 380 ps          33.4 ps, 159.0 ps        12.2 ps, 151.7 ps
SLVT share                                  at most 25% of cells   8.9%                     5.4%
Static drop                                 3% a rail              VDD 1.67%, VSS 1.36%     VDD 1.80%, VSS 1.47%
=========================================== ====================== ======================== ===================

The macro saving rests on the kit's Liberty for the SRAM macros, which charges
an idle clock edge as much as an access (1.345 pJ at each edge of
``fakeram_256x64``'s clock). A real macro with a cheaper idle edge would save
less by the gates. The per-active-macro estimates of the limits (39.2 mW) are
counted in full in both releases.

Power by group, from ``make power-breakdown`` of each release run:

================================ =========== =========== ==========
Group                            r11 (mW)    r12 (mW)    Change
================================ =========== =========== ==========
payload macros                   102.8       24.7        -78.0
lane FIFO macros                 46.9        43.4        -3.5
descriptor macros                25.7        2.8         -22.9
per-active-macro estimates       39.2        39.2        0
registers                        19.0        15.2        -3.8
clock gates                      0.0         0.5         +0.5
clock tree                       9.5         6.9         -2.6
logic                            4.9         4.9         0
repair and port buffers          2.8         3.2         +0.4
hold buffers                     0.9         0.2         -0.7
total                            251.5       141.0       -110.5
================================ =========== =========== ==========

Integration
~~~~~~~~~~~

The ports, pins, outline, timing budgets and supplies are those of release
1.0. The LEF abstract is unchanged; the Liberty models are renewed. ``scan_en``
must settle for one shift period before the first capture or shift edge, and
in shift every macro is clocked with whatever its enable shows. The lane
timing at the pins is renewed in the documents.

Open and listed items
~~~~~~~~~~~~~~~~~~~~~

- Those of release 1.0 below stand, but for the ``core_clk`` tree below the
  trunk, whose share is derived again (201.6 of 230 ps).
- The write-queue entries are not gated: their gated trees could not be
  balanced from any nearby tap.
- The proofs take each clock gate as open; the gate wrapper's assertion checks
  in simulation that each access passes its gate.
- Hold at FF has 2.5 ps left at sign-off.
- ``scan_en``'s timing to the gates' test enables is checked in no mode (R36).

Release 1.0
-----------

Release 1.0 hands ``nosing_cmb`` to chip integration: the coherence message
batcher of one optical port, a flat block in ASAP7 at 1.12 GHz with 64 batch
buffers, 48 SRAM macros and four forwarded-clock transmit lanes. The release
commit is ``c0be44d``. Every figure below comes from run r11 on a clean
checkout of that commit with an empty build folder: ``make signoff`` (the flow
to GDS, the hand-off views, the whole sign-off with ``--record`` and the
project's own checks), ``make views`` and ``signoff run
signoff/nosing_cmb.toml --release``. The run record is ``runs/r11_release.rst``.

Sign-off
~~~~~~~~

The block is signed off. ``make signoff`` on the clean checkout ended with
SIGNOFF PASS (29 checks passed, 5 not applicable) and every own check passed.
The release run then ended with::

   SIGNOFF PASS nosing_cmb: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stands in ``signoff/pending``. The release run read the checkout with
the ``runs/signoff.csv`` that the first run had just written, which the commit
after the release commit holds, and its ``record`` check passed with 22 of 22
figures.

=========================================== ====================== ==========================
Target                                      Limit                  Release run r11
=========================================== ====================== ==========================
Setup, both modes, SS and FF with OCV       met at 1.12 GHz        +46.0 ps (a lane output at SS); register paths +87.2 ps
Hold, both modes, SS and FF with OCV        met                    +11.6 ps (FF)
Lane bits against the PHY window            400 ps either side     every bit met at SS and FF
Lane bits against their forwarded clock     40 ps                  -10.4 to +2.4 ps (SS), -6.6 to +2.6 ps (FF)
Lane clocks                                 within 150 ps          5.5 ps (SS)
Credit return at the pins                   800 ps either side     met (sign-off port budgets)
``core_clk`` skew, insertion                60 ps, 380 ps          34.5 ps, 322.7 ps
``lnk_clk`` skew, insertion                 60 ps, 380 ps          12.2 ps, 151.7 ps
SLVT share                                  at most 25% of cells   5.4%
Static drop                                 3% a rail              VDD 1.80%, VSS 1.47%
Die area (outline of RTL freeze)            at most 60,670 um2     60,670 um2
Link rate while credits allow               at least 99.9%         100.000% (``test=workload``)
DRC and LVS                                 clean                  passed
=========================================== ====================== ==========================

Views
~~~~~

``make views`` writes every view into ``build/views/`` from the routed database
of the checkout. The LEF abstract and the four Liberty models are also
committed under ``views/``, and the sign-off's rebuilt check found them equal
to the built ones. ``views/README.rst`` lists each view, and the integration
notes say how to use them.

- GDS, merged with the standard cells' layouts. The kit has no layout for the
  SRAM macros, so their 48 instances are empty cells.
- LEF abstract: 484.272 x 125.280 um, 689 signal pins, supply pins on M7,
  obstructions on M1 to M7.
- Liberty models for ``func`` and ``shift`` at SS and at FF, each written with
  one corner loaded and without driving cells.
- The routed netlist with and without supply pins, SPEF from extraction, and
  the SDC of both modes as signed off.
- The per-lane table at SS and FF, in the documents (lane timing at the pins).

Changes since the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The payload write queues hold one entry. The second entry was proved never
  to be used, by an assertion in every bench run and a formal proof (``make
  formal``), and its removal took synthesis from 61,016 to 51,641 cells
  (design review, R26).
- Each forwarded clock passes two delay cells that stand for the launch flops'
  clock-to-output, which centred the lane bits on their clocks (run r10).
- The floorplan takes the outline of RTL freeze as fixed numbers.
- Each macro's clock buffer is a ``BUFx12f``, the routed-design ECO also
  repairs slew on extracted wires, and the final stage writes its database.
- The testbench's macro models follow the kit's read port and X behaviour.
- At 32 buffers the specification states the rate that is promised and the
  case in which a message waits for a buffer, and ``make bench32`` passes.

Open and listed items
~~~~~~~~~~~~~~~~~~~~~

- Mutants 22 and 24 survive in sign-off's main draw (28 of 30 caught, bar
  85%). 22, descriptor bank 2's write enable stuck at 1, is proved by
  ``formal/mutant_desc_write.sby`` to change no lane FIFO write, and sign-off
  still counts it. 24, bit 6 of the arbiter's held-buffer count, delays one
  dry-link close by a few cycles while all 64 buffers are held, nothing is
  picked ahead and the ingress does not wait. No test reaches that state and
  the mutant is not equivalent, so neither a test nor a proof stands for it.
- The reset assertion that reaches the units through each synchronizer's clear
  is listed as a crossing of scheme ``other``, which sign-off prints as not
  verified. The bench covers every reset alone and together.
- The ``core_clk`` tree below the trunk takes 199.8 of the 200 ps that the
  specification gives it. The trunk has 27.2 ps left and the whole insertion
  delay 57.3 ps of the 380 ps target.
- The DRC deck ran on 128 of the die's 637 windows, as the sign-off command
  draws them.
- The SRAM macros have typical-only Liberty, estimated power and no layout in
  the kit. Paths through a macro, power (251.5 mW in the workload) and static
  drop are estimates, and the macros are empty cells in the GDS.
- The lane slack that the Liberty models give the top is up to 12.3 ps below
  the block's own, since a model cannot credit the clock path that the launch
  flops and the forwarded clock share inside the block.
