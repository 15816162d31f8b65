-- CONSTANTS

const
  NUM_KEYS  : 3;
  NUM_SLOTS : 4;               -- two ways of two buckets, slot = way * 2 + bucket
  CREDITS   : 3;
  TIME_MAX  : 1;
  VALUE_MAX : 1;
  RECORDS   : 3;               -- records in one run, after a seeded table
  RESETS    : 1;
  PATH      : 4;               -- cycles from the dispatcher to the firewall slot

  -- Each of these plants one known fault for the bad-variant runs.
  BUG_SHORT_BYPASS     : false;
  BUG_KEEP_RECENT      : false;
  BUG_NO_INVALIDATE    : false;

  -- Message-level faults, fixed off in this model.
  BUG_NO_BYPASS        : false;
  BUG_NO_HOLD_SEARCH   : false;
  BUG_READ_TIME_BUCKET : false;
  BUG_WRITTEN_TAKEN    : false;
  BUG_WB_NO_FOLLOW     : false;
  BUG_COPY_STALE       : false;

-- TYPES

type
  key_t   : 0..NUM_KEYS-1;
  way_t   : 0..1;
  slot_t  : 0..NUM_SLOTS-1;
  tag_t   : 0..CREDITS-1;
  count_t : 0..CREDITS;
  issued_t : 0..RECORDS;
  age_t    : 0..PATH;
  input_t  : 0..NUM_KEYS * 2;  -- 0 idle, else key * 2 + op + 1
  sweep_t  : 0..NUM_SLOTS;     -- NUM_SLOTS means no sweep this cycle
  time_t  : 0..TIME_MAX;
  value_t : 0..VALUE_MAX;

  entry_t : record
    valid  : boolean;
    key    : key_t;
    value  : value_t;          -- stands for the TCP state words
    expiry : time_t;           -- last tick at which the entry is live
  end;

  table_t : array[slot_t] of entry_t;

  op_t      : enum { OP_OPEN, OP_DROP };
  command_t : enum { CMD_WRITE_BACK, CMD_INSERT, CMD_CANCEL };
  where_t   : enum { AT_NONE, AT_SLOT, AT_HOLD };
  outcome_t : enum { PLACED_WAY0, PLACED_WAY1, HELD, FAILED, WRITTEN, DISCARDED, NO_WRITE };
  phase_t   : enum { R_FREE, R_ISSUED, R_READ, R_DECIDED };

  record_t : record
    phase    : phase_t;
    key      : key_t;
    op       : op_t;
    arrival  : time_t;
    location : where_t;        -- where the read found the key
    slot     : slot_t;
    seen     : entry_t;        -- entry returned by the read, invalid on a miss
    taken    : array[way_t] of boolean;   -- candidate live at the read
    dirty    : array[way_t] of boolean;   -- candidate written since the read
    command  : command_t;
    update   : entry_t;
    expected : outcome_t;      -- outcome in the sequential model
    age      : age_t;
  end;

  recent_t : record
    used      : boolean;
    key       : key_t;
    present   : boolean;
    value     : value_t;
    expiry    : time_t;
    holder    : tag_t;         -- last record that read before this one was applied
    kept      : boolean;       -- left over from before a reset, planted fault only
  end;

  walk_phase_t : enum { W_IDLE, W_SEARCH, W_COPY_READ, W_COPY_WRITE, W_PLACE };
  bus_t        : enum { BUS_IDLE, BUS_READ, BUS_WRITE };

  walk_t : record
    phase  : walk_phase_t;
    entry  : entry_t;          -- the held insert
    home   : slot_t;
    target : slot_t;
    moving : boolean;
    moved  : boolean;          -- home is the stale source of a finished copy
    buffer : entry_t;
  end;

-- STATE

var
  now             : time_t;
  sram            : table_t;
  walk            : walk_t;
  owed            : boolean;     -- one displacement step due after a command
  bus             : bus_t;       -- direction of the last cycle's SRAM operation
  invalidate      : 0..NUM_SLOTS;
  applied_arrival : time_t;
  rec             : array[tag_t] of record_t;
  oldest          : tag_t;
  count           : count_t;
  issued          : issued_t;
  resets          : 0..RESETS;
  recent          : array[tag_t] of recent_t;
  ref_sram        : table_t;
  ref_walk        : walk_t;

-- FUNCTIONS

