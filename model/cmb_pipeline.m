-- SIZES
const
  DESTS: 2;
  BUFFERS: 3;
  DEPTH: 3;                      -- beats per buffer, also the fill threshold
  LONG: 2;                       -- beats in a long message
  BANKS: 2;                      -- payload banks, and descriptor banks
  QUEUE: 1;                      -- write queue entries per bank
  ROWS: (DEPTH + BANKS - 1) / BANKS;  -- header rows of a full batch
  EPOCHS: 4;
  DRY_READS: 4;

-- TYPES
type
  Dest: scalarset(DESTS);
  BufferId: 0..BUFFERS - 1;
  Bank: 0..BANKS - 1;
  Slot: 0..DEPTH - 1;
  Beats: 0..DEPTH;
  Length: 1..LONG;
  Epoch: 0..EPOCHS - 1;
  Reads: 0..ROWS + DEPTH;

  BufferState: enum { Free, Filling, Closed, Picked, Draining };

  Buffer: record
    state: BufferState;
    dest: Dest;
    fill: Beats;                 -- beats reserved
    written: Beats;              -- beats whose write has left the assembler
    count: Beats;                -- messages, one descriptor word each
    epoch: Epoch;
    fenced: boolean;             -- a fence came after it opened
    beat_written: array [Slot] of boolean;
    word_written: array [Slot] of boolean;
  end;

  Write: record
    buffer: BufferId;
    index: Slot;                 -- beat slot or descriptor word
  end;

  WriteQueue: record
    count: 0..QUEUE;
    entries: array [0..QUEUE - 1] of Write;
  end;

  ReadKind: enum { Header, Payload };

  Read: record
    buffer: BufferId;
    kind: ReadKind;
    index: Reads;                -- header row or beat slot
    last: boolean;
  end;

  HeldBeat: enum { None, First, Next };

  Ingress: record
    body: boolean;               -- a message is in progress
    buffer: BufferId;
    slot: Slot;
    left: 0..LONG - 1;
    held: HeldBeat;
    dest: Dest;
    fence: boolean;
    length: Length;
  end;

  Input: record
    first: boolean;
    next: boolean;
    map: boolean;
    dest: Dest;
    fence: boolean;
    length: Length;
    choice: BufferId;            -- free buffer taken if one opens
  end;

  Block: record
    buffers: array [BufferId] of Buffer;
    older: array [BufferId] of array [BufferId] of boolean;
    before: array [BufferId] of array [BufferId] of boolean;  -- ghost link order
    held: array [Dest] of 0..2;
    filling: array [Dest] of BufferId;
    ingress: Ingress;

    current: Epoch;
    oldest: Epoch;
    opened: boolean;
    span: 0..2 * EPOCHS;

    eligible: array [BufferId] of boolean;
    picked: BufferId;
    draining: BufferId;
    next_read: Reads;

    payload_write: Write;
    descriptor_write: Write;
    payload_queue: array [Bank] of WriteQueue;
    descriptor_queue: array [Bank] of WriteQueue;
    read: Read;                  -- command on its way to the banks
    data: Read;                  -- SRAM output on its way to the lane FIFO

    flushing: boolean;
    in_batch: boolean;           -- the lane FIFO stream is inside a batch
    events: boolean;             -- age closes and link resets can happen
  end;

var
  s: Block;

-- TABLE LOOKUPS
function PayloadBank(b: BufferId; slot: Slot): Bank;
begin
  return (slot + b) % BANKS;
end;

function HeaderRows(b: BufferId): Reads;
begin
  return (s.buffers[b].count + BANKS - 1) / BANKS;
end;

function ReadsLeft(): Reads;
begin
  if isundefined(s.draining) then
    return 0;
  end;
  return HeaderRows(s.draining) + s.buffers[s.draining].fill - s.next_read;
end;

function Unpicked(b: BufferId): boolean;
begin
  return s.buffers[b].state = Filling | s.buffers[b].state = Closed;
end;

function Eligible(b: BufferId): boolean;
begin
  if s.buffers[b].state != Closed then
    return false;
  end;
  if s.buffers[b].written != s.buffers[b].fill | s.buffers[b].epoch != s.oldest then
    return false;
  end;
  return !(exists c: BufferId do
             c != b & s.older[b][c] & s.buffers[c].state = Closed &
             s.buffers[c].dest = s.buffers[b].dest
           end);
