-- CIB record path and decision

const
  LANES: 2;
  BUFFER_WORDS: 4;
  POINTERS: 8;
  PACKET_WORDS: 2;
  LANE_PACKETS: 4;
  OTHER_LANE_PACKETS: 1;
  FIFO_DEPTH: 2;
  CREDITS: 2;
  QUEUE_DEPTH: 5;
  TICKETS: 8;
  GUARDED_BYPASS: true;
  DRAIN_CYCLES: 40;

type
  Lane: 0..LANES-1;
  Pointer: 0..POINTERS-1;
  Word: 0..BUFFER_WORDS-1;
  Ticket: 0..TICKETS-1;
  Event: enum { IDLE, START, DATA, CLOSE };

  Rec: record
    ticket: Ticket;
    start_ptr: Pointer;
    end_ptr: Pointer;
  end;

  -- Ghost owner of one buffer word
  Slot: record
    held: boolean;
    read: boolean;
    ticket: Ticket;
  end;

  LaneState: record
    open: boolean;
    truncated: boolean;
    words: 0..PACKET_WORDS;
    packet: Rec;
    write_ptr: Pointer;
    free_ptr: Pointer;
    release_count: 0..2;
    credit_count: 0..2;
    packets: 0..LANE_PACKETS;
    credits: 0..CREDITS;
    fifo: array[0..FIFO_DEPTH-1] of Rec;
    fifo_count: 0..FIFO_DEPTH;
    read_busy: boolean;
    read_data: Rec;
    out_valid: boolean;
    out_rec: Rec;
    ord_valid: boolean;
    ord_ticket: Ticket;
    buffer: array[Word] of Slot;
  end;

  Entry: record
    lane: Lane;
    ticket: Ticket;
  end;

  Current: record
    valid: boolean;
    lane: Lane;
    remaining: 0..PACKET_WORDS;
    read_ptr: Pointer;
    rec: Rec;
  end;

  TopState: record
    ord_valid: array[Lane] of boolean;
    ord_ticket: array[Lane] of Ticket;
    queue: array[0..QUEUE_DEPTH-1] of Entry;
    queue_count: 0..QUEUE_DEPTH;
    prefetch: array[Lane] of array[0..CREDITS-1] of Rec;
    prefetch_count: array[Lane] of 0..CREDITS;
    current: Current;
    free_ptr: array[Lane] of Pointer;
    release_out: array[Lane] of 0..2;
    credit_out: array[Lane] of 0..2;
  end;

  Lanes: array[Lane] of LaneState;
  Events: array[Lane] of Event;

  System: record
    lane: Lanes;
    top: TopState;
    next_ticket: Ticket;
    expected_ticket: Ticket;
  end;

var
  s: System;

function Distance(origin: Pointer; target: Pointer): 0..POINTERS-1;
begin
  return (target + POINTERS - origin) % POINTERS;
end;

-- Lane 0 holds enough packets to use its record FIFO. Lane 1 holds one,
-- which is enough to take the queue head and to tie with lane 0.
function Admits(l: Lane): 0..LANE_PACKETS;
begin
  return l = 0 ? LANE_PACKETS : OTHER_LANE_PACKETS;
end;

function Legal(sys: System; l: Lane; e: Event): boolean;
begin
  switch e
  case IDLE:
    return true;
  case START:
    return !sys.lane[l].open & sys.lane[l].packets < Admits(l);
  case DATA:
    return sys.lane[l].open & sys.lane[l].words < PACKET_WORDS;
  case CLOSE:
    return sys.lane[l].open;
  end;
end;

-- Read one word for the current packet
procedure SendRead(var sys: System; l: Lane; p: Pointer; t: Ticket);
var w: Word;
begin
  w := p % BUFFER_WORDS;
  assert sys.lane[l].buffer[w].held & !sys.lane[l].buffer[w].read "read of a word that holds no unread data";
  assert sys.lane[l].buffer[w].ticket = t "read of another packet's word";
  sys.lane[l].buffer[w].read := true;
end;

-- Free the finished packet's words
procedure Release(var sys: System; l: Lane; r: Rec);
var p: Pointer;
begin
  assert sys.top.free_ptr[l] = r.start_ptr "free pointer skips or moves back";
  assert Distance(r.start_ptr, r.end_ptr) <= Distance(r.start_ptr, sys.lane[l].write_ptr) "free pointer passes the write pointer";
  p := r.start_ptr;
  while p != r.end_ptr do
    assert sys.lane[l].buffer[p % BUFFER_WORDS].held & sys.lane[l].buffer[p % BUFFER_WORDS].read
      & sys.lane[l].buffer[p % BUFFER_WORDS].ticket = r.ticket "unread word freed";
    sys.lane[l].buffer[p % BUFFER_WORDS].held := false;
    undefine sys.lane[l].buffer[p % BUFFER_WORDS].read;
    undefine sys.lane[l].buffer[p % BUFFER_WORDS].ticket;
    p := (p + 1) % POINTERS;
  end;
  sys.top.free_ptr[l] := r.end_ptr;
  sys.top.release_out[l] := 1;
