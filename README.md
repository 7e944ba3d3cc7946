# Nosing-CMB

Nosing-CMB is the coherence message batcher of one optical port of the node
controller. It takes coherence messages from the coherence engine on a 256-bit
ingress port, gathers them into batches per destination in 64 SRAM buffers, and
sends each batch to the optical PHY over four 64-bit forwarded-clock lanes with
a credit return. It is one flat block, `nosing_cmb`, in ASAP7 at 1.12 GHz (SS,
0.63 V, 100 C), with 48 macros.

![Placed design, run r04](runs/r04_placed/placed.png)

The design is **not signed off**. The layout has reached a first routed GDS
(run r05) with 23 router markers on M4 and hold misses after routing; the
whole sign-off run has not been made yet.

## Targets and results

Figures come from commit `07c6c0f` or earlier, from the run named in each row. `make check` passed 5 of 5 steps at that commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, `core_clk` | 1.12 GHz at SS | worst setup slack +54.1 ps after placement, ideal clocks | r04 |
| Setup and hold, SS and FF, both modes | met | setup met after placement; hold not judged before the trees | r04 |
| Link rate while credits allow | at least 99.9% | 100.0% (`link_beats_pct`) | bench `test=workload` |
| Close to header at the pins | 11.25 ns (+2 core cycles from acceptance) | 10.24 ns worst over the phase sweep | bench `test=latency` |
| Smallest credit window at full rate | 48 beats | 100.0% | bench `test=credit` |
| Fenced short epochs, hot destination, round robin | 99.9% | 100.0% each | bench `test=order` |
| Size | about 80,000 cells (estimate) | 60,976 at 64 buffers, the largest count of use | r02 |
| Utilization at the start | 62% | 62.6%, core 482.5 x 121.0 um | r04 |
| SLVT share | at most 25% | 4.5% | r04 |
| `core_clk`, `lnk_clk` skew and insertion | 60 ps, 380 ps | not built yet | |
| Lane clocks | within 150 ps | not built yet | |
| Lane pins, 68 bits | within 40 ps, PHY window 400 ps | not measured (per-lane table after routing) | |
| Static IR drop | 3% per rail | not measured | |
| Coverage, lines and branches | 90% | passed | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 23 of 30 (open), control passed | sign-off mutants |

## What is closed and what is open

- Closed: the specification and interface, the review table, the two protocol
  models (no error found), RTL at full size, the bench with ten runs passing in
  Verilator and in the four-state simulator, coverage, the flow through
  detailed placement with `signoff run --early` passing.
- Open: mutants in the main draw, the bench at 32 buffers (two runs miss their
  rate checks, see below), the scan shift check, the router markers and hold
  after routing (r05), the own clock and lane checks on the routed design,
  equivalence in CI, the whole sign-off run.

Known weaknesses, found by runs outside the committed bench seeds:

- Logic-only timing of the RTL after sizing with RVT cells alone was about
  -0.1 ns in the assembler's one-cycle reservation loop. The placed run r04
  with the flow's cell mix met timing (+54.1 ps).

`make bench32` runs the bench at 32 buffers. There the `batching` and `order`
runs miss their rate checks, because with 32 buffers every active destination
holds one buffer and round-robin traffic cannot double buffer. The rate is
promised at 64 buffers only (interface, Batches).

## Use

The test command, which CI runs through `.ci/run`:

    make check

It runs the sign-off command's source checks (lock, design, bench, coverage,
mutants), the flow at full size through detailed placement, `signoff run --early` on the
placed design and the floorplan check with its bad case. Equivalence
(`make eqcheck`) and the routed flow (`make route`) are not in it yet. Other targets: `make bench`, `make bench32`, `make model` (outside
CI), `make place`, `make early`, `make checks` (the project's own scripts).

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD, Yosys, Verilator and KLayout. The tools for synthesis, place and
route, simulation and equivalence, their versions and which step each runs are
in [tools/README.rst](tools/README.rst). The block is flat, so flat timing
across a hierarchy does not apply.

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
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