end;

function OldestFilling(b: BufferId): boolean;
begin
  if s.buffers[b].state != Filling then
    return false;
  end;
  return !(exists c: BufferId do c != b & s.older[b][c] & s.buffers[c].state = Filling end);
end;

function FreeBuffer(): boolean;
begin
  return exists b: BufferId do s.buffers[b].state = Free end;
end;

function NeedsNew(d: Dest; fence: boolean; length: Length): boolean;
begin
  if fence | isundefined(s.filling[d]) then
    return true;
  end;
  return s.buffers[s.filling[d]].fill + length > DEPTH;
end;

function WantsBuffer(): boolean;
begin
  if s.ingress.held != First then
    return false;
  end;
  return NeedsNew(s.ingress.dest, s.ingress.fence, s.ingress.length) &
         (s.held[s.ingress.dest] = 2 | !FreeBuffer());
end;

-- The occupancy counts the write that reaches the bank end in this cycle,
-- so a write sent now always finds room when it arrives.
function QueueFull(queue: WriteQueue; incoming: Write; bank: Bank; descriptor: boolean): boolean;
var
  count: 0..QUEUE + 1;
begin
  count := queue.count;
  if !isundefined(incoming.buffer) then
    if descriptor then
      if incoming.index % BANKS = bank then
        count := count + 1;
      end;
    else
      if PayloadBank(incoming.buffer, incoming.index) = bank then
        count := count + 1;
      end;
    end;
  end;
  return count >= QUEUE;
end;

function Queued(queue: WriteQueue; b: BufferId): boolean;
begin
  return exists i: 0..QUEUE - 1 do i < queue.count & queue.entries[i].buffer = b end;
end;

-- Whether a first beat opens a buffer in this cycle, used to pin the choice
-- of free buffer when none opens.
function Opens(d: Dest; fence: boolean; length: Length): boolean;
begin
  return NeedsNew(d, fence, length) & s.held[d] < 2 & FreeBuffer();
end;

function Holding(d: Dest): 0..BUFFERS;
var
  count: 0..BUFFERS;
begin
  count := 0;
  for b: BufferId do
    if s.buffers[b].state != Free & s.buffers[b].dest = d then
      count := count + 1;
    end;
  end;
  return count;
end;

-- CLOSE
procedure Close(var n: Block; b: BufferId);
begin
  assert n.buffers[b].state = Filling "close of a buffer that is not filling";
  n.buffers[b].state := Closed;
  assert n.filling[n.buffers[b].dest] = b "destination table lost its filling buffer";
  undefine n.filling[n.buffers[b].dest];
end;

procedure Fence(var n: Block);
begin
  for b: BufferId do
    if n.buffers[b].state = Filling then
      Close(n, b);
    end;
    if n.buffers[b].state != Free then
      n.buffers[b].fenced := true;
    end;
  end;

  if n.opened then
    n.current := (n.current + 1) % EPOCHS;
    n.span := n.span + 1;
    n.opened := false;
  end;
end;

-- ASSEMBLER
procedure Open(var n: Block; b: BufferId; d: Dest);
begin
  assert n.buffers[b].state = Free "open of a buffer that is not free";
  assert n.held[d] < 2 "destination takes a third buffer";
  assert isundefined(n.filling[d]) "destination takes a second filling buffer";

  for c: BufferId do
    n.older[b][c] := c != b & s.buffers[c].state != Free;
    n.older[c][b] := false;
    n.before[c][b] := c != b & (n.buffers[c].state = Filling | n.buffers[c].state = Closed |
                                n.buffers[c].state = Picked) &
                      (n.buffers[c].dest = d | n.buffers[c].fenced);
    n.before[b][c] := false;
  end;

  n.buffers[b].state := Filling;
  n.buffers[b].dest := d;
  n.buffers[b].fill := 0;
  n.buffers[b].written := 0;
  n.buffers[b].count := 0;
  n.buffers[b].epoch := n.current;
  n.buffers[b].fenced := false;
  for i: Slot do
    n.buffers[b].beat_written[i] := false;
    n.buffers[b].word_written[i] := false;
  end;
  n.held[d] := n.held[d] + 1;
  n.filling[d] := b;
  n.opened := true;
