# Nosing-CMB

Nosing-CMB is the coherence message batcher of one optical port of the node
controller. It takes coherence messages from the coherence engine on a 256-bit
ingress port, gathers them into batches per destination in 64 SRAM buffers, and
sends each batch to the PHY over four 64-bit forwarded-clock lanes with a
credit return. It is one flat block, `nosing_cmb`, in ASAP7 with `core_clk` at
1.25 GHz (SS, 0.63 V, 100 C). The tree builds two designs of it for the same
slot:

| Design | Configuration | Payload macros | Macros | Build folder |
|---|---|---|---|---|
| release 1.5 | `signoff/nosing_cmb.toml` | 32 `fakeram_256x64` | 48 | `build/` |
| `nosing_cmb_wide`, the wide-payload derivative (release 1.6) | `signoff/nosing_cmb_wide.toml` | 16 `fakeram_256x128` | 32 | `build/wide/` |

![Routed derivative, run r18](runs/r18_release/wide_final_small.png)

Release 1.7 changes the testbench, the reference model and the documents, and
keeps release 1.6's RTL, constraints, flow and both layouts. The reset runs
check at the pins when each port acts after every reset release, against
bounds that the interface (Resets, Release timing) now states, and
`test=batching` ends with a phase in which a cycle model predicts every batch
and the batch order at the lanes, by the specification's "Close and pick by
core cycle". Mutants 19 and 24 are now caught, so only mutant 22, proved
harmless, survives. The run record is [runs/r18_bench.rst](runs/r18_bench.rst),
the release notes are in [doc/release_notes.rst](doc/release_notes.rst), the
integration notes in [doc/integration.rst](doc/integration.rst) and the review
in [doc/design_review.rst](doc/design_review.rst) (R71, open, found while the
close model was written).

Release 1.6 added the derivative. Its function, outline, pin order and sides,
clocks at the 1.25 GHz grade, shift mode and port budgets are release 1.5's,
its LEF abstract is the same file, and each bank end's bank sits in one
256 x 128 macro instead of two 256 x 64 macros. The define `CMB_WIDE_PAYLOAD`
selects it (`rtl/files_wide.f`, `design_wide.json`); with the define off the
RTL is proved equal to release 1.5's. The specification's section
"Wide-payload derivative" gives its trial, plan and what differs, and its
review is R65 to R70.

Release 1.7 is **signed off**: a clean checkout of commit `6bc9d61` ended
`make signoff` with SIGNOFF PASS for both configurations, and the release run
of each with SIGNOFF PASS (run r18). Earlier releases stay buildable from
their commits: release 1.6 is commit `110a8c7` (run r17), release 1.5
`e1b2543` (run r16), release 1.4 `1312150` (run r15), release 1.3 `9a9b0ff`
(run r14), release 1.2 `c73deb6` (run r13), release 1.1 `b8b7eaf` (run r12)
and release 1.0 `c0be44d` (run r11). Release 1.6's `rtl/`, `constraints/` and
`flow/` are release 1.7's, so run r18 built its layouts again. Clean clones of
the six older commits built their layouts and views again beside run r17
(exit 0 each) and were not built again for release 1.7. The tree's own release
1.5 configuration builds release 1.5's RTL with the flow that both designs now
share, so its layout differs from `e1b2543`'s where that flow changed.

## Targets and results

Figures come from run r18, the clean-checkout build of commit `6bc9d61`,
which signed off both designs with release 1.7's testbench. The layouts are
release 1.6's: `rtl/`, `constraints/` and `flow/` are those of `110a8c7`, and
r18's routed designs equal run r17's DEF for DEF. Later commits change only
documents, run records, `runs/signoff.csv` and the lane documents, which that
run wrote.

