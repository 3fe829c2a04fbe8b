-- Sequence numbers are held as ages behind each source's next number,
-- and only the next number's phase in the window is kept. This removes
-- the absolute position from the state and assumes that no live number
-- is half the sequence space behind its source.

-- CONSTANTS

const
  CTX_COUNT: 1;
  WIN: 2;                     -- window entries per context and stream
  SPAN: 4;                    -- WIN + 2, oldest live age
  OLD: 5;                     -- SPAN + 1, older than anything live
  SLOTS: 2;                   -- cell slots per bank
  READ_LANES: 1;

-- TYPES

type
  Ctx: scalarset(CTX_COUNT);
  Age: 0..OLD;
  Phase: 0..WIN-1;
  Entry: 0..WIN-1;
  Source: 0..2;               -- 0 and 1 port partitions, 2 hairpin
  Stream: 0..1;               -- 0 fabric, 1 hairpin
  Slot: scalarset(SLOTS);
  ReadLane: 0..READ_LANES-1;

  Desc: record
    valid: boolean;
    ctx: Ctx;
    age: Age;
    lost: boolean;            -- header good, CRC bad
    slot: Slot;               -- undefined when lost
  end;

  BufferSlot: record
    owned: boolean;
    ctx: Ctx;                 -- cell identity stands for the cell data
    age: Age;
  end;

  WindowEntry: record
    present: boolean;
    lost: boolean;
    source: Source;           -- bank of the slot entry
    slot: Slot;
  end;

  Read: record
    busy: boolean;
    source: Source;
    slot: Slot;
    ctx: Ctx;
    age: Age;
  end;

-- STATE

var
  phase: array[Ctx] of Phase;               -- next number mod WIN
  posted: array[Source] of Desc;
  bank: array[Source] of array[Slot] of BufferSlot;
  head_valid: array[Ctx] of boolean;
  head_known: array[Ctx] of boolean;        -- filter copies hold head
  head_age: array[Ctx] of Age;
  window: array[Stream] of array[Ctx] of array[Entry] of WindowEntry;
  rearm_pending: array[Ctx] of boolean;
  reads: array[ReadLane] of Read;
  released: array[Ctx] of boolean;
  released_age: array[Ctx] of Age;
  resets_left: 0..1;

-- HELPERS

function stream_of(source: Source): Stream;
begin
  if source = 2 then
    return 1;
  endif;
  return 0;
end;

function entry_of(c: Ctx; age: Age): Entry;
begin
  return (phase[c] + 2 * WIN - age) % WIN;
end;

function windows_empty(c: Ctx): boolean;
begin
  for st: Stream do
    for e: Entry do
      if window[st][c][e].present then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

function entry_present(c: Ctx; e: Entry): boolean;
begin
  return window[0][c][e].present | window[1][c][e].present;
end;

function older(a: Age): Age;
begin
  if a >= SPAN then
    return OLD;
  endif;
  return a + 1;
end;

-- A source may send only while every live number of its context has
-- room to age by one.
function span_ok(c: Ctx): boolean;
begin
  if head_valid[c] & head_age[c] >= SPAN then
    return false;
  endif;
  for s: Source do
    if posted[s].valid & posted[s].ctx = c & posted[s].age >= SPAN then
      return false;
    endif;
    for k: Slot do
      if bank[s][k].owned & bank[s][k].ctx = c & bank[s][k].age >= SPAN then
        return false;
      endif;
    endfor;
  endfor;
  for r: ReadLane do
    if reads[r].busy & reads[r].ctx = c & reads[r].age >= SPAN then
      return false;
    endif;
  endfor;
  return true;
end;

-- Numbers that are no longer live saturate at OLD.
procedure age_context(c: Ctx);
begin
  phase[c] := (phase[c] + 1) % WIN;
  if head_known[c] then
    head_age[c] := older(head_age[c]);
  endif;
  if released[c] then
    released_age[c] := older(released_age[c]);
  endif;
  for s: Source do
    if posted[s].valid & posted[s].ctx = c then
      posted[s].age := older(posted[s].age);
    endif;
    for k: Slot do
      if bank[s][k].owned & bank[s][k].ctx = c then
        bank[s][k].age := older(bank[s][k].age);
      endif;
    endfor;
  endfor;
  for r: ReadLane do
    if reads[r].busy & reads[r].ctx = c then
      reads[r].age := older(reads[r].age);
    endif;
  endfor;
end;