end;

procedure LaneCycle(var sys: System; l: Lane; e: Event; was: LaneState; was_top: TopState);
var
  credits: 0..CREDITS+2;
  closing: boolean;
  done: Rec;
  bypass: boolean;
  issue: boolean;
  w: Word;
begin
  -- Take the top's registers across the link
  assert Distance(was.free_ptr, was_top.free_ptr[l]) <= Distance(was.free_ptr, was.write_ptr) "free pointer moves back";
  sys.lane[l].free_ptr := was_top.free_ptr[l];
  sys.lane[l].release_count := was_top.release_out[l];
  sys.lane[l].credit_count := was_top.credit_out[l];

  -- Count packets and credits
  assert was.release_count <= was.packets "release with no packet held";
  sys.lane[l].packets := was.packets - was.release_count;
  credits := was.credits + was.credit_count;
  assert credits <= CREDITS "credit returned that was never taken";

  -- Follow the ingress stream
  sys.lane[l].ord_valid := false;
  closing := false;
  switch e
  case START:
    sys.lane[l].open := true;
    sys.lane[l].truncated := false;
    sys.lane[l].words := 0;
    sys.lane[l].packet.ticket := sys.next_ticket;
    sys.lane[l].packet.start_ptr := was.write_ptr;
    sys.lane[l].ord_valid := true;
    sys.lane[l].ord_ticket := sys.next_ticket;
    sys.next_ticket := (sys.next_ticket + 1) % TICKETS;
    sys.lane[l].packets := sys.lane[l].packets + 1;
  case DATA:
    sys.lane[l].words := was.words + 1;
    if !was.truncated & Distance(was.free_ptr, was.write_ptr) < BUFFER_WORDS then
      w := was.write_ptr % BUFFER_WORDS;
      assert !sys.lane[l].buffer[w].held "word written while allocated";
      sys.lane[l].buffer[w].held := true;
      sys.lane[l].buffer[w].read := false;
      sys.lane[l].buffer[w].ticket := was.packet.ticket;
      sys.lane[l].write_ptr := (was.write_ptr + 1) % POINTERS;
    else
      sys.lane[l].truncated := true;
    end;
  case CLOSE:
    closing := true;
    done := was.packet;
    done.end_ptr := was.write_ptr;
    sys.lane[l].open := false;
  end;

  -- Choose bypass or FIFO for a closing record
  bypass := closing & was.fifo_count = 0 & was.credits > 0 & (!was.read_busy | !GUARDED_BYPASS);
  issue := was.fifo_count > 0 & was.credits > 0 & !(was.read_busy & bypass);

  -- Load the output register
  if bypass then
    sys.lane[l].out_valid := true;
    sys.lane[l].out_rec := done;
  elsif was.read_busy then
    sys.lane[l].out_valid := true;
    sys.lane[l].out_rec := was.read_data;
  else
    sys.lane[l].out_valid := false;
  end;

  -- Without the guard the read data waits in the macro output for a cycle.
  if issue then
    sys.lane[l].read_busy := true;
    sys.lane[l].read_data := was.fifo[0];
    for i := 0 to FIFO_DEPTH-2 do
      sys.lane[l].fifo[i] := was.fifo[i+1];
    end;
    sys.lane[l].fifo_count := was.fifo_count - 1;
  elsif !(was.read_busy & bypass) then
    sys.lane[l].read_busy := false;
  end;

  -- Write the FIFO
  if closing & !bypass then
    assert sys.lane[l].fifo_count < FIFO_DEPTH "record FIFO overflow";
    sys.lane[l].fifo[sys.lane[l].fifo_count] := done;
    sys.lane[l].fifo_count := sys.lane[l].fifo_count + 1;
  end;

  -- Spend a credit per record sent
  if bypass | issue then
    credits := credits - 1;
  end;
  sys.lane[l].credits := credits;
end;

procedure TopCycle(var sys: System; stall: boolean; was_lane: Lanes; was: TopState);
var
  l: Lane;
  r: Rec;
  words: 0..POINTERS-1;
