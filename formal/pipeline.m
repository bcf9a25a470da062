const
  LINES: 2;
  ENTRIES: 3;
  MERGES: 2;
  LANES: 2;
  ROWS: 3;
  DEPTH: 2;

  -- rules under test, each true in the design
  CLOSE_IN_PICK_CYCLE: true;
  FAST_WAITS_FOR_READ_STAGE: true;
  PIECE_RESOURCES: true;

  -- how a load piece learns that its line has arrived: 0 from its merge entry,
  -- 1 by matching the response slot, 2 by matching it or joining in the response cycle
  ARRIVAL: 0;

type
  line_t: 0..LINES-1;
  slot_t: 0..ENTRIES-1;
  merge_t: 0..MERGES-1;
  lane_t: 0..LANES-1;
  row_t: 0..ROWS-1;
  row_count_t: 0..ROWS;
  piece_t: 0..1;
  value_t: 0..ROWS;
  order_t: 0..2*ROWS-1;
  depth_t: 0..DEPTH;
  refs_t: 0..2*ROWS;
  kind_t: enum {LOAD, STORE};
  mask_t: array[lane_t] of boolean;
  data_t: array[lane_t] of value_t;
  piece_state_t: enum {WAITING, PLACED, DONE};
  row_state_t: enum {QUEUED, STAGED, ALLOCATED, FINISHED};

  piece_r: record
    state: piece_state_t;
    slot: slot_t;
    merge: merge_t;
    expect: data_t;
    arrived: boolean;
  end;

  row_r: record
    state: row_state_t;
    kind: kind_t;
    split: boolean;
    line: line_t;
    mask: mask_t;
    piece: array[piece_t] of piece_r;
  end;

  slot_r: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
    youngest: boolean;
    closed: boolean;
    issued: boolean;
    mask: mask_t;
    merge: merge_t;
    order: order_t;
    expect: data_t;
  end;

  merge_r: record
    valid: boolean;
    written: boolean;
    data: data_t;
    refs: refs_t;
  end;

  request_r: record
    valid: boolean;
    store: boolean;
    line: line_t;
    mask: mask_t;
    data: data_t;
    slot: slot_t;
    order: order_t;
    expect: data_t;
  end;

  staging_write_r: record
    valid: boolean;
    slot: slot_t;
    mask: mask_t;
    value: value_t;
  end;

  response_r: record
    valid: boolean;
    slot: slot_t;
    data: data_t;
  end;

  merge_write_r: record
    valid: boolean;
    entry: merge_t;
    data: data_t;
  end;

  stage_r: record
    valid: boolean;
    row: row_t;
    second: boolean;
  end;

  first_r: record
    valid: boolean;
    slot: slot_t;
  end;

var
  rows: array[row_t] of row_r;
  offered: row_count_t;
  stage: stage_r;
  slots: array[slot_t] of slot_r;
  merges: array[merge_t] of merge_r;
  staging: array[slot_t] of data_t;
  staging_busy: array[slot_t] of boolean;
  staging_write: staging_write_r;
  issue_queue: array[slot_t] of slot_t;
  issue_count: 0..ENTRIES;
  first: first_r;
  sent: first_r;
  second: request_r;
  request: request_r;
  credits: depth_t;
  credits_owed: depth_t;
  l1_queue: array[0..DEPTH-1] of request_r;
  l1_count: depth_t;
  answers: array[slot_t] of response_r;
  response: response_r;
  merge_write: merge_write_r;
  memory: array[line_t] of data_t;
  reference: array[line_t] of data_t;
  last_issued: order_t;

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

-- a slot whose response is in the response register counts as free
function slot_free(s: slot_t): boolean;
begin
  return !slots[s].valid | (response.valid & response.slot = s);
end;

function free_slots(): 0..ENTRIES;
var
  count: 0..ENTRIES;
begin
  count := 0;
  for s: slot_t do
    if slot_free(s) then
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

function piece_ready(r: row_t; p: piece_t): boolean;
var
  entry: merge_t;
