-- Counter bank pipeline

-- Counts are two bits wide and the bank has two rows, so the ghost counts
-- below wrap at four like the counter. Only the packet count is modelled,
-- because the byte count takes the same path.

const
  ROWS: 2;
  COUNT_RANGE: 4;
  QUEUE_DEPTH: 2;

type
  row_t: 0..ROWS-1;
  count_t: 0..COUNT_RANGE-1;
  phase_t: 0..3;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  kind_t: enum { UPDATE, READ, READ_CLEAR };

  operation_t: record
    valid: boolean;
    kind: kind_t;
    row: row_t;
    expect: count_t;
  end;

var
  phase: phase_t;
  memory: array [row_t] of count_t;
  ghost: array [row_t] of count_t;

  queue_count: queue_count_t;
  queue: array [queue_index_t] of row_t;
  ring: operation_t;
  ring_busy: boolean;

  op_a: operation_t;
  op_b: operation_t;
  read_data: count_t;
  result_a: count_t;
  result_b: count_t;

function add_one(c: count_t): count_t;
begin
  return (c + 1) % COUNT_RANGE;
end;

function apply(op: operation_t; value: count_t): count_t;
begin
  switch op.kind
    case UPDATE: return add_one(value);
    case READ: return value;
    case READ_CLEAR: return 0;
  endswitch;
end;

procedure clear_operation(var op: operation_t);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.row;
  undefine op.expect;
end;

-- Take the next operation, ring first, and record what it must see

procedure select(var op: operation_t);
begin
  if ring.valid then
    op := ring;
    clear_operation(ring);
  elsif queue_count > 0 then
    op.valid := true;
    op.kind := UPDATE;
    op.row := queue[0];
    queue_count := queue_count - 1;
    for i: queue_index_t do
      if i < queue_count then
        queue[i] := queue[i + 1];
      else
        undefine queue[i];
      endif;
    endfor;
  else
    clear_operation(op);
    return;
  endif;

  op.expect := ghost[op.row];
  ghost[op.row] := apply(op, ghost[op.row]);
end;

procedure use_port(var used: boolean);
begin
  if used then
    error "two operations on the port in one cycle";
  endif;
  used := true;
end;

-- Check a ring reply against the ghost count

procedure reply(op: operation_t; value: count_t);
begin
  if op.kind != UPDATE then
    if value != op.expect then
      error "ring read does not return exactly the earlier updates";
    endif;
    ring_busy := false;
  endif;
end;

startstate "reset"
  phase := 0;
  for r: row_t do
    memory[r] := 0;
    ghost[r] := 0;
  endfor;
  queue_count := 0;
  undefine queue;
  clear_operation(ring);
  ring_busy := false;
  clear_operation(op_a);
  clear_operation(op_b);
  undefine read_data;
  undefine result_a;
  undefine result_b;
endstartstate;

-- One clock cycle with the inputs that arrive in it

ruleset update_in: 0..ROWS; ring_in: 0..2*ROWS do
  rule "clock"
    (update_in = ROWS | queue_count < QUEUE_DEPTH) &
    (ring_in = 2*ROWS | !ring_busy)
  ==>
  var
    port_used: boolean;
    data_in: count_t;
    next_read: count_t;
  begin
    port_used := false;
    undefine next_read;

    switch phase
    case 0:
      -- Read for A
      select(op_a);
      if op_a.valid then
        use_port(port_used);
        next_read := memory[op_a.row];
      endif;

    case 1:
      -- Add for A
      if op_a.valid then
        if isundefined(read_data) then
          error "read data used outside its valid cycle";
        endif;
        result_a := apply(op_a, read_data);
        reply(op_a, read_data);
      endif;

      -- Read for B
      select(op_b);
      if op_b.valid then
        use_port(port_used);
        next_read := memory[op_b.row];
      endif;

    case 2:
      -- Add for B, forwarding A's result on the same row
      if op_b.valid then
        if op_a.valid & op_b.row = op_a.row then
          data_in := result_a;
        else
          if isundefined(read_data) then
            error "read data used outside its valid cycle";
          endif;
          data_in := read_data;
        endif;
        result_b := apply(op_b, data_in);
        reply(op_b, data_in);
      endif;

      -- Write for A
      if op_a.valid then
        use_port(port_used);
        memory[op_a.row] := result_a;
      endif;

    case 3:
      -- Write for B
      if op_b.valid then
        use_port(port_used);
        memory[op_b.row] := result_b;
      endif;
      clear_operation(op_a);
      clear_operation(op_b);
      undefine result_a;
      undefine result_b;
    endswitch;

    if isundefined(next_read) then
      undefine read_data;
    else
      read_data := next_read;
    endif;
    phase := (phase + 1) % 4;

    -- Accept this cycle's inputs
    if update_in < ROWS then
      queue[queue_count] := update_in;
      queue_count := queue_count + 1;
    endif;
    if ring_in < 2*ROWS then
      ring.valid := true;
      ring.row := ring_in % ROWS;
      if ring_in < ROWS then
        ring.kind := READ;
      else
        ring.kind := READ_CLEAR;
      endif;
      ring_busy := true;
    endif;
  endrule;
endruleset;

-- Memory holds every entered operation once a frame has ended

invariant "no update lost"
  phase = 0 ->
    forall r: row_t do memory[r] = ghost[r] endforall;

-- Every queued update and ring operation is eventually served

liveness "queue drains"
  queue_count = 0 & !ring_busy;
