-- Bank read-modify-write pipeline

const
  ENTRIES: 2;
  REQUESTERS: 2;
  OCCUPANCY_MAX: 3;
  THRESHOLD: 2;
  RECORD_SLOTS: 4;

  -- Set false to drop the written register at T5. The read that meets the
  -- write of the operation three ahead then takes the SRAM data.
  THREE_AHEAD_MATCH: true;

  -- Set false to let the SRAM return the old word, instead of X, when a read
  -- and a write of one word meet on one edge.
  COLLISION_X: true;

  -- Set false to take the old level from the SRAM read alone.
  LEVEL_FORWARD: true;

type
  entry_t: 0..ENTRIES-1;
  word_t: 0..(ENTRIES-1)/2;
  requester_t: 0..REQUESTERS-1;
  occupancy_t: 0..OCCUPANCY_MAX;
  level_t: 0..1;
  delta_t: -1..1;
  sum_t: -REQUESTERS..REQUESTERS;

  -- An unknown value stands for X in the SRAM data.
  value_t: record
    known: boolean;
    occupancy: occupancy_t;
    level: level_t;
  end;

  ghost_t: record
    occupancy: occupancy_t;
    level: level_t;
    change: boolean;
  end;

  request_t: record
    valid: boolean;
    entry: entry_t;
    delta: delta_t;
  end;

  op_t: record
    valid: boolean;
    entry: entry_t;
    delta: sum_t;
    expect: ghost_t;
  end;

  read_t: record
    valid: boolean;
    entry: entry_t;
    delta: sum_t;
    expect: ghost_t;
    data: array [0..1] of value_t;
  end;

  operand_t: record
    valid: boolean;
    entry: entry_t;
    delta: sum_t;
    expect: ghost_t;
    base: value_t;
    level: value_t;
    sibling: value_t;
    match: boolean;
  end;

  result_t: record
    valid: boolean;
    entry: entry_t;
    expect: ghost_t;
    occupancy: occupancy_t;
    level: value_t;
    sibling: value_t;
  end;

  written_t: record
    valid: boolean;
    entry: entry_t;
    value: value_t;
    sibling: value_t;
  end;

var
  requests: array [requester_t] of request_t;
  priority: requester_t;
  credit: 0..RECORD_SLOTS;
  credit_return: 0..2;

  crossbar: op_t;
  issue: op_t;
  read: read_t;
  operand: operand_t;
  result: result_t;
  written: written_t;

  memory: array [word_t] of array [0..1] of value_t;
  record_count: 0..RECORD_SLOTS;

  -- reference and the fabric's copy of the levels
  reference: array [entry_t] of ghost_t;
  fabric_level: array [entry_t] of level_t;

function word_of(e: entry_t): word_t;
begin
  return e / 2;
end;

function half_of(e: entry_t): 0..1;
begin
  return e % 2;
end;

function level_of(o: occupancy_t): level_t;
begin
  if o >= THRESHOLD then
    return 1;
  endif;
  return 0;
end;

function saturate(x: -REQUESTERS-OCCUPANCY_MAX..OCCUPANCY_MAX+REQUESTERS): occupancy_t;
begin
  if x < 0 then
    return 0;
  endif;
  if x > OCCUPANCY_MAX then
    return OCCUPANCY_MAX;
  endif;
  return x;
end;

function in_flight(): 0..6;
var count: 0..6;
begin
  count := 0;
  if crossbar.valid then count := count + 1; endif;
  if issue.valid then count := count + 1; endif;
  if read.valid then count := count + 1; endif;
  if operand.valid then count := count + 1; endif;
  if result.valid then count := count + 1; endif;
  return count;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

