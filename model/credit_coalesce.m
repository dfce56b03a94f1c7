-- TM credit link and coalescing buffer

const
  CREDITS: 2;
  ENTRIES: 2;
  VOQS: 3;
  SUM_MAX: 2;
  MESSAGE_DEPTH: 2;
  EVICT_DEPTH: 2;
  FIFO_DEPTH: 1;
  PENDING_MAX: 24;

  -- Beats per burst. The TM starts a new burst once the link and the queues
  -- are empty, while the buffer keeps its entries.
  BURST: 2;

  -- Set false to write the tag when Accumulate applies the allocation (the
  -- victim hit of the next beat then reaches the new owner).
  TAG_AT_MATCH: true;

  -- Set false to let the clock switch wait for the egress path alone, without
  -- the credit pulse and the stages upstream of the eviction queue.
  SWITCH_WAITS_FOR_IDLE: true;

  -- Set false to fold a same-beat victim hit into the victim's update even
  -- when the sum leaves the update range.
  FOLD_SPLIT: true;

type
  voq_t: scalarset(VOQS);
  entry_t: 0..ENTRIES-1;
  amount_t: 1..SUM_MAX;
  pending_t: 0..PENDING_MAX;

  marks_t: boolean;

  event_t: record
    valid: boolean;
    voq: voq_t;
    marks: marks_t;
  end;

  beat_t: array [0..1] of event_t;

  kind_t: enum { HIT, ALLOC, FLUSH };

  message_t: record
    kind: kind_t;
    entry: entry_t;
    voq: voq_t;
    amount: amount_t;
    marks: marks_t;
    victim_valid: boolean;
    victim: voq_t;
    fold: 0..1;
    fold_marks: marks_t;
  end;

  tag_t: record
    valid: boolean;
    voq: voq_t;
  end;

  slot_t: record
    valid: boolean;
    voq: voq_t;
    sum: amount_t;
    marks: marks_t;
  end;

  update_t: record
    voq: voq_t;
    amount: amount_t;
    marks: marks_t;
  end;

  mode_t: enum { FABRIC, LINE };

var
  -- TM
  tm_credits: 0..CREDITS;
  tm_running: boolean;
  mark_active: boolean;
  mark_voq: voq_t;
  older: pending_t;
  budget: 0..BURST;

  -- receiver
  input_queue: array [0..CREDITS-1] of beat_t;
  input_count: 0..CREDITS;
  owed: 0..CREDITS;
  credit_wire: boolean;

  -- Match to Accumulate
  tags: array [entry_t] of tag_t;
  pointer: entry_t;
  messages: array [0..MESSAGE_DEPTH-1] of message_t;
  message_count: 0..MESSAGE_DEPTH;

  -- Accumulate
  slots: array [entry_t] of slot_t;

  -- egress
  evict_queue: array [0..EVICT_DEPTH-1] of update_t;
  evict_count: 0..EVICT_DEPTH;
  fifo: array [0..FIFO_DEPTH-1] of update_t;
  fifo_count: 0..FIFO_DEPTH;
  egress_valid: boolean;
  egress: update_t;

  -- clock switch
  mode: mode_t;
  switch_pending: boolean;

  -- top and ghost state
  pending: array [voq_t] of pending_t;

procedure merge_marks(var into: marks_t; from: marks_t);
begin
  into := into | from;
end;

procedure clear_marks(var m: marks_t);
begin
  m := false;
end;

procedure push_update(v: voq_t; amount: amount_t; m: marks_t);
begin
  assert evict_count < EVICT_DEPTH "eviction queue overflow";
  evict_queue[evict_count].voq := v;
  evict_queue[evict_count].amount := amount;
  evict_queue[evict_count].marks := m;
  evict_count := evict_count + 1;
end;

procedure push_message(m: message_t);
begin
  assert message_count < MESSAGE_DEPTH "message queue overflow";
  messages[message_count] := m;
  message_count := message_count + 1;
