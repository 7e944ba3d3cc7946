r18: release 1.7, reset release and held count in the testbench
===============================================================

r18 builds release 1.7: release 1.6's RTL, constraints, flow and layouts,
signed off again with a testbench that checks when each port acts after a
reset release and predicts the batch order after a dry link exactly. r18a and
r18b were trials of a change to the RTL that is not in the release (below).
r18 is the clean-checkout run of commit ``6bc9d61`` with empty build and home
folders, beside the locked limits: ``make signoff SIGNOFF_FLAGS=--record``
(both designs), ``make views`` and ``make WIDE=1 views``, ``signoff run
--release`` on both configurations, then for each design ``make lane-doc
RUN=r18``, ``make spare-picture``, ``make hold-classes RUN=r18``, ``make
power-breakdown POWER_RUN=r18``, ``make decap-power``, ``make path-classes``
at placement and on the routed design, ``make congestion-map`` and ``make
spare-trial``.

Reset release
-------------

The interface (Resets, Release timing) now gives, for each reset, the edge on
which its domain leaves reset and the earliest and latest edge at which each
port acts, and the specification (Resets, Release timing) the crossings
behind each figure. The figures come from the RTL and were measured over
seeds 1 to 10 of both reset runs with the clocks' phases swept:

================ =========================================== ============== =================
Release          Port                                        Edge           After release
================ =========================================== ============== =================
``core_rst_n``   ``in_ready`` rises                          core 11 or 12  7.98 to 9.58 ns
``core_rst_n``   ``cpl_valid`` rises, read waiting           core 14 or 15  10.37 to 11.97 ns
``lnk_rst_n``    ``in_ready`` rises                          core 14 to 17  10.40 to 12.78 ns
``lnk_rst_n``    first header beat at the lane pins          lnk 22 or 23   21.0 to 23.0 ns
``crx_rst_n``    first beat at the lane pins                 lnk 12 to 14   11.0 to 14.0 ns
``crx_rst_n``    first ``crx_ack`` strobe counted            crx 3          4.0 to 6.0 ns
link and credit  first header beat at the lane pins          lnk 16 to 18   15.0 to 18.0 ns
================ =========================================== ============== =================

``test=reset`` and ``test=reset_sweep`` build an early and a late bound for
every release from the clock edges they drive, and check ``in_ready``,
``cpl_valid`` and the first beat at the pins against them (17 and 337
releases, each reset alone, the pairs and all three). ``test=reset`` also
gives four credit releases strobes on the second and third ``crx_clk`` edges,
and ``ACK_COUNT`` must read exactly 1. That made the interface's Credits
section exact: it said that strobes in the first three ``crx_clk`` cycles
after the release are not counted, and the RTL counts the one sampled on the
third edge. The section now names the first two edges.

Probes, each a copy of ``rtl/`` outside the repository with one change, ran
seeds 1 to 10 of both reset runs (20 runs a probe). They were built with the
testbench of commit ``6c4a524``, whose reset checks the release holds
unchanged:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Change
     - Runs failed
     - First failing check (``test=reset``, seed 1)
   * - Link synchronizer stage 1 stuck at 1 (mutant 19)
     - 20 of 20
     - ``in_ready 2 core_clk edge(s) early after the link release at 4701.884 ns``
   * - Core synchronizer stage 1 stuck at 1
     - 20 of 20
     - ``in_ready 1 core_clk edge(s) early after the core release at 9751.335 ns``
   * - Credit synchronizer stage 1 stuck at 1
     - 20 of 20
     - ``first beat 2 lnk_clk edge(s) early after the credit release at 7228.573 ns``,
       and ``ACK_COUNT reads 2 ... expected 1``
   * - Link synchronizer with a third stage (one edge late)
     - 20 of 20
     - ``first beat 2 lnk_clk edge(s) late after the link release at 4704.207 ns``

The release's bench adds the close model's phase to ``test=batching`` and
changes nothing in the reset runs beyond these checks. Sign-off's mutant
check in r18 (below) repeats mutant 19 on the release's bench.

Held-buffer count
-----------------

