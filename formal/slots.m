const
  LINES: 2;
  SLOTS: 3;
  MERGES: 2;
  LANES: 2;
  ROWS: 3;
  CMDS: 2;
  DEPTH: 2;

type
  line_t: 0..LINES-1;
  slot_t: 0..SLOTS-1;
  merge_t: 0..MERGES-1;
  lane_t: 0..LANES-1;
  row_t: 0..ROWS-1;
  row_count_t: 0..ROWS;
  piece_t: 0..1;
  cmd_t: 0..CMDS-1;
  cmd_count_t: 0..CMDS;
  value_t: 0..ROWS;
  order_t: 0..2*ROWS-1;
  depth_t: 0..DEPTH;
  refs_t: 0..2*ROWS;
  kind_t: enum {LOAD, STORE};
  mask_t: array[lane_t] of boolean;
  data_t: array[lane_t] of value_t;

  piece_state_t: enum {WAITING, PLACED, DONE};
  row_state_t: enum {ABSENT, READY, ALLOCATED, FAULTED, KILLED, FINISHED};
  cmd_state_t: enum {OPEN, COMPLETE_DONE, COMPLETE_FAULT, COMPLETE_FLUSHED};

  piece_r: record
    state: piece_state_t;
    slot: slot_t;
    merge: merge_t;
    expect: data_t;
  end;

  row_r: record
    state: row_state_t;
    kind: kind_t;
    cmd: cmd_t;
    split: boolean;
    line: line_t;
    mask: mask_t;
    fault: boolean;
    piece: array[piece_t] of piece_r;
  end;

  slot_r: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
    youngest: boolean;
    issued: boolean;
    mask: mask_t;
    merge: merge_t;
    order: order_t;
  end;

  merge_r: record
    valid: boolean;
    arrived: boolean;
    data: data_t;
    refs: refs_t;
  end;

  staging_r: record
    busy: boolean;
    data: data_t;
  end;

  request_r: record
    store: boolean;
    line: line_t;
    mask: mask_t;
    data: data_t;
    slot: slot_t;
  end;

  response_r: record
    valid: boolean;
    data: data_t;
  end;

  cmd_r: record
    state: cmd_state_t;
    fault_row: row_t;
    mask: array[row_t] of boolean;
  end;

var
  rows: array[row_t] of row_r;
  slots: array[slot_t] of slot_r;
  merges: array[merge_t] of merge_r;
  staging: array[slot_t] of staging_r;
  cmds: array[cmd_t] of cmd_r;
  issue_queue: array[slot_t] of slot_t;
  issue_count: 0..SLOTS;
  l1_queue: array[0..DEPTH-1] of request_r;
  l1_count: depth_t;
  responses: array[slot_t] of response_r;
  credits: depth_t;
  credits_in_flight: depth_t;
  memory: array[line_t] of data_t;
  reference: array[line_t] of data_t;
  generated: row_count_t;
  allocated: row_count_t;
  second_piece: boolean;
  flush: boolean;
  completed: cmd_count_t;
  last_issued: order_t;

-- helpers

function piece_line(r: row_t; p: piece_t): line_t;
begin
  if p = 0 then
    return rows[r].line;
  else
    return (rows[r].line + 1) % LINES;
  end;
end;

function piece_mask(r: row_t; p: piece_t): mask_t;
var
  mask: mask_t;
begin
  if !rows[r].split then
    return rows[r].mask;
  end;
  for lane: lane_t do
    mask[lane] := (p = 0) = (lane = LANES-1);
  end;
  return mask;
end;

function pieces(r: row_t): 1..2;
begin
  if rows[r].split then
    return 2;
  else
    return 1;
  end;
end;

function free_slots(): 0..SLOTS;
var
  count: 0..SLOTS;
begin
  count := 0;
  for s: slot_t do
    if !slots[s].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_merges(): 0..MERGES;
var
  count: 0..MERGES;
begin
  count := 0;
  for m: merge_t do
    if !merges[m].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function slot_holds_merge(m: merge_t): boolean;
begin
  return exists s: slot_t do slots[s].valid & slots[s].kind = LOAD & slots[s].merge = m end;
end;

function waiting_pieces(m: merge_t): refs_t;
var
  count: refs_t;
begin
  count := 0;
  for r: row_t do
    for p: piece_t do
      if (rows[r].state = ALLOCATED | rows[r].state = READY) & rows[r].kind = LOAD
         & rows[r].piece[p].state = PLACED & rows[r].piece[p].merge = m then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure free_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].valid := false;
end;

procedure free_merge(m: merge_t);
begin
  undefine merges[m];
  merges[m].valid := false;
end;

procedure finish_row(r: row_t);
var
  c: cmd_t;
