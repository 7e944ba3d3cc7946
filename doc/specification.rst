Nosing-CMB specification
========================

Nosing-CMB is the coherence message batcher of one optical port of the node
controller. It collects coherence messages into batches per destination, holds
them in on-chip SRAM and sends each batch to the PHY over four forwarded-clock
lanes. It is one flat level, ``nosing_cmb``, in ASAP7 with ``core_clk`` at
1.25 GHz (SS, 0.63 V, 100 C), the speed grade of release 1.5. Releases 1.0 to
1.4 ran it at 1.12 GHz in the same outline. The ports, header, registers and the behaviour seen from outside are in
the interface document; this document gives the design behind them.

Sizes
-----

==================================== ================================================
Item                                 Value
==================================== ================================================
Buffer count ``BUFFERS``             64 (accepted 32 to 80, synthesized at 64)
Buffer depth ``DEPTH``               8 x floor(256 / ``BUFFERS``) = 32 beats
Payload store                        2,048 beats of 256 bits, 8 banks of 256 rows
Payload macros                       32 ``fakeram_256x64``, 4 per bank, 16 per end
Descriptor store                     2,048 words of 32 bits, 8 banks of 256 rows
Descriptor macros                    8 ``fakeram7_256x32``, 4 per end
Lane FIFOs                           8 ``fakeregfile_32x46``, 2 per lane, 32 deep
Write queues                         1 entry per payload bank, 4 per descriptor bank
==================================== ================================================

The depth keeps every buffer on whole descriptor rows at every count, so a
header beat never spans two batches and a buffer can never hold more messages
than its descriptor words. A destination holds at most two buffers, so 32
destinations use at most 64 buffers. A count above 64 adds buffers that no
destination can use, and the sizing step chooses within 32 to 64.

Clocks and resets
-----------------

=========== ========== ============= ================================================
Clock       Period     Source        Sinks
=========== ========== ============= ================================================
core_clk    0.798 ns   west edge     ingress, config, assembler, arbiter, drain,
                                     bank ends, lane FIFO write side
lnk_clk     1.0 ns     south, centre lane FIFO read side, link pacing, launch flops
ftx_clk0-3  1.0 ns     lnk_clk       PHY receiver of each lane, inverted
crx_clk     2.0 ns     south-east    credit capture
=========== ========== ============= ================================================

The three input clocks are asynchronous to each other. Every crossing goes
through a synchronizer wrapper, a held-value handshake or the lane FIFO. The
crossings are:

================================ ========================= =====================================
Signal                           From, to                  Scheme
================================ ========================= =====================================
lane FIFO write pointer (Gray)   core to link              two-stage synchronizer, bounded 0.5 ns
lane FIFO read pointer (Gray)    link to core              two-stage synchronizer
credit sample, 16 bits           credit to link            held value, four-phase handshake
acknowledge count, 16 bits       credit to core            held value, four-phase handshake
reset state of each domain       each to the others        two-stage synchronizer
FIFO data                        core to link              dual-clock register file
================================ ========================= =====================================

Each reset is asserted asynchronously and released through a reset
synchronizer in its own domain. Only the synchronizers and the port handshake
flops take an asynchronous clear. Other control registers take a synchronous
reset, pipelined by one stage into each region. Data registers have no reset.
In scan mode the reset synchronizers pass the reset pin straight through.

A domain's minimum reset length of 16 ns covers two synchronizer stages and one
pipeline stage in the slowest clock (8 ns at 2 ns), and the other domains'
sight of it through their own synchronizers (4 ns more at most).

Data flow
---------

============== ========== =======================================================
Unit           Clock      Job
============== ========== =======================================================
ingress        core       port registers and skid buffer, header decode, length
                          fix, configuration packets out of the stream
config         core       registers, destination map, counters, completion port
assembler      core       free list, the two buffers of each destination, fill,
                          message count, age, epoch, closes, write commands
arbiter        core       eligibility, 64 x 64 age matrix, pick
drain          core       header and payload reads, hazard check, buffer release
bank end (x2)  core       macros of one end, write queues, read select
FIFO control   core, link write pointer, read pointer, Gray crossing, flush
lane (x4)      link       two FIFO macros, launch flops, forwarded clock
link pacing    link       credit check, read enable, control bits, sent count
credit capture credit     pin capture, acknowledge count, held-value crossings
============== ========== =======================================================

The ingress accepts one beat per core cycle. A message's first beat reserves
room for the whole message in its destination's filling buffer. If the
message does not fit, that buffer closes and the message opens the
destination's second buffer. A message that needs a new buffer waits in the
ingress while its destination holds two buffers or while no buffer is free.
Its later beats wait behind it in the port registers and the skid buffer, so
``in_ready`` can fall inside a message. At 64 buffers a message finds no free
buffer only when its destination holds two, since 32 destinations hold at most
64. Below 64 buffers it can also wait while its destination holds one, for
example at 32 buffers when every destination holds one. This second case was
settled after the testbench failed at 32 buffers (design review, R25). Payload
and descriptor writes go to the bank ends, one beat per cycle.

Beat slot o of buffer b lives in payload bank (o + b) mod 8, row
(b x ``DEPTH`` + o) div 8. The offset by buffer spreads the first beats of
different buffers over the banks, so one-beat messages to many destinations do
not all meet at bank 0. Descriptor word w of buffer b lives in descriptor bank
w mod 8, row (b x ``DEPTH`` + w) div 8, with no offset, because a header beat is
one row read across the eight descriptor banks in lane order.

Each payload bank is four macros, one per lane. The west end holds lanes 0 and
1 of every bank and descriptor banks 0 to 3 (words for lanes 0 and 1). The east
end holds lanes 2 and 3 and descriptor banks 4 to 7. Each lane therefore reads
from one end.

Batching rules
--------------

A buffer is filling from its first message until it is closed. It is closed:

- on fill, when its reserved fill reaches ``FILL``, or when the next message of
  its destination does not fit in ``DEPTH``;
- on age, ``TIMEOUT`` core cycles after it opened (its first message taken
  from the decode stage), with the ``TIMEOUT`` in force in each cycle. A wait
  in the ingress before that does not count;
- on fence, when a fence is accepted, which closes every filling buffer;
- on a dry link, when nothing is eligible, nothing is picked ahead and the
  drain has at most four reads left, while the ingress holds a message for
  want of a buffer, or has held one in the last 1,024 core cycles and either
  at least 6 buffers are held or, within 1,024 core cycles of a new epoch, the
  decode stage has held a beat in each of the last 127 core cycles. The oldest
  filling buffer is then closed. A buffer in the cycle of its open is left
  out, and nothing closes if it is the only filling one (design review, R71).

A dry-link close needs a loaded ingress. While a message waits for a buffer no
filling buffer can grow, so closing one costs nothing. After a long wait many
buffers hold part of a batch, and none of them reaches ``FILL`` for several
hundred cycles, so the rule holds for 1,024 cycles after the last wait. A busy
destination holds at most two buffers, and its filling buffer has only just
opened when the drain runs low. Closed there, it would leave with one message
and the link would idle between such batches, so the rule then asks for 6 held
buffers, which one or two busy destinations (four buffers) never reach. A
fence closes every filling buffer, and while that epoch drains the next one
holds one buffer for each busy destination, few and small when few
destinations are busy. Within 1,024 cycles of a new epoch the rule therefore
also holds while the decode stage has not been empty for 127 cycles, which
means that the ingress offers beats as fast as the core takes them, faster
than the link sends them. At light load the decode stage empties, and without
a fence one or two busy destinations never meet the rule. In any other state a
buffer closes only on fill, age or fence, so batching keeps its effect at light
load.

After a dry-link close the next one waits seven core cycles, which lets the
closed batch become eligible before the rule looks again. Dry-link closes
therefore come at most once every eight core cycles, and once every eight for
as long as the conditions above last.

Room is reserved for the whole message at its first beat, and a batch becomes
eligible only when every reserved beat has been accepted. A close on age, fence
or a dry link therefore takes effect at a message boundary even when the
sender pauses inside a message for longer than the timeout.

Fence epochs
------------

Each buffer records the fence epoch that was current when it opened. A fence
starts a new epoch only if a buffer has opened in the current one, so a run of
map writes or fences with no message between them costs nothing and cannot
wrap the count. Every epoch between the oldest with an unpicked batch and the
current one holds at least one unpicked buffer, so at most 65 epochs are
outstanding. Epochs are 7-bit numbers compared modulo 128.

Eligibility and pick
--------------------

A closed buffer is eligible when:

- every beat reserved in it has been accepted at the ingress;
- its epoch is the oldest epoch that still has an unpicked buffer;
- its destination's other buffer, if older, has been picked.

A picked batch counts as done for the last two rules, so a destination's next
batch and the next epoch can be picked while the previous batch drains. The
drain is one stream in pick order, so order on the link follows.

The arbiter keeps a 64 x 64 age matrix. When a buffer opens, its row is set to
the buffers then held, so every held buffer is older than it. Among the
eligible buffers it picks the one with no older eligible buffer, which is the
one whose first beat was accepted first. Pick and the matrix update take one
core cycle. The arbiter holds one picked batch ahead of the drain, so the drain
goes from a batch's last read to the next header read with no idle cycle. A
batch that depends on a picked one becomes eligible three cycles after that
pick.

Close and pick by core cycle
----------------------------

The dry-link rule reads registers that the pins do not show, so which batch
leaves after a dry link depends on the core cycle in which each event falls.
This section gives those cycles. With them the testbench predicts each batch
(destination and messages in order) and the batch order at the lane pins from
the beats accepted at the ingress, and compares them with what the lanes carry.

We chose to make the close this exact rather than to name the held count as
block state and check its invariant through a reference into the RTL. The
sign-off bench must not reach inside the design, and sign-off runs the same
bench on the netlists and on mutated RTL. A reference to the count cannot be
written there, and on a mutant of the count it would read the faulty count and
could not catch it. A fault in the count shows at the pins only as a different
batch order after a dry link, which the prediction catches.

Cycle t is the core cycle that follows edge t, and a register loaded at edge t
holds its new value in cycle t.

====================================== ===============================================
Event                                  Cycle
====================================== ===============================================
beat accepted at the port              edge a (``in_valid`` and ``in_ready`` in a-1)
``in_ready``                           1 in cycle t+1 when at most two beats wait
                                       ahead of the decode stage in cycle t, counting
                                       a beat accepted at edge t+1
beat in the decode stage               from the edge that loads it, which comes when
                                       the stage is empty or its beat is taken. A
                                       beat accepted at edge a with the ingress idle
                                       is decoded in cycle a+1
reservation, held bit, close on fill,  registered at the edge that ends the cycle
no fit or fence                        in which the first beat is taken (r), so from
                                       cycle r+1
