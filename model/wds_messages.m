-- ============================================================================
-- wds_messages.m  Message model of lanes, staging and release
-- ============================================================================
--
-- One channel with two lanes, two slots, two table entries and two keys. The
-- report of a burst is taken in the same step as its last staging write and
-- its credit becoming due. The report follows the credit pulse by two cycles
-- and any command sampled after that pulse is looked up later still, so
-- merging the steps keeps every order that the timing allows.
--
-- Cut down to finish in minutes: a lane queue holds one burst, so the host
-- gets one credit per lane instead of five, and only lane 0 is ever reset.
-- Left out, and covered by the pipeline model or not at all: cycle timing,
-- the deadline edge, the overlap drop, the read port, a second channel,
-- core reset and the counters. A live burst may be retired as stale at any
-- step unless a command of its key is in the command path (3 cycles against
-- 256) or the host still means to command it, which stands for the host
-- keeping its command lag inside the retirement time.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  LANES   : 2;
  SLOTS   : 2;
  ENTRIES : 2;
  KEYS    : 2;
  QUEUE   : 1;

type
  lane_t   : 0..LANES-1;
  slot_t   : 0..SLOTS-1;
  entry_t  : 0..ENTRIES-1;
  key_t    : scalarset(KEYS);
  gen_t    : 0..1;
  credit_t : 0..QUEUE;
  queue_t  : 0..QUEUE-1;
  held_t   : 0..ENTRIES;

  burst_t : record
    key : key_t;
    gen : gen_t;
  end;

  -- gen is undefined for a command that names no burst of the host
  command_t : record
    key     : key_t;
    gen     : gen_t;
    in_time : boolean;
  end;

-- ============================================================================
-- Unit states
-- ============================================================================

  wire_t      : enum { WIRE_LOW, WIRE_PULSE, WIRE_DOWN };
  link_t      : enum { LINK_DOWN, LINK_UP, LINK_DRAIN, LINK_HELD };
  host_link_t : enum { HOST_UP, HOST_RETRAIN };
  key_state_t : enum { KEY_IDLE, KEY_SENT, KEY_COMMANDED };
  slot_state_t: enum { SLOT_FREE, SLOT_GRANTED, SLOT_LIVE, SLOT_READ };

  lane_rec : record
    link        : link_t;
    queue       : array [queue_t] of burst_t;
    queued      : 0..QUEUE;
    stream      : burst_t;
    stream_slot : slot_t;
    due         : credit_t;
    wire        : wire_t;
    training    : boolean;
  end;

  host_rec : record
    link    : host_link_t;
    credits : credit_t;
    initial : credit_t;
    sent    : array [queue_t] of burst_t;
    count   : 0..QUEUE;
    resend  : 0..QUEUE;
  end;

  slot_rec : record
    state : slot_state_t;
    data  : burst_t;
  end;

  entry_rec : record
    key  : key_t;
    slot : slot_t;
  end;

var
  lane       : array [lane_t] of lane_rec;
  host       : array [lane_t] of host_rec;
  key_state  : array [key_t] of key_state_t;
  key_gen    : array [key_t] of gen_t;
  uncredited : array [key_t] of boolean;
  delivered  : array [key_t] of boolean;
  quiet      : boolean;
  slot       : array [slot_t] of slot_rec;
  entry      : array [entry_t] of entry_rec;
  reserved   : held_t;
  offer      : slot_t;
  take_pending : boolean;
  command    : array [key_t] of command_t;
  waiting    : array [key_t] of command_t;

-- ============================================================================
-- Functions
-- ============================================================================

function live_count() : held_t;
var n : held_t;
begin
  n := 0;
  for e : entry_t do
    if !isundefined(entry[e].key) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function granted_count() : held_t;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slot[s].state = SLOT_GRANTED then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function live_entry_of(k : key_t) : boolean;
begin
  return exists e : entry_t do
    !isundefined(entry[e].key) & entry[e].key = k
  endexists;
end;

procedure free_slot(s : slot_t);
begin
  slot[s].state := SLOT_FREE;
  undefine slot[s].data;
end;

procedure start_read(s : slot_t; c : command_t);
begin
  if slot[s].data.key != c.key then
    error "command got the burst of another key";
  endif;
  if c.in_time & slot[s].data.gen != c.gen then
    error "command in time got a burst other than its own";
  endif;
  slot[s].state := SLOT_READ;
  key_state[c.key] := KEY_IDLE;
end;