begin
  c := rows[r].cmd;
  rows[r].state := FINISHED;
  cmds[c].mask[r] := true;
  undefine rows[r].piece;
  undefine rows[r].mask;
end;

-- placement of one piece at the allocation point

procedure place(r: row_t; p: piece_t);
var
  line: line_t;
  mask: mask_t;
  kind: kind_t;
  target: slot_t;
  found: boolean;
  fresh: slot_t;
  entry: merge_t;
begin
  line := piece_line(r, p);
  mask := piece_mask(r, p);
  kind := rows[r].kind;

  -- youngest slot of the line
  found := false;
  for s: slot_t do
    if slots[s].valid & slots[s].line = line & slots[s].youngest then
      assert !found "two youngest slots for one line";
      found := true;
      target := s;
    end;
  end;

  if found & slots[target].kind = kind & (kind = LOAD | !slots[target].issued) then
    -- join
    rows[r].piece[p].slot := target;
    if kind = STORE then
      assert staging[target].busy "store join to a staging entry without owner";
      for lane: lane_t do
        if mask[lane] then
          slots[target].mask[lane] := true;
          staging[target].data[lane] := r + 1;
        end;
      end;
    else
      entry := slots[target].merge;
      assert merges[entry].valid "load join to a free merge entry";
      rows[r].piece[p].merge := entry;
      merges[entry].refs := merges[entry].refs + 1;
    end;
  else
    -- new slot, lowest free
    found := false;
    for s: slot_t do
      if !found & !slots[s].valid then
        found := true;
        fresh := s;
      end;
    end;
    assert found "no free slot for a piece of an allocated row";
    for s: slot_t do
      if slots[s].valid & slots[s].line = line then
        slots[s].youngest := false;
      end;
    end;
    slots[fresh].valid := true;
    slots[fresh].kind := kind;
    slots[fresh].line := line;
    slots[fresh].youngest := true;
    slots[fresh].issued := false;
    slots[fresh].order := 2 * r + p;
    rows[r].piece[p].slot := fresh;
    if kind = STORE then
      assert !staging[fresh].busy "staging entry still owned";
      staging[fresh].busy := true;
      for lane: lane_t do
        slots[fresh].mask[lane] := mask[lane];
        if mask[lane] then
          staging[fresh].data[lane] := r + 1;
        end;
      end;
    else
      found := false;
      for m: merge_t do
        if !found & !merges[m].valid then
          found := true;
          entry := m;
        end;
      end;
      assert found "no free merge entry for a piece of an allocated row";
      merges[entry].valid := true;
      merges[entry].arrived := false;
      merges[entry].refs := 1;
      slots[fresh].merge := entry;
      rows[r].piece[p].merge := entry;
      for lane: lane_t do
        slots[fresh].mask[lane] := true;
      end;
    end;
    assert issue_count < SLOTS "issue queue overflow";
    issue_queue[issue_count] := fresh;
    issue_count := issue_count + 1;
  end;

  -- program order memory
  if kind = STORE then
    for lane: lane_t do
      if mask[lane] then
        reference[line][lane] := r + 1;
      end;
    end;
  else
    rows[r].piece[p].expect := reference[line];
  end;
  rows[r].piece[p].state := PLACED;
end;

startstate
begin
  undefine rows;
  for r: row_t do
    rows[r].state := ABSENT;
  end;
  undefine slots;
  for s: slot_t do
    slots[s].valid := false;
  end;
  undefine merges;
  for m: merge_t do
    merges[m].valid := false;
  end;
  undefine staging;
  for s: slot_t do
    staging[s].busy := false;
  end;
  undefine cmds;
  undefine issue_queue;
  issue_count := 0;
  undefine l1_queue;
  l1_count := 0;
  undefine responses;
  for s: slot_t do
    responses[s].valid := false;
  end;
  credits := 0;
  credits_in_flight := DEPTH;
  for l: line_t do
    for lane: lane_t do
      memory[l][lane] := 0;
      reference[l][lane] := 0;
    end;
  end;
  generated := 0;
  allocated := 0;
  second_piece := false;
  flush := false;
  completed := 0;
  undefine last_issued;
end;

-- translated rows arrive in order