startstate
begin
  for r: requester_t do
    undefine requests[r];
    requests[r].valid := false;
  endfor;
  priority := 0;
  credit := RECORD_SLOTS;
  credit_return := 0;

  clear_op(crossbar);
  clear_op(issue);
  undefine read;
  read.valid := false;
  undefine operand;
  operand.valid := false;
  undefine result;
  result.valid := false;
  undefine written;
  written.valid := false;

  -- Initialization has written zero with level 0 to every entry.
  for w: word_t do
    for h: 0..1 do
      memory[w][h].known := true;
      memory[w][h].occupancy := 0;
      memory[w][h].level := 0;
    endfor;
  endfor;
  record_count := 0;
  for e: entry_t do
    reference[e].occupancy := 0;
    reference[e].level := 0;
    undefine reference[e].change;
    fabric_level[e] := 0;
  endfor;
end;

-- One core_clk cycle. new0 and new1 give each idle requester's next request
-- (0 none, else entry + 1), and pop is the fabric's ready. Requester 0 adds
-- and requester 1 subtracts, so a merge can cancel.
ruleset new0: 0..ENTRIES; new1: 0..ENTRIES; pop: boolean do
rule "clock"
  (pop -> record_count > 0)
==>
var
  next_crossbar: op_t;
  next_issue: op_t;
  next_read: read_t;
  next_operand: operand_t;
  next_result: result_t;
  next_written: written_t;
  next_requests: array [requester_t] of request_t;
  new_level: level_t;
  old_level: value_t;
  sibling: value_t;
  push_record: boolean;
  write_word: word_t;
  read_value: value_t;
  read_sibling: value_t;
  match_one: boolean;
  match_two: boolean;
  base: value_t;
  loop_sum: -REQUESTERS-OCCUPANCY_MAX..OCCUPANCY_MAX+REQUESTERS;
  winner: requester_t;
  any_request: boolean;
  granted: array [requester_t] of boolean;
  merged: sum_t;
  taken: boolean;
  choice: 0..ENTRIES;
