-- walker rule: 0 answers in any order, 1 flush answered after earlier walks,
-- 2 flush accepted discards every earlier answer
const
  WALKER_RULE: 2;
  FREE_IDLE_AT_MARK: true;

  WALKS: 2;
  PAGES: 2;
  ROWS: 2;
  WALKER_DEPTH: 2;
  LINK_DEPTH: 2;
  MAX_RESETS: 2;
  MAX_COMMANDS: 2;

type
  walk_id: 0..WALKS-1;
  page_number: 0..PAGES-1;
  row_id: 0..ROWS-1;
  epoch_count: 0..MAX_RESETS;
  generation: 0..1;
  kind: enum {WALK, FLUSH};

  message: record
    kind: kind;
    id: walk_id;
    page: page_number;
    epoch: epoch_count;
    generation: generation;
  end;

  walk_state: enum {FREE, NEED_WALK, OUTSTANDING, DONE};
  walk_entry: record
    state: walk_state;
    stale: boolean;
    page: page_number;
    generation: generation;
  end;

  row_state: enum {EMPTY, WAIT, REPLAYING, READY};
  row: record
    state: row_state;
    page: page_number;
    walk: walk_id;
    generation: generation;
    marked: boolean;
  end;

  link_mode: enum {FLUSH_PENDING, FLUSH_ACCEPTED, RUNNING};
  command_step: enum {IDLE, DRAIN, SWEEP, COMPLETION};

  walker_queue: record
    count: 0..WALKER_DEPTH;
    entry: array [0..WALKER_DEPTH-1] of message;
  end;
  link_queue: record
    count: 0..LINK_DEPTH;
    entry: array [0..LINK_DEPTH-1] of message;
  end;

var
  -- software and page table
  table_generation: array [page_number] of generation;
  command_generation: array [page_number] of generation;
  done_generation: array [page_number] of generation;
  commands_left: 0..MAX_COMMANDS;
  resets_left: 0..MAX_RESETS;

  -- engine
  epoch: epoch_count;
  mode: link_mode;
  sweeping: boolean;
  request_valid: boolean;
  request: message;
  walks: array [walk_id] of walk_entry;
  rows: array [row_id] of row;
  tlb_valid: array [page_number] of boolean;
  tlb_generation: array [page_number] of generation;
  step: command_step;
  command_all: boolean;
  command_page: page_number;

  -- walker
  accepted: walker_queue;
  answers: link_queue;

procedure clear_walk(w: walk_id);
begin
  walks[w].state := FREE;
  walks[w].stale := false;
  undefine walks[w].page;
  undefine walks[w].generation;
end;

procedure clear_row(r: row_id);
begin
  rows[r].state := EMPTY;
  undefine rows[r].page;
  undefine rows[r].walk;
  undefine rows[r].generation;
  rows[r].marked := false;
end;

procedure clear_tlb(p: page_number);
begin
  tlb_valid[p] := false;
  undefine tlb_generation[p];
end;

procedure clear_request();
begin
  request_valid := false;
  undefine request;
end;

function matches(p: page_number): boolean;
begin
  return command_all | command_page = p;
end;

function rows_waiting(w: walk_id): boolean;
begin
  return exists r: row_id do rows[r].state = WAIT & rows[r].walk = w endexists;
end;

function lookups_open(): boolean;
begin
  return !sweeping & (step = IDLE | step = COMPLETION);
end;

procedure pop_answer();
begin
  for i := 0 to LINK_DEPTH-2 do
    answers.entry[i] := answers.entry[i+1];
  end;
  undefine answers.entry[LINK_DEPTH-1];
  answers.count := answers.count - 1;
end;

procedure remove_accepted(i: 0..WALKER_DEPTH-1);
begin
  for j := 0 to WALKER_DEPTH-2 do
    if j >= i then
      accepted.entry[j] := accepted.entry[j+1];
    endif;
  end;
  undefine accepted.entry[WALKER_DEPTH-1];
  accepted.count := accepted.count - 1;
end;

procedure engine_reset();
begin
  epoch := epoch + 1;
  for w: walk_id do
    clear_walk(w);
  end;
  for r: row_id do
    clear_row(r);
  end;
  for p: page_number do
    clear_tlb(p);
  end;
  sweeping := true;
  mode := FLUSH_PENDING;
  request_valid := true;
  request.kind := FLUSH;
  request.id := 0;
  request.page := 0;
  request.epoch := epoch;
  undefine request.generation;
  if step != IDLE then
    step := DRAIN;
  endif;