end;

procedure pop_message();
begin
  for i: 0..MESSAGE_DEPTH-1 do
    if i + 1 < message_count then
      messages[i] := messages[i + 1];
    endif;
  endfor;
  message_count := message_count - 1;
  undefine messages[message_count];
end;

procedure pop_evict();
begin
  for i: 0..EVICT_DEPTH-1 do
    if i + 1 < evict_count then
      evict_queue[i] := evict_queue[i + 1];
    endif;
  endfor;
  evict_count := evict_count - 1;
  undefine evict_queue[evict_count];
end;

procedure pop_fifo();
begin
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

function evictions_of(m: message_t): 0..2;
begin
  if m.kind = FLUSH then
    return 1;
  endif;
  if m.kind = HIT then
    if slots[m.entry].valid & slots[m.entry].sum + m.amount > SUM_MAX then
      return 1;
    endif;
    return 0;
  endif;
  if !m.victim_valid then
    return 0;
  endif;
  if FOLD_SPLIT & slots[m.entry].valid & slots[m.entry].sum + m.fold > SUM_MAX then
    return 2;
  endif;
  return 1;
end;

function tag_hit(v: voq_t): boolean;
begin
  return exists e: entry_t do tags[e].valid & tags[e].voq = v endexists;
end;

function messages_needed(): 0..2;
var beat: beat_t;
begin
  beat := input_queue[0];
  if !(beat[0].valid & beat[1].valid) then
    return 1;
  endif;
  if beat[0].voq = beat[1].voq then
    return 1;
  endif;

  -- a hit on the victim of the same beat is folded
  if !tag_hit(beat[0].voq) & tags[pointer].valid then
    if tags[pointer].voq = beat[1].voq then
      return 1;
    endif;
  endif;
  return 2;
end;

function held(v: voq_t): pending_t;
var count: pending_t;
begin
  count := 0;
  for b: 0..CREDITS-1 do
    if b < input_count then
      for k: 0..1 do
        if input_queue[b][k].valid & input_queue[b][k].voq = v then
          count := count + 1;
        endif;
      endfor;
    endif;
  endfor;
  for i: 0..MESSAGE_DEPTH-1 do
    if i < message_count then
      if messages[i].kind != FLUSH & messages[i].voq = v then
        count := count + messages[i].amount;
      endif;
      if messages[i].kind = ALLOC & messages[i].victim_valid then
        if messages[i].victim = v then
          count := count + messages[i].fold;
        endif;
      endif;
    endif;
  endfor;
  for e: entry_t do
    if slots[e].valid & slots[e].voq = v then
      count := count + slots[e].sum;
    endif;
  endfor;
  for i: 0..EVICT_DEPTH-1 do
    if i < evict_count & evict_queue[i].voq = v then
      count := count + evict_queue[i].amount;
    endif;
  endfor;
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo_count & fifo[i].voq = v then
      count := count + fifo[i].amount;
    endif;
  endfor;
  if egress_valid & egress.voq = v then
    count := count + egress.amount;
  endif;
  return count;
end;

function idle_for_switch(): boolean;
begin
  if evict_count != 0 | fifo_count != 0 | egress_valid then
    return false;
  endif;
  if SWITCH_WAITS_FOR_IDLE then
    return input_count = 0 & message_count = 0 & !credit_wire;
  endif;
  return true;
end;

startstate
begin
  -- Reset leaves every credit owed, so the TM starts from zero.
  tm_credits := 0;
  tm_running := true;
  mark_active := false;
  undefine mark_voq;
  undefine older;
  budget := BURST;
  undefine input_queue;
  input_count := 0;
  owed := CREDITS;
  credit_wire := false;

  for e: entry_t do
    tags[e].valid := false;
    undefine tags[e].voq;
    slots[e].valid := false;
    undefine slots[e].voq;
    undefine slots[e].sum;
    undefine slots[e].marks;
  endfor;
  pointer := 0;
  undefine messages;
  message_count := 0;

  undefine evict_queue;
  evict_count := 0;
  undefine fifo;
  fifo_count := 0;
  egress_valid := false;
  undefine egress;

  mode := FABRIC;
  switch_pending := false;
  for v: voq_t do
    pending[v] := 0;
  endfor;