begin
  -- T7 level, record and write at the end of the cycle
  push_record := false;
  undefine next_written;
  next_written.valid := false;
  if result.valid then
    assert result.occupancy = result.expect.occupancy "lost update: occupancy differs from the saturating sum";
    new_level := level_of(result.occupancy);
    old_level := result.level;
    if LEVEL_FORWARD & written.valid & written.entry = result.entry then
      old_level := written.value;
    endif;
    assert old_level.known "old level is X";
    sibling := result.sibling;
    if written.valid & written.entry != result.entry & word_of(written.entry) = word_of(result.entry) then
      sibling := written.value;
    endif;
    push_record := new_level != old_level.level;
    assert push_record = result.expect.change "level record missing or extra";

    next_written.valid := true;
    next_written.entry := result.entry;
    next_written.value.known := true;
    next_written.value.occupancy := result.occupancy;
    next_written.value.level := new_level;
    next_written.sibling := sibling;
  endif;

  -- T6 loop of two-way select and saturating add
  undefine next_result;
  next_result.valid := false;
  if operand.valid then
    if operand.match then
      loop_sum := result.occupancy + operand.delta;
    else
      assert operand.base.known "operand occupancy is X";
      loop_sum := operand.base.occupancy + operand.delta;
    endif;
    next_result.valid := true;
    next_result.entry := operand.entry;
    next_result.expect := operand.expect;
    next_result.occupancy := saturate(loop_sum);
    next_result.level := operand.level;
    if LEVEL_FORWARD & written.valid & written.entry = operand.entry then
      next_result.level := written.value;
    endif;
    next_result.sibling := operand.sibling;
    if written.valid & written.entry != operand.entry & word_of(written.entry) = word_of(operand.entry) then
      next_result.sibling := written.value;
    endif;
  endif;

  -- T5 forward from the operations two and three ahead
  undefine next_operand;
  next_operand.valid := false;
  if read.valid then
    read_value := read.data[half_of(read.entry)];
    read_sibling := read.data[1 - half_of(read.entry)];
    if THREE_AHEAD_MATCH & written.valid & word_of(written.entry) = word_of(read.entry) then
      if written.entry = read.entry then
        read_value := written.value;
        read_sibling := written.sibling;
      else
        read_value := written.sibling;
        read_sibling := written.value;
      endif;
    endif;
    match_one := operand.valid & operand.entry = read.entry;
    match_two := result.valid & result.entry = read.entry;
    base := read_value;
    if match_two then
      base.known := true;
      base.occupancy := result.occupancy;
    endif;
    next_operand.valid := true;
    next_operand.entry := read.entry;
    next_operand.delta := read.delta;
    next_operand.expect := read.expect;
    next_operand.base := base;
    next_operand.level := read_value;
    next_operand.sibling := read_sibling;
    next_operand.match := match_one;
  endif;

  -- SRAM read on the edge that takes the issue register into T5
  undefine next_read;
  next_read.valid := false;
  if issue.valid then
    next_read.valid := true;
    next_read.entry := issue.entry;
    next_read.delta := issue.delta;
    next_read.expect := issue.expect;
    next_read.data := memory[word_of(issue.entry)];
    if result.valid & word_of(result.entry) = word_of(issue.entry) then
      if COLLISION_X then
        for h: 0..1 do
          undefine next_read.data[h];
          next_read.data[h].known := false;
        endfor;
      endif;
    endif;
  endif;

  -- Write the entry's half of the SRAM word by mask
  if result.valid then
    write_word := word_of(result.entry);
    memory[write_word][half_of(result.entry)] := next_written.value;
  endif;

  -- record FIFO and the fabric's copy
  if pop then
    record_count := record_count - 1;
  endif;
  if push_record then
    assert record_count < RECORD_SLOTS "record FIFO overflow";
    record_count := record_count + 1;
    fabric_level[result.entry] := new_level;
  endif;

  -- T4 crossbar register into the bank's issue register
  next_issue := crossbar;

  -- T3 arbitrate while the bank holds a credit, merge one entry
  any_request := exists r: requester_t do requests[r].valid endexists;
  taken := any_request & credit > 0;
  clear_op(next_crossbar);
  for r: requester_t do
    granted[r] := false;
  endfor;
  if taken then
    if requests[priority].valid then
      winner := priority;
    else
      winner := 1 - priority;
    endif;
    merged := 0;
    for r: requester_t do
      if requests[r].valid & requests[r].entry = requests[winner].entry then
        granted[r] := true;
        merged := merged + requests[r].delta;
      endif;
    endfor;
    priority := 1 - winner;

    next_crossbar.valid := true;
    next_crossbar.entry := requests[winner].entry;
    next_crossbar.delta := merged;

    -- Update the reference once per merged operation, in grant order
    alias ref: reference[requests[winner].entry] do
      ref.occupancy := saturate(ref.occupancy + merged);
      ref.change := level_of(ref.occupancy) != ref.level;
      ref.level := level_of(ref.occupancy);
      next_crossbar.expect := ref;
    endalias;
  endif;

  -- Count one credit per free record slot
  credit := credit - (taken ? 1 : 0) + credit_return;
  credit_return := ((result.valid & !push_record) ? 1 : 0) + (pop ? 1 : 0);

  -- Hold each request until granted, then offer the next
  for r: requester_t do
    if r = 0 then
      choice := new0;
    else
      choice := new1;
    endif;
    if requests[r].valid & !granted[r] then
      next_requests[r] := requests[r];
    elsif choice = 0 then
      undefine next_requests[r];
      next_requests[r].valid := false;
    else
      next_requests[r].valid := true;
      next_requests[r].entry := choice - 1;
      if r = 0 then
        next_requests[r].delta := 1;
      else
        next_requests[r].delta := -1;
      endif;
    endif;
  endfor;

  requests := next_requests;
  crossbar := next_crossbar;
  issue := next_issue;
  read := next_read;
  operand := next_operand;
  result := next_result;
  written := next_written;
end;
endruleset;

-- properties
invariant "credits conserved"
  credit + in_flight() + record_count + credit_return = RECORD_SLOTS;

invariant "fabric level follows the occupancy"
  (!crossbar.valid & !issue.valid & !read.valid & !operand.valid & !result.valid)
  -> forall e: entry_t do
       fabric_level[e] = level_of(reference[e].occupancy)
       & memory[word_of(e)][half_of(e)].known
       & memory[word_of(e)][half_of(e)].occupancy = reference[e].occupancy
     endforall;