end;

startstate
begin
  for p: page_number do
    table_generation[p] := 0;
    command_generation[p] := 0;
    done_generation[p] := 0;
  end;
  commands_left := MAX_COMMANDS;
  resets_left := MAX_RESETS;
  epoch := 0;
  step := IDLE;
  command_all := false;
  undefine command_page;
  undefine accepted;
  accepted.count := 0;
  undefine answers;
  answers.count := 0;
  for w: walk_id do
    clear_walk(w);
  end;
  for r: row_id do
    clear_row(r);
  end;
  for p: page_number do
    clear_tlb(p);
  end;
  sweeping := false;
  mode := RUNNING;
  clear_request();
end;

-- core reset
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  engine_reset();
end;

rule "start-up sweep done"
  sweeping
==>
begin
  sweeping := false;
end;

-- requests from the pipeline
ruleset r: row_id; p: page_number do
  rule "lookup"
    lookups_open() & rows[r].state = EMPTY
    & (tlb_valid[p] | exists w: walk_id do walks[w].state = FREE endexists
       | exists w: walk_id do walks[w].state != FREE & walks[w].page = p endexists)
  ==>
  var found: boolean;
  begin
    if tlb_valid[p] then
      rows[r].state := READY;
      rows[r].page := p;
      rows[r].generation := tlb_generation[p];
      rows[r].marked := false;
    else
      found := false;
      for w: walk_id do
        if !found & walks[w].state != FREE then
          if walks[w].page = p then
            found := true;
            rows[r].state := WAIT;
            rows[r].page := p;
            rows[r].walk := w;
          endif;
        endif;
      end;
      for w: walk_id do
        if !found & walks[w].state = FREE then
          found := true;
          walks[w].state := NEED_WALK;
          walks[w].page := p;
          rows[r].state := WAIT;
          rows[r].page := p;
          rows[r].walk := w;
        endif;
      end;
    endif;
  end;
endruleset;

ruleset r: row_id do
  rule "replay enters S2"
    lookups_open() & rows[r].state = WAIT
    & walks[rows[r].walk].state = DONE
  ==>
  begin
    rows[r].state := REPLAYING;
    rows[r].generation := walks[rows[r].walk].generation;
    undefine rows[r].walk;
  end;

  rule "replay written at S5"
    rows[r].state = REPLAYING
  ==>
  begin
    rows[r].state := READY;
    rows[r].marked := false;
  end;

  rule "egress"
    rows[r].state = READY
  ==>
  begin
    assert rows[r].generation >= done_generation[rows[r].page]
      "request translated by an invalidated entry left after completion";
    clear_row(r);
  end;
endruleset;

-- a done walk with no parked header left is freed once its drain count runs out
ruleset w: walk_id do
  rule "done walk freed"
    walks[w].state = DONE & !rows_waiting(w)
  ==>
  begin
    clear_walk(w);
  end;
endruleset;

-- walk request
ruleset w: walk_id do
  rule "walk request loaded"
    mode = RUNNING & !request_valid & walks[w].state = NEED_WALK
    & !(exists v: walk_id do v < w & walks[v].state = NEED_WALK endexists)
  ==>
  begin
    request_valid := true;
    request.kind := WALK;
    request.id := w;
    request.page := walks[w].page;
    request.epoch := epoch;
    undefine request.generation;
  end;
endruleset;

rule "walker accepts request"
  request_valid & accepted.count < WALKER_DEPTH
==>
begin
  if request.kind = FLUSH & WALKER_RULE = 2 then
    undefine accepted;
    accepted.count := 0;
    undefine answers;
    answers.count := 0;
  endif;
  accepted.entry[accepted.count] := request;
  accepted.count := accepted.count + 1;

  if request.kind = FLUSH then
    if mode = FLUSH_PENDING & request.epoch = epoch then
      mode := FLUSH_ACCEPTED;
    endif;
  else
    assert walks[request.id].state = NEED_WALK "walk request without a waiting entry";
    walks[request.id].state := OUTSTANDING;
  endif;
  clear_request();
end;