begin
  if p = 1 & !rows[r].split then
    return true;
  end;
  entry := rows[r].piece[p].merge;
  if ARRIVAL != 0 & !rows[r].piece[p].arrived then
    return false;
  end;
  return merges[entry].written
         | (response.valid & slots[response.slot].valid & slots[response.slot].merge = entry);
end;

function piece_data(r: row_t; p: piece_t): data_t;
var
  entry: merge_t;
begin
  entry := rows[r].piece[p].merge;
  if merges[entry].written then
    return merges[entry].data;
  else
    return response.data;
  end;
end;

function waiting_pieces(m: merge_t): refs_t;
var
  count: refs_t;
begin
  count := 0;
  for r: row_t do
    for p: piece_t do
      if rows[r].state = ALLOCATED | rows[r].state = STAGED then
        if rows[r].kind = LOAD & rows[r].piece[p].state = PLACED & rows[r].piece[p].merge = m then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

function in_flight(): 0..3;
var
  count: 0..3;
begin
  count := 0;
  if first.valid then count := count + 1; end;
  if second.valid then count := count + 1; end;
  if request.valid then count := count + 1; end;
  return count;
end;

-- a store slot whose request has left: its pieces are done and its staging entry is free
procedure free_store_slot(s: slot_t);
begin
  for rr: row_t do
    for pp: piece_t do
      if rows[rr].state != QUEUED & rows[rr].state != FINISHED then
        if rows[rr].kind = STORE & rows[rr].piece[pp].state = PLACED & rows[rr].piece[pp].slot = s then
          rows[rr].piece[pp].state := DONE;
          undefine rows[rr].piece[pp].slot;
        end;
      end;
    end;
    if rows[rr].state = ALLOCATED & rows[rr].kind = STORE
       & forall pp: piece_t do (pp = 0 | rows[rr].split) -> rows[rr].piece[pp].state = DONE end then
      rows[rr].state := FINISHED;
      undefine rows[rr].piece;
      undefine rows[rr].mask;
    end;
  end;
  undefine slots[s];
  slots[s].valid := false;
  undefine staging[s];
  staging_busy[s] := false;
end;

ruleset kind0: kind_t; kind1: kind_t; kind2: kind_t;
        line0: line_t; line1: line_t; line2: line_t;
        split0: boolean; split1: boolean; split2: boolean;
        lanes0: 1..3; lanes1: 1..3; lanes2: 1..3 do
  startstate "program"
  var
    kinds: array[row_t] of kind_t;
    lines: array[row_t] of line_t;
    splits: array[row_t] of boolean;
    lanes: array[row_t] of 1..3;
  begin
    kinds[0] := kind0; kinds[1] := kind1; kinds[2] := kind2;
    lines[0] := line0; lines[1] := line1; lines[2] := line2;
    splits[0] := split0; splits[1] := split1; splits[2] := split2;
    lanes[0] := lanes0; lanes[1] := lanes1; lanes[2] := lanes2;

    undefine rows;
    for r: row_t do
      rows[r].state := QUEUED;
      rows[r].kind := kinds[r];
      rows[r].split := splits[r];
      rows[r].line := lines[r];
      if kinds[r] = STORE & !splits[r] then
        for lane: lane_t do
          rows[r].mask[lane] := (lanes[r] / (lane + 1)) % 2 = 1;
        end;
      end;
      for p: piece_t do
        rows[r].piece[p].state := WAITING;
      end;
    end;
    offered := 0;
    undefine stage;
    stage.valid := false;
    undefine slots;
    for s: slot_t do
      slots[s].valid := false;
      staging_busy[s] := false;
    end;
    undefine staging;
    undefine merges;
    for m: merge_t do
      merges[m].valid := false;
    end;
    undefine staging_write;
    staging_write.valid := false;
    undefine issue_queue;
    issue_count := 0;
    undefine first;
    first.valid := false;
    undefine sent;
    sent.valid := false;
    undefine second;
    second.valid := false;
    undefine request;
    request.valid := false;
    credits := 0;
    credits_owed := DEPTH;
    undefine l1_queue;
    l1_count := 0;
    undefine answers;
    for s: slot_t do
      answers[s].valid := false;
    end;
    undefine response;
    response.valid := false;
    undefine merge_write;
    merge_write.valid := false;
    for l: line_t do
      for lane: lane_t do
        memory[l][lane] := 0;
        reference[l][lane] := 0;
      end;
    end;
    undefine last_issued;
  end;