end;

-- TM sends a beat
ruleset shape: 1..3; voq0: voq_t; voq1: voq_t do
rule "tm sends beat"
  tm_running & tm_credits > 0 & budget > 0
  & (shape = 3 | voq0 = voq1)
==>
var beat: beat_t;
begin
  assert input_count < CREDITS "beat without a free input slot";
  undefine beat;
  beat[0].valid := shape != 2;
  beat[1].valid := shape != 1;
  for k: 0..1 do
    if beat[k].valid then
      if k = 0 then
        beat[k].voq := voq0;
      else
        beat[k].voq := voq1;
      endif;
      clear_marks(beat[k].marks);
      pending[beat[k].voq] := pending[beat[k].voq] + 1;

    endif;
  endfor;

  -- mark one event and count the older events of its VOQ
  if !mark_active then
    beat[0].marks := beat[0].valid;
    beat[1].marks := !beat[0].valid;
    mark_active := true;
    if beat[0].valid then
      mark_voq := beat[0].voq;
    else
      mark_voq := beat[1].voq;
    endif;
    older := pending[mark_voq] - 1;
    if beat[0].valid & beat[1].valid & beat[0].voq = beat[1].voq then
      older := older - 1;
    endif;
  endif;

  input_queue[input_count] := beat;
  input_count := input_count + 1;
  tm_credits := tm_credits - 1;
  budget := budget - 1;
end;
endruleset;

rule "tm starts a burst"
  budget = 0 & tm_credits = CREDITS & message_count = 0
  & evict_count = 0 & fifo_count = 0 & !egress_valid
==>
begin
  budget := BURST;
end;



-- partition returns a credit
rule "credit pulse"
  owed > 0 & !credit_wire & !switch_pending
==>
begin
  credit_wire := true;
  owed := owed - 1;
end;

rule "tm counts credit"
  credit_wire
==>
begin
  credit_wire := false;
  tm_credits := tm_credits + 1;
end;

-- Combine, compare and allocate at Match
rule "match"
  input_count > 0 & message_count + messages_needed() <= MESSAGE_DEPTH
==>
var beat: beat_t; old_tags: array [entry_t] of tag_t; m: message_t;
    hit_entry: entry_t; hit: boolean; alloc_entry: array [0..1] of entry_t;
    allocated: array [0..1] of boolean; folded: boolean; out: array [0..1] of message_t;
    out_valid: array [0..1] of boolean;