function references(s: Source; k: Slot): 0..16;
var count: 0..16;
begin
  count := 0;
  if posted[s].valid & !posted[s].lost & posted[s].slot = k then
    count := count + 1;
  endif;
  for st: Stream do
    for c: Ctx do
      for e: Entry do
        if window[st][c][e].present & !window[st][c][e].lost
           & window[st][c][e].source = s & window[st][c][e].slot = k then
          count := count + 1;
        endif;
      endfor;
    endfor;
  endfor;
  for r: ReadLane do
    if reads[r].busy & reads[r].source = s & reads[r].slot = k then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure free_slot(s: Source; k: Slot);
begin
  assert bank[s][k].owned "slot freed twice";
  bank[s][k].owned := false;
  undefine bank[s][k].ctx;
  undefine bank[s][k].age;
end;

procedure clear_entry(st: Stream; c: Ctx; e: Entry);
begin
  window[st][c][e].present := false;
  window[st][c][e].lost := false;
  undefine window[st][c][e].source;
  undefine window[st][c][e].slot;
end;

procedure clear_desc(s: Source);
begin
  posted[s].valid := false;
  undefine posted[s].ctx;
  undefine posted[s].age;
  undefine posted[s].lost;
  undefine posted[s].slot;
end;

procedure clear_read(r: ReadLane);
begin
  reads[r].busy := false;
  undefine reads[r].source;
  undefine reads[r].slot;
  undefine reads[r].ctx;
  undefine reads[r].age;
end;

procedure clear_core();
begin
  for c: Ctx do
    head_valid[c] := false;
    head_known[c] := false;
    undefine head_age[c];
    rearm_pending[c] := false;
    released[c] := false;
    undefine released_age[c];
    for st: Stream do
      for e: Entry do
        clear_entry(st, c, e);
      endfor;
    endfor;
  endfor;
  for s: Source do
    clear_desc(s);
    for k: Slot do
      bank[s][k].owned := false;
      undefine bank[s][k].ctx;
      undefine bank[s][k].age;
    endfor;
  endfor;
  for r: ReadLane do
    clear_read(r);
  endfor;
end;

-- ARRIVAL STAGE

procedure drop(s: Source);
begin
  if !posted[s].lost then
    free_slot(s, posted[s].slot);
  endif;
end;

procedure accept(s: Source);
var e: Entry;
    c: Ctx;
begin
  c := posted[s].ctx;
  e := entry_of(c, posted[s].age);
  window[stream_of(s)][c][e].present := true;
  window[stream_of(s)][c][e].lost := posted[s].lost;
  if !posted[s].lost then
    window[stream_of(s)][c][e].source := s;
    window[stream_of(s)][c][e].slot := posted[s].slot;
  endif;
  rearm_pending[c] := false;
end;

procedure arrive(s: Source);
var c: Ctx;
    age: Age;
begin
  c := posted[s].ctx;
  age := posted[s].age;

  if !head_valid[c] & head_known[c] & age > head_age[c] then
    drop(s);
  elsif !head_valid[c] then
    head_valid[c] := true;
    head_known[c] := true;
    head_age[c] := age;
    accept(s);
  elsif age > head_age[c] then
    drop(s);
  elsif head_age[c] - age >= WIN then
    if windows_empty(c) then
      rearm_pending[c] := true;
    endif;
    drop(s);
  elsif entry_present(c, entry_of(c, age)) then
    drop(s);
  else
    accept(s);
  endif;
end;

-- START

startstate
begin
  for c: Ctx do
    phase[c] := 0;
  endfor;
  clear_core();
  resets_left := 1;
end;

-- SOURCES AND PARTITION INPUT

-- The partition filters the cell, takes a slot and posts the descriptor
-- in one step. Its filter copy lags the head by an unknown time, and a
-- lagging copy drops a subset of the cells behind the head, so the
-- choice of current covers every lag.
procedure post(s: Source; c: Ctx; age: Age; lost: boolean; k: Slot; current: boolean);
begin
  if current & head_known[c] & age > head_age[c] then
    return;
  endif;

  posted[s].valid := true;
  posted[s].ctx := c;
  posted[s].age := age;
  posted[s].lost := lost;
  if !lost then
    bank[s][k].owned := true;
    bank[s][k].ctx := c;
    bank[s][k].age := age;
    posted[s].slot := k;
  endif;
end;

-- The hairpin has no CRC check, so only fabric cells arrive lost.
ruleset c: Ctx; s: Source; k: Slot; lost: boolean; current: boolean do
  rule "send"
    !posted[s].valid & !bank[s][k].owned & span_ok(c) & !(lost & s = 2)
  ==>
  begin
    age_context(c);
    post(s, c, 1, lost, k, current);
  end;
end;

ruleset c: Ctx; s: Source; k: Slot; back: 1..2; current: boolean do
  rule "duplicate"
    !posted[s].valid & !bank[s][k].owned
  ==>
  begin
    post(s, c, back, false, k, current);
  end;
