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

![Routed derivative, run r20](runs/r20_release/wide_final_small.png)

Release 1.8 fixes the dry-link close fault R71 and builds both designs again
on one new base. In the cycle a buffer opens, the dry-link close now leaves it
out, where release 1.7 could close it as the oldest filling buffer by the age
of its previous open. The testbench gained a phase that meets such a close
and fails on release 1.7's RTL, another that catches a write-queue mutant
which the fix had left surviving, and four that catch the mutants that the
derivative's new instance names had brought into its draws. The routed ECO reads the port budgets again
after its clock sizing, repairs setup on extracted wires, and repeats its hold
repair on each new extraction for the endpoints that the reroute leaves under
12 ps. The derivative has its own top module and cell, `nosing_cmb_wide`,
which holds the batcher as `u_core`, so one chip library can hold both
designs. The specification's "Release 1.8 layout job" gives the plan and what
the trials r19a to r19g found, the run records are
[runs/r19_release.rst](runs/r19_release.rst) (layouts, trials, hold passes,
before and after) and [runs/r20_release.rst](runs/r20_release.rst) (the
release run with the new phases), the release notes are in
[doc/release_notes.rst](doc/release_notes.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review in
[doc/design_review.rst](doc/design_review.rst) (R71 closed, R72 to R82 from a
review of the three changes together).

Release 1.6 added the derivative. Its function, outline, pin order and sides,
clocks at the 1.25 GHz grade, shift mode and port budgets are release 1.5's,
and each bank end's bank sits in one 256 x 128 macro instead of two 256 x 64
macros. The define `CMB_WIDE_PAYLOAD` selects it (`rtl/files_wide.f`,
`design_wide.json`); with the define off, and release 1.8's close fix taken
out through a patch, the RTL is proved equal to release 1.5's. The
specification's section "Wide-payload derivative" gives its trial, plan and
what differs, and its review is R65 to R70.

Release 1.8 is **signed off**: a clean checkout of commit `aa1a2ce` ended
`make signoff` with SIGNOFF PASS for both configurations, every own check
passing, and the release run of each with SIGNOFF PASS, 30 checks passed each
(run r20). Run r19, on commit `bfb5c7a` with the testbench before its last
four phases, built the same layouts, DEF for DEF. Every target of the release
is met. Earlier releases stay buildable from their commits: release 1.7 is
commit `6bc9d61` (run r18), release 1.6 `110a8c7` (run r17), release 1.5
`e1b2543` (run r16), release 1.4 `1312150` (run r15), release 1.3 `9a9b0ff`
(run r14), release 1.2 `c73deb6` (run r13), release 1.1 `b8b7eaf` (run r12)
and release 1.0 `c0be44d` (run r11). A clean clone of `6bc9d61` built both
layouts and views again beside run r19, equal to run r18's file for file.
Clean clones of the six older commits built theirs again beside run r17
(exit 0 each) and were not built again since. The tree's own release 1.5
configuration builds release 1.5's RTL, with release 1.8's close fix, on the
flow that both designs now share.

## Targets and results

Figures come from run r20, the clean-checkout build of commit `aa1a2ce`,
which signed off both designs with release 1.8's RTL, flow and testbench.
Later commits change documents, run records and the lane documents, which
that run wrote. Its layouts are run r19's, so the layout figures below are
r19's too, read again by r20's sign-off and own checks.

| Target | Limit | Derivative (r20) | Release 1.5 (r20) | Source |
|---|---|---|---|---|
| `core_clk` period | at most 0.798 ns | 0.798 ns | 0.798 ns | sign-off goal |
| Setup, `func` | met at SS and FF with OCV | +41.6 ps SS, +59.0 ps FF | +40.0 ps SS, +58.6 ps FF | sign-off |
| Setup, `shift` | met at SS and FF | +291.0 ps SS, +429.1 ps FF | +335.2 ps SS, +423.7 ps FF | sign-off |
| Hold, both modes | met at SS and FF; +8 ps at FF at sign-off, no endpoint under 12 ps in the flow's final report | +9.4 ps FF, +27.7 ps SS (flow +12.1 ps) | +9.2 ps FF, +23.3 ps SS (flow +12.0 ps) | sign-off, routed ECO |
| `scan_en` in the shift mode | timed, setup and hold at SS and FF | setup +4.58 ns SS, hold +267.4 ps FF at its ends | setup +4.96 ns SS, hold +258.5 ps FF | sign-off's shift mode, `make scan-enable-window` |
| `scan_en` window at the pins | 0.40 to 3.0 ns after the shift edge | met, earliest change 0.13 ns (FF) | met, earliest change 0.14 ns (FF) | `make scan-enable-window` |
| Lane bits, PHY window | 400 ps either side of the clock | met, worst setup 54.7 ps and hold 49.5 ps at SS | met, worst setup 54.2 ps and hold 51.7 ps at SS | `make lane-table` |
| Lane bits, relation to their clock | 20 ps | -5.6 to +7.6 ps SS, -9.5 to +5.6 ps FF | -6.1 to +7.1 ps SS, -9.9 to +4.0 ps FF | `make lane-table` |
| Lane clocks | within 150 ps | 9.7 ps | 10.3 ps | `make clock-report` |
| `core_clk` skew, insertion | 45 ps, 380 ps | 34.0 ps, 317.3 ps (sign-off's skew 32.3 ps) | 35.7 ps, 314.6 ps (sign-off's skew 28.6 ps) | `make clock-report` |
| `core_clk` trunk, tree below it | 135 ps, 230 ps | 123.9 ps, 193.3 ps | 122.9 ps, 191.7 ps | `make clock-report` |
| `lnk_clk` skew, insertion | 60 ps, 380 ps | 35.8 ps, 152.2 ps | 33.6 ps, 154.9 ps | `make clock-report` |
| Port registers from the mean | 35 ps | 11.4 ps | 7.9 ps | `make clock-report` |
| Hold buffers | the design's budget, in all and on SRAM inputs | 2,331, 554 (budget 2,677 and 997) | 2,084, 730 (budget 2,796 and 2,169) | `make hold-classes` |
| SLVT share | at most 25% of cells | 8.8% | 11.3% | `make cell-mix` |
| Static drop | 3% a rail | VDD 1.67%, VSS 1.36% (estimate: macro power) | VDD 1.67%, VSS 1.36% | sign-off |
| Die area | at most 60,670 um2 | 60,670 um2 | 60,670 um2 | sign-off |
| Spare cells | 1 to 2% of cells | 1,152 in 75 groups (1.85% of 62,388) | 1,237 in 80 groups (1.95% of 63,374) | `make spare-reach` |
| Spare reach | every register within 20 um of each type, at most 5% of registers under the 73.7 ps that 20 um needs (derivative) | farthest 18.7 um; 1.72% under 73.7 ps; a change at 18.1 um on a register kept +33.6 ps | farthest 18.8 um; 0.73% under 73.7 ps (reported only) | `make spare-reach`, `make spare-trial` |
| Decap | by switching power | 899 um2 (its own classes) | 885 um2 (run r13's classes) | flow, `make decap-power` |
| Power in the workload | derivative at most 136 mW (expected 132.3 mW), release 1.5 at most 158 mW | 132.21 mW (estimate: macro power) | 145.05 mW | sign-off, `make power-breakdown` |
| Link rate while credits allow | at least 99.9% | 100.000% | 100.000% | bench `test=workload` |
| Close to header | 10.58 ns | 9.58 ns | 9.58 ns | bench `test=latency`, sign-off goal |
| Bench runs | 12 at 64 and at 32 buffers, under 40 s together | 12 and 12, 16.2 s at 64 buffers | 12 and 12, 18.3 s at 64 buffers | sign-off `bench`, `make bench32` |
| Dry-link close in the cycle of an open | the opened buffer left out | 5 such closes met and checked a seed | the same, at 64 and 32 buffers | bench `test=batching` |
| Batch order after a dry link | predicted exactly | 6,001 of 6,001 batches | 6,001 of 6,001 at 64 and at 32 buffers | bench `test=batching` |
| Coverage, lines and branches | 90% | 99.75%, 99.11% | 99.75%, 99.11% | sign-off |
| Mutants | mutant 22 the only survivor, control 20 of 20 | 30 of 30, control 20 of 20; none survives | 29 of 30, control 20 of 20; 22 survives | sign-off |
| DRC and LVS | clean | passed (DRC on sampled windows) | passed | sign-off |
| Hand-off views | rebuilt equal to the committed ones, each naming its design's cell | equal (`views/wide`), `nosing_cmb_wide` | equal (`views/`), `nosing_cmb` | sign-off `rebuilt`, `make views` |
| RTL with the option off | equal to release 1.5's with the close fix taken out | - | proved equal to `e1b2543` (4,130 points) | `make rtl-equivalence` |
| CI | at most 30 minutes | 23 min 51 s for both designs, alone, on a clean clone of commit `55f4c09` with an empty home folder (33 steps) | the same run | `make check` |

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

- Mutant 22 of release 1.5's draw, descriptor bank 2's write enable stuck at
  1, is proved to change no lane FIFO write (`formal/mutant_desc_write.sby`),
  and sign-off still counts it as a survivor. The derivative's draw, which
  its instance names set, does not contain it.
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
  listed as a crossing of scheme `other`, which sign-off does not verify. The
  bench covers it with every reset alone and together. In the shift mode the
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
module of the derivative's own around the batcher. The outline that 62% utilization gave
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
(`make bench-800`), the batching run on the RTL with the close fix taken out,
which must fail (`make bench-r71-bad`), and the cell names of both designs'
committed views with their bad case (`make view-names`, `make
view-names-bad`). The other two take release 1.5 and the derivative each
through the flow at full size to detailed routing and GDS, `signoff run
--early` on the placed design, the floorplan check, the flow gate on the routed
design (unconstrained endpoints, unmatched constraints, macros, supplies,
unrouted nets, router markers of every ECO pass and slack not listed in
`signoff/pending`),
equivalence of the routed netlist with the RTL, the project's own checks
with their bad cases, and the congestion map with its bad cases.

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
decap-cells`, `make bench`, `make bench32`, `make bench-800`, `make formal`,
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
