# Nosing-CMB

Nosing-CMB is the coherence message batcher of one optical port of the node
controller. It takes coherence messages from the coherence engine on a 256-bit
ingress port, gathers them into batches per destination in 64 SRAM buffers, and
sends each batch to the optical PHY over four 64-bit forwarded-clock lanes with
a credit return. It is one flat block, `nosing_cmb`, in ASAP7 at 1.12 GHz (SS,
0.63 V, 100 C), with 48 macros.

![Routed design, run r14](runs/r14_release/final_small.png)

Release 1.3 is a new base layout at the same outline, made ready for a
metal-only change after tape-out. It carries 1,195 spare cells in 78 groups
(every register within 20 um of each spare type, checked on the final layout),
885 um2 of decap beside the cells of highest switching current, and times
`scan_en` in the shift mode. Release 1.2's clear of the `ERROR` counts is now
in the RTL, bench and reference model, and the RTL matches the locked RTL. The
plans are in the specification (Spare cells, Decoupling capacitance, Scan), and
their review is R48 to R53 in [doc/design_review.rst](doc/design_review.rst).
The run record is [runs/r14_spares.rst](runs/r14_spares.rst), the release notes
are in [doc/release_notes.rst](doc/release_notes.rst) and the integration notes
in [doc/integration.rst](doc/integration.rst).

Release 1.3 is **signed off**: see the targets below for the clean-checkout
run. Earlier releases stay buildable from their commits: release 1.2 is commit
`c73deb6` (run r13, [runs/r13_eco.rst](runs/r13_eco.rst)), an ECO on release
1.1's database, release 1.1 is `b8b7eaf` (run r12) and release 1.0 is
`c0be44d` (run r11). A clean clone of `c73deb6` built release 1.2's layouts
and views again beside run r14 (`make route eco-route views eco-views`, 15
minutes on four threads), and clean clones of `b8b7eaf` and `c0be44d` built
theirs after run r13 (`make route views`).

## Targets and results

Figures come from run r14, the clean-checkout build of commit `9a9b0ff`. Later
commits change only documents, run records, `runs/signoff.csv`, which that
run wrote, and the package list of the CI script. Release 1.2's figures are from run r13.