end;

-- A cell lost in the fabric, dropped for a bad header or for a full
-- bank never posts.
ruleset c: Ctx do
  rule "vanish"
    span_ok(c)
  ==>
  begin
    age_context(c);
  end;
end;

-- TOP ARRIVAL

ruleset s: Source do
  rule "arrival"
    posted[s].valid
  ==>
  begin
    arrive(s);
    clear_desc(s);
  end;
end;

-- RELEASE

ruleset c: Ctx do
  rule "grant"
    head_valid[c] & entry_present(c, entry_of(c, head_age[c]))
    & (exists r: ReadLane do !reads[r].busy endexists
       | window[0][c][entry_of(c, head_age[c])].lost
       | window[1][c][entry_of(c, head_age[c])].lost)
  ==>
  var e: Entry;
      st: Stream;
      r: ReadLane;
  begin
    e := entry_of(c, head_age[c]);
    if window[0][c][e].present then
      st := 0;
    else
      st := 1;
    endif;

    if !window[st][c][e].lost then
      for j: ReadLane do
        if !reads[j].busy then
          r := j;
        endif;
      endfor;
      reads[r].busy := true;
      reads[r].source := window[st][c][e].source;
      reads[r].slot := window[st][c][e].slot;
      reads[r].ctx := c;
      reads[r].age := head_age[c];

      if released[c] then
        assert head_age[c] < released_age[c] "context released out of order";
      endif;
      released[c] := true;
      released_age[c] := head_age[c];
    endif;

    clear_entry(st, c, e);
    assert head_age[c] > 0 "head passed its source";
    head_age[c] := head_age[c] - 1;
  end;
end;

ruleset r: ReadLane do
  rule "read done"
    reads[r].busy
  ==>
  begin
    assert bank[reads[r].source][reads[r].slot].owned "read of a free slot";
    assert bank[reads[r].source][reads[r].slot].ctx = reads[r].ctx
         & bank[reads[r].source][reads[r].slot].age = reads[r].age "released cell is not the stored one";
    free_slot(reads[r].source, reads[r].slot);
    clear_read(r);
  end;
end;

-- HOLE SKIP AND RE-ARM

-- The timeout is programmable down to one cycle, so either may fire at
-- any point once its condition holds.
ruleset c: Ctx do
  rule "hole skip"
    head_valid[c] & !entry_present(c, entry_of(c, head_age[c])) & !windows_empty(c)
  ==>
  begin
    assert head_age[c] > 0 "head passed its source";
    head_age[c] := head_age[c] - 1;
  end;

  -- The old head stays as a floor for the next first arrival. Without
  -- it a late copy of a released cell would start the context again.
  rule "re-arm"
    head_valid[c] & rearm_pending[c] & windows_empty(c)
  ==>
  begin
    head_valid[c] := false;
    rearm_pending[c] := false;
  end;
end;

-- CORE RESET

-- Sources keep their numbering through the reset.
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := 0;
  clear_core();
end;

-- Lets the liveness check see every state again with no reset left.
rule "no more resets"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

-- PROPERTIES

invariant "slot owned exactly once"
  forall s: Source do
    forall k: Slot do
      references(s, k) = (bank[s][k].owned ? 1 : 0)
    endforall
  endforall;

invariant "posted cell is stored"
  forall s: Source do
    !posted[s].valid | posted[s].lost
    | (bank[s][posted[s].slot].owned
       & bank[s][posted[s].slot].ctx = posted[s].ctx
       & bank[s][posted[s].slot].age = posted[s].age)
  endforall;

invariant "window entry names its own cell"
  forall st: Stream do
    forall c: Ctx do
      forall e: Entry do
        !window[st][c][e].present | window[st][c][e].lost
        | (head_valid[c]
           & bank[window[st][c][e].source][window[st][c][e].slot].owned
           & bank[window[st][c][e].source][window[st][c][e].slot].ctx = c
           & bank[window[st][c][e].source][window[st][c][e].slot].age <= head_age[c]
           & head_age[c] - bank[window[st][c][e].source][window[st][c][e].slot].age < WIN
           & entry_of(c, bank[window[st][c][e].source][window[st][c][e].slot].age) = e)
      endforall
    endforall
  endforall;

invariant "entry in one stream only"
  forall c: Ctx do
    forall e: Entry do
      !(window[0][c][e].present & window[1][c][e].present)
    endforall
  endforall;

invariant "idle context has empty windows"
  forall c: Ctx do
    head_valid[c] | windows_empty(c)
  endforall;

liveness "every source can send again"
  forall c: Ctx do
    span_ok(c)
  endforall;