Mutant 24 sticks bit 6 of the arbiter's held-buffer count at 0. The count is
read only through the dry-link rule, and reads 64 for one cycle when a buffer
is released while every buffer is held, so the mutant changes which batch
leaves first after a dry link. Checking the count inside the design was
ruled out, since sign-off's bench may not reach inside it and runs the same
bench on netlists and on mutated RTL. The specification (Close and pick by
core cycle) therefore states the close, pick and drain per core cycle, and a
cycle model in ``model/cmb_ref_model.sv`` predicts each batch and the batch
order at the lanes from the beats accepted at the ingress.

The phase runs at the end of ``test=batching``, after a core reset: 6,000
messages round robin over 32 destinations, fences on 90 to 100%, mostly one
beat, with idle gaps. The model checks its own conditions as it runs
(``in_ready`` at the pins as predicted, reads issued less beats seen at the
pins at most 24, no age close, messages only):

============= ================ =============== ===================== =====================
Buffers       Batches matched  Dry-link closes Held count at its top Dry modes from that
                                                                     count alone
============= ================ =============== ===================== =====================
64            6,001 of 6,001   1,819           64, 1,937 times       12
32            6,001 of 6,001   1,855           32, 1,972 times       2
============= ================ =============== ===================== =====================

A probe copy with the count's bit 6 stuck at 0 fails the run::

   [72264.706 ns] ERROR close model: in_ready is 1 at cycle 1353, the model gives 0
   BENCH FAIL 2 errors, first: close model: in_ready is 1 at cycle 1353, the model gives 0

With the ``in_ready`` check taken out of a scratch copy, the batch comparison
fails on its own: ``batch 815 at the pins is destination 14 with messages
5593, predicted destination 15 with messages 5594``.

R71
---

Writing the close model from the RTL showed that the age matrix takes a
buffer's open at the edge after its held bit, so a dry-link close in the cycle
of an open can take the buffer just opened as the oldest filling one. A
monitor in a copy of release 1.6's RTL and bench saw it 9 times in
``test=order`` (first at 11,313.5 ns: buffer 18, opened in that cycle, closed
while buffers 0 to 17 were filling), 77 times in ``test=stress`` and 4 times in
``test=reset``. No check of the release's bench fails on it: the pins stay
legal, and the close model follows the RTL. With a model that leaves the
fresh buffer out, the new phase still passed on release 1.6's RTL, so the
phase never meets the case. Release 1.7 therefore keeps the RTL as it is and
lists the fault as R71, open.

Trials r18a and r18b built both designs with the fix (the fresh buffer left
out of the dry-link close), outside the release:

============================  ================  ================  ================
Figure                        r18a release 1.5  r18a derivative   r18b derivative
============================  ================  ================  ================
Setup SS, sign-off            +32.1 ps          +40.5 ps          not run
Hold FF, sign-off             +8.1 ps           +5.2 ps           not run
Power, sign-off               144.95 mW         132.14 mW         not run
``make spare-reach``          pass              fail, 20.1 um     pass, 84 groups
============================  ================  ================  ================

In r18a repair and detailed placement moved ``u_assembler.c_pay_data[11]``
14.1 um after the spare cover. r18b gave each register beyond 20 um of a
spare type a group after detailed placement, and took one. With release
1.6's bench, sign-off's mutant check on the fixed RTL left mutants 8 and 19
surviving beside 22 and 24. The specification's "Next layout job" carries
the fix with these findings.

Findings of the review of release 1.6
-------------------------------------

- Hold after the routed ECO. The ECO's log of r17 shows the repair ending at
  +12.023 ps (release 1.5) and +12.029 ps (derivative) on its own view. Every
  endpoint that the final report showed under 12 ps had read 12.06 to
  13.40 ps before the repair and was left untouched. It lost 0.4 to 3.0 ps
  when 1,499 and 2,474 nets were routed again and extracted. The next layout
  job adds a second hold pass on the new extraction (specification, Next
  layout job).
- Cell name. The integration notes now say how the two sets of views are told
  apart (folder, payload macros in the netlist and GDS, checksums of the
  Liberty models). The specification plans the derivative's own cell,
  ``nosing_cmb_wide``, for the next layout job.