age close                              a message taken from the decode stage at most
                                       ``TIMEOUT`` cycles after the buffer's first
                                       message joins it; one taken later opens a new
                                       buffer while ``TIMEOUT`` is unchanged. After a
                                       ``TIMEOUT`` write taken in cycle w, the close
                                       of a buffer already that old registers at the
                                       edge that ends cycle w+3, and a message taken
                                       in cycle w+3 or earlier still joins it. Due
                                       closes take the close port one a cycle,
                                       lowest destination first, ahead of a dry-link
                                       close
write to a bank                        two cycles after the decode stage takes its
                                       beat (the centre's command register, then the
                                       end's input register); a read one cycle after
                                       it is issued
buffer complete                        from the edge that takes its last beat
eligible                               registered at edge t+1 from cycle t: held,
                                       closed, complete, not picked, epoch equal to
                                       the head epoch
head epoch                             advances by one at edge t+1 when in cycle t no
                                       held, unpicked buffer has it and it differs
                                       from the current epoch
pick                                   cycle p, with no batch ahead, no dry mode and a
                                       ready buffer. Ahead and picked from p+1
next epoch ready after a pick          cycle p+3 when the batch picked in p was the
                                       last unpicked one of the head epoch
take by the drain                      the cycle of the batch's first header read,
                                       issued as soon as the drain has no batch
release                                last read issued in cycle l, release signalled
                                       in l+1, buffer free and no longer held from l+2
held count                             the buffers held in cycle t, less one opened
                                       at edge t. A buffer still counts in the cycle
                                       its release is signalled
stall register                         1 in cycle t+1 when in cycle t a first beat in
                                       the decode stage needs a new buffer and its
                                       destination holds two, or no spare and no free
                                       buffer exists
stall window                           1,023 at the edge after a cycle with the stall
                                       register at 1, then one less each cycle
fence window                           1,023 in cycle r+2 when a fence or map write
                                       taken in cycle r starts an epoch (current from
                                       r+1), then one less each cycle
busy run                               0 in cycle t+1 when the decode stage holds no
                                       beat in cycle t, otherwise one more, up to 127
``loaded``                             1 in cycle t+1 when in cycle t the stall
                                       window is not 0, and the held count is at
                                       least 6 or the fence window is not 0 and the
                                       busy run is 127
dry mode                               1 in cycle d+1 when in cycle d the stall
                                       register or ``loaded`` is 1, the drain is low,
                                       no batch is ahead, no buffer is ready, the
                                       hold-off is 0 and dry mode is 0
dry-link close                         oldest filling buffer chosen in the dry-mode
                                       cycle d+1, close signalled in d+2, registered
                                       at the assembler in d+3, closed from d+4
hold-off                               6 in cycle d+2, down to 0 in d+8, so the next
                                       dry mode comes in d+9 at the earliest
====================================== ===============================================

The same rules give the details that decide a batch order:

- Dry mode suppresses the pick in its cycle. The pick resumes in the next
  cycle.
- The drain is low when it has no batch, or when at most four reads of its
  batch are left, counting the read of the current cycle. A batch of ceil(M / 8)
  header reads and ``FILL`` payload reads takes one read a cycle unless a read
  waits under the hazard rule or for lane FIFO room (Drain).
- The assembler keeps two spare buffers. An opening message takes the older
  spare, and at each edge with fewer than two spares the lowest-numbered free
  buffer becomes a spare. After a core reset the spares are buffers 0 and 1.
- The beat behind a configuration write waits ahead of the decode stage, where
  it counts for ``in_ready``.
- A message that waits for a buffer is taken in cycle l+2 after a release
  signalled in l+1 if only its destination's count held it. If every buffer
  was held, the released buffer becomes a spare at edge l+3 and the message is
  taken in cycle l+3. The stall register is 0 in the cycle after the message is
  taken, and 1 again once the next first beat waits.
- The held count lags an open by one cycle but not a release. At 64 buffers it
  reads 64 for one cycle when the count reaches 64 in the cycle a release is
  signalled, and ``loaded`` then reads that value in the next cycle.
- The age matrix of a buffer is written at the edge after its held bit, so in
  the cycle its held bit first reads 1 it still carries the age of its
  previous open. A dry mode in that cycle leaves the buffer out, and closes
  nothing if it is the only filling one. Releases 1.6 and 1.7 took it as older
  than every buffer opened since its previous open, a fault fixed in release
  1.8 (design review, R71).

The prediction holds under these conditions, and the testbench checks each of
them while it runs:

- The drain never waits for lane FIFO room. The room register allows 28
  entries with the reads in flight, so the testbench keeps the reads issued
  less the beats seen at the pins to 24 at most, with full credit.
- No buffer closes on age (``TIMEOUT`` of 0), and no configuration packet or
  reset enters while the prediction runs.
- The prediction starts after a core reset with the ingress idle, so the spares
  and the free list are known.

The write queues need no condition. They can hold back an ingress beat or a
drain read, and the testbench keeps them as the queue mirror does.

Drain
-----

The drain reads ceil(M / 8) descriptor rows (one header beat each), then the
payload slots 0 to fill-1, one read per core cycle. The first header read and
the last payload read carry the last bit, so a receiver finds the start of
every batch after a flush has cut the one before it. The descriptor words past
M are forced to zero on the way out, so a header beat never carries a word
that the row held before. The buffer returns to the free list when its last
read is issued, and the destination's count drops then.

A bank takes one access per cycle. Drain reads win, and a write that meets a
read waits in that bank's write queue. Write and read commands leave the
centre in the same pipeline stage, so the centre keeps an exact copy of each
queue's content (buffer number and row). Before a read is issued:

- a payload read of buffer b waits while its bank's queue holds a write of b;
- a header read of buffer b waits while any descriptor queue holds a write of b.

A waiting read leaves its bank free, so the queue drains in at most four
cycles. A write leaves the ingress at most two cycles after its beat is
accepted, and the first read of a batch comes at least three cycles after its
last beat is accepted, so no write is still in the ingress when its read is
issued. The testbench asserts that every read returns the written beat.

The ingress holds its next beat while the write queue that the beat needs is
full, counting writes already in flight. The occupancy is kept at the centre
beside ``in_ready``. A payload beat is taken only while its bank's queue, the
end input register and the centre command register hold at most one write
between them. Consecutive payload reads step to the next bank and every batch
starts with a header read, so a payload bank is never read in two cycles in a
row. A queued payload write therefore leaves in the next cycle, and one entry
per payload bank takes every write. The payload queues had two entries at RTL
freeze, and the second was never used (design review, R26).

The write queue proof (``make formal``) covers both bank ends, the queue
mirror and the drain. It assumes only the rule above, which the assembler
asserts, and shows that no write arrives at a full queue. With the payload
limit loosened by one it fails (``make formal-bad``). The queue's own assertion
checks the same in every testbench run.

The drain issues a read only while the lane FIFO has room for it and for every
read in flight.

Lanes and link
--------------

A read's data goes straight from the bank select mux into the lane FIFO
macros, one write pointer for all four lanes. Each lane stores 64 data bits,
header and last, 66 of the 92 bits of its two macros. The parity bit is formed
in the link domain after the FIFO read.

The link side reads all four lanes in lockstep while the FIFO is not empty and
the credit rule allows. Beat valid comes from the read pipeline, not from the
FIFO. Header, last and parity are 0 whenever valid is 0, so an idle cycle never
repeats a beat. The launch flops sit at the pins. Each lane's forwarded clock
is its leaf branch of ``lnk_clk`` inverted, so its rising edge falls in the
middle of the data bit.

The sent count counts beats loaded into the launch flops with valid set. It is
kept through a link reset alone and cleared only by the credit reset. One
register after the link reset synchronizer drives the launch flops of all four
lanes, the pacing with the sent count, the FIFO read side and the credit
crossing's destination, so they take a link reset on the same ``lnk_clk`` edge
and the sent count equals the beats launched. The read
side also counts beats read but not yet launched, so that the credit check
covers them. After a link reset alone that count restarts from the sent count.

Latency
-------

Without contention the first header beat of a batch is at the pins at most
7 core cycles and 5 link cycles after the core edge that registers its close,
10.586 ns at the grade (7 x 0.798 + 5 x 1.0 ns) and 11.25 ns at 1.12 GHz.

===== ========================================================
Edge  Core domain, no contention
===== ========================================================
a     first beat of the closing message accepted at the port
a+1   header decoded, destination mapped
a+2   0: reservation and close registered
a+3   1: eligible
a+4   2: pick and age-matrix update
a+5   3: header read command registered and sent to both ends
a+6   4: SRAM read
a+7   5: lane FIFO written, write pointer registered
===== ========================================================

Edge 0 is counted at the clock pins of the close registers. The budget at the
grade, worst case, is:

==========================================================  =========
Step                                                        Time
==========================================================  =========
Lane FIFO written, write pointer registered (edge 5)        3.990 ns
Pointer at the first synchronizer stage (0.5 ns bound,      4.535 ns
45 ps of core skew)
First synchronizer stage takes it (next link edge)          5.535 ns
Second stage, FIFO read, launch flop (three link edges)     8.535 ns
Header at the pins (lane leaf and output)                   8.66 ns
Same, when a synchronizer resolves a cycle late             9.66 ns
==========================================================  =========

The read enable is driven from the second synchronizer stage and the credit
state with no further register. For a close on fill by a message's first beat,
the testbench measures from edge a, two core cycles earlier, in RTL with ideal
clocks, and allows two core cycles more.

Resets
------

Each domain's reset state reaches the other two through synchronizers.

- A core reset alone drops everything in the core. The link side sees it, stops
  reading the lane FIFOs, clears its read pointer and pipeline, and holds until
  the core is out of reset. The core holds ``in_ready`` at 0 until the link side
  has confirmed the flush.
- A link reset alone clears the read side. The core side sees it, clears its
  write pointer, ends the batch that the drain is reading (releasing its
  buffer) and resumes only after the link side is out of reset and has
  confirmed the flush. The picked-ahead batch and all other buffers are kept.
- A credit reset alone clears the credit domain. The link side sees it, clears
  its sent count and credit sample, and sends nothing until a sample taken after
  the release has crossed.

The four-phase handshakes recover from a reset of either side: a side that
leaves reset waits for the other side's request or acknowledge to return to 0
before it starts a new transfer.

Only one register in each domain may take a reset's asynchronous assertion
where regions that take it an edge apart would leave state that outlives the
reset. The link side and the credit side each have one such register for all
their regions. Each core unit registers the core reset itself, so two units can
enter reset an edge apart. That leaves nothing behind: every core register is
cleared, all units are in reset together from the next edge until the common
release, and the lane FIFO's write pointer, which the reset keeps for the
flush, counts only the writes that its own ``link_up`` register admits.

Release timing
~~~~~~~~~~~~~~

We count edges from the rising edge of the reset pin. Each reset synchronizer
sets its output on the second edge of its clock, and the pipelined reset flop
of each region clears on the third, so a domain's logic runs from its fourth
edge. From there each port waits for a chain of crossings:

================================================== ======================================== ===============================
Step                                               Crossing                                 Edge
================================================== ======================================== ===============================
Core request leaves the request state              core reset synchronizer and pipeline     core 4, with the link in
                                                                                            acknowledge
Link answers acknowledge after a link reset        link reset synchronizer and pipeline     lnk 4
Core sees acknowledge and enters clear             link state synchronizer in the core      third core edge after it
Request falls (release state)                      core state machine                       next core edge
Link returns to run                                request synchronizer in the link         third ``lnk_clk`` edge after it
``link_up`` and FIFO room set                      link state synchronizer in the core      third core edge after it
``in_ready`` rises                                 ingress port flop                        next core edge
``cpl_valid`` rises for a read waiting at the port port, decode and completion flops        third core edge after it
First lane FIFO write after ``link_up``            drain read command, SRAM read, FIFO      third core edge after
                                                   write                                    ``link_up``
First beat from the FIFO                           write pointer synchronizer, read, launch fourth ``lnk_clk`` edge after it
Credit source starts a transfer                    credit reset synchronizer and pipeline   crx 4
Stale request acknowledged, not loaded             held-value destination after link reset  lnk 4
Source drops its request                           acknowledge synchronizer in the credit   third ``crx_clk`` edge after it
                                                   domain
Destination drops its acknowledge                  request synchronizer in the link         third ``lnk_clk`` edge after it
Source starts a transfer                           acknowledge synchronizer in the credit   third ``crx_clk`` edge after it
                                                   domain
Sample loaded, ``credit_seen`` set                 request synchronizer in the link         third ``lnk_clk`` edge after
                                                                                            the start, lnk 5 at the earliest
First beat against the new sample                  credit check, read, launch flops         third ``lnk_clk`` edge after it
First ``crx_ack`` strobe counted                   credit reset synchronizer and pipeline   sampled on crx 3
================================================== ======================================== ===============================

Every step that crosses into another clock waits for that clock's next edge,
which is up to one period away, so the phases of the three clocks spread each
figure:

- Core reset: the chain runs core, link, core. ``in_ready`` rises on core edge
  11 or 12 (7.98 to 9.58 ns), a spread of two core cycles.
- Link reset: the chain runs link, core, link, core. ``in_ready`` rises on core
  edge 14 to 17 (10.40 to 12.78 ns). The credit handshake runs link, credit,
  link, credit, link and sets the first header beat on ``lnk_clk`` edge 22 or
  23 (21.0 to 23.0 ns), later than the FIFO path.
- Credit reset: the transfer starts on ``crx_clk`` edge 4 (6.0 to 8.0 ns), and
  the first beat follows on ``lnk_clk`` edge 12 to 14 (11.0 to 14.0 ns).
- Link and credit reset: the new sample is loaded on ``lnk_clk`` edge 9 to 11,
  and the first header beat waits for the FIFO path after ``link_up`` instead
  (``lnk_clk`` edge 16 to 18, 15.0 to 18.0 ns).

A released port takes the latest of the chains that end at it, so resets
released together follow the slowest one. The Nosing-CMB interface (Resets)
lists the bounds at the pins.

The testbench builds both bounds of every release from the clock edges it
drives and checks them at the pins in the runs ``reset`` and ``reset_sweep``.
Its clocks are ideal, so every crossing takes the first edge after its input
changes, and the early and late bounds differ only where an input changes on
the very edge of the clock that samples it. Both runs with seeds 1 to 10 saw:

=============== ======= ====================== ====================== ======================
Release         Events  ``in_ready`` (ns)      ``cpl_valid`` (ns)     First beat (ns)
=============== ======= ====================== ====================== ======================
core            500     8.29 to 9.53 (500)     10.69 to 11.90 (20)    22.96 or later
link            560     11.13 to 12.73 (67)    not bounded            21.00 to 23.00 (482)
credit          520     as it was              as it was              11.06 to 13.85 (420)
core and link   490     11.11 to 12.72 (490)   13.51 to 14.30 (10)    26.72 or later
link and credit 490     11.13 to 12.73 (71)    not bounded            15.73 to 18.00 (408)
core and credit 490     8.72 to 9.53 (490)     11.11 to 11.91 (10)    22.14 or later
all three       490     11.11 to 12.72 (490)   13.51 to 15.10 (10)    26.48 or later
=============== ======= ====================== ====================== ======================

The figures in parentheses count the releases held to a late bound, and every
release was held to its early bound. A link reset has no late bound on
``in_ready`` when a beat was taken on the last cycle before ``in_ready`` fell,
because the ingress may then hold three beats until a buffer drains. The first
beat has none without a batch on the link at the release or without credit in
the first sample. Each range lies inside the one derived above.

Rules settled by the protocol models
------------------------------------

The two Murphi models (see the protocol models note) found three faults in
first readings of the rules, and the design keeps these rules:

- When a buffer opens, its age-matrix row is set to the buffers then held and
  its column is cleared, so a reused buffer never keeps a stale older bit.
- The oldest-epoch register advances in every cycle in which it differs from
  the current epoch and no unpicked buffer holds it, not only at a pick.
- At a link reset the read commands and SRAM data in flight are cancelled, and
  the lane FIFO takes no write until the flush is confirmed.

Flush handshake
---------------

The core side sends one request bit and steps through request, clear,
release and up. The link side answers with a two-bit state (run 00,
acknowledge 01, down 10, wait 11), in which every change flips one bit, so the
synchronized state is never read as a state that was not there. A reset from
run passes through down.

- The write pointer is cleared only by the handshake, never by the core reset
  alone, because the link side may still be reading. It is cleared one core
  edge before the request falls, which relies on the 0.5 ns bound on the
  pointer crossing being shorter than a core period.
- The read pointer is held at 0 whenever the link side is not in run.
- ``fifo_flush`` is the complement of ``link_up``, and the FIFO shows no room
  while ``link_up`` is 0. Room means a fill of at most 28 of 32 entries.
- The handshake synchronizers are never cleared, so a side that leaves reset
  sees where the other side is.

The design needs about 7.6 ns of core reset (the round trip of the flush
request), 7.3 ns of link reset and 5 ns of credit reset. The stated minimum of
16 ns covers all three.

Credit and acknowledge crossings
--------------------------------

The held-value crossing does not load a request that is already high when its
destination leaves reset. Its source waits for the acknowledge to fall before
it starts a transfer. The credit sample is refreshed about every 18 to 20 ns.
A sample that arrives while the synchronized credit reset is asserted is
discarded, which costs one refresh. Acknowledge strobes while ``crx_rst_n`` is
asserted and for about three ``crx_clk`` cycles after its release are not
counted. The core's copy of the count clears on a core reset and takes the
next transfer.

Error counts
------------

The length and address errors are registered in the configuration unit as
events one cycle after the decode stage takes their beat, and the counts
increment one cycle later. This keeps the 16-bit carry chains off the accept
path. A read of ``ERROR`` adds the event still pending, so it returns every
error of a beat taken before it.

From release 1.2 a write to ``ERROR`` sets both counts to 0 in the cycle the
decode stage takes it, and is no longer an address error. The decode stage
takes one beat a cycle, so in that cycle each event register holds at most the
event of the beat taken just before the write. The clear has priority over
that event and drops it, while the event of the beat after the write is
registered after the clear and counts from 0. The ingress holds the beat behind
a configuration write for one cycle, so a read of ``ERROR`` is taken at least
two cycles after the write. A core reset clears the counts as before.

The change was made as an ECO on release 1.1's routed database (release notes,
1.2). It changes the next state of 33 registers (both counts and
``address_event``) and adds no register.

