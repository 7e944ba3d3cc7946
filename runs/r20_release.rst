r20: release 1.8 signed off with the testbench's new phases
===========================================================

r20 signs off release 1.8 again, on commit ``aa1a2ce``. Since run r19 (commit
``bfb5c7a``) the testbench gained four phases for the derivative's surviving
mutants, and CI gained a free-space check. The RTL, constraints, flow and
settings are those of r19. r20 ran on a clean checkout with empty build and
home folders, beside the locked limits, the same steps as r19: ``make signoff
SIGNOFF_FLAGS=--record`` (both designs, with their own checks, power
breakdowns and decap power), ``make views`` and ``make WIDE=1 views``,
``signoff run --release`` on both configurations one after the other, and
beside them for each design ``make lane-doc RUN=r20``, ``make spare-picture``,
``make hold-classes RUN=r20``, ``make power-breakdown POWER_RUN=r20``, ``make
congestion-map`` and, new in this run, ``make bench32`` inside the checkout.

Both routed designs are r19's: ``final.def`` and the LEF abstract of each
design are byte for byte r19's, and the GDS of each differs from r19's only in
the date records of its library and cells. Every layout figure of r19 stands
(run record r19, its before-and-after tables and pictures). Of the 116 figures
in each of the four sign-off reports, only the simulation time and, in the
derivative, the two mutant shares differ from r19's, and the own checks' logs
differ only in their tools' time and memory lines.

.. image:: r20_release/wide_final_small.png

The routed derivative of r20 (``runs/r20_release/wide_final_small.png``, and
``base_final_small.png`` for release 1.5), the flow's ``final.png`` scaled to
half with ImageMagick.

Why the run
-----------

Release 1.8's first submission did not land: CI ran out of disk in the batching
run with the close fix taken out, after 20 minutes, when the machine's own run
folders had filled it::

   Vnosing_cmb_tb__Syms.h:88:2: fatal error: cannot write PCH file: No space left on device

