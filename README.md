# Nosing-CMB

Nosing-CMB is the coherence message batcher of one optical port of the node
controller. It takes coherence messages from the coherence engine on a 256-bit
ingress port, gathers them into batches per destination in 64 SRAM buffers, and
sends each batch to the optical PHY over four 64-bit forwarded-clock lanes with
a credit return. It is one flat block, `nosing_cmb`, in ASAP7 at 1.12 GHz (SS,
0.63 V, 100 C), with 48 macros.

![Routed design, run r13](runs/r13_release/final_small.png)

Release 1.2 lets software clear the `ERROR` counts with a configuration write
(interface, Configuration), made as an ECO on release 1.1's routed database:
the change of 33 registers' next state, 142 cells added and 92 removed, no
start cell moved and the clock tree kept (run record
[runs/r13_eco.rst](runs/r13_eco.rst)). Release 1.1's RTL, bench, model,
constraints, synthesis script and flow stay frozen, and `eco/` holds the change
as patches that make applies to a copy. Release 1.2 is **signed off**. A clean
checkout of commit `c73deb6` with an empty build folder ran `make signoff`
(both releases: the flow to GDS, the ECO, the hand-off views, the whole
sign-off of each configuration, the project's own checks and the power
breakdown): SIGNOFF PASS for release 1.1 (`signoff/nosing_cmb.toml`) and for
release 1.2 (`signoff/nosing_cmb_eco.toml`), and every own check passed on both
layouts. The release bars, `signoff run signoff/nosing_cmb_eco.toml --release`
on the same checkout, ended with SIGNOFF PASS, with nothing pending. The
release notes are in [doc/release_notes.rst](doc/release_notes.rst) and the
integration notes in [doc/integration.rst](doc/integration.rst).

Release 1.1 is commit `b8b7eaf` (run r12, [runs/r12_clock_gating.rst](runs/r12_clock_gating.rst)),
and is also what make builds from this checkout without the ECO. Release 1.0 is
commit `c0be44d` (run r11, [runs/r11_release.rst](runs/r11_release.rst)). A
clean clone of each commit built its layout and views again with `make route
views` after run r13 (9 and 7 minutes on four threads).

## Targets and results

Figures come from run r13, the clean-checkout build of commit `c73deb6`. Later
commits change only documents, run records and `runs/signoff.csv`, which that
run wrote. Release 1.1's figures are from run r12.

| Target | Limit | Measured (run r13, release 1.2) | Release 1.1 (r12) | Source |
|---|---|---|---|---|
| ECO: start cells moved | none | 0 (resized 0) | | sign-off `frozen` |
| ECO: cells added, removed | at most 250 added | 142 added (derived 142), 92 removed (derived 92) | | sign-off `frozen`, `make eco-plan` |
| ECO: nets rerouted | stated | 360 | | sign-off `frozen` |
| Power in the workload | within 1 mW of r12 | 141.1 mW (+0.01 mW) | 141.0 mW | sign-off, `make power-breakdown` |
| Hold buffers | at most 3,631 | 2,118 | 2,118 | `make hold-classes` |
| Clock, `core_clk` | 1.12 GHz at SS, within 2 ps of r12 | worst setup slack +61.8 ps (a lane output at FF), +64.9 ps at SS | +61.8 ps, +64.9 ps | sign-off |
| Hold, every corner and mode | met, within 2 ps of r12 | +2.3 ps (FF) | +2.5 ps | sign-off |
| Lane bits, PHY window | 400 ps either side of the clock | met at SS and FF, worst setup 54.9 ps and hold 48.3 ps at SS | same | `make lane-table` |
| Lane bits, relation to their clock | 20 ps, as r12 within 1 ps | -5.6 to +11.5 ps at SS, -7.7 to +9.4 ps at FF | same | `make lane-table` |
| Lane clocks | within 150 ps | 7.3 ps | 7.3 ps | `make clock-report` |
| Credit return | 800 ps either side of `crx_clk` | met | met | sign-off |
| `core_clk` skew, insertion | 60 ps, 380 ps | 34.2 ps, 326.4 ps | 34.2 ps, 326.4 ps | `make clock-report` |
| `core_clk` trunk, tree below it | 135 ps, 230 ps | 124.9 ps, 201.6 ps | same | `make clock-report` |
| `lnk_clk` skew, insertion | 60 ps, 380 ps | 33.4 ps, 159.0 ps | same | `make clock-report` |
| Port registers from the mean | 35 ps | 12.0 ps | 12.4 ps | `make clock-report` |
| Clock gate enables | met | tightest setup +155.0 ps at SS, hold +84.6 ps at FF | +155.7 ps, +84.6 ps | sign-off |
| SLVT share | at most 25% of cells | 9.0% | 8.9% | `make cell-mix` |
| Static drop | 3% a rail | VDD 1.67%, VSS 1.36% (estimate: macro power) | 1.67%, 1.36% | sign-off |
| Die area | at most 60,670 um2 (outline of RTL freeze) | 60,670 um2, core 58,369 um2 | same | sign-off |
| Utilization | 62% at RTL freeze | 61.1% after the layout (61,220 cells) | 61.1% (61,170) | `make cell-mix` |
| Size | about 80,000 cells (estimate) | 51,884 synthesized from the patched copy | 52,364 | synthesis |
| DRC and LVS | clean | passed (DRC on sampled windows) | passed | sign-off |
| Link rate while credits allow | at least 99.9% | 100.000% (`link_beats_pct`) | 100.000% | bench `test=workload` |
| Close to header at the pins | 11.25 ns | 10.24 ns worst over the phase sweep | 10.24 ns | bench `test=latency` |
| Smallest credit window at full rate | 48 beats | 100.0% | 100.0% | bench `test=credit` |
| Fenced short epochs, hot destination, round robin | 99.9% | 100.0% each | 100.0% each | bench `test=order` |
| Coverage, lines and branches | 90% | 99.75%, 99.11% | 99.75%, 99.1% | sign-off |
| Mutants | 85%, control 70% | 28 of 30 (93.3%), control 20 of 20 | same | sign-off |