| Target | Limit | Measured (run r14, release 1.3) | Release 1.2 (r13) | Source |
|---|---|---|---|---|
| Spare cells | about 1 to 2% of the cells, derived | 1,195 in 78 groups (1.95% of 61,266), and 164 tie cells | none | flow, `make spare-reach` |
| Spare reach | every register within 20 um of each type | farthest 19.2 um | none | `make spare-reach` |
| Decap | beside the highest switching current | 885 um2 (6,357 cells), 13.1 pF, 0.04 uW of leakage at TT | none | flow, `make power-breakdown` |
| Power in the workload | at most 144 mW | 141.5 mW (spares 0.24 mW) | 141.1 mW | sign-off, `make power-breakdown` |
| Clock, `core_clk` | 1.12 GHz at SS, setup no worse than r13 by 5 ps | worst setup +59.5 ps (a lane output at FF), +63.3 ps at SS | +61.8 ps, +64.9 ps | sign-off |
| Hold, every corner and mode | at least +2.3 ps | +6.5 ps (FF) | +2.3 ps | sign-off |
| `scan_en` in the shift mode | timed, setup and hold at SS and FF | setup +4.29 ns, hold +10.9 ps (FF) | untimed | sign-off |
| `scan_en` window at the pins | 0.40 to 3.0 ns after the shift edge | met, earliest change 0.17 ns (FF) | none | `make scan-enable-window` |
| Lane bits, PHY window | 400 ps either side of the clock | met at SS and FF, worst setup 52.9 ps and hold 50.3 ps at SS | 54.9 ps, 48.3 ps | `make lane-table` |
| Lane bits, relation to their clock | 20 ps | -7.3 to +6.9 ps at SS, -9.4 to +3.7 ps at FF | -5.6 to +11.5, -7.7 to +9.4 ps | `make lane-table` |
| Lane clocks | within 150 ps | 8.1 ps | 7.3 ps | `make clock-report` |
| Credit return | 800 ps either side of `crx_clk` | met | met | sign-off |
| `core_clk` skew, insertion | 60 ps, 380 ps | 56.4 ps, 338.8 ps | 34.2 ps, 326.4 ps | `make clock-report` |
| `core_clk` trunk, tree below it | 135 ps, 230 ps | 124.6 ps, 214.1 ps | 124.9 ps, 201.6 ps | `make clock-report` |
| `lnk_clk` skew, insertion | 60 ps, 380 ps | 35.2 ps, 167.0 ps | 33.4 ps, 159.0 ps | `make clock-report` |
| Port registers from the mean | 35 ps | 24.4 ps | 12.0 ps | `make clock-report` |
| Hold buffers | at most 3,631 | 2,237 | 2,118 | `make hold-classes` |
| SLVT share | at most 25% of cells | 8.0% | 9.0% | `make cell-mix` |
| Static drop | 3% a rail | VDD 1.67%, VSS 1.36% (estimate: macro power) | 1.67%, 1.36% | sign-off |
| Die area | at most 60,670 um2 (outline of RTL freeze) | 60,670 um2, core 58,369 um2 | same | sign-off |
| Utilization | 62% at RTL freeze | 61.3% after the layout (61,266 cells) | 61.1% (61,220) | `make cell-mix` |
| Size | about 80,000 cells (estimate) | 51,699 synthesized | 51,884 (ECO copy) | sign-off `size` |
| DRC and LVS | clean | passed (DRC on sampled windows) | passed | sign-off |
| Link rate while credits allow | at least 99.9% | 100.000% (`link_beats_pct`) | 100.000% | bench `test=workload` |
| Close to header at the pins | 11.25 ns | 10.24 ns worst over the phase sweep | 10.24 ns | bench `test=latency` |
| Smallest credit window at full rate | 48 beats | 100.0% | 100.0% | bench `test=credit` |
| Fenced short epochs, hot destination, round robin | 99.9% | 100.0% each | 100.0% each | bench `test=order` |
| Coverage, lines and branches | 90% | 99.75%, 99.11% | 99.75%, 99.11% | sign-off |
| Mutants | 85%, control 70%; 24 caught | 28 of 30 (93.3%), control 20 of 20; 24 survives (below) | same | sign-off |

## Hand-off views