ruleset kind: kind_t; line: line_t; split: boolean; lanes: 1..3; fault: boolean; new_cmd: boolean do
  rule "row translated"
    generated < ROWS & !flush
    & (generated = 0 -> !new_cmd)
    & (generated > 0 & !new_cmd -> rows[generated-1].kind = kind)
    & (generated > 0 & new_cmd -> rows[generated-1].cmd < CMDS-1)
    & (split | kind = LOAD -> lanes = 3)
  ==>
  var
    r: row_t;
    c: cmd_t;
  begin
    r := generated;
    if r = 0 then
      c := 0;
    elsif new_cmd then
      c := rows[r-1].cmd + 1;
    else
      c := rows[r-1].cmd;
    end;
    if r = 0 | new_cmd then
      cmds[c].state := OPEN;
      for i: row_t do
        cmds[c].mask[i] := false;
      end;
    end;
    rows[r].state := READY;
    rows[r].kind := kind;
    rows[r].cmd := c;
    rows[r].split := split;
    rows[r].line := line;
    rows[r].fault := fault;
    for lane: lane_t do
      rows[r].mask[lane] := (lanes / (lane + 1)) % 2 = 1;
    end;
    for p: piece_t do
      rows[r].piece[p].state := WAITING;
    end;
    generated := generated + 1;
  end;
end;

-- allocation point, in row order

rule "fault at allocation"
  !flush & allocated < generated & !second_piece & rows[allocated].fault
==>
var
  r: row_t;
begin
  r := allocated;
  rows[r].state := FAULTED;
  undefine rows[r].piece;
  undefine rows[r].mask;
  cmds[rows[r].cmd].fault_row := r;
  for i: row_t do
    if i > r & rows[i].state = READY then
      rows[i].state := KILLED;
      undefine rows[i].piece;
      undefine rows[i].mask;
    end;
  end;
  flush := true;
  allocated := generated;
end;

rule "allocate piece 0"
  !flush & allocated < generated & !second_piece & !rows[allocated].fault
  & free_slots() >= pieces(allocated)
  & (rows[allocated].kind = LOAD -> free_merges() >= pieces(allocated))
==>
begin
  place(allocated, 0);
  if rows[allocated].split then
    second_piece := true;
  else
    rows[allocated].state := ALLOCATED;
    allocated := allocated + 1;
  end;
end;

rule "allocate piece 1"
  second_piece
==>
begin
  place(allocated, 1);
  second_piece := false;
  rows[allocated].state := ALLOCATED;
  allocated := allocated + 1;
end;

-- issue in allocation order

rule "issue"
  issue_count > 0 & credits > 0
==>
var
  s: slot_t;
  request: request_r;
begin
  s := issue_queue[0];
  assert slots[s].valid "issue of a free slot";
  assert isundefined(last_issued) | slots[s].order > last_issued "issue out of allocation order";
  last_issued := slots[s].order;
  for i: slot_t do
    if i < issue_count - 1 then
      issue_queue[i] := issue_queue[i+1];
    end;
  end;
  undefine issue_queue[issue_count - 1];
  issue_count := issue_count - 1;
  credits := credits - 1;

  undefine request;
  request.store := slots[s].kind = STORE;
  request.line := slots[s].line;
  request.mask := slots[s].mask;
  request.slot := s;
  if slots[s].kind = STORE then
    for lane: lane_t do
      if slots[s].mask[lane] then
        request.data[lane] := staging[s].data[lane];
      end;
    end;
  end;
  assert l1_count < DEPTH "request without an l1 buffer";
  l1_queue[l1_count] := request;
  l1_count := l1_count + 1;

  if slots[s].kind = STORE then
    for r: row_t do
      if rows[r].state = ALLOCATED | (rows[r].state = READY & r = allocated) then
        for p: piece_t do
          if rows[r].kind = STORE & rows[r].piece[p].state = PLACED & rows[r].piece[p].slot = s then
            rows[r].piece[p].state := DONE;
            undefine rows[r].piece[p].slot;
          end;
        end;
        if rows[r].state = ALLOCATED & rows[r].kind = STORE
           & forall p: piece_t do (p = 0 | rows[r].split) -> rows[r].piece[p].state = DONE end then
          finish_row(r);
        end;
      end;
    end;
    undefine staging[s];
    staging[s].busy := false;
    free_slot(s);
  else
    slots[s].issued := true;
  end;
end;

-- l1: order kept per line, loads answered in any order

ruleset i: 0..DEPTH-1 do
  rule "l1 accepts request"
    i < l1_count
    & forall j: 0..DEPTH-1 do j < i -> l1_queue[j].line != l1_queue[i].line end
  ==>
  var
    request: request_r;
  begin
    request := l1_queue[i];
    if request.store then
      for lane: lane_t do
        if request.mask[lane] then
          assert request.data[lane] > memory[request.line][lane] "stores to one byte out of program order";
          memory[request.line][lane] := request.data[lane];
        end;
      end;
    else
      assert !responses[request.slot].valid "second response for one slot";
      responses[request.slot].valid := true;
      responses[request.slot].data := memory[request.line];
    end;
    for j: 0..DEPTH-1 do
      if j >= i & j < l1_count - 1 then
        l1_queue[j] := l1_queue[j+1];
      end;
    end;
    undefine l1_queue[l1_count - 1];
    l1_count := l1_count - 1;
    credits_in_flight := credits_in_flight + 1;
  end;
