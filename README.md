# Nosing-CMB

Nosing-CMB is the coherence message batcher of one optical port of the node
controller. It takes coherence messages from the coherence engine on a 256-bit
ingress port, gathers them into batches per destination in 64 SRAM buffers, and
sends each batch to the optical PHY over four 64-bit forwarded-clock lanes with
a credit return. It is one flat block, `nosing_cmb`, in ASAP7 at 1.12 GHz (SS,
0.63 V, 100 C), with 48 macros.

![Routed design, run r12](runs/r12_release/final_small.png)

Release 1.1 adds clock gating to cut power: a gate on every memory macro's
clock and on the rarely loaded register groups (specification, Clock gating),
with the clock trees rebuilt around the gates and the hold repair taken to the
causes of its buffers. Release 1.1 is **signed off**. A clean checkout of commit `b8b7eaf`
with an empty build folder ran `make signoff` (the flow to GDS, the hand-off
views, the whole sign-off, the project's own checks and the power breakdown):
SIGNOFF PASS with 29 checks passed and 5 not applicable, in both modes and at
every corner, and every own check passed. The release bars, `signoff run
signoff/nosing_cmb.toml --release` on the same checkout, ended with SIGNOFF
PASS (30 passed), with nothing pending. The release notes are in
[doc/release_notes.rst](doc/release_notes.rst), the run record in
[runs/r12_clock_gating.rst](runs/r12_clock_gating.rst) and the integration
notes in [doc/integration.rst](doc/integration.rst).

Release 1.0 is commit `c0be44d` (run r11, [runs/r11_release.rst](runs/r11_release.rst)).
A checkout of that commit still builds its layout and views with the same
commands.

## Targets and results

Figures come from run r12, the clean-checkout build of commit `b8b7eaf`. Later
commits change only documents, run records, `runs/signoff.csv`, which that run
wrote, and the project's own checks. Release 1.0's figures are from run r11.

| Target | Limit | Measured (run r12) | Release 1.0 (r11) | Source |
|---|---|---|---|---|
| Power in the workload | at most 188 mW (25% below 251.5) | 141.0 mW | 251.5 mW | sign-off, `make power-breakdown` |
| Hold buffers | at most half of release 1.0's | 2,118 | 7,262 | `make hold-classes` |
| Clock, `core_clk` | 1.12 GHz at SS | worst setup slack +61.8 ps (a lane output at FF), register paths +77.9 ps (SS) | +46.0 ps, +87.2 ps | sign-off |
| Hold, every corner and mode | met | +2.5 ps (FF) | +11.6 ps | sign-off |
| Lane bits, PHY window | 400 ps either side of the clock | met at SS and FF, worst setup 54.9 ps and hold 48.3 ps at SS | met | `make lane-table` |
| Lane bits, relation to their clock | 40 ps, and 20 ps for this release | -5.6 to +11.5 ps at SS, -7.7 to +9.4 ps at FF | -10.4 to +2.4, -6.6 to +2.6 ps | `make lane-table` |
| Lane clocks | within 150 ps | 7.3 ps | 5.5 ps | `make clock-report` |
| Credit return | 800 ps either side of `crx_clk` | met | met | sign-off |
| `core_clk` skew, insertion | 60 ps, 380 ps | 34.2 ps, 326.4 ps | 34.5 ps, 322.7 ps | `make clock-report` |
| `core_clk` trunk, tree below it | 135 ps, 230 ps (split derived again) | 124.9 ps, 201.6 ps | 122.8 ps, 199.8 ps | `make clock-report` |
| `lnk_clk` skew, insertion | 60 ps, 380 ps | 33.4 ps, 159.0 ps | 12.2 ps, 151.7 ps | `make clock-report` |
| Port registers from the mean arrival | 35 ps | 12.4 ps | 14.6 ps | `make clock-report` |
| Clock gate enables | met | setup +155.7 ps at SS, hold +84.6 ps at FF | | sign-off |
| SLVT share | at most 25% of cells | 8.9% | 5.4% | `make cell-mix` |
| Static drop | 3% a rail | VDD 1.67%, VSS 1.36% (estimate: macro power) | 1.80%, 1.47% | sign-off |
| Die area | at most 60,670 um2 (outline of RTL freeze) | 60,670 um2, core 58,369 um2 | same | sign-off |
| Utilization | 62% at RTL freeze | 61.1% after the layout (61,170 cells) | 61.6% | `make cell-mix` |
| Size | about 80,000 cells (estimate) | 52,364 at 64 buffers | 51,641 | synthesis |
| DRC and LVS | clean | passed (DRC on 128 of 637 windows) | passed | sign-off |
| Link rate while credits allow | at least 99.9% | 100.000% (`link_beats_pct`) | 100.000% | bench `test=workload` |
| Close to header at the pins | 11.25 ns | 10.24 ns worst over the phase sweep | 10.24 ns | bench `test=latency` |
| Smallest credit window at full rate | 48 beats | 100.0% | 100.0% | bench `test=credit` |
| Fenced short epochs, hot destination, round robin | 99.9% | 100.0% each | 100.0% each | bench `test=order` |
| Coverage, lines and branches | 90% | 99.75%, 99.1% | 99.7%, 99.1% | sign-off |
| Mutants | 85%, control 70% | 28 of 30 (93.3%), control 20 of 20 | same | sign-off |

## Hand-off views

`make views` writes every view from the routed design of the checkout into
`build/views/`: the GDS, the LEF abstract, Liberty models for `func` and
`shift` at SS and FF, the routed netlist with and without supply pins, SPEF and
the SDC of both modes. The LEF and the Liberty models are also committed in
[views/](views/README.rst), and sign-off's rebuilt check holds them equal to
the built ones. `make lane-doc` writes the per-lane table at SS and FF into
[doc/lane_table.rst](doc/lane_table.rst).

## What is closed and what is open

Closed: the specification and interface, the review table (R1 to R36, each
with its test or run), the two protocol models (no error found), the RTL at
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
- Hold at FF has 2.5 ps left at sign-off (release 1.0: 11.6 ps), since the
  routed ECO's hold margin now follows the measured difference between the
  flow's final hold and sign-off's.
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
change), and release 1.1 adds the clock gates (R27 to R36, reviewed on the
changed plan before the RTL). The outline that 62% utilization gave at 4:1 at freeze is fixed in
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
project's own checks with their bad cases. It also runs the formal proofs
and their bad case. Other targets: `make signoff` (the flow to GDS, the views,
the whole sign-off, the own checks and the power breakdown;
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), `make views`, `make
lane-doc`, `make power-breakdown`, `make hold-classes`, `make bench`, `make
bench32`, `make formal`, `make model` (outside CI), `make route`, `make
checks`.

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
| `formal/` | formal proofs, run by `make formal` |
| `views/` | committed LEF abstract and Liberty models |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `tests/cases/` | bad inputs for the project's own checks |
| `runs/` | run table, records and `signoff.csv` |
| `tools/` | everything that names the team's tools |
