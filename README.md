# Nosing-CMB

Nosing-CMB is the coherence message batcher of one optical port of the node
controller. It takes coherence messages from the coherence engine on a 256-bit
ingress port, gathers them into batches per destination in 64 SRAM buffers, and
sends each batch to the optical PHY over four 64-bit forwarded-clock lanes with
a credit return. It is one flat block, `nosing_cmb`, in ASAP7 at 1.12 GHz (SS,
0.63 V, 100 C), with 48 macros.

![Routed design of release 1.4, run r15](runs/r15_release/final_small.png)

Release 1.4 makes both `ERROR` counts stop at 0xFFFF until a write clears
them, as a metal-only change of release 1.3: 28 of release 1.3's spare cells
are joined in metal and vias, and no cell is added, removed, moved or resized
(sign-off's frozen check). The RTL, bench and model changes are patches in
[eco/](eco/), which make applies to a copy of the sources. Each count's full
term is bit 0 and a flag, a spare flop holding the AND of bits 15 to 1 from
the cycle before, so the event path takes one gate; the specification (Error
counts, Spare cells) gives why, and the generated ECO plan of release 1.4
([doc/generated/eco_plan.rst](doc/generated/eco_plan.rst)) gives the spares
taken, the nets cut and joined and what is left. The plan's review is R54 to
R58 in [doc/design_review.rst](doc/design_review.rst). The run record is
[runs/r15_saturate.rst](runs/r15_saturate.rst), the release notes are in
[doc/release_notes.rst](doc/release_notes.rst) and the integration notes
(what software sees) in [doc/integration.rst](doc/integration.rst).

![Spares taken and nets rerouted, run r15](runs/r15_release/change.png)

Release 1.4 is **signed off**, and release 1.3, which `make` builds from the
sources as they stand, is signed off again in the same run: see the targets
below. Earlier releases stay buildable from their commits: release 1.3 is
commit `9a9b0ff` (run r14, [runs/r14_spares.rst](runs/r14_spares.rst)),
release 1.2 is `c73deb6` (run r13), release 1.1 is `b8b7eaf` (run r12) and
release 1.0 is `c0be44d` (run r11). Clean clones of all four built their
layouts and views again beside run r15 (`make route views`, and `make route
eco-route views eco-views` for release 1.2, 6 to 13 minutes each on four
threads).

## Targets and results

Figures come from run r15, the clean-checkout build of commit `1312150`. Later
commits change only documents, run records, `runs/signoff.csv` and the lane
document, which that run wrote, and add the changed-path report
(`scripts/change_paths.tcl`, run on that run's layout). Release 1.3's figures
are from the same run, and equal run r14's.

| Target | Limit | Measured (run r15, release 1.4) | Release 1.3 | Source |
|---|---|---|---|---|
| ERROR counts | stop at 0xFFFF until a write clears them; a read with an error pending returns 0xFFFF | met in `test=error_wrap` (65,535 errors a count and more, 32 reads with an error pending, clear and restart); release 1.3's RTL fails it | wrap | bench, `make bench-wrap-bad` |
| Metal-only change | no cell added, removed, moved or resized; fill kept | 0, 0, 0, 0; base layers, ports, pins, outline and clock trees unchanged | - | sign-off `frozen` |
| Nets rerouted | as derived in the plan | 70 (28 new, 34 joined, 8 tie nets cut), none beyond the plan | - | sign-off `frozen`, ECO stage |
| Spares taken | spare groups within reach of the counts | 28 of 1,195, in three groups, each within 15.8 um of the pins it joins | - | `make eco-plan`, `make eco-spare-reach` |
| Equivalence | the layout equals the resynthesized patched RTL | 12,600 register next states and 342 outputs proved | - | sign-off `equiv`, `rtl` |
| Power in the workload | at most 144 mW | 141.472 mW | 141.471 mW | sign-off, `make power-breakdown` |
| Setup, both modes | no worse than r14 by 5 ps (+63.3 ps SS, +59.5 ps FF) | +63.3 ps SS, +59.5 ps FF (lane outputs) | same | sign-off |
| Changed paths | 58.3 ps setup at SS, 8 ps hold at FF in the stage | setup +120.1 ps SS, +474.8 ps FF; hold +92.2 ps SS, +40.6 ps FF | - | ECO stage, `make eco-change-paths` |
| Hold, every corner and mode | at least +2.3 ps | +6.6 ps (FF) | +6.5 ps | sign-off |
| `scan_en` in the shift mode | timed, setup and hold at SS and FF | setup +4.29 ns, hold +10.9 ps (FF) | same | sign-off |
| `scan_en` window at the pins | 0.40 to 3.0 ns after the shift edge | met, earliest change 0.17 ns (FF) | same | `make scan-enable-window` |
| Lane bits, PHY window | 400 ps either side of the clock | met at SS and FF, worst setup 52.9 ps and hold 50.3 ps at SS | same | `make lane-table` |
| Lane bits, relation to their clock | 20 ps | -7.3 to +6.9 ps at SS, -10.1 to +3.7 ps at FF | same | `make lane-table` |
| Lane clocks | within 150 ps | 8.1 ps | same | `make clock-report` |
| `core_clk` skew, insertion | 60 ps, 380 ps | 56.4 ps, 338.8 ps | same | `make clock-report` |
| `core_clk` trunk, tree below it | 135 ps, 230 ps | 124.6 ps, 214.1 ps | same | `make clock-report` |
| `lnk_clk` skew, insertion | 60 ps, 380 ps | 35.2 ps, 167.0 ps | same | `make clock-report` |
| Port registers from the mean | 35 ps | 24.3 ps | 24.4 ps | `make clock-report` |
| Hold buffers | at most 3,631 | 2,237 | 2,237 | `make hold-classes` |
| SLVT share | at most 25% of cells | 8.0% | 8.0% | `make cell-mix` |
| Static drop | 3% a rail | VDD 1.67%, VSS 1.36% (estimate: macro power) | same | sign-off |
| Die area | at most 60,670 um2 (outline of RTL freeze) | 60,670 um2, core 58,369 um2 | same | sign-off |
| Spare cells and reach | about 1 to 2%, every register within 20 um of each type | 1,195 made (1.95%), farthest 19.2 um; 1,167 free after the change | 1,195 | `make spare-reach`, `make eco-spare-reach` |
| Decap | beside the highest switching current | 885 um2 (6,357 cells), 13.1 pF | same | flow, `make power-breakdown` |
| DRC and LVS | clean | passed (DRC on sampled windows) | passed | sign-off |
| Link rate while credits allow | at least 99.9% | 100.000% (`link_beats_pct`) | 100.000% | bench `test=workload` |
| Close to header at the pins | 11.25 ns | 10.24 ns worst over the phase sweep | 10.24 ns | bench `test=latency` |
| Coverage, lines and branches | 90% | 99.75%, 99.11% | 99.75%, 99.11% | sign-off |
| Mutants | 85%, control 70%; 24 caught | 28 of 30 (93.3%), control 20 of 20; 24 survives and is reachable (below) | same | sign-off |
| CI | at most 30 minutes | 23 of 23 steps in 15 min 38 s (commit `1312150`) and 13 min 16 s (commit `435ca2e`), each on a clean clone with an empty home folder | 10 min 20 s | `make check` |

## Hand-off views

`make eco-views` writes every view of release 1.4 from its routed design into
`build/eco/views/`, and `make views` release 1.3's into `build/views/`: the
GDS, the LEF abstract, Liberty models for `func` and `shift` at SS and FF, the
routed netlist with and without supply pins, SPEF and the SDC of both modes.
The LEF and the Liberty models of release 1.4 are committed in
[views/](views/README.rst) and those of release 1.3 in `views/release_1.3/`,
and each configuration's rebuilt check holds them equal to the built ones.
`make eco-lane-doc` writes the per-lane table at SS and FF into
[doc/lane_table.rst](doc/lane_table.rst).

## What is closed and what is open

Closed: the specification and interface, the review table (R1 to R58, each
with its test or run), release 1.4's saturating counts as a metal-only ECO
with its plan, stage, frozen check, bench case and flag proof, the spare
cells, decap and `scan_en` timing of release 1.3 with their checks, release
1.2's change in the sources, the two protocol
models (no error found), the RTL at full size with its clock gates, the bench
with eleven runs in Verilator and in the four-state simulator at 64 and at 32
buffers, with macro models that follow the kit's read port and X behaviour,
the formal proofs, the layout to GDS with scan chains, clock trees, routing and
fill, the whole sign-off from a clean checkout, the hand-off views, the power
breakdown and hold-buffer classes, and the project's own checks, each seen to
fail on its bad case.

Open and known:

- Mutant 24 of the main draw survives, so the target of catching it is not
  met. It is bit 6 of the arbiter's held-buffer count, stuck at 0. Run r14
  argued that 64 held buffers never meet a dry-link close that is due; that is
  wrong, since the close reads the count of the cycle before, which can be 64
  at the end of a fence epoch. A probe build of the bench found the case 30
  times in 94 us of fence-heavy round-robin traffic, and the lane pins of the
  RTL and the mutant differ from 13,300 ns (run record r15). The bench passes
  on both, since its reference model accepts any legal batching, and a case
  that catches the mutant needs the cycle in which a close is due, which the
  specification does not state exactly enough for a bench model. No such case
  was written.
- Release 1.4's flags are spare flops outside the scan chains, so faults in
  them and their input logic are tested only sequentially, and scan patterns
  must be generated again for release 1.4. No pattern generation was run.
- After release 1.4, one `NOR3x1`, one `NAND2x1` and no `NOR2x1` or `AOI22x1`
  are left within reach of both error counts, and 420 registers have no free
  `NOR2` or `AOI22` within 20 um (`make eco-spare-reach`).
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
Release 1.4's saturating counts (R54 to R58) stand as a patch in `eco/`, made
in metal on release 1.3's base, so `rtl/` stays release 1.3's, the locked RTL.
The outline that 62% utilization gave at 4:1 at freeze is fixed in the
floorplan: a core of 482.544 x 120.960 um (58,369 um2) in a die of 484.272 x
125.280 um (60,670 um2). The specification gives its derivation.

## Use

The test command, which CI runs through `.ci/run`:

    make check

It makes the patched copy of release 1.4's sources, then runs the sign-off
command's source checks (lock, design, bench, coverage, mutants) of both
releases, the formal proofs and their bad cases, the decap cells' simulation
against its committed table and its bad case, release 1.4's bench on release
1.3's RTL (`make bench-wrap-bad`, which must fail), and, side by side with
those,
the flow at full size through detailed routing and GDS, `signoff run --early`
on the placed design, the floorplan check, the flow gate on the routed design
(unconstrained endpoints, unmatched constraints, macros, supplies, unrouted
nets, router markers and slack not listed in `signoff/pending`), equivalence
of the routed netlist with the RTL, and the project's own checks with their
bad cases, the spare reach and the `scan_en` window among them; then release
1.4's ECO stage on that layout, sign-off's frozen check of the ECO
configuration (in its own folder), the stage's bad cases (a moved and an added
cell, a changed path under its margin), and the flow gate, equivalence and own
checks with their bad cases on release 1.4's layout (15 minutes 38 seconds on
this machine for commit `1312150`, with an empty home folder).