| Target | Limit | Derivative (r18) | Release 1.5 (r18) | Source |
|---|---|---|---|---|
| `core_clk` period | at most 0.798 ns | 0.798 ns | 0.798 ns | sign-off goal |
| Setup, `func` | met at SS and FF with OCV | +46.8 ps SS, +61.9 ps FF | +34.8 ps SS, +59.2 ps FF | sign-off |
| Setup, `shift` | met at SS and FF | +352.2 ps SS, +430.6 ps FF | +122.8 ps SS, +429.8 ps FF | sign-off |
| Hold, both modes | met at SS and FF | +6.8 ps FF, +25.7 ps SS | +7.9 ps FF, +25.3 ps SS | sign-off |
| `scan_en` in the shift mode | timed, setup and hold at SS and FF | setup +4.93 ns SS, hold +45.6 ps FF | setup +4.66 ns SS, hold +27.4 ps FF | sign-off |
| `scan_en` window at the pins | 0.40 to 3.0 ns after the shift edge | met, earliest change 0.12 ns (FF) | met, earliest change 0.15 ns (FF) | `make scan-enable-window` |
| Lane bits, PHY window | 400 ps either side of the clock | met, worst setup 55.6 ps and hold 51.1 ps at SS | met, worst setup 54.1 ps and hold 51.9 ps at SS | `make lane-table` |
| Lane bits, relation to their clock | 20 ps | -4.8 to +6.3 ps SS, -7.6 to +4.6 ps FF | -6.3 to +6.9 ps SS, -8.7 to +6.0 ps FF | `make lane-table` |
| Lane clocks | within 150 ps | 11.2 ps | 7.0 ps | `make clock-report` |
| `core_clk` skew, insertion | 45 ps, 380 ps | 31.7 ps, 300.5 ps (sign-off's skew 36.1 ps) | 37.7 ps, 318.3 ps (sign-off's skew 32.2 ps) | `make clock-report` |
| `core_clk` trunk, tree below it | 135 ps, 230 ps | 124.0 ps, 176.5 ps | 123.1 ps, 195.2 ps | `make clock-report` |
| `lnk_clk` skew, insertion | 60 ps, 380 ps | 35.7 ps, 154.1 ps | 29.6 ps, 147.8 ps | `make clock-report` |
| Port registers from the mean | 35 ps | 6.5 ps | 13.7 ps | `make clock-report` |
| Hold buffers | the design's budget, in all and on SRAM inputs | 2,139, 797 (budget 2,677 and 997) | 1,925, 726 (budget 2,796 and 2,169) | `make hold-classes` |
| SLVT share | at most 25% of cells | 12.1% | 7.1% | `make cell-mix` |
| Static drop | 3% a rail | VDD 1.68%, VSS 1.38% (estimate: macro power) | VDD 1.67%, VSS 1.47% | sign-off |
| Die area | at most 60,670 um2 | 60,670 um2 | 60,670 um2 | sign-off |
| Spare cells | 1 to 2% of cells | 1,250 in 81 groups (2.0% of 62,650) | 1,157 in 74 groups (1.9%) | `make spare-reach` |
| Spare reach | every register within 20 um of each type, at most 5% of registers under the 73.7 ps that 20 um needs (derivative) | farthest 18.8 um; 1.13% under 73.7 ps; a change at 18.8 um on a 74.1 ps register kept +28.5 ps | farthest 18.9 um; 5.00% under 73.7 ps (reported only) | `make spare-reach`, `make spare-trial` |
| Decap | by switching power | 899 um2 (its own classes) | 886 um2 (run r13's classes) | flow, `make decap-power` |
| Power in the workload | derivative at most 136 mW (expected 132.3 mW), release 1.5 at most 158 mW | 131.92 mW (estimate: macro power) | 144.54 mW | sign-off, `make power-breakdown` |
| Link rate while credits allow | at least 99.9% | 100.000% | 100.000% | bench `test=workload` |
| Close to header | 10.58 ns | 9.58 ns | 9.58 ns | bench `test=latency`, sign-off goal |
| Bench runs | 12 at 64 and at 32 buffers, under 40 s together | 12 and 12 | 12 and 12, 19.1 s at 64 buffers | sign-off `bench`, `make bench32` |
| Reset release at the pins | every release within the interface's edges, early and late | 17 and 337 releases in `test=reset` and `test=reset_sweep` | the same | bench, probes in run r18 |
| Batch order after a dry link | predicted exactly | 6,001 of 6,001 batches | 6,001 of 6,001 at 64 and at 32 buffers | bench `test=batching` |
| Coverage, lines and branches | 90% | 99.75%, 99.11% | 99.75%, 99.11% | sign-off |
| Mutants | mutant 22 the only survivor, control 20 of 20 | 29 of 30 (96.7%), control 20 of 20; 22 survives | 29 of 30, control 20 of 20; 22 survives | sign-off |
| DRC and LVS | clean | passed (DRC on sampled windows) | passed | sign-off |
| Hand-off views | rebuilt equal to the committed ones | equal (`views/wide`) | equal (`views/`) | sign-off `rebuilt` |
| RTL with the option off | equal to release 1.5's | - | proved equal to `e1b2543` (4,130 points) | `make rtl-equivalence` |
| CI | at most 30 minutes | 26 min 19 s for both designs on a clean clone of commit `29fd002` with an empty home folder, beside run r18 (15 min 24 s alone on `b391799` in release 1.6) | the same run | `make check` |

The latency limit counts from the edge that registers a close. The bench
measures from the edge that accepts the closing beat in RTL and still checks
its own 11.25 ns, so both configurations hold the grade's 10.58 ns as a goal.

## Hand-off views

`make views` writes every view from the routed design into `build/views/`, and
`make WIDE=1 views` the derivative's into `build/wide/views/`: the GDS, the
LEF abstract, Liberty models for `func` and `shift` at SS and FF (timed at the
grade), the routed netlist with and without supply pins, SPEF and the SDC of
both modes. The LEF and the Liberty models are committed in
[views/](views/README.rst) for release 1.5 and in `views/wide/` for the
derivative, and each configuration's rebuilt check holds them equal to the
built ones. Release 1.5's views name the cell `nosing_cmb`. In this tree the
derivative's top is `nosing_cmb_wide`, which holds the batcher as `u_core`, and
its views carry that name (`views/wide/nosing_cmb_wide.lef` and so on).
`make views` fails when a view names another cell. The files in `views/wide/`
are still release 1.7's, which name `nosing_cmb`, until the next layout writes
them again. `make lane-doc` writes the per-lane table into
[doc/lane_table.rst](doc/lane_table.rst) and `make WIDE=1 lane-doc` into
[doc/lane_table_wide.rst](doc/lane_table_wide.rst).

## What is closed and what is open

Closed in release 1.7: the reset release bounds stated and checked at the pins
for every reset alone and together, with probes of all three reset
synchronizers one edge early (and the link's one edge late) failing every
seed; the exact close after a dry link, stated per core cycle and predicted by
the bench's cycle model, which catches mutant 24 at 64 buffers and passes at 32
buffers and on the derivative; the cause and fix of the routed ECO's hold
shortfall and the derivative's own cell name, planned for the next layout job;
both designs signed off again from one clean checkout with the new bench.

Closed before: both designs' layouts, views and release runs, the derivative's
trial, plan and review (R65 to R70), the RTL option with its proof against
release 1.5, the congestion map, the spare reach derived from the routed
margins with a trial of one change, the hold repair aimed over run r16's
flow-to-sign-off offset, the derivative's decap by its own class power, and
every own check on both designs, each seen to fail on its bad case.

Open and known:

- R71: a dry-link close in the cycle a buffer opens can take that buffer as
  the oldest filling one, since its age row is written at the next edge. It
  leaves a batch of one message where the oldest filling buffer should have
  closed. The pins stay legal and no check fails, so the RTL stays release
  1.6's, and the specification, the interface and the close model state it.
  The fix and its trials (r18a, r18b) are in the specification's "Next layout
  job".
- Mutant 22, descriptor bank 2's write enable stuck at 1, is proved to change
  no lane FIFO write (`formal/mutant_desc_write.sby`), and sign-off still
  counts it as a survivor. The derivative's draw has the same survivor.
- The spare reach of 20 um holds for every register that keeps 73.7 ps at SS.
  In the derivative 142 registers (1.13%) keep less, within the 5% that the plan allows, and 2 to 8 of them a spare type lie beyond their own reach, the farthest `u_assembler.cur_row[5]` (47.6 ps, 13.2 um) at 17.5 um from an `OAI21x1`. A change on such a register takes the nearest group, and its
  own stage times the path. A cover by pattern of the tight registers (run
  r17c) did not hold, since the tight set moved with each routing. Release
  1.5 keeps release 1.3's plan, and 5.00% of its registers are under 73.7 ps.
- The routed ECO aims hold at FF at 12 ps, but left the worst endpoint at
  +9.6 ps in the derivative and +11.2 ps in release 1.5, and sign-off read
  +6.8 and +7.9 ps, under the 8 ps that the margin is meant to leave at
  sign-off. The repair stops at 12 ps on its own view, and endpoints just
  above it lose up to 3.0 ps when the touched nets are routed again. The next
  layout job adds a second pass on the new extraction.
- The derivative's own cell `nosing_cmb_wide` is in the tree (RTL, flow,
  sign-off configuration and view names), but its layout and views are
  release 1.7's until the next layout job builds them. Its instance names
  changed, and a placement with them is not the same as run r18's, so that
  layout must be closed again. The integration notes say what an integrator
  of release 1.6 or 1.7 changes.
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
1.5's RTL as it was, as `make rtl-equivalence` proves. Release 1.7 changes no
RTL: the fault it found (R71) is planned for the next layout job. The outline that 62% utilization gave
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
unrouted nets, router markers and slack not listed in `signoff/pending`),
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
