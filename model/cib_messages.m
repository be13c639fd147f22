-- CIB lane and top messages

const
  LANES: 2;
  BUFFER_WORDS: 2;
  POINTERS: 4;
  PACKET_WORDS: 2;
  LANE_PACKETS: 2;
  CREDITS: 2;
  QUEUE_DEPTH: 4;
  TICKETS: 8;
  DRAIN_CYCLES: 40;

type
  Lane: 0..LANES-1;
  Pointer: 0..POINTERS-1;
  Word: 0..BUFFER_WORDS-1;
  Ticket: 0..TICKETS-1;
  Event: enum { IDLE, START, DATA, CLOSE };
  WordState: enum { FREE, WRITTEN };

  Rec: record
    ticket: Ticket;
    start_ptr: Pointer;
    end_ptr: Pointer;
  end;

  -- Read request, with the packet it is for as a ghost field
  Read: record
    valid: boolean;
    empty: boolean;
    address: Pointer;
    ticket: Ticket;
  end;

  -- Read data as it moves through the lane to the top
  Beat: record
    valid: boolean;
    empty: boolean;
  end;

  -- Ghost owner of one buffer word
  Slot: record
    state: WordState;
    ticket: Ticket;
  end;

  LaneState: record
    open: boolean;
    truncated: boolean;
    words: 0..PACKET_WORDS;
    packet: Rec;
    write_ptr: Pointer;
    packets: 0..LANE_PACKETS;
    credits: 0..CREDITS;
    records: array[0..LANE_PACKETS-1] of Rec;
    record_count: 0..LANE_PACKETS;
    free_in: Pointer;
    release_in: 0..2;
    credit_in: 0..2;
    read_in: Read;
    macro_out: Beat;
    ecc_out: Beat;
    data_out: Beat;
    rec_valid: boolean;
    rec_out: Rec;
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
    ord_in: array[Lane] of boolean;
    ord_ticket: array[Lane] of Ticket;
    queue: array[0..QUEUE_DEPTH-1] of Entry;
    queue_count: 0..QUEUE_DEPTH;
    prefetch: array[Lane] of array[0..CREDITS-1] of Rec;
    prefetch_count: array[Lane] of 0..CREDITS;
    current: Current;
    read_out: array[Lane] of Read;
    data_in: array[Lane] of Beat;
    outstanding: array[Lane] of 0..7;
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

function Legal(sys: System; l: Lane; e: Event): boolean;
begin
  switch e
  case IDLE:
    return true;
  case START:
    return !sys.lane[l].open & sys.lane[l].packets < LANE_PACKETS;
  case DATA:
    return sys.lane[l].open & sys.lane[l].words < PACKET_WORDS;
  case CLOSE:
    return sys.lane[l].open;
  end;
end;

-- Load the lane's read register
procedure SendRead(var sys: System; l: Lane; empty: boolean; p: Pointer; t: Ticket);
begin
  sys.top.read_out[l].valid := true;
  sys.top.read_out[l].empty := empty;
  sys.top.read_out[l].ticket := t;
  if !empty then
    sys.top.read_out[l].address := p;
  end;
  sys.top.outstanding[l] := sys.top.outstanding[l] + 1;
end;

procedure LaneCycle(var sys: System; l: Lane; e: Event; was: LaneState; was_top: TopState);
var
  credits: 0..CREDITS+2;
  read_word: boolean;
  w: Word;
  r: Word;
  done: Rec;
