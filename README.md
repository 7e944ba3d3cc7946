# Nosing-CMB

Nosing-CMB is the coherence message batcher of one optical port of the node
controller. It takes coherence messages from the coherence engine on a 256-bit
ingress port, gathers them into batches per destination in 64 SRAM buffers, and
sends each batch to the PHY over four 64-bit forwarded-clock lanes with a
credit return. It is one flat block, `nosing_cmb`, in ASAP7 with `core_clk` at
1.25 GHz (SS, 0.63 V, 100 C), with 48 macros.

![Routed design of release 1.5, run r16](runs/r16_release/final_small.png)

Release 1.5 is the 1.25 GHz speed grade. `core_clk` is timed and simulated at
0.798 ns, 2 ps under 0.800 ns, where the testbench's clocks meet at five
phases only and its latency run cannot sweep the link phase (`make bench-800`
shows that). The outline, pin order and sides, the 48 macros, the spare and
decap plan, the link, lane and credit clocks, the shift mode and every port
budget are release 1.4's, so the block drops into the same slot. Release 1.4's
saturating `ERROR` counts are part of the RTL, with their flag registers on
the scan chains. The specification's section "Speed grade of 1.25 GHz" gives
the period, the trial at placement, the plan and every budget of the grade,
and its review is R59 to R64 in
[doc/design_review.rst](doc/design_review.rst). The run record is
[runs/r16_grade.rst](runs/r16_grade.rst), the release notes are in
[doc/release_notes.rst](doc/release_notes.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

Release 1.5 is **signed off**. Earlier releases stay buildable from their
commits: release 1.4 is commit `1312150` (run r15, built again from a clean
clone beside run r16), release 1.3 is `9a9b0ff` (run r14), release 1.2 is
`c73deb6` (run r13), release 1.1 is `b8b7eaf` (run r12) and release 1.0 is
`c0be44d` (run r11).

## Targets and results

Figures come from run r16, the clean-checkout build of commit `e1b2543`.
Later commits change only documents, run records, `runs/signoff.csv` and the
lane document, which that run wrote, and the print format of the path-class
report (`3ea3e2d`). Release 1.4's figures are run r15's, at
1.12 GHz.

| Target | Limit | Measured (run r16, release 1.5) | Release 1.4 (r15) | Source |
|---|---|---|---|---|
| `core_clk` period | at most 0.798 ns | 0.798 ns | 0.8928 ns | sign-off goal |
| Setup, `func` | met at SS and FF with OCV | +37.5 ps SS (`core_clk`), +59.1 ps FF | +63.3 ps SS, +59.5 ps FF (lane outputs) | sign-off |
| Setup, `shift` | met at SS and FF | +122.8 ps SS, +429.7 ps FF | met | sign-off |
| Hold, both modes | met at SS and FF | +4.1 ps FF, +24.1 ps SS | +6.6 ps FF | sign-off |
| `scan_en` in the shift mode | timed, setup and hold at SS and FF | setup +4.66 ns SS, hold +27.4 ps FF | +4.29 ns, +10.9 ps | sign-off |
| `scan_en` window at the pins | 0.40 to 3.0 ns after the shift edge | met, earliest change 0.15 ns (FF) | met | `make scan-enable-window` |
| Lane bits, PHY window | 400 ps either side of the clock | met at SS and FF, worst setup 54.1 ps and hold 51.9 ps at SS | met | `make lane-table` |
| Lane bits, relation to their clock | 20 ps | -6.3 to +6.9 ps at SS, -8.8 to +6.0 ps at FF | -7.3 to +6.9, -10.1 to +3.7 | `make lane-table` |
| Lane clocks | within 150 ps | 7.0 ps | 8.1 ps | `make clock-report` |
| `core_clk` skew, insertion | 45 ps, 380 ps | 37.7 ps, 318.3 ps (sign-off's skew figure 32.2 ps) | 56.4 ps, 338.8 ps | `make clock-report` |
| `core_clk` trunk, tree below it | 135 ps, 230 ps | 123.1 ps, 195.2 ps | 124.6 ps, 214.1 ps | `make clock-report` |
| `lnk_clk` skew, insertion | 60 ps, 380 ps | 29.6 ps, 147.8 ps | 35.2 ps, 167.0 ps | `make clock-report` |
| Port registers from the mean | 35 ps | 13.7 ps | 24.3 ps | `make clock-report` |
| Clock slew at typical | 60 ps | 52.3 ps | - | sign-off |
| Hold buffers | at most 2,796, on SRAM inputs 2,169 | 1,179, on SRAM inputs 441 | 2,237, 1,735 | `make hold-classes` |
| SLVT share | at most 25% of cells | 7.2% | 8.0% | `make cell-mix` |
| Static drop | 3% a rail | VDD 1.67%, VSS 1.47% (estimate: macro power) | 1.67%, 1.36% | sign-off |
| Die area | at most 60,670 um2 (outline of RTL freeze) | 60,670 um2, core 58,369 um2 | same | sign-off |
| Spare cells and reach | about 1 to 2% of cells, every register within 20 um of each type | 1,157 in 74 groups (1.9% of 59,900), farthest 18.9 um | 1,195 (1.95%) | `make spare-reach` |
| Decap | by switching power, as in release 1.3 | 886 um2 (6,440 cells) | 885 um2 | flow |
| Power in the workload | at most 158 mW, expected 143.9 mW | 144.44 mW (estimate: macro power) | 141.47 mW | sign-off, `make power-breakdown` |
| Link rate while credits allow | at least 99.9% | 100.000% | 100.000% | bench `test=workload` |
| Close to header | 10.58 ns (7 x 0.798 + 5 x 1.0) | 9.58 ns worst over the phase sweep | 10.24 ns (limit 11.25) | bench `test=latency`, sign-off goal |
| Coverage, lines and branches | 90% | 99.75%, 99.11% | same | sign-off |
| Mutants | 85%, control 70% | 28 of 30 (93.3%), control 20 of 20; 22 and 24 survive (below) | 28 of 30, 20 of 20 | sign-off |
| DRC and LVS | clean | passed (DRC on sampled windows) | passed | sign-off |
| Hand-off views | rebuilt equal to the committed ones | equal (LEF and four Liberty models) | equal | sign-off `rebuilt` |
| CI | at most 30 minutes | 10 min 27 s on a clean clone of commit `cff74a6` with an empty home folder (13 min 44 s for `3ea3e2d` beside a sign-off run) | 15 min 38 s | `make check` |

The latency limit counts from the edge that registers a close. The bench
measures from the edge that accepts the closing beat in RTL and still checks
its own 11.25 ns, and its dry-link spread uses 11.25 ns too, so the sign-off
configuration holds the grade's 10.58 ns as a goal. The specification's
budget from the close edge is 9.66 ns worst.

## Hand-off views

`make views` writes every view from the routed design into `build/views/`: the
GDS, the LEF abstract, Liberty models for `func` and `shift` at SS and FF
(timed at the grade), the routed netlist with and without supply pins, SPEF
and the SDC of both modes. The LEF and the Liberty models are committed in
[views/](views/README.rst), and the sign-off's rebuilt check holds them equal
to the built ones. `make lane-doc` writes the per-lane table at SS and FF into
[doc/lane_table.rst](doc/lane_table.rst).

## What is closed and what is open

Closed: the specification and interface at the grade, the review table (R1 to
R64, each with its test or run), the trial at placement and the plan, the RTL
at full size with release 1.4's saturating counts and their flag registers on
scan, the clock tree with its gate taps and the routed skew sizing, the bench
with twelve runs at 0.798 ns in Verilator and in the four-state simulator at
64 and at 32 buffers, the formal proofs, the two protocol models (no error
found), the layout to GDS with scan chains, clock trees, spares, decap,
routing and fill, the whole sign-off from a clean checkout, the hand-off views,
the power breakdown and hold-buffer classes, and the project's own checks, each
seen to fail on its bad case.

Open and known:

- Mutant 24 of the main draw survives, so the target of catching it is not
  met. It is bit 6 of the arbiter's held-buffer count, stuck at 0. It is
  reachable: the close reads the held count of the cycle before, which can be
  64 at the end of a fence epoch, and a probe of the bench found the case and
  lane pins that differ from the RTL's (run r15). The bench passes on both,
  since its reference model accepts any legal batching, and a case that
  catches the mutant needs the core cycle in which a close is due, which the
  specification does not state exactly enough for a bench model. The bench is
  locked for the grade, so no case was written.
- Mutant 22, descriptor bank 2's write enable stuck at 1, is proved to change
  no lane FIFO write (`formal/mutant_desc_write.sby`), and sign-off still
  counts it as a survivor.
- Mutant 19, the link reset synchronizer's first stage stuck at 1, releases
  the link domain one link cycle early. The bench's `test=stress +seed=2`
  caught it at 1.12 GHz, with a header beat inside a batch, and no run caught
  it at 0.798 ns, since the clock phases moved. A probe of 64 runs of the
  mutant at 0.798 ns (`test=stress` seeds 1 to 40, `test=reset` and
  `test=reset_sweep` seeds 1 to 12) found one that catches it,
  `test=stress +seed=37`, which passes on the RTL, and the run list now holds
  it (run r16).
- The spare reach of 20 um rests on half of run r13's register margin, 39 ps.
  At 0.798 ns the routed register paths keep 23 to 47 ps, so a change at the
  edge of reach may take more than its path has left (R63). The spare plan is
  kept as the grade requires, and a change's own stage checks its paths.
- The write-queue entries are not gated. Gated per bank or queue, their trees
  could not be balanced against the rest from any nearby tap (run record r12).
- The proofs take every clock gate as open. That each access passes its gate
  is checked by the gate wrapper's own assertion in simulation.
- Spare flops are on no scan chain: their D is tied and their output open, so
  a chain through them would test nothing until a change uses them. No scan
  patterns were generated.
- Decap is placed by a script of the project, beside four classes of cells in
  proportion to their power in run r13's workload. The kit's Liberty has no
  decap cells, so their leakage is an estimate from the kit's transistor
  models, added by the power breakdown and left out of the sign-off's power.
- The reset assertion that reaches the units through a synchronizer's clear is
  listed as a crossing of scheme `other`, which sign-off does not verify. The
  bench covers it with every reset alone and together. In the shift mode the
  reset pins bypass their synchronizers, listed as `other` too: the tester
  holds them static.
- The DRC deck of the sign-off command ran on a sample of the die's windows.
- Power, static drop and every path through a macro rest on the macros'
  typical-only Liberty and estimated power, and are estimates.
- The kit has no layout for the SRAM macros, so they are empty cells in the
  GDS, and DRC and LVS take them as their LEF pins.
- `runs/signoff.csv` keeps release 1.4's rows of its ECO configuration from
  run r15, which `--record` leaves in place, since this tree no longer has
  that configuration.

## RTL freeze

The RTL was frozen at commit `2526b24`. Five changes followed, each with its
reason in the review table: the payload write queues hold one entry (R26, a
proof that the second was never used), the rule that a message may wait while
every buffer is held is stated (R25, a failing run at 32 buffers, no RTL
change), release 1.1 adds the clock gates (R27 to R36), release 1.2 clears the
error counts on a write (R37 to R47), and release 1.4 makes them saturate
(R54 to R58). Releases 1.2 and 1.4 were made as ECOs and are part of the RTL
from releases 1.3 and 1.5. The grade needed no RTL change: every path class
met 0.798 ns at placement (run r16a). The outline that 62% utilization gave
at 4:1 at freeze is fixed in the floorplan: a core of 482.544 x 120.960 um
(58,369 um2) in a die of 484.272 x 125.280 um (60,670 um2). The specification
gives its derivation.

## Use

The test command, which CI runs through `.ci/run`:

    make check

It runs the sign-off command's source checks (lock, design, bench, coverage,
mutants), the formal proofs and their bad cases, the decap cells' simulation
against its committed table and its bad case, and the latency run at exactly
0.800 ns, which must fail on its phase sweep (`make bench-800`). Side by side
with those it runs the flow at full size through detailed routing and GDS,
`signoff run --early` on the placed design, the floorplan check, the flow gate
on the routed design (unconstrained endpoints, unmatched constraints, macros,
supplies, unrouted nets, router markers and slack not listed in
`signoff/pending`), equivalence of the routed netlist with the RTL, and the
project's own checks with their bad cases.

Other targets: `make signoff` (the flow to GDS, the views, the whole sign-off,
the own checks and the power breakdown; `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`), `make views`, `make lane-doc`, `make power-breakdown`,
`make hold-classes`, `make path-classes` (the worst `core_clk` path of each
class at SS, at placement or with `CLASS_STAGE=final` on the routed design),
`make spare-picture`, `make decap-cells`, `make bench`, `make bench32`, `make
bench-800`, `make formal`, `make model` (outside CI), `make route`, `make
checks`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD, Verilator, KLayout and ngspice. The tools for synthesis, place and
route, simulation and equivalence, their versions and which step each runs are
in [tools/README.rst](tools/README.rst). The block is flat, so flat timing
across a hierarchy does not apply.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, review table, protocol models, integration and release notes, lane table, generated decap table |
| `rtl/` | the RTL, one module per file, list in `rtl/files.f` |
| `tb/`, `model/` | testbench, macro models, reference model, Murphi models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one script per stage of the layout, the spare, decap and routed ECO stages among them, and the views |
| `formal/` | formal proofs, run by `make formal` |
| `views/` | committed LEF abstract and Liberty models |
| `scripts/` | the project's own checks and the path-class report |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `tests/cases/` | bad inputs for the project's own checks |
| `runs/` | run table, records and `signoff.csv` |
| `tools/` | everything that names the team's tools |
