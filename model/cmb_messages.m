-- SIZES
const
  DESTS: 3;
  BUFFERS: 3;
  DEPTH: 3;                      -- beats per buffer
  LONG: 2;                       -- beats in a long message
  EPOCHS: 4;                     -- epoch numbers, compared modulo this
  GENERATIONS: 11;               -- ghost fence generations, BUFFERS x DEPTH + 2

-- TYPES
type
  Dest: scalarset(DESTS);
  BufferId: scalarset(BUFFERS);
  Beats: 0..DEPTH;
  Length: 1..LONG;
  Slot: 0..DEPTH - 1;
  Epoch: 0..EPOCHS - 1;
  Rank: 0..2 * DEPTH;
  Generation: 0..GENERATIONS - 1;

  BufferState: enum { Free, Filling, Closed, Picked, Draining };

  Message: record
    length: Length;
    beats: 0..LONG;              -- beats accepted so far
    rank: Rank;                  -- place among messages of its destination in the block
    generation: Generation;      -- fences accepted ahead of it
  end;

  Buffer: record
    state: BufferState;
    dest: Dest;
    fill: Beats;                 -- beats reserved
    written: Beats;              -- beats accepted
    epoch: Epoch;
    count: 0..DEPTH;
    messages: array [Slot] of Message;
  end;

  IngressPhase: enum { Idle, Held, Body };

  Ingress: record
    phase: IngressPhase;
    dest: Dest;
    fence: boolean;
    length: Length;
    buffer: BufferId;
    slot: Slot;
    left: 0..LONG;
  end;

-- STATE
var
  buffers: array [BufferId] of Buffer;
  older: array [BufferId] of array [BufferId] of boolean;  -- older[b][c]: c is older than b
  held: array [Dest] of 0..2;
  filling: array [Dest] of BufferId;
  ingress: Ingress;

  current: Epoch;
  oldest: Epoch;
  opened: boolean;               -- a buffer has opened in the current epoch
  span: 0..2 * EPOCHS;           -- current minus oldest, not wrapped

  picked: BufferId;
  draining: BufferId;

  fill_limit: Beats;
  timeout_on: boolean;

  in_flight: array [Dest] of Rank;
  generation: Generation;
  generation_used: boolean;

-- TABLE LOOKUPS
function Unpicked(b: BufferId): boolean;
begin
  return buffers[b].state = Filling | buffers[b].state = Closed;
end;

function Eligible(b: BufferId): boolean;
begin
  if buffers[b].state != Closed then
    return false;
  end;
  if buffers[b].written != buffers[b].fill | buffers[b].epoch != oldest then
    return false;
  end;
  for c: BufferId do
    if c != b & older[b][c] & buffers[c].state = Closed & buffers[c].dest = buffers[b].dest then
      return false;
    end;
  end;
  return true;
end;

function AnyEligible(): boolean;
begin
  return exists b: BufferId do Eligible(b) end;
end;

function OldestFilling(b: BufferId): boolean;
begin
  if buffers[b].state != Filling then
    return false;
  end;
  return !(exists c: BufferId do c != b & older[b][c] & buffers[c].state = Filling end);
end;

function FreeBuffer(): boolean;
begin
  return exists b: BufferId do buffers[b].state = Free end;
end;

function NeedsNew(d: Dest; fence: boolean; length: Length): boolean;
begin
  if fence | isundefined(filling[d]) then
    return true;
  end;
  return buffers[filling[d]].fill + length > DEPTH;
end;

function Holding(d: Dest): 0..BUFFERS;
var
  n: 0..BUFFERS;
begin
  n := 0;
  for b: BufferId do
    if buffers[b].state != Free & buffers[b].dest = d then
      n := n + 1;
    end;
  end;
  return n;
end;

function Balanced(b: BufferId): boolean;
var
  fill: 0..DEPTH * LONG;
  written: 0..DEPTH * LONG;
begin
  fill := 0;
  written := 0;
  for s: Slot do
    if s < buffers[b].count then
      fill := fill + buffers[b].messages[s].length;
      written := written + buffers[b].messages[s].beats;
    end;
  end;
  return fill = buffers[b].fill & written = buffers[b].written;
