r23: the scope of the full link rate with fences
=================================================

Release 1.10 promised the full link rate for every fenced case at ``FILL`` 16
and up, which the design does not hold where fences keep epochs short (R89).
r23p is a study of the link rate over fenced traffic in RTL simulation of both
designs, and r23 the runs of the testbench's new ``test=rate_scope``. The RTL,
constraints, flow and layouts are release 1.10's (commit ``ae4c9ec``, run
r22), and the interface (Batches) now gives the scope of the full rate and the
lowest shares measured outside it.

Cause
-----

Every batch costs the arbiter and the drain a few core cycles besides its
reads, and the batches of an epoch can be picked only after the last batch of
the epoch before. With a fence on every one-beat message each batch is one
header and one payload beat, and the link carries a beat in 41.8% of its
cycles with one busy destination and 75.0 to 75.2% with 16 or 32.

One busy destination adds a second limit. It keeps each of its two buffers
until the batch has drained, so the message that starts the next epoch waits
for a buffer, and the next batch must fill and close within the drain of the
one ahead. With one-beat messages and a fence every 8, a monitor on the
arbiter in a copy of the testbench showed the working pattern from a core
reset. The fence message opens a buffer as the batch before the last is
released, dry mode comes 6 core cycles later while the drain is low, and the
dry-link close takes effect once the eighth message has joined, so every batch
holds 8 messages, the fence behind them waits for a buffer, and the batch is
ahead in time. After 7 us of eight-beat messages with
the same fences the batches settle instead into 7 and 1 messages (3.99
messages a batch in the rate-scope test) and 69.6% of the link cycles, in
each of seeds 1 to 12. Which of
the two holds depends on the core cycle in which the drain runs low, and
fixed message lengths bring out other such points: 24 beats an epoch gave
90.5 to 94.0%, 40 beats 98.45%, and 50 beats (five-beat messages) 98.07%.

A trial arbiter that kept the close off for the first 16 cycles of an epoch
(``fence_window`` below 1,007) removed the 7-and-1 pattern but gave 90.2% in
the eight-message case from a reset, as release 1.9's RTL does (90.225%), and
97.96 to 99.11%
with one to eight beats and a fence every 8. No close rule was changed, and
the interface states the scope instead.

Outside the scope release 1.10's rule is worse than release 1.9's in some
one-destination cases. Release 1.9's RTL gave 100.000% with one- or two-beat
messages and a fence every 8 (seeds 1 to 3, from a reset and after eight-beat
messages), where release 1.10 gives 90.8 to 93.3%, and 90.225% with one-beat
messages in both start states, where release 1.10 gives 100% from a reset and
69.6% after eight-beat messages.

r23p: the grid
--------------

Each case sends messages back to back to a destination drawn from the first D,
lengths drawn from a range, and the fence bit on every k-th message, after a
core reset with a credit window of 48 beats, ``FILL`` 16 and ``TIMEOUT`` 0. It
runs in three start states: from the reset, and after 7 us of one-beat and of
eight-beat messages with the same destinations and fences. The rate is taken
over 12 us after 3 us. The testbench's ``test=rate_probe`` runs one case, and
``scripts/rate_grid.py`` (``make rate-grid``) runs sets of them and fails when
a case inside the scope reads under 99.9%.

The runs below were made with a copy of the testbench that held the same
probe under another flag name, before the test was committed. The committed
test gave the same figure and messages per batch in 1,908 of 1,908 runs
compared (seeds 1 and 2 of the ``outside`` set in release 1.5's configuration
at 64 buffers, of the ``edges`` set in it at 32 buffers, and of the ``edges``
set in the derivative at 64 buffers). Seeds 13 to 40 of the ``outside`` set,
and seeds 3 to 20 of the cases of the ``edges`` set inside the scope
(``--inside``), were run with the committed test. Every run's figures are in
``runs/r23_rate_scope/``, one CSV a row of the table, written by
``scripts/rate_grid.py``.

============== ===================== ======= ====== ========= =============== ==============
Set            Design, buffers       Seeds   Runs   In scope  Lowest in scope Lowest outside
============== ===================== ======= ====== ========= =============== ==============
one, few, many release 1.5, 64       1       4,224  981       99.958%         51.517%
outside        release 1.5, 64       1 to 12 1,872  0                         41.775%
outside        release 1.5, 64       13 to   4,368  0                         41.767%
                                     40
outside        release 1.5, 32       1 to 6  936    0                         41.775%
edges, inside  release 1.5, 64       3 to 20 4,482  83        99.942%
edges          release 1.5, 32       1, 2    798    56        100.000%        41.775%
edges          derivative, 64        1, 2    798    83        99.983%         41.775%
edges          derivative, 32        1, 2    798    56        100.000%        41.775%
============== ===================== ======= ====== ========= =============== ==============

