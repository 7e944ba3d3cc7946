r14: release 1.3, spare cells, decap and scan_en timed on a new base
====================================================================

r14 builds release 1.3: a new base layout at release 1.2's outline with spare
cells and decap, ``scan_en`` timed in the shift mode, and release 1.2's clear
of the ``ERROR`` counts in the sources. r14a to r14d were trials in the working
build. r14 is the clean-checkout run of commit ``9a9b0ff`` with an empty build
folder: ``make signoff SIGNOFF_FLAGS=--record``, ``make views`` and ``signoff
run signoff/nosing_cmb.toml --release``, then ``make lane-doc RUN=r14``, ``make
spare-picture``, ``make hold-classes RUN=r14`` and ``make power-breakdown
POWER_RUN=r14``. The checkout stood beside the locked limits, so the lock
check compared them.

.. image:: r14_release/spares.png

.. image:: r14_release/decap.png

The pictures show the spare groups alone and the decap cells alone, with the
macros (``make spare-picture``). The groups stand in the channels between the
macros, where the write queues and bank ends sit, over the centre and along
the lanes. The decap follows the clock tree, the lane launch flops in the
south strip and the macro pin drivers in the channels.

Review before the flow changed
------------------------------

The spare, decap and ``scan_en`` plans (specification commit ``99509a2``) were
reviewed before the flow changed, by a reviewer with no part in the plan. The
six findings are R48 to R53 in the review table. The three serious ones:

- R48: the shift mode counts ``scan_en`` from each clock's mean arrival, but
  the tester sees the pins, and the lane 0 FIFO's write gate lies 22 ps of tree
  from the ``scan_en`` pin. The window at the pins is now stated and checked
  (``make scan-enable-window``).
- R49: the first plan's one group near the configuration unit (24 logic
  cells) could not have made release 1.2's clear as a metal change. The unit
  is now covered first, by four groups of its own with the logic twice.
- R50: no flow step saw ``scan_en``'s hold. The flow now adds it to its own
  constraints.

The minor ones changed the decap to follow power (R51), took out the seeds that
padded the spare count (R52) and stated the skew cost of a spare clock gate
(R53).

Spares: plan and placed
-----------------------

The plan in the specification came from the planning procedure on the first
global placement of this release's netlist, before the flow changed further.
The placed figures are those of the final layout, whose placement moved with
the later changes to the constraints and to the planning (square groups):

=====================================  ==============  ==============
Region (groups named after it)         Plan            Placed (r14)
=====================================  ==============  ==============
Configuration unit and decode          4, 110 cells    4, 109 cells
Arbiter and age matrix                 12, 185         10, 154
Assembler                              12, 180         12, 180
Drain                                  0               0
Ingress                                10, 150         8, 121
Payload bank ends (16)                 17, 242         20, 283
Write queues and bank select           12, 172         11, 157
Queue mirror                           1, 16           3, 45
Lanes, launch logic and FIFO (4)       8, 115          7, 101
FIFO control                           1, 15           1, 15
Credit capture                         2, 30           2, 30
Total                                  79, 1,215       78, 1,195
Flops, clock gates                     174, 45         170, 41
=====================================  ==============  ==============

The 1,195 spares are 1.95% of the 61,266 standard cells, and 164 tie cells
hold their inputs. ``make spare-reach`` on the final layout::

   error counts: 32 registers; 3 groups within reach of all, with AOI21 5 AOI22 5 BUF 5 DFF 8 ICG 3 INV 10 NAND2 5 NAND3 5 NOR2 5 NOR3 5 OAI21 5 OAI22 5 XOR2 5
   spares: 1195 cells in 78 groups, widest spread 2.8 um; registers: 12542, limit 20.0 um
   DFF core_clk    70 groups, farthest register 19.2 um (u_west.w_pay_data\[108\]$_DFF_P_)
   DFF crx_clk      7 groups, farthest register 18.0 um (u_link.u_credit.ack_total\[15\]$_DFFE_PP_)
   DFF lnk_clk     15 groups, farthest register 18.2 um (u_link.u_fifo_read.read_count\[5\]$_DFFE_PP_)
   ICG             41 groups, farthest register 18.6 um (u_arbiter.g_row\[0\].g_column\[16\].g_stored.bit_q$_DFFE_PP_)
   PASS every register within 20.0 um of each spare type

Every logic type's farthest register is the same one at 19.2 um. Three groups,
two of the configuration unit's and one other, lie within reach of all 32
error count registers, with 60 logic cells among them: 10 inverters, 5
buffers and 45 gates. Release 1.2's clear as a metal change needs about 36
two-input gates, which these cover, and up to 36 inverters, of which they
cover 19 (the 10 inverters and the 9 gates left over, with inputs tied). The
rest would come from the unit's other two groups and its neighbours, within
reach of some of the counts but not of all.