end;

function Live(b: BufferId; s: Slot): boolean;
begin
  if buffers[b].state = Free | s >= buffers[b].count then
    return false;
  end;
  return !isundefined(buffers[b].messages[s].length);
end;

-- EPOCHS
procedure SettleOldest();
begin
  while oldest != current & !(exists b: BufferId do Unpicked(b) & buffers[b].epoch = oldest end) do
    oldest := (oldest + 1) % EPOCHS;
    span := span - 1;
  end;

  -- Only equality of epochs matters, so the numbers are turned to put the
  -- oldest at 0. A wrap then shows in span.
  for b: BufferId do
    if buffers[b].state != Free then
      buffers[b].epoch := (buffers[b].epoch + EPOCHS - oldest) % EPOCHS;
    end;
  end;
  current := (current + EPOCHS - oldest) % EPOCHS;
  oldest := 0;
end;

-- CLOSE
procedure Close(b: BufferId);
begin
  assert buffers[b].state = Filling "close of a buffer that is not filling";
  buffers[b].state := Closed;
  assert filling[buffers[b].dest] = b "destination table lost its filling buffer";
  undefine filling[buffers[b].dest];
end;

procedure Fence();
begin
  for b: BufferId do
    if buffers[b].state = Filling then
      Close(b);
    end;
  end;

  if opened then
    current := (current + 1) % EPOCHS;
    span := span + 1;
    opened := false;
  end;

  if generation_used then
    generation := generation + 1;
    generation_used := false;
  end;

  SettleOldest();
end;

-- Seen by the assembler on every cycle that the message waits, so both
-- actions must leave the state alone when repeated.
procedure FirstSight(d: Dest; fence: boolean; length: Length);
begin
  if fence then
    Fence();
  end;
  if !isundefined(filling[d]) then
    if buffers[filling[d]].fill + length > DEPTH then
      Close(filling[d]);
    end;
  end;
end;

-- RESERVE
procedure Reserve(b: BufferId; length: Length);
var
  slot: Slot;
begin
  assert buffers[b].state = Filling "reservation in a buffer that is not filling";
  assert buffers[b].fill + length <= DEPTH "reservation past the buffer depth";
  assert buffers[b].count < DEPTH "more messages than descriptor words";

  slot := buffers[b].count;
  buffers[b].count := slot + 1;
  buffers[b].fill := buffers[b].fill + length;
  buffers[b].written := buffers[b].written + 1;
  buffers[b].messages[slot].length := length;
  buffers[b].messages[slot].beats := 1;
  buffers[b].messages[slot].rank := in_flight[buffers[b].dest];
  buffers[b].messages[slot].generation := generation;
  in_flight[buffers[b].dest] := in_flight[buffers[b].dest] + 1;
  generation_used := true;

  if length > 1 then
    ingress.phase := Body;
    ingress.buffer := b;
    ingress.slot := slot;
    ingress.left := length - 1;
  else
    undefine ingress;
    ingress.phase := Idle;
  end;

  if buffers[b].fill >= fill_limit then
    Close(b);
  end;
end;

procedure Open(b: BufferId; d: Dest);
begin
  assert buffers[b].state = Free "open of a buffer that is not free";
  assert held[d] < 2 "destination takes a third buffer";
  assert isundefined(filling[d]) "destination takes a second filling buffer";

  -- The column is cleared as well. A buffer opened while this one was picked
  -- but not yet drained still has its bit set, and would otherwise see the
  -- reopened buffer as older than itself.
  for c: BufferId do
    older[b][c] := c != b & buffers[c].state != Free;
    older[c][b] := false;
  end;

  buffers[b].state := Filling;
  buffers[b].dest := d;
  buffers[b].fill := 0;
  buffers[b].written := 0;
  buffers[b].count := 0;
  buffers[b].epoch := current;
  held[d] := held[d] + 1;
  filling[d] := b;
  opened := true;
end;