-- Host side of a credit pulse: the first QUEUE pulses after training are the
-- initial credits, later ones return the oldest uncredited burst.
procedure host_credit(l : lane_t);
var b : burst_t;
begin
  if host[l].credits = QUEUE then
    error "credit pulse beyond the lane queue size";
  endif;
  host[l].credits := host[l].credits + 1;
  host[l].link    := HOST_UP;
  if host[l].initial > 0 then
    host[l].initial := host[l].initial - 1;
  else
    if host[l].count = 0 | host[l].resend != 0 then
      error "credit pulse for no burst in the lane";
    endif;
    b := host[l].sent[0];
    for i : queue_t do
      if i < QUEUE - 1 then
        host[l].sent[i] := host[l].sent[i + 1];
      endif;
    endfor;
    undefine host[l].sent[QUEUE - 1];
    host[l].count := host[l].count - 1;
    if b.gen != key_gen[b.key] then
      error "credit of a burst older than its key's last";
    endif;
    uncredited[b.key] := false;
  endif;
end;

-- Lane side of a burst sent by the host
procedure lane_receive(l : lane_t; b : burst_t);
begin
  if lane[l].link = LINK_UP then
    if lane[l].queued = QUEUE then
      error "burst sent into a full lane queue";
    endif;
    lane[l].queue[lane[l].queued] := b;
    lane[l].queued := lane[l].queued + 1;
  endif;
end;

-- ============================================================================
-- Start: every lane down, as after a core reset
-- ============================================================================

startstate "core reset released"
begin
  for l : lane_t do
    undefine lane[l];
    lane[l].link     := LINK_DOWN;
    lane[l].queued   := 0;
    lane[l].due      := 0;
    lane[l].wire     := WIRE_DOWN;
    lane[l].training := false;
    undefine host[l];
    host[l].link    := HOST_RETRAIN;
    host[l].credits := 0;
    host[l].initial := QUEUE;
    host[l].count   := 0;
    host[l].resend  := 0;
  endfor;
  for k : key_t do
    key_state[k]  := KEY_IDLE;
    key_gen[k]    := 0;
    uncredited[k] := false;
    delivered[k]  := false;
    undefine command[k];
    undefine waiting[k];
  endfor;
  for s : slot_t do
    undefine slot[s];
    slot[s].state := SLOT_FREE;
  endfor;
  undefine entry;
  reserved := 0;
  undefine offer;
  take_pending := false;
  quiet := false;
end;

-- ============================================================================
-- Host
-- ============================================================================

ruleset l : lane_t; k : key_t do
  rule "host sends a new burst"
    host[l].link = HOST_UP & host[l].credits > 0 & host[l].resend = 0 &
    host[l].count < QUEUE & key_state[k] = KEY_IDLE & !uncredited[k] & !quiet
  ==>
  var b : burst_t;
  begin
    key_gen[k]    := 1 - key_gen[k];
    key_state[k]  := KEY_SENT;
    uncredited[k] := true;
    delivered[k]  := false;
    b.key := k;
    b.gen := key_gen[k];
    host[l].sent[host[l].count] := b;
    host[l].count   := host[l].count + 1;
    host[l].credits := host[l].credits - 1;
    lane_receive(l, b);
  end;
endruleset;

-- From here the host sends no new burst or command, and abandons what it
-- has not commanded. Lost bursts are still resent.
rule "host stops sending"
  !quiet
==>
begin
  quiet := true;
  for k : key_t do
    if key_state[k] = KEY_SENT then
      key_state[k] := KEY_IDLE;
    endif;
  endfor;
end;

ruleset l : lane_t do
  rule "host resends a burst lost in a lane reset"
    host[l].link = HOST_UP & host[l].credits > 0 & host[l].resend > 0
  ==>
  begin
    host[l].credits := host[l].credits - 1;
    lane_receive(l, host[l].sent[host[l].count - host[l].resend]);
    host[l].resend := host[l].resend - 1;
  end;

  rule "host takes a credit pulse"
    lane[l].wire = WIRE_PULSE
  ==>
  begin
    lane[l].wire := WIRE_LOW;
    host_credit(l);
  end;

  rule "host sees the link down"
    lane[l].wire = WIRE_DOWN & host[l].link = HOST_UP
  ==>
  begin
    host[l].link    := HOST_RETRAIN;
    host[l].credits := 0;
    host[l].initial := QUEUE;
    host[l].resend  := host[l].count;
  end;

  rule "host sends a training beat"
    host[l].link = HOST_RETRAIN & !lane[l].training
  ==>
  begin
    lane[l].training := true;
  end;
endruleset;