function candidate(k : key_t; w : way_t) : slot_t;
begin
  if w = 0 then
    if k = 2 then return 1; else return 0; endif;
  else
    if k = 0 then return 2; else return 3; endif;
  endif;
end;

function live(var e : entry_t; t : time_t) : boolean;
begin
  return e.valid & !(e.expiry < t);
end;

function holds(var e : entry_t; k : key_t; t : time_t) : boolean;
begin
  return e.valid & e.key = k & !(e.expiry < t);
end;

function stale_source(var w : walk_t; s : slot_t) : boolean;
begin
  return w.phase = W_PLACE & w.moving & w.moved & w.home = s;
end;

function locked(var w : walk_t; s : slot_t) : boolean;
begin
  if w.phase = W_IDLE | w.phase = W_SEARCH then return false; endif;
  return w.home = s | (w.moving & w.target = s);
end;

procedure clear_entry(var e : entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_walk(var w : walk_t);
begin
  undefine w;
  w.phase := W_IDLE;
end;

procedure clear_record(var r : record_t);
begin
  undefine r;
  r.phase := R_FREE;
end;

procedure clear_recent(var b : recent_t);
begin
  undefine b;
  b.used := false;
end;

function previous(t : tag_t) : tag_t;
begin
  return (t + CREDITS - 1) % CREDITS;
end;

-- Live copy of a key in a table and its walk, invalid on a miss.
function find(var table : table_t; var w : walk_t; k : key_t; t : time_t) : entry_t;
var found : entry_t;
begin
  clear_entry(found);
  for x : way_t do
    if !stale_source(w, candidate(k, x)) & holds(table[candidate(k, x)], k, t) then
      if found.valid then error "two live copies of one key"; endif;
      found := table[candidate(k, x)];
    endif;
  end;
  if w.phase != W_IDLE & holds(w.entry, k, t) then
    if found.valid then error "held key also in the table"; endif;
    found := w.entry;
  endif;
  return found;
end;

-- ENGINE WRITES

-- Every engine write marks the candidates of records read and not yet applied.
procedure sram_write(s : slot_t; e : entry_t);
begin
  sram[s] := e;
  for t : tag_t do
    if rec[t].phase = R_READ | (rec[t].phase = R_DECIDED & rec[t].command = CMD_INSERT) then
      for x : way_t do
        if candidate(rec[t].key, x) = s then rec[t].dirty[x] := true; endif;
      end;
    endif;
  end;
end;

procedure table_write(reference : boolean; s : slot_t; e : entry_t);
begin
  if reference then ref_sram[s] := e; else sram_write(s, e); endif;
end;

-- DISPLACEMENT STEP

-- One step of the head walk follows every record's command, in both models alike.
procedure walk_step(reference : boolean; var table : table_t; var w : walk_t; t : time_t);
var k : key_t;
var s : slot_t;
var alternate : slot_t;
var e : entry_t;
begin
  switch w.phase
  case W_IDLE:

  case W_SEARCH:
    if !w.entry.valid then
      clear_walk(w);
      return;
    endif;
    k := w.entry.key;

    for x : way_t do
      if w.phase = W_SEARCH & !live(table[candidate(k, x)], t) then
        w.home := candidate(k, x);
        w.moving := false;
        w.moved := false;
        w.phase := W_PLACE;
      endif;
    end;
    if w.phase != W_SEARCH then return; endif;

    for x : way_t do
      s := candidate(k, x);
      alternate := candidate(table[s].key, 1 - x);
      if w.phase = W_SEARCH & !live(table[alternate], t) then
        w.home := s;
        w.target := alternate;
        w.moving := true;
        w.moved := false;
        w.phase := W_COPY_READ;
      endif;
    end;
    if w.phase = W_SEARCH then
      clear_walk(w);
    endif;

  -- A move costs more budget than one close grants, so it waits one step and then runs
  -- as one atomic unit. The planted fault reads early and writes a step later instead.
  case W_COPY_READ:
    if !reference & BUG_COPY_STALE then w.buffer := table[w.home]; endif;
    w.phase := W_COPY_WRITE;

  case W_COPY_WRITE:
    if !reference & BUG_COPY_STALE then e := w.buffer; else e := table[w.home]; endif;
    table_write(reference, w.target, e);
    undefine w.buffer;
    w.moved := true;
    w.phase := W_PLACE;

  case W_PLACE:
    e := w.entry;
    table_write(reference, w.home, e);
    clear_walk(w);
  endswitch;
end;

-- CLOSING COMMANDS

function apply_write_back(reference : boolean; var table : table_t; var w : walk_t;
                          var r : record_t) : outcome_t;
var done : boolean;
var s : slot_t;
begin
  done := false;

  if !reference & BUG_WB_NO_FOLLOW & r.location = AT_SLOT then
    table_write(reference, r.slot, r.update);
    return WRITTEN;
  endif;

  for x : way_t do
    s := candidate(r.key, x);
    if !stale_source(w, s) & holds(table[s], r.key, r.arrival) then
      table_write(reference, s, r.update);
      done := true;
    endif;
  end;
  if w.phase != W_IDLE & holds(w.entry, r.key, r.arrival) then
    w.entry := r.update;
    done := true;
  endif;

  -- The entry of a failed insert is gone, so its write-back is discarded.
  if done then return WRITTEN; else return DISCARDED; endif;
end;

function insert_taken(reference : boolean; var table : table_t; var w : walk_t;
                      var r : record_t; x : way_t) : boolean;
var s : slot_t;
begin
  s := candidate(r.key, x);
  if locked(w, s) then return true; endif;
  if reference then return live(table[s], r.arrival); endif;
  if r.dirty[x] & !BUG_READ_TIME_BUCKET then
    if BUG_WRITTEN_TAKEN then return true; endif;
    return live(table[s], r.arrival);
  endif;
  return r.taken[x];
end;

function apply_insert(reference : boolean; var table : table_t; var w : walk_t;
                      var r : record_t) : outcome_t;
var e : entry_t;
begin
  e := find(table, w, r.key, r.arrival);
  if e.valid then error "insert of a key that is live"; endif;

  e := r.update;
  if !insert_taken(reference, table, w, r, 0) then
    table_write(reference, candidate(r.key, 0), e);
    return PLACED_WAY0;
  elsif !insert_taken(reference, table, w, r, 1) then
    table_write(reference, candidate(r.key, 1), e);
    return PLACED_WAY1;
  elsif w.phase = W_IDLE then
    w.entry := e;
    w.phase := W_SEARCH;
    return HELD;
  else
    return FAILED;
  endif;
end;

procedure apply_delete(reference : boolean; var table : table_t; var w : walk_t; k : key_t);
var e : entry_t;
begin
  clear_entry(e);
  for s : slot_t do
    if table[s].valid then
      if table[s].key = k then table_write(reference, s, e); endif;
    endif;
  end;
  if w.phase != W_IDLE then
    if w.entry.valid then
      if w.entry.key = k then clear_entry(w.entry); endif;
    endif;
    if !reference & BUG_COPY_STALE & w.phase = W_COPY_WRITE then
      if w.buffer.valid then
        if w.buffer.key = k then clear_entry(w.buffer); endif;
      endif;
    endif;
  endif;
end;

function apply_only(reference : boolean; var table : table_t; var w : walk_t;
                    var r : record_t) : outcome_t;
var outcome : outcome_t;
begin
  outcome := NO_WRITE;
  switch r.command
  case CMD_WRITE_BACK:
    outcome := apply_write_back(reference, table, w, r);
  case CMD_INSERT:
    outcome := apply_insert(reference, table, w, r);
  case CMD_CANCEL:
  endswitch;
  return outcome;
end;

function apply_command(reference : boolean; var table : table_t; var w : walk_t;
                       var r : record_t) : outcome_t;
var outcome : outcome_t;
begin
  outcome := apply_only(reference, table, w, r);
  walk_step(reference, table, w, r.arrival);
  return outcome;
end;

-- FIREWALL VIEW

-- Newest recent write of the key, else the engine's read. The sequential model answers
-- from the same recent writes, else from its own table.
function firewall_view(t : tag_t; reference : boolean) : entry_t;
var i : tag_t;
var e : entry_t;
begin
  if reference | !BUG_NO_BYPASS then
    i := t;
    for j := 1 to CREDITS - 1 do
      i := previous(i);
      if recent[i].used & recent[i].key = rec[t].key
         & (reference | !(BUG_SHORT_BYPASS & j = CREDITS - 1))
         & !(reference & recent[i].kept) then
        clear_entry(e);
        if recent[i].present & !(recent[i].expiry < rec[t].arrival) then
          e.valid := true;
          e.key := recent[i].key;
          e.value := recent[i].value;
          e.expiry := recent[i].expiry;
        endif;
        return e;
      endif;
    end;
  endif;
  if reference then return find(ref_sram, ref_walk, rec[t].key, rec[t].arrival); endif;
  return rec[t].seen;
end;


-- STARTSTATE

-- Choice 0 leaves a slot empty, 1 to 4 seed one of its two keys with expiry 0 or 1.
procedure seed(s : slot_t; choice : 0..4; first : key_t; second : key_t);
begin
  clear_entry(sram[s]);
  if choice > 0 then
    sram[s].valid := true;
    if choice <= 2 then sram[s].key := first; else sram[s].key := second; endif;
    sram[s].value := 0;
    sram[s].expiry := (choice - 1) % 2;
  endif;
end;

ruleset c0 : 0..4; c1 : 0..2; c2 : 0..2; c3 : 0..4 do
  startstate "seeded table"
  begin
    now := 0;
    applied_arrival := 0;
    oldest := 0;
    count := 0;
    issued := 0;
    resets := 0;
    owed := false;
    bus := BUS_IDLE;
    invalidate := NUM_SLOTS;
    seed(0, c0, 0, 1);
    seed(1, c1, 2, 2);
    seed(2, c2, 0, 0);
    seed(3, c3, 1, 2);

    -- A key seeded twice keeps its way 0 copy.
    for a : slot_t do
      for b : slot_t do
        if a < b & sram[a].valid & sram[b].valid then
          if sram[a].key = sram[b].key then clear_entry(sram[b]); endif;
        endif;
      end;
    end;

    ref_sram := sram;
    for t : tag_t do
      clear_record(rec[t]);
      clear_recent(recent[t]);
    end;
    clear_walk(walk);
    clear_walk(ref_walk);
  end;
end;

-- FIREWALL SLOT

-- The oldest record not yet decided, once it has arrived and its read has returned.
procedure firewall_cycle(var decided : tag_t; var decided_now : boolean);
var t : tag_t;
var view : entry_t;
var expected : entry_t;
begin
  for j := 0 to CREDITS - 1 do
    if j < count then
      t := (oldest + j) % CREDITS;
      if rec[t].phase != R_DECIDED then
        if rec[t].phase != R_READ | rec[t].age < PATH then return; endif;

        alias r : rec[t] do
          view := firewall_view(t, false);
          expected := firewall_view(t, true);

          assert view.valid = expected.valid "lookup hit differs from the sequential model";
          if view.valid then
            assert view.value = expected.value "lookup state differs from the sequential model";
            assert view.expiry = expected.expiry "lookup expiry differs from the sequential model";
          endif;

          clear_entry(r.update);
          clear_recent(recent[t]);
          if r.op = OP_DROP then
            r.command := CMD_CANCEL;
          else
            r.update.valid := true;
            r.update.key := r.key;
            r.update.expiry := r.arrival;
            if view.valid then
              r.command := CMD_WRITE_BACK;
              r.update.value := (view.value + 1) % (VALUE_MAX + 1);
            else
              r.command := CMD_INSERT;
              r.update.value := 0;
            endif;
            recent[t].used := true;
            recent[t].key := r.key;
            recent[t].present := true;
            recent[t].value := r.update.value;
            recent[t].expiry := r.update.expiry;
            recent[t].kept := false;
              endif;

          r.expected := apply_command(true, ref_sram, ref_walk, r);
          r.phase := R_DECIDED;
          decided := t;
          decided_now := true;

          for i : tag_t do
            if i != t & recent[i].used & rec[i].phase != R_DECIDED then
              if recent[i].holder = t then clear_recent(recent[i]); endif;
            endif;
          end;

          undefine r.seen;
          undefine r.location;
          undefine r.slot;
          undefine r.age;
          if r.command != CMD_INSERT then
            undefine r.taken;
            undefine r.dirty;
          endif;

          for s : slot_t do
            if ref_sram[s].valid then
              if ref_sram[s].expiry < r.arrival then clear_entry(ref_sram[s]); endif;
            endif;
          end;
        end;
        return;
      endif;
    endif;
  end;
end;

-- ENGINE

procedure engine_read(t : tag_t);
var s : slot_t;
begin
  alias r : rec[t] do
    r.location := AT_NONE;
    clear_entry(r.seen);
    for x : way_t do
      s := candidate(r.key, x);
      r.taken[x] := live(sram[s], r.arrival);
      r.dirty[x] := false;
      if !stale_source(walk, s) & holds(sram[s], r.key, r.arrival) then
        if r.location != AT_NONE then error "two live copies at read"; endif;
        r.location := AT_SLOT;
        r.slot := s;
        r.seen := sram[s];
      endif;
    end;
    if walk.phase != W_IDLE & holds(walk.entry, r.key, r.arrival) then
      if r.location != AT_NONE then error "held key also in the table"; endif;
      r.location := AT_HOLD;
      r.seen := walk.entry;
    endif;
    r.phase := R_READ;
  end;
end;

procedure engine_apply();
var outcome : outcome_t;
var unused : boolean;
begin
  alias r : rec[oldest] do
    applied_arrival := r.arrival;
    outcome := apply_only(false, sram, walk, r);
    assert outcome = r.expected "close outcome differs from the sequential model";
    clear_record(r);
  end;
  owed := true;

  if recent[oldest].used then
    unused := true;
    for j := 1 to CREDITS - 1 do
      if j < count then
        if rec[(oldest + j) % CREDITS].phase = R_READ then
          unused := false;
          recent[oldest].holder := (oldest + j) % CREDITS;
        endif;
      endif;
    end;
    if unused then clear_recent(recent[oldest]); endif;
  endif;
  oldest := (oldest + 1) % CREDITS;
  count := count - 1;
end;

function step_direction(var w : walk_t) : bus_t;
begin
  switch w.phase
  case W_SEARCH, W_COPY_READ:
    return BUS_READ;
  case W_COPY_WRITE, W_PLACE:
    return BUS_WRITE;
  else
    return BUS_IDLE;
  endswitch;
end;

-- Direction of the operation that engine_cycle picks next.
function next_direction(sweep : sweep_t; decided : tag_t; decided_now : boolean) : bus_t;
begin
  if invalidate < NUM_SLOTS then return BUS_WRITE; endif;
  if owed then return step_direction(walk); endif;
  if count > 0 & rec[oldest].phase = R_DECIDED & !(decided_now & decided = oldest) then
    if rec[oldest].command = CMD_CANCEL then return BUS_IDLE; endif;
    return BUS_WRITE;
  endif;
  for j := 0 to CREDITS - 1 do
    if j < count then
      if rec[(oldest + j) % CREDITS].phase = R_ISSUED then return BUS_READ; endif;
    endif;
  end;
  if sweep < NUM_SLOTS then return BUS_WRITE; endif;
  return BUS_IDLE;
end;

-- One SRAM operation a cycle: invalidation, the displacement step owed, a command, a read,
-- and the sweep only when nothing else is waiting. An operation whose direction differs
-- from the last cycle's waits one idle cycle.
procedure engine_cycle(sweep : sweep_t; decided : tag_t; decided_now : boolean;
                       var busy : boolean);
var e : entry_t;
var direction : bus_t;
begin
  busy := true;
  direction := next_direction(sweep, decided, decided_now);
  if bus != BUS_IDLE & direction != BUS_IDLE & direction != bus then
    bus := BUS_IDLE;
    return;
  endif;
  bus := direction;

  if invalidate < NUM_SLOTS then
    clear_entry(e);
    sram[invalidate] := e;
    invalidate := invalidate + 1;
    return;
  endif;

  if owed then
    walk_step(false, sram, walk, applied_arrival);
    owed := false;
    return;
  endif;

  if count > 0 & rec[oldest].phase = R_DECIDED & !(decided_now & decided = oldest) then
    engine_apply();
    return;
  endif;

  for j := 0 to CREDITS - 1 do
    if j < count then
      if rec[(oldest + j) % CREDITS].phase = R_ISSUED then
        engine_read((oldest + j) % CREDITS);
        return;
      endif;
    endif;
  end;

  busy := false;
  if sweep < NUM_SLOTS then
    clear_entry(e);
    sram_write(sweep, e);
  endif;
end;

function sweep_allowed(sweep : sweep_t) : boolean;
begin
  if sweep = NUM_SLOTS then return true; endif;
  return sram[sweep].valid & !locked(walk, sweep) & !stale_source(walk, sweep)
         & sram[sweep].expiry < applied_arrival;
end;

-- SRAM-DOMAIN RESET

-- Open records are dropped and the table is written invalid before credits return.
procedure sram_reset();
begin
  for t : tag_t do
    clear_record(rec[t]);
    if !BUG_KEEP_RECENT then
      clear_recent(recent[t]);
    elsif recent[t].used then
      recent[t].holder := t;
      recent[t].kept := true;
    endif;
  end;
  oldest := 0;
  count := 0;
  clear_walk(walk);
  owed := false;
  bus := BUS_IDLE;
  if BUG_NO_INVALIDATE then invalidate := NUM_SLOTS; else invalidate := 0; endif;

  for s : slot_t do clear_entry(ref_sram[s]); end;
  clear_walk(ref_walk);
  resets := resets + 1;
end;

-- CLOCK

function op_of(n : 0..1) : op_t;
begin
  if n = 0 then return OP_OPEN; else return OP_DROP; endif;
end;

ruleset input : input_t; sweep : sweep_t; tick : boolean; reset : boolean do
  rule "cycle"
    (input = 0 | (count < CREDITS & issued < RECORDS & invalidate = NUM_SLOTS))
    & (!tick | now < TIME_MAX)
    & (!reset | resets < RESETS)
    & sweep_allowed(sweep)
  ==>
  var t : tag_t;
  var decided : tag_t;
  var decided_now : boolean;
  var busy : boolean;
  var aged : boolean;
  begin
    if reset then
      sram_reset();
    else
      aged := false;
      for j := 0 to CREDITS - 1 do
        if j < count then
          t := (oldest + j) % CREDITS;
          if rec[t].phase != R_DECIDED & rec[t].age < PATH then
            rec[t].age := rec[t].age + 1;
            aged := true;
          endif;
        endif;
      end;

      -- The firewall runs first so that a command reaches the engine a cycle later.
      decided := oldest;
      decided_now := false;
      firewall_cycle(decided, decided_now);

      engine_cycle(sweep, decided, decided_now, busy);

      -- The cycle is deterministic, so a cycle without progress would repeat forever.
      assert count = 0 | busy | aged | decided_now "records in flight and no progress";

      if input > 0 then
        t := (oldest + count) % CREDITS;
        clear_record(rec[t]);
        rec[t].phase := R_ISSUED;
        rec[t].key := (input - 1) / 2;
        rec[t].op := op_of((input - 1) % 2);
        rec[t].arrival := now;
        rec[t].age := 0;
        count := count + 1;
        issued := issued + 1;
      endif;
    endif;

    if tick then now := now + 1; endif;
  end;
end;

-- PROPERTIES

function placement_ok() : boolean;
var copies : 0..3;
begin
  -- Copies left by a reset are harmless until credits return, since no lookup can run.
  if invalidate < NUM_SLOTS then return true; endif;

  for s : slot_t do
    if sram[s].valid then
      if candidate(sram[s].key, 0) != s & candidate(sram[s].key, 1) != s then return false; endif;
    endif;
  end;

  for k : key_t do
    copies := 0;
    for x : way_t do
      if !stale_source(walk, candidate(k, x)) & holds(sram[candidate(k, x)], k, applied_arrival) then
        copies := copies + 1;
      endif;
    end;
    if walk.phase != W_IDLE then
      if holds(walk.entry, k, applied_arrival) then copies := copies + 1; endif;
    endif;
    if copies > 1 then return false; endif;
  end;
  return true;
end;

function same_live(var a : entry_t; var b : entry_t) : boolean;
begin
  if live(a, applied_arrival) != live(b, applied_arrival) then return false; endif;
  if !live(a, applied_arrival) then return true; endif;
  return a.key = b.key & a.value = b.value & a.expiry = b.expiry;
end;

-- With every decided command applied the engine must hold what the sequential model holds.
function drained_table_ok() : boolean;
begin
  if invalidate < NUM_SLOTS | owed then return true; endif;
  for t : tag_t do
    if rec[t].phase = R_DECIDED then return true; endif;
  end;
  if walk.phase != ref_walk.phase then return false; endif;
  for s : slot_t do
    if !stale_source(walk, s) & !same_live(sram[s], ref_sram[s]) then return false; endif;
  end;
  if walk.phase != W_IDLE then
    if !same_live(walk.entry, ref_walk.entry) then return false; endif;
  endif;
  return true;
end;

invariant "one live copy of a key, in a candidate bucket, outside a move window"
  placement_ok();

invariant "table equals the sequential model once commands drain"
  drained_table_ok();


