const
  MERGE_BYPASS: true;
  HOLD_MATCHED: true;
  DEPENDENCY_BYPASS: true;

  REQUESTERS: 1;
  PAGES: 2;
  ENTRIES: 3;
  PARKING: 2;
  WALKS: 2;
  QUEUE: 2;
  DRAIN: 5;
  ARRIVALS: REQUESTERS * PAGES * 2;

type
  slot_id: 0..REQUESTERS-1;
  page_number: 0..PAGES-1;
  sb_index: 0..ENTRIES-1;
  park_index: 0..PARKING-1;
  walk_id: 0..WALKS-1;
  op_kind: enum {POSTED, READ};

  row_state: enum {FREE, INFLIGHT, WAIT, REPLAY, READY, RELEASED};
  row: record
    state: row_state;
    slot: slot_id;
    page: page_number;
    kind: op_kind;
    walk: walk_id;
    dep_valid: boolean;
    dep: sb_index;
    translation: page_number;
  end;

  stage: record
    valid: boolean;
    replay: boolean;
    index: sb_index;
    hit: boolean;
    match_valid: boolean;
    match: walk_id;
    answer_slot: slot_id;
    answer_page: page_number;
  end;

  walk_state: enum {UNUSED, NEED_WALK, OUTSTANDING, DONE};
  walk_entry: record
    state: walk_state;
    slot: slot_id;
    page: page_number;
    drain: 0..DRAIN;
    count: 0..PARKING;
    list: array [0..PARKING-1] of park_index;
  end;

  header: record
    valid: boolean;
    slot: slot_id;
    page: page_number;
    kind: op_kind;
  end;

var
  head: header;
  s2: stage;
  s3: stage;
  s4: stage;
  s5: stage;
  selected: stage;
  rows: array [sb_index] of row;
  older: array [sb_index] of array [sb_index] of boolean;
  tail_valid: array [slot_id] of boolean;
  tail: array [slot_id] of sb_index;
  walks: array [walk_id] of walk_entry;
  park_used: array [park_index] of boolean;
  park_row: array [park_index] of sb_index;
  tlb: array [slot_id] of array [page_number] of boolean;
  queue_count: 0..QUEUE;
  queue: array [0..QUEUE-1] of sb_index;

procedure clear_stage(var s: stage);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_row(i: sb_index);
begin
  undefine rows[i];
  rows[i].state := FREE;
  for j: sb_index do
    older[i][j] := false;
    older[j][i] := false;
  end;
end;

procedure clear_walk(w: walk_id);
begin
  undefine walks[w];
  walks[w].state := UNUSED;
  walks[w].count := 0;
end;

function live(w: walk_id): boolean;
begin
  return walks[w].state != UNUSED;
end;

function releasable(i: sb_index): boolean;
begin
  return rows[i].state = READY & !rows[i].dep_valid;
end;

function replay_in_flight(i: sb_index): boolean;
begin
  return (selected.valid & selected.index = i)
    | (s2.valid & s2.replay & s2.index = i)
    | (s3.valid & s3.replay & s3.index = i)
    | (s4.valid & s4.replay & s4.index = i)
    | (s5.valid & s5.replay & s5.index = i);
end;

function listed(i: sb_index): 0..PARKING;
var n: 0..PARKING;
begin
  n := 0;
  for p: park_index do
    if park_used[p] then
      if park_row[p] = i then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function new_headers(): 0..4;
var n: 0..4;
begin
  n := 0;
  if s2.valid & !s2.replay then n := n + 1; endif;
  if s3.valid & !s3.replay then n := n + 1; endif;
  if s4.valid & !s4.replay then n := n + 1; endif;
  if s5.valid & !s5.replay then n := n + 1; endif;
  return n;
end;

