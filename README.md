# Nosing-CMB

Nosing-CMB is the coherence message batcher of one optical port of the node
controller. It takes coherence messages from the coherence engine on a 256-bit
ingress port, gathers them into batches per destination in 64 SRAM buffers, and
sends each batch to the PHY over four 64-bit forwarded-clock lanes with a
credit return. It is one flat block, `nosing_cmb`, in ASAP7 with `core_clk` at
1.25 GHz (SS, 0.63 V, 100 C). The tree builds two designs of it for the same
slot:

| Design | Configuration | Top and cell | Payload macros | Macros | Build folder |
|---|---|---|---|---|---|
| release 1.5 | `signoff/nosing_cmb.toml` | `nosing_cmb` | 32 `fakeram_256x64` | 48 | `build/` |
| the wide-payload derivative (release 1.6) | `signoff/nosing_cmb_wide.toml` | `nosing_cmb_wide` | 16 `fakeram_256x128` | 32 | `build/wide/` |

![Routed derivative, run r22](runs/r22_release/wide_final_small.png)

Release 1.10 mends one fault of release 1.9 in both designs and lays both out
again. After a fence the dry-link close also holds while the sender keeps the
decode stage busy, so fences over few busy destinations no longer leave the
link idle between batches (R88). The full rate holds where fences leave long
enough epochs, and the interface gives that scope and the link rate outside it
(R89).
The flow's spare plan drops groups that other groups cover, and the placement
stage moves a spare cell that legalization pushed too far back towards its
group. The run record is [runs/r22_release.rst](runs/r22_release.rst) (the
study r22p, the first layouts r22a and r22b and the release run r22), the
release notes are in [doc/release_notes.rst](doc/release_notes.rst), the
integration notes in [doc/integration.rst](doc/integration.rst) and the review
in [doc/design_review.rst](doc/design_review.rst) (R88).

Release 1.9 mended four faults of release 1.8 at the ports: the first header
beat of every batch carries the last bit (R84), a `TIMEOUT` write applies to
the buffers already open (R83), the link side takes a link reset through one
register (R85), and the dry-link close after a stall needs 6 held buffers
instead of 16 (R86).

Release 1.8 fixed the dry-link close fault R71 and gave the derivative its own
top module and cell, `nosing_cmb_wide`, which holds the batcher as `u_core`,
so one chip library can hold both designs. Release 1.6 added the derivative.
Its function, outline, pin order and sides, clocks at the 1.25 GHz grade,
shift mode and port budgets are release 1.5's, and each bank end's bank sits
in one 256 x 128 macro instead of two 256 x 64 macros. The define
`CMB_WIDE_PAYLOAD` selects it (`rtl/files_wide.f`, `design_wide.json`); with
the define off, and the fixes of releases 1.10, 1.9 and 1.8 taken out through
patches, the RTL is proved equal to release 1.5's. The specification's section
"Wide-payload derivative" gives its trial, plan and what differs, and its
review is R65 to R70.