Other targets: `make signoff` (for release 1.3 and then release 1.4: the flow
to GDS, the views, the whole sign-off, the own checks and the power breakdown;
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), `make ECO=1 TARGET` or
`make eco-TARGET` (any target on release 1.4, such as `eco-route`,
`eco-plan`, `eco-plan-doc`, `eco-change-picture`, `eco-change-paths`,
`eco-frozen`), `make views`, `make lane-doc`, `make
power-breakdown`, `make hold-classes`, `make spare-picture`, `make
decap-cells`, `make bench`, `make bench32`, `make formal`, `make model`
(outside CI), `make route`, `make checks`.

Release 1.4's ECO: `tools/eco_points.sh` finds the ends that differ between
release 1.3's synthesized netlist and the patched copy's, `eco/plan.py` maps
the change onto spare cells of release 1.3's routed netlist (reading it
through `eco/cones.py`) and checks the new logic exhaustively through the
cells' Liberty functions, and `eco/change.tcl` with `eco/connect.tcl` joins
them on release 1.3's routed database and routes only the planned nets. It
stops when a start cell moved, changed or went, a cell was added, a net was
rerouted beyond the plan, or a changed path is under its margin.
`eco/except.py` wrote release 1.2's `except` list of removed cells; release
1.4 removes none and needs none.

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
| `eco/` | release 1.4's patches of the RTL, bench and model, its plan and ECO stage, and release 1.2's `except` script |
| `formal/` | formal proofs, run by `make formal` |
| `views/` | committed LEF abstract and Liberty models of release 1.4, and of release 1.3 in `views/release_1.3/` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `tests/cases/` | bad inputs for the project's own checks |
| `runs/` | run table, records and `signoff.csv` |
| `tools/` | everything that names the team's tools |