end;

rule "credit"
  credits_in_flight > 0
==>
begin
  credits_in_flight := credits_in_flight - 1;
  credits := credits + 1;
end;

ruleset s: slot_t do
  rule "load response"
    responses[s].valid
  ==>
  var
    entry: merge_t;
  begin
    assert slots[s].valid & slots[s].kind = LOAD & slots[s].issued "response that no slot expects";
    entry := slots[s].merge;
    assert merges[entry].valid & !merges[entry].arrived "response to a merge entry not waiting";
    merges[entry].arrived := true;
    merges[entry].data := responses[s].data;
    undefine responses[s];
    responses[s].valid := false;
    free_slot(s);
  end;
end;

-- drain of complete load rows

ruleset r: row_t do
  rule "drain row"
    rows[r].state = ALLOCATED & rows[r].kind = LOAD
    & forall p: piece_t do (p = 0 | rows[r].split) -> merges[rows[r].piece[p].merge].arrived end
  ==>
  var
    entry: merge_t;
  begin
    for p: piece_t do
      if p = 0 | rows[r].split then
        entry := rows[r].piece[p].merge;
        for lane: lane_t do
          assert merges[entry].data[lane] = rows[r].piece[p].expect[lane] "load data is not the latest earlier store";
        end;
        assert merges[entry].refs > 0 "merge entry released too often";
        merges[entry].refs := merges[entry].refs - 1;
        if merges[entry].refs = 0 then
          assert !slot_holds_merge(entry) "merge entry freed while its slot is live";
          free_merge(entry);
        end;
      end;
    end;
    finish_row(r);
  end;
end;

-- completions in dispatch order

rule "complete"
  completed < CMDS & completed < (generated = 0 ? 0 : rows[generated-1].cmd + 1)
  & (generated = ROWS | flush | rows[generated-1].cmd > completed)
  & forall r: row_t do
      rows[r].state != ABSENT & rows[r].cmd = completed
      -> (rows[r].state = FINISHED | rows[r].state = FAULTED | rows[r].state = KILLED)
    end
==>
var
  c: cmd_t;
  faulted: boolean;
begin
  c := completed;
  faulted := exists r: row_t do rows[r].state = FAULTED & rows[r].cmd = c end;
  if faulted then
    cmds[c].state := COMPLETE_FAULT;
    for r: row_t do
      if rows[r].state != ABSENT & rows[r].cmd = c then
        assert (r < cmds[c].fault_row) = cmds[c].mask[r] "fault mask is not every row below the faulting row";
      end;
    end;
  elsif exists r: row_t do rows[r].state = KILLED & rows[r].cmd = c end then
    cmds[c].state := COMPLETE_FLUSHED;
    for r: row_t do
      assert !cmds[c].mask[r] "flushed command has an effect";
    end;
  else
    cmds[c].state := COMPLETE_DONE;
  end;
  completed := completed + 1;
end;

rule "idle"
  completed = (generated = 0 ? 0 : rows[generated-1].cmd + 1) & (generated = ROWS | flush)
==>
begin
end;

-- ownership

invariant "one youngest slot per line"
  forall s: slot_t do forall t: slot_t do
    s != t & slots[s].valid & slots[t].valid & slots[s].line = slots[t].line
    -> !(slots[s].youngest & slots[t].youngest)
  end end;

invariant "a merge entry has one slot"
  forall s: slot_t do forall t: slot_t do
    s != t & slots[s].valid & slots[t].valid & slots[s].kind = LOAD & slots[t].kind = LOAD
    -> slots[s].merge != slots[t].merge
  end end;

invariant "a load slot owns a live merge entry"
  forall s: slot_t do
    slots[s].valid & slots[s].kind = LOAD -> merges[slots[s].merge].valid & !merges[slots[s].merge].arrived
  end;

invariant "merge references match waiting pieces"
  forall m: merge_t do
    merges[m].valid -> merges[m].refs = waiting_pieces(m)
  end;

invariant "no merge entry leaks"
  forall m: merge_t do
    merges[m].valid -> merges[m].refs > 0
  end;

invariant "a staging entry has its own slot"
  forall s: slot_t do
    staging[s].busy = (slots[s].valid & slots[s].kind = STORE)
  end;

invariant "a placed store piece waits in its slot"
  forall r: row_t do forall p: piece_t do
    (rows[r].state = ALLOCATED | rows[r].state = READY) & rows[r].kind = STORE & rows[r].piece[p].state = PLACED
    -> slots[rows[r].piece[p].slot].valid & slots[rows[r].piece[p].slot].kind = STORE
       & slots[rows[r].piece[p].slot].line = piece_line(r, p)
  end end;

invariant "credits are conserved"
  credits + credits_in_flight + l1_count = DEPTH;
