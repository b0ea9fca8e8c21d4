-- ============================================================================
-- wds_release_pipe.m  Cycle model of one channel's release pipeline
-- ============================================================================
--
-- One rule firing is one rising core edge n. Registers that load at edge n
-- are computed from the state after edge n-1 (the pre-state copies below)
-- and the inputs present in cycle (n-1, n). The environment picks, for each
-- edge, the partition's command input register and report input register,
-- the top's stg_take register and the age tick. The top's command port and
-- report registers only delay these by one cycle, so a report that loads
-- the top's register at edge c + WL - 2 is the last in time, and a bypass
-- is a top report register and command port register loading at one edge.
-- stg_take is registered in the partition as well. The pool marks the slot
-- from that register while the offer is low, which gives the same offers as
-- marking it at the edge after the take, as modelled here.
--
-- Cut down to finish in minutes: three keys (two on pseudo-channel 0 with
-- WL 2 and 3, one on pseudo-channel 1 with WL 3), three slots, two table
-- entries, two schedule entries per pseudo-channel and a stale limit of two
-- ticks instead of three. The tick may come at any edge and ages every
-- entry at once, and grants and reports may come closer than four cycles
-- apart. With WL of 3 or less two waiting commands of one key never meet,
-- so the choice among several waiting commands is not explored. The live
-- count and the reservations are taken without the one-cycle lag of the
-- hardware counters, which can only hold an offer back.
--
-- The expected burst of each command is computed by a separate statement of
-- the matching rules (the ghost field expect and the array spec_live), which
-- handles one cycle in the order lookup first, then report. The pipeline
-- itself keeps the lookup stage, the report path, the table and the schedule
-- apart, as the hardware does. An entry that a lookup takes stays hidden for
-- one edge before it is free, and a slot freed by replacement or retirement
-- reaches the pool one edge late, as in the hardware.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  KEYS      : 3;
  SLOTS     : 3;
  ENTRIES   : 2;
  SCHED     : 2;
  AGE_LIMIT : 2;
  WL_MAX    : 3;
  SPAN      : 7;
  LAST_READ : 6;

type
  key_t    : 0..KEYS-1;
  choice_t : 0..KEYS;
  pc_t     : 0..1;
  slot_t   : 0..SLOTS-1;
  entry_t  : 0..ENTRIES-1;
  sched_t  : 0..SCHED-1;
  due_t    : -10..WL_MAX;
  age_t    : 0..AGE_LIMIT-1;
  held_t   : 0..ENTRIES;

  slot_state_t : enum { SLOT_FREE, SLOT_GRANTED, SLOT_REPORTED, SLOT_LIVE,
                        SLOT_SCHEDULED, SLOT_RELEASED };

  slot_rec : record
    state : slot_state_t;
    key   : key_t;
  end;

  -- hidden: taken by the lookup of the last cycle and free at the next
  -- edge; its other fields are undefined then
  entry_rec : record
    key    : key_t;
    slot   : slot_t;
    age    : age_t;
    hidden : boolean;
  end;

  -- due is T minus the last edge; slot is undefined while the command waits
  sched_rec : record
    key    : key_t;
    due    : due_t;
    first  : 1..2;
    slot   : slot_t;
    expect : slot_t;
  end;

  report_rec : record
    key  : key_t;
    slot : slot_t;
  end;

var
  odd        : boolean;
  cmd_in     : key_t;
  report     : report_rec;
  take       : boolean;
  take_slot  : slot_t;
  offer      : slot_t;
  reserved   : held_t;
  slot       : array [slot_t] of slot_rec;
  table      : array [entry_t] of entry_rec;
  sched      : array [pc_t] of array [sched_t] of sched_rec;
  spec_live  : array [key_t] of slot_t;
  quiet      : boolean;

-- ============================================================================
-- Keys and functions
-- ============================================================================