begin
  for k: Lane do
    sys.top.release_out[k] := 0;
    sys.top.credit_out[k] := 0;
  end;

  -- Send the next read or release and decide
  if was.current.valid & was.current.remaining > 0 then
    if !stall then
      SendRead(sys, was.current.lane, was.current.read_ptr, was.current.rec.ticket);
      sys.top.current.read_ptr := (was.current.read_ptr + 1) % POINTERS;
      sys.top.current.remaining := was.current.remaining - 1;
    end;
  else
    if was.current.valid then
      Release(sys, was.current.lane, was.current.rec);
    end;
    sys.top.current.valid := false;
    if !stall & was.queue_count > 0 then
      l := was.queue[0].lane;
      if was.prefetch_count[l] > 0 then
        r := was.prefetch[l][0];
        assert r.ticket = was.queue[0].ticket "record paired with another packet";
        assert r.ticket = sys.expected_ticket "packet out of arrival order";
        sys.expected_ticket := (sys.expected_ticket + 1) % TICKETS;

        -- Pop the queue head and the lane's first record
        for i := 0 to QUEUE_DEPTH-2 do
          sys.top.queue[i] := was.queue[i+1];
        end;
        sys.top.queue_count := was.queue_count - 1;
        for i := 0 to CREDITS-2 do
          sys.top.prefetch[l][i] := was.prefetch[l][i+1];
        end;
        sys.top.prefetch_count[l] := was.prefetch_count[l] - 1;
        sys.top.credit_out[l] := 1;

        -- Load the read pointer and send the first read
        words := Distance(r.start_ptr, r.end_ptr);
        assert words <= PACKET_WORDS "record longer than any packet";
        sys.top.current.valid := true;
        sys.top.current.lane := l;
        sys.top.current.rec := r;
        if words > 0 then
          SendRead(sys, l, r.start_ptr, r.ticket);
          sys.top.current.read_ptr := (r.start_ptr + 1) % POINTERS;
          sys.top.current.remaining := words - 1;
        else
          sys.top.current.remaining := 0;
        end;
      end;
    end;
  end;

  -- Take records into the prefetch
  for k: Lane do
    if was_lane[k].out_valid then
      assert sys.top.prefetch_count[k] < CREDITS "record arrives with no prefetch entry free";
      sys.top.prefetch[k][sys.top.prefetch_count[k]] := was_lane[k].out_rec;
      sys.top.prefetch_count[k] := sys.top.prefetch_count[k] + 1;
    end;
  end;

  -- Write the queue lowest port first
  for k: Lane do
    if was.ord_valid[k] then
      assert sys.top.queue_count < QUEUE_DEPTH "order queue overflow";
      sys.top.queue[sys.top.queue_count].lane := k;
      sys.top.queue[sys.top.queue_count].ticket := was.ord_ticket[k];
      sys.top.queue_count := sys.top.queue_count + 1;
    end;
    sys.top.ord_valid[k] := was_lane[k].ord_valid;
    if was_lane[k].ord_valid then
      sys.top.ord_ticket[k] := was_lane[k].ord_ticket;
    end;
  end;
end;

-- Clear fields that hold no data
procedure Normalize(var sys: System);
begin
  for l: Lane do
    if !sys.lane[l].open then
      undefine sys.lane[l].truncated;
      undefine sys.lane[l].words;
      undefine sys.lane[l].packet;
    end;
    undefine sys.lane[l].packet.end_ptr;
    for i := 0 to FIFO_DEPTH-1 do
      if i >= sys.lane[l].fifo_count then
        undefine sys.lane[l].fifo[i];
      end;
    end;
    if !sys.lane[l].read_busy then
      undefine sys.lane[l].read_data;
    end;
    if !sys.lane[l].out_valid then
      undefine sys.lane[l].out_rec;
    end;
    if !sys.lane[l].ord_valid then
      undefine sys.lane[l].ord_ticket;
    end;
    if !sys.top.ord_valid[l] then
      undefine sys.top.ord_ticket[l];
    end;
    for i := 0 to CREDITS-1 do
      if i >= sys.top.prefetch_count[l] then
        undefine sys.top.prefetch[l][i];
      end;
    end;
  end;
  for i := 0 to QUEUE_DEPTH-1 do
    if i >= sys.top.queue_count then
      undefine sys.top.queue[i];
    end;
  end;
  if !sys.top.current.valid then
    undefine sys.top.current.lane;
    undefine sys.top.current.remaining;
    undefine sys.top.current.read_ptr;
    undefine sys.top.current.rec;
  elsif sys.top.current.remaining = 0 then
    undefine sys.top.current.read_ptr;
  end;
end;

-- Shift pointers and tickets to a canonical origin
procedure MovePointer(var p: Pointer; d: Pointer);
begin
  if !isundefined(p) then
    p := (p + POINTERS - d) % POINTERS;
  end;
end;

procedure MoveTicket(var t: Ticket; d: Ticket);
begin
  if !isundefined(t) then
    t := (t + TICKETS - d) % TICKETS;
  end;
end;

procedure MoveRec(var r: Rec; dp: Pointer; dt: Ticket);
begin
  MovePointer(r.start_ptr, dp);
  MovePointer(r.end_ptr, dp);
  MoveTicket(r.ticket, dt);
end;