begin
  beat := input_queue[0];
  for i: 0..CREDITS-1 do
    if i + 1 < input_count then
      input_queue[i] := input_queue[i + 1];
    endif;
  endfor;
  input_count := input_count - 1;
  undefine input_queue[input_count];
  owed := owed + 1;

  -- combine two events of one VOQ
  if beat[0].valid & beat[1].valid & beat[0].voq = beat[1].voq then
    merge_marks(beat[0].marks, beat[1].marks);
    beat[1].valid := false;
    undefine beat[1].voq;
    undefine beat[1].marks;
    undefine out;
    out_valid[0] := true;
    out_valid[1] := false;
    out[0].amount := 2;
  else
    undefine out;
    out_valid[0] := beat[0].valid;
    out_valid[1] := beat[1].valid;
    for k: 0..1 do
      if beat[k].valid then
        out[k].amount := 1;
      endif;
    endfor;
  endif;

  old_tags := tags;
  allocated[0] := false;
  allocated[1] := false;
  undefine alloc_entry;
  for k: 0..1 do
    if out_valid[k] then
      hit := false;
      undefine hit_entry;
      for e: entry_t do
        if old_tags[e].valid & old_tags[e].voq = beat[k].voq then
          hit := true;
          hit_entry := e;
        endif;
      endfor;

      out[k].voq := beat[k].voq;
      out[k].marks := beat[k].marks;
      out[k].fold := 0;
      clear_marks(out[k].fold_marks);
      undefine out[k].victim;
      out[k].victim_valid := false;
      folded := false;

      if hit then
        -- fold a hit on this beat's own victim into the eviction
        if k = 1 & allocated[0] then
          if alloc_entry[0] = hit_entry then
            out[0].fold := out[0].fold + out[1].amount;
            merge_marks(out[0].fold_marks, out[1].marks);
            folded := true;
            out_valid[1] := false;
          endif;
        endif;
        if !folded then
          out[k].kind := HIT;
          out[k].entry := hit_entry;
        endif;
      else
        out[k].kind := ALLOC;
        out[k].entry := pointer;
        alloc_entry[k] := pointer;
        allocated[k] := true;
        out[k].victim_valid := old_tags[pointer].valid;
        if old_tags[pointer].valid then
          out[k].victim := old_tags[pointer].voq;
        endif;
        if TAG_AT_MATCH then
          tags[pointer].valid := true;
          tags[pointer].voq := beat[k].voq;
        endif;
        pointer := (pointer + 1) % ENTRIES;
      endif;
    endif;
  endfor;

  for k: 0..1 do
    if out_valid[k] then
      if out[k].kind = HIT then
        undefine out[k].victim;
        undefine out[k].fold_marks;
        undefine out[k].fold;
        out[k].victim_valid := false;
      elsif !out[k].victim_valid then
        undefine out[k].fold_marks;
        undefine out[k].fold;
      endif;
      push_message(out[k]);
    endif;
  endfor;
end;

-- flush timer evicts the oldest entry
rule "flush timer"
  !switch_pending & message_count < MESSAGE_DEPTH
  & exists e: entry_t do tags[e].valid endexists
==>
var m: message_t; chosen: entry_t; found: boolean;
begin
  found := false;
  undefine chosen;
  for step: 0..ENTRIES-1 do
    if !found & tags[(pointer + step) % ENTRIES].valid then
      chosen := (pointer + step) % ENTRIES;
      found := true;
    endif;
  endfor;
  undefine m;
  m.kind := FLUSH;
  m.entry := chosen;
  m.voq := tags[chosen].voq;
  m.victim_valid := false;
  if TAG_AT_MATCH then
    tags[chosen].valid := false;
    undefine tags[chosen].voq;
  endif;
  push_message(m);
end;

-- Accumulate applies one message
rule "accumulate"
  message_count > 0
  & evict_count + evictions_of(messages[0]) <= EVICT_DEPTH
==>
var m: message_t; e: entry_t; total: 0..SUM_MAX * 2;
begin
  m := messages[0];
  e := m.entry;
  pop_message();

  switch m.kind
  case HIT:
    assert slots[e].valid & slots[e].voq = m.voq "hit on an entry that VOQ does not own";
    if slots[e].sum + m.amount <= SUM_MAX then
      slots[e].sum := slots[e].sum + m.amount;
      merge_marks(slots[e].marks, m.marks);
    else
      -- an add out of range evicts the entry and restarts it with the event
      push_update(m.voq, slots[e].sum, slots[e].marks);
      slots[e].sum := m.amount;
      slots[e].marks := m.marks;
    endif;

  case ALLOC:
    if m.victim_valid then
      assert slots[e].valid & slots[e].voq = m.victim "allocation over an entry the victim does not own";
      total := slots[e].sum + m.fold;
      if total <= SUM_MAX then
        merge_marks(slots[e].marks, m.fold_marks);
        push_update(m.victim, total, slots[e].marks);
      elsif FOLD_SPLIT then
        push_update(m.victim, slots[e].sum, slots[e].marks);
        push_update(m.victim, m.fold, m.fold_marks);
      else
        merge_marks(slots[e].marks, m.fold_marks);
        push_update(m.victim, total, slots[e].marks);
      endif;
    else
      assert !slots[e].valid "allocation over a valid entry without a victim";
    endif;
    slots[e].valid := true;
    slots[e].voq := m.voq;
    slots[e].sum := m.amount;
    slots[e].marks := m.marks;
    if !TAG_AT_MATCH then
      tags[e].valid := true;
      tags[e].voq := m.voq;
    endif;

  case FLUSH:
    assert slots[e].valid & slots[e].voq = m.voq "flush of an entry that VOQ does not own";
    push_update(m.voq, slots[e].sum, slots[e].marks);
    slots[e].valid := false;
    undefine slots[e].voq;
    undefine slots[e].sum;
    undefine slots[e].marks;
    if !TAG_AT_MATCH then
      tags[e].valid := false;
      undefine tags[e].voq;
    endif;
  endswitch;