``.ci/run`` now stops before the checks when ``build/`` has less than 16 GB
free (both designs' layouts and benches take about 8 GB), and says so. Run
r19 had also left the derivative's mutant draws short of the release's target:
mutant 7 in the main draw and mutants 92, 96, 97, 104 and 106 in the control
draw survived.

New phases
----------

Each phase is written from the specification's rules at the pins. A probe
copy of ``rtl/`` with the mutant on that one instance fails it, and the RTL
passes. The probes of mutants 7 and 96 had the RTL assertions taken out, as
sign-off's mutated RTL has none; the mirror's own queue assertion had stopped
the first probe of 96 before the pins showed the fault. Sign-off's mutant
check in r20 caught each of the six in the run named below.

=======  ==========================================  ====================  =======================================================================
Mutant   Change                                      Run, phase            Probe's failing line
=======  ==========================================  ====================  =======================================================================
7        the mirror's bank 7 descriptor queue        ``test=batching``,    ``close model: in_ready is 1 at cycle 21230, the model gives 0``
         loses its head while the bank is busy       descriptor writes
                                                     beside two header
                                                     reads, every bank
92       the link's sent count charges the beat      ``test=reset``,       ``link stopped with 7 of 6656 credits unused after a link reset in
         that a link reset cancels                   credits stopped       traffic``
                                                     after link resets
96       the mirror counts bank 5's payload queue    ``test=batching``,    ``close model: in_ready is 0 at cycle 12748, the model gives 1``
         busy during header reads                    payload writes to
                                                     the first payload
                                                     bank
97, 104, a destination that holds two buffers       ``test=credit``,      ``destination 15 took a third buffer while its lane was stopped``
106      may take a third                            third buffer of       (97; 104 and 106 at destinations 13 and 9)
                                                     each destination
=======  ==========================================  ====================  =======================================================================

- The two batching phases run the close model after a core reset with no age
  close: a batch of 16 one-beat messages takes two header reads in a row, and
  six buffers take one more message each around them, so that their writes
  wait in a queue beside the reads. More messages follow at once, so a first
  beat held one cycle more or less than the admission rule gives shows at
  ``in_ready``. The descriptor phase sweeps every bank at eight starts. The
  payload phase first moves the next open into each payload bank in turn and
  sends the six writes to the bank of the batch's first payload read; it fails
  when fewer than 40 of its 48 batches start in the bank under test.
- The credit phase stops the lane, fills the lane FIFO with two full batches of
  other destinations, then gives each of the 32 destinations one closed and
  one filling buffer and a message that needs a third. That message must still
  wait 200 ns later. When credit for exactly the pass's five batches returns,
  every credit must be used and the five batches must reach the pins in order
  and size. Before it, only destination 31 met this rule, and only at 64
  buffers.
- The reset phase (commit ``07886db``, after r19) stops the credits after each
  of eight link resets in traffic and requires the whole credit window to be
  used.

Sign-off
--------

Both configurations ended ``make signoff SIGNOFF_FLAGS=--record`` with SIGNOFF
PASS (29 checks passed each), and every own check of both designs passed, the
power breakdowns matching sign-off's totals::

   SIGNOFF PASS nosing_cmb: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS nosing_cmb_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS power of run aa1a2ce: 145.050 mW in groups 1 to 9, report.json 145.050 mW

The release runs then ended with SIGNOFF PASS for both (30 checks passed
each; not applicable: frozen, antenna, levels, faults)::

   SIGNOFF PASS nosing_cmb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS nosing_cmb_wide: 30 passed; not applicable: frozen, antenna, levels, faults

``make views`` and ``make WIDE=1 views`` wrote every view again and checked
their names (``PASS 10 views name nosing_cmb`` and ``PASS 10 views name
nosing_cmb_wide``). The run took 2 h 11 min, 1 h 17 min of it in ``make
signoff``.

``--record`` wrote the same 20 figures of each design to ``runs/signoff.csv``
as r19 did, and the lane documents came out with r19's figures. Excerpts
are in ``runs/r20_release/signoff_excerpts.txt``.

Mutants and bench
-----------------

==============================  ==============================  ==============================
Item                            Release 1.5 (r19, r20)          Derivative (r19, r20)
==============================  ==============================  ==============================
Mutants, main draw              29 of 30, 29 of 30              29 of 30, 30 of 30
Survivors, main draw            22, 22                          7, none
Mutants, control draw           20 of 20, 20 of 20              15 of 20, 20 of 20
Coverage, lines and branches    99.75%, 99.11% (both)           99.75%, 99.11% (both)
Bench runs at 64 buffers        12 in 17.8 s, 12 in 18.3 s      12 in 21.0 s, 12 in 16.2 s
``make bench32``                12 of 12, 12 of 12              12 of 12, 12 of 12
==============================  ==============================  ==============================

Release 1.5's draws are r19's: mutant 22 survives (proved to change no lane
FIFO write, ``formal/mutant_desc_write.sby``), mutants 0, 92 and 108 are proved
equivalent and mutant 4 is set aside by rule. In the derivative's draws
nothing survives, and mutant 20 (a clock gate's test pin) is set aside by rule
and drawn again. The target of mutant 22 as the only survivor in either draw
and a control draw of 20 of 20 is met in both designs. The bench times are
sign-off's measured simulation times and include the new phases (the batching
run now simulates 136 us against 99 us). The derivative's bench took less time
in r20 than in r19 although its runs grew; the cause was not looked into.
``make bench32`` ran in the clean checkout for both designs, where r19 ran it
on the working tree.

CI
--

``.ci/run`` (``make check``) ran on a clean clone of ``55f4c09`` with an empty
home folder, alone on the machine, and passed all 33 steps (12 of the
sources, 10 and 11 of the two designs' layouts) in 23 min 51 s, against
22 min 13 s on ``7f17494`` in r19's record. It started with 66 GB free for
``build/`` and used 7.9 GB. Its sign-off source checks caught every mutant of
both designs' draws but mutant 22 of release 1.5's.

What failed or went unchecked
-----------------------------

- Run r19's submission failed CI for want of disk, not for a check (above).
- The derivative's probe of mutant 96 also failed the payload phase's own
  guard (37 of 48 batches in the bank under test), because the close model
  stops at its first miss. That guard was not seen to fail otherwise.
- R80 stays open, and R74's decap positions were not compared again; the
  layouts are r19's.
- Releases 1.0 to 1.7 were not built again in this run (release 1.7 was
  built again beside r19). No scan patterns were generated for either design.
- Power, static drop and every path through a macro rest on the macros'
  typical-only Liberty and estimated power.