-- GHOST ORDER
procedure Forget(d: Dest; rank: Rank);
begin
  for b: BufferId do
    for s: Slot do
      if Live(b, s) then
        if buffers[b].dest = d & buffers[b].messages[s].rank > rank then
          buffers[b].messages[s].rank := buffers[b].messages[s].rank - 1;
        end;
      end;
    end;
  end;
  in_flight[d] := in_flight[d] - 1;
end;

procedure Renumber();
var
  low: Generation;
  any: boolean;
begin
  low := GENERATIONS - 1;
  any := false;
  for b: BufferId do
    for s: Slot do
      if Live(b, s) then
        any := true;
        if buffers[b].messages[s].generation < low then
          low := buffers[b].messages[s].generation;
        end;
      end;
    end;
  end;

  if !any then
    generation := 0;
    generation_used := false;
    return;
  end;

  for b: BufferId do
    for s: Slot do
      if Live(b, s) then
        buffers[b].messages[s].generation := buffers[b].messages[s].generation - low;
      end;
    end;
  end;
  generation := generation - low;
end;

-- RELEASE
procedure Release(b: BufferId; delivered: boolean);
var
  d: Dest;
begin
  d := buffers[b].dest;

  for s: Slot do
    if s < buffers[b].count then
      alias m: buffers[b].messages[s] do
        if delivered then
          assert m.beats = m.length "message leaves without all its beats";
          assert m.rank = 0 "message leaves ahead of an older one to its destination";
          assert !(exists c: BufferId do
                     exists t: Slot do
                       Live(c, t) & (c != b | t > s) &
                       buffers[c].messages[t].generation < m.generation
                     end
                   end) "message leaves ahead of one accepted before a fence";
        end;
        Forget(d, m.rank);
        undefine m;
      end;
    end;
  end;

  for c: BufferId do
    older[b][c] := false;
  end;

  undefine buffers[b];
  buffers[b].state := Free;
  held[d] := held[d] - 1;
  undefine draining;
  Renumber();
end;

-- INGRESS
ruleset d: Dest; fence: boolean; length: Length do

  rule "message joins its filling buffer"
    ingress.phase = Idle & !NeedsNew(d, fence, length)
  ==>
  begin
    Reserve(filling[d], length);
  end;

  ruleset b: BufferId do
    rule "message opens a buffer"
      ingress.phase = Idle & NeedsNew(d, fence, length) & buffers[b].state = Free & held[d] < 2
    ==>
    begin
      FirstSight(d, fence, length);
      Open(b, d);
      Reserve(b, length);
    end;
  end;

  rule "message waits for a buffer"
    ingress.phase = Idle & NeedsNew(d, fence, length) & (held[d] = 2 | !FreeBuffer())
  ==>
  begin
    cover held[d] = 2 "message waits, its destination holds two buffers";
    cover held[d] < 2 "message waits, no free buffer";
    cover fence "fenced message waits for a buffer";
    FirstSight(d, fence, length);
    ingress.phase := Held;
    ingress.dest := d;
    ingress.fence := fence;
    ingress.length := length;
  end;

end;

ruleset b: BufferId do
  rule "waiting message opens a buffer"
    ingress.phase = Held & buffers[b].state = Free & held[ingress.dest] < 2
  ==>
  var
    d: Dest;
    fence: boolean;
    length: Length;
  begin
    d := ingress.dest;
    fence := ingress.fence;
    length := ingress.length;
    FirstSight(d, fence, length);
    Open(b, d);
    Reserve(b, length);
  end;
end;

rule "next beat of a message"
  ingress.phase = Body
==>
begin
  alias buffer: buffers[ingress.buffer] do
    switch buffer.state
    case Filling, Closed:
      assert buffer.written < buffer.fill "beat past the reservation";
      buffer.written := buffer.written + 1;
      buffer.messages[ingress.slot].beats := buffer.messages[ingress.slot].beats + 1;
    case Picked:
      error "beat for a picked buffer";
    case Draining:
      error "beat for a draining buffer";
    else
      error "beat for a free buffer";
    end;
  end;

  ingress.left := ingress.left - 1;
  if ingress.left = 0 then
    undefine ingress;
    ingress.phase := Idle;
  end;
