-- One rule is one core clock edge. The rules before it choose that
-- cycle's inputs in a fixed order: the fabric descriptor, the hairpin
-- descriptor, the arbiter's winner and one timer or read event.
-- Sequence numbers are ages behind the source's next number, as in the
-- message model.

-- CONSTANTS

const
  CTX_COUNT: 1;
  WIN: 2;                     -- window entries, all in one slot word
  SPAN: 3;                    -- WIN + 1, oldest live age
  OLD: 4;                     -- SPAN + 1, older than anything live
  SLOTS: 2;                   -- cell slots per bank, one bank per stream

-- TYPES

type
  Ctx: scalarset(CTX_COUNT);
  Age: 0..OLD;
  Phase: 0..WIN-1;
  Entry: 0..WIN-1;
  Stream: 0..1;               -- 0 fabric, 1 hairpin
  Slot: scalarset(SLOTS);
  Kind: enum { NONE, ARRIVAL, ADVANCE, LOST, TIMER };

  Bits: record
    present: boolean;
    lost: boolean;
  end;

  WindowWord: array[Entry] of Bits;
  SlotWord: array[Entry] of Slot;           -- entry undefined until written

  Descriptor: record                        -- queue head of a stream
    valid: boolean;
    ctx: Ctx;
    age: Age;
    lost: boolean;
    slot: Slot;
  end;

  Operation: record                         -- R
    kind: Kind;
    stream: Stream;
    ctx: Ctx;
    age: Age;
    lost: boolean;
    slot: Slot;
  end;

  Execute: record                           -- E, with the words read in R
    kind: Kind;
    stream: Stream;
    ctx: Ctx;
    age: Age;
    lost: boolean;
    slot: Slot;
    head_valid: boolean;
    head_known: boolean;
    head_age: Age;
    window: array[Stream] of WindowWord;
    word: array[Stream] of SlotWord;
  end;

  HeadSlot: record
    stream: Stream;
    slot: Slot;
  end;

  Read: record
    busy: boolean;
    stream: Stream;
    slot: Slot;
  end;

  Winner: record
    valid: boolean;
    ctx: Ctx;
  end;

  BufferSlot: record
    owned: boolean;
    ctx: Ctx;
    age: Age;
  end;

-- STATE

var
  phase: array[Ctx] of Phase;
  queue: array[Stream] of Descriptor;
  r: Operation;
  e: Execute;
  window: array[Stream] of array[Ctx] of WindowWord;
  slots: array[Stream] of array[Ctx] of SlotWord;
  bank: array[Stream] of array[Slot] of BufferSlot;
  head_valid: array[Ctx] of boolean;
  head_known: array[Ctx] of boolean;        -- kept through a re-arm
  head_age: array[Ctx] of Age;
  rearm_pending: array[Ctx] of boolean;
  ready: array[Ctx] of boolean;
  head_slot: array[Ctx] of HeadSlot;
  lost_due: array[Ctx] of boolean;
  advance_due: array[Ctx] of boolean;
  timer_due: array[Ctx] of boolean;
  winner: Winner;                           -- chosen this cycle
  g1: Winner;                               -- confirmed by G2 this cycle
  reading: Read;
  released: array[Ctx] of boolean;
  released_age: array[Ctx] of Age;
  resets_left: 0..1;
  step: 0..4;                               -- fabric, hairpin, arbiter, event, clock

-- HELPERS

function entry_of(c: Ctx; age: Age): Entry;
begin
  return (phase[c] + 2 * WIN - age) % WIN;
end;

function older(a: Age): Age;
begin
  if a >= SPAN then
    return OLD;
  endif;
  return a + 1;
end;

function word_empty(w: WindowWord): boolean;
begin
  for x: Entry do
    if w[x].present then
      return false;
    endif;
  endfor;
  return true;
end;

function table_empty(c: Ctx): boolean;
begin
  return word_empty(window[0][c]) & word_empty(window[1][c]);
