Nosing-CMB interface
====================

Nosing-CMB takes coherence messages from the coherence engine on a 256-bit
ingress port, groups them into batches per destination and sends each batch to
the optical PHY over four 64-bit forwarded-clock lanes. This document gives
what is seen at the ports and registers. The internal design is in the
specification.

Parameters
----------

=========== ======= =========================================================
Name        Value   Meaning
=========== ======= =========================================================
``BUFFERS`` 64      batch buffers, accepted 32 to 80
``DEPTH``   32      beats per buffer, 8 x floor(256 / ``BUFFERS``)
=========== ======= =========================================================

At 32 buffers the depth is 64 beats. Every figure below that depends on the
parameters is given for 64 buffers unless stated.

Ports
-----

========================= ===== ========== ==========================================
Port                      Dir   Clock      Description
========================= ===== ========== ==========================================
``core_clk``              in               core clock, 1.25 GHz (0.798 ns), west edge
``core_rst_n``            in    async      core domain reset, active low
``lnk_clk``               in               link clock from the PHY, 1.0 GHz
``lnk_rst_n``             in    async      link domain reset, active low
``crx_clk``               in               credit clock from the PHY, 500 MHz
``crx_rst_n``             in    async      credit domain reset, active low
``in_valid``              in    core       ingress beat valid
``in_ready``              out   core       ingress beat accepted when both are 1
``in_data[255:0]``        in    core       ingress beat
``in_hdr[31:0]``          in    core       header sideband, read on a message's first beat
``cpl_valid``             out   core       completion valid
``cpl_ready``             in    core       completion taken when both are 1
``cpl_data[63:0]``        out   core       configuration read data
``ftx_data<n>[63:0]``     out   ftx_clk<n> lane n data, n = 0 to 3
``ftx_ctl<n>[3:0]``       out   ftx_clk<n> lane n control bits
``ftx_clk<n>``            out              lane n forwarded clock, lnk_clk inverted
``crx_credit[15:0]``      in    crx        running credit count from the PHY
``crx_ack``               in    crx        one-cycle strobe per batch taken by the PHY
``scan_mode``             in    static     1 in scan test, 0 in functional operation
``scan_en``               in    static     scan shift enable
``scan_in[15:0]``         in               scan chain inputs
``scan_out[15:0]``        out              scan chain outputs
========================= ===== ========== ==========================================

Every ingress and completion port is registered at the block boundary.
``in_valid`` and the beat may change in any cycle in which ``in_ready`` is 0.
``scan_mode`` and ``scan_en`` must be 0 in functional operation.

Header sideband
---------------

``in_hdr`` is read on the first beat of each packet and ignored on the other
beats.

========= ========= ===========================================================
Bits      Field     Meaning
========= ========= ===========================================================
4:0       dest      logical destination, 0 to 31
8:5       type      0xE configuration write, 0xF configuration read, any other
                    value is a coherence message
12:9      length    beats in the message, 1 to 8
13        fence     order this message after every message ahead of it
31:14     tag       carried to the PHY, never read
========= ========= ===========================================================

A message with length 0 is taken as one beat and a length above 8 as eight
beats. Both count as length errors in the ``ERROR`` register. A configuration
packet is always one beat, and its length, fence and tag fields are ignored.

Messages
--------

A message is 1 to 8 consecutive accepted beats. ``in_valid`` may drop between
beats of a message for any number of cycles. The beats of a message are stored
whole in one batch buffer, in acceptance order.

The logical destination is translated through the destination map to a
physical destination, and batches are formed per physical destination. Messages
to one physical destination leave in acceptance order. Messages to different
destinations may leave in any order, except across a fence.

A fence is a message with the fence bit, or a write to a ``DEST_MAP`` register.
Every message accepted before a fence leaves before the fenced message (or, for
a map write, the next message) and every message after it. A fence starts a
new epoch when a message has been taken since the current epoch began, so a
run of map writes with no message between them starts one epoch.

Batches
-------

A batch is one buffer's content: the header beats, then the payload beats.

- A buffer holds messages of one physical destination. A destination holds at
  most two buffers from the first message until the batch is drained.