end;

-- one clock cycle, with the dispatch and l1 inputs as parameters

ruleset arrive: boolean; take: 0..DEPTH; answer: 0..ENTRIES; credit: boolean do
  rule "cycle"
    (arrive -> offered < ROWS)
    & (take < DEPTH -> take < l1_count
       & forall j: 0..DEPTH-1 do j < take -> l1_queue[j].line != l1_queue[take].line end)
    & (answer < ENTRIES -> answers[answer].valid)
    & (credit -> credits_owed > 0)
  ==>
  var
    old_slots: array[slot_t] of slot_r;
    old_merges: array[merge_t] of merge_r;
    old_staging: array[slot_t] of data_t;
    old_response: response_r;
    old_first: first_r;
    old_sent: first_r;
    old_second: request_r;
    old_request: request_r;
    next_staging_write: staging_write_r;
    next_first: first_r;
    next_sent: first_r;
    next_second: request_r;
    next_request: request_r;
    next_response: response_r;
    next_merge_write: merge_write_r;
    picked: boolean;
    head: slot_t;
    fast: boolean;
    go: boolean;
    enough: boolean;
    r: row_t;
    p: piece_t;
    line: line_t;
    mask: mask_t;
    kind: kind_t;
    found: boolean;
    target: slot_t;
    joined: boolean;
    fresh: slot_t;
    entry: merge_t;
    candidate: boolean;
    drained: row_t;
    data: data_t;
    s: slot_t;
    drop: array[merge_t] of refs_t;
    add: array[merge_t] of refs_t;
    released: array[merge_t] of boolean;
    open: array[slot_t] of boolean;
    open_slots: 0..ENTRIES;
    open_merges: 0..MERGES;
  begin
    for t: slot_t do
      open[t] := slot_free(t);
    end;
    open_slots := free_slots();
    open_merges := free_merges();
    old_slots := slots;
    old_merges := merges;
    old_staging := staging;
    old_response := response;
    old_first := first;
    old_sent := sent;
    old_second := second;
    old_request := request;
    for m: merge_t do
      drop[m] := 0;
      add[m] := 0;
    end;
    undefine next_staging_write;
    next_staging_write.valid := false;
    undefine next_first;
    next_first.valid := false;
    undefine next_sent;
    next_sent.valid := false;
    undefine next_second;
    next_second.valid := false;
    undefine next_request;
    next_request.valid := false;
    undefine next_response;
    next_response.valid := false;
    undefine next_merge_write;
    next_merge_write.valid := false;

    -- drain the oldest complete load row
    candidate := false;
    for rr: row_t do
      if !candidate & rows[rr].state = ALLOCATED & rows[rr].kind = LOAD then
        if (forall pp: piece_t do (pp = 0 | rows[rr].split) -> rows[rr].piece[pp].state = PLACED end)
           & piece_ready(rr, 0) & piece_ready(rr, 1) then
          candidate := true;
          drained := rr;
        end;
      end;
    end;
    if candidate then
      for pp: piece_t do
        if pp = 0 | rows[drained].split then
          entry := rows[drained].piece[pp].merge;
          data := piece_data(drained, pp);
          for lane: lane_t do
            assert data[lane] = rows[drained].piece[pp].expect[lane] "load data is not the latest earlier store";
          end;
          drop[entry] := drop[entry] + 1;
        end;
      end;
      rows[drained].state := FINISHED;
      undefine rows[drained].piece;
      undefine rows[drained].mask;
    end;

    -- response slot snoop
    if ARRIVAL != 0 & old_response.valid then
      for rr: row_t do
        if (rows[rr].state = STAGED | rows[rr].state = ALLOCATED) & rows[rr].kind = LOAD then
          for pp: piece_t do
            if rows[rr].piece[pp].state = PLACED & rows[rr].piece[pp].slot = old_response.slot then
              rows[rr].piece[pp].arrived := true;
            end;
          end;
        end;
      end;
    end;

    -- request on the l1 pins
    if old_request.valid then
      assert isundefined(last_issued) | old_request.order > last_issued "request out of allocation order";
      last_issued := old_request.order;
      if old_request.store then
        for lane: lane_t do
          if old_request.mask[lane] then
            assert old_request.data[lane] = old_request.expect[lane] "store request carries stale staging data";
          end;
        end;
      end;
      assert l1_count < DEPTH "request sent without a credit";
    end;

    -- l1 processes one request, oldest first for its line
    if take < DEPTH then
      if l1_queue[take].store then
        for lane: lane_t do
          if l1_queue[take].mask[lane] then
            assert l1_queue[take].data[lane] > memory[l1_queue[take].line][lane] "stores to one byte out of program order";
            memory[l1_queue[take].line][lane] := l1_queue[take].data[lane];
          end;
        end;
      else
        assert !answers[l1_queue[take].slot].valid "second response for one slot";
        answers[l1_queue[take].slot].valid := true;
        answers[l1_queue[take].slot].slot := l1_queue[take].slot;
        answers[l1_queue[take].slot].data := memory[l1_queue[take].line];
      end;
      for j: 0..DEPTH-1 do
        if j >= take & j < l1_count - 1 then
          l1_queue[j] := l1_queue[j+1];
        end;
      end;
      undefine l1_queue[l1_count - 1];
      l1_count := l1_count - 1;
      credits_owed := credits_owed + 1;
    end;
    if old_request.valid then
      l1_queue[l1_count] := old_request;
      undefine l1_queue[l1_count].expect;
      undefine l1_queue[l1_count].order;
      l1_count := l1_count + 1;
    end;

    -- response on the pins
    if answer < ENTRIES then
      next_response := answers[answer];
      undefine answers[answer];
      answers[answer].valid := false;
    end;

    -- response register: frees its slot, writes the merge buffer next cycle
    if old_response.valid then
      s := old_response.slot;
      assert old_slots[s].valid & old_slots[s].kind = LOAD & old_slots[s].issued "response that no slot expects";
      assert old_merges[old_slots[s].merge].valid & !old_merges[old_slots[s].merge].written "response to a merge entry not waiting";
      next_merge_write.valid := true;
      next_merge_write.entry := old_slots[s].merge;
      next_merge_write.data := old_response.data;
      undefine slots[s];
      slots[s].valid := false;
    end;

    -- merge buffer write
    if merge_write.valid then
      merges[merge_write.entry].written := true;
      merges[merge_write.entry].data := merge_write.data;
    end;

    -- an entry whose last piece drains goes to the allocation stage in the same cycle, unless
    -- its line is still on the way to the buffer
    for m: merge_t do
      released[m] := merges[m].valid & merges[m].written & drop[m] > 0 & merges[m].refs = drop[m];
      if released[m] then
        open_merges := open_merges + 1;
      end;
    end;

    -- staging buffer write, a cycle after the piece is placed
    if staging_write.valid then
      assert old_slots[staging_write.slot].valid & old_slots[staging_write.slot].kind = STORE
             & staging_busy[staging_write.slot] "staging write to an entry its slot does not own";
      for lane: lane_t do
        if staging_write.mask[lane] then
          staging[staging_write.slot][lane] := staging_write.value;
        end;
      end;
    end;

    -- issue: request register, staging read, pick
    if old_second.valid then
      next_request := old_second;
    end;

    -- a store sent from the allocation stage frees its slot a cycle later
    if old_sent.valid then
      s := old_sent.slot;
      assert old_slots[s].valid & old_slots[s].kind = STORE & old_slots[s].closed "sent store without its slot";
      free_store_slot(s);
    end;

    if old_first.valid then
      s := old_first.slot;
      next_second.valid := true;
      next_second.store := old_slots[s].kind = STORE;
      next_second.line := old_slots[s].line;
      next_second.mask := old_slots[s].mask;
      next_second.slot := s;
      next_second.order := old_slots[s].order;
      if old_slots[s].kind = STORE then
        next_second.expect := old_slots[s].expect;
        for lane: lane_t do
          if old_slots[s].mask[lane] & !isundefined(old_staging[s][lane]) then
            next_second.data[lane] := old_staging[s][lane];
          elsif old_slots[s].mask[lane] then
            next_second.data[lane] := 0;
          end;
        end;
        free_store_slot(s);
      end;
    end;

    picked := issue_count > 0 & credits > 0;
    if picked then
      head := issue_queue[0];
      assert old_slots[head].valid "pick of a free slot";
      next_first.valid := true;
      next_first.slot := head;
      slots[head].closed := true;
      slots[head].issued := true;
      for i: slot_t do
        if i < issue_count - 1 then
          issue_queue[i] := issue_queue[i+1];
        end;
      end;
      undefine issue_queue[issue_count - 1];
      issue_count := issue_count - 1;
      credits := credits - 1;
    end;

    -- allocation stage, one piece a cycle, each with its own slot and merge entry
    go := false;
    if stage.valid then
      r := stage.row;
      if stage.second then
        p := 1;
      else
        p := 0;
      end;
      enough := open_slots >= 1 & (rows[r].kind = LOAD -> open_merges >= 1);
      go := enough | (!PIECE_RESOURCES & p = 1);
    end;

    if go then
      line := piece_line(r, p);
      mask := piece_mask(r, p);
      kind := rows[r].kind;

      found := false;
      for t: slot_t do
        if old_slots[t].valid & old_slots[t].line = line & old_slots[t].youngest then
          assert !found "two youngest slots for one line";
          found := true;
          target := t;
        end;
      end;
      joined := false;
      if found & old_slots[target].kind = kind then
        if kind = LOAD then
          joined := true;
        elsif !old_slots[target].closed & !(CLOSE_IN_PICK_CYCLE & picked & head = target) then
          joined := true;
        end;
      end;

      if joined then
        rows[r].piece[p].slot := target;
        if kind = STORE then
          assert slots[target].valid "store join to a slot freed in this cycle";
          for lane: lane_t do
            if mask[lane] then
              slots[target].mask[lane] := true;
              slots[target].expect[lane] := r + 1;
            end;
          end;
          next_staging_write.valid := true;
          next_staging_write.slot := target;
          next_staging_write.mask := mask;
          next_staging_write.value := r + 1;
        else
          entry := old_slots[target].merge;
          assert old_merges[entry].valid "load join to a free merge entry";
          rows[r].piece[p].merge := entry;
          add[entry] := add[entry] + 1;
          if ARRIVAL != 0 then
            rows[r].piece[p].arrived := ARRIVAL = 2 & old_response.valid & old_response.slot = target;
          end;
        end;
      else
        found := false;
        for t: slot_t do
          if !found & open[t] then
            found := true;
            fresh := t;
          end;
        end;
        assert found "no free slot for a piece of an allocated row";
        for t: slot_t do
          if old_slots[t].valid & old_slots[t].line = line & slots[t].valid then
            slots[t].youngest := false;
          end;
        end;
        undefine slots[fresh];
        slots[fresh].valid := true;
        slots[fresh].kind := kind;
        slots[fresh].line := line;
        slots[fresh].youngest := true;
        slots[fresh].closed := false;
        slots[fresh].issued := false;
        slots[fresh].order := 2 * r + p;
        rows[r].piece[p].slot := fresh;
        if kind = STORE then
          assert !staging_busy[fresh] "staging entry still owned";
          staging_busy[fresh] := true;
          slots[fresh].mask := mask;
          for lane: lane_t do
            if mask[lane] then
              slots[fresh].expect[lane] := r + 1;
            end;
          end;
          next_staging_write.valid := true;
          next_staging_write.slot := fresh;
          next_staging_write.mask := mask;
          next_staging_write.value := r + 1;
        else
          found := false;
          for m: merge_t do
            if !found & !old_merges[m].valid then
              found := true;
              entry := m;
            end;
          end;
          for m: merge_t do
            if !found & released[m] then
              found := true;
              entry := m;
              drop[m] := 0;
            end;
          end;
          assert found "no free merge entry for a piece of an allocated row";
          merges[entry].valid := true;
          merges[entry].written := false;
          merges[entry].refs := 0;
          undefine merges[entry].data;
          add[entry] := add[entry] + 1;
          slots[fresh].merge := entry;
          rows[r].piece[p].merge := entry;
          if ARRIVAL != 0 then
            rows[r].piece[p].arrived := false;
          end;
          for lane: lane_t do
            slots[fresh].mask[lane] := true;
          end;
        end;

        -- a new slot goes straight to the request register when nothing older waits; a store
        -- takes its data from the allocation stage, is closed to joins and skips the staging write
        fast := issue_count = 0 & !picked & credits > 0 & !old_second.valid
                & (FAST_WAITS_FOR_READ_STAGE -> !old_first.valid);
        if fast then
          assert !next_request.valid "two requests in one cycle";
          next_request.valid := true;
          next_request.store := kind = STORE;
          next_request.line := line;
          next_request.mask := slots[fresh].mask;
          next_request.slot := fresh;
          next_request.order := 2 * r + p;
          slots[fresh].issued := true;
          credits := credits - 1;
          if kind = STORE then
            next_request.expect := slots[fresh].expect;
            for lane: lane_t do
              if mask[lane] then
                next_request.data[lane] := r + 1;
              end;
            end;
            slots[fresh].closed := true;
            undefine next_staging_write;
            next_staging_write.valid := false;
            next_sent.valid := true;
            next_sent.slot := fresh;
          end;
        else
          assert issue_count < ENTRIES "issue queue overflow";
          issue_queue[issue_count] := fresh;
          issue_count := issue_count + 1;
        end;
      end;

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

      if p = 0 & rows[r].split then
        stage.second := true;
      else
        rows[r].state := ALLOCATED;
        undefine stage;
        stage.valid := false;
      end;
    end;

    -- next row into the allocation stage
    if arrive & !stage.valid then
      stage.valid := true;
      stage.row := offered;
      stage.second := false;
      rows[offered].state := STAGED;
      offered := offered + 1;
    end;

    -- merge references
    for m: merge_t do
      if merges[m].valid then
        assert merges[m].refs + add[m] >= drop[m] "merge entry released too often";
        merges[m].refs := merges[m].refs + add[m] - drop[m];
        if merges[m].refs = 0 then
          assert !(exists t: slot_t do slots[t].valid & slots[t].kind = LOAD & slots[t].merge = m end)
                 "merge entry freed while its slot is live";
          undefine merges[m];
          merges[m].valid := false;
        end;
      end;
    end;

    -- credit pulse
    if credit then
      credits_owed := credits_owed - 1;
      credits := credits + 1;
    end;

    staging_write := next_staging_write;
    first := next_first;
    sent := next_sent;
    second := next_second;
    request := next_request;
    response := next_response;
    merge_write := next_merge_write;
  end;
end;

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
    slots[s].valid & slots[s].kind = LOAD -> merges[slots[s].merge].valid
  end;

invariant "merge references match waiting pieces"
  forall m: merge_t do
    merges[m].valid -> merges[m].refs = waiting_pieces(m)
  end;

invariant "a staging entry has its own slot"
  forall s: slot_t do
    staging_busy[s] = (slots[s].valid & slots[s].kind = STORE)
  end;

invariant "credits are conserved"
  credits + credits_owed + l1_count + in_flight() = DEPTH;

liveness "every row finishes"
  forall r: row_t do rows[r].state = FINISHED end;