end;

-- Egress through the bypass register or crossing FIFO
rule "egress register loads"
  mode = FABRIC & evict_count > 0 & !egress_valid
==>
begin
  egress := evict_queue[0];
  egress_valid := true;
  pop_evict();
end;

rule "fifo write"
  mode = LINE & evict_count > 0 & fifo_count < FIFO_DEPTH
==>
begin
  fifo[fifo_count] := evict_queue[0];
  fifo_count := fifo_count + 1;
  pop_evict();
end;

procedure deliver(u: update_t);
begin
  -- older events of the marked VOQ arrive before the mark or coalesced with it
  if mark_active & u.voq = mark_voq then
    if u.marks then
      assert older < u.amount "older update of one VOQ after a newer one";
      mark_active := false;
      undefine mark_voq;
      undefine older;
    else
      assert u.amount <= older "newer update of one VOQ before an older one";
      older := older - u.amount;
    endif;
  endif;
  pending[u.voq] := pending[u.voq] - u.amount;
end;

rule "top takes bypass update"
  mode = FABRIC & egress_valid
==>
begin
  deliver(egress);
  egress_valid := false;
  undefine egress;
end;

rule "top takes fifo update"
  mode = LINE & fifo_count > 0
==>
begin
  deliver(fifo[0]);
  pop_fifo();
end;

-- software stops the TM, switches, restarts it
rule "tm stops"
  tm_running & !switch_pending
==>
begin
  tm_running := false;
end;

rule "tm restarts"
  !tm_running & !switch_pending
==>
begin
  tm_running := true;
end;

rule "switch requested"
  !tm_running & !switch_pending
==>
begin
  switch_pending := true;
end;

rule "switch taken"
  switch_pending & idle_for_switch()
==>
begin
  -- a credit pulse held while port_clk stops is seen on several TM edges
  if credit_wire then
    tm_credits := tm_credits + 1;
  endif;
  if mode = FABRIC then
    mode := LINE;
  else
    mode := FABRIC;
  endif;
  switch_pending := false;
end;

-- properties
invariant "credits conserved"
  tm_credits + input_count + owed + (credit_wire ? 1 : 0) = CREDITS;

invariant "one tag per VOQ"
  forall v: voq_t do
    forall a: entry_t do
      forall b: entry_t do
        (a != b & tags[a].valid & tags[b].valid) -> (tags[a].voq != v | tags[b].voq != v)
      endforall
    endforall
  endforall;

invariant "one entry per VOQ"
  forall v: voq_t do
    forall a: entry_t do
      forall b: entry_t do
        (a != b & slots[a].valid & slots[b].valid) -> (slots[a].voq != v | slots[b].voq != v)
      endforall
    endforall
  endforall;

invariant "delivered plus buffered equals sent"
  forall v: voq_t do
    held(v) = pending[v]
  endforall;

invariant "bypassed fifo empty"
  mode = FABRIC -> fifo_count = 0;

invariant "unused bypass register empty"
  mode = LINE -> !egress_valid;