function free_rows(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for i: sb_index do
    if rows[i].state = FREE then n := n + 1; endif;
  end;
  return n;
end;

function free_parking(): 0..PARKING;
var n: 0..PARKING;
begin
  n := 0;
  for p: park_index do
    if !park_used[p] then n := n + 1; endif;
  end;
  return n;
end;

function free_walks(): 0..WALKS;
var n: 0..WALKS;
begin
  n := 0;
  for w: walk_id do
    if !live(w) then n := n + 1; endif;
  end;
  return n;
end;

function credits(): boolean;
begin
  return free_rows() >= 1
    & free_parking() >= new_headers() + 1
    & free_walks() >= new_headers() + 1;
end;


startstate
begin
  undefine head;
  head.valid := false;
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(s4);
  clear_stage(s5);
  clear_stage(selected);
  for i: sb_index do
    clear_row(i);
  end;
  for s: slot_id do
    tail_valid[s] := false;
    undefine tail[s];
    for p: page_number do
      tlb[s][p] := false;
    end;
  end;
  for w: walk_id do
    clear_walk(w);
  end;
  for p: park_index do
    park_used[p] := false;
    undefine park_row[p];
  end;
  queue_count := 0;
  undefine queue;
end;

-- one core_clk cycle; the parameters are the inputs of this cycle
ruleset arrival: 0..ARRIVALS; accept: boolean; answer: 0..WALKS; ready: boolean;
        evict: 0..REQUESTERS*PAGES; release: 0..ENTRIES do
rule "cycle"
  (evict = REQUESTERS*PAGES | tlb[evict / PAGES][evict % PAGES])
  & (answer = WALKS | walks[answer].state = OUTSTANDING)
  & (accept -> exists w: walk_id do walks[w].state = NEED_WALK endexists)
  & (ready -> queue_count > 0)
  & (release = ENTRIES
     -> !(exists i: sb_index do releasable(i) endexists) | queue_count = QUEUE & !ready)
  & (release != ENTRIES -> releasable(release) & (queue_count < QUEUE | ready))
==>
var
  old_rows: array [sb_index] of row;
  old_walks: array [walk_id] of walk_entry;
  old_tail_valid: array [slot_id] of boolean;
  old_tail: array [slot_id] of sb_index;
  old_park_used: array [park_index] of boolean;
  old_tlb: array [slot_id] of array [page_number] of boolean;
  old_s2: stage;
  old_s3: stage;
  old_s4: stage;
  old_s5: stage;
  old_selected: stage;
  take_header: boolean;
  new_index: sb_index;
  found: boolean;
  target: walk_id;
  target_valid: boolean;
  park: park_index;
  slot_taken: park_index;
  released_valid: boolean;
  released: sb_index;
  answered: walk_id;
  s5_walk_valid: boolean;
  s5_walk: walk_id;
  popped: boolean;
  popped_walk: walk_id;
  n: 0..PARKING;
begin
  old_rows := rows;
  old_walks := walks;
  old_tail_valid := tail_valid;
  old_tail := tail;
  old_park_used := park_used;
  old_tlb := tlb;
  old_s2 := s2;
  old_s3 := s3;
  old_s4 := s4;
  old_s5 := s5;
  old_selected := selected;
  take_header := head.valid & !old_selected.valid & credits();
  s5_walk_valid := false;

  -- egress queue head leaves
  if ready then
    clear_row(queue[0]);
    for k := 0 to QUEUE-2 do
      if k + 1 < queue_count then
        queue[k] := queue[k+1];
      else
        undefine queue[k];
      endif;
    end;
    undefine queue[QUEUE-1];
    queue_count := queue_count - 1;
  endif;

  -- S6 release and order broadcast
  released_valid := release != ENTRIES;
  if released_valid then
    released := release;
    for j: sb_index do
      if old_rows[j].state != FREE & old_rows[j].state != RELEASED & j != released then
        if old_rows[j].slot = old_rows[released].slot & old_rows[j].kind = POSTED
           & older[j][released] then
          error "request passed an earlier posted write of its requester";
        endif;
      endif;
    end;
    assert old_rows[released].translation = old_rows[released].page
      "released with another page's translation";
    rows[released].state := RELEASED;
    queue[queue_count] := released;
    queue_count := queue_count + 1;
    for j: sb_index do
      if old_rows[j].state != FREE & old_rows[j].state != RELEASED then
        if old_rows[j].dep_valid then
          if old_rows[j].dep = released then
            rows[j].dep_valid := false;
            undefine rows[j].dep;
          endif;
        endif;
      endif;
    end;
    for s: slot_id do
      if old_tail_valid[s] then
        if old_tail[s] = released then
          tail_valid[s] := false;
          undefine tail[s];
        endif;
      endif;
    end;
  endif;

  -- walk answer, fill and broadcast
  if answer != WALKS then
    answered := answer;
    walks[answered].state := DONE;
    walks[answered].drain := DRAIN;
    tlb[old_walks[answered].slot][old_walks[answered].page] := true;
    for j: sb_index do
      if old_rows[j].state = WAIT then
        if old_rows[j].walk = answered then
          rows[j].state := REPLAY;
        endif;
      endif;
    end;
  endif;

  -- S5 verdict
  if old_s5.valid then
    alias r: rows[old_s5.index] do
    if old_s5.replay then
      if old_rows[old_s5.index].state != REPLAY then
        error "replay of a request not marked for replay";
      endif;
      assert old_s5.answer_slot = r.slot & old_s5.answer_page = r.page
        "replayed with another page's translation";
      r.state := READY;
      r.translation := old_s5.answer_page;
      undefine r.walk;
    elsif old_s5.hit then
      assert old_rows[old_s5.index].state = INFLIGHT "hit written over a busy row";
      r.state := READY;
      r.translation := r.page;
    else
      assert old_rows[old_s5.index].state = INFLIGHT "miss written over a busy row";
      if old_s5.match_valid then
        target := old_s5.match;
        if old_walks[target].state = UNUSED then
          error "miss merged into a freed walk entry";
        endif;
        if old_walks[target].slot != r.slot | old_walks[target].page != r.page then
          error "miss merged into another page's walk";
        endif;
      else
        found := false;
        for w: walk_id do
          if !found & old_walks[w].state = UNUSED then
            found := true;
            target := w;
          endif;
        end;
        assert found "no walk entry free at S5";
        walks[target].state := NEED_WALK;
        walks[target].slot := r.slot;
        walks[target].page := r.page;
        walks[target].count := 0;
      endif;
      found := false;
      for p: park_index do
        if !found & !old_park_used[p] then
          found := true;
          park := p;
        endif;
      end;
      assert found "no parking slot free at S5";
      park_used[park] := true;
      park_row[park] := old_s5.index;
      s5_walk_valid := true;
      s5_walk := target;
      r.walk := target;
      if old_walks[target].state = DONE | (answer != WALKS & answer = target) then
        r.state := REPLAY;
      else
        r.state := WAIT;
      endif;
    endif;
    endalias;
  endif;

  -- replay selection pops the list head, the S5 append goes on the tail
  popped := false;
  for w: walk_id do
    if !popped & old_walks[w].state = DONE & old_walks[w].count > 0 then
      popped := true;
      popped_walk := w;
    endif;
  end;
  if popped then
    slot_taken := walks[popped_walk].list[0];
    selected.valid := true;
    selected.replay := true;
    selected.index := park_row[slot_taken];
    undefine selected.hit;
    selected.match_valid := false;
    undefine selected.match;
    selected.answer_slot := old_walks[popped_walk].slot;
    selected.answer_page := old_walks[popped_walk].page;
    park_used[slot_taken] := false;
    undefine park_row[slot_taken];
    for k := 0 to PARKING-2 do
      if k + 1 < old_walks[popped_walk].count then
        walks[popped_walk].list[k] := walks[popped_walk].list[k+1];
      else
        undefine walks[popped_walk].list[k];
      endif;
    end;
    undefine walks[popped_walk].list[PARKING-1];
    walks[popped_walk].count := walks[popped_walk].count - 1;
  else
    clear_stage(selected);
  endif;
  if s5_walk_valid then
    n := walks[s5_walk].count;
    walks[s5_walk].list[n] := park;
    walks[s5_walk].count := n + 1;
  endif;

  -- drain count and free
  for w: walk_id do
    if old_walks[w].state = DONE & !(answer != WALKS & answer = w) then
      if old_walks[w].drain > 0 then
        walks[w].drain := old_walks[w].drain - 1;
      elsif old_walks[w].count = 0
            & !(HOLD_MATCHED & s5_walk_valid & s5_walk = w)
            & !(HOLD_MATCHED & old_s4.valid & !old_s4.replay & !old_s4.hit
                & old_walks[w].slot = old_rows[old_s4.index].slot
                & old_walks[w].page = old_rows[old_s4.index].page) then
        clear_walk(w);
      endif;
    endif;
  end;

  -- walk request accepted
  if accept then
    found := false;
    for w: walk_id do
      if !found & old_walks[w].state = NEED_WALK then
        found := true;
        walks[w].state := OUTSTANDING;
      endif;
    end;
  endif;

  -- S4 walk table compare
  s5 := old_s4;
  if old_s4.valid & !old_s4.replay & !old_s4.hit then
    s5.match_valid := false;
    for w: walk_id do
      if !s5.match_valid & old_walks[w].state != UNUSED then
        if old_walks[w].slot = old_rows[old_s4.index].slot
           & old_walks[w].page = old_rows[old_s4.index].page then
          s5.match_valid := true;
          s5.match := w;
        endif;
      endif;
    end;
    if MERGE_BYPASS & s5_walk_valid then
      if old_rows[old_s5.index].slot = old_rows[old_s4.index].slot
         & old_rows[old_s5.index].page = old_rows[old_s4.index].page then
        s5.match_valid := true;
        s5.match := s5_walk;
      endif;
    endif;
  endif;

  -- S3 lookup
  s4 := old_s3;
  if old_s3.valid & !old_s3.replay then
    s4.hit := old_tlb[old_rows[old_s3.index].slot][old_rows[old_s3.index].page];
  endif;

  -- S2 order dependency
  s3 := old_s2;
  if old_s2.valid & !old_s2.replay then
    alias r: rows[old_s2.index] do
    if old_tail_valid[r.slot]
       & !(DEPENDENCY_BYPASS & released_valid & old_tail[r.slot] = released) then
      r.dep_valid := true;
      r.dep := old_tail[r.slot];
    else
      r.dep_valid := false;
      undefine r.dep;
    endif;
    if r.kind = POSTED then
      tail_valid[r.slot] := true;
      tail[r.slot] := old_s2.index;
    endif;
    endalias;
  endif;

  -- S1 read or replay into S2
  if old_selected.valid then
    s2 := old_selected;
  elsif take_header then
    found := false;
    for i: sb_index do
      if !found & old_rows[i].state = FREE then
        found := true;
        new_index := i;
      endif;
    end;
    for j: sb_index do
      older[j][new_index] := rows[j].state != FREE & j != new_index;
      older[new_index][j] := false;
    end;
    rows[new_index].state := INFLIGHT;
    rows[new_index].slot := head.slot;
    rows[new_index].page := head.page;
    rows[new_index].kind := head.kind;
    rows[new_index].dep_valid := false;
    s2.valid := true;
    s2.replay := false;
    s2.index := new_index;
    undefine s2.hit;
    s2.match_valid := false;
    undefine s2.match;
    undefine s2.answer_slot;
    undefine s2.answer_page;
    undefine head;
    head.valid := false;
  else
    clear_stage(s2);
  endif;

  -- IOTLB replacement
  if evict != REQUESTERS*PAGES then
    tlb[evict / PAGES][evict % PAGES] := false;
  endif;

  -- next FIFO head
  if arrival != 0 & !head.valid then
    head.valid := true;
    head.slot := (arrival - 1) / (PAGES * 2);
    head.page := ((arrival - 1) / 2) % PAGES;
    if (arrival - 1) % 2 = 0 then
      head.kind := POSTED;
    else
      head.kind := READ;
    endif;
  endif;
end;
endruleset;

invariant "dependency on an earlier posted write"
  forall i: sb_index do
    (rows[i].state != FREE & rows[i].state != RELEASED & rows[i].dep_valid)
    -> (rows[rows[i].dep].state != FREE & rows[rows[i].dep].state != RELEASED
        & rows[rows[i].dep].kind = POSTED & rows[rows[i].dep].slot = rows[i].slot
        & older[rows[i].dep][i])
  endforall;

invariant "waiting request has its walk in flight"
  forall i: sb_index do
    rows[i].state = WAIT
    -> ((walks[rows[i].walk].state = NEED_WALK | walks[rows[i].walk].state = OUTSTANDING)
        & walks[rows[i].walk].slot = rows[i].slot & walks[rows[i].walk].page = rows[i].page)
  endforall;

invariant "replay request has its answer"
  forall i: sb_index do
    rows[i].state = REPLAY
    -> (replay_in_flight(i)
        | (walks[rows[i].walk].state = DONE
           & walks[rows[i].walk].slot = rows[i].slot & walks[rows[i].walk].page = rows[i].page))
  endforall;

invariant "parked exactly once"
  forall i: sb_index do
    (rows[i].state = WAIT | rows[i].state = REPLAY)
    -> ((listed(i) = 1 & !replay_in_flight(i)) | (listed(i) = 0 & replay_in_flight(i)))
  endforall;

invariant "parked row belongs to its walk list"
  forall p: park_index do
    park_used[p]
    -> ((rows[park_row[p]].state = WAIT | rows[park_row[p]].state = REPLAY)
        & exists k: 0..PARKING-1 do
            k < walks[rows[park_row[p]].walk].count
            & walks[rows[park_row[p]].walk].list[k] = p
          endexists)
  endforall;

invariant "free walk entry has no list"
  forall w: walk_id do
    walks[w].state = UNUSED -> walks[w].count = 0
  endforall;

invariant "one walk per page"
  forall v: walk_id do forall w: walk_id do
    (v != w & live(v) & live(w))
    -> (walks[v].slot != walks[w].slot | walks[v].page != walks[w].page)
  endforall endforall;