ruleset k : key_t do
  rule "host sends the command of its burst"
    key_state[k] = KEY_SENT & !quiet
  ==>
  begin
    command[k].key     := k;
    command[k].gen     := key_gen[k];
    command[k].in_time := !uncredited[k];
    key_state[k] := KEY_COMMANDED;
  end;

  rule "host sends a command that names no burst"
    key_state[k] = KEY_IDLE & !quiet
  ==>
  begin
    command[k].key     := k;
    undefine command[k].gen;
    command[k].in_time := false;
    key_state[k] := KEY_COMMANDED;
  end;

  rule "host abandons its burst"
    key_state[k] = KEY_SENT
  ==>
  begin
    key_state[k] := KEY_IDLE;
  end;
endruleset;

-- ============================================================================
-- Lane: training, reset, credits
-- ============================================================================

ruleset l : lane_t do
  rule "lane takes a training beat"
    lane[l].training
  ==>
  begin
    lane[l].training := false;
    if lane[l].link = LINK_DOWN then
      lane[l].link := LINK_UP;
      lane[l].wire := WIRE_LOW;
      lane[l].due  := QUEUE;
    endif;
  end;

  rule "lane sends a credit pulse"
    lane[l].due > 0 & lane[l].wire = WIRE_LOW
  ==>
  begin
    lane[l].wire := WIRE_PULSE;
    lane[l].due  := lane[l].due - 1;
  end;

  rule "lane reset asserted"
    l = 0 & lane[l].link = LINK_UP
  ==>
  begin
    lane[l].link := LINK_DRAIN;
  end;

  -- The link-down level starts only after the last pulse and its low cycle.
  rule "lane goes down"
    lane[l].link = LINK_DRAIN & isundefined(lane[l].stream.key) &
    lane[l].due = 0 & lane[l].wire = WIRE_LOW
  ==>
  begin
    lane[l].link   := LINK_HELD;
    lane[l].wire   := WIRE_DOWN;
    lane[l].queued := 0;
    undefine lane[l].queue;
  end;

  -- A training beat sent before the host saw the link-down level must not
  -- raise the lane again, so the reset is held until the host retrains and
  -- every such beat has been discarded. The 16-cycle minimum reset covers
  -- the 2-cycle detection and the beats still in the elastic buffer.
  rule "lane reset released"
    lane[l].link = LINK_HELD & host[l].link = HOST_RETRAIN & !lane[l].training
  ==>
  begin
    lane[l].link := LINK_DOWN;
  end;
endruleset;

-- ============================================================================
-- Crossbar and slot pool
-- ============================================================================

rule "pool offers the lowest free slot"
  isundefined(offer) & !take_pending & reserved + live_count() < ENTRIES &
  exists s : slot_t do slot[s].state = SLOT_FREE endexists
==>
begin
  for s : slot_t do
    if isundefined(offer) & slot[s].state = SLOT_FREE then
      offer := s;
    endif;
  endfor;
end;

ruleset l : lane_t do
  rule "crossbar grants a whole burst"
    lane[l].link = LINK_UP & lane[l].queued > 0 &
    isundefined(lane[l].stream.key) & !isundefined(offer) & !take_pending
  ==>
  begin
    lane[l].stream      := lane[l].queue[0];
    lane[l].stream_slot := offer;
    for i : queue_t do
      if i < QUEUE - 1 then
        lane[l].queue[i] := lane[l].queue[i + 1];
      endif;
    endfor;
    undefine lane[l].queue[QUEUE - 1];
    lane[l].queued := lane[l].queued - 1;
    take_pending := true;
  end;
endruleset;

rule "pool takes the offered slot"
  take_pending
==>
begin
  if slot[offer].state != SLOT_FREE then
    error "slot granted while held";
  endif;
  if reserved + live_count() = ENTRIES then
    error "table entry reserved twice";
  endif;
  slot[offer].state := SLOT_GRANTED;
  reserved := reserved + 1;
  undefine offer;
  take_pending := false;
  quiet := false;
end;

-- ============================================================================
-- Staging write and report
-- ============================================================================