end;

function table_present(c: Ctx; x: Entry): boolean;
begin
  return window[0][c][x].present | window[1][c][x].present;
end;

function advancing(c: Ctx): boolean;
begin
  return advance_due[c] | (r.kind = ADVANCE & r.ctx = c) | (e.kind = ADVANCE & e.ctx = c);
end;

function span_ok(c: Ctx): boolean;
begin
  if head_valid[c] & head_age[c] >= SPAN then
    return false;
  endif;
  for st: Stream do
    if queue[st].valid & queue[st].ctx = c & queue[st].age >= SPAN then
      return false;
    endif;
    for k: Slot do
      if bank[st][k].owned & bank[st][k].ctx = c & bank[st][k].age >= SPAN then
        return false;
      endif;
    endfor;
  endfor;
  if r.kind = ARRIVAL & r.ctx = c & r.age >= SPAN then
    return false;
  endif;
  if e.kind = ARRIVAL & e.ctx = c & e.age >= SPAN then
    return false;
  endif;
  return true;
end;

procedure age_context(c: Ctx);
begin
  phase[c] := (phase[c] + 1) % WIN;
  if head_known[c] then
    head_age[c] := older(head_age[c]);
  endif;
  if released[c] then
    released_age[c] := older(released_age[c]);
  endif;
  for st: Stream do
    if queue[st].valid & queue[st].ctx = c then
      queue[st].age := older(queue[st].age);
    endif;
    for k: Slot do
      if bank[st][k].owned & bank[st][k].ctx = c then
        bank[st][k].age := older(bank[st][k].age);
      endif;
    endfor;
  endfor;
  if r.kind = ARRIVAL & r.ctx = c then
    r.age := older(r.age);
  endif;
  if e.kind != NONE & e.ctx = c then
    if e.kind = ARRIVAL then
      e.age := older(e.age);
    endif;
    if e.head_known then
      e.head_age := older(e.head_age);
    endif;
  endif;
end;

procedure free_slot(st: Stream; k: Slot);
begin
  assert bank[st][k].owned "slot freed twice";
  bank[st][k].owned := false;
  undefine bank[st][k].ctx;
  undefine bank[st][k].age;
end;

procedure clear_descriptor(var d: Descriptor);
begin
  d.valid := false;
  undefine d.ctx;
  undefine d.age;
  undefine d.lost;
  undefine d.slot;
end;

procedure clear_operation(var o: Operation);
begin
  o.kind := NONE;
  undefine o.stream;
  undefine o.ctx;
  undefine o.age;
  undefine o.lost;
  undefine o.slot;
end;

procedure clear_execute(var x: Execute);
begin
  x.kind := NONE;
  undefine x.stream;
  undefine x.ctx;
  undefine x.age;
  undefine x.lost;
  undefine x.slot;
  undefine x.head_valid;
  undefine x.head_known;
  undefine x.head_age;
  undefine x.window;
  undefine x.word;
end;

procedure clear_winner(var w: Winner);
begin
  w.valid := false;
  undefine w.ctx;
end;

procedure clear_read();
begin
  reading.busy := false;
  undefine reading.stream;
  undefine reading.slot;
end;

procedure clear_core();
begin
  for c: Ctx do
    head_valid[c] := false;
    head_known[c] := false;
    undefine head_age[c];
    rearm_pending[c] := false;
    ready[c] := false;
    undefine head_slot[c];
    lost_due[c] := false;
    advance_due[c] := false;
    timer_due[c] := false;
    released[c] := false;
    undefine released_age[c];
    for st: Stream do
      for x: Entry do
        window[st][c][x].present := false;
        window[st][c][x].lost := false;
      endfor;
      undefine slots[st][c];
    endfor;
  endfor;
  for st: Stream do
    clear_descriptor(queue[st]);
    for k: Slot do
      bank[st][k].owned := false;
      undefine bank[st][k].ctx;
      undefine bank[st][k].age;
    endfor;
  endfor;
  clear_operation(r);
  clear_execute(e);
  clear_winner(winner);
  clear_winner(g1);
  clear_read();