end;

rule "destination map write"
  ingress.phase = Idle
==>
begin
  Fence();
end;

-- CLOSES
ruleset b: BufferId do
  rule "close on age"
    timeout_on & OldestFilling(b)
  ==>
  begin
    cover ingress.phase = Body & ingress.buffer = b "age close inside a message";
    Close(b);
  end;

  -- The drain is abstracted to one step, so it always has fewer than five
  -- reads left here.
  rule "close on a dry link"
    ingress.phase = Held & OldestFilling(b) & !AnyEligible() & isundefined(picked)
  ==>
  begin
    cover true "dry link closes the oldest filling buffer";
    Close(b);
  end;
end;

-- ARBITER AND DRAIN
ruleset b: BufferId do
  rule "pick"
    isundefined(picked) & Eligible(b) &
    !(exists c: BufferId do c != b & older[b][c] & Eligible(c) end)
  ==>
  begin
    switch buffers[b].state
    case Closed:
      buffers[b].state := Picked;
    else
      error "pick of a buffer that is not closed";
    end;
    for c: BufferId do
      older[c][b] := false;
    end;
    picked := b;
    SettleOldest();
  end;
end;

rule "drain takes the picked batch"
  !isundefined(picked) & isundefined(draining)
==>
begin
  switch buffers[picked].state
  case Picked:
    buffers[picked].state := Draining;
  else
    error "drain takes a buffer that is not picked";
  end;
  draining := picked;
  undefine picked;
end;

rule "last read of the batch"
  !isundefined(draining)
==>
begin
  assert buffers[draining].state = Draining "last read of a buffer that is not draining";
  Release(draining, true);
end;

rule "link reset ends the batch"
  !isundefined(draining)
==>
begin
  cover !isundefined(picked) "link reset while a batch is picked ahead";
  Release(draining, false);
end;

-- START
ruleset limit: DEPTH - 1..DEPTH; timeout: boolean do
  startstate "empty"
  begin
    undefine buffers;
    for b: BufferId do
      buffers[b].state := Free;
      for c: BufferId do
        older[b][c] := false;
      end;
    end;
    for d: Dest do
      held[d] := 0;
      in_flight[d] := 0;
    end;
    undefine filling;
    undefine ingress;
    ingress.phase := Idle;
    current := 0;
    oldest := 0;
    opened := false;
    span := 0;
    undefine picked;
    undefine draining;
    fill_limit := limit;
    timeout_on := timeout;
    generation := 0;
    generation_used := false;
  end;
end;

-- OWNERSHIP
invariant "destination table counts its buffers"
  forall d: Dest do held[d] = Holding(d) end;

invariant "one filling buffer per destination"
  forall b: BufferId do
    buffers[b].state = Filling -> filling[buffers[b].dest] = b
  end;

invariant "filling table points at a filling buffer"
  forall d: Dest do
    !isundefined(filling[d]) -> (buffers[filling[d]].state = Filling & buffers[filling[d]].dest = d)
  end;

invariant "picked and draining are distinct"
  (!isundefined(picked) & !isundefined(draining)) -> picked != draining;

-- DATA
invariant "reservation covers the messages"
  forall b: BufferId do
    buffers[b].state != Free -> Balanced(b)
  end;

invariant "a picked batch holds every reserved beat"
  forall b: BufferId do
    (buffers[b].state = Picked | buffers[b].state = Draining) -> buffers[b].written = buffers[b].fill
  end;

-- EPOCHS
invariant "outstanding epochs fit the count"
  span < EPOCHS & (current + EPOCHS - oldest) % EPOCHS = span;

invariant "every epoch behind the current one has an unpicked buffer"
  forall k: 1..EPOCHS - 1 do
    k < span -> exists b: BufferId do Unpicked(b) & buffers[b].epoch = (oldest + k) % EPOCHS end
  end;

cover "every epoch number outstanding"
  span = EPOCHS - 1;

-- PROGRESS
liveness "the block can empty"
  forall b: BufferId do buffers[b].state = Free end;