end;

procedure Reserve(var n: Block; b: BufferId; length: Length);
var
  slot: Slot;
begin
  assert n.buffers[b].state = Filling "reservation in a buffer that is not filling";
  assert !n.buffers[b].fenced "message joins a batch opened before a fence";
  assert n.buffers[b].fill + length <= DEPTH "reservation past the buffer depth";

  slot := n.buffers[b].fill;
  n.payload_write.buffer := b;
  n.payload_write.index := slot;
  n.descriptor_write.buffer := b;
  n.descriptor_write.index := n.buffers[b].count;

  n.buffers[b].count := n.buffers[b].count + 1;
  n.buffers[b].fill := n.buffers[b].fill + length;
  n.buffers[b].written := n.buffers[b].written + 1;

  if length > 1 then
    n.ingress.body := true;
    n.ingress.buffer := b;
    n.ingress.slot := slot + 1;
    n.ingress.left := length - 1;
  end;

  if n.buffers[b].fill >= DEPTH then
    Close(n, b);
  end;
end;

procedure HoldFirst(var n: Block; d: Dest; fence: boolean; length: Length);
begin
  n.ingress.held := First;
  n.ingress.dest := d;
  n.ingress.fence := fence;
  n.ingress.length := length;
end;

-- Repeated on every cycle that the first beat waits, so the fence and the
-- close must leave the state alone the second time.
procedure FirstBeat(var n: Block; d: Dest; fence: boolean; length: Length; choice: BufferId);
var
  b: BufferId;
begin
  if fence then
    Fence(n);
  end;
  if !isundefined(n.filling[d]) then
    if n.buffers[n.filling[d]].fill + length > DEPTH then
      Close(n, n.filling[d]);
    end;
  end;

  if isundefined(n.filling[d]) then
    if s.held[d] = 2 | !FreeBuffer() then
      cover s.held[d] = 2 "first beat waits, its destination holds two buffers";
      cover s.held[d] < 2 "first beat waits, no free buffer";
      HoldFirst(n, d, fence, length);
      return;
    end;
    b := choice;
    if QueueFull(s.payload_queue[PayloadBank(b, 0)], s.payload_write, PayloadBank(b, 0), false) |
       QueueFull(s.descriptor_queue[0], s.descriptor_write, 0, true) then
      cover true "first beat waits for write queue room";
      HoldFirst(n, d, fence, length);
      return;
    end;
    Open(n, b, d);
  else
    b := n.filling[d];
    if QueueFull(s.payload_queue[PayloadBank(b, n.buffers[b].fill)], s.payload_write,
                 PayloadBank(b, n.buffers[b].fill), false) |
       QueueFull(s.descriptor_queue[n.buffers[b].count % BANKS], s.descriptor_write,
                 n.buffers[b].count % BANKS, true) then
      HoldFirst(n, d, fence, length);
      return;
    end;
  end;

  Reserve(n, b, length);
end;

procedure NextBeat(var n: Block);
var
  b: BufferId;
  slot: Slot;
begin
  b := s.ingress.buffer;
  slot := s.ingress.slot;
  if QueueFull(s.payload_queue[PayloadBank(b, slot)], s.payload_write, PayloadBank(b, slot), false) then
    cover true "next beat waits for write queue room";
    n.ingress.held := Next;
    return;
  end;

  switch n.buffers[b].state
  case Filling, Closed:
    assert n.buffers[b].written < n.buffers[b].fill "beat past the reservation";
  case Picked:
    error "beat for a picked buffer";
  case Draining:
    error "beat for a draining buffer";
  else
    error "beat for a free buffer";
  end;

  n.buffers[b].written := n.buffers[b].written + 1;
  n.payload_write.buffer := b;
  n.payload_write.index := slot;

  if s.ingress.left = 1 then
    n.ingress.body := false;
    undefine n.ingress.buffer;
    undefine n.ingress.slot;
    undefine n.ingress.left;
  else
    n.ingress.slot := slot + 1;
    n.ingress.left := s.ingress.left - 1;
  end;
end;

-- BANK ENDS
procedure Land(var n: Block; entry: Write; descriptor: boolean);
begin
  if descriptor then
    n.buffers[entry.buffer].word_written[entry.index] := true;
  else
    n.buffers[entry.buffer].beat_written[entry.index] := true;
  end;