end;

-- START

startstate
begin
  for c: Ctx do
    phase[c] := 0;
  endfor;
  clear_core();
  resets_left := 1;
  step := 0;
end;

-- INPUTS

procedure offer(st: Stream; c: Ctx; age: Age; lost: boolean; k: Slot);
begin
  queue[st].valid := true;
  queue[st].ctx := c;
  queue[st].age := age;
  queue[st].lost := lost;
  if !lost then
    bank[st][k].owned := true;
    bank[st][k].ctx := c;
    bank[st][k].age := age;
    queue[st].slot := k;
  endif;
end;

ruleset st: Stream; c: Ctx; k: Slot; lost: boolean do
  rule "cell"
    step = st & !queue[st].valid & !bank[st][k].owned & span_ok(c) & !(lost & st = 1)
  ==>
  begin
    age_context(c);
    offer(st, c, 1, lost, k);
    step := step + 1;
  end;
end;

ruleset st: Stream; c: Ctx; k: Slot do
  rule "duplicate"
    step = st & !queue[st].valid & !bank[st][k].owned
  ==>
  begin
    offer(st, c, 1, false, k);
    step := step + 1;
  end;
end;

-- A cell lost before the engine
ruleset st: Stream; c: Ctx do
  rule "vanish"
    step = st & span_ok(c)
  ==>
  begin
    age_context(c);
    step := step + 1;
  end;
end;

ruleset st: Stream do
  rule "no cell"
    step = st
  ==>
  begin
    step := step + 1;
  end;
end;

-- ARBITER AND EVENTS

ruleset c: Ctx do
  rule "winner"
    step = 2 & ready[c]
  ==>
  begin
    winner.valid := true;
    winner.ctx := c;
    step := 3;
  end;
end;

rule "no winner"
  step = 2
==>
begin
  step := 3;
end;

-- The timeout is programmable down to one cycle, so a timer may fall due
-- in any cycle once its condition holds.
ruleset c: Ctx do
  rule "timer due"
    step = 3 & head_valid[c] & !timer_due[c]
    & ((!table_present(c, entry_of(c, head_age[c])) & !table_empty(c))
       | (rearm_pending[c] & table_empty(c)))
  ==>
  begin
    timer_due[c] := true;
    step := 4;
  end;
end;

rule "read done"
  step = 3 & reading.busy
==>
begin
  free_slot(reading.stream, reading.slot);
  clear_read();
  step := 4;
end;

rule "no event"
  step = 3
==>
begin
  step := 4;
end;

-- EXECUTE

-- New head state from the words of the advance
procedure load_head(c: Ctx; x: Entry; w: array[Stream] of WindowWord; word: array[Stream] of SlotWord);
begin
  ready[c] := false;
  lost_due[c] := false;
  undefine head_slot[c];
  for st: Stream do
    if w[st][x].present then
      if w[st][x].lost then
        lost_due[c] := true;
      else
        assert !isundefined(word[st][x]) "new head entry has no slot";
        ready[c] := true;
        head_slot[c].stream := st;
        head_slot[c].slot := word[st][x];
      endif;
    endif;
  endfor;
end;

procedure step_head(c: Ctx);
var x: Entry;
    w: array[Stream] of WindowWord;
begin
  x := entry_of(c, e.head_age);
  w := e.window;
  for st: Stream do
    window[st][c][x].present := false;
    window[st][c][x].lost := false;
    undefine slots[st][c][x];
    w[st][x].present := false;
    w[st][x].lost := false;
  endfor;
  assert e.head_age > 0 "head passed its source";
  head_age[c] := e.head_age - 1;
  load_head(c, entry_of(c, e.head_age - 1), w, e.word);
