Protocol models
===============

We check the batching protocol of Nosing-CMB with two Murphi models, run by
the Rumur model checker. The message model follows each coherence message from
the ingress to the link, with every event atomic and in any order. The pipeline
model runs the close, write queue, eligibility, pick, drain and release path
one core cycle per step, with the registers and tables that the specification
describes. Both are run by ``make model`` outside CI, and a run passes only
when the checker ends with no error.

Message model
-------------

The model holds the buffers, the destination table, the age matrix, the epoch
counter with its oldest-epoch register, the picked-ahead register and the
drain. An ingress message has a destination, a fence bit and a length of one or
two beats. Its first beat reserves room for the whole message, and its second
beat may come at any later step, so age closes fall inside messages. Each
buffer moves through free, filling, closed, picked and draining. A beat, pick,
drain or release that reaches a buffer in a state that does not expect it is an
error. A link reset may end the draining batch at any step, and its messages
are then dropped whole.

A ghost record travels with every message, with its place among the messages
of its destination and the count of fences accepted ahead of it. The checks
are:

- Ownership. The destination table agrees with the buffers, a destination
  holds at most two buffers and one filling buffer, and the picked and draining
  batches differ.
- Data. Every message leaves once, whole, from the buffer that it was reserved
  in, and a picked batch holds every beat reserved in it.
- Order. No message leaves ahead of an older message to its destination, or
  ahead of a message accepted before a fence that came before it.
- Epochs. Each epoch between the oldest and the current one holds an unpicked
  buffer, and the outstanding count stays below the epoch modulus.
- Progress. No state is stuck, and from every state the block can return to
  all buffers free.

========================= =============================================
Item                      Message model
========================= =============================================
Destinations              3
Buffers                   3
Depth                     3 beats
Message length            1 or 2 beats
``FILL``                  2 or 3 beats
``TIMEOUT``               disabled, or an age close at any step
Epoch numbers             modulo 4
========================= =============================================

Three buffers for three destinations is the ratio of the smallest accepted
buffer count, where a message can find no free buffer while its destination
holds none. A depth of 3 beats lets a message fit after another, fail to fit,
or fill the buffer, and lets a two-beat message be closed by age after its
first beat.

Pipeline model
--------------

Each step is one core cycle. Every register is computed from the values that
the previous edge left, as in the RTL. The model holds the per-buffer state,
the destination table, the epoch counter and oldest-epoch register, the age
matrix, the eligible vector, the picked-ahead register, the drain pointer, the
write commands on their way to the bank ends, the write queues, the read
command, the SRAM output and the lane FIFO write. The centre copy of each
write queue is the queue itself in the model, because write and read commands
leave the centre in the same stage.

The cycle follows the latency table of the specification. A close is
registered with its reservation, the eligible vector one cycle later and the
pick one cycle after that. The drain registers the first header read of a
picked batch in the next cycle, or in the cycle after the last read of the
batch before it. Only the stalls and bypasses that the specification states
are modelled:

- a picked batch counts as done for destination and epoch order;
- the arbiter holds one picked batch ahead of the drain;
- a header read waits while any descriptor queue holds a write of its buffer;
- a payload read waits while its bank's queue holds a write of its buffer;
- a drain read wins its bank, and a write that meets it is queued;
- a beat waits at the assembler while the queue that its write needs is full.

Beat slot o of buffer b is in payload bank (o + b) mod 2, and descriptor word w
in descriptor bank w mod 2, as in the specification with 2 banks in place of 8.
A header read takes one row across both descriptor banks. Any free buffer may
be taken when one opens, which covers every free-list order. Age closes and
link resets arrive between cycles, and the link side may confirm the flush at
any later cycle.

The checks are that a read reaches its bank only after the write of that slot
(beat or descriptor word) in the same batch, that batches enter the lane FIFO
in destination and fence order, that the lane FIFO stream is whole batches
from a header beat onward, that no write is queued or in flight for a free
buffer, and that no state is stuck. Covers make the run fail if a case below
is never reached: each kind of ingress wait, a write queued behind a read, a
header read waiting on its descriptor write, a pick while a batch drains, a
header read right after a last read, a dry-link close, an age close inside a
message, a link reset in the middle of a batch, and four epochs outstanding.