- A message that needs a new buffer waits at the ingress while its destination
  holds two buffers, or while every buffer is held. ``in_ready`` can then fall
  inside the message. At 64 buffers the second case implies the first. Below
  64 buffers it can come alone, for example at 32 buffers when every
  destination holds one buffer.
- A buffer is closed when its fill reaches the ``FILL`` threshold, when the
  next message for its destination does not fit, on age ``TIMEOUT`` core
  cycles after it opened, at a fence, and when the link is about to run dry
  while the ingress is stalled for want of a buffer, or was stalled in the
  last 1,024 core cycles and either at least 6 buffers are held or, within
  1,024 core cycles of a fence that starts an epoch, the decode stage has
  held a beat in each of the last 127 core cycles. In the last case
  the oldest filling buffer is closed, leaving out one that opens in the same
  cycle. Releases 1.6 and 1.7 can take that buffer instead, a known fault
  listed in the release notes. A batch always holds whole messages.
- The age counts from the cycle in which the buffer's first message is taken
  from the decode stage, so a wait in the ingress before that does not count.
  It is compared in every cycle with the ``TIMEOUT`` in force, so a write
  applies to the buffers already open: one older than the new value closes a
  few core cycles after the write, and a message taken before that close still
  joins it (Nosing-CMB specification, Close and pick by core cycle), and a write of 0 stops the age closes of every open buffer.
- A ``FILL`` write closes no buffer. One at or above the new ``FILL`` closes
  when its next message joins it.
- Closed batches are sent oldest first, by the time their first beat was
  accepted, subject to the order rules above.

The close after a dry link follows the core-cycle rules of the specification
(Close and pick by core cycle) exactly. While the lane FIFO never runs short
of room and no buffer closes on age, the beats accepted at the ingress after a
core reset therefore fix every batch and the batch order at the lanes, and the
testbench checks both against that prediction.

The full link rate, a beat in at least 99.9% of the link cycles with credit, is
promised for ``FILL`` of 16 beats or more while every busy destination can hold
two buffers, which at 64 buffers means all 32 destinations and at 32 buffers 16
of them at a time, and while fences leave long enough epochs. An epoch runs
from a fence that starts one to the next, and its beats are the payload beats
of the messages taken in it:

================== ====================================================
Busy destinations  Payload beats in every epoch
================== ====================================================
1                  64 or more
2 to 16            8 or more
17 to 32           8 or more, in messages of 3 beats or more on average
================== ====================================================

Without fences the full rate holds at every message length.

Outside this scope the link idles between batches. Each batch costs a few core
cycles besides its reads, the batches of an epoch can be picked only after the
last batch of the epoch before, and a destination keeps each of its two
buffers until its batch has drained, so a fence to a destination that holds
two buffers waits for one. With one busy destination, whether a dry-link close
splits an epoch then depends on the core cycle in which the drain runs low,
and the same traffic can settle into different batch patterns. With one-beat
messages and a fence every 8 messages, for example, batches of 8 messages keep
a beat in every link cycle, while batches of 7 and 1 messages in turn carry one
in 69.5% of them, and the traffic before decides which of the two holds. The
lowest shares measured outside the scope are:

================= ================= ================== ===============================
Busy destinations Beats a message   A fence every      Link cycles with a beat
================= ================= ================== ===============================
1                 1                 message            41.7%
1                 1                 8 messages         69.5% (100% from a core reset)
1                 1                 32 messages        97.1%
1                 1 or 2            8 messages         90.8%
1                 1 to 3            6 messages         90.6%
1                 1 to 8            message            79.0%
1                 1 to 8            2, 4, 6 or 8       95.3%, 95.1%, 99.0%, 99.7%
                                    messages
1                 2, 4 or 8         24 beats           90.4%
1                 2, 4 or 5         40 or 50 beats     98.0%
2                 1                 1 to 6 messages    64.2% to 99.1%
16 or 32          1                 1, 2 or 3 messages 75.0%, 91.3%, 95.4%
17 to 32          1 or 2            64 to 256 messages 99.4%
================= ================= ================== ===============================