end;

function judge(c: Ctx; age: Age; valid: boolean; known: boolean; head: Age;
               w: array[Stream] of WindowWord): boolean;
var x: Entry;
begin
  x := entry_of(c, age);
  if !valid then
    return !(known & age > head);
  endif;
  if age > head | head - age >= WIN then
    return false;
  endif;
  return !(w[0][x].present | w[1][x].present);
end;

procedure execute_arrival();
var c: Ctx;
    st: Stream;
    x: Entry;
    accept: boolean;
    truth: array[Stream] of WindowWord;
begin
  c := e.ctx;
  st := e.stream;
  x := entry_of(c, e.age);
  accept := judge(c, e.age, e.head_valid, e.head_known, e.head_age, e.window);

  -- reference judgement on the flops and tables as they stand
  for s: Stream do
    truth[s] := window[s][c];
  endfor;
  if head_known[c] then
    assert accept = judge(c, e.age, head_valid[c], head_known[c], head_age[c], truth)
      "arrival judged on a stale copy";
  else
    assert accept = judge(c, e.age, head_valid[c], false, e.age, truth)
      "arrival judged on a stale copy";
  endif;

  if !accept then
    if e.head_valid & e.age <= e.head_age & e.head_age - e.age >= WIN
       & word_empty(e.window[0]) & word_empty(e.window[1]) then
      rearm_pending[c] := true;
    endif;
    if !e.lost then
      free_slot(st, e.slot);
    endif;
    return;
  endif;

  -- a first arrival rewrites both windows, so stale bits go
  if !e.head_valid then
    for s: Stream do
      for y: Entry do
        window[s][c][y].present := false;
        window[s][c][y].lost := false;
      endfor;
    endfor;
    head_valid[c] := true;
    head_known[c] := true;
    head_age[c] := e.age;
  endif;

  slots[st][c] := e.word[st];
  if !e.lost then
    slots[st][c][x] := e.slot;
  endif;
  window[st][c][x].present := true;
  window[st][c][x].lost := e.lost;
  rearm_pending[c] := false;

  if (e.head_valid & e.age = e.head_age) | !e.head_valid then
    if e.lost then
      lost_due[c] := true;
    else
      ready[c] := true;
      head_slot[c].stream := st;
      head_slot[c].slot := e.slot;
    endif;
  endif;
end;

procedure execute();
var c: Ctx;
    x: Entry;
begin
  if e.kind = NONE then
    return;
  endif;
  c := e.ctx;

  switch e.kind
  case ARRIVAL:
    execute_arrival();
  case ADVANCE:
    step_head(c);
  case LOST:
    x := entry_of(c, e.head_age);
    if e.head_valid & (e.window[0][x].present & e.window[0][x].lost
                       | e.window[1][x].present & e.window[1][x].lost) then
      step_head(c);
    endif;
  case TIMER:
    x := entry_of(c, e.head_age);
    if e.head_valid & !(e.window[0][x].present | e.window[1][x].present)
       & !(word_empty(e.window[0]) & word_empty(e.window[1])) then
      step_head(c);
    elsif e.head_valid & rearm_pending[c]
          & word_empty(e.window[0]) & word_empty(e.window[1]) then
      head_valid[c] := false;
      rearm_pending[c] := false;
      ready[c] := false;
      lost_due[c] := false;
    endif;
  endswitch;
end;

-- GRANT

procedure confirm();
var c: Ctx;
    st: Stream;
    k: Slot;
begin
  if !g1.valid then
    return;
  endif;
  c := g1.ctx;
  if !ready[c] | reading.busy then
    return;
  endif;

  st := head_slot[c].stream;
  k := head_slot[c].slot;
  assert bank[st][k].owned "read of a free slot";
  assert bank[st][k].ctx = c & bank[st][k].age = head_age[c] "released cell is not the stored one";
  if released[c] then
    assert head_age[c] < released_age[c] "context released out of order";
  endif;
  released[c] := true;
  released_age[c] := head_age[c];
  reading.busy := true;
  reading.stream := st;
  reading.slot := k;
  ready[c] := false;
  advance_due[c] := true;