Release 1.10 is **signed off**, with two targets unmet (below). On commit
`ae4c9ec`, `make signoff` ended with SIGNOFF PASS for both configurations
(29 checks passed each) and every own check passing, after both designs were
laid out again from that commit's flow (run r22). The release run of release
1.5's configuration (`signoff run --release`) then ended with SIGNOFF PASS, 30
checks passed, and the derivative's ended with SIGNOFF PASS, 30 checks passed
(on the checkout at `20a607f`, which changes only the order of CI's steps and
documents). Later commits leave the RTL, constraints, flow and layouts as they
are and add two testbench tests outside the sign-off's list of bench runs
(`test=rate_scope` and `test=rate_probe`). The whole sign-off was not run
again on them. With the new testbench, sign-off's design, bench, coverage and
mutant checks (`make function`, in CI) passed for both configurations, and
`make bench` and `make bench32` pass 12 of 12 in both designs (run r23). Earlier releases stay buildable from their commits: release 1.9 is commit `17832c2`
(run r21), release 1.8 `aa1a2ce` (run r20), release 1.7 `6bc9d61` (run r18),
release 1.6 `110a8c7` (run r17), release 1.5 `e1b2543` (run r16), release 1.4
`1312150` (run r15, with its metal-only ECO on release 1.3's layout), release
1.3 `9a9b0ff` (run r14), release 1.2 `c73deb6` (run r13), release 1.1
`b8b7eaf` (run r12) and release 1.0 `c0be44d` (run r11); none of them was built
again in this release. The tree's own release 1.5 configuration builds release
1.5's RTL, with the fixes of releases 1.8 to 1.10, on the flow that both
designs share.

Unmet in release 1.10: the full link rate is not met where fences keep epochs
short, outside the scope that the interface states (Batches). There the link
carries a beat in as few as 41.7% of its cycles (one busy destination,
one-beat messages, a fence on each), and one busy destination can settle into
batches of 7 and 1 messages that carry a beat in 69.5% of the cycles (run
r23p). The fence phase run alone (`make bench-fence-rate`) fails at 32 buffers
in both designs on its one-destination case, which lies outside that scope.
In the derivative's control draw of mutants one mutant of the age logic
survives (number 104, destination 4's age-on clear with `age_any` inverted),
for which no test was written.

## Targets and results

Figures come from run r22 on commit `ae4c9ec`, which laid out and signed off
both designs with release 1.10's RTL, flow and testbench (runs/r22_release.rst).
The link rate with fences outside the workload run comes from runs r23p and
r23 (runs/r23_rate_scope.rst), made on the same RTL with the testbench of
commit `07ad4b8`, which holds `test=rate_scope` and `test=rate_probe`, and the
rate grid of commit `2a3f815`. Later commits change documents and run records.

| Target | Limit | Derivative (r22) | Release 1.5 (r22) | Source |
|---|---|---|---|---|
| `core_clk` period | at most 0.798 ns | 0.798 ns | 0.798 ns | sign-off goal |
| Setup, `func` | met at SS and FF with OCV | +48.4 ps SS, +59.5 ps FF | +33.6 ps SS, +58.4 ps FF | sign-off |
| Setup, `shift` | met at SS and FF | +353.0 ps SS, +431.2 ps FF | +284.1 ps SS, +428.2 ps FF | sign-off |
| Hold, both modes | met at SS and FF; about +8 ps at FF expected at sign-off, no endpoint under 12 ps in the flow's final report | +9.6 ps FF, +27.6 ps SS (flow +12.0 ps) | +8.8 ps FF, +27.4 ps SS (flow +12.0 ps) | sign-off, routed ECO |
| `scan_en` in the shift mode | timed, setup and hold at SS and FF | setup +4.69 ns SS, hold +261.3 ps FF at its ends | setup +4.95 ns SS, hold +231.3 ps FF | sign-off's shift mode, `make scan-enable-window` |
| `scan_en` window at the pins | 0.40 to 3.0 ns after the shift edge | met, earliest change 0.14 ns (FF) | met, earliest change 0.17 ns (FF) | `make scan-enable-window` |
| Lane bits, PHY window | 400 ps either side of the clock | met, worst setup 55.9 ps and hold 49.5 ps at SS | met, worst setup 53.0 ps and hold 51.0 ps at SS | `make lane-table` |
| Lane bits, relation to their clock | 40 ps either way | -4.5 to +8.7 ps SS, -8.8 to +4.9 ps FF | -7.2 to +5.5 ps SS, -10.0 to +3.8 ps FF | `make lane-table` |
| Lane clocks | within 150 ps | 5.5 ps | 12.0 ps | `make clock-report` |
| `core_clk` skew, insertion | 45 ps, 380 ps | 29.5 ps, 314.2 ps (sign-off's skew 30.6 ps) | 37.5 ps, 333.2 ps (sign-off's skew 38.2 ps) | `make clock-report` |
| `core_clk` trunk, tree below it | 135 ps, 230 ps | 121.6 ps, 192.6 ps | 121.1 ps, 212.1 ps | `make clock-report` |
| `lnk_clk` skew, insertion | 60 ps, 380 ps | 38.2 ps, 161.5 ps | 40.7 ps, 167.8 ps | `make clock-report` |
| Port registers from the mean | 35 ps | 5.3 ps | 8.2 ps | `make clock-report` |
| Hold buffers | the design's budget, in all and on SRAM inputs | 2,015, 525 (budget 2,677 and 997) | 1,856, 370 (budget 2,796 and 2,169) | `make hold-classes` |
| SLVT share | at most 25% of cells | 11.0% | 10.0% | `make cell-mix` |
| Static drop | 3% a rail | VDD 1.57%, VSS 1.28% (estimate: macro power) | VDD 1.57%, VSS 1.28% | sign-off |
| Die area | at most 60,670 um2 | 60,670 um2 | 60,670 um2 | sign-off |
| Spare cells | 1 to 2% of cells | 1,246 in 81 groups (1.96% of 63,430) | 1,105 in 72 groups (1.75% of 63,051) | `make spare-reach`, sign-off's placed cells |
| Spare reach | every register within 20 um of each type, at most 5% of registers under the 73.7 ps that 20 um needs (derivative) | farthest 19.2 um; 1.55% under 73.7 ps; a change at 19.5 um on a register kept +27.0 ps | farthest 19.7 um; 2.01% under 73.7 ps (reported only) | `make spare-reach`, `make spare-trial` |
| Decap | by switching power | 900 um2 (its own classes) | 885 um2 (run r13's classes) | flow, `make decap-power` |
| Power in the workload | derivative at most 136 mW (expected 132.3 mW), release 1.5 at most 158 mW | 127.95 mW (estimate: macro power) | 139.30 mW | sign-off, `make power-breakdown` |
| Link rate while credits allow | at least 99.9%, also with fences | 100.000%; with fences at least 99.9% in every case of the interface's scope (981 cases in three start states at 64 buffers, the 83 at its edges over seeds 1 to 20, r23p) and of `test=rate_scope`; **unmet** outside that scope: as low as 41.7% (one destination, one-beat messages, a fence on each), 69.5% in the 7-and-1 batch pattern, 99.800% in the fence phase's one-destination case alone at 32 buffers | the same | bench `test=workload`, `make bench-rate-scope`, `make rate-grid`, `make bench-fence-rate` |
| Close to header | 10.58 ns | 9.58 ns | 9.58 ns | bench `test=latency`, sign-off goal |
| Bench runs | 12 at 64 and at 32 buffers, under 40 s together | 12 and 12, 30.5 s at 64 buffers | 12 and 12, 32.3 s at 64 buffers | sign-off `bench`, `make bench32` |
| `TIMEOUT` write over open buffers | the value in force decides the age close | 13 cases, each close edge as predicted | the same | bench `test=config` |
| Batch start after a reset cut | the next batch whole after every cut | 110 cuts at 64 buffers, 187 at 32, none with a batch lost or merged | the same | bench `test=reset_sweep` |
| Link reset in the link side | one edge in every region | sent count equals the beats at the pins with the register an edge late | the same module | `make bench-link-side` |
| Dry-link close after a fence | on while the decode stage stays busy, off at light load and without a fence | the close model's prediction held with fences at light load; 96 of 96 batches full after a wait without a fence | the same, at 64 and 32 buffers | bench `test=workload` (fence phase), `make bench-fence-rate-bad` |
| Dry-link close in the cycle of an open | the opened buffer left out | 5 such closes met and checked a seed | the same, at 64 and 32 buffers | bench `test=batching` |
| Batch order after a dry link | predicted exactly | 6,001 of 6,001 batches | 6,001 of 6,001 at 64 and at 32 buffers | bench `test=batching` |
| Coverage, lines and branches | 90% | 99.76%, 99.14% | 99.76%, 99.14% | sign-off |
| Mutants | the descriptor-bank mutant the only survivor, control 20 of 20 | **unmet**: 30 of 30, control 19 of 20 (104 survives) | 29 of 30 (23, the descriptor-bank mutant, survives), control 20 of 20 | sign-off |
| DRC and LVS | clean | passed (DRC on sampled windows) | passed | sign-off |
| Hand-off views | rebuilt equal to the committed ones, each naming its design's cell | equal (`views/wide`), `nosing_cmb_wide` | equal (`views/`), `nosing_cmb` | sign-off `rebuilt`, `make views` |
| RTL with the option off | equal to release 1.5's with the fixes of releases 1.10, 1.9 and 1.8 taken out | - | proved equal to `e1b2543` (4,130 points) | `make rtl-equivalence` |
| CI | at most 30 minutes | 21 min 49 s for both designs on a clean clone of commit `20a607f` with an empty home folder, alone on the machine (36 steps); 28 min 19 s on `d80eee1`, whose step order CI no longer has | the same run | `make check` |

The latency limit counts from the edge that registers a close. The bench
measures from the edge that accepts the closing beat in RTL and still checks
its own 11.25 ns, so both configurations hold the grade's 10.58 ns as a goal.

## Hand-off views

`make views` writes every view from the routed design into `build/views/`, and
`make WIDE=1 views` the derivative's into `build/wide/views/`: the GDS, the
LEF abstract, Liberty models for `func` and `shift` at SS and FF (timed at the
grade), the routed netlist with and without supply pins, SPEF and the SDC of
both modes. The LEF and the Liberty models are committed in
[views/](views/README.rst) for release 1.5, which name the cell `nosing_cmb`,
and in `views/wide/` for the derivative, which name `nosing_cmb_wide`
(`nosing_cmb_wide.lef` and so on). Each configuration's rebuilt check holds
them equal to the built ones, and `make views` fails when a view names
another cell. `make lane-doc` writes the per-lane table into
[doc/lane_table.rst](doc/lane_table.rst) and `make WIDE=1 lane-doc` into
[doc/lane_table_wide.rst](doc/lane_table_wide.rst).

## What is closed and what is open

Closed in release 1.10: R88, the link rate with fences over two to eight busy
destinations, with a fence phase in `test=workload` that holds the new cases,
a light load with fences under the close model and a wait for a buffer
without a fence, and a CI case (`make bench-fence-rate-bad`) that fails with
the change taken out; the age-close row of the specification after a
`TIMEOUT` write; a spare plan within 2% of the cells in both designs, with
redundant groups dropped and spare cells kept within 2.5 um of their group's
centre; both designs laid out and signed off again.

Closed in release 1.9: R83 to R86, each with a test that fails on release
1.8's RTL (a `TIMEOUT` write over an open buffer in `test=config`, a batch cut
by a reset after every header beat in `test=reset_sweep`, the link reset
register forced an edge late in the link side's unit bench with its bad case
in CI, and the link rate with fences in `test=workload`); the sign-off
crossing entries of the reset pins in the `func` mode narrowed to the flops
their reasons cover; a lane without a spare group of its own (R87); a spare
plan within 2% of the cells, with groups kept off the core's edges; both
designs laid out and signed off again.

Closed in release 1.8: R71, with a check written from the specification that
fails on release 1.7's RTL and a CI case that keeps it failing with the fix
taken out; the routed ECO's later hold passes, with the port budgets read
again after its clock sizing, so that no endpoint ends under the 12 ps aim in
the flow's final report; setup repair on extracted wires; the derivative's own
cell with every instance pattern taking its prefix from one setting; spare
reach kept after detailed placement; the lane spare flops on their lane leaves
(R79); the gate taps spread over rows for the static drop; the review of the
three changes (R72 to R82, one left open); tests for every mutant that the
derivative's new draws left surviving (mutants 7, 92, 96, 97, 104 and 106);
both designs signed off again from one clean checkout.

Closed before: both designs' layouts, views and release runs, the derivative's
trial, plan and review (R65 to R70), the RTL option with its proof against
release 1.5, the reset release bounds and the exact close after a dry link in
the bench (release 1.7), the congestion map, the spare reach derived from the
routed margins with a trial of one change, the derivative's decap by its own
class power, and every own check on both designs, each seen to fail on its
bad case.

Open and known:

- The mutant of release 1.5's draw that sticks descriptor bank 2's write
  enable at 1 (number 23 since release 1.9, 22 before) is proved to change no
  lane FIFO write (`formal/mutant_desc_write.sby`), and sign-off still counts
  it as a survivor. The derivative's draw, which its instance names set, does
  not contain it.
- The link side's unit bench forces the one link reset register an edge late,
  which delays every region together, so on release 1.9's RTL it passes by
  construction. Its bad case on release 1.8's link side is what shows the
  fault, and only a flop an edge late, never early. With lane 0's flop late the
  lanes were apart for one cycle, not from then on as RTL reasoning had
  suggested.
- The `TIMEOUT` phase's check of the exact close edge was not seen to fail on
  its own: on release 1.8's assembler its cases stop earlier, at no batch.
  Its second message joins the open buffer only when it follows the write
  within about two cycles, and age closes are never checked under load,
  since the close model needs `TIMEOUT` 0.
- In the threshold study (r21a) `test=reset_sweep` failed once at a threshold
  of 8 (seed 1, copies with release 1.8's drain, `first beat 4 lnk_clk
  edge(s) late after the link credit release`). Seeds 2 to 4 at 8, and 16 and
  6 at seed 1, passed, and the cause was not looked into.
- Where fences keep epochs short the link misses the full rate, and the
  interface's scope (Batches) leaves those cases out: epochs under 64 payload
  beats with one busy destination, under 8 beats with 2 to 16, and with 17 to
  32 also messages under 3 beats on average. The lowest shares measured there
  (runs r23p and r23) are 41.7% with one destination and a fence on every
  one-beat message (64.2% with two destinations, 75.0% with 16 or 32), 69.5%
  for one destination with a
  fence every 8 one-beat messages once the batches have settled into 7 and 1
  messages (100% from a core reset), 90.4 to 98.0% for one destination with
  2- to 8-beat messages and 24 to 50 beats an epoch, and 99.4% with 17 to 32
  destinations and one-beat messages. With one busy destination the figures
  hang on the core cycle in which the drain runs low, so the scope leaves a
  margin: every case of 52 beats an epoch or more read 100.000% there. The
  fence phase run alone (`make bench-fence-rate`, outside CI) fails at 32
  buffers with 99.800% on its one-destination case (1 to 8 beats, a fence
  every 8 messages), outside the scope; inside the workload run, whose
  stimulus differs, it reads 100.000%. The phase's floor of 99.9% is kept.
  Outside the scope release 1.10's close rule is worse than release 1.9's in
  some one-destination cases: one- or two-beat messages with a fence every 8
  read 90.8% against 100.000%, and one-beat messages after eight-beat ones
  69.5% against 90.2% (run r23p). The one other rule tried lost release
  1.10's gains, and no further rule was tried.
- The fence phase shows release 1.9's fault through its one-destination case
  alone at its seed, a case outside the scope of the full rate; the other cases missed the floor on release 1.9's RTL
  only at other seeds (run r22p). No test holds the busy run's length of 127
  cycles, nor the fence window's length and start: with 63 cycles every run
  passed. A rule without the fence window left 4 of the 96 batches of
  `unfenced_wait` short, so that case rests on timing.
- The greedy spare plan's group count moves with the placement (84 groups
  before the redundant ones were dropped in the derivative, 81 after); the
  share stands at 1.96% there.
- The derivative's control draw leaves mutant 104 surviving (unmet): in the
  generate branch of destination 4, `age_any` inverted in the clear of
  `dest_age_on`. While no age close is due the first-one index reads 0, so
  the mutant only keeps destination 4's age flag on after its close is
  served, which can repeat its age request once. Whether that shows at the
  pins (a close of a buffer that opens for destination 4 within about two
  cycles) was not settled, and no test or proof was written.
- R80: the hold passes also buffer a few endpoints that already meet the
  margin (5 of the 7 new buffers of release 1.5's second pass in trial r19a).
  The hold classes count them, and both designs stay within their budgets.
- The flow's extraction reads about 5% less capacitance on clock nets than
  sign-off's, so sign-off reads FF hold a few picoseconds under the flow's
  final report (specification, Release 1.8 layout job). The flow's 12 ps aim
  covers it.
- Instance names alone move the derivative's placement, so each layout job
  closes it again; setup moved by up to 17 ps between trials that changed
  only the clock tree (r19e to r19f).
- After a link reset alone the late bound on `in_ready` applies to about one
  release in eight, and the first beat's late bound rests on a practical
  condition (a batch on the link and credit in the first sample).
- The cause of the lower use of M3, M5 and M7 in the derivative's payload
  channels was not isolated (specification, Wide-payload derivative).
- `make rtl-equivalence` takes release 1.5's sources from the clone's history,
  so it fails in a clone without commit `e1b2543`.
- The write-queue entries are not gated. Gated per bank or queue, their trees
  could not be balanced against the rest from any nearby tap (run record r12).
- The proofs take every clock gate as open. That each access passes its gate
  is checked by the gate wrapper's own assertion in simulation.
- Spare flops are on no scan chain: their D is tied and their output open, so
  a chain through them would test nothing until a change uses them. No scan
  patterns were generated for either design.
- Decap is placed by a script of the project, beside four classes of cells in
  proportion to their power. The kit's Liberty has no decap cells, so their
  leakage is an estimate from the kit's transistor models, added by the power
  breakdown and left out of the sign-off's power.
- The reset assertion that reaches the units through a synchronizer's clear is
  listed as a crossing of scheme `other`, which sign-off does not verify: in
  the `func` mode one entry a reset pin, naming the core units' own reset
  flops with `in_ready` and `cpl_valid`, the link side's one register and the
  credit side's one register. The bench covers it with every reset alone and
  together. In the shift mode the
  reset pins bypass their synchronizers, listed as `other` too: the tester
  holds them static.
- The DRC deck of the sign-off command ran on a sample of the die's windows.
- Power, static drop and every path through a macro rest on the macros'
  typical-only Liberty and estimated power (2.0 mW a `fakeram_256x128`, itself
  an estimate of two `fakeram_256x64` accesses), and are estimates.
- The kit has no layout for the SRAM macros, so they are empty cells in the
  GDS, and DRC and LVS take them as their LEF pins.

## RTL freeze

The RTL was frozen at commit `2526b24`. Five changes followed, each with its
reason in the review table: the payload write queues hold one entry (R26, a
proof that the second was never used), the rule that a message may wait while
every buffer is held is stated (R25, a failing run at 32 buffers, no RTL
change), release 1.1 adds the clock gates (R27 to R36), release 1.2 clears the
error counts on a write (R37 to R47), and release 1.4 makes them saturate
(R54 to R58). Releases 1.2 and 1.4 were made as ECOs and are part of the RTL
from releases 1.3 and 1.5. The grade needed no RTL change: every path class
met 0.798 ns at placement (run r16a). Release 1.6 adds the derivative's option
(`CMB_WIDE_PAYLOAD` and `rtl/cmb_payload_ram_wide.v`), which leaves release
1.5's RTL as it was, as `make rtl-equivalence` proves. Release 1.7 changed no
RTL, and release 1.8 fixes the fault it found (R71) in the arbiter, with a top
module of the derivative's own around the batcher. Release 1.9 fixes four
faults at the ports in the assembler (R83), the drain (R84), the link side
(R85) and the arbiter's threshold (R86), and release 1.10 the arbiter's close
after a fence (R88); `make rtl-equivalence` takes them out through
`tests/rtl_release_1.10_out.patch` and `tests/rtl_release_1.9_out.patch` before
it proves the rest equal to release 1.5. The outline that 62% utilization gave
at 4:1 at freeze is fixed in the floorplan: a core of 482.544 x 120.960 um
(58,369 um2) in a die of 484.272 x 125.280 um (60,670 um2). The specification
gives its derivation.

## Use

The test command, which CI runs through `.ci/run`:

    make check

It runs three streams side by side. The first runs the sign-off command's
source checks (lock, design, bench, coverage, mutants) on both
configurations, the proof that the RTL with the derivative's option off
equals release 1.5's and its bad case, the formal proofs and their bad cases,
the decap cells' simulation against its committed table and its bad case, the
latency run at exactly 0.800 ns, which must fail on its phase sweep
(`make bench-800`), and the cell names of both designs' committed views with
their bad case (`make view-names`, `make view-names-bad`). The other two take release 1.5 and the derivative each
through the flow at full size to detailed routing and GDS, `signoff run
--early` on the placed design, the floorplan check, the flow gate on the routed
design (unconstrained endpoints, unmatched constraints, macros, supplies,
unrouted nets, router markers of every ECO pass and slack not listed in
`signoff/pending`),
equivalence of the routed netlist with the RTL, the project's own checks
with their bad cases, and the congestion map with its bad cases. The
derivative's stream then runs the batching test on the RTL with the close fix
taken out, which must fail (`make bench-r71-bad`), and the link side's unit
bench with the link reset register forced an edge late (`make
bench-link-side`) and its bad case on release 1.8's link side, which must fail
(`make bench-link-side-bad`), and the fence phase on the RTL with release
1.10's close change taken out, which must fail (`make bench-fence-rate-bad`).

`make WIDE=1 TARGET` (or `make wide-TARGET`) runs any target on the
derivative. Other targets: `make signoff` (both designs: the flow to GDS, the
views, the whole sign-off, the own checks, the power breakdown and the decap
power; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; `make signoff-one`
signs off the design that `WIDE` names), `make views`, `make lane-doc`, `make
power-breakdown`, `make decap-power`, `make hold-classes`, `make path-classes`
(the worst `core_clk` path of each class at SS, at placement or with
`CLASS_STAGE=final` on the routed design), `make congestion-map` (the global
route around the payload channels), `make spare-trial` (one change at the edge
of spare reach), `make spare-picture`, `make rtl-equivalence`, `make
decap-cells`, `make bench`, `make bench32`, `make bench-800`, `make
bench-link-side`, `make bench-fence-rate` (the fence phase alone at 64 and 32
buffers, outside CI, where it fails on its one-destination case), `make
bench-rate-scope` (the link rate inside the interface's scope from three start
states and the lowest figures outside it, at 64 and 32 buffers), `make
bench-rate-scope-bad` (the same run on the design with the dry-link close
taken out, which must fail), `make rate-grid` (the grid of run r23p, about
half an hour at 64 buffers on ten cores), `make formal`,
`make model` (outside CI), `make route`, `make checks`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD, Verilator, KLayout and ngspice. The tools for synthesis, place and
route, simulation and equivalence, their versions and which step each runs are
in [tools/README.rst](tools/README.rst). The block is flat, so flat timing
across a hierarchy does not apply.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, review table, protocol models, integration and release notes, lane tables, generated decap table |
| `rtl/` | the RTL, one module per file, lists in `rtl/files.f` and `rtl/files_wide.f` |
| `tb/`, `model/` | testbench, macro models, reference model, Murphi models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one script per stage of the layout, the spare, decap and routed ECO stages among them, and the views |
| `formal/` | formal proofs, run by `make formal` |
| `views/` | committed LEF abstract and Liberty models, the derivative's in `views/wide/` |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `tests/cases/` | bad inputs for the project's own checks |
| `runs/` | run table, records and `signoff.csv` |
| `tools/` | everything that names the team's tools |