end;

procedure BankEnd(var n: Block; var queue: WriteQueue; old: WriteQueue; incoming: Write;
                  arrives: boolean; reading: boolean; descriptor: boolean);
var
  i: 0..QUEUE;
begin
  queue := old;
  if !reading & queue.count > 0 then
    Land(n, queue.entries[0], descriptor);
    i := 0;
    while i + 1 < queue.count do
      queue.entries[i] := queue.entries[i + 1];
      i := i + 1;
    end;
    undefine queue.entries[QUEUE - 1];
    queue.count := queue.count - 1;
    if arrives then
      queue.entries[queue.count] := incoming;
      queue.count := queue.count + 1;
    end;
  elsif !reading & arrives then
    Land(n, incoming, descriptor);
  elsif arrives then
    cover true "write meets a read and is queued";
    assert queue.count < QUEUE "write queue overflow";
    queue.entries[queue.count] := incoming;
    queue.count := queue.count + 1;
  end;
end;

procedure Banks(var n: Block);
var
  reading: boolean;
  arrives: boolean;
  b: BufferId;
begin
  -- SRAM read
  undefine n.data;
  if !isundefined(s.read.buffer) then
    b := s.read.buffer;
    if s.read.kind = Header & s.buffers[b].state != Free then
      for k: Bank do
        if s.read.index * BANKS + k < s.buffers[b].count then
          assert s.buffers[b].word_written[s.read.index * BANKS + k] "header read overtakes its descriptor write";
        end;
      end;
    elsif s.read.kind = Payload then
      assert s.buffers[b].beat_written[s.read.index] "payload read overtakes its write";
    end;
    n.data := s.read;
  end;

  -- Payload banks
  for k: Bank do
    reading := !isundefined(s.read.buffer) & s.read.kind = Payload;
    if reading then
      reading := PayloadBank(s.read.buffer, s.read.index) = k;
    end;
    arrives := !isundefined(s.payload_write.buffer);
    if arrives then
      arrives := PayloadBank(s.payload_write.buffer, s.payload_write.index) = k;
    end;
    BankEnd(n, n.payload_queue[k], s.payload_queue[k], s.payload_write, arrives, reading, false);
  end;

  -- Descriptor banks
  for k: Bank do
    reading := !isundefined(s.read.buffer) & s.read.kind = Header;
    arrives := !isundefined(s.descriptor_write.buffer);
    if arrives then
      arrives := s.descriptor_write.index % BANKS = k;
    end;
    BankEnd(n, n.descriptor_queue[k], s.descriptor_queue[k], s.descriptor_write, arrives, reading, true);
  end;
end;

-- LANE FIFO
procedure LaneWrite(var n: Block);
begin
  if isundefined(s.data.buffer) then
    return;
  end;
  assert !s.flushing "lane FIFO write during the flush";
  if s.data.kind = Header & s.data.index = 0 then
    assert !s.in_batch "batch starts before the previous one ends";
  else
    assert s.in_batch "beat outside a batch after the lane FIFO flush";
  end;
  n.in_batch := !s.data.last;
end;

-- RELEASE
procedure Release(var n: Block; b: BufferId);
var
  d: Dest;
  beats: array [Slot] of boolean;
  words: array [Slot] of boolean;
begin
  d := n.buffers[b].dest;
  assert !(exists k: Bank do Queued(n.payload_queue[k], b) | Queued(n.descriptor_queue[k], b) end)
         "buffer released with a write still queued";

  for c: BufferId do
    n.older[b][c] := false;
    n.before[b][c] := false;
    n.before[c][b] := false;
  end;
  -- The last read reaches its bank one cycle after the release, so the
  -- ghost copy of what was written stays until then.
  beats := n.buffers[b].beat_written;
  words := n.buffers[b].word_written;
  undefine n.buffers[b];
  n.buffers[b].state := Free;
  n.buffers[b].beat_written := beats;
  n.buffers[b].word_written := words;
  n.held[d] := n.held[d] - 1;
  undefine n.draining;
  undefine n.next_read;
end;

-- DRAIN
procedure Drain(var n: Block);
var
  b: BufferId;
  index: Reads;
  rows: Reads;
  slot: Slot;
