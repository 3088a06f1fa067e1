-- Lane-to-bank protocol

-- Cut down to run in under five minutes: two lanes, one even and one odd
-- bank, three reorder buffer entries and response queues of two. A request is
-- written into its bank entry at issue and a credit reaches the lane at the
-- grant, because a later arrival only holds back an issue that the lane may
-- skip anyway. Grant and stage choose any eligible lane or bank, which covers
-- round robin. The merge is left out, because with one bank of each parity a
-- lane's responses use one stage. The counter queue, configuration accesses
-- and the key are left out. The first entry hits in both candidates and the
-- others in candidate 1 only.

const
  LANES: 2;
  EVEN_BANKS: 1;
  ODD_BANKS: 1;
  BANKS: EVEN_BANKS + ODD_BANKS;
  ENTRIES: 2;
  START_CREDITS: ENTRIES;
  ROB_SIZE: 3;
  RSP_DEPTH: 2;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  even_t: 0..EVEN_BANKS-1;
  odd_t: 0..ODD_BANKS-1;
  side_t: 0..1;
  branch_t: 0..1;
  tag_t: 0..ROB_SIZE-1;
  credit_t: 0..START_CREDITS;
  entry_index_t: 0..ENTRIES-1;
  rsp_index_t: 0..RSP_DEPTH-1;
  rsp_count_t: 0..RSP_DEPTH;
  rob_count_t: 0..ROB_SIZE;

  -- Messages
  request_t: record
    tag: tag_t;
    hit: boolean;
  end;

  response_t: record
    lane: lane_t;
    tag: tag_t;
    hit: boolean;
  end;

  request_fifo_t: record
    count: credit_t;
    slot: array [entry_index_t] of request_t;
  end;

  response_fifo_t: record
    count: rsp_count_t;
    slot: array [rsp_index_t] of response_t;
  end;

  -- Bank state
  bank_state_t: record
    entries: array [lane_t] of request_fifo_t;
    queue: response_fifo_t;
    taken: boolean;
  end;

  stage_t: record
    valid: boolean;
    rsp: response_t;
  end;

  -- Reorder buffer, with the expected hits kept as ghost state
  bitmap_t: enum { BITMAP_ZERO, BITMAP_CAND0, BITMAP_CAND1 };

  rob_entry_t: record
    busy: boolean;
    expect: array [side_t] of boolean;
    done: array [side_t] of boolean;
    bitmap: bitmap_t;
  end;

  lane_state_t: record
    credits: array [bank_t] of credit_t;
    rob: array [tag_t] of rob_entry_t;
    alloc: tag_t;
    head: tag_t;
    count: rob_count_t;
  end;

var
  draining: boolean;
  lane: array [lane_t] of lane_state_t;
  bank: array [bank_t] of bank_state_t;
  stage: array [lane_t] of array [side_t] of array [branch_t] of stage_t;

-- Placement

function even_bank(e: even_t): bank_t;
begin
  return e;
end;

function odd_bank(o: odd_t): bank_t;
begin
  return EVEN_BANKS + o;
end;

function side_of(b: bank_t): side_t;
begin
  if b < EVEN_BANKS then
    return 0;
  else
    return 1;
  endif;
end;

-- Even bank 0 and the odd banks sit in column group 1 and a second even bank
-- in group 0, so that lane 0 sees even banks on both of its branches.
function group_of(b: bank_t): 0..7;
begin
  if b < EVEN_BANKS then
    return 1 - b;
  else
    return 1;
  endif;
end;

function branch_of(l: lane_t; b: bank_t): branch_t;
begin
  if group_of(b) <= 2 * l then
    return 0;
  else
    return 1;
  endif;
end;

function next_tag(t: tag_t): tag_t;
begin
  if t = ROB_SIZE - 1 then
    return 0;
  else
    return t + 1;
  endif;
end;

-- Oldest allocated entry, counted back from the allocation pointer
function oldest(l: lane_t): tag_t;
begin
  return (lane[l].alloc + ROB_SIZE - lane[l].count) % ROB_SIZE;
end;

-- FIFO helpers

procedure push_request(var fifo: request_fifo_t; r: request_t);
begin
  if fifo.count = ENTRIES then
    error "request arrived at a bank with no free entry";
  endif;
  fifo.slot[fifo.count] := r;
  fifo.count := fifo.count + 1;