## Hand-off views

`make eco-views` writes every view of release 1.2 from its ECO'd routed
design into `build/eco/views/`: the GDS, the LEF abstract, Liberty models for
`func` and `shift` at SS and FF, the routed netlist with and without supply
pins, SPEF and the SDC of both modes. `make views` writes release 1.1's into
`build/views/`. The LEF and the Liberty models of release 1.2 are committed in
[views/](views/README.rst), those of release 1.1 in `views/release_1.1/`, and
each configuration's rebuilt check holds them equal to the built ones. `make
eco-lane-doc` writes the per-lane table at SS and FF into
[doc/lane_table.rst](doc/lane_table.rst).

## What is closed and what is open

Closed: the specification and interface, the review table (R1 to R47, each
with its test or run), the ECO of release 1.2 with its patches, plan, stage
and sign-off configuration, the two protocol models (no error found), the RTL at
full size with its clock gates, the bench with ten runs in Verilator and in the
four-state simulator at 64 and at 32 buffers, with macro models that follow the
kit's read port and X behaviour, the formal proofs, the layout to GDS with scan
chains, clock trees, routing and fill, the whole sign-off from a clean
checkout, the hand-off views, the power breakdown and hold-buffer classes, and
the project's own checks, each seen to fail on its bad case.

Open and known:

- Two mutants of the main draw survive (28 of 30), as in release 1.0:
  - 22, descriptor bank 2's write enable stuck at 1, is proved to change no
    lane FIFO write (`formal/mutant_desc_write.sby`, run by `make formal`),
    since every word that a header beat keeps was written after its row's
    last header read. Sign-off still counts it as a survivor.
  - 24, bit 6 of the arbiter's held-buffer count, matters only while all 64
    buffers are held, nothing is picked ahead and the ingress does not wait.
    It then delays one dry-link close by a few cycles, which no port check
    sees, and it is not equivalent, so no proof stands in. No test reaches it.
- The write-queue entries are not gated. Gated per bank or queue, their trees
  could not be balanced against the rest from any nearby tap (run record r12).
- The proofs take every clock gate as open. That each access passes its gate
  is checked by the gate wrapper's own assertion in simulation.
- Hold at FF has 2.3 ps left at sign-off in release 1.2 (release 1.1: 2.5 ps,
  release 1.0: 11.6 ps), on a scan input far from the change, since the routed
  hold repair's margin follows the measured difference between the flow's
  final hold and sign-off's.
- The ECO's own checks of the change are its sign-off: the frozen check,
  equivalence with the patched netlist and the RTL check. The ECO stage itself
  does not stop on a moved start cell; sign-off's frozen check does, and CI,
  which runs no frozen check, would not see one.
- A count of `ERROR` that wraps before a clear (65,536 errors) is not run.
- `scan_en` reaches the gates' test enables and the scan flops untimed in both
  modes; the integration notes state the settling rule (design review, R36).
- The reset assertion that reaches the units through a synchronizer's clear is
  listed as a crossing of scheme `other`, which sign-off does not verify. The
  bench covers it with every reset alone and together.
- The DRC deck of the sign-off command ran on a sample of the die's windows.
- Power, static drop and every path through a macro rest on the macros'
  typical-only Liberty and estimated power, and are estimates. The macro saving
  of this release rests on that Liberty charging an idle edge as much as an
  access.
- The kit has no layout for the SRAM macros, so they are empty cells in the
  GDS, and DRC and LVS take them as their LEF pins.

## RTL freeze

The RTL was frozen at commit `2526b24`. Three changes followed, each with its
reason in the review table: the payload write queues hold one entry (R26, a
proof that the second was never used), the rule that a message may wait while
every buffer is held is stated (R25, a failing run at 32 buffers, no RTL
change), release 1.1 adds the clock gates (R27 to R36, reviewed on the
changed plan before the RTL), and release 1.2 clears the error counts on a
write (R37 to R47, reviewed on the changed interface and the ECO plan before
the RTL patch), as an ECO whose RTL stands in `eco/rtl.patch`. The outline that 62% utilization gave at 4:1 at freeze is fixed in
the floorplan: a core of 482.544 x 120.960 um (58,369 um2) in a die of
484.272 x 125.280 um (60,670 um2). The specification gives its derivation.

## Use

The test command, which CI runs through `.ci/run`:

    make check

It runs the sign-off command's source checks (lock, design, bench, coverage,
mutants), the flow at full size through detailed routing and GDS, `signoff run
--early` on the placed design, the floorplan check, the flow gate on the
routed design (unconstrained endpoints, unmatched constraints, macros,
supplies, unrouted nets, router markers and slack not listed in
`signoff/pending`), equivalence of the routed netlist with the RTL, and the
project's own checks with their bad cases. It also runs the formal proofs and
their bad case. For release 1.2 it then applies the patches, synthesizes the
copy, runs the ECO on the routed database, the flow gate, equivalence of the
ECO'd netlist with the patched RTL, the own checks and their bad cases, and
the sign-off command's source checks on `signoff/nosing_cmb_eco.toml`. The
source checks and the layout steps run side by side (12 minutes on this
machine for commit `8470472`, with an empty home folder).

Other targets: `make signoff` (both releases: the flow to GDS, the ECO, the
views, the whole sign-off of each configuration, the own checks and the power
breakdown; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), `make views`,
`make lane-doc`, `make power-breakdown`, `make hold-classes`, `make bench`,
`make bench32`, `make formal`, `make model` (outside CI), `make route`, `make
checks`. Each runs on release 1.2 as `make eco-TARGET` (`make eco-route`,
`make eco-views`, `make eco-checks`), and `make eco-plan` derives the cells
that the ECO adds and removes from the two netlists.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD, Verilator and KLayout. The tools for synthesis, place and route,
simulation and equivalence, their versions and which step each runs are in
[tools/README.rst](tools/README.rst). The block is flat, so flat timing across
a hierarchy does not apply.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, review table, protocol models, integration and release notes, lane table |
| `rtl/` | the RTL, one module per file, list in `rtl/files.f` |
| `tb/`, `model/` | testbench, macro models, reference model, Murphi models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one script per stage of the layout, and the views |
| `eco/` | release 1.2: the RTL, bench and model patches, the plan, the ECO stage, its fill and picture |
| `formal/` | formal proofs, run by `make formal` |
| `views/` | committed LEF abstract and Liberty models of release 1.2, and of release 1.1 in `release_1.1/` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both releases, locked limits, the ECO's generated `except` list, pending items |
| `tests/cases/` | bad inputs for the project's own checks |
| `runs/` | run table, records and `signoff.csv` |
| `tools/` | everything that names the team's tools |