========================= =============================================
Item                      Pipeline model
========================= =============================================
Destinations              2
Buffers                   3
Depth and ``FILL``        3 beats
Message length            1 or 2 beats
Payload banks             2, one queue entry each
Descriptor banks          2, one queue entry each
``TIMEOUT``, link resets  both disabled, or both possible at any cycle
Epoch numbers             modulo 4
========================= =============================================

In both models the epoch numbers are turned after every step so that the
oldest is 0. Only equality of epochs decides anything, so this loses nothing,
and a wrap shows as more outstanding epochs than the modulus. The start with
ages and resets disabled is there for the deadlock check, since an age close
or a link reset can release a stuck state without the design's help.

Running
-------

The commands for each model, with the model name in place of ``NAME``, are:

.. code-block:: sh

   mkdir -p build/model
   rumur --threads 4 --output build/model/NAME.c model/NAME.m
   cc -O2 -mcx16 -o build/model/NAME build/model/NAME.c -lpthread
   build/model/NAME > build/model/NAME.log

The checker exits with status 1 on any error, a failed cover included, and its
log ends with ``No error found`` on a pass. Both runs below used 4 threads.

============== ============ ============= ========= =========
Model          States       Rules fired   Time      Memory
============== ============ ============= ========= =========
cmb_messages   2,723,906    9,442,465     175 s     171 MB
cmb_pipeline   10,281,839   45,132,735    164 s     536 MB
============== ============ ============= ========= =========

About 130 s of the message model's time is the progress check after the
search. With a lane FIFO full input as well, the pipeline model did not finish
in 20 minutes, so that input was left out.

Counterexamples
---------------

Each case below is a fault of the protocol as first written. The model rule
was changed to get past it, and the specification needs the same change.

**Oldest epoch moved only by a pick.** The first message model moved the
oldest-epoch register when a batch was picked. With ``FILL`` at 2 and no
timeout:

#. two one-beat messages to A open buffer X in epoch 0 and close it on fill;
#. X is picked, and epoch 0 is also the current epoch, so the register stays;
#. fenced messages to A and to B open buffers in epochs 1 and 2;
#. X drains and is released, and a fenced message to B reopens X in epoch 3;
#. a further fenced message to B waits for a buffer, and its fence starts
   epoch 4, which wraps to the number of the stale oldest epoch.

The buffers of the new epoch then look oldest and can leave ahead of epochs 1
to 3. The register now moves in every cycle in which it differs from the
current epoch and no unpicked buffer holds it.

**Stale bit in the age matrix.** The specification sets a buffer's row at open
to the buffers then held. A buffer that was picked but not yet drained is held,
so the bit stays in the new row after the pick clears that buffer's column.
With ``FILL`` at 2 and no timeout:

#. two one-beat messages to A open buffer X and close it on fill;
#. X is picked, then a message to A opens buffer Y, whose row marks X older;
#. X drains and is released;
#. a fenced message to A closes Y and reopens X in epoch 1, whose row marks Y
   older;
#. a second fenced message to A closes X and waits, since A holds two buffers.

Y waits for X as its destination's older batch, and X is not in the oldest
epoch, so nothing is picked and the ingress waits for good. The pipeline model
hangs the same way. A buffer's column is now cleared when it opens, as well as
its row set.

**Reads in flight at a link reset.** The specification ends the draining batch
and clears the write pointer, but says nothing of reads already issued. In the
pipeline model:

#. a one-beat message to B opens buffer 2;
#. a fenced message to A closes buffer 2 and opens buffer 0 in the next epoch;
#. buffer 2 is picked, and its header read and its one payload read are
   issued, so buffer 2 is released;
#. the core sees a link reset while the payload beat is in the SRAM stage;
#. the payload beat is written into the flushed lane FIFO, and the first beat
   after the reset is a payload beat with no header.

The same happens when the flush is confirmed within a cycle of the reset. The
core now cancels the read command and the SRAM output when it sees the link
reset, and the lane FIFO takes no write until the flush is confirmed.