end;

procedure pop_request(var fifo: request_fifo_t);
begin
  for i: entry_index_t do
    if i < ENTRIES - 1 then
      fifo.slot[i] := fifo.slot[i + 1];
    endif;
  endfor;
  fifo.count := fifo.count - 1;
  undefine fifo.slot[ENTRIES - 1];
  for i: entry_index_t do
    if i >= fifo.count then
      undefine fifo.slot[i];
    endif;
  endfor;
end;

procedure pop_response(var fifo: response_fifo_t);
begin
  for i: rsp_index_t do
    if i < RSP_DEPTH - 1 then
      fifo.slot[i] := fifo.slot[i + 1];
    endif;
  endfor;
  fifo.count := fifo.count - 1;
  for i: rsp_index_t do
    if i >= fifo.count then
      undefine fifo.slot[i];
    endif;
  endfor;
end;

-- Reset

startstate "reset"
  draining := false;
  for l: lane_t do
    for b: bank_t do
      lane[l].credits[b] := START_CREDITS;
    endfor;
    for t: tag_t do
      lane[l].rob[t].busy := false;
      undefine lane[l].rob[t].expect;
      undefine lane[l].rob[t].done;
      undefine lane[l].rob[t].bitmap;
    endfor;
    lane[l].alloc := 0;
    lane[l].head := 0;
    lane[l].count := 0;
    for p: side_t do
      for br: branch_t do
        stage[l][p][br].valid := false;
        undefine stage[l][p][br].rsp;
      endfor;
    endfor;
  endfor;
  for b: bank_t do
    for l: lane_t do
      bank[b].entries[l].count := 0;
      undefine bank[b].entries[l].slot;
    endfor;
    bank[b].queue.count := 0;
    undefine bank[b].queue.slot;
    bank[b].taken := false;
  endfor;
endstartstate;

-- Issue a lookup

ruleset l: lane_t; e: even_t; o: odd_t do
  rule "issue"
    !draining &
    lane[l].credits[even_bank(e)] > 0 & lane[l].credits[odd_bank(o)] > 0 &
    lane[l].count < ROB_SIZE
  ==>
  var
    r: request_t;
    t: tag_t;
  begin
    t := lane[l].alloc;
    if lane[l].rob[t].busy then
      error "reorder buffer entry allocated twice";
    endif;

    lane[l].rob[t].busy := true;
    lane[l].rob[t].expect[0] := (t = 0);
    lane[l].rob[t].expect[1] := true;
    lane[l].rob[t].done[0] := false;
    lane[l].rob[t].done[1] := false;
    lane[l].rob[t].bitmap := BITMAP_ZERO;
    lane[l].alloc := next_tag(t);
    lane[l].count := lane[l].count + 1;

    -- Spend one credit at each bank
    r.tag := t;
    r.hit := lane[l].rob[t].expect[0];
    lane[l].credits[even_bank(e)] := lane[l].credits[even_bank(e)] - 1;
    push_request(bank[even_bank(e)].entries[l], r);
    r.hit := lane[l].rob[t].expect[1];
    lane[l].credits[odd_bank(o)] := lane[l].credits[odd_bank(o)] - 1;
    push_request(bank[odd_bank(o)].entries[l], r);

  endrule;
endruleset;

-- Grant and row read

ruleset b: bank_t; l: lane_t do
  rule "grant"
    bank[b].queue.count < RSP_DEPTH & bank[b].entries[l].count > 0
  ==>
  var
    r: response_t;
  begin
    r.lane := l;
    r.tag := bank[b].entries[l].slot[0].tag;
    r.hit := bank[b].entries[l].slot[0].hit;
    bank[b].queue.slot[bank[b].queue.count] := r;
    bank[b].queue.count := bank[b].queue.count + 1;
    pop_request(bank[b].entries[l]);

    -- Return the freed entry's credit
    if lane[l].credits[b] = ENTRIES then
      error "credit overflow at the lane";
    endif;
    lane[l].credits[b] := lane[l].credits[b] + 1;
  endrule;
endruleset;

-- Response stage takes the queue head