From release 1.4 both counts saturate. At 0xFFFF an event is dropped, so the
count stays at 0xFFFF until a write to ``ERROR`` clears it, and a read with an
event still pending returns 0xFFFF, never 0. A count that wraps reads as few
errors to software, which is worse than one that stops. The clear of release
1.2 is unchanged and still has priority over the event.

The event that reaches the counter and the read adder is gated with the count
not being full. A 16-input AND of the count would sit in front of the adder's
carry chain. In the trials of run r15 the read data missed setup at SS by
359 ps with the adder's own AND of bits 0 to 13, and kept only 9 ps (112 ps
before) with a three-level tree of x1 spares. A count steps by one or clears, so it
reads 0xFFFF only if it read 0xFFFE or 0xFFFF in the cycle before. Each count
therefore has a flag register (``length_high``, ``address_high``) that holds
the AND of bits 15 to 1 from the cycle before, and the count is full when the
flag and bit 0 are both set. The flag has no reset. While a core reset holds the counts at 0,
bit 0 is 0 and the flag does not matter, and the edge after that loads it from
the cleared count, so an unknown flag never reaches the event. The same holds
after a clear: the flag may still be set for one cycle while the count is 0.
The event path then takes one gate, from registers only.

Release 1.4 made this change as a metal-only ECO on release 1.3's routed
database, with spare cells (release notes, 1.4): the flags were spare flops of
the core clock outside the scan chains. From release 1.5 the change is part of
the RTL, and the flags are ordinary registers, swapped for scan flops and
stitched into the chains like every other register.

Memory macros
-------------

The payload and descriptor macros are single-port SRAMs with a registered
read. A read with ``ce_in`` high gives the word at that edge on ``rd_out``
until the next edge, and a write cycle gives the old word. An edge with
``ce_in`` low leaves ``rd_out`` invalid, so the bank select uses a read's data
only in the cycle after the read. An unknown ``we_in`` or ``addr_in`` while
``ce_in`` is high corrupts the whole array.

The lane FIFO register file reads on ``rclk`` into a registered output, and an
edge with ``ren_in`` low leaves ``rdata_out`` invalid (the kit's Liberty view
gives ``ren_in`` a setup to ``rclk`` and ``rdata_out`` an arc from it). The
link side therefore takes a beat only in the link cycle after its read enable.
An unknown ``wen_in`` or ``waddr_in`` at a ``wclk`` edge corrupts the array.

The testbench models follow the kit's Verilog models in all of this. An
invalid output is X in the four-state simulator and a new random word at each
edge in Verilator. Writes are plain, where the kit's models OR the new word
into the old one.

Every macro clock pin is gated (Clock gating), so a macro sees an edge only in
a cycle that accesses it. The design still uses a read's data only in the
cycle after the read. It relies neither on the real macro holding its last
read while its clock is stopped nor on the models' invalid output after an
idle edge, which a gated macro no longer sees.

The low macro of a lane holds data bits 45 to 0. The high macro holds last,
header and data bits 63 to 46 in its bits 19 to 0, and its bits 45 to 20 are
written as 0.

Sizing
------

The first synthesis gave 60,976 cells at 64 buffers, 55,287 at 48 and 50,358
at 32 (run r02). 64 is the count nearest to the estimate of 80,000 within 32 to
64, so the planned size is corrected to about 61,000 cells rather than padded.
Standard cells take about 9,700 um2 with scan flops, against the 11,000 to
13,000 um2 first assumed.