begin
  undefine n.read;
  if s.flushing then
    return;
  end;

  if isundefined(s.draining) then
    if isundefined(s.picked) then
      return;
    end;
    b := s.picked;
    switch s.buffers[b].state
    case Picked:
      n.buffers[b].state := Draining;
    else
      error "drain takes a buffer that is not picked";
    end;
    assert !(exists c: BufferId do n.before[c][b] end) "batch leaves ahead of one it must follow";
    cover !isundefined(s.read.buffer) & s.read.last "header read follows the last read";
    for c: BufferId do
      n.before[b][c] := false;
    end;
    undefine n.picked;
    n.draining := b;
    index := 0;
  else
    b := s.draining;
    index := s.next_read;
  end;
  n.next_read := index;

  rows := HeaderRows(b);
  if index < rows then
    if exists k: Bank do Queued(s.descriptor_queue[k], b) end then
      cover true "header read waits on a queued descriptor write";
      return;
    end;
    n.read.kind := Header;
    n.read.index := index;
  else
    slot := index - rows;
    if Queued(s.payload_queue[PayloadBank(b, slot)], b) then
      return;
    end;
    n.read.kind := Payload;
    n.read.index := slot;
  end;
  n.read.buffer := b;
  n.read.last := index + 1 = rows + s.buffers[b].fill;

  if n.read.last then
    Release(n, b);
  else
    n.next_read := index + 1;
  end;
end;

-- ARBITER
procedure Arbiter(var n: Block);
var
  none: boolean;
begin
  for b: BufferId do
    n.eligible[b] := Eligible(b);
  end;

  if !isundefined(s.picked) then
    return;
  end;
  for b: BufferId do
    if s.eligible[b] & !(exists c: BufferId do c != b & s.older[b][c] & s.eligible[c] end) then
      switch s.buffers[b].state
      case Closed:
        n.buffers[b].state := Picked;
      else
        error "pick of a buffer that is not closed";
      end;
      assert isundefined(n.picked) "two picks in one cycle";
      cover !isundefined(s.draining) "pick while a batch drains";
      n.picked := b;
      for c: BufferId do
        n.older[c][b] := false;
      end;
    end;
  end;
end;

procedure Epochs(var n: Block);
begin
  if s.oldest != s.current & !(exists b: BufferId do Unpicked(b) & s.buffers[b].epoch = s.oldest end) then
    n.oldest := (n.oldest + 1) % EPOCHS;
    n.span := n.span - 1;
  end;

  -- Only equality of epochs matters, so the numbers are turned to put the
  -- oldest at 0. A wrap then shows in span.
  for b: BufferId do
    if n.buffers[b].state != Free then
      n.buffers[b].epoch := (n.buffers[b].epoch + EPOCHS - n.oldest) % EPOCHS;
    end;
  end;
  n.current := (n.current + EPOCHS - n.oldest) % EPOCHS;
  n.oldest := 0;
end;

-- DRY LINK
procedure DryLink(var n: Block);
begin
  if !WantsBuffer() | (exists c: BufferId do s.eligible[c] end) |
     !isundefined(s.picked) | ReadsLeft() > DRY_READS then
    return;
  end;
  for b: BufferId do
    if OldestFilling(b) & n.buffers[b].state = Filling then
      cover true "dry link closes the oldest filling buffer";
      Close(n, b);
    end;
  end;
end;

-- CYCLE
procedure Cycle(input: Input);
var
  n: Block;
begin
  n := s;
  undefine n.payload_write;
  undefine n.descriptor_write;

  Banks(n);
  LaneWrite(n);

  -- Ingress
  if s.ingress.held = First then
    n.ingress.held := None;
    FirstBeat(n, s.ingress.dest, s.ingress.fence, s.ingress.length, input.choice);
  elsif s.ingress.held = Next then
    n.ingress.held := None;
    NextBeat(n);
  elsif input.first then
    FirstBeat(n, input.dest, input.fence, input.length, input.choice);
  elsif input.next then
    NextBeat(n);
  elsif input.map then
    Fence(n);
  end;
  if n.ingress.held != First then
    undefine n.ingress.dest;
    undefine n.ingress.fence;
    undefine n.ingress.length;
  end;

  DryLink(n);
  Arbiter(n);
  Drain(n);
  Epochs(n);

  for b: BufferId do
    if n.buffers[b].state = Free & (isundefined(n.read.buffer) | n.read.buffer != b) then
      undefine n.buffers[b].beat_written;
      undefine n.buffers[b].word_written;
    end;
  end;
  s := n;