ruleset l: lane_t; b: bank_t do
  rule "stage takes"
    bank[b].queue.count > 0 & !bank[b].taken &
    bank[b].queue.slot[0].lane = l &
    !stage[l][side_of(b)][branch_of(l, b)].valid
  ==>
  begin
    stage[l][side_of(b)][branch_of(l, b)].valid := true;
    stage[l][side_of(b)][branch_of(l, b)].rsp := bank[b].queue.slot[0];
    bank[b].taken := true;
  endrule;
endruleset;

-- The head stays visible until the taken pulse arrives, which is why the
-- stage must not offer the bank while the pulse is in flight.
ruleset b: bank_t do
  rule "taken pulse"
    bank[b].taken
  ==>
  begin
    if bank[b].queue.count = 0 then
      error "taken pulse with an empty response queue";
    endif;
    pop_response(bank[b].queue);
    bank[b].taken := false;
  endrule;
endruleset;

-- Merge into the lane port and write the reorder buffer

ruleset l: lane_t; p: side_t; br: branch_t do
  rule "merge"
    stage[l][p][br].valid
  ==>
  var
    r: response_t;
  begin
    r := stage[l][p][br].rsp;
    if r.lane != l then
      error "response delivered to the wrong lane";
    endif;
    if !lane[l].rob[r.tag].busy then
      error "response for a free reorder buffer entry";
    endif;
    if lane[l].rob[r.tag].done[p] then
      error "second response for one candidate";
    endif;
    if lane[l].rob[r.tag].expect[p] != r.hit then
      error "candidate result does not belong to this lookup";
    endif;

    lane[l].rob[r.tag].done[p] := true;
    if r.hit then
      if p = 0 then
        lane[l].rob[r.tag].bitmap := BITMAP_CAND0;
      elsif !(lane[l].rob[r.tag].done[0] & lane[l].rob[r.tag].expect[0]) then
        lane[l].rob[r.tag].bitmap := BITMAP_CAND1;
      endif;
    endif;

    stage[l][p][br].valid := false;
    undefine stage[l][p][br].rsp;
  endrule;
endruleset;

-- Retire the oldest entry once complete

ruleset l: lane_t; t: tag_t do
  rule "retire"
    lane[l].rob[t].busy & lane[l].rob[t].done[0] & lane[l].rob[t].done[1] &
    t = lane[l].head
  ==>
  var
    expected: bitmap_t;
  begin
    if t != oldest(l) then
      error "result retired out of issue order";
    endif;

    -- Check the bitmap against the lookup's own candidates
    if lane[l].rob[t].expect[0] then
      expected := BITMAP_CAND0;
    elsif lane[l].rob[t].expect[1] then
      expected := BITMAP_CAND1;
    else
      expected := BITMAP_ZERO;
    endif;
    if lane[l].rob[t].bitmap != expected then
      error "result carries the wrong candidate's bitmap";
    endif;

    lane[l].rob[t].busy := false;
    undefine lane[l].rob[t].expect;
    undefine lane[l].rob[t].done;
    undefine lane[l].rob[t].bitmap;
    lane[l].head := next_tag(t);
    lane[l].count := lane[l].count - 1;
  endrule;
endruleset;

-- Credits are conserved between lane and bank entries

invariant "credit conservation"
  forall l: lane_t do forall b: bank_t do
    lane[l].credits[b] + bank[b].entries[l].count = START_CREDITS
  endforall endforall;

-- Every open candidate is held by exactly one message in flight

function open_candidates(l: lane_t; p: side_t): 0..ROB_SIZE;
var
  n: 0..ROB_SIZE;
begin
  n := 0;
  for t: tag_t do
    if lane[l].rob[t].busy then
      if !lane[l].rob[t].done[p] then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function messages(l: lane_t; p: side_t): 0..16;
var
  n: 0..16;
begin
  n := 0;
  for b: bank_t do
    if side_of(b) = p then
      n := n + bank[b].entries[l].count;
      for i: rsp_index_t do
        if i < bank[b].queue.count & !(i = 0 & bank[b].taken) then
          if bank[b].queue.slot[i].lane = l then
            n := n + 1;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  for br: branch_t do
    if stage[l][p][br].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "single owner"
  forall l: lane_t do forall p: side_t do
    open_candidates(l, p) = messages(l, p)
  endforall endforall;

-- Stop issuing and drain

rule "start draining"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & forall l: lane_t do lane[l].count = 0 endforall
==>
begin
  draining := false;
end;