function wl(k : key_t) : 2..WL_MAX;
begin
  if k = 0 then return 2; endif;
  return 3;
end;

function pc(k : key_t) : pc_t;
begin
  if k = 1 then return 1; endif;
  return 0;
end;

procedure free_slot(s : slot_t);
begin
  if slot[s].state = SLOT_FREE | slot[s].state = SLOT_RELEASED then
    error "slot freed twice";
  endif;
  undefine slot[s];
  slot[s].state := SLOT_FREE;
end;

-- replacement and retirement: the pool sees the free slot one edge later
procedure release_slot(s : slot_t);
begin
  if slot[s].state = SLOT_FREE | slot[s].state = SLOT_RELEASED then
    error "slot freed twice";
  endif;
  undefine slot[s];
  slot[s].state := SLOT_RELEASED;
end;

function visible(var e : entry_rec) : boolean;
begin
  return !isundefined(e.key);
end;

function free(var e : entry_rec) : boolean;
begin
  return isundefined(e.key) & isundefined(e.hidden);
end;

procedure hide(var e : entry_rec);
begin
  undefine e;
  e.hidden := true;
end;

function live_count() : held_t;
var n : held_t;
begin
  n := 0;
  for e : entry_t do
    if !free(table[e]) then n := n + 1; endif;
  endfor;
  return n;
end;

-- ============================================================================
-- Start: core reset released
-- ============================================================================

startstate "core reset released"
begin
  odd := false;
  undefine cmd_in;
  undefine report;
  take := false;
  undefine take_slot;
  undefine offer;
  reserved := 0;
  for s : slot_t do
    undefine slot[s];
    slot[s].state := SLOT_FREE;
  endfor;
  undefine table;
  undefine sched;
  undefine spec_live;
  quiet := false;
end;

-- ============================================================================
-- One core edge
-- ============================================================================

ruleset next_cmd : choice_t; next_key : choice_t; next_slot : slot_t;
        next_take : boolean; next_tick : boolean; next_quiet : boolean do
rule "core edge"
  -- report only a slot that a grant has taken and that is not yet reported
  (next_key = KEYS | slot[next_slot].state = SLOT_GRANTED) &
  (next_key != KEYS | next_slot = 0) &
  -- the crossbar grants only on an offer, at most once in four cycles
  (!next_take | (!isundefined(offer) & !take)) &
  (!next_tick | live_count() > 0) &
  -- once quiet, no further command or grant
  (quiet -> next_quiet) &
  (!next_quiet | (next_cmd = KEYS & !next_take))
==>
var
  pre_slot   : array [slot_t] of slot_rec;
  pre_table  : array [entry_t] of entry_rec;
  pre_sched  : array [pc_t] of array [sched_t] of sched_rec;
  pre_offer  : slot_t;
  n_odd      : boolean;
  k          : key_t;
  p          : pc_t;
  d          : due_t;
  new_due    : due_t;
  hit_entry  : entry_t;
  lookup     : boolean;
  drop       : boolean;
  bypass     : boolean;
  waiting    : boolean;
  reuse      : boolean;
  known      : entry_t;
  placed     : boolean;
  new_entry  : sched_rec;
  reads      : 0..2;
  since      : 0..12;
  held_pre   : held_t;
  ghost_wait : boolean;
