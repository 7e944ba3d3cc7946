# Nosing-CMB

Nosing-CMB is the coherence message batcher of one optical port of the node
controller. It takes coherence messages from the coherence engine on a 256-bit
ingress port, gathers them into batches per destination in 64 SRAM buffers, and
sends each batch to the optical PHY over four 64-bit forwarded-clock lanes with
a credit return. It is one flat block, `nosing_cmb`, in ASAP7 at 1.12 GHz (SS,
0.63 V, 100 C), with 48 macros.

![Routed design, run r09b](runs/r09_signoff/final_small.png)

The design is **signed off**: the whole sign-off run on the routed design of
run r09b ended with SIGNOFF PASS (28 checks passed, 5 not applicable), in both
modes and at every corner. The RTL is frozen.

## Targets and results

Figures come from the layout built at commit `b3eb073` (run r09b, RTL of
commit `2526b24`). Later commits change only documents, run records and the
Makefile's default for `FLOW_HOME`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, `core_clk` | 1.12 GHz at SS | worst setup slack +22.2 ps (a lane output at SS), register paths +49.2 ps at SS | r09b sign-off |
| Hold, every corner and mode | met | worst hold slack +11.9 ps (FF) | r09b sign-off |
| Link rate while credits allow | at least 99.9% | 100.000% (`link_beats_pct`), and on seeds 1 to 60 | bench `test=workload` |
| Close to header at the pins | 11.25 ns | 10.24 ns worst over the phase sweep | bench `test=latency` |
| Smallest credit window at full rate | 48 beats | 100.0% | bench `test=credit` |
| Fenced short epochs, hot destination, round robin | 99.9% | 100.0% each | bench `test=order` |
| Round robin at 32 buffers, over 16 and over 32 destinations | 99.9%, 28.0% | 100.000%, 42.020% | `make bench32`, `test=order` |
| Size | about 80,000 cells (estimate) | 61,016 at 64 buffers, the largest count of use | r02, r09 synthesis |
| Utilization at the start | 62% at 4:1 | core 482.544 x 120.960 um (58,369 um2), die 60,670 um2 | r09 floorplan |
| Utilization at the end | | 64.3% (76,666 cells) | r09b `make cell-mix` |
| SLVT share | at most 25% of cells | 6.9% | r09b `make cell-mix` |
| `core_clk` skew, insertion | 60 ps, 380 ps | 43.2 ps, 340.6 ps | r09b `make clock-report` |
| `core_clk` trunk, tree below it | 150 ps, 200 ps | 143.7 ps, 196.9 ps | r09b `make clock-report` |
| `lnk_clk` skew, insertion | 60 ps, 380 ps | 17.4 ps, 137.0 ps | r09b `make clock-report` |
| Lane clocks | within 150 ps | 4.8 ps | r09b `make clock-report` |
| Port registers from the mean arrival | 35 ps | 7.1 ps | r09b `make clock-report` |
| Lane pins, 68 bits a lane | 40 ps from the bit's middle | -36.0 to -20.9 ps at SS, -24.2 to -14.5 ps at FF | r09b `make lane-table` |
| Static drop | 3% a rail | VDD 1.80%, VSS 1.47% | r09b sign-off |
| Power in the workload | | 255.1 mW | r09b sign-off |
| DRC and LVS | clean | passed (DRC on sampled windows) | r09b sign-off |
| Coverage, lines and branches | 90% | 99.5%, 98.8% | sign-off coverage |
| Mutants | 85% | 27 of 30 (90.0%), control 19 of 20 | sign-off mutants |

## What is closed and what is open

Closed: the specification and interface, the review table (R1 to R24, each
with its test or run), the two protocol models (no error found), the RTL at
full size, the bench with ten runs in Verilator and in the four-state
simulator, the layout to GDS with scan chains, clock trees, routing and fill,
the whole sign-off, and the project's own checks, each seen to fail on its bad
case.

Open and known:

- Sign-off's mutant check leaves three survivors in the main draw (27 of 30)
  and one in the control draw (19 of 20):
  - 22, descriptor bank 2's write enable stuck at 1, is proved to change no
    lane FIFO write (`formal/mutant_desc_write.sby`, run by `make formal`),
    since every word that a header beat keeps was written after its row's
    last header read. Sign-off still counts it as a survivor.
  - 24, bit 6 of the arbiter's held-buffer count, matters only while all 64
    buffers are held, nothing is picked ahead and the ingress does not wait.
    It then delays one dry-link close by a few cycles, which no port check
    sees, and it is not equivalent, so no proof stands in. In a run that held
    all 64 buffers for about 360 ns, every such cycle had a batch picked
    ahead or the ingress waiting.
  - 7 and, in the control draw, 110 act on the second entry of a payload
    write queue, which the write-queue work settles.
  - 9, the east end's bank 4 taking bank 6 reads as its own, and 91, which
    shortened the dry-close hold-off from six cycles to three, are now
    caught by `test=batching`.
- The reset assertion that reaches the units through a synchronizer's clear is
  listed as a crossing of scheme `other`, which sign-off does not verify. The
  bench covers it with every reset alone and together.
- `make bench32` fails `test=credit` in Verilator and in the four-state
  simulator, with 67 errors, the first "in_ready is 0 for beat 4 of a
  message that nothing may hold". Its cause is not analysed yet. The other
  nine runs pass, and `test=order` checks the rate promised at 32 buffers
  (interface, Batches): round robin over 16 destinations 100.000%, over all
  32 destinations 42.020% against the promised 28.0%.
- The clock figures stand close to their limits: the `core_clk` trunk at
  143.7 of 150 ps and the tree below it at 196.9 of 200 ps.
- The DRC deck of the sign-off command ran on a sample of the die's windows.
- Logic-only timing of the RTL after sizing with RVT cells alone was about
  -0.1 ns in the assembler's one-cycle reservation loop. The flow's cell mix
  meets timing.

## RTL freeze

The RTL is frozen at commit `2526b24`. A later change needs a reason from a
report, a review or a failing test. The outline that 62% utilization gives at
4:1, with macros (26,098 um2), cells with scan flops (9,689 um2) and taps
(273 um2) over the core, is a core of 482.544 x 120.960 um (58,369 um2) in a
die of 484.272 x 125.280 um (60,670 um2).

## Use

The test command, which CI runs through `.ci/run`:

    make check

It runs the sign-off command's source checks (lock, design, bench, coverage,
mutants), the flow at full size through detailed routing and GDS, `signoff run
--early` on the placed design, the floorplan check, the flow gate on the
routed design (unconstrained endpoints, unmatched constraints, macros,
supplies, unrouted nets, router markers and slack not listed in
`signoff/pending`), equivalence of the routed netlist with the RTL, and the
project's own checks with their bad cases. Other targets: `make signoff` (the
flow to GDS, the whole sign-off and the own checks), `make bench`, `make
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
| `doc/` | specification, interface, review table, protocol models |
| `rtl/` | the RTL, one module per file, list in `rtl/files.f` |
| `tb/`, `model/` | testbench, macro models, reference model, Murphi models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one script per stage of the layout |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `tests/cases/` | bad inputs for the project's own checks |
| `runs/` | run table, records and `signoff.csv` |
| `tools/` | everything that names the team's tools |