-- Only distances between pointers and between tickets matter, so every
-- lane is rotated to put the top's free pointer at 0 and every ticket is
-- counted from the next one expected. This removes the rotations from the
-- state space.
procedure Canonicalize(var sys: System);
var
  dp: Pointer;
  dt: Ticket;
  shift: Word;
  buffer: array[Word] of Slot;
begin
  dt := sys.expected_ticket;
  for l: Lane do
    dp := sys.top.free_ptr[l];
    MoveRec(sys.lane[l].packet, dp, dt);
    MovePointer(sys.lane[l].write_ptr, dp);
    MovePointer(sys.lane[l].free_ptr, dp);
    for i := 0 to FIFO_DEPTH-1 do
      MoveRec(sys.lane[l].fifo[i], dp, dt);
    end;
    MoveRec(sys.lane[l].read_data, dp, dt);
    MoveRec(sys.lane[l].out_rec, dp, dt);
    MoveTicket(sys.lane[l].ord_ticket, dt);
    MoveTicket(sys.top.ord_ticket[l], dt);
    for i := 0 to CREDITS-1 do
      MoveRec(sys.top.prefetch[l][i], dp, dt);
    end;
    MovePointer(sys.top.free_ptr[l], dp);
    if sys.top.current.valid then
      if sys.top.current.lane = l then
        MoveRec(sys.top.current.rec, dp, dt);
        MovePointer(sys.top.current.read_ptr, dp);
      end;
    end;
    shift := dp % BUFFER_WORDS;
    for w: Word do
      buffer[w] := sys.lane[l].buffer[(w + shift) % BUFFER_WORDS];
      MoveTicket(buffer[w].ticket, dt);
    end;
    sys.lane[l].buffer := buffer;
  end;
  for i := 0 to QUEUE_DEPTH-1 do
    MoveTicket(sys.top.queue[i].ticket, dt);
  end;
  MoveTicket(sys.next_ticket, dt);
  MoveTicket(sys.expected_ticket, dt);
end;

-- Advance the whole block by one clock edge
procedure Cycle(var sys: System; e: Events; stall: boolean);
var
  was_lane: Lanes;
  was_top: TopState;
begin
  was_lane := sys.lane;
  was_top := sys.top;
  for l: Lane do
    LaneCycle(sys, l, e[l], was_lane[l], was_top);
  end;
  TopCycle(sys, stall, was_lane, was_top);
  Normalize(sys);
end;

function Drained(sys: System): boolean;
begin
  return sys.top.queue_count = 0 & !sys.top.current.valid
    & forall l: Lane do
        sys.lane[l].packets = 0 & !sys.lane[l].open & sys.lane[l].release_count = 0
        & sys.lane[l].credits = CREDITS & sys.lane[l].credit_count = 0
      end;
end;

-- Close open packets, hold ingress idle and tready high, and wait for the
-- block to empty. A state that drains this way can drain, so this is a
-- stronger check than reachability of the empty state.
function Drains(sys: System): boolean;
var
  copy: System;
  e: Events;
begin
  copy := sys;
  for k := 1 to DRAIN_CYCLES do
    if Drained(copy) then
      return true;
    end;
    for l: Lane do
      e[l] := copy.lane[l].open ? CLOSE : IDLE;
    end;
    Cycle(copy, e, false);
  end;
  return Drained(copy);
end;

startstate "reset"
begin
  undefine s;
  for l: Lane do
    s.lane[l].open := false;
    s.lane[l].write_ptr := 0;
    s.lane[l].free_ptr := 0;
    s.lane[l].release_count := 0;
    s.lane[l].credit_count := 0;
    s.lane[l].packets := 0;
    s.lane[l].credits := CREDITS;
    s.lane[l].fifo_count := 0;
    s.lane[l].read_busy := false;
    s.lane[l].out_valid := false;
    s.lane[l].ord_valid := false;
    for w: Word do
      s.lane[l].buffer[w].held := false;
    end;
    s.top.ord_valid[l] := false;
    s.top.prefetch_count[l] := 0;
    s.top.free_ptr[l] := 0;
    s.top.release_out[l] := 0;
    s.top.credit_out[l] := 0;
  end;
  s.top.queue_count := 0;
  s.top.current.valid := false;
  s.next_ticket := 0;
  s.expected_ticket := 0;
end;

-- Clock with every ingress event pair and backpressure choice
ruleset e0: Event; e1: Event; stall: boolean do
  rule "clock"
    Legal(s, 0, e0) & Legal(s, 1, e1)
  ==>
  var
    e: Events;
  begin
    e[0] := e0;
    e[1] := e1;
    Cycle(s, e, stall);
    Canonicalize(s);
  end;
end;

-- Check only states with no packet open. Any other state reaches one of
-- these in a cycle by closing its packets, so this covers every state.
invariant "traffic drains"
  (exists l: Lane do s.lane[l].open end) | Drains(s);