The power breakdown puts the spares at 0.243 mW in the workload: 0.224 mW in
the 170 flops and 0.018 mW in the 41 clock gates, which are clocked at every
edge, and 0.001 mW of leakage in the logic. The plan derived about 0.2 mW for
the flops and gates and 0.1 mW for the tree behind them.

Decap: plan and placed
----------------------

======================  ========  ==========  ===========  ==================
Class                   Power     Plan        Placed       Leakage at TT
======================  ========  ==========  ===========  ==================
Clock tree and gates    7.41 mW   534 um2     533.8 um2    0.024 uW
Lane launch flops       1.24 mW   89 um2      89.5 um2     0.004 uW
Macro pin drivers       3.2 mW    230 um2     230.9 um2    0.010 uW
Arbiter registers       0.42 mW   30 um2      30.7 um2     0.001 uW
Total                             883 um2     884.9 um2    0.039 uW
======================  ========  ==========  ===========  ==================

The 6,357 decap cells (1,009 ``DECAPx10``, 854 ``DECAPx6``, 856 ``DECAPx4``,
1,711 ``DECAPx2`` and 1,927 ``DECAPx1``) give 13.1 pF at TT by the table of
``make decap-cells``. Every class found its area within 1.5 um of its cells'
edges. The rest of the free sites took filler cells, and DRC and LVS passed.

Trials
------

- r14a: the spares were planned from a legalized placement that the flow
  then kept. Legalized that early, the repair's buffers displaced cells later,
  and ``core_clk`` setup at placement fell from 55.7 ps (no spares) to
  31.7 ps. Sign-off's timing gave +56.4 ps at SS and +1.9 ps of hold at FF. The
  false paths on the cross-clock copies of ``scan_en`` failed sign-off's
  ``constrained`` check (a crossing needs a bound, and a false path removes
  it), and one port buffer (``in_data[218]``) had gone.
- r14b: the cells now go back to their global places after the registers are
  read from a legalized copy: ``core_clk`` setup at placement 52.2 ps. The
  repair had swapped the threshold voltage of spare flops, which were free
  until the tree, so every spare is now dont_touch from the start and the tree
  stage frees the clocked ones only while it builds. Measured cell by cell, one
  register lay 20.1 um from its nearest ``AOI22``, since a group's cells spread
  over 3 rows of 3 um. Groups are now squares of rows, and the check measures
  to a group's centre and holds each cell within 3 um of it.
- r14c: sign-off timing gave +63.8 ps at SS and +60.9 ps at FF, but -0.9 ps of
  hold at FF (``in_data[252]``), where the flow had read +3.3 ps. The routed
  hold margin went from 3 ps to 8 ps. A side run with a setup margin of 45 ps
  and a hold margin of 5 ps gave +61.1 ps, +63.1 ps and +3.8 ps.