end;

-- INPUTS
ruleset d: Dest; fence: boolean; length: Length; choice: BufferId do
  rule "cycle with a first beat"
    s.ingress.held = None & !s.ingress.body &
    (Opens(d, fence, length) -> s.buffers[choice].state = Free) &
    (!Opens(d, fence, length) -> choice = 0)
  ==>
  var
    input: Input;
  begin
    input.first := true;
    input.next := false;
    input.map := false;
    input.dest := d;
    input.fence := fence;
    input.length := length;
    input.choice := choice;
    Cycle(input);
  end;
end;

ruleset beat: 0..2; choice: BufferId do
  rule "cycle without a first beat"
    (beat = 1 -> (s.ingress.body & s.ingress.held = None)) &
    (beat = 2 -> (!s.ingress.body & s.ingress.held = None)) &
    (s.ingress.held = First & Opens(s.ingress.dest, s.ingress.fence, s.ingress.length) ->
       s.buffers[choice].state = Free) &
    (!(s.ingress.held = First & Opens(s.ingress.dest, s.ingress.fence, s.ingress.length)) ->
       choice = 0)
  ==>
  var
    input: Input;
  begin
    undefine input;
    input.first := false;
    input.next := beat = 1;
    input.map := beat = 2;
    input.choice := choice;
    Cycle(input);
  end;
end;

-- EVENTS
-- Age closes and link resets are applied at a cycle boundary, on the state
-- that the last edge registered.
ruleset b: BufferId do
  rule "oldest filling buffer reaches the timeout"
    s.events & OldestFilling(b)
  ==>
  begin
    cover s.ingress.body & s.ingress.buffer = b "age close inside a message";
    Close(s, b);
  end;
end;

-- Reads in flight when the link reset is seen belong to a batch that the
-- link side has dropped, so they are cancelled with it.
rule "link reset reaches the core"
  s.events & !s.flushing &
  (!isundefined(s.draining) | !isundefined(s.read.buffer) | !isundefined(s.data.buffer))
==>
begin
  s.flushing := true;
  s.in_batch := false;
  undefine s.read;
  undefine s.data;
  if !isundefined(s.draining) then
    cover s.next_read > 0 "link reset ends a batch part way";
    Release(s, s.draining);
  end;
end;

rule "link side confirms the flush"
  s.flushing
==>
begin
  s.flushing := false;
end;

-- START
ruleset events: boolean do
  startstate "empty"
  begin
    undefine s;
    for b: BufferId do
      s.buffers[b].state := Free;
      s.eligible[b] := false;
      for c: BufferId do
        s.older[b][c] := false;
        s.before[b][c] := false;
      end;
    end;
    for d: Dest do
      s.held[d] := 0;
    end;
    s.ingress.body := false;
    s.ingress.held := None;
    s.current := 0;
    s.oldest := 0;
    s.opened := false;
    s.span := 0;
    for k: Bank do
      s.payload_queue[k].count := 0;
      s.descriptor_queue[k].count := 0;
    end;
    s.flushing := false;
    s.in_batch := false;
    s.events := events;
  end;
end;

-- OWNERSHIP
invariant "destination table counts its buffers"
  forall d: Dest do s.held[d] = Holding(d) end;

invariant "filling table points at the filling buffer"
  forall b: BufferId do
    s.buffers[b].state = Filling -> s.filling[s.buffers[b].dest] = b
  end;

invariant "free buffer has no write in flight"
  forall b: BufferId do
    s.buffers[b].state = Free ->
      ((isundefined(s.payload_write.buffer) | s.payload_write.buffer != b) &
       (isundefined(s.descriptor_write.buffer) | s.descriptor_write.buffer != b))
  end;

-- DATA
invariant "picked batch holds every reserved beat"
  forall b: BufferId do
    (s.buffers[b].state = Picked | s.buffers[b].state = Draining) -> s.buffers[b].written = s.buffers[b].fill
  end;

-- EPOCHS
invariant "outstanding epochs fit the count"
  s.span < EPOCHS & s.current = s.span;

cover "every epoch number outstanding"
  s.span = EPOCHS - 1;