begin
  -- Check each message from the top as it arrives
  assert Distance(was.free_in, was_top.free_ptr[l]) <= Distance(was.free_in, was.write_ptr) "free pointer moves back or passes the write pointer";
  assert was.release_in <= was.packets "release with no packet held";
  credits := was.credits + was.credit_in;
  assert credits <= CREDITS "credit returned that was never taken";

  -- Take the top's registers across the link
  sys.lane[l].free_in := was_top.free_ptr[l];
  sys.lane[l].release_in := was_top.release_out[l];
  sys.lane[l].credit_in := was_top.credit_out[l];
  sys.lane[l].read_in := was_top.read_out[l];
  sys.lane[l].packets := was.packets - was.release_in;

  -- Read the macro and pass data toward the top
  read_word := was.read_in.valid ? !was.read_in.empty : false;
  if read_word then
    r := was.read_in.address % BUFFER_WORDS;
    assert sys.lane[l].buffer[r].state = WRITTEN "read of a word that holds no unread data";
    assert sys.lane[l].buffer[r].ticket = was.read_in.ticket "read returns another packet's word";
    sys.lane[l].buffer[r].state := FREE;
  end;
  sys.lane[l].macro_out.valid := was.read_in.valid;
  if was.read_in.valid then
    sys.lane[l].macro_out.empty := was.read_in.empty;
  end;
  sys.lane[l].ecc_out := was.macro_out;
  sys.lane[l].data_out := was.ecc_out;

  -- Follow the ingress stream
  sys.lane[l].ord_valid := false;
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
    if !was.truncated & Distance(was.free_in, was.write_ptr) < BUFFER_WORDS then
      w := was.write_ptr % BUFFER_WORDS;
      assert sys.lane[l].buffer[w].state != WRITTEN "word written before it was read";
      if read_word then
        assert w != r "word written and read at one edge";
      end;
      assert Distance(sys.top.free_ptr[l], was.write_ptr) < BUFFER_WORDS "word written before it was freed";
      sys.lane[l].buffer[w].state := WRITTEN;
      sys.lane[l].buffer[w].ticket := was.packet.ticket;
      sys.lane[l].write_ptr := (was.write_ptr + 1) % POINTERS;
    else
      sys.lane[l].truncated := true;
    end;
  case CLOSE:
    done := was.packet;
    done.end_ptr := was.write_ptr;
    assert was.record_count < LANE_PACKETS "record with no packet admitted";
    sys.lane[l].records[was.record_count] := done;
    sys.lane[l].record_count := was.record_count + 1;
    sys.lane[l].open := false;
  end;

  -- Send the oldest record against a credit
  if sys.lane[l].record_count > 0 & was.credits > 0 then
    sys.lane[l].rec_valid := true;
    sys.lane[l].rec_out := sys.lane[l].records[0];
    for i := 0 to LANE_PACKETS-2 do
      sys.lane[l].records[i] := sys.lane[l].records[i+1];
    end;
    sys.lane[l].record_count := sys.lane[l].record_count - 1;
    credits := credits - 1;
  else
    sys.lane[l].rec_valid := false;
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
    sys.top.read_out[k].valid := false;
  end;

  -- Expect read data only for reads sent
  for k: Lane do
    sys.top.data_in[k] := was_lane[k].data_out;
    if was.data_in[k].valid then
      assert sys.top.outstanding[k] > 0 "read data with no read outstanding";
      sys.top.outstanding[k] := sys.top.outstanding[k] - 1;
    end;
  end;

  -- Send the next read or release and decide
  if was.current.valid & was.current.remaining > 0 then
    if !stall then
      SendRead(sys, was.current.lane, false, was.current.read_ptr, was.current.rec.ticket);
      sys.top.current.read_ptr := (was.current.read_ptr + 1) % POINTERS;
      sys.top.current.remaining := was.current.remaining - 1;
    end;
  else
    if was.current.valid then
      l := was.current.lane;
      assert sys.top.free_ptr[l] = was.current.rec.start_ptr "free pointer skips or moves back";
      sys.top.free_ptr[l] := was.current.rec.end_ptr;
      sys.top.release_out[l] := 1;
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
        SendRead(sys, l, words = 0, r.start_ptr, r.ticket);
        if words > 0 then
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
    if was_lane[k].rec_valid then
      assert sys.top.prefetch_count[k] < CREDITS "record with no prefetch entry free";
      sys.top.prefetch[k][sys.top.prefetch_count[k]] := was_lane[k].rec_out;
      sys.top.prefetch_count[k] := sys.top.prefetch_count[k] + 1;
    end;
  end;

  -- Write the queue lowest port first
  for k: Lane do
    if was.ord_in[k] then
      assert sys.top.queue_count < QUEUE_DEPTH "order queue overflow";
      sys.top.queue[sys.top.queue_count].lane := k;
      sys.top.queue[sys.top.queue_count].ticket := was.ord_ticket[k];
      sys.top.queue_count := sys.top.queue_count + 1;
    end;
    sys.top.ord_in[k] := was_lane[k].ord_valid;
    if was_lane[k].ord_valid then
      sys.top.ord_ticket[k] := was_lane[k].ord_ticket;
    end;
  end;