-- walker answers
ruleset i: 0..WALKER_DEPTH-1 do
  rule "walker answers"
    i < accepted.count & answers.count < LINK_DEPTH
    & (WALKER_RULE != 1 | accepted.entry[i].kind = WALK | i = 0
       | !(exists j: 0..WALKER_DEPTH-1 do j < i & accepted.entry[j].kind = WALK endexists))
  ==>
  begin
    answers.entry[answers.count] := accepted.entry[i];
    if accepted.entry[i].kind = WALK then
      answers.entry[answers.count].generation := table_generation[accepted.entry[i].page];
    endif;
    answers.count := answers.count + 1;
    remove_accepted(i);
  end;
endruleset;

-- engine takes the answer at the head of the link
rule "engine takes answer"
  answers.count > 0 & !sweeping & step != SWEEP
==>
var answer: message;
var w: walk_id;
begin
  answer := answers.entry[0];
  pop_answer();

  if mode = FLUSH_PENDING then
    -- dropped: own flush not accepted yet
  elsif mode = FLUSH_ACCEPTED then
    if answer.kind = FLUSH then
      mode := RUNNING;
    elsif WALKER_RULE = 2 then
      error "walk answer after the flush was accepted";
    endif;
  else
    if answer.kind = FLUSH then
      error "flush answer while running";
    endif;
    w := answer.id;
    if walks[w].state != OUTSTANDING then
      error "walk answer for an entry that is not outstanding";
    endif;
    assert answer.page = walks[w].page & answer.epoch = epoch
      "walk answer taken for another walk";
    if walks[w].stale then
      walks[w].stale := false;
      walks[w].state := NEED_WALK;
    else
      walks[w].state := DONE;
      walks[w].generation := answer.generation;
      tlb_valid[answer.page] := true;
      tlb_generation[answer.page] := answer.generation;
    endif;
  endif;
end;

-- software
ruleset p: page_number do
  rule "page table changed"
    table_generation[p] = 0
  ==>
  begin
    table_generation[p] := 1;
  end;
endruleset;

ruleset all: boolean; p: page_number do
  rule "invalidation written"
    step = IDLE & commands_left > 0 & (!all | p = 0)
  ==>
  begin
    commands_left := commands_left - 1;
    command_all := all;
    command_page := p;
    for q: page_number do
      if matches(q) then
        command_generation[q] := table_generation[q];
      endif;
    end;
    step := DRAIN;
  end;
endruleset;

-- replays already in S2..S5 drain and count as translated before the command
rule "invalidation marks"
  step = DRAIN & !sweeping
  & !(exists r: row_id do rows[r].state = REPLAYING endexists)
==>
begin
  for w: walk_id do
    if walks[w].state != FREE then
      if matches(walks[w].page) then
        if walks[w].state = DONE & !rows_waiting(w) then
          if FREE_IDLE_AT_MARK then
            clear_walk(w);
          endif;
        elsif walks[w].state = DONE then
          walks[w].state := NEED_WALK;
          undefine walks[w].generation;
        else
          walks[w].stale := true;
        endif;
      endif;
    endif;
  end;
  for r: row_id do
    if rows[r].state = READY then
      rows[r].marked := true;
    endif;
  end;
  step := SWEEP;
end;

rule "invalidation sweep"
  step = SWEEP
==>
begin
  for p: page_number do
    if matches(p) then
      clear_tlb(p);
    endif;
  end;
  step := COMPLETION;
end;

rule "invalidation completes"
  step = COMPLETION & !(exists r: row_id do rows[r].marked endexists)
==>
begin
  for p: page_number do
    if matches(p) then
      done_generation[p] := command_generation[p];
    endif;
  end;
  command_all := false;
  undefine command_page;
  step := IDLE;
end;

invariant "stale only on a walk in flight"
  forall w: walk_id do
    walks[w].stale -> (walks[w].state = NEED_WALK | walks[w].state = OUTSTANDING)
  endforall;

invariant "parked request has its walk"
  forall r: row_id do
    rows[r].state = WAIT -> walks[rows[r].walk].state != FREE
  endforall;

invariant "one walk per page"
  forall v: walk_id do forall w: walk_id do
    (v != w & walks[v].state != FREE & walks[w].state != FREE) -> walks[v].page != walks[w].page
  endforall endforall;