ruleset l : lane_t do
  rule "last beat written and burst reported"
    !isundefined(lane[l].stream.key) & !take_pending
  ==>
  var s : slot_t;
      b : burst_t;
      placed : boolean;
  begin
    s := lane[l].stream_slot;
    b := lane[l].stream;
    if slot[s].state != SLOT_GRANTED | !isundefined(slot[s].data.key) then
      error "burst written into a slot it does not hold";
    endif;
    slot[s].data := b;
    if b.gen = key_gen[b.key] then
      if delivered[b.key] then
        error "burst delivered twice";
      endif;
      delivered[b.key] := true;
    endif;
    undefine lane[l].stream;
    undefine lane[l].stream_slot;
    if lane[l].due = QUEUE then
      error "credit due beyond the lane queue size";
    endif;
    lane[l].due := lane[l].due + 1;

    if reserved = 0 then
      error "report without a reservation";
    endif;
    reserved := reserved - 1;

    placed := false;
    if !isundefined(waiting[b.key].key) then
      start_read(s, waiting[b.key]);
      undefine waiting[b.key];
      placed := true;
    endif;

    for e : entry_t do
      if !placed & !isundefined(entry[e].key) & entry[e].key = b.key then
        free_slot(entry[e].slot);
        entry[e].slot := s;
        slot[s].state := SLOT_LIVE;
        placed := true;
      endif;
    endfor;

    for e : entry_t do
      if !placed & isundefined(entry[e].key) then
        entry[e].key  := b.key;
        entry[e].slot := s;
        slot[s].state := SLOT_LIVE;
        placed := true;
      endif;
    endfor;

    if !placed then
      error "report found no free table entry";
    endif;
  end;
endruleset;

-- ============================================================================
-- Command lookup, deadline, read, stale retirement
-- ============================================================================

ruleset k : key_t do
  rule "command looked up"
    !isundefined(command[k].key)
  ==>
  var hit : boolean;
  begin
    hit := false;

    for e : entry_t do
      if !hit & !isundefined(entry[e].key) & entry[e].key = k then
        start_read(entry[e].slot, command[k]);
        undefine entry[e];
        hit := true;
      endif;
    endfor;

    if !hit then
      if command[k].in_time then
        error "command in time found no burst";
      endif;
      if !isundefined(waiting[k].key) then
        error "second command of a key waiting";
      endif;
      waiting[k] := command[k];
    endif;
    undefine command[k];
  end;

  rule "waiting command reaches its deadline"
    !isundefined(waiting[k].key)
  ==>
  begin
    undefine waiting[k];
    key_state[k] := KEY_IDLE;
  end;
endruleset;

ruleset s : slot_t do
  rule "last beat read and slot freed"
    slot[s].state = SLOT_READ
  ==>
  begin
    free_slot(s);
  end;
endruleset;

ruleset e : entry_t do
  rule "live burst retired as stale"
    !isundefined(entry[e].key) & isundefined(command[entry[e].key].key) &
    !(key_state[entry[e].key] = KEY_SENT &
      slot[entry[e].slot].data.gen = key_gen[entry[e].key])
  ==>
  begin
    free_slot(entry[e].slot);
    undefine entry[e];
  end;
endruleset;

-- ============================================================================
-- Ownership and order
-- ============================================================================

invariant "entries held within the table"
  reserved + live_count() <= ENTRIES;

invariant "reservations match slots being written"
  reserved = granted_count();

invariant "one live burst per key"
  forall e : entry_t do forall f : entry_t do
    e = f | isundefined(entry[e].key) | isundefined(entry[f].key) |
    entry[e].key != entry[f].key
  endforall endforall;

invariant "no slot in two entries"
  forall e : entry_t do forall f : entry_t do
    e = f | isundefined(entry[e].key) | isundefined(entry[f].key) |
    entry[e].slot != entry[f].slot
  endforall endforall;

invariant "live entry holds its own key's data"
  forall e : entry_t do
    isundefined(entry[e].key) |
    (slot[entry[e].slot].state = SLOT_LIVE &
     slot[entry[e].slot].data.key = entry[e].key)
  endforall;

invariant "every live slot is in the table"
  forall s : slot_t do
    slot[s].state != SLOT_LIVE |
    exists e : entry_t do
      !isundefined(entry[e].key) & entry[e].slot = s
    endexists
  endforall;

invariant "no command waits while its key has a live burst"
  forall k : key_t do
    isundefined(waiting[k].key) | !live_entry_of(k)
  endforall;

invariant "offered slot is free"
  isundefined(offer) | take_pending | slot[offer].state = SLOT_FREE;

invariant "host credits within the lane queue"
  forall l : lane_t do
    host[l].credits + host[l].count - host[l].resend <= QUEUE
  endforall;

-- ============================================================================
-- Progress
-- ============================================================================

liveness "every slot and every credit comes back once the host stops"
  quiet &
  (forall s : slot_t do slot[s].state = SLOT_FREE endforall) &
  (forall l : lane_t do
     host[l].link = HOST_UP & host[l].credits = QUEUE
   endforall);