end;

-- CLOCK EDGE

procedure take(var o: Operation; st: Stream);
begin
  o.kind := ARRIVAL;
  o.stream := st;
  o.ctx := queue[st].ctx;
  o.age := queue[st].age;
  o.lost := queue[st].lost;
  if !queue[st].lost then
    o.slot := queue[st].slot;
  endif;
  clear_descriptor(queue[st]);
end;

function hairpin_held(): boolean;
begin
  return queue[0].valid & queue[1].valid & queue[0].ctx = queue[1].ctx;
end;

function arrival_waiting(): boolean;
begin
  return queue[0].valid | (queue[1].valid & !hairpin_held());
end;

-- Registers the words read in R. The op leaving E forwards its head
-- state and window write to an op of its own context, and its slot
-- word to a read of the same word.
procedure load_execute(pre_window: array[Stream] of array[Ctx] of WindowWord;
                       pre_slots: array[Stream] of array[Ctx] of SlotWord;
                       pre_valid: array[Ctx] of boolean;
                       pre_known: array[Ctx] of boolean;
                       pre_age: array[Ctx] of Age;
                       leaving: Kind; leaving_ctx: Ctx);
var c: Ctx;
    forward: boolean;
begin
  if r.kind = NONE then
    clear_execute(e);
    return;
  endif;
  c := r.ctx;
  forward := leaving != NONE & leaving_ctx = c;
  e.kind := r.kind;
  e.ctx := c;
  if r.kind = ARRIVAL then
    e.stream := r.stream;
    e.age := r.age;
    e.lost := r.lost;
    if !r.lost then
      e.slot := r.slot;
    else
      undefine e.slot;
    endif;
  else
    undefine e.stream;
    undefine e.age;
    undefine e.lost;
    undefine e.slot;
  endif;
  if forward then
    e.head_valid := head_valid[c];
    e.head_known := head_known[c];
    if head_known[c] then
      e.head_age := head_age[c];
    else
      undefine e.head_age;
    endif;
    for st: Stream do
      e.window[st] := window[st][c];
      e.word[st] := slots[st][c];
    endfor;
  else
    e.head_valid := pre_valid[c];
    e.head_known := pre_known[c];
    if pre_known[c] then
      e.head_age := pre_age[c];
    else
      undefine e.head_age;
    endif;
    for st: Stream do
      e.window[st] := pre_window[st][c];
      e.word[st] := pre_slots[st][c];
    endfor;
  endif;
end;

ruleset pick: 0..3; c: Ctx do
  rule "clock"
    step = 4
    & (pick = 0 -> queue[0].valid)
    & (pick = 1 -> queue[1].valid & !hairpin_held())
    & (pick = 2 -> !arrival_waiting() & (advance_due[c] | lost_due[c] | timer_due[c])
                   & !(r.kind != NONE & r.ctx = c))
    & (pick = 3 -> !arrival_waiting()
                   & !exists d: Ctx do (advance_due[d] | lost_due[d] | timer_due[d])
                                       & !(r.kind != NONE & r.ctx = d) endexists)
  ==>
  var pre_window: array[Stream] of array[Ctx] of WindowWord;
      pre_slots: array[Stream] of array[Ctx] of SlotWord;
      pre_valid: array[Ctx] of boolean;
      pre_known: array[Ctx] of boolean;
      pre_age: array[Ctx] of Age;
      leaving: Kind;
      leaving_ctx: Ctx;
      next: Operation;
  begin
    -- words and head state as R reads them, before this edge's writes
    pre_window := window;
    pre_slots := slots;
    pre_valid := head_valid;
    pre_known := head_known;
    pre_age := head_age;
    leaving := e.kind;
    if e.kind != NONE then
      leaving_ctx := e.ctx;
    endif;

    -- G2 confirms last cycle's winner, then E executes
    confirm();
    g1 := winner;
    clear_winner(winner);
    execute();

    -- pick
    clear_operation(next);
    if pick = 0 then
      take(next, 0);
    elsif pick = 1 then
      take(next, 1);
    elsif pick = 2 then
      next.ctx := c;
      if advance_due[c] then
        next.kind := ADVANCE;
        advance_due[c] := false;
      elsif lost_due[c] then
        next.kind := LOST;
        lost_due[c] := false;
      else
        next.kind := TIMER;
        timer_due[c] := false;
      endif;
    endif;

    load_execute(pre_window, pre_slots, pre_valid, pre_known, pre_age, leaving, leaving_ctx);
    r := next;
    step := 0;
  end;
