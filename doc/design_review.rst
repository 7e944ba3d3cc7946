Design review
=============

R1 to R20 are the findings of the Design review of the architecture plan, each
shown by a concrete failing case. R21 to R24 were found later by reading
the plan against the requirements. R25 and R26 were found after RTL freeze, by
the testbench at 32 buffers and from a mutant that survived. R27 to R36 are the
findings of a review of the clock-gating change of release 1.1, made on the
changed plan before its RTL was written, each with a failing case. R37 to R47
are the findings of a review of release 1.2 (``ERROR`` cleared by a write, made
as an ECO on release 1.1's routed database), made on the changed interface and
the ECO plan before the RTL patch was written. R48 to R53 are the findings of
a review of release 1.3's plans (spare cells, decap and ``scan_en`` timed in
the shift mode), made on the changed specification before the flow was
changed. R54 to R58 are the findings of a review of release 1.4 (saturating
error counts as a metal-only ECO with release 1.3's spare cells), made on the
change plan, the RTL patch and the specification once the plan and its trial
stage runs stood, before the bench patch was merged. R59 to R64 are the
findings of a review of release 1.5's plan for the 1.25 GHz grade (the
specification's Speed grade section with the trial at placement and the first
clock tree trials, runs r16a to r16e), made before the release's layout was
chosen. R65 to R70 are the findings of a review of release 1.6's plan for the
wide-payload derivative (the specification's derivative section with trials
r17a and r17b), made before its layout was chosen. R71 is a fault of release
1.6's RTL found while the close model of release 1.7's testbench was written
from the RTL. It stayed open in release 1.7, whose RTL is release 1.6's, and
release 1.8 fixes it. R72 to R82 are the findings of a review of release
1.8's three changes taken together (the close fix, the second hold pass of the
routed ECO and the derivative's own cell), made on the first trial layouts of
both designs (trial r19a) before the release's layouts were chosen. R83 to R86
are faults of release 1.8 seen in RTL simulation of both designs at 64 and 32
buffers, at the ports and in the link side alone, and release 1.9 fixes them.
R87 is a stop of the clock-tree stage in release 1.9's first layout trial.
R88 is a fault of release 1.9 seen in RTL simulation of both designs at 64
and 32 buffers, and release 1.10 fixes it. R89 is a shortfall of release
1.10's link rate with fences seen in RTL simulation of both designs, which the
interface now bounds. The targets that rows R37
to R58 name for release 1.2 and 1.4 stand
at those releases' commits. Each fault is
fixed in the specification and covered by the test or run named in the last
column. Bench runs are named by their plusargs, as in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - After 65,500 beats the PHY count wraps to 28 and an unsigned compare
       stops the link. A lone link reset clears the sent count and the link
       overruns the PHY window.
     - serious
     - Compare modulo 2^16 with fewer than 32,768 outstanding. The sent count
       survives a lone link reset and is cleared only by the credit reset.
       Nothing is sent until a fresh sample has crossed.
     - ``test=workload`` (68,000 beats, both counts pass the wrap),
       ``test=reset``, ``test=reset_sweep``
   * - R2
     - The credit count moves by several a cycle, and a bitwise synchronizer
       can read 0x00FF to 0x0101 as 0x01FF.
     - serious
     - The count crosses as a held value with a four-phase handshake. The
       interface states the window needed for full rate (48 beats).
     - ``test=credit`` (window 48, rate checked); the crossings check
   * - R3
     - At 80 buffers a depth of 25 beats needs 320 descriptor rows of 256.
     - serious
     - Depth is 8 x floor(256 / count), so every buffer owns whole rows.
     - ``make bench32`` (all runs at 32 buffers, where ``test=order`` checks
       the rate promised at 32 buffers). ``test=credit`` failed there before
       R25 settled its rule.
   * - R4
     - A count above 64 adds buffers that no destination can use.
     - serious
     - The count is chosen within 32 to 64 from the first synthesis.
     - first synthesis and chosen count in ``runs/``
   * - R5
     - With a link edge just before the write pointer arrives the header
       reaches the pins after 11.38 ns against 11.25 ns.
     - serious
     - The FIFO is written straight from the bank mux, the read enable comes
       from the second synchronizer stage, the pointer crossing is bounded at
       0.5 ns, and the limit is stated as 11.25 ns.
     - ``test=latency`` (phase swept, exact-fill close)
   * - R6
     - A batch of three messages sends descriptor words 3 to 7 as X or as old
       headers of another batch.
     - serious
     - Words past the message count are forced to zero at the read side.
     - ``test=batching`` (every word checked); four-state reset simulation
   * - R7
     - Waiting for an epoch's last read costs two drain cycles per fence.
     - serious
     - An epoch ends at its last pick.
     - ``test=order`` (2-beat messages, fence every fourth, rate checked)
   * - R8
     - An age close in the middle of a paused 8-beat message drains stale
       slots and the late beats land in the next owner's buffer.
     - serious
     - Room is reserved whole at the first beat and a batch is eligible only
       when every reserved beat has been accepted.
     - ``test=batching`` (gaps longer than the timeout)
   * - R9
     - A 40 ps lane relation held in the SDC leaves 10 to 13 ps after
       uncertainty and OCV.
     - serious
     - The SDC holds the PHY window of 400 ps. The 40 ps relation is measured
       per bit by the per-lane table at SS and FF. Two delay cells after each
       lane clock's inverter stand for the launch flops' clock-to-output, which
       centred each lane's mean offset (r10).
     - ``make lane-table`` on the routed design at SS and FF (run r11)
   * - R10
     - Ingress registers can sit 50 ps from the mean clock arrival, past
       sign-off's 44.6 ps.
     - serious
     - Port registers within 35 ps of the mean. The lane launch flops share
       their lane's leaf with its forwarded clock and stand 7.6 ps from the
       mean ``lnk_clk`` arrival, so they need no ``[[timing.offset]]``
       entry.
     - sign-off clocks check (port skew 18.3 ps ``core_clk``, 7.6 ps
       ``lnk_clk``); ``make clock-report`` (run r11)
   * - R11
     - Channel rows under 14 um between macros get no taps.
     - serious
     - The floorplan script places taps in every channel row.
     - ``signoff run --early`` on the placed design in CI
   * - R12
     - A stored valid bit repeats the last beat when credits stop.
     - minor
     - Beat valid comes from the read pipeline; header, last and parity are 0
       when it is 0.
     - ``test=credit`` (no repeated beat when credits stop or the FIFO
       empties)
   * - R13
     - ``in_ready`` rises while later stages still hold their reset.
     - minor
     - ``in_ready`` and ``cpl_valid`` wait for every stage behind them and the
       FIFO flush.
     - ``test=reset`` (access in the first cycle after each reset)
   * - R14
     - Back-to-back acknowledges merge in a level synchronizer, and a one-sided
       reset of a toggle crossing counts a false acknowledge.
     - minor
     - Acknowledges are counted in the credit domain and the count crosses as
       a held value.
     - ``test=credit`` (runs of back-to-back strobes, credit reset)
   * - R15
     - 550 um from the west pin costs 237 ps on M5 at SS.
     - minor
     - An M6 and M7 trunk of at most 150 ps and a tree of at most 200 ps.
     - ``make clock-report`` at SS on the routed design (run r11)
   * - R16
     - The link runs dry while 31 filling buffers hold about 500 beats and the
       ingress is stalled on one destination.
     - serious
     - The oldest filling buffer is closed when nothing is eligible and the
       drain is about to run dry, while the ingress is stalled for a buffer or
       was stalled in the last 1,024 cycles with at least 16 buffers held. The
       rate is promised from ``FILL`` = 16.
     - ``test=workload`` (uniform 1 to 8 beats, 32 destinations, 99.9%),
       ``test=batching`` (one-message buffers closed in a row, oldest first
       and at most once every eight core cycles)
   * - R17
     - A destination's next batch waits until the previous one has drained,
       and a fill close slips a cycle behind its last write.
     - serious
     - Pick ahead, a picked batch counts as done, and the header read starts
       once the descriptor writes are out.
     - ``test=order`` (hot destination), ``test=latency`` (exact fill)
   * - R18
     - Every buffer starts at bank 0, so one-beat traffic needs deep write
       queues.
     - minor
     - The first bank is offset by buffer number. Queue depths are 2 (payload)
       and 4 (descriptor), with the full rule at the centre and an RTL
       assertion on overflow. R26 cut the payload queues to one entry.
     - ``test=order`` (round-robin one-beat traffic), ``test=batching``
       (writes to bank 4 while one-beat batches in banks 6 and 4 are read)
   * - R19
     - A map write moves a destination while its older batch fills, and a
       newer batch leaves first.
     - minor
     - A map write acts as a fence.
     - ``test=order`` (map write in mid-traffic)
   * - R20
     - A fence on every message leaves many epochs outstanding.
     - minor
     - 7-bit epochs compared modulo 128, with at most 65 outstanding.
     - ``test=order`` (fence on every message)
   * - R21
     - The dry-link close fires at light load, so 16 one-beat messages 10
       cycles apart leave as 16 batches of 2 beats.
     - serious
     - The dry-link close applies only while the ingress holds a message for
       want of a buffer, or within 1,024 cycles of that with at least 16
       buffers held.
     - ``test=batching`` (light-load batching gives one batch)
   * - R22
     - After a lone link reset the sent count is lost, and neither a restart
       at 0 nor the new sample gives it back.
     - serious
     - The sent count survives the link reset, counting every beat that
       reached the pins, and is cleared only by the credit reset, when the
       PHY restarts its count.
     - ``test=reset``, ``test=reset_sweep``
   * - R23
     - 96 map writes with no message between them start 96 epochs and wrap a
       7-bit epoch, so a later batch passes an earlier one.
     - serious
     - A fence starts a new epoch only if a buffer opened in the current one.
     - ``test=order`` (96 map writes out of credit)
   * - R24
     - A lone link reset flushes two header beats and the drain goes on, so
       the receiver pairs the wrong headers with the payload.
     - serious
     - A flush ends the current drain and releases its buffer; the next beat
       is the first header beat of a batch.
     - ``test=reset``, ``test=reset_sweep``
   * - R25
     - At 32 buffers the credit run fills every buffer with one per
       destination, and the first beat of a message that needs a second buffer
       finds none free. The ingress holds it for about 60 cycles, until a
       dry-link close has drained a batch, with ``in_ready`` at 0 at beat 4.
       The testbench took this message as one that nothing may hold, which is
       true only at 64 buffers.
     - minor
     - The RTL follows the specification. The interface and the reference
       model now state that a message that needs a new buffer may also wait
       while every buffer is held, which can happen alone only below 64
       buffers. The phase scales its load with the buffer count and takes its
       expectation from the model.
     - ``test=credit`` at 64 and 32 buffers (``make bench``, ``make bench32``)
   * - R26
     - The second entry of each payload write queue never holds a write, since
       a payload bank is never read in two cycles in a row and the ingress
       limit counts the writes in flight. It costs 2,248 registers and 9,375
       cells of 61,016.
     - minor
     - One entry per payload queue, with the ingress limit unchanged. Letting
       the limit use the second entry gained nothing in the testbench figures
       (all rates stayed at 100.0% and the latency at 10.242 ns).
     - ``make formal`` (no write arrives at a full queue), ``make
       formal-bad`` (fails with the limit loosened by one), the queue
       assertion in every bench run, synthesis 51,641 cells
   * - R27
     - The plan gated every settings register behind a gate opened by reset or
       a configuration write. The effective fill limit is loaded from the fill
       setting one cycle after the write, when the gate is closed again, so a
       write of 8 leaves batches closing at 32 until the next write of any
       register, while a read-back shows 8.
     - serious
     - The effective fill limit stays on the free clock. Only registers whose
       own load condition contains the reset or the write are gated.
     - Every bench run that writes the fill setting before its traffic
       (``test=workload``, ``test=credit``, ``test=batching``), whose link
       beats are compared with the reference model's batches
   * - R28
     - The plan opened the payload write-queue entry gate on a write that meets
       a read. A write that arrives while the queue's entry leaves for the bank
       must also load the entry; with the narrow enable the old write is
       written twice and the new one is lost.
     - serious
     - The write-queue entries stay on the free clock (Clock gating). The trial
       gated them with the queue's own fill and pop condition, which passed
       all ten bench runs, and was dropped for its clock tree.
     - ``make formal`` (queue occupancy), every bench run, trial run r12
   * - R29
     - A one-fold gate cell in place of the ``BUFx12f`` at a macro clock pin
       gives 184 ps and a 357 ps slew at SS, over the macros' 227 ps slew
       limit, and 54 ps more hold at FF on every macro input.
     - serious
     - Macro gates are ``ICGx8DC`` cells, 30 ps at 30 fF at SS, against
       27 ps for the ``BUFx12f``.
     - Sign-off electrical and clocks checks, ``make clock-report``
   * - R30
     - The proofs read the macro wrappers, which now hold a gate whose cell
       model the solver cannot read, so ``make formal`` stops.
     - serious
     - The proofs take a stand-in gate that is always open. The macro models
       of the proofs take no access with ``ce_in`` low, so an open gate
       changes no result. That each access passes its gate is the gate
       wrapper's own check in simulation.
     - ``make formal``, ``make formal-bad``
   * - R31
     - The planned assertion that no access meets a closed macro gate compares
       a net with itself. The locked macro models show a lost edge only as
       stale data, and an unknown enable clocks a gated register in every
       cycle of a four-state run.
     - minor
     - The gate wrapper counts the free-clock edges with its enable or
       ``scan_en`` high, an unknown enable included, against the edges of its
       gated clock. The bank end asserts that no macro enable is unknown after
       reset, and that the bank select takes data only from a bank read at
       the edge before.
     - Every bench run, ``make xcheck`` (four-state)
   * - R32
     - One ``write_enable`` net runs from the west bank end to the eight lane
       FIFO write gates along the south edge, and now meets the gate's setup
       against a clock one leaf buffer earlier than the macro pin it met in
       release 1.0.
     - minor
     - Timed against the gate's own edge. The write gates' enables have
       201.4 ps of setup at SS and 84.6 ps of hold at FF in the sign-off of
       run r12, so the shared net stays.
     - Sign-off setup at SS and hold at FF
   * - R33
     - The lane FIFO read gates save about 0.4 mW in the workload, since the
       link reads in 98% of its cycles.
     - minor
     - Kept, since release 1.1 gates every macro clock. The saving is measured
       per group.
     - ``make power-breakdown`` of the release run
   * - R34
     - A register gate tapped high on the tree moves the common point of its
       registers' paths to the ungated ones up to the tap, so the 5% OCV acts
       on more of the tree, and a tap chosen at SS may miss the skew at FF.
     - minor
     - Taps are restricted to nets driven within 150 um of the gate, and every
       check is timed at SS and FF with clock reconvergence pessimism removal.
     - Sign-off setup and hold at SS and FF, ``make clock-report``
   * - R35
     - If the power run passed clocks through the gates at full rate, the
       gates would show no saving.
     - minor
     - Sign-off's power run simulates the workload on the final netlist, clock
       pins and gates included, so a stopped clock counts.
     - ``make power-breakdown`` (gated clock nets by domain)
   * - R36
     - ``scan_en`` reaches the gates' test enables, as it reaches the scan
       flops, under case analysis in both modes, so its own timing is checked
       in no mode.
     - minor
     - Releases 1.0 to 1.2 left it untimed and asked the tester to let
       ``scan_en`` settle for one shift period. From release 1.3 the shift
       mode times it from the mean ``core_clk`` arrival into every scan and
       test enable, setup and hold at SS and FF, and the flow repairs its
       hold (R48, R50).
     - Sign-off ``slack`` in the shift mode (run r14), ``make
       scan-enable-window``
   * - R37
     - The plan changed only the RTL. The locked bench and reference model
       still count a write to ``ERROR`` as an address error, so
       ``test=config`` fails 46 checks on the patched RTL (``cpl_data``
       0x0000_0000 where the model expects 0x0005_0000 at 293.688 ns), and
       sign-off's function checks would still read release 1.1's files.
     - serious
     - ``eco/`` holds a bench patch and a reference model patch with the RTL
       patch. make applies all three to a copy, and the ECO configuration's
       design description names the copy's files.
     - ``make eco-bench``, ``make eco-function`` (bench, coverage, mutants on
       the copy)
   * - R38
     - With the model mended, a mutant in which the pending length event wins
       over the clear passes all ten runs: no run has an error in flight when
       ``ERROR`` is written. A zero-length message taken one cycle ahead of the
       write leaves ``cpl_data`` at 0x1 where 0 is due.
     - serious
     - Directed cases with the error beat just before and just after the
       write, an address error just before, two writes back to back, and a
       read on the beat after the write.
     - ``test=config`` clear cases, mutants of the ECO configuration
   * - R39
     - Comparing the two netlists by the structure of each register's cone
       marks 9,852 of 12,602 registers as changed, because synthesis of the
       patched copy restructures logic far from the change.
     - serious
     - The changed registers are found by an equivalence run of the two
       netlists with registers paired by name (33: the two counts and
       ``address_event``). Only the cones of those registers are taken from
       the new netlist.
     - ``make eco-plan`` (fails unless the run lists every difference and
       none is undecided), sign-off ``equiv`` and ``rtl`` on release 1.2
   * - R40
     - The old next-state logic of the 33 registers (92 cells in release
       1.1's netlist) drives nothing once they take their new logic. Removing
       it fails the frozen check's placement, which counts a removed cell.
     - serious
     - The ECO stage lists what it removes, and the ECO configuration's
       ``except`` is generated from that list with its reason. Fill is not
       counted by the check (first frozen run), so it is placed again under
       its own prefix.
     - Sign-off ``frozen`` and ``goals`` (``cells_removed``, ``cells_moved``)
   * - R41
     - The bound of 250 added cells was not derived, and the shared decode
       logic of the new cones has no match by name in the routed database.
     - minor
     - Derived from the two netlists before the run (run r13): the nets of
       the new cones whose structure the routed database already has are
       reused, the rest is added.
     - ``make eco-plan`` (cells added and removed), sign-off ``goals``
   * - R42
     - The worst setup and hold of release 1.1 lie far from the
       configuration unit (the ``ftx_ctl3[2]`` output at FF, a scan input at
       FF with 2.5 ps), and the router moves neighbouring wires, so the margin
       can shrink where the ECO may not repair.
     - minor
     - The targets are compared with run r12 corner by corner in the run
       record, and clock latencies are compared before and after.
     - Sign-off ``slack`` and ``clocks`` on release 1.2, ``make eco-checks``
       (clock report, lane table, hold classes)
   * - R43
     - "RC" reads as clear on read in common register models, but here a
       read leaves the counts and a write clears them.
     - minor
     - The access is RO/WC, read only and cleared by a write.
     - Two reads of ``ERROR`` in a row return the same value in the clear
       cases of ``test=config``
   * - R44
     - The row "configuration write then read of one register returns the
       written value" does not hold for ``ERROR``, whose read after a write of
       0xFFFF returns 0.
     - minor
     - The row is limited to RW registers.
     - ``test=config`` clear cases (write data all ones)
   * - R45
     - "The first cycle after core reset" was not defined, and a clear there
       shows nothing, since the counts are already 0.
     - minor
     - Defined as the first cycle with ``in_ready`` at 1. The case makes an
       address error first and then clears.
     - ``test=config`` clear cases after a core reset
   * - R46
     - A read whose completion waits for ``cpl_ready`` and a later write
       meet: the interface did not say which value the completion holds.
     - minor
     - A read returns the counts at its acceptance, and a write behind a
       waiting read waits too.
     - ``test=config`` clear cases with ``cpl_ready`` held low
   * - R47
     - The plan ran none of the project's own checks or hand-off views on
       the ECO'd layout.
     - minor
     - Every own check, its bad case and the views run on release 1.2 through
       make ``ECO=1``, and ``make signoff`` runs both configurations.
     - ``make signoff`` (both configurations), ``make eco-checks``
   * - R48
     - The shift mode counts ``scan_en`` from each clock's mean arrival at
       its registers, but the tester sees the pins. A change right at the
       shift clock's edge reaches the lane 0 FIFO's write gate 22 ps later,
       while that gate's clock arrives about 0.2 ns after the pin at FF,
       which breaks hold that sign-off shows met.
     - serious
     - The window at the pins is stated: ``scan_en`` may change from 0.40 ns
       to 3.0 ns after the shift clock's edge at the clock pins, and the
       integration notes give it. A check times that window from the pins.
     - ``make scan-enable-window`` at SS and FF (bad case: a window that
       opens at the edge fails hold at FF)
   * - R49
     - The spares near the configuration unit could not have made release
       1.2's clear as a metal change: one plain group holds 24 logic cells,
       the change about 36 two-input gates and up to 36 inverters, so it
       would have used up the spares of four regions.
     - serious
     - The configuration unit is covered first, by groups of its own that
       hold the logic twice (four groups, 96 logic cells). The spares within
       reach of every error count register are counted on the final layout.
     - ``make spare-reach`` (error counts line), run r14
   * - R50
     - No flow step saw ``scan_en``'s hold: the flow read the functional
       constraints with the case analysis lifted and no input delay on
       ``scan_en``, so about 12,600 scan and test enables went unrepaired,
       with a budget of about 35 ps at FF.
     - serious
     - The flow adds the shift mode's minimum delay on ``scan_en`` at each
       clock's mean arrival to its own constraints, so hold repair sees
       every enable.
     - Sign-off ``slack`` in the shift mode at FF, run r14
   * - R51
     - Every gap within 1.5 um of a class's cells took decap, so area
       followed cell count and free space: the arbiter's registers (0.42 mW)
       got 640 um2 and the clock tree (7.41 mW) 550 um2.
     - minor
     - Each class gets 72 um2 of decap for each mW of its power, and the
       reach grows until it has its area. Capacitance and leakage come from
       the kit's transistor models and are given by class.
     - ``make decap-cells``, the decap report of the flow by class, run r14
   * - R52
     - Seeding a group at every region's median padded the count (90 groups,
       2.2% of the cells), and the plan's area of the rows and spacing of the
       groups were wrong.
     - minor
     - Only the configuration unit is seeded. The rest comes from the cover,
       and the figures are corrected (32,300 um2 of rows, groups about
       20 um apart).
     - The plan against the placed spares in run r14, ``make spare-reach``
   * - R53
     - The plan gave the clock power of spares on the tree but not the skew:
       a register moved behind a spare ``ICGx1`` arrives one gate delay
       late, 21 to 29 ps at SS and 11 to 15 ps at FF.
     - minor
     - The specification states the cost that falls on a change, and the
       added sinks' effect on the base is measured.
     - ``make clock-report`` and ``make lane-table`` in run r14
   * - R54
     - The bench and model still expected both counts to wrap, so
       ``test=error_wrap`` would fail on release 1.4, and nothing but the
       equivalence to the patched RTL stood behind the flag: a flag that
       misses one way a count can change (clear at 0xFFFE, clear and event
       together, reset at 0xFFFF) would pass it.
     - serious
     - The bench and model patches turn ``test=error_wrap`` into a
       saturation test (more than 65,536 events a count, reads with an error
       pending at 0xFFFF, held at 0xFFFF through mixed traffic, clear and
       restart from 0). A proof shows that each flag with bit 0 equals the
       AND of its count from the first cycle after a core reset, with free
       inputs, so every way a count changes is covered.
     - ``make eco-function`` (``test=error_wrap``), ``make bench-wrap-bad``
       (release 1.3's RTL fails at the first read past 0xFFFF),
       ``formal/error_flags.sby`` and its bad case in ``make formal-bad``
   * - R55
     - The ECO configuration held only the frozen figures: sign-off would
       pass the change with setup at +1 ps or power at 150 mW, and a worst
       slack of the whole design hides the changed paths, since the lane
       outputs are the worst at 63.3 ps.
     - serious
     - The configuration holds the release's targets as goals (setup at SS
       and FF, hold at FF, power), and the ECO stage stops when a changed
       path has less than 58.3 ps of setup at SS or 8 ps of hold at FF.
     - Sign-off of the ECO configuration in run r15, ``make eco-change-bad``
   * - R56
     - The reach check passed on the ECO layout while counting the spares
       that the change took, and the plan took NOR3 cells for two-input terms
       with AOI22 cells left.
     - minor
     - The check says what it passes, and lists the registers that lost
       their last free spare of a type. NOR3 cells are taken for two-input
       terms only when nothing else is left. The specification gives what is
       left and how the plan and the check count reach.
     - ``make eco-spare-reach`` in run r15
   * - R57
     - The flags are spare flops outside the scan chains, and a release 1.3
       pattern that captures an error event with bits 15 to 1 set in the
       cycle before expects count plus one where release 1.4 keeps the count.
     - minor
     - The specification and the integration notes state that the flags are
       tested only sequentially and that patterns are generated again for
       release 1.4. No pattern generation was run.
     - ``make eco-scan-shift`` (chains unchanged) in run r15; the pattern
       itself is not run
   * - R58
     - The plan's own checks prove less than its report suggests: the event
       loads it moves are not checked by it, it has no timing before the
       stage, the function check could loop forever on an unknown net, and
       the stage only printed nets rerouted beyond the plan.
     - minor
     - The function check stops on an input that no known net drives, and
       the stage stops on any net rerouted beyond the plan. The moved loads
       are covered by sign-off's equivalence to the patched RTL. The timing
       of each changed path comes from the stage (trials r15a to r15c gave
       the figures that chose the flag) and is bounded there (R55).
     - Sign-off ``equiv`` and ``frozen`` in run r15, ``make eco-change-bad``
   * - R59
     - The plan put every gate on a tap, and the one trial with taps (r16e)
       gave 58.9 ps of skew, since macro gates found no early enough net
       within 60 um and ended 49 to 70 ps late. The skew budget left out the
       macro pins' 15 ps lead, and a delay ladder with LVT and RVT cells
       aimed at SS leaves a branch early at FF.
     - serious
     - Macro gates look for nets within 150 um, since the tap takes the wire.
       The budget counts the lead and the gates' tolerance. The ladder holds
       SLVT cells only, as the tree's buffers. The routed skew includes the
       macro pins.
     - ``make clock-report`` (45 ps, macro pins counted) and sign-off's
       clock figures in run r16
   * - R60
     - The worst routed ``core_clk`` path in every trial is ``in_valid`` to
       the ingress port registers, and the plan counted 438 ps for it without
       the uncertainty, the 35 ps that a port register may lie off the mean,
       setup and OCV, about 95 ps less than release 1.4 had.
     - serious
     - The specification gives the port budget at the grade with those terms.
       The port registers are held within 35 ps of the mean, and the flow's
       routed margin of 30 ps covers the port paths as well.
     - Sign-off ``slack`` (func, SS) and ``make clock-report`` in run r16
   * - R61
     - The bench's 9.58 ns counts from the accepting edge in RTL, with two
       core cycles that the limit does not count and none of the pointer
       bound, the tree or a late synchronizer, so "one more cycle fits" was
       not shown against the limit.
     - serious
     - The specification gives the budget from edge 0 at the close
       registers' clock pins, edge by edge with both synchronizer outcomes:
       9.66 ns worst, 10.46 ns with one more core cycle. No RTL change adds a
       cycle on the path.
     - Bench ``+test=latency +period_ns=0.798`` and the sign-off goal on
       ``latency_ns`` in run r16
   * - R62
     - The hold-buffer budget was taken from release 1.0 and not derived for
       the grade, whose tree changes, and most of release 1.4's hold buffers
       sit on payload macro inputs, which follow the macro clock lead.
     - serious
     - The budget is derived by class from run r15's counts with the
       macro-input class held to its count while the lead stands.
     - ``make hold-classes`` in run r16
   * - R63
     - The spare reach of 20 um gives a change 39 ps of wire, half of run
       r13's register margin, but the routed register margins at 0.798 ns are
       23 to 47 ps, so a change at the edge of reach may miss.
     - minor
     - None in the layout: the grade keeps release 1.3's spare plan. The
       specification states that a change at the grade takes the nearest
       groups and that its stage checks the changed paths.
     - ``make spare-reach`` (20 um) in run r16; the timing of a change at
       the edge of reach is not run
   * - R64
     - The specification and the interface still gave 1.12 GHz, 892.8 ps,
       11.25 ns and 28.0% at 32 buffers, and times counted in core cycles
       (``TIMEOUT``, the dry-link window) were not restated. The bench's miss
       at exactly 0.800 ns was only asserted.
     - minor
     - Both documents give the grade's figures. ``make bench-800`` runs the
       latency test at 0.800 ns and must fail on its phase sweep, as the
       specification states.
     - ``make bench-800``
   * - R65
     - The hold repair aimed at 13.5 ps after routing and 8 ps before it
       (run r17b) in the flow that both designs share. Release 1.5's hold
       buffers went from 1,179 to 2,441 (997 on SRAM inputs against 441),
       its flow setup from +34.2 to +25.1 ps, the derivative's hold buffers
       from 1,274 to 2,840, over release 1.5's budget, and release 1.5's
       committed views no longer match its layout. The 1.5 ps part of the
       margin came from one run of the derivative.
     - serious
     - The routed ECO aims at 12 ps, its former 8 ps plus run r16's
       flow-to-sign-off offset of 3.9 ps, and the repairs before routing keep
       5 ps. The specification gives the cost. Release 1.5 is signed off
       again from the same checkout, with its views rebuilt and committed,
       and its figures set against run r16.
     - ``make hold-classes`` on both designs and sign-off ``slack`` (hold
       at FF) and ``rebuilt`` of both configurations in run r17
   * - R66
     - The spare reach was still run r13's 20 um. Half of the derivative's
       worst routed margins (37.5 to 47.1 ps) gives 10.5 to 13.1 um, which
       as a uniform reach would take 5 to 9% of the cells in spares, and a
       change's two gates take about 13 ps beside the wire.
     - serious
     - Each register's reach follows from its routed margin at SS. The
       reach of 20 um stands while at most 5% of the registers keep less
       than the 73.7 ps it needs, the rest take the nearest group and their
       change's own stage times the path. A cover by pattern of the tight
       registers was tried (run r17c) and dropped, since the tight set moved
       with each routing. One change at the edge of reach is made and timed
       on the routed design.
     - ``make spare-reach`` (share and own reach) and ``make spare-trial``
       with ``spare-trial-bad`` on both designs in run r17
   * - R67
     - The plan named a hold-buffer budget by class for the derivative but
       gave none, and the check held the derivative to release 1.5's
       budget, so a derivative with 2,000 buffers on its 16 payload macros'
       inputs would pass.
     - serious
     - The derivative's budget is derived by class from its own trial at the
       final margins, and the check takes the budget of the design it
       reads.
     - ``make WIDE=1 hold-classes`` and ``hold-classes-bad`` in run r17
   * - R68
     - Sections and notes written for release 1.5 (48 macros, 60 gates, 32
       payload gates, 1.0 mW a payload macro, 144.4 mW, insertion, scan
       patterns) do not hold for the derivative, and its views carry the same
       cell and macro name, ``nosing_cmb``, as release 1.5's.
     - minor
     - The specification's derivative section lists what differs, the
       integration notes have a section for the derivative, and the views
       README maps each folder to its design.
     - Sign-off ``rebuilt`` on ``views/wide`` and ``make WIDE=1 lane-doc``
       in run r17
   * - R69
     - Decap followed run r13's class powers in both designs. At the grade
       release 1.5's clock class drew 9.05 mW (run r16) against the 7.41 mW
       planned, and the derivative has 16 fewer macro gates and half the
       macro address drivers.
     - minor
     - The derivative's classes take their power from its own workload
       (run r17b), measured by a new report. Release 1.5 keeps its signed-off
       classes.
     - ``make WIDE=1 decap-power`` (with ``decap-power-bad``) in run r17
   * - R70
     - The plan said that a tall macro gets twice the vias of a stacked pair,
       but it has 110 VDD stripes against the pair's 112. It put the lower
       use of M3, M5 and M7 in the channels down to pins spread over 84 um,
       which a stacked pair spans too.
     - minor
     - The specification gives the stripe counts and states that the cause
       of the lower use was not isolated.
     - ``make congestion-map`` on both designs and sign-off ``ir`` of the
       derivative in run r17
   * - R71
     - The age matrix takes a buffer's open at the edge after its held bit,
       so in the cycle of the open its row still ranks it by its previous
       open. A dry-link close in that cycle can take the buffer just opened
       as the oldest filling one and leave a batch of one message. A monitor
       in a copy of release 1.6's RTL saw it in ``test=order`` at
       11,313.5 ns (buffer 18 closed in the cycle it opened, with buffers 0
       to 17 filling), 9 times in that run, 77 times in ``test=stress`` and
       4 times in ``test=reset``, and never in ``test=workload``. The pins
       stay legal, since batching across destinations is free.
     - minor
     - Closed in release 1.8. In the cycle a buffer opens, the dry-link
       close leaves it out, and closes nothing if it is the only filling
       buffer (specification, Batching rules). The close model no longer
       follows the stale age and counts the dry modes that meet an open. A
       phase of ``test=batching`` after a core reset meets five of them at
       64 and at 32 buffers, each with the opened buffer oldest by its
       previous open and another buffer filling, and fails when it meets
       none. On release 1.7's RTL the run fails at the first of them, in
       both designs: "batch 8 at the pins is destination 25 with messages
       10810, predicted destination 6 with messages 10786". Trials r18a and
       r18b built both designs with the change.
     - ``+test=batching +period_ns=0.798`` (phase "dry-link closes in the
       cycle of an open"), at 64 and at 32 buffers and in the derivative

   * - R72
     - In the derivative's trial r19a the close fix's path was the worst
       ``core_clk`` setup path at +27.4 ps SS, under the routed repair's
       30 ps: ``u_core.u_assembler.open_buffer[0]`` through the decode of
       the open buffer and the 64-input OR of the filling buffers to
       ``u_core.u_arbiter.dry_valid``. A hold buffer from the global-route
       repair (``BUFx2``, 42.5 ps) sat on the register's net before every
       pick end; the path read +52 ps or more before that repair. Release
       1.7's derivative had +45.7 ps in the flow.
     - major
     - Every hold repair keeps the routed setup margin of 30 ps
       (``-setup_margin``), so hold buffers go where setup can spare them.
       The derivative's trial then read +42.8 ps with fewer hold buffers.
       The RTL stays as planned, with the decode on the path.
     - Final setup reports and sign-off ``slack`` in run r19
   * - R73
     - The routed ECO read the constraints before its clock sizing, and the
       port budgets count from the mean clock arrival, which the sizing
       moves. Its first hold pass therefore repaired against stale budgets:
       on release 1.5's trial 33 endpoints were under 12 ps only in that
       view, and the worst north input read -1.80 ps against -0.34 ps on
       budgets read again. In the derivative the second pass found 181
       endpoints under the margin, 167 of them ingress port registers, and
       resized 134 cells.
     - major
     - The constraints are read again once the sizing is done, and again on
       each pass's extraction. In the derivative's trial the second pass
       then found 6 endpoints instead of 25 (with R72's change), and
       release 1.5's stayed at 4.
     - Pass counts in the ECO logs of run r19
   * - R74
     - A later hold pass moved cells that kept their master, although the
       plan moves only new and resized cells: comparing positions before
       and after the derivative's second pass showed a register
       (``u_core.u_assembler.c_pay_data[193]``), an ``INVx1`` and five
       decap cells moved by the repair itself, ahead of the lock around
       detailed placement.
     - minor
     - The later passes repair with ``-skip_cell_moves``. One decap cell
       still moved in the review's case; decap cells have no signal pins,
       so no route changes with them.
     - The review's case on the trial; positions were not compared again
       in run r19
   * - R75
     - The flow gate read only the first ECO pass's route report, and a
       later pass writes its own. A short added to the second pass's report
       passed the gate (``router violations: 0``, ``PASS flow gate``).
     - moderate
     - The gate reads the route report of every pass and counts the
       violations of each.
     - ``make ci-flow-bad`` (a short in a second pass's report) in CI
   * - R76
     - The hold classes take each ECO pass from the files that stand in the
       flow folder, and the ECO never deleted an earlier run's. A run with
       fewer passes then showed a stale third pass as its own, and the
       check passed.
     - moderate
     - The ECO deletes the files of earlier passes before it starts.
     - ``make hold-classes`` on both designs in run r19
   * - R77
     - CI's ``wide-view-names`` failed on the committed views of the
       derivative, which still named ``nosing_cmb`` until the layout job
       rebuilt them (five FAIL lines).
     - moderate
     - The views of both designs were rebuilt with the layouts of this
       release and committed with them.
     - ``make view-names``, ``make wide-view-names`` and sign-off
       ``rebuilt`` in run r19
   * - R78
     - The path classes named a cell's unit by its first dotted field, which
       in the derivative is ``u_core`` for every cell, so its table held a
       single pair, ``u_core`` to ``u_core``.
     - minor
     - The unit is taken after the instance prefix.
     - ``make WIDE=1 path-classes`` in run r19
   * - R79
     - The spare flops of each lane's own group never joined the lane leaf,
       as the specification (Spare cells) says they do: the clock-tree stage
       matched ``spare_lane*_1_dff_lnk_clk_*``, and the flops are named
       ``..._dffhqn_lnk_clk_N``. In both designs they sat on ``lnk_clk``'s
       leaves. This dates from the first spare groups (release 1.3).
     - minor
     - The pattern names the flops as they are made, and the stage stops if
       a lane's group has none. Two flops a lane join each lane leaf.
     - The clock-tree stage's log and ``make lane-table`` in run r19
   * - R80
     - The hold passes also buffer endpoints that meet the margin: in release
       1.5's second pass 5 of the 7 new buffers sat before endpoints at 12.05
       to 12.16 ps, although the repair reported two endpoints under the
       margin and runs with ``-hold_missed_only``. In the derivative it was 9
       of 62.
     - minor
     - Open. The repair's own choice; the hold classes count every such
       buffer, and the budgets hold.
     - ``make hold-classes`` in run r19
   * - R81
     - The close model's count of dry-link closes that changed because of
       the fix counts changes that never show at the pins: on release 1.7's
       RTL the older fence-heavy phase matched 6,001 of 6,001 batches while
       the model counted 66 such closes. The new phase fails on that RTL,
       but no check kept it so.
     - minor
     - CI runs the batching test on the RTL with the close fix taken out
       through the RTL equivalence's patch, and expects the close model's
       batch error at the pins.
     - ``make bench-r71-bad`` in CI
   * - R82
     - Two texts named the arbiter change after release 1.7, which changed
       no RTL, and the README's row on the RTL with the wide option off did
       not say that the close fix is taken out for the proof against
       release 1.5.
     - minor
     - Both texts name release 1.8's change.
     - Reading of the Makefile and README at the release commit
   * - R83
     - A ``TIMEOUT`` write did not reach buffers already open: the assembler
       copied ``TIMEOUT`` into a down-counter at each open and decided age
       closes from that copy. A buffer opened with ``TIMEOUT`` 0 never closed
       on age after a write of 20 to 60, a lowered value still closed about
       the old age, and a write of 0 did not stop a close.
     - major
     - The age counts up from the open and is compared in every cycle with
       the ``TIMEOUT`` in force. A constant ``TIMEOUT`` closes on the same
       edge as before.
     - ``test=config`` (13 cases of writes over an open buffer; 11 fail on
       release 1.8's assembler)
   * - R84
     - A reset that cut a batch right after a full header beat left nothing
       at the pins to tell the next batch's header from a further header
       beat of the cut one, so a receiver merged the two. Core, link and
       both resets gave it.
     - major
     - The first header beat of every batch carries the last bit, and the
       interface gives the receiver's rule.
     - ``test=reset_sweep`` (a cut after every header beat and inside the
       payload, every reset kind; fails on release 1.8's drain), and the
       batch parser of every run
   * - R85
     - Each link-side region (four lanes, the pacing with the sent count,
       the FIFO read side, the credit crossing) sampled the link reset
       synchronizer's asynchronous assertion in a flop of its own. Flops
       that took it an edge apart left the sent count one beat off the
       beats at the pins, or one lane a beat apart.
     - major
     - One register drives them all, and the credit side's three reset flops
       became one. Sign-off's crossing entries name the flops each reason
       covers.
     - ``make bench-link-side`` and ``make bench-link-side-bad`` (the
       register forced an edge late; release 1.8's pacing or lane flop late
       fails), sign-off ``crossings``
   * - R86
     - With a fence every 64 or 128 messages the link carried a beat in as
       few as 98.95% of its cycles at ``FILL`` 16, against the 99.9%
       promised: after a stall the dry-link close waited for 16 held
       buffers, which the small buffers of a new fence epoch did not reach.
     - major
     - The threshold is 6, above the four buffers of two busy destinations.
     - ``test=workload`` (two fence cases at 64 buffers and three at 32,
       99.9% floor; 100.000% in run r21), run r21a
   * - R87
     - The clock-tree stage stopped in release 1.9's first trial because the
       spare plan named no group after lane 1, and the stage looked for
       ``spare_lane1_1`` by name.
     - minor
     - A lane without a group of its own takes the ``lnk_clk`` spare flops of
       the nearest group that no other lane took.
     - The clock-tree stage's log in run r21 (lane 1 in both designs)
   * - R88
     - With a fence every 8 to 32 messages over 1 to 8 busy destinations the
       link carried a beat in as few as 98.78% of its cycles at ``FILL`` 16,
       against the 99.9% promised: once the fenced epoch had drained, the next
       one held a buffer for each busy destination, fewer than the 6 that the
       dry-link close needed after a stall.
     - major
     - Within 1,024 core cycles of a new epoch the close also holds while the
       decode stage has held a beat in each of the last 127 core cycles, so
       light load, and few destinations without a fence, keep their batches.
     - ``test=workload``, fence phase (cases over 1 to 32 destinations at 64
       and 32 buffers, 99.9% floor; fences at light load with the close
       predicted; two destinations after a wait without a fence),
       ``make bench-fence-rate-bad``, runs r22p and r22. The fence phase's
       one-destination case (99.800% at 32 buffers when run alone, ``make
       bench-fence-rate``) lies outside the scope that R89 states
   * - R89
     - Where fences keep epochs short the link carried a beat in as few as
       41.7% of its cycles at ``FILL`` 16 (one busy destination, one-beat
       messages, a fence on each), against the 99.9% promised for every fenced
       case. With one busy destination and a fence every 8 one-beat messages
       the batches settled into 7 and 1 messages in turn after a run of 8-beat
       messages, 69.5% of the link cycles, and 2- to 8-beat messages with 24,
       40 or 50 beats an epoch gave 90.4 to 98.0%.
     - major
     - None in the RTL. Each batch costs core cycles besides its reads, and a
       destination keeps its two buffers until they drain, so short epochs
       leave the link idle. A trial rule that kept the close off in the first
       16 cycles of an epoch gave 90.2% in the 8-message one-beat case from a
       core reset (r23p), and no rule was changed. The interface (Batches) promises the full
       rate where every epoch holds 64 payload beats or more with one busy
       destination and 8 or more with 2 to 16 (with 17 to 32 also messages of
       3 beats or more on average), and lists the lowest shares outside.
     - ``test=rate_scope`` (``make bench-rate-scope``, 99.9% inside the scope
       from three start states, the listed floors outside),
       ``make bench-rate-scope-bad``, ``make rate-grid``, run r23p