Each figure is the lowest measured in runs r23p and r23, rounded down to 0.1%,
from a core reset and after 7 us of one-beat and of eight-beat messages to the
same destinations with the same fences. Release 1.5's configuration ran seeds
1 to 40 at 64 buffers and 1 to 6 at 32, and the derivative seeds 1 and 2 at
both buffer counts (every row except the cases of 17 destinations and of a
fence every 64 messages). More than 16 destinations were measured at 64
buffers only.

Below ``FILL`` = 16 the header beats take a larger share and the ingress may
not keep up. At 32 buffers with more than 16 busy destinations, a message that needs a
second buffer may wait for a drained batch, and at least 31.3% of the link
cycles with credit carry a beat (two beats every eight core cycles of 0.798 ns).

Link beats
----------

All four lanes carry the same beat in the same link cycle. Lane n carries bits
64n+63 to 64n of a 256-bit beat.

A batch of M messages sends ceil(M / 8) header beats. Header beat k carries the
descriptor words 8k to 8k+7, word w in bits 32(w mod 8)+31 to 32(w mod 8) of the
beat, so lane n carries words 8k+2n (low half) and 8k+2n+1 (high half). A
descriptor word is the message's ``in_hdr`` with the physical destination in
bits 4:0 and the length as taken in bits 12:9. Words past M are zero. A zero
word therefore marks an unused slot, since no message has length 0.

The payload beats follow, every beat of every message in acceptance order.

================= =======================================================
``ftx_ctl<n>``    Meaning
================= =======================================================
bit 0             beat valid
bit 1             header beat
bit 2             first header beat or last payload beat of the batch
bit 3             even parity, the XOR of the lane's 64 data bits
================= =======================================================

When bit 0 is 0 the other three bits are 0 and the data bits are not
specified. A beat is never sent twice. Each bit is valid from 400 ps before to
400 ps after the rising edge of its lane's ``ftx_clk<n>`` at the pins.

The first header beat of every batch carries bit 2, so a header beat with
bit 2 starts a batch and one without it continues the header. A batch ends with
its last payload beat. A header beat with bit 2 that comes before the last
payload beat of the batch in progress starts a new batch, and the receiver
discards the incomplete one. This happens only after a reset, which can cut a
batch after any of its beats (Resets).

Credits
-------

``crx_credit`` is a running count, modulo 2^16, of the beats that the PHY can
accept since its credit count last restarted. The block counts the beats it
sends, modulo 2^16, and sends while the credit count is ahead of the sent count:
(credit - sent) mod 2^16 between 1 and 32,767. At most 32,767 credits may be
outstanding. ``crx_credit`` and ``crx_ack`` are valid from 800 ps before to
800 ps after the rising edge of ``crx_clk`` at the pins.

The count is sampled every ``crx_clk`` cycle and crosses into the link domain
as a held value, refreshed about every 20 ns. The full link rate therefore
needs a window of at least 48 beats between the sent count and the credit
count, counted when the PHY frees a slot. A smaller window works at a lower
rate.

The PHY's credit count restarts from its free space when ``crx_rst_n`` is
released. The block clears its sent count while ``crx_rst_n`` is asserted and at
no other time. Up to five beats launched just after the assertion, before the
link side sees it, still reach the PHY, and the 16 ns minimum reset length lets
them arrive before the release, so the restarted count already allows for them.

``crx_ack`` is counted in the credit domain. The count, modulo 2^16, crosses
into the core domain and is read in ``ACK_COUNT``. Strobes in consecutive
``crx_clk`` cycles are each counted. Strobes while ``crx_rst_n`` is asserted,
and those sampled on the first two ``crx_clk`` edges after its release, are
not counted (Resets, Release timing).

Configuration
-------------

A configuration packet is one ingress beat. Its address is ``in_data[15:0]`` and
its write data ``in_data[127:64]``. Packets take effect in acceptance order with
the messages around them: a message accepted after a write is handled with the
new value.

A configuration read returns one completion with the register's 64 bits on
``cpl_data``. Completions return in the order of the reads. ``ACK_COUNT`` and
``BATCH_COUNT`` are read when the read leaves the ingress, after any completion
ahead of it has been taken. While a completion waits for ``cpl_ready``, a
further read holds the ingress. Reads of an address
that is not listed return 0, and writes to it or to a read-only register are
ignored. Both count as address errors. A write to ``ERROR`` is the exception:
it sets both of its counts to 0, whatever its write data, and is not an address
error.

