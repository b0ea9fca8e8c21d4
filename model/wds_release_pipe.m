-- ============================================================================
-- wds_release_pipe.m  Cycle model of one channel's release pipeline
-- ============================================================================
--
-- One rule firing is one rising core edge n. Registers that load at edge n
-- are computed from the state after edge n-1 (the pre-state copies below)
-- and the inputs present in cycle (n-1, n). The environment picks, for each
-- edge, the command input register (the top's command port register only
-- delays it by one cycle), the report register, the stg_take register and
-- the age tick.
--
-- Cut down to finish in minutes: three keys (two on pseudo-channel 0 with
-- WL 2 and 3, one on pseudo-channel 1 with WL 3), three slots, two table
-- entries, two schedule entries per pseudo-channel and a stale limit of two
-- ticks instead of three. The tick may come at any edge and ages every
-- entry at once, and grants and reports may come closer than four cycles
-- apart. With WL of 3 or less two waiting commands of one key never meet,
-- so the choice among several waiting commands is not explored.
--
-- The expected burst of each command is computed by a separate statement of
-- the matching rules (the ghost field expect and the array spec_live), which
-- handles one cycle in the order lookup first, then report. The pipeline
-- itself keeps the lookup stage, the report path, the table and the schedule
-- apart, as the hardware does.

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
                        SLOT_SCHEDULED };

  slot_rec : record
    state : slot_state_t;
    key   : key_t;
  end;

  entry_rec : record
    key  : key_t;
    slot : slot_t;
    age  : age_t;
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
-- Keys and helpers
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

function live_count() : held_t;
var n : held_t;
begin
  n := 0;
  for e : entry_t do
    if !isundefined(table[e].key) then n := n + 1; endif;
  endfor;
  return n;
end;

procedure free_slot(s : slot_t);
begin
  if slot[s].state = SLOT_FREE then
    error "slot freed twice";
  endif;
  undefine slot[s];
  slot[s].state := SLOT_FREE;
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
        if !isundefined(pre_table[e].key) & pre_table[e].key = k then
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
  -- Report path: waiting entry, replacement, allocation
  -- --------------------------------------------------------------------------
  if !isundefined(report.key) then
    if reserved = 0 then
      error "report without a reservation";
    endif;
    reserved := reserved - 1;
    slot[report.slot].key := report.key;
    placed := bypass;
    if bypass then
      slot[report.slot].state := SLOT_SCHEDULED;
    endif;

    -- a waiting entry takes it up to its deadline: report loaded by T-1
    for q : pc_t do
      for i : sched_t do
        if !placed & !isundefined(pre_sched[q][i].key) &
           pre_sched[q][i].key = report.key &
           isundefined(pre_sched[q][i].slot) & pre_sched[q][i].due >= 1 then
          sched[q][i].slot := report.slot;
          slot[report.slot].state := SLOT_SCHEDULED;
          placed := true;
        endif;
      endfor;
    endfor;

    -- replace a live burst, unless the lookup took it this cycle
    for e : entry_t do
      if !placed & !isundefined(pre_table[e].key) &
         pre_table[e].key = report.key &
         (isundefined(hit_entry) | hit_entry != e) then
        free_slot(pre_table[e].slot);
        table[e].slot := report.slot;
        table[e].age  := 0;
        slot[report.slot].state := SLOT_LIVE;
        placed := true;
      endif;
    endfor;

    -- allocate; an entry the lookup frees this cycle is not reused until
    -- the next, which costs nothing because the reservation held one
    for e : entry_t do
      if !placed & isundefined(pre_table[e].key) then
        table[e].key  := report.key;
        table[e].slot := report.slot;
        table[e].age  := 0;
        slot[report.slot].state := SLOT_LIVE;
        placed := true;
      endif;
    endfor;

    if !placed then
      error "report found no free table entry";
    endif;
  endif;

  -- --------------------------------------------------------------------------
  -- Table hit frees the entry, the slot goes to the schedule
  -- --------------------------------------------------------------------------
  if !isundefined(hit_entry) then
    slot[pre_table[hit_entry].slot].state := SLOT_SCHEDULED;
    undefine table[hit_entry];
  endif;

  -- --------------------------------------------------------------------------
  -- Age tick and stale retirement; a lookup hit or a replacement this cycle
  -- wins over retirement of the same entry
  -- --------------------------------------------------------------------------
  if next_tick then
    for e : entry_t do
      if !isundefined(pre_table[e].key) & !isundefined(table[e].key) &
         table[e].slot = pre_table[e].slot then
        if pre_table[e].age = AGE_LIMIT - 1 then
          if table[e].age != AGE_LIMIT - 1 then
            error "burst retired before its age limit";
          endif;
          if spec_live[table[e].key] != table[e].slot then
            error "retired burst is not the live one";
          endif;
          undefine spec_live[table[e].key];
          free_slot(table[e].slot);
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
    e = f | isundefined(table[e].key) | isundefined(table[f].key) |
    table[e].key != table[f].key
  endforall endforall;

invariant "no slot in two entries"
  forall e : entry_t do forall f : entry_t do
    e = f | isundefined(table[e].key) | isundefined(table[f].key) |
    table[e].slot != table[f].slot
  endforall endforall;

invariant "table matches the live burst of every key"
  forall k : key_t do
    (isundefined(spec_live[k]) &
     !exists e : entry_t do
        !isundefined(table[e].key) & table[e].key = k endexists) |
    (!isundefined(spec_live[k]) &
     exists e : entry_t do
        !isundefined(table[e].key) & table[e].key = k &
        table[e].slot = spec_live[k] endexists)
  endforall;

invariant "live entry holds a live slot of its key"
  forall e : entry_t do
    isundefined(table[e].key) |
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

liveness "every slot comes back once commands and grants stop"
  quiet & forall s : slot_t do slot[s].state = SLOT_FREE endforall;