Testbench runs
--------------

Every run of ``design.json`` passed on release 1.7's sources with ``make
bench`` and ``make bench32`` for both designs. The twelve runs take 19.1 s
together (17 s before), ``test=batching`` 2.9 s and ``test=reset_sweep``
2.1 s. The figures ``link_beats_pct`` (100.000) and ``latency_ns`` (9.580) are
unchanged. Sign-off's gate-level runs of the new bench on release 1.6's
netlists passed (24 of 24) before r18.

Sign-off from a clean checkout
------------------------------

Commit ``6bc9d61`` was cloned into an empty folder beside the locked limits,
with empty build and home folders. ``make signoff SIGNOFF_FLAGS=--record``
ended with exit 0 in 59 minutes::

   SIGNOFF PASS nosing_cmb: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS nosing_cmb_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed on both layouts with its bad case, and both power
breakdowns matched the sign-off's totals. ``make views`` and ``make WIDE=1
views`` rebuilt nothing, and ``--record`` left ``runs/signoff.csv`` as it was,
since every figure equals r17's. The release runs (21 and 16 minutes)::

   SIGNOFF PASS nosing_cmb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS nosing_cmb_wide: 30 passed; not applicable: frozen, antenna, levels, faults


Both routed designs are run r17's: each design's ``final.def`` is the same
file as in r17, and every sign-off figure equals r17's. The own checks gave
r17's figures too (``runs/r18_release/signoff_excerpts.txt``), and the
pictures of the layouts are ``runs/r18_release/``. From the sign-off logs::

   figures: ... synth_cells=51378 ... power_mw=144.54 period_ns=0.798 setup_slack_ns=0.034776 hold_slack_ns=0.007879
   figures: ... synth_cells=52606 ... power_mw=131.92 period_ns=0.798 setup_slack_ns=0.046759 hold_slack_ns=0.006821
   PASS  mutants      2 of 2 items passed, 746 s
           note: survivor 22 (all): rtl/cmb_desc_ram.v:23: u_west.g_desc[2].u_desc.write stuck at 1 at pin we_in of u_west.g_desc[2].u_desc.u_macro
   PASS  gatesim      24 of 24 items passed, 489 s

=========================== =========================== ===========================
Function                    Release 1.5                 Derivative
=========================== =========================== ===========================
Mutants, main draw          29 of 30, 22 survives       29 of 30, 22 survives
Mutants, control            20 of 20                    20 of 20
Mutant 19                   caught, ``test=reset``      caught (``test=stress
                                                        +seed=37`` named)
Mutant 24                   caught, ``test=batching``   caught, ``test=batching``
Lines, branches             99.75%, 99.11%              99.75%, 99.11%
Gate-level runs             24 of 24                    24 of 24
=========================== =========================== ===========================

The mutant table names one run that failed. With sign-off's own mutated
netlist (``+signoff_mutant``), mutant 19 failed seeds 1 to 10 of both
``test=reset`` and ``test=reset_sweep`` in both designs, and mutant 24 failed
seeds 1 to 3 of ``test=batching`` in both designs (``close model: in_ready is
1 at cycle 487, the model gives 0``, seed 3).

CI (``.ci/run``) passed its 29 steps on a clean clone of ``29fd002`` with an
empty home folder in 26 min 19 s, beside this run.

What failed or went unchecked
-----------------------------

- R71 stays open: the RTL keeps the stale age in the cycle of an open.
- After a link reset alone the late bound on ``in_ready`` applies to about
  12% of releases, since it is left out when a beat was taken on the cycle
  before ``in_ready`` fell. The early bound and the first-beat bound are what
  catch a link release.
- The condition for the first beat's late bound (a batch on the link at the
  release and credit in the first sample) held in every seeded run but is a
  practical one, not a proof that a batch waits.
- The probes of the core and credit synchronizers and the late probe ran on
  the reset runs alone, not through sign-off's mutant check, which draws
  only mutant 19 of the three.
- The trials r18a and r18b ran no function checks with this release's bench,
  and sign-off did not run on r18b.
- No scan patterns were generated.