Earlier grids of the study, with the same probe at 64 buffers, chose the
bounds of the scope:

- One destination, fixed lengths of 1 to 8 beats and 46 to 200 beats an
  epoch (1,044 runs, seed 1): every case read 100.000% except five-beat
  messages with 50 beats an epoch, 98.07%. In the sets of the table at 64
  buffers all 1,044 one-destination runs with 52 beats an epoch or more read
  100.000%, and the scope asks for 64.
- Two to 16 destinations: every case with 8 beats an epoch or more read
  100.000%. Two destinations with a fence every 6 one-beat messages read
  99.19%.
- 17 to 32 destinations: one-beat messages with a fence every 64 to 256 read
  99.58 to 99.99%, and two-beat ones 99.875% once. Messages of 1 to 4 beats
  read 99.958% and up (2.5 beats on average), and the scope asks for 3.
- Without fences every case read 100.000%, from one destination to 32 and
  one-beat messages to eight.

Side checks at 64 buffers, seed 1: ``FILL`` 32 and 100 (which acts as 32) on
six cases inside the scope, from a reset and after eight-beat messages, and
``TIMEOUT`` 4 to 1,000 on five cases, each read 100.000%. Release 1.9's RTL on
19 cases inside the scope, seeds 1 to 3, read as low as 99.758% (two
destinations, 1 to 8 beats, a fence every 8), the fault that release 1.10
mended (R88).

r23: the rate-scope test
------------------------

``test=rate_scope`` runs ten cases inside the scope in all three start states
(6 us after 3 us, at 99.9%) and four cases outside it at the interface's
floors. The cases of 24 and 32 destinations run at 64 buffers only.

=================================== =========================================
Run                                 Result
=================================== =========================================
``make bench-rate-scope``           pass at 64 and 32 buffers: every case inside
                                    the scope 100.000%; outside 41.783%,
                                    69.583%, 65.183%, 75.167% at 64 buffers
                                    and 41.767%, 69.600%, 64.817%, 75.167% at
                                    32 (floors 41.7, 69.5, 64.2, 75.0%)
``make WIDE=1 bench-rate-scope``    pass at 64 and 32 buffers, the same figures
                                    as release 1.5's configuration
``make bench-rate-scope-bad``       the run fails, as it must:
                                    ``rate_scope_d32_l3_k128_reset is
                                    97.867%, below 99.9%``
``rate_grid.py`` on the same bad    fails with 28 cases under 99.9% inside
design, ``edges``, seed 1           the scope
``make bench``, ``make bench32``    12 of 12 at 64 and at 32 buffers in both
                                    designs
``.ci/run`` on a clean clone of     36 of 36 steps in 20 min 37 s with an
``b79fb12``                         empty home, 11 GB of ``build/``; its
                                    ``function`` steps (sign-off's design,
                                    bench, coverage and mutant checks):
                                    ``SIGNOFF PARTIAL``, 4 passed, in both
                                    configurations
=================================== =========================================

Lines of the base design's run at 64 buffers::

   b64 FIGURE rate_scope_d1_l1_k64_after8 100.000
   b64 FIGURE rate_scope_d2_l1_k8_after8 100.000
   b64 FIGURE rate_scope_d32_l3_k128_after8 100.000
   b64 FIGURE rate_scope_d1_l1_k1_reset 41.783
   b64 FIGURE rate_scope_d1_l1_k8_after8 69.583
   b64 FIGURE rate_scope_d1_l1_k8_after8_messages_per_batch 3.987
   b64 FIGURE rate_scope_d1_l1_k8_after8_header_beats_per_message 0.2508
   b64 FIGURE rate_scope_d2_l1_k1_reset 65.183
   b64 FIGURE rate_scope_d16_l1_k1_reset 75.167
   pass b64 rate_scope

The bad design sets dry mode never (``tests/rate_scope_bad.patch``). Release
1.9's RTL passes every case of the run at its seed, so it cannot serve as the
bad case of this test; ``make bench-fence-rate-bad`` keeps it as the bad case
of the fence phase.

Not checked
-----------

- The scope rests on the cases simulated, not on a proof. One destination
  with fixed message lengths shows isolated points under 99.9% up to 50 beats
  an epoch, and the scope's 64 beats leave a margin that was checked from 46
  to 200 beats at seed 1 only.
- The floors outside the scope were never seen to fail; they are the lowest
  figures measured, rounded down to 0.1%.
- ``make bench-fence-rate`` still fails at 32 buffers on its one-destination
  case (1 to 8 beats, a fence every 8 messages, 99.800%), which lies outside
  the scope. Its floor stays at 99.9%.
- The whole sign-off was not run again: the testbench gained two tests that
  are not in its list of bench runs, and nothing else that sign-off reads
  changed. Its checks of the sources ran in CI with the new testbench.