======== =============== ====== ============ ==============================================
Address  Name            Access Reset        Bits
======== =============== ====== ============ ==============================================
0x000    ``ID``          RO     see bits     7:0 ``BUFFERS``, 15:8 ``DEPTH``, 63:16 zero
0x001    ``TIMEOUT``     RW     1024         15:0 age limit in core cycles, 0 disables age closes, 1 to 3 act as 4
0x002    ``FILL``        RW     ``DEPTH``    6:0 fill threshold in beats, 0 or above ``DEPTH`` means ``DEPTH``
0x003    ``ACK_COUNT``   RO     0            15:0 acknowledge count as last crossed
0x004    ``MSG_COUNT``   RO     0            31:0 messages accepted, wraps
0x005    ``BATCH_COUNT`` RO     0            31:0 batches whose last read was issued, wraps
0x006    ``ERROR``       RO/WC  0            15:0 length errors, 31:16 address errors, both stop at 0xFFFF
0x100+d  ``DEST_MAP``    RW     d            4:0 physical destination of logical destination d
======== =============== ====== ============ ==============================================

Unused bits read as 0. A write changes only the listed bits. RO/WC is read
only, cleared by a write: a read leaves the counts as they are, and any write
sets them to 0.

An error is counted in the order of acceptance, as every configuration packet
takes effect. A write to ``ERROR`` clears the errors of every beat accepted
before it, including an error still on its way to the count, and the errors of
beats accepted after it count from 0. A read returns the counts as they are
when the read is accepted, so a completion that waits for ``cpl_ready`` is not
changed by a later write. A write to ``ERROR`` that is the first packet after a
core reset, in the first cycle with ``in_ready`` at 1, is taken and clears like
any other.

From release 1.4 each count stops at 0xFFFF and holds there until a write to
``ERROR`` or a core reset clears it. Errors past 0xFFFF are not counted, so a
count of 0xFFFF means 65,535 errors or more. Earlier releases wrap to 0, which
reads as few errors.

Where requests meet
-------------------

=============================================== ===========================================
Case                                            Outcome
=============================================== ===========================================
Two messages to one physical destination        leave in acceptance order
Messages to different destinations, no fence    order is free
Message and a fence ahead of it                 leaves after everything ahead of the fence
``DEST_MAP`` write and messages around it       acts as a fence
Write then read of a RW register                the read returns the written value
Error of a beat just ahead of an ``ERROR``      the write clears it, also when it has not
write                                           yet reached the count
Error of a beat just after an ``ERROR`` write   counts from 0
``ERROR`` write then ``ERROR`` read             the read returns only the errors of beats
                                                accepted after the write
Read held for ``cpl_ready``, then a write       the write waits behind the read, and the
                                                completion keeps the value at acceptance
Two ``ERROR`` writes back to back               the counts are 0 after the second
Error with a count at 0xFFFF                    the count stays at 0xFFFF
``ERROR`` read with an error on its way and     the read returns 0xFFFF for that count,
the count at 0xFFFF                             never 0
``ERROR`` write with a count at 0xFFFF          the count is 0, and the next error counts 1
Age close and a message in progress             the message completes in the batch
Fill close and the message that fills           the message is in the batch
Next message does not fit                       the buffer closes, the message opens the
                                                destination's second buffer
Destination already holds two buffers           the ingress waits until one is drained
Message needs a new buffer, every buffer held   the ingress waits until one is drained
Two closed batches eligible in one cycle        the older by first beat leaves first
Credit count and sent count equal               nothing is sent
=============================================== ===========================================

Resets
------

Each reset is asynchronous in assertion and must stay asserted for at least
16 ns, with every clock running. It is released synchronously inside the block.
No port accepts a transfer while the logic behind it is in reset: ``in_ready``
stays 0 until the core domain and the lane FIFO flush are out of reset, and
``cpl_valid`` until the core domain is. A link reset alone leaves the
completion port running.