begin
  pre_slot  := slot;
  pre_table := table;
  pre_sched := sched;
  if isundefined(offer) then
    undefine pre_offer;
  else
    pre_offer := offer;
  endif;
  held_pre  := reserved + live_count();
  n_odd     := !odd;
  undefine hit_entry;
  undefine new_entry;
  lookup := false;
  bypass := false;

  -- --------------------------------------------------------------------------
  -- Slots released and entries taken in the last cycle become free
  -- --------------------------------------------------------------------------
  for s : slot_t do
    if pre_slot[s].state = SLOT_RELEASED then
      undefine slot[s];
      slot[s].state := SLOT_FREE;
    endif;
  endfor;
  for e : entry_t do
    if !isundefined(pre_table[e].hidden) then
      undefine table[e];
    endif;
  endfor;

  -- --------------------------------------------------------------------------
  -- Schedule entries age by one edge
  -- --------------------------------------------------------------------------
  for q : pc_t do
    for i : sched_t do
      if !isundefined(pre_sched[q][i].key) then
        sched[q][i].due := pre_sched[q][i].due - 1;
      endif;
    endfor;
  endfor;

  -- --------------------------------------------------------------------------
  -- Lookup of the command input register, cycle (c+1, c+2)
  -- --------------------------------------------------------------------------
  if !isundefined(cmd_in) then
    k := cmd_in;
    p := pc(k);
    new_due := wl(k) - 2;

    drop := false;
    for i : sched_t do
      if !isundefined(pre_sched[p][i].key) then
        d := pre_sched[p][i].due - 1;
        if new_due - d <= SPAN & d - new_due <= SPAN then
          drop := true;
        endif;
      endif;
    endfor;

    if !drop then
      lookup := true;
      new_entry.key := k;
      new_entry.due := new_due;
      if (new_due + 1 + (n_odd ? 1 : 0)) % 2 = p then
        new_entry.first := 1;
      else
        new_entry.first := 2;
      endif;

      -- table first
      for e : entry_t do
        if visible(pre_table[e]) & pre_table[e].key = k then
          hit_entry := e;
          new_entry.slot := pre_table[e].slot;
        endif;
      endfor;

      -- then the report of the same cycle
      if isundefined(hit_entry) & !isundefined(report.key) &
         report.key = k then
        new_entry.slot := report.slot;
        bypass := true;
      endif;

      -- statement of the rules: lookup takes the live burst
      if !isundefined(spec_live[k]) then
        new_entry.expect := spec_live[k];
        undefine spec_live[k];
      endif;
    endif;
  endif;

  -- --------------------------------------------------------------------------
  -- Statement of the rules for the report: a waiting command in time,
  -- the command just looked up included, else the live burst of the key
  -- --------------------------------------------------------------------------
  if !isundefined(report.key) then
    ghost_wait := false;
    if lookup & new_entry.key = report.key & isundefined(new_entry.expect) then
      new_entry.expect := report.slot;
      ghost_wait := true;
    endif;
    for q : pc_t do
      for i : sched_t do
        if !ghost_wait & !isundefined(pre_sched[q][i].key) &
           pre_sched[q][i].key = report.key &
           isundefined(pre_sched[q][i].expect) & pre_sched[q][i].due >= 1 then
          sched[q][i].expect := report.slot;
          ghost_wait := true;
        endif;
      endfor;
    endfor;
    if !ghost_wait then
      spec_live[report.key] := report.slot;
    endif;
  endif;

  -- --------------------------------------------------------------------------
  -- Report path: bypass, waiting entry, replacement, allocation
  -- --------------------------------------------------------------------------
  reuse := false;
  if !isundefined(report.key) then
    if reserved = 0 then
      error "report without a reservation";
    endif;
    reserved := reserved - 1;
    slot[report.slot].key := report.key;
    if bypass then
      slot[report.slot].state := SLOT_SCHEDULED;
    endif;

    -- a waiting entry takes it up to its deadline (report register loaded
    -- by T-1), unless the command in lookup took it
    waiting := false;
    for q : pc_t do
      for i : sched_t do
        if !isundefined(pre_sched[q][i].key) &
           pre_sched[q][i].key = report.key &
           isundefined(pre_sched[q][i].slot) & pre_sched[q][i].due >= 1 then
          if !waiting & !bypass then
            sched[q][i].slot := report.slot;
            slot[report.slot].state := SLOT_SCHEDULED;
          endif;
          waiting := true;
        endif;
      endfor;
    endfor;

    undefine known;
    for e : entry_t do
      if visible(pre_table[e]) & pre_table[e].key = report.key then
        known := e;
      endif;
    endfor;

    -- the hardware keeps a live entry without looking at waiting entries
    if waiting & !isundefined(known) then
      error "report meets a waiting command and a live burst of its key";
    endif;

    if !isundefined(known) then
      -- the live entry gets the new slot: a reuse when the lookup takes
      -- the old one this cycle, else a replacement
      if !isundefined(hit_entry) & hit_entry = known then
        reuse := true;
      else
        release_slot(pre_table[known].slot);
      endif;
      table[known].slot := report.slot;
      table[known].age  := 0;
      slot[report.slot].state := SLOT_LIVE;
    elsif !waiting then
      -- allocate a free entry; with a bypass the hardware writes it too and
      -- hides it from the next edge on
      placed := false;
      for e : entry_t do
        if !placed & free(pre_table[e]) then
          if bypass then
            hide(table[e]);
          else
            table[e].key  := report.key;
            table[e].slot := report.slot;
            table[e].age  := 0;
          endif;
          placed := true;
        endif;
      endfor;
      if !bypass then
        if !placed then
          error "report found no free table entry";
        endif;
        slot[report.slot].state := SLOT_LIVE;
      endif;
    endif;
  endif;

  -- --------------------------------------------------------------------------
  -- Table hit: the slot goes to the schedule and the entry is hidden until
  -- the next edge, unless the report of the cycle reuses it
  -- --------------------------------------------------------------------------
  if !isundefined(hit_entry) then
    slot[pre_table[hit_entry].slot].state := SLOT_SCHEDULED;
    if !reuse then
      hide(table[hit_entry]);
    endif;
  endif;

  -- --------------------------------------------------------------------------
  -- Age tick and stale retirement; a lookup hit or a replacement this cycle
  -- wins over retirement of the same entry
  -- --------------------------------------------------------------------------
  if next_tick then
    for e : entry_t do
      if visible(pre_table[e]) & visible(table[e]) &
         table[e].slot = pre_table[e].slot then
        if pre_table[e].age = AGE_LIMIT - 1 then
          if table[e].age != AGE_LIMIT - 1 then
            error "burst retired before its age limit";
          endif;
          if spec_live[table[e].key] != table[e].slot then
            error "retired burst is not the live one";
          endif;
          undefine spec_live[table[e].key];
          release_slot(table[e].slot);
          undefine table[e];
        else
          table[e].age := pre_table[e].age + 1;
        endif;
      endif;
    endfor;
  endif;

  -- --------------------------------------------------------------------------
  -- Schedule write at c+2
  -- --------------------------------------------------------------------------
  if lookup then
    placed := false;
    for i : sched_t do
      if !placed & isundefined(pre_sched[p][i].key) then
        sched[p][i] := new_entry;
        placed := true;
      endif;
    endfor;
    if !placed then
      error "schedule full";
    endif;
  endif;

  -- --------------------------------------------------------------------------
  -- Read sequencer: miss at T+1, reads at a, a+2, a+4, a+6, free at a+7
  -- --------------------------------------------------------------------------
  reads := 0;
  for q : pc_t do
    for i : sched_t do
      if !isundefined(pre_sched[q][i].key) & pre_sched[q][i].due - 1 < 0 then
        since := 1 - pre_sched[q][i].due;
        if isundefined(pre_sched[q][i].slot) then
          if !isundefined(pre_sched[q][i].expect) then
            error "command missed although its burst was reported in time";
          endif;
          undefine sched[q][i];
        else
          if since = pre_sched[q][i].first then
            if isundefined(pre_sched[q][i].expect) |
               pre_sched[q][i].expect != pre_sched[q][i].slot then
              error "command released a burst other than the live one";
            endif;
            if pre_slot[pre_sched[q][i].slot].key != pre_sched[q][i].key then
              error "command released the burst of another key";
            endif;
          endif;
          if since >= pre_sched[q][i].first &
             since <= pre_sched[q][i].first + LAST_READ &
             (since - pre_sched[q][i].first) % 2 = 0 then
            if (n_odd ? 1 : 0) != q then
              error "read on the other pseudo-channel's parity";
            endif;
            if pre_slot[pre_sched[q][i].slot].state != SLOT_SCHEDULED then
              error "read from a slot not held for the schedule";
            endif;
            reads := reads + 1;
          endif;
          if since = pre_sched[q][i].first + LAST_READ + 1 then
            free_slot(pre_sched[q][i].slot);
            undefine sched[q][i];
          endif;
        endif;
      endif;
    endfor;
  endfor;
  if reads > 1 then
    error "two reads on the channel read port in one cycle";
  endif;

  -- --------------------------------------------------------------------------
  -- Slot pool: mark the taken slot, offer the lowest free one
  -- --------------------------------------------------------------------------
  if take then
    if isundefined(pre_offer) | pre_offer != take_slot then
      error "pool marks a slot other than the one granted";
    endif;
    if pre_slot[take_slot].state != SLOT_FREE then
      error "slot granted while held";
    endif;
    if held_pre = ENTRIES then
      error "table entry reserved twice";
    endif;
    slot[take_slot].state := SLOT_GRANTED;
    reserved := reserved + 1;
    undefine offer;
  elsif isundefined(pre_offer) & held_pre < ENTRIES then
    for s : slot_t do
      if isundefined(offer) & pre_slot[s].state = SLOT_FREE then
        offer := s;
      endif;
    endfor;
  endif;

  -- --------------------------------------------------------------------------
  -- Registers that load at edge n from the environment
  -- --------------------------------------------------------------------------
  if next_cmd = KEYS then
    undefine cmd_in;
  else
    cmd_in := next_cmd;
  endif;

  if next_key = KEYS then
    undefine report;
  else
    report.key  := next_key;
    report.slot := next_slot;
    slot[next_slot].state := SLOT_REPORTED;
  endif;

  take := next_take;
  if next_take then
    take_slot := pre_offer;
  else
    undefine take_slot;
  endif;

  odd   := n_odd;
  quiet := next_quiet;