end;

procedure ClearBeat(var b: Beat);
begin
  if !b.valid then
    undefine b.empty;
  end;
end;

procedure ClearRead(var r: Read);
begin
  if !r.valid then
    undefine r.empty;
    undefine r.address;
    undefine r.ticket;
  elsif r.empty then
    undefine r.address;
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
    for i := 0 to LANE_PACKETS-1 do
      if i >= sys.lane[l].record_count then
        undefine sys.lane[l].records[i];
      end;
    end;
    ClearRead(sys.lane[l].read_in);
    ClearRead(sys.top.read_out[l]);
    ClearBeat(sys.lane[l].macro_out);
    ClearBeat(sys.lane[l].ecc_out);
    ClearBeat(sys.lane[l].data_out);
    ClearBeat(sys.top.data_in[l]);
    if !sys.lane[l].rec_valid then
      undefine sys.lane[l].rec_out;
    end;
    if !sys.lane[l].ord_valid then
      undefine sys.lane[l].ord_ticket;
    end;
    if !sys.top.ord_in[l] then
      undefine sys.top.ord_ticket[l];
    end;
    for w: Word do
      if sys.lane[l].buffer[w].state = FREE then
        undefine sys.lane[l].buffer[w].ticket;
      end;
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

procedure MoveRead(var r: Read; dp: Pointer; dt: Ticket);
begin
  MovePointer(r.address, dp);
  MoveTicket(r.ticket, dt);
end;

-- Only distances between pointers and between tickets matter, so every
-- lane is rotated to put the top's free pointer at 0 and every ticket is
-- counted from the next one expected.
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
    MovePointer(sys.lane[l].free_in, dp);
    for i := 0 to LANE_PACKETS-1 do
      MoveRec(sys.lane[l].records[i], dp, dt);
    end;
    MoveRead(sys.lane[l].read_in, dp, dt);
    MoveRead(sys.top.read_out[l], dp, dt);
    MoveRec(sys.lane[l].rec_out, dp, dt);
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
        sys.lane[l].packets = 0 & !sys.lane[l].open & sys.lane[l].release_in = 0
        & sys.lane[l].credits = CREDITS & sys.lane[l].credit_in = 0
        & sys.top.outstanding[l] = 0
      end;
end;

-- Close open packets, hold ingress idle and tready high, and wait for the
-- block to empty.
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
    s.lane[l].packets := 0;
    s.lane[l].credits := CREDITS;
    s.lane[l].record_count := 0;
    s.lane[l].free_in := 0;
    s.lane[l].release_in := 0;
    s.lane[l].credit_in := 0;
    s.lane[l].read_in.valid := false;
    s.lane[l].macro_out.valid := false;
    s.lane[l].ecc_out.valid := false;
    s.lane[l].data_out.valid := false;
    s.lane[l].rec_valid := false;
    s.lane[l].ord_valid := false;
    for w: Word do
      s.lane[l].buffer[w].state := FREE;
    end;
    s.top.ord_in[l] := false;
    s.top.prefetch_count[l] := 0;
    s.top.read_out[l].valid := false;
    s.top.data_in[l].valid := false;
    s.top.outstanding[l] := 0;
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