With one entry per payload write queue (design review, R26) synthesis at 64
buffers gives 51,641 cells, 12,542 of them registers, and 32,837 um2. At RTL
freeze it gave 61,016 cells, 14,790 registers and 34,038 um2. With the clock
gates of release 1.1 it gives 52,364 cells and 32,956 um2, with the same
registers and 60 gates.


At 32 buffers the depth is 64 beats, so the payload store holds the same
2,048 beats, but only 16 destinations can hold two buffers at once. The rate
promised at 32 buffers follows from that:

- While at most 16 destinations hold buffers, each fills one buffer while its
  other one drains, as at 64 buffers, and the full link rate is promised for
  ``FILL`` of 16 beats or more, with fences in the scope that the interface
  gives (Batches).
- While more destinations are busy, some hold one buffer each, and a message
  that needs a second one waits in the ingress for a drained batch. Once the
  closed batches have left, nothing is eligible and the dry-link close feeds
  the link, one buffer every eight core cycles. Each such batch carries at
  least one header beat and one payload beat, so at least two link beats go
  out every 8 x 0.798 ns, which is 31.3% of the link cycles with credit
  (28.0% at 1.12 GHz).

Floorplan
---------

The outline is about 4 to 1, between the coherence engine to the north and the
PHY to the south. The macros alone take 26,100 um2. With 11,000 to 13,000 um2 of
standard cells at 62% utilization the core is about 61,000 um2, about 490 x
124 um.

The outline was fixed at RTL freeze from the synthesized netlist of that commit.
Macros take 26,098 um2, standard cells with their scan flops 9,689 um2 and tap
cells 273 um2. At 62% this gives 58,161 um2 of core, which at 4 to 1 is
482.33 x 120.58 um. The width is rounded to the 0.432 um site and M4 track step
and the height to the 2.16 um double row, so the core is 482.544 x 120.960 um
(58,369 um2). The core stands 0.864 um in from the die's east and west edges
and 2.16 um in from its north and south edges, so the die is 484.272 x
125.280 um (60,670 um2). The floorplan takes these figures as fixed numbers, so
that a later change of the RTL leaves the outline in place.

- Payload and descriptor macros sit at both ends in two rows in the northern
  85 um, pins facing a shared channel. The write queues and bank select muxes
  sit in the band under each macro group.
- The centre holds ingress, config, assembler, arbiter, drain and the FIFO
  control, with the age matrix and buffer state in one compact region.
- The southern strip, about 35 um tall, holds lanes 0 to 3 from west to east,
  each with its FIFO macros and launch flops at its pins, then the credit
  capture at the east end.
- Ingress and completion pins sit on the north edge over the centre. Lane pins
  are grouped by lane on the south edge, each lane's clock in the middle of its
  68 data and control pins. ``core_clk``, its reset and the scan ports are on the
  west edge. ``lnk_clk`` sits in the middle of the south edge between lanes 1
  and 2, and the credit pins east of lane 3.
- Signals route on M1 to M7. The grid uses M1 rails and straps on M5 to M7.
  Macros keep R0 or MY orientation, since their pins are on one vertical edge
  in M4.

Clock gating
------------

Release 1.0 clocked all 48 macros and nearly all registers in every cycle. Its
sign-off power run gave 251.5 mW in the workload, 175 mW of it in the macros,
whose Liberty charges 1.345 pJ at each rising and falling clock edge whatever
the enable. In that workload a payload macro is accessed in about 21% of core
cycles, a descriptor macro in about 5%, and a lane FIFO macro is written in 87%
and read in 98% of cycles. Release 1.1 therefore gates the clocks.

Every gate is the kit's integrated clock gate behind ``cmb_clock_gate``, with
its test enable on ``scan_en``, so that every gate passes the clock in scan
shift. The wrapper's ``DRIVE`` parameter picks the cell: ``ICGx8DC`` for a gate
that drives a macro clock pin alone, whose delay at 30 fF (30 ps at SS) is that
of the ``BUFx12f`` it replaces, and ``ICGx1`` for a gate at the root of a
register tree, which the flow sizes up.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 48

   * - Gate
     - Count
     - Clock
     - Enable
   * - payload macro
     - 32
     - core_clk
     - read of the bank (``r_valid``, not a header, ``r_bank`` = bank) or
       the bank's queued write, which is also the macro's ``ce_in``
   * - descriptor macro
     - 8
     - core_clk
     - header read or the bank's queued write, also ``ce_in``
   * - lane FIFO write clock
     - 8
     - core_clk
     - ``write_enable``, also ``wen_in``
   * - lane FIFO read clock
     - 8
     - lnk_clk
     - ``read_enable``, also ``ren_in``
   * - age matrix (2,016 flops)
     - 1
     - core_clk
     - ``open_valid``, which every bit's load condition contains
   * - buffer fill and message counts (896 flops)
     - 1
     - core_clk
     - ``count_valid``, which every count's load condition contains
   * - timeout, fill setting, destination map (183 flops)
     - 1
     - core_clk
     - the pipelined reset or a configuration write
   * - decode stage (344 flops, since release 1.0)
     - 1
     - core_clk
     - the decode stage's load

The effective fill limit follows the fill setting one cycle later and stays on
the free clock, since a gate opened only by the write would leave it at its old
value (design review, R27). The write-queue entries were gated in a trial and
left on the free clock: their flops spread along each bank end with their
macros, so that their gated trees came 24 to 155 ps after the other registers
from any nearby tap, and the trees' own spread reached 31 ps (runs r12c to r12e).

Each gate latches its enable while its clock is low, so the enable must settle
before the next rising edge at the gate, less the gate's setup. Every enable
comes from registers of the gate's own clock through a few gates. At SS the
launching registers are clocked near the mean arrival, about 305 ps, and a gate
is clocked from a net of the tree above its registers, which for a macro gate
stands some 15 to 45 ps before that mean. The enable therefore has the 798 ps
period (892.8 ps up to release 1.4) less the 26.8 ps uncertainty, the gate's earlier edge and its setup, and
its own launch delay, which leaves it well over half the period for a few gates
and the wire to the gate. Sign-off's setup and hold checks time each enable
against its gated edge through the gate cell's own setup and hold arcs, in both
modes and at every corner. In the sign-off of run r12 the tightest setup at SS
was 155.7 ps (a descriptor gate), then 157.1 ps (decode) and 165.9 ps
(payload), and the tightest hold at FF was 84.6 ps (a lane FIFO write gate).
Hold is met by construction, since every gate's edge comes no later than that
of the registers that launch its enable.

The gate cell's Verilog model passes an edge only with its latch open, which
the wrapper checks in every simulation: each free-clock edge with the enable or
``scan_en`` high must reach the gated clock, and no other. An unknown enable
counts as high, since it gives an unknown edge. After reset no macro enable may
be unknown, and the bank select takes read data only from a bank read at the
edge before (assertions in the bank end).

Clock trees
-----------

- ``core_clk`` runs from the west pin on an M6 and M7 trunk to a balanced tree
  below it. Skew is at most 60 ps and insertion at most 380 ps, with macro clock
  pins counted as sinks. SRAM clock gates join the register tree after it is
  built. The ingress and completion registers sit within 35 ps of the mean
  arrival.
- The insertion is split between trunk and tree as follows. The trunk is four
  ``BUFx16f`` stages over the 242 um from the west pin to the core's centre; it
  measured 122.8 ps in run r11 and 124.6 ps with the gates, so it is given
  135 ps. That leaves 245 ps of the 380, of which 15 ps are kept for the
  difference between the flow's estimate and the extracted tree, so the tree
  below the trunk may take 230 ps. Release 1.0 gave it 200 ps and used 199.8.
  With the gates it took 201.6 ps (run r12), since each gated branch is
  aimed at the mean arrival and not at the earliest sink.
- Each register clock gate drives a tree of its own, which the tree builder
  does not balance against the rest. After the trees are built, each gate moves
  to the net of the core tree, driven within 150 um of the gate, that brings
  its registers nearest the mean arrival of the ungated registers, and a branch
  left early gets delay buffers at the gate's clock pin. A nearby net is taken
  because taps on the root and trunk over long wires looked balanced on the
  placement estimate and came 70 ps apart once routed (run r12c).
- Each macro clock gate stands beside its macro's clock pin and is fed from the
  input of the nearest leaf buffer, as the macro clock buffer was in release
  1.0, then moved to a nearby net that brings the pin 15 ps before the mean of
  the ungated registers. The lead takes part of the macros' flat 50 ps input
  hold, which padded the write data of every payload macro.
- ``lnk_clk`` enters in the middle of the south edge and branches to the four
  lanes with equal delay. Skew at most 60 ps, insertion at most 380 ps, lane
  clocks within 150 ps of each other.
- Each forwarded clock is taken from the leaf branch that clocks most of its
  lane's launch flops, through an inverter and two SLVT delay cells, and leaves
  through an output buffer. The delay cells stand for the launch flop's
  clock-to-output, about 30 ps at SS and 19 ps at FF, which the clock path
  would otherwise lack. Without them every bit's clock edge came 21 to 36 ps
  (SS) ahead of the middle of the bit (run r09b). With them each lane's mean
  offset is within 7 ps of the middle at SS and FF (runs r10a and r11).
- Clock gates are described under Clock gating.

Scan
----

Sixteen chains, each within one clock domain. Flops are swapped for scan flops
after the floorplan and stitched by location after the first global placement.
No chain ends on a synchronizer's first stage, and ``scan_en`` gets a buffer
tree.

``scan_en`` is timed in the shift mode. The shift clock reaches all three
clock pins at 100 MHz. Like every other input in the shift mode, ``scan_en``
is constrained from 0 to 3.0 ns after each clock's mean arrival at its
registers, as a copy of the input at each clock, and each flop's scan enable
and each clock gate's test enable is checked against its own clock at SS and
FF, setup and hold. The copies that other clocks launch are false paths,
since the tester's one clock stands behind all three. In the functional mode
``scan_en`` stays at 0, and ``scan_mode`` stays static in both modes.