end;
endruleset;

-- ============================================================================
-- Ownership, data and order
-- ============================================================================

invariant "one live burst per key"
  forall e : entry_t do forall f : entry_t do
    e = f | !visible(table[e]) | !visible(table[f]) |
    table[e].key != table[f].key
  endforall endforall;

invariant "no slot in two entries"
  forall e : entry_t do forall f : entry_t do
    e = f | !visible(table[e]) | !visible(table[f]) |
    table[e].slot != table[f].slot
  endforall endforall;

invariant "table matches the live burst of every key"
  forall k : key_t do
    (isundefined(spec_live[k]) &
     !exists e : entry_t do
        visible(table[e]) & table[e].key = k endexists) |
    (!isundefined(spec_live[k]) &
     exists e : entry_t do
        visible(table[e]) & table[e].key = k &
        table[e].slot = spec_live[k] endexists)
  endforall;

invariant "live entry holds a live slot of its key"
  forall e : entry_t do
    !visible(table[e]) |
    (slot[table[e].slot].state = SLOT_LIVE &
     slot[table[e].slot].key = table[e].key)
  endforall;

invariant "entries held within the table"
  reserved + live_count() <= ENTRIES;

invariant "offered slot is free"
  isundefined(offer) | slot[offer].state = SLOT_FREE;

-- ============================================================================
-- Progress
-- ============================================================================

-- Any state can stop commands and grants at its next edge, so it is enough
-- that every slot comes back from each state reached after the stop.
liveness "every slot comes back once commands and grants stop"
  quiet -> forall s : slot_t do slot[s].state = SLOT_FREE endforall;
