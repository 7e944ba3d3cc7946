Nosing-CMB release 1.0
======================

Release 1.0 hands ``nosing_cmb`` to chip integration: the coherence message
batcher of one optical port, a flat block in ASAP7 at 1.12 GHz with 64 batch
buffers, 48 SRAM macros and four forwarded-clock transmit lanes. The release
commit is ``c0be44d``. Every figure below comes from run r11 on a clean
checkout of that commit with an empty build folder: ``make signoff`` (the flow
to GDS, the hand-off views, the whole sign-off with ``--record`` and the
project's own checks), ``make views`` and ``signoff run
signoff/nosing_cmb.toml --release``. The run record is ``runs/r11_release.rst``.

Sign-off
--------

The block is signed off. ``make signoff`` on the clean checkout ended with
SIGNOFF PASS (29 checks passed, 5 not applicable) and every own check passed.
The release run then ended with::

   SIGNOFF PASS nosing_cmb: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stands in ``signoff/pending``. The release run read the checkout with
the ``runs/signoff.csv`` that the first run had just written, which the commit
after the release commit holds, and its ``record`` check passed with 22 of 22
figures.

=========================================== ====================== ==========================
Target                                      Limit                  Release run r11
=========================================== ====================== ==========================
Setup, both modes, SS and FF with OCV       met at 1.12 GHz        +46.0 ps (a lane output at SS); register paths +87.2 ps
Hold, both modes, SS and FF with OCV        met                    +11.6 ps (FF)
Lane bits against the PHY window            400 ps either side     every bit met at SS and FF
Lane bits against their forwarded clock     40 ps                  -10.4 to +2.4 ps (SS), -6.6 to +2.6 ps (FF)
Lane clocks                                 within 150 ps          5.5 ps (SS)
Credit return at the pins                   800 ps either side     met (sign-off port budgets)
``core_clk`` skew, insertion                60 ps, 380 ps          34.5 ps, 322.7 ps
``lnk_clk`` skew, insertion                 60 ps, 380 ps          12.2 ps, 151.7 ps
SLVT share                                  at most 25% of cells   5.4%
Static drop                                 3% a rail              VDD 1.80%, VSS 1.47%
Die area (outline of RTL freeze)            at most 60,670 um2     60,670 um2
Link rate while credits allow               at least 99.9%         100.000% (``test=workload``)
DRC and LVS                                 clean                  passed
=========================================== ====================== ==========================

Views
-----

``make views`` writes every view into ``build/views/`` from the routed database
of the checkout. The LEF abstract and the four Liberty models are also
committed under ``views/``, and the sign-off's rebuilt check found them equal
to the built ones. ``views/README.rst`` lists each view, and the integration
notes say how to use them.

- GDS, merged with the standard cells' layouts. The kit has no layout for the
  SRAM macros, so their 48 instances are empty cells.
- LEF abstract: 484.272 x 125.280 um, 689 signal pins, supply pins on M7,
  obstructions on M1 to M7.
- Liberty models for ``func`` and ``shift`` at SS and at FF, each written with
  one corner loaded and without driving cells.
- The routed netlist with and without supply pins, SPEF from extraction, and
  the SDC of both modes as signed off.
- The per-lane table at SS and FF, in the documents (lane timing at the pins).

Changes since the first full pass
---------------------------------

- The payload write queues hold one entry. The second entry was proved never
  to be used, by an assertion in every bench run and a formal proof (``make
  formal``), and its removal took synthesis from 61,016 to 51,641 cells
  (design review, R26).
- Each forwarded clock passes two delay cells that stand for the launch flops'
  clock-to-output, which centred the lane bits on their clocks (run r10).
- The floorplan takes the outline of RTL freeze as fixed numbers.
- Each macro's clock buffer is a ``BUFx12f``, the routed-design ECO also
  repairs slew on extracted wires, and the final stage writes its database.
- The testbench's macro models follow the kit's read port and X behaviour.
- At 32 buffers the specification states the rate that is promised and the
  case in which a message waits for a buffer, and ``make bench32`` passes.

Open and listed items
---------------------

- Mutants 22 and 24 survive in sign-off's main draw (28 of 30 caught, bar
  85%). 22, descriptor bank 2's write enable stuck at 1, is proved by
  ``formal/mutant_desc_write.sby`` to change no lane FIFO write, and sign-off
  still counts it. 24, bit 6 of the arbiter's held-buffer count, delays one
  dry-link close by a few cycles while all 64 buffers are held, nothing is
  picked ahead and the ingress does not wait. No test reaches that state and
  the mutant is not equivalent, so neither a test nor a proof stands for it.
- The reset assertion that reaches the units through each synchronizer's clear
  is listed as a crossing of scheme ``other``, which sign-off prints as not
  verified. The bench covers every reset alone and together.
- The ``core_clk`` tree below the trunk takes 199.8 of the 200 ps that the
  specification gives it. The trunk has 27.2 ps left and the whole insertion
  delay 57.3 ps of the 380 ps target.
- The DRC deck ran on 128 of the die's 637 windows, as the sign-off command
  draws them.
- The SRAM macros have typical-only Liberty, estimated power and no layout in
  the kit. Paths through a macro, power (251.5 mW in the workload) and static
  drop are estimates, and the macros are empty cells in the GDS.
- The lane slack that the Liberty models give the top is up to 12.3 ps below
  the block's own, since a model cannot credit the clock path that the launch
  flops and the forwarded clock share inside the block.