end;

-- CORE RESET

rule "core reset"
  resets_left > 0 & step = 0
==>
begin
  resets_left := 0;
  clear_core();
end;

rule "no more resets"
  resets_left > 0 & step = 0
==>
begin
  resets_left := 0;
end;

-- PROPERTIES

function references(st: Stream; k: Slot): 0..16;
var count: 0..16;
begin
  count := 0;
  if queue[st].valid & !queue[st].lost & queue[st].slot = k then
    count := count + 1;
  endif;
  if r.kind = ARRIVAL & r.stream = st & !r.lost & r.slot = k then
    count := count + 1;
  endif;
  if e.kind = ARRIVAL & e.stream = st & !e.lost & e.slot = k then
    count := count + 1;
  endif;
  if reading.busy & reading.stream = st & reading.slot = k then
    count := count + 1;
  endif;
  for c: Ctx do
    for x: Entry do
      if window[st][c][x].present & !window[st][c][x].lost
         & !(advancing(c) & x = entry_of(c, head_age[c]))
         & !isundefined(slots[st][c][x]) & slots[st][c][x] = k then
        count := count + 1;
      endif;
    endfor;
  endfor;
  return count;
end;

invariant "slot owned exactly once"
  forall st: Stream do
    forall k: Slot do
      references(st, k) = (bank[st][k].owned ? 1 : 0)
    endforall
  endforall;

invariant "window entry names its own cell"
  forall st: Stream do
    forall c: Ctx do
      forall x: Entry do
        !window[st][c][x].present | window[st][c][x].lost
        | (advancing(c) & x = entry_of(c, head_age[c]))
        | (head_valid[c]
           & !isundefined(slots[st][c][x])
           & bank[st][slots[st][c][x]].owned
           & bank[st][slots[st][c][x]].ctx = c
           & bank[st][slots[st][c][x]].age <= head_age[c]
           & head_age[c] - bank[st][slots[st][c][x]].age < WIN
           & entry_of(c, bank[st][slots[st][c][x]].age) = x)
      endforall
    endforall
  endforall;

invariant "ready names the head cell"
  forall c: Ctx do
    !ready[c]
    | (head_valid[c]
       & window[head_slot[c].stream][c][entry_of(c, head_age[c])].present
       & !window[head_slot[c].stream][c][entry_of(c, head_age[c])].lost
       & !isundefined(slots[head_slot[c].stream][c][entry_of(c, head_age[c])])
       & slots[head_slot[c].stream][c][entry_of(c, head_age[c])] = head_slot[c].slot)
  endforall;

invariant "entry in one stream only"
  forall c: Ctx do
    forall x: Entry do
      !(window[0][c][x].present & window[1][c][x].present)
    endforall
  endforall;

invariant "idle context has empty windows"
  forall c: Ctx do
    head_valid[c] | table_empty(c)
  endforall;

liveness "every source can send again"
  forall c: Ctx do
    span_ok(c)
  endforall;