`make views` writes every view from the routed design into `build/views/`: the
GDS, the LEF abstract, Liberty models for `func` and `shift` at SS and FF, the
routed netlist with and without supply pins, SPEF and the SDC of both modes.
The LEF and the Liberty models are committed in [views/](views/README.rst), and
the sign-off's rebuilt check holds them equal to the built ones. `make
lane-doc` writes the per-lane table at SS and FF into
[doc/lane_table.rst](doc/lane_table.rst).

## What is closed and what is open

Closed: the specification and interface, the review table (R1 to R53, each
with its test or run), the spare cells, decap and `scan_en` timing of release
1.3 with their checks, release 1.2's change in the sources, the two protocol
models (no error found), the RTL at full size with its clock gates, the bench
with eleven runs in Verilator and in the four-state simulator at 64 and at 32
buffers, with macro models that follow the kit's read port and X behaviour,
the formal proofs, the layout to GDS with scan chains, clock trees, routing and
fill, the whole sign-off from a clean checkout, the hand-off views, the power
breakdown and hold-buffer classes, and the project's own checks, each seen to
fail on its bad case.

Open and known:

- Mutant 24 of the main draw survives, so the target of catching it is not
  met. It is bit 6 of the arbiter's held-buffer count, stuck at 0, which
  matters only if 64 buffers are held in a cycle in which a dry-link close is
  due. A bench case now holds every buffer and reaches the dry-link close after
  it (`test=batching`), and the bench bounds the closes' rate and count, which
  catches bit 5 of the same count stuck and a wrong hold-off; the case passes
  on mutant 24. A probe of the count on all eleven runs and eight random
  fence-heavy runs found up to 17,823 cycles with a close due and 10,897 with
  64 buffers held, never both in one cycle, and the count reached 63 at most
  while a close was due. The reason is in the run record r14: a close is due
  only in a gap after a drain, and the drained buffer is not yet reopened. No
  proof of that stands, so the mutant is listed as a survivor and not as
  equivalent.
- Mutant 22, descriptor bank 2's write enable stuck at 1, is proved to change
  no lane FIFO write (`formal/mutant_desc_write.sby`, run by `make formal`),
  since every word that a header beat keeps was written after its row's last
  header read. Sign-off still counts it as a survivor.
- `core_clk` skew rose from 34.2 ps to 56.4 ps, within its 60 ps limit: the
  age matrix's gated branch lands 28 ps after the mean (run record r14).
- The write-queue entries are not gated. Gated per bank or queue, their trees
  could not be balanced against the rest from any nearby tap (run record r12).
- The proofs take every clock gate as open. That each access passes its gate
  is checked by the gate wrapper's own assertion in simulation.
- Spare flops are on no scan chain: their D is tied and their output open, so
  a chain through them would test nothing until a change uses them.
- Decap is placed by a script of the project, beside four classes of cells in
  proportion to their power in run r13's workload. The kit's Liberty has no
  decap cells, so their leakage (0.04 uW) is an estimate from the kit's
  transistor models, added by the power breakdown and left out of the
  sign-off's power.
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

## RTL freeze

The RTL was frozen at commit `2526b24`. Four changes followed, each with its
reason in the review table: the payload write queues hold one entry (R26, a
proof that the second was never used), the rule that a message may wait while
every buffer is held is stated (R25, a failing run at 32 buffers, no RTL
change), release 1.1 adds the clock gates (R27 to R36, reviewed on the changed
plan before the RTL), and release 1.2 clears the error counts on a write (R37
to R47), made as an ECO in release 1.2 and part of the RTL from release 1.3.
The outline that 62% utilization gave at 4:1 at freeze is fixed in the
floorplan: a core of 482.544 x 120.960 um (58,369 um2) in a die of 484.272 x
125.280 um (60,670 um2). The specification gives its derivation.

## Use

The test command, which CI runs through `.ci/run`:

    make check

It runs the sign-off command's source checks (lock, design, bench, coverage,
mutants), the formal proofs and their bad case, the decap cells' simulation
against its committed table and its bad case, and, side by side with those,
the flow at full size through detailed routing and GDS, `signoff run --early`
on the placed design, the floorplan check, the flow gate on the routed design
(unconstrained endpoints, unmatched constraints, macros, supplies, unrouted
nets, router markers and slack not listed in `signoff/pending`), equivalence
of the routed netlist with the RTL, and the project's own checks with their
bad cases, the spare reach and the `scan_en` window among them (10 minutes on
this machine for commit `9a9b0ff`, with an empty home folder).

Other targets: `make signoff` (the flow to GDS, the views, the whole
sign-off, the own checks and the power breakdown; `SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`), `make views`, `make lane-doc`, `make
power-breakdown`, `make hold-classes`, `make spare-picture`, `make
decap-cells`, `make bench`, `make bench32`, `make formal`, `make model`
(outside CI), `make route`, `make checks`.

`eco/cones.py`, `eco/except.py` and `tools/eco_points.sh` made release 1.2's
ECO (commit `c73deb6`). No target runs them now. They stay for the next
change, a metal-only one on this base, whose plan starts from the same
comparison of two netlists and whose frozen check needs an `except` list.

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
| `flow/` | one script per stage of the layout, the spare and decap stages among them, and the views |
| `eco/` | the plan and `except` scripts of release 1.2's ECO, kept for the next change |
| `formal/` | formal proofs, run by `make formal` |
| `views/` | committed LEF abstract and Liberty models |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `tests/cases/` | bad inputs for the project's own checks |
| `runs/` | run table, records and `signoff.csv` |
| `tools/` | everything that names the team's tools |