- r14d: ``scan_en`` is timed from ``core_clk`` alone, and the crossings'
  bounds start at registers, so ``scan_en`` into the link and credit domains
  is timed and not bounded. In a test on r14c's layout with a copy of
  ``scan_en`` for each clock, the cross-clock copies missed hold by 90 ps at
  the enables near the pin. The
  whole sign-off passed but three checks: the committed views (then release
  1.2's), the shift mode's reset crossings (listed since: the reset pins
  bypass their synchronizers in that mode) and the record (69,713 timed
  endpoints against 57,119, since every scan enable is now timed).

=====  ======  ==============  =========  ============  =================
Run    Groups  Spares          Setup SS   Setup FF      Hold FF
=====  ======  ==============  =========  ============  =================
r14a   88      1,311           +56.4 ps   +60.5 ps      +1.9 ps
r14c   91      1,397           +63.8 ps   +60.9 ps      -0.9 ps
r14d   78      1,195           +63.3 ps   +59.5 ps      +6.5 ps
=====  ======  ==============  =========  ============  =================

Sign-off
--------

The clean checkout of ``9a9b0ff`` gave, from ``make signoff
SIGNOFF_FLAGS=--record``::

   SIGNOFF PASS nosing_cmb: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every own check passed with its bad case: the reset check on the RTL and
the synthesized netlist, scan shift through 16 chains, the clock report, the
lane table at SS and FF, the cell mix, the Liberty check of four models, the
hold classes (2,237 hold buffers), the spare reach, the ``scan_en`` window at
SS and FF, and the power breakdown (141.471 mW in nine groups, equal to the
sign-off's). The layout and every figure equal those of r14d. The release run
then read the ``runs/signoff.csv`` that the first run had written::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS nosing_cmb: 30 passed; not applicable: frozen, antenna, levels, faults

``make check`` on a clean clone of ``9a9b0ff`` with an empty home folder
passed its 14 steps (5 on the sources and 9 on the layout, side by side) in
10 minutes 20 seconds.

Before and after
----------------

r13 is release 1.2's clean-checkout run. Timing figures are sign-off's, with
OCV.

====================================== =================== ===================
Figure                                 r13 (release 1.2)   r14 (release 1.3)
====================================== =================== ===================
Setup, worst, SS (func)                +64.9 ps            +63.3 ps
Setup, worst, FF (func)                +61.8 ps            +59.5 ps
Setup, register paths, SS              +77.9 ps            +130.1 ps
Setup, worst, shift SS and FF          (not comparable)    +346.3 ps, +428.3 ps
Hold, worst, SS                        +18.2 ps            +20.9 ps
Hold, worst, FF                        +2.3 ps             +6.5 ps
``scan_en`` setup, SS and FF           untimed             +4.29 ns, +5.45 ns
``scan_en`` hold, SS and FF            untimed             +58.2 ps, +10.9 ps
``core_clk`` skew, insertion           34.2 ps, 326.4 ps   56.4 ps, 338.8 ps
``core_clk`` trunk, tree               124.9 ps, 201.6 ps  124.6 ps, 214.1 ps
``lnk_clk`` skew, insertion            33.4 ps, 159.0 ps   35.2 ps, 167.0 ps
Lane offsets, SS                       -5.6 to +11.5 ps    -7.3 to +6.9 ps
Lane offsets, FF                       -7.7 to +9.4 ps     -9.4 to +3.7 ps
Lane clock spread                      7.3 ps              8.1 ps
Port registers from the mean           12.0 ps             24.4 ps
Power in the workload                  141.1 mW            141.5 mW
Power: registers, clock tree, gates    15.2, 6.9, 0.5 mW   15.3, 7.1, 0.6 mW
Power: spares                          none                0.24 mW
SLVT share                             9.0%                8.0%
Static drop, VDD and VSS               1.67%, 1.36%        1.67%, 1.36%
Synthesized cells                      51,884 (ECO copy)   51,699
Cells after layout                     61,220              61,266
Utilization                            61.1%               61.3%
Hold buffers                           2,118               2,237
====================================== =================== ===================

Register paths gained 52 ps at SS, since the base is built afresh from the
folded RTL: synthesis of the patched sources, placement and repair all ran
again. The worst setup stays on the lane outputs. ``core_clk`` skew rose: the
age matrix's gated branch lands 28 ps after the mean of the ungated registers
(``u_arbiter.g_row[28].g_column[58]`` at 338.8 ps against a mean of
310.1 ps), and the earliest registers are the assembler's at 282.4 ps. The
spare flops lie between 286.0 ps and 320.8 ps and set neither end. The port
register farthest from the mean is ``u_config.cpl_valid``.

Mutant 24
---------

The bench run ``test=batching`` now holds every buffer with no credit, lets
the last destination's next message wait for a third buffer, and reaches the
dry-link close after it. The bench also bounds the closes: they come 8 core
cycles apart while due, a batch that found the link idle may lag that rate by
at most 3.79 ns at the pins, and at most 20 one-message batches leave by
dry-link closes in that case. The case catches a hold-off of 7 in place of 8
and bit 5 of the held-buffer count stuck at 0, which no case caught before,
and passes on the RTL and on mutant 24 (bit 6 stuck at 0).

Bit 6 of the count matters only when 64 buffers are held in a cycle in which
a close is due. A close is due only when nothing is eligible. A filling buffer
is never in an older fence epoch than a closed one, since a fence or map write
closes every filling buffer, so with every buffer held and nothing picked
ahead some closed batch is eligible, except in the cycle after the last batch
of an epoch is picked. In that cycle the drain has just taken that batch, the
batch drained before it has already left the count, and its buffer cannot be
reopened and counted in time, so the count is at most 63. A probe of the count
(in a build of the bench that reads the arbiter, outside the repository) on
all eleven runs and on eight random fence-heavy runs found up to 17,823 cycles
with a close due and up to 10,897 with 64 buffers held, never both, and a
count of 63 at most while a close was due. This is an argument and a probe,
not a proof, so the mutant stays listed as a survivor.

Not run or not met
------------------

- Mutant 24 is not caught (above).
- The DRC deck ran on a sample of the die's windows, as in every release.
- Decap leakage is an estimate from the kit's transistor models.