The tester sees the pins, not the mean arrival, so the window is also given at
the pins: ``scan_en`` may change from 0.40 ns to 3.0 ns after the shift
clock's rising edge at the clock pins. The latest mean arrival is about
0.2 ns at FF (``core_clk``), and a few enables lie next to the ``scan_en`` pin
(the lane 0 FIFO's write gate is 22 ps from it), so a change right at the edge
would break their hold by up to 0.2 ns. ``scripts/scan_enable_window.tcl``
times that window at both corners on the final layout.

The electrical repair buffers ``scan_en`` to the slew limit. Hold is the
closer check, since the input may change right after the edge, so the flow
adds the shift mode's hold on ``scan_en`` to its own constraints and repairs
it with the rest. The budget is about 35 ps at FF: 12 ps from the mean to the
latest flop, up to 15 ps of scan enable hold time in the kit's Liberty, and
8 ps of uncertainty.

Spare cells
-----------

After tape-out a change can only cut and join metal, so the base carries
groups of spare cells. The mix follows the changes a block like this gets:

========================  ==================================================
Change                    Cells
========================  ==================================================
Polarity inverted         one inverter
Decode term added         a 2- or 3-input NAND or NOR and an inverter
Enable gated              a NAND2 or NOR2, or an AOI21 or OAI21 in the D path
Register held one cycle   a flop and an AOI22 or OAI22 as the hold mux
Counter bit               a flop, an XOR2 and a NAND2 for the carry
Net driven again          a buffer
========================  ==================================================

Each group therefore holds two ``INVx1``, one each of ``BUFx2``,
``NAND2x1``, ``NAND3x1``, ``NOR2x1``, ``NOR3x1``, ``AOI21x1``, ``OAI21x1``,
``AOI22x1``, ``OAI22x1`` and ``XOR2x1``, two flops (``DFFHQNx1``) of the clock
that most registers within reach use and one of each other clock there, and
one clock gate (``ICGx1``) where gated registers lie within reach. The cells
are LVT, for the drive that the reach below assumes.

Inputs are tied low through ``TIELOx1`` cells of their own group (at most 20
pins a tie cell), and outputs are left open. A NOR or an AOI with all but one
input tied low serves as an inverter. Every spare flop and clock gate is a sink
of its region's clock tree from the start: the tree builder takes it in and
balances it, and later stages leave it as built. A change then joins a spare
flop's D and QN by metal, and its clock is already there. The ``lnk_clk`` flops
of the group named after each lane sit on that lane's leaf net, so that a
change can add a launch stage. A group is named after the region with most
registers in its reach, so a lane can have none of its own, and the nearest
group to the lane's launch flops that no other lane has taken then gives its
``lnk_clk`` flops. The cost is clock power at every edge, about
1.1 uW a flop as for the other registers, 0.2 mW for the 174 planned flops and
45 gates, and about 0.1 mW of tree behind them. Tying the clocks low and
joining them later would save that, but the metal change would then have to
branch the tree and balance it by hand.

The skew cost falls on a change, not on the base. A register moved behind a
spare clock gate arrives one gate delay late, 21 to 29 ps at SS and 11 to 15 ps
at FF for 1 to 2 fF of load (``ICGx1`` in the kit's Liberty), which the change
must take from its hold and setup margins, as release 1.1's gates aimed each
gated branch at the mean by their place on the tree. The added sinks move a
leaf net's load by one flop pin, well under 1 ps.

**Reach.** A change routes a cut net to a spare and back, two legs of length
*d*, each driven by an x1 gate. Half the register paths' setup margin at SS
(run r13: 77.9 ps), 39 ps, is given to that wire. An x1 LVT gate drives
5.0 kohm at SS (the slope of ``NAND2x1`` and ``INVx1`` in the kit's Liberty),
and the mean signal wire is 32.3 ohm and 0.173 fF a micron, so each leg takes
0.865 *d* + 0.0028 *d*\ :sup:`2` ps. Two legs stay within 39 ps up to
*d* = 21.1 um, so every register must lie within 20 um (Manhattan) of a spare
of each type, of a flop of its own clock and, behind a gate, of a clock gate.
A register's distance is counted to the centre of a group, whose cells stand
in a square of rows around it and must lie within 3 um of it after
legalization. Groups are planned to cover every register within 18.5 um, which
leaves 1.5 um for legalization. ``scripts/spare_reach.tcl`` measures the final
layout against the 20 um.

**Plan.** The groups are placed after global placement, from the registers'
legalized places, before repair. The configuration unit is covered first, by
groups of its own that hold the logic twice. Then the westmost register left
out of every group's cover takes the next group, at the free place within
reach that covers the most registers left out. A group whose registers all
lie within the cover distance of other groups is then dropped, the last
planned first, leaving out the configuration unit's groups and those planned
at twice the reach. A free place lies off the macros and 1 um inside the
core's edges (8 um on the east edge), so that legalization keeps a group's
cells within 3 um of its centre. A cell that legalization still leaves more
than 2.5 um from its group's centre moves to the nearest free sites within
2.5 um, where it displaces no other cell. Diamonds of 18 um (648 um2)
over the 32,300 um2 that the macros leave would need about 50 groups if the
registers filled the rows evenly; they lie in bands and channels between the
macros, so the cover takes about 80, some 20 um apart. A group is named after
the region that holds most of the registers it covers, and serves every
register within reach, whatever its region. The plan below comes from that
procedure on the first global placement of this release's netlist, before
the flow was changed further:

=====================================  ======  =====  =====  =====
Region (groups named after it)         Groups  Cells  Flops  Gates
=====================================  ======  =====  =====  =====
Configuration unit and decode          4       110    10     4
Arbiter and age matrix                 12      185    29     12
Assembler                              12      180    26     10
Drain (served by its neighbours)       0       0      0      0
Ingress                                10      150    20     10
Payload bank ends (16)                 17      242    34     4
Write queues and bank select           12      172    24     4
Queue mirror                           1       16     3      1
Lanes, launch logic and FIFO (4)       8       115    19     0
FIFO control                           1       15     3      0
Credit capture                         2       30     6      0
Total                                  79      1,215  174    45
=====================================  ======  =====  =====  =====

The 1,215 cells (and about 160 tie cells) are 2.0% of release 1.2's 61,220
standard cells. The count follows from the reach, not from a share.

**Release 1.2 as a case.** Its 142 added cells were synthesized freely (AND,
AO and OA cells among them). As a metal change the clear gates the next value
of 32 count bits and the error flag with a 2-input gate each, an inverter
where only one polarity exists, and 2 to 4 cells decode the write to
``ERROR``: about 36 two-input gates and up to 36 inverters, 72 cells. The
first plan gave the configuration unit one group with the logic twice, 24
logic cells, and the change would have taken the spares of four regions. Its own four groups now hold 96
logic cells: 16 inverters, 8 buffers and 72 gates, of which 36 serve as
two-input gates and the rest as inverters with inputs tied, so spares near
the configuration unit cover the whole change. Timing is the harder part: the
change's own logic came 29.4 ps from the clock in RVT (run r13a), and spares
at the edge of reach take up to 39 ps of wire, so a change of the error
counts' next state must draw on the groups nearest the counts. Run r14 counts
the spares within reach of the counts.

**Release 1.4 as made.** The saturating counts took 28 spares of the three
groups within reach of both counts, joined in metal on release 1.3's layout:
per count an ``OAI21x1`` and an ``INVx1`` for the gated event, a
``DFFHQNx1`` for the flag and a NOR and NAND tree of ten cells for the AND of
bits 15 to 1 (release notes, 1.4). Release 1.5 makes the change in the RTL on
a new base, so every spare of its layout is free again.

**At the grade.** At 0.798 ns many registers keep less than the 78 ps of run
r13, so each register has its own reach: the leg length *d* whose two legs
take half its setup margin *m* at SS on the routed wires,
1.73 *d* + 0.0056 *d*\ :sup:`2` = *m*/2, at most 20 um. The other half is left
for the spare gates and the slower edge they bring.

=================  ==========  ==========
Setup margin (ps)  Wire (ps)   Reach (um)
=================  ==========  ==========
73.7 and more      36.8        20.0
60                 30.0        16.5
50                 25.0        13.8
40                 20.0        11.2
30                 15.0        8.4
=================  ==========  ==========

Routed at the grade, few registers keep less than 73.7 ps, and they are not
the same from one routing to the next:

================================  ========  ========  ===================
Layout                            Under     Share     Least margin
                                  73.7 ps
================================  ========  ========  ===================
Derivative, run r17a              70        0.56%     47.1 ps, 13.1 um
Derivative, run r17b              160       1.28%     37.5 ps, 10.5 um
Derivative with a tight cover,    516       4.1%      40.4 ps, 11.3 um
run r17c
Derivative, runs r17d and r17     142       1.13%     45.7 ps, 12.7 um
Release 1.5, run r17b             297       2.37%     25.1 ps, 7.1 um
Release 1.5, runs r17d and r17    627       5.00%     33.6 ps, 9.4 um
================================  ========  ========  ===================

They are the ingress port registers, whose enable comes from ``in_valid``, and
assembler and arbiter state behind the ingress destination select
(``dest_fits``, ``dest_bank``, ``cur_row``, ``closed``, ``ahead_buffer``). A
cover by pattern was tried in run r17c: groups within 10 um of the registers
that run r17a found tight, before the cover of 18 um, took 85 groups and
1,306 cells (2.1% of cells) against 81 and 1,250. Routed again, the tight set
moved to assembler state that the patterns left out, and 8 to 14 registers a
spare type still lay beyond their own reach. Covering whole units at their
tightest reach would take spares far past 2% of cells (the reach of 10.5 um
needs about 360 groups). The plan therefore keeps the reach of 20 um, which
holds for every register that keeps 73.7 ps, and bounds the rest: at most 5%
of the registers may keep less, a little over the 4.1% of run r17c, so that at
most about one change in 20 lands on a register that needs a nearer group.
Such a change takes the nearest group, and its own stage times the changed
path. ``scripts/spare_reach.tcl`` fails above 5% for the derivative and lists, as notes, the registers that lie
beyond their own reach of a spare type (2 to 8 a type on the derivative of run
r17, the farthest ``u_assembler.cur_row[5]``, 47.6 ps and 13.2 um, at 17.5 um
from an ``OAI21x1``). Release 1.5 keeps release 1.3's plan as signed off, so
its share is reported only.

**Trial of a change.** ``make spare-trial`` makes one change at the edge of
reach on the routed design: the D net of the register with the least margin
that still has the full reach is cut and run through the two ``INVx1`` of a
group about 20 um away, both freed from their tie net, routed incrementally
and extracted as the flow does. The function stays the same. The bad case
takes 30 ps more setup uncertainty on ``core_clk`` and makes the change at
20 um on the register with the least margin left, which must miss setup.

==============================  ==================================  ==============================
Trial (derivative)              At the edge of reach                Bad case
==============================  ==================================  ==============================
Layout                          run r17b                            run r17d
Register                        ``u_assembler.dest_fits[29][6]``    ``u_ingress.port_data[110]``
Setup margin at SS              73.8 ps                             16.7 ps (46.7 ps less 30)
Spares (``INVx1``, farther)     19.4 um                             19.4 um
Routed legs                     18.1 and 18.6 um                    18.9 and 18.9 um
Wire, derived                   35.6 ps                             35.7 ps
Setup at SS after               +13.7 ps (60.1 ps taken)            -25.0 ps (41.8 ps taken)
Hold at FF, before and after    47.8 and 72.4 ps                    19.5 and 39.6 ps
==============================  ==================================  ==============================

The change took the derived 35.6 ps of wire and 24.5 ps of gates and edge,
within the register's 73.8 ps. Without the added uncertainty the bad case's
register kept +5.0 ps of its 46.7 ps through the same change, so the rule of
half the margin for the wire is on the safe side there. On run r17c's layout
a change at 18.6 um on a register with 43.6 ps lost 55.4 ps and missed setup
by 11.8 ps, and one at 10.0 um on a 40.4 ps register kept +9.6 ps.

**Names.** Spare instances start with ``spare_`` and the group's region
(``spare_config_1_nor2_5``), tie cells and nets with ``spare_*_tie``. Repair,
resizing and fill leave them as made: every spare is marked dont_touch when
made, and the clocked ones are freed only while the trees are built, since the
tree builder stops on a sink that is dont_touch.
``scripts/spare_reach.tcl`` checks the final layout: every spare as made, tied
and open, clocked spares on a clock, every register within 20 um of each type,
and the share of registers under the full reach's margin, from the routed
timing at SS.

Decoupling capacitance
----------------------

Decap cells (``DECAPx1`` to ``DECAPx10``, RVT) take free sites beside the
cells that switch the most current at a clock edge, before detailed routing,
and filler cells take the rest. Each class of cells gets decap in proportion
to its power in the workload of release 1.2 (run r13):

==========================  ======  =======  ========  =========
Cells                       Cells   Power    Per cell  Decap
==========================  ======  =======  ========  =========
Clock tree buffers, gates   832     7.41 mW  8.9 uW    534 um2
Lane launch flops           276     1.24 mW  4.5 uW    89 um2
Macro pin drivers           3,387   3.2 mW   0.94 uW   230 um2
Arbiter registers           2,212   0.42 mW  0.19 uW   30 um2
==========================  ======  =======  ========  =========

The density, 72 um2 for each mW, is what the gaps beside the clock tree hold
within 3 um, and the other classes take the same density. Each cell of a class
takes the widest decap cells that fit in the gaps of its own row and the rows
above and below, within 1.5 um of its edges, and the reach grows in steps of
1.5 um until the class has its area. The macros' own power, about 110 mW,
is drawn inside the macros and gets no decap here.

The kit's Liberty has no decap cells, so the sign-off's power leaves them out.
Their capacitance and leakage come from the kit's transistor models
(``scripts/decap_cells.py``, table in ``doc/generated/decap_cells.rst``).
``DECAPx10`` gives 5.36 fF at TT in 0.32 um2 (16.7 fF/um2) and leaks
0.016 nW, through its gates alone, since both transistors are on with no
drain to source voltage. The 883 um2 of the plan give about 14 pF and leak
about 0.05 uW, which the power breakdown adds by class.

**Power.** Spares and decap may add 3 mW to the 141.1 mW of run r13. The
spare flops and gates add about 0.2 mW of clock pin power and the tree behind
them about 0.1 mW, the spare logic leaks a few microwatts and the decap
0.05 uW, about 0.3 mW in all.

Speed grade of 1.25 GHz
-----------------------

Release 1.5 closes the same block with ``core_clk`` at 1.25 GHz. The outline,
pin order and sides, the 48 macros, the spare and decap plan, ``lnk_clk``,
``ftx_clk0`` to ``ftx_clk3``, ``crx_clk``, the shift mode and every port budget
stay as they are, so the block drops into the same slot.

**Period.** ``core_clk`` is timed and simulated at 0.798 ns, 2 ps under
0.800 ns. At exactly 0.800 ns five core cycles equal four link cycles, so the
core and link edges repeat every 4 ns and the testbench's clocks meet at five
relative phases only. Its latency run then cannot sweep the link phase, and it
fails with "latency sweep missed the link phase bin 0". At 0.798 ns all eleven
runs pass. A real PLL drifts, so 0.798 ns is the closer model, and it is only
tighter. Every bench run, the run at 32 buffers and the gate-level runs take
``+period_ns=0.798``. A twelfth run, ``test=stress +seed=37``, joins the list,
since at 0.798 ns no other run caught a link reset released one link cycle
early (mutant 19 of the sign-off's draw), which ``test=stress +seed=2`` caught
at 1.12 GHz.

**Uncertainty.** Setup uncertainty stays 26.8 ps, the least that the limits
allow, which is 3.4% of 0.798 ns and more than the 3% that the requirements
ask (23.9 ps). Hold uncertainty stays 8 ps.

**Crossing bounds.** Each crossing's spread stays under the shorter period of
its two clocks, so that two successive codes of a Gray pointer or a held value
never meet at one sampling edge. With ``core_clk`` on one side that is 798 ps,
and the bound is 790 ps. Between ``lnk_clk`` and ``crx_clk`` the shorter
period is 1 ns, and the bound stays at the limits' longest, 890 ps. The reset
pins take 790 ps, since each reaches the core synchronizer. The write pointer
keeps its 0.5 ns bound, which the latency budget below covers.

**Latency.** The limit becomes 7 x 0.798 + 5 x 1.0 = 10.586 ns. The write
pointer leaves five core cycles, 3.99 ns, after edge 0 instead of 4.46 ns, and
the link side takes the same time as before (Latency), so the header is at the
pins about 8.6 ns after edge 0, or 9.6 ns when a synchronizer resolves a cycle
late. The testbench measured 9.58 ns at
0.798 ns over its phase sweep (release 1.4's RTL), so one more core cycle on
the close-to-header path would fit (10.38 ns) and two would not (11.18 ns). The
testbench still checks its own 11.25 ns, and its dry-link spread uses 11.25 ns
too, so the sign-off configuration holds ``latency_ns`` to 10.58 ns as a goal.
The testbench's figure counts from edge a in RTL, so it carries two core cycles
that the limit does not (1.596 ns) and none of the pointer bound, the tree or
the late synchronizer outcome. The budget that the limit binds is the one from
edge 0 in Latency, 9.66 ns worst, so one more core cycle there gives 10.46 ns
and leaves 0.13 ns. No RTL change of release 1.5 adds a cycle on that path.

**Counts in core cycles.** Everything that the RTL counts in core cycles is
10.6% shorter in time at the grade. The reset value of ``TIMEOUT`` (1,024
cycles) closes a batch on age after 817 ns instead of 914 ns, the dry-link
close holds for 817 ns after the last wait, and dry-link closes come every
6.38 ns, so at 32 buffers at least 31.3% of the link cycles with credit carry a
beat (Sizing). The lane FIFO's room and the reads in flight are counted in core
cycles on the write side and in link cycles on the read side, and still fit.
The credit refresh, the reset lengths and the PHY window are in link or credit
cycles or in ns, and do not change.

Trial at placement
~~~~~~~~~~~~~~~~~~

Release 1.4's function at 0.798 ns was taken through placement with scan
flops, clock gates, 5% OCV and the uncertainty above, and its ``core_clk``
paths filed by what starts and ends them at SS (run r16a,
``make path-classes``). Clocks are ideal there.

==========================  =======  ========  ==================================================
Class                       Paths    Worst     Worst path
==========================  =======  ========  ==================================================
Unit to unit                23,880   +40.3 ps  arbiter ``picked`` to ``ahead_msgs``
Macro read                  84       +122.8    payload read data to lane FIFO write data
Macro write                 2,932    +110.8    bank select to lane FIFO write data
Clock gate enable           52       +180.4    bank write select to a payload gate
Input port to register      319      +102.3    ``in_valid`` to the ingress port register
Register to output port     80       +113.6    age matrix to ``scan_out``
==========================  =======  ========  ==================================================

The unit-to-unit class is the pick and its age-matrix update (+40.3 ps), then
ingress to assembler (+43.9 ps) and assembler to arbiter (+46.4 ps). Nine
paths are under 50 ps, every one in these three pairs. Every class meets the
period at placement with the repair aimed at 0.798 ns, so no path needs a
pipeline stage.

Plan
~~~~

=====================================  ==================================================
Paths                                  Fix
=====================================  ==================================================
Pick and age-matrix update             none: one core cycle, as planned. The repair
                                       aims at the period and keeps its 30 ps routed margin
Ingress to assembler, assembler to     none: repair at the period
arbiter
Macro read and write, gate enables     none: over 100 ps at placement
Ingress port registers                 none: they stay at the north edge within 35 ps
                                       of the mean arrival (port budget below)
``core_clk`` tree                      skew back to 45 ps: every clock gate joins the
                                       tree through a tap buffer beside the driver of its
                                       net, delay cells at a gate come from a ladder of
                                       sizes, and the routed ECO sizes the buffers above
                                       the earliest and latest sinks (below)
North port buffers                     kept as made, since setup repair took one out
=====================================  ==================================================

No RTL changes. Each RTL change would need a path report at 0.798 ns as its
reason, keep the locked testbench passing and the latency goal met. The known
risk of the requirements stays: the pick and its age-matrix update are one
core cycle, and if they missed after routing, the next step would be placement
of the age matrix, not a pipeline stage.

**Skew.** In release 1.4 the age matrix's gated branch landed 28 ps after the
mean and the skew was 56.4 ps. At 0.798 ns the same tree gave 56.5 ps (run
r16a). Three causes were found, one per trial:

- A gate's delay cell was one fixed cell, which stepped over the aim: three
  gated branches went from early to 15 to 24 ps late (run r16b). Each delay
  cell now takes the size of a ladder of SLVT buffers (``BUFx6f`` to
  ``BUFx2``) that lands nearest the aim, and a cell that brings the branch no
  nearer is taken out again. SLVT, as the tree's buffers, so that a branch
  aimed at SS keeps its place at FF. The gated branches then landed within
  8 ps of the aim (run r16c).
- Gates joined upper tree nets directly. Two register gates 65 and 90 um from
  a first-level driver made the tree's buffers on that net arrive 36 ps apart,
  and that half of the core tree came 17 ps late (runs r16c, r16d). Resizing
  the drivers of the loaded nets could not make it up (run r16d). Each gate
  now hangs on its net through a tap buffer (``BUFx6f``, SLVT) placed beside
  the net's driver, so the net takes one small pin. The tap drives the wire to
  the gate. Macro gates then found no early enough net within 60 um and ended
  49 to 70 ps late (run r16e), so they look as far as register gates, 150 um
  (run r16f, 41.2 ps).
- Routed, the core tree's own leaves still spread over 29 to 36 ps against
  15 ps as built, and the skew moved between 36.8 and 48.1 ps from one run to
  the next (runs r16g, r16h). The routed ECO therefore sizes the clock buffers
  above the latest and the earliest sink on extracted wires, round by round,
  while that narrows the spread and the latest sink does not move later. On
  run r16h's layout that took the spread from 51.2 to 41.0 ps with five
  buffers (run r16i, 37.7 ps in the clock report once routed again).

**Port budget.** The ingress registers capture ``in_valid`` and the data
360 ps after the mean arrival. At the grade that leaves 798 - 360 - 26.8 =
411 ps, less the early capture that a port register may have (up to 35 ps),
its setup (10 to 20 ps) and the derate on both clock paths (about 15 ps), so
about 340 to 350 ps for the input buffer, the wire and the load enable, about
95 ps less than at 1.12 GHz. This is the class that sets the worst routed
``core_clk`` path (+26 to +47 ps in runs r16a to r16h), so the flow's routed
margin of 30 ps covers it, and the port registers stay within 35 ps of the
mean. The outputs keep 798 - 400 - 26.8 - 35 = 336 ps.

**Clock budgets.** ``core_clk`` skew is held to 45 ps and insertion to 380 ps,
with the macro clock pins counted as sinks. The skew splits as follows:

- The tree builder balances its own tree to about 15 ps (-max_skew of 40 ps,
  which it left unused for lack of gain).
- The gated branches are aimed within 5 ps of the mean of the ungated
  registers, and the macro pins 15 ps before it, so before routing the sinks
  span about 30 ps.
- Routing adds 15 to 20 ps to the core tree (runs r16b to r16h), which the
  routed ECO takes back to within the 45 ps.

The trunk keeps its four ``BUFx16f`` stages and measured 122.7 to 123.8 ps
(runs r16a to r16i), so it is given 135 ps. That leaves 245 ps of the 380 ps,
less 15 ps for the difference between the flow's estimate and the extracted
tree, so the tree below the trunk may take 230 ps. A tap buffer adds one stage
to a gated branch, which the branch takes up by joining the tree one level
nearer the root, and the routed ECO may not move the latest sink later, so the
insertion does not grow. ``lnk_clk`` keeps 60 ps of skew and 380 ps of
insertion, and the port registers stay within 35 ps of the mean.

**Hold buffers.** Hold checks do not depend on the period. The buffers follow
the skew between launching and capturing leaves and the macros' 50 ps input
hold against their clock lead. Release 1.4 used 2,237 (run r15): 1,735 on the
payload and descriptor macro inputs, 339 on input ports, 141 between leaves and
22 on the lanes and lane FIFOs. The grade builds a new tree with the same
15 ps macro lead, so each count may grow by a quarter: 2,796 in all, 2,169 on
the SRAM macro inputs. ``make hold-classes`` holds both.

**Power.** Release 1.4 drew 141.5 mW in the workload at 1.12 GHz (run r15).
Its breakdown splits the dynamic power by what drives it:

==============================================  ========  ===========
Part                                            Power     At 1.25 GHz
==============================================  ========  ===========
Every core edge: tree, gates, register clock    20.1 mW   x 1.119
pins, spare flops
Core activity: macro accesses, register data,   52.4 mW   x 1 to 1.119
logic, repair buffers, half the lane FIFOs
Link and credit clocks                          23.5 mW   x 1
Leakage                                         6.3 mW    x 1
Macro estimates (flat per macro)                39.2 mW   x 1
==============================================  ========  ===========

The first part scales with the clock, 0.8928 / 0.798 = 1.119, and adds
2.4 mW. In the workload the link carries one beat a link cycle, so the core
moves as many beats a nanosecond as before and the second part stays. The
expected figure is therefore 143.9 mW, and 150.1 mW if every core part scaled.
Both are under the 158 mW goal, which scales all of 141.5 mW.

Wide-payload derivative
-----------------------

``nosing_cmb_wide`` is release 1.5 with the payload in sixteen
``fakeram_256x128`` macros instead of thirty-two ``fakeram_256x64``. The
function, outline (die 484.272 x 125.280 um), pin order and sides, clocks,
modes and port budgets are release 1.5's, and the descriptor and lane FIFO
macros are unchanged, so the derivative has 32 macros and fits the same slot.

The top module stays ``nosing_cmb``. The define ``CMB_WIDE_PAYLOAD`` replaces
each bank's two ``cmb_payload_ram`` instances with one ``cmb_payload_ram_wide``
(one clock gate and one 256 x 128 macro). ``rtl/files_wide.f`` sets it and
lists the wide wrapper, ``design_wide.json`` is the derivative's design file
and ``signoff/nosing_cmb_wide.toml`` its sign-off configuration. Make builds
it in ``build/wide`` with ``WIDE=1`` (or ``make wide-TARGET``). With the define
off, the RTL is proved equal to release 1.5's (commit ``e1b2543``) by ``make
rtl-equivalence``.

Macros and floorplan
~~~~~~~~~~~~~~~~~~~~

Each bank keeps half of its 256 bits at each end, as in release 1.5: the west
macro holds lanes 0 and 1, the east macro lanes 2 and 3. A ``fakeram7_256x256``
a bank was not used, because a bank's whole beat would then sit at one end and
128 bits of every read would cross the die to the far lanes.

======================  ===========================  ===========================
Item                    Release 1.5                  Derivative
======================  ===========================  ===========================
Payload macro           ``fakeram_256x64``,          ``fakeram_256x128``,
                        16.72 x 42.0 um              16.72 x 84.0 um
Payload macros          32, 16 per end, two rows     16, 8 per end, one row
Signal pins per macro   139 on the west edge (M4)    267 on the west edge (M4)
Signal pins a channel   556                          534
Payload clock gates     32                           16
Macros in all           48                           32
======================  ===========================  ===========================

The floorplan script finds the payload macros by master and name and places
both designs. A macro taller than one row fills both rows, flush with the top
of the core, so a tall macro takes the place of a stacked pair and its bottom
edge lies 0.864 um above the stacked pair's. Banks 0 and 1 face each other in
the outer pair of each end, then banks 2 and 3, 4 and 5, 6 and 7, and the
descriptors keep their pair next to the centre. Channels stay 10 um wide,
so the pin edges, the band under the macros, the descriptor pair and the
north pin span are where release 1.5 has them.

Trial
~~~~~

The derivative was first built with release 1.5's flow unchanged (run r17a):
scan flops, clock gates, 5% OCV and the uncertainty of the grade, through
routing. At placement every ``core_clk`` class met 0.798 ns at SS (``make
path-classes``):

==========================  =======  ========  ==================================================
Class                       Paths    Worst     Worst path
==========================  =======  ========  ==================================================
Unit to unit                23,884   +46.2 ps  assembler destination timer, bit to bit
Macro read                  117      +135.6    payload read data to lane FIFO write data
Macro write                 2,739    +88.4     bank select to lane FIFO write data
Clock gate enable           36       +119.6    bank read valid to a payload gate
Input port to register      319      +117.8    ``in_valid`` to ``in_ready``
Register to output port     80       +108.3    age matrix to ``scan_out``
==========================  =======  ========  ==================================================

Release 1.5's trial had +40.3 ps unit to unit (run r16a). The wide macro's
pins are the same distance from the lane FIFOs as the stacked pair's, and the
bank select drives half as many macro loads, so the macro classes stay well
over 80 ps.

The global route of the placed and clock-built design (``make
congestion-map``) has no gcell over 100% on any layer, in any channel. Wires
take the share of free tracks below along the payload channels, all eight
together:

======  =============  ==========
Layer   Release 1.5    Derivative
======  =============  ==========
M2      7.1%           5.5%
M3      27.9%          19.3%
M4      17.5%          17.0%
M5      26.9%          18.6%
M6      15.0%          15.2%
M7      24.8%          17.1%
======  =============  ==========

The channels carry 534 signal pins each, against 556, over the same 84 um, yet
the vertical layers M3, M5 and M7 are about a third less used in them. The
cause was not isolated. In release 1.5 each bank's address and control nets
reach two macros in different channels, one for each lane, where a tall macro
takes them at one pin edge, which may account for part of it. The
fullest gcells sit on the M4 pin column at the channels' mouths, as in release
1.5, and on M3 at the top of the two outermost channels. Over the tall macros
M4 takes 64% of its free tracks against 20 to 35%, where few tracks are free
between the macros' own M4 stripes.

Routed, run r17a met every target of the derivative in the flow and in the
project's checks: setup +47.1 ps at SS, hold +6.4 ps at FF, ``core_clk`` skew
31.7 ps and insertion 300.5 ps (trunk 124.0, tree 176.5), ``lnk_clk`` 35.6 and
154.0 ps, port registers 6.6 ps from the mean, SLVT 12.3% of cells, 1,274 hold
buffers (373 on SRAM inputs), every register within 18.8 um of each spare
type, and every lane bit within its window at SS and FF.

Plan
~~~~

==============================  ==================================================
Item                            Plan
==============================  ==================================================
Macro rows and channels         one row of tall macros a end, flush with the top,
                                banks in order from the outer edge, 10 um channels
                                (no overflow in the trial)
Pin access                      pins on M4 at the west edge, as for the stacked
                                pair. The trial routed with no router violation
Taps in channel rows            the tap step covers every channel row, as in
                                release 1.5 (no row needed the script's own taps)
Power straps over the macros    the M5 straps of the core grid over every bank
                                macro pick up its M4 stripes: 110 VDD and 111 VSS
                                over 84 um, as many as a stacked pair's 2 x 56, for
                                the same 2.0 mW a bank. Static drop is judged by
                                sign-off
Clock tree, payload branches    16 macro gates, one a bank end's bank, each with
                                its tap buffer and delay ladder as in release 1.5.
                                The macro pins aim 15 ps before the mean
Hold repair                     aimed to cover run r16's flow-to-sign-off offset
                                (below), in both designs
Hold buffers                    budget by class (below)
Spares                          the reach derived from the derivative's routed
                                margins (Spare cells)
Decap                           release 1.3's plan on the new layout, with each
                                class's switching power taken from the
                                derivative's own workload (below)
==============================  ==================================================

**Hold margin.** Run r16's sign-off read FF hold at +4.1 ps where the flow's
final report read +8.0 ps, the routed ECO's margin, so sign-off saw 3.9 ps
less. The routed ECO now repairs hold to 12 ps, its former 8 ps plus that
offset, in both designs, so that sign-off should see about 8 ps at FF. The
repairs before routing keep 5 ps. In run r17 the routed ECO left its worst
endpoint at +11.2 ps (release 1.5) and +9.6 ps (derivative), short of its aim,
and sign-off read +7.9 and +6.8 ps, 3.3 and 2.8 ps under the flow, within run
r16's offset. A first try (run r17b) also took the
routed ECO's own estimate against the final report into account (1.5 ps in
run r17a) and aimed at 13.5 ps, with 8 ps before routing. It doubled the
hold buffers (release 1.5: 2,441 against 1,179; derivative: 2,840 against
1,274), while the routed ECO's estimate and the final report agreed within
0.5 ps in both designs. Most endpoints that the higher margin padded had met
8 ps with room, so the cost fell on every endpoint for an offset that sign-off
showed at one.

**Hold buffers.** Hold checks do not depend on the macro's width, but the
derivative has its own tree and half the payload address and control pins.
Its budget is its own count at the final margins (run r17d) by class, and a
quarter more, as release 1.5's was derived from run r15:

================================  ==========  ==========
Class                             Run r17d    Budget
================================  ==========  ==========
Input ports                       843         1,054
Payload macro inputs              663         829
Descriptor macro inputs           134         168
Scan inputs                       345         432
Lane launch flops                 125         157
Registers on another leaf         22          28
Lane FIFO macro inputs            7           9
All                               2,139       2,677
SRAM macro inputs                 797         997
================================  ==========  ==========

``make hold-classes`` holds the derivative to 2,677 in all and 997 on the SRAM
inputs, and release 1.5 to its 2,796 and 2,169. With the routed ECO at
13.5 ps (run r17b) the derivative took 2,840, over its budget.

**Decap.** Each class's decap follows its switching power in the derivative's
own workload (run r17b, ``make decap-power``) at release 1.3's 72 um2 a mW:

==========================  ======  ==============  ================  =========
Cells                       Cells   Release 1.5     Derivative        Decap
                                    (run r16)       (run r17b)
==========================  ======  ==============  ================  =========
Clock tree buffers, gates   792     9.05 mW         8.19 mW           590 um2
Lane launch flops           272     1.24 mW         1.24 mW           89 um2
Macro pin drivers           3,316   2.72 mW         2.60 mW           187 um2
Arbiter registers           2,212   0.44 mW         0.44 mW           32 um2
==========================  ======  ==============  ================  =========

The derivative has 16 fewer macro gates and half the macro address and
control drivers, so its clock and macro classes draw less than release 1.5's
at the grade. Release 1.5 keeps its classes from run r13 (Decoupling
capacitance), as signed off.

**Power.** The kit's Liberty gives every fakeram the same energy per clock
edge (1.345 pJ) and the same leakage (128.9 uW) whatever its width, so one
gated 256 x 128 edge replaces two 256 x 64 edges. From run r16's breakdown the
payload macros fall from 20.2 to 10.1 mW internal and from 4.1 to 2.1 mW
leakage, so the workload is expected at 144.4 - 10.1 - 2.1 = 132.3 mW. The
goal is 136 mW. The flat estimate per active macro stays 39.2 mW in all
(16 x 2.0 mW against 32 x 1.0 mW), so the static drop should stay near release
1.5's. Sign-off read 131.96 mW and a drop of 1.70% in run r17b, and
131.92 mW with drops of 1.68% (VDD) and 1.38% (VSS) in run r17.

**What differs from release 1.5.** Every other section of this specification
holds for the derivative, with these counts:

==================================  ===============  ===============
Item                                Release 1.5      Derivative
==================================  ===============  ===============
SRAM macros                         48               32
Payload macros                      32 x 256 x 64    16 x 256 x 128
Clock gates in all (``core_clk``)   60 (52)          44 (36)
Payload macro gates                 32               16
Synthesized cells (run r17)         51,378           52,606
Placed cells (run r17)              60,646           62,650
==================================  ===============  ===============

Release 1.8 layout job
----------------------

Release 1.8 builds both designs again on one new base. It carries the fix of
R71 and two findings of the review of release 1.6 (the hold shortfall after
the routed ECO and the derivative's own cell name), each of which needs new
layouts. Trials r19a to r19g built both designs on the way, and the review of
the three changes together (design review, R72 to R82) was made on r19a.
Function, outline, pins, clocks, modes, port budgets and both limits files
stay as they were. Run r19 built the release from a clean checkout, and its
record gives the figures against run r18.

Dry-link close in the cycle of an open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the cycle a buffer opens, the dry-link close leaves it out of the filling
buffers it chooses from, and closes nothing if it is the only one (Batching
rules). The change is an AND of each filling bit with the inverse of a decode
of the open buffer. The RTL equivalence to release 1.5 takes it out through a
patch, and the close model of ``test=batching`` no longer follows the stale
age (design review, R71).

The decode puts the open buffer register in front of the 64-input OR of the
filling buffers, whose paths had 260 to 300 ps to spare. In the derivative's
first trial (r19a) it was the worst ``core_clk`` path, +27.4 ps at SS, because
the global-route hold repair had put a ``BUFx2`` of 42.5 ps on the register's
net (R72). Every hold repair now keeps the routed setup margin of 30 ps, and
the path is no longer the worst in either design.

Hold repair after routing
~~~~~~~~~~~~~~~~~~~~~~~~~

The routed ECO repairs FF hold once, to 12 ps, on the extraction taken before
it, and then routes again every net that it or the clock sizing touched. In
run r17 the repair itself ended at +12.023 ps (release 1.5) and +12.029 ps
(derivative) on that view, so it stopped at its aim. The shortfall comes after
it:

- The repair mends only endpoints under the margin. Endpoints that read 12.06
  to 13.40 ps before it were left as they were.
- The detailed routes of 1,499 nets (885 changed by the repair and 614 whose
  pins moved) in release 1.5, and of 2,474 nets (946 and 1,528) in the
  derivative, are removed and routed again, and the design is extracted
  again. The untouched endpoints beside them lost 0.4 to 3.0 ps.

On the final extraction 4 endpoints of release 1.5 and 13 of the derivative
read under 12 ps, and every one of them had been above it before the repair:

===========  ==================================================  ======  =====  ==========
Design       Endpoint (FF hold, ps)                              Before  Flow   Sign-off
===========  ==================================================  ======  =====  ==========
Derivative   ``u_west.g_bank[1].u_payload`` macro ``wd_in[57]``  12.38   9.6    not listed
Derivative   ``u_west.g_bank[5].u_queue.entry[0][10]`` scan      12.43   10.0   6.8
Release 1.5  ``u_east.g_desc[7].u_desc`` macro ``wd_in[0]``      12.55   11.2   not listed
===========  ==================================================  ======  =====  ==========

"Before" is the repair's own view, "Flow" the ECO's final report and
"Sign-off" the FF hold report of run r17, which lists its 37 worst paths.

Sign-off then reads 2.8 to 4.1 ps under the flow's final figure, as in run r16
(3.9 ps). Its worst endpoints in run r17 were the derivative's queue scan
input above (+6.8 ps) and, in release 1.5, an ingress queue scan input and a
lane FIFO write address (+7.9 ps each), which the flow read at 12 ps or more.

The routed ECO now adds later hold passes. After the detailed route of the
first pass, the design is extracted again and the endpoints under 12 ps on the
new extraction are repaired with the same margin. The cells that were already
placed are locked and the repair moves none, so only new and resized cells
move and only their nets are routed again. A pass repeats while an endpoint
reads under the margin, at most three times after the first. Raising the
single pass's margin was not the fix, since 13.5 ps doubled the hold buffers
in run r17b.

Two more causes came out in the trials and the review:

- The port budgets count from the mean clock arrival, which the ECO's clock
  sizing moves. The ECO had read the constraints before the sizing, so its
  first pass repaired ingress ports against stale budgets (R73). It now reads
  them again after the sizing and on each pass's extraction. In the
  derivative's trial the second pass then met 6 endpoints instead of 25.
- The hold repairs before routing could take setup from paths that routing
  later slows (R72). They now keep the routed setup margin.

In trial r19g, the base of the release, the second pass met 8 endpoints in
release 1.5 and 16 in the derivative and routed only their nets again, and a
third pass found none. Sign-off still reads FF hold a
few picoseconds under the flow's final report. On release 1.7's routed release
1.5 with a second pass, the endpoint that sign-off read worst
(``u_ingress.queue_data[0][106]`` scan input, +7.9 ps) read +12.2 ps in the
flow. The difference lies in the capture clock branch, whose buffers read
1.5 to 1.8 ps slower a stage in sign-off: its extraction gave that clock net
18.5 fF against the flow's 17.5 fF, with the same resistance. The flow's
margin of 12 ps is meant to cover this, and run r19 gives the sign-off
figures.

Setup on extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~

With the lane spare flops on their leaves (below), release 1.5's trial r19c
read +7.6 ps at SS on extracted wires, against +41.0 ps at global route. The
path ran from ``u_east.r_valid`` to a payload macro address behind three hold
buffers of the global-route repair, and the routed wires of that net were
slower than their estimate. The routed ECO now repairs setup on extracted
wires, ahead of its hold repair, and takes no buffer out, since that would
undo hold repairs. With the routed margin of 30 ps it resized 8 cells in r19d,
and the final report read +37.4 ps. In r19f the derivative's age matrix write
from the open buffer register read +46.1 ps at global route and +30.8 ps
routed, just over that margin, so the ECO's repair aims at 40 ps. In r19g it
resized 6 cells in the derivative, and the final reports read +38.6 ps in
release 1.5 and +39.8 ps in the derivative.

Lane spare flops
~~~~~~~~~~~~~~~~

Spare cells states that the flops of the group beside each lane's launch
flops sit on that lane's leaf net. Since the spare groups came in, the
clock-tree stage had matched them by a name they never had, and they sat on
``lnk_clk``'s leaves (R79). Each lane leaf now takes one or two spare flops,
and the stage stops if no ``lnk_clk`` spare flop is left for a lane.

Clock gate taps
~~~~~~~~~~~~~~~

Each clock gate joins its tree net through a tap buffer beside that net's
driver (Clock trees). In trial r19e eighteen gates chose the same net
(``clknet_3_0_0_core_clk_root``), and sixteen of their taps stood within about
3 by 1.6 um beside a macro. Sign-off read 20.1 mV of
static drop on ``VDD`` there (2.87% of the 3% that a rail may lose), against
11.7 mV at the worst point of release 1.7. The taps of one net now go three
rows apart, alternately above and below the driver, which adds at most a few
micrometres of wire ahead of each gate. In trial r19f no 5 um square held
more than seven taps.

Cell name of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has a cell of its own:

- ``rtl/nosing_cmb_wide.v`` holds a top module ``nosing_cmb_wide`` with the
  ports of ``nosing_cmb``, which it instantiates as ``u_core`` with
  ``CMB_WIDE_PAYLOAD`` set. ``design_wide.json`` names it as the top.
- Every instance path of the derivative gains the prefix ``u_core.``. The
  flow's instance patterns take the prefix from one setting in
  ``flow/settings.tcl``, which is empty for release 1.5.
- The testbench names its design under test by the define ``CMB_DUT``, which
  defaults to ``nosing_cmb``, and the derivative's design file sets it to
  ``nosing_cmb_wide``.
- The netlist module, LEF macro, Liberty cell, GDS top cell and SDC design are
  ``nosing_cmb_wide`` in ``views/wide/``, so one chip library can hold both
  designs. ``make views`` checks that every view names its own design's cell.

The names alone move the derivative's placement. Its synthesized netlist is
release 1.7's with ``u_core.`` added to each instance, and its floorplan, scan
swap and scan chains are the same, but the first timing-driven step of global
placement already differs. The same flow on release 1.7's netlist, without
the prefix, gives release 1.7's placed design exactly, so the flow's patterns
are not the cause. The derivative's layout was therefore closed again.

Spare reach after detailed placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial r18a showed that repair and detailed placement can move a register
beyond the spare reach: ``u_assembler.c_pay_data[11]`` moved 14.1 um after the
spare cover, to 20.1 um from the nearest group of each type. Detailed
placement now adds a group, centred on the register, for each register beyond
20 um of a spare type. ``make spare-reach`` measures the reach on the final
layout, after the routed ECO.