Each case gives a testbench case: the first as runs of fenced messages to two
destinations with a stalled drain, the second as the five steps above with
``FILL`` at 2 beats, and the third as a link reset in each cycle after the last
read of a one-beat batch.

Other results
-------------

- The age order alone keeps destination and fence order. With the epoch rule,
  or the destination rule, taken out of eligibility, both models still pass.
  Picking the youngest eligible batch also passes in both while the two rules
  are in. Only with a rule and the age order taken out together does an order
  check fail. We keep both, since dropping the epoch counter would be an
  architecture change.
- No read waits on a queued write unless a link reset has cut a batch short.
  After a reset a header read can wait a cycle for its descriptor write, but
  that write lands in the same cycle, so the models also pass with either wait
  taken out. The timing argument of the specification holds with the write
  counted when it leaves the assembler, and the waits are margin.
- The dry-link close is not needed for deadlock freedom. With it taken out and
  no timeout, the message model still passes. A message waits for a buffer only
  while some buffer is closed, picked or draining, since at least as many
  buffers as destinations are built. The close serves the link rate only.
- Four epochs are outstanding with three buffers, so the bound of one more than
  the buffer count is reached and modulo 128 at 64 buffers has no spare.
- A link reset never finds a write of the ended batch still queued.

Every check was seen to fail on a changed model, run outside the project:

======================================================= ===========================================================
Change                                                  Check that failed
======================================================= ===========================================================
age matrix row set without clearing the column          deadlock (both models)
eligible before every reserved beat is written          a picked batch holds every reserved beat (both models)
a fence always starts a new epoch                       every epoch behind the current one has an unpicked buffer
fence leaves the other filling buffers open             destination takes a second filling buffer
youngest pick with the destination rule out             message leaves ahead of an older one to its destination
youngest pick with the epoch rule and its invariant out message leaves ahead of one accepted before a fence
youngest pick with the epoch or destination rule out    batch leaves ahead of one it must follow (pipeline)
queue room counted without the write in flight          write queue overflow
link reset keeps its reads in flight                    lane FIFO write during the flush
======================================================= ===========================================================

Left out
--------

The message model has no cycle timing. The drain is one step, so the
dry-link rule's limit of four reads left always holds. Banks, queues, the lane
FIFO, credits and configuration reads are not in it. A map write is a fence,
and the map itself is left out, since the fence already orders the messages
around it.

The pipeline model starts at the assembler. The port and decode stages, the
registered ``in_ready`` and its skid buffer are left out. The lane FIFO always
has room, because a full FIFO only delays reads behind their writes. Age
closes and link resets act between cycles rather than with them. It has one
queue entry per bank and two banks of each kind, where the design has two and
four entries and eight banks. Neither model covers the core or credit resets,
the credit check or the clock crossings.

Decisions for the specification
-------------------------------

- When a buffer opens, its age matrix row is set to the buffers then held and
  its column is cleared.
- The oldest-epoch register moves by one in each cycle in which it differs from
  the current epoch and no unpicked buffer holds its epoch.
- When the core sees a link reset, it cancels the reads in flight with the
  batch, and the lane FIFO takes no write until the link side has confirmed the
  flush.
- The buffer, and so the bank, of a first beat is known only at the
  reservation. A beat therefore waits at the assembler while the queue that its
  write needs, counting the write already on its way to the bank end, is full.
  The port's skid buffer takes the beats behind it.
- For eligibility, a beat counts as accepted when its write leaves the
  assembler.
- A fence, and the close of a buffer that the next message does not fit, act
  when the first beat reaches the assembler. They are repeated with no effect
  in each cycle that the beat waits. A fenced message always opens a new
  buffer.
- An age or dry-link close and a reservation in the same buffer in one cycle
  keep the message in the batch.
- The arbiter picks only while the picked-ahead register is empty, because the
  eligible vector is one cycle old.
- A batch that depends on a picked one becomes eligible one cycle after the
  pick when it waits on its destination, and two cycles after when it waits on
  the oldest epoch.
- A buffer is released when its last read is issued and may reopen in the next
  cycle. That last read reaches its bank before any write of the new batch.