============ ================================================ =========================================
Reset alone  Drops                                            Keeps
============ ================================================ =========================================
core_rst_n   every buffer, batch and packet in the core,      the sent count and the link state; the
             the completion, configuration (to reset values), link sends nothing more until the core
             the core's copy of ``ACK_COUNT``, the lane FIFOs is out of reset
lnk_rst_n    the lane FIFOs and the link pipeline, the rest   every other buffer and batch, configuration,
             of the batch being drained, the credit sample    the sent count
crx_rst_n    the captured credit and acknowledge counts, the  every buffer, batch and lane FIFO entry
             sent count
============ ================================================ =========================================

After a link reset alone, the drain ends its current batch, releases its
buffer and goes on with the next batch, so the first beat at the pins is a
header beat. Batches whose beats were in the lane FIFOs are lost. After a core
reset alone, a batch that was on the link is cut short and the next beat is
also a header beat. After a link or credit reset the link sends nothing until a
credit sample taken after the reset has crossed. After a credit reset the sent
count restarts at 0.

A core reset sets the ``ERROR`` counts to 0 as before, with every other count
and setting of the configuration. A write to ``ERROR`` clears only its two
counts and leaves traffic, buffers and settings as they are.

Release timing
~~~~~~~~~~~~~~

Each domain leaves reset on the second rising edge of its own clock after its
pin is released. The ports then act within the bounds below, counted from the
rising edge of the reset pin. Edge n is the n-th rising edge of the named clock
after the release. The times hold for the clocks at 0.798 ns, 1.0 ns and 2.0 ns
in any phase, with every synchronizer taking its input on the first edge after
it changes. A synchronizer that resolves one cycle late moves a figure by one
edge of its own clock.

================ =========================================== ============== =================
Release          Port                                        Edge           After release
================ =========================================== ============== =================
``core_rst_n``   ``in_ready`` rises                          core 11 or 12  7.98 to 9.58 ns
``core_rst_n``   ``cpl_valid`` rises, read waiting at the    core 14 or 15  10.37 to 11.97 ns
                 port
``core_rst_n``   first beat at the lane pins                 lnk 13 or      12.58 ns or later
                                                             later
``lnk_rst_n``    ``in_ready`` rises                          core 14 to 17  10.40 to 12.78 ns
``lnk_rst_n``    ``cpl_valid`` rises, read waiting at the    core 17 to 20  12.79 to 15.17 ns
                 port
``lnk_rst_n``    first credit sample loaded                  lnk 19 or 20   18.0 to 20.0 ns
``lnk_rst_n``    first header beat at the lane pins          lnk 22 or 23   21.0 to 23.0 ns
``crx_rst_n``    first credit sample loaded                  lnk 9 to 11    8.0 to 11.0 ns
``crx_rst_n``    first beat at the lane pins                 lnk 12 to 14   11.0 to 14.0 ns
``crx_rst_n``    first ``crx_ack`` strobe counted, sampled   crx 3          4.0 to 6.0 ns
                 on this edge
link and credit  first header beat at the lane pins          lnk 16 to 18   15.0 to 18.0 ns
================ =========================================== ============== =================

``in_ready`` and ``cpl_valid`` do not change for a credit reset alone, and the
credit sample is kept through a core reset alone. Strobes sampled on the first
and second ``crx_clk`` edges after the credit release are not counted.

Releases at the same time take the later bound of each port. A core and link
reset acts as a link reset alone, a core and credit reset as a core reset with
the credit sample of a credit reset, and all three as a link and credit reset.
A core reset leaves no batch, so after it the first beat waits for a message
to close (Nosing-CMB specification, Latency). It comes no earlier than
``lnk_clk`` edge 13 for a core reset alone or with a credit reset, 22 with a
link reset and 16 with both.

The first beat after a link or credit reset comes on the edges given when a
batch is waiting and the first sample leaves credit. ``in_ready`` rises on the
edges given unless the ingress still holds three beats, which only happens when
a beat was taken on the last cycle before it fell. The test runs ``reset`` and
``reset_sweep`` check every release in them at the pins against bounds built
from the run's own clock edges, so a domain that leaves reset one edge early or
late fails.
