-- Fetch-state read-modify-write pipeline

const
  CONTEXTS: 2;
  BLOCK_WORDS: 4;
  REGION_WORDS: 8;
  READS_PER_CONTEXT: REGION_WORDS / BLOCK_WORDS;
  MAX_BLOCKS: 3;
  WAIT_LIMIT: 1;

  -- Design rules, 1 when applied
  WRITEBACK_CHECKS_RUNNING: 1;
  START_BEFORE_PICK: 1;
  COUNT_AT_PRESENT: 1;

type
  context_t: 0..CONTEXTS-1;
  context_or_none_t: 0..CONTEXTS;
  word_count_t: 0..REGION_WORDS;
  block_t: 0..MAX_BLOCKS;
  command_t: enum { NO_COMMAND, START, STOP };

  -- Packet 0 is none, then a STOP per context, then a START per context and length
  packet_t: 0..CONTEXTS * (MAX_BLOCKS + 2);

  -- Addresses count blocks from the trace base, and a stale entry belongs to
  -- an earlier START of its context
  entry_t: record
    addr: block_t;
    length: block_t;
    stale: boolean;
  end;

var
  table: array [context_t] of entry_t;
  running: array [context_t] of boolean;
  finished: array [context_t] of boolean;
  credits: array [context_t] of word_count_t;
  outstanding: array [context_t] of 0..READS_PER_CONTEXT;

  rmw: record
    valid: boolean;
    ctx: context_t;
    data: entry_t;
  end;

  ar: record
    valid: boolean;
    ctx: context_t;
    stale: boolean;
  end;

  start: record
    valid: boolean;
    ctx: context_t;
    length: block_t;
    wait: 0..WAIT_LIMIT + 1;
  end;

  frozen: boolean;
  expect: array [context_t] of block_t;
  trace_length: array [context_t] of block_t;

-- Functions

function eligible(c: context_t): boolean;
begin
  return running[c] & !finished[c] & credits[c] >= BLOCK_WORDS;
end;

function any_eligible(): boolean;
begin
  return exists c: context_t do eligible(c) endexists;
end;

function complete(c: context_t): boolean;
begin
  return !running[c] & outstanding[c] = 0 & credits[c] = REGION_WORDS;
end;

function writeback_kept(): boolean;
begin
  return rmw.valid & (WRITEBACK_CHECKS_RUNNING = 0 | running[rmw.ctx]);
end;

function writeback_requests(ar_ready: boolean): boolean;
begin
  return writeback_kept() & (!ar.valid | ar_ready);
end;

function pick_requests(): boolean;
begin
  return !rmw.valid & any_eligible();
end;

-- Two requests for the single port that no rule orders
function open_conflict(ar_ready: boolean): boolean;
begin
  if writeback_requests(ar_ready) & start.valid then
    return true;
  endif;
  if START_BEFORE_PICK = 0 & pick_requests() & start.valid then
    return true;
  endif;
  return false;
end;

function accepted_reads(c: context_t): 0..READS_PER_CONTEXT;
begin
  if COUNT_AT_PRESENT = 1 & ar.valid & ar.ctx = c then
    return outstanding[c] - 1;
  endif;
  return outstanding[c];
end;

procedure take_credits(c: context_t);
begin
  credits[c] := credits[c] - BLOCK_WORDS;
  outstanding[c] := outstanding[c] + 1;
end;

function packet_command(p: packet_t): command_t;
begin
  if p = 0 then
    return NO_COMMAND;
  elsif p <= CONTEXTS then
    return STOP;
  endif;
  return START;
end;

function packet_ctx(p: packet_t): context_t;
begin
  if p = 0 then
    return 0;
  elsif p <= CONTEXTS then
    return p - 1;
  endif;
  return (p - CONTEXTS - 1) / (MAX_BLOCKS + 1);
end;

function packet_length(p: packet_t): block_t;
begin
  if p <= CONTEXTS then
    return 0;
  endif;
  return (p - CONTEXTS - 1) % (MAX_BLOCKS + 1);
end;

function packet_allowed(p: packet_t): boolean;
var
  c: context_t;
begin
  c := packet_ctx(p);
  switch packet_command(p)
  case START:
    return !frozen & !start.valid & complete(c);
  case STOP:
    return !frozen & running[c];
  endswitch;
  return true;
end;

procedure mark_stale(c: context_t);
begin
  if rmw.valid & rmw.ctx = c then
    rmw.data.stale := true;
  endif;
  if ar.valid & ar.ctx = c then
    ar.stale := true;
  endif;
end;

startstate
  for c: context_t do
    table[c].addr := 0;
    table[c].length := 0;
    table[c].stale := true;
    running[c] := false;
    undefine finished[c];
    credits[c] := REGION_WORDS;
    outstanding[c] := 0;
    undefine expect[c];
    undefine trace_length[c];
  endfor;
  rmw.valid := false;
  undefine rmw.ctx;
  undefine rmw.data;
  ar.valid := false;
  undefine ar.ctx;
  undefine ar.stale;
  start.valid := false;
  undefine start.ctx;
  undefine start.length;
  undefine start.wait;
  frozen := false;
end;

-- End the control stream for good. Progress is judged on the runs that follow.
rule "end of control stream"
  !frozen
==>
begin
  frozen := true;
end;

-- One clock cycle

ruleset packet: packet_t; returned: context_or_none_t; completed: context_or_none_t;
        ar_ready: boolean; choice: context_t; arbitration: 0..1 do

rule "cycle"
  (ar.valid | !ar_ready)
  & (returned = CONTEXTS | credits[returned] + BLOCK_WORDS * outstanding[returned] < REGION_WORDS)
  & (completed = CONTEXTS | accepted_reads(completed) > 0)
  & (arbitration = 0 | open_conflict(ar_ready))
  & (eligible(choice) | (choice = 0 & !any_eligible()))
  & packet_allowed(packet)
==>
var
  writeback: boolean;
  start_write: boolean;
  pick: boolean;
  c: context_t;
  length: block_t;
begin
  -- Arbitrate for the port
  writeback := writeback_requests(ar_ready);
  start_write := start.valid;
  pick := pick_requests();
  if writeback & start_write then
    if arbitration = 0 then
      start_write := false;
    else
      writeback := false;
    endif;
  endif;
  if pick & start_write then
    if START_BEFORE_PICK = 1 | arbitration = 1 then
      pick := false;
    else
      start_write := false;
    endif;
  endif;

  -- Hand the AR to the memory
  if ar.valid & ar_ready then
    assert !ar.stale "read of an earlier START accepted after a new START";
    if COUNT_AT_PRESENT = 0 then
      take_credits(ar.ctx);
    endif;
    ar.valid := false;
    undefine ar.ctx;
    undefine ar.stale;
  endif;

  -- Drop a write-back whose context was stopped
  if rmw.valid & !writeback_kept() then
    rmw.valid := false;
    undefine rmw.ctx;
    undefine rmw.data;
  endif;

  -- Write back and present the AR
  if writeback then
    c := rmw.ctx;
    assert !rmw.data.stale "START entry overwritten by an older read-modify-write";
    assert running[c] "read issued after STOP";
    assert rmw.data.length > 0 "read beyond the end of the trace";
    assert rmw.data.addr = expect[c] & expect[c] < trace_length[c] "block requested out of order";
    expect[c] := expect[c] + 1;
    if COUNT_AT_PRESENT = 1 then
      take_credits(c);
    endif;
    ar.valid := true;
    ar.ctx := c;
    ar.stale := false;
    table[c].addr := rmw.data.addr + 1;
    table[c].length := rmw.data.length - 1;
    table[c].stale := false;
    finished[c] := rmw.data.length = 1;
    rmw.valid := false;
    undefine rmw.ctx;
    undefine rmw.data;
  endif;

  -- Write the entry of a START
  if start_write then
    c := start.ctx;
    table[c].addr := 0;
    table[c].length := start.length;
    table[c].stale := false;
    mark_stale(c);
    start.valid := false;
    undefine start.ctx;
    undefine start.length;
    undefine start.wait;
  elsif start.valid then
    start.wait := start.wait + 1;
    assert start.wait <= WAIT_LIMIT "START waits too long for the port";
  endif;

  -- Read the entry of the picked context
  if pick then
    assert !table[choice].stale "entry read before its START wrote it";
    rmw.valid := true;
    rmw.ctx := choice;
    rmw.data := table[choice];
  endif;

  -- Take the credit return and the R last beat
  if returned != CONTEXTS then
    credits[returned] := credits[returned] + 1;
  endif;
  if completed != CONTEXTS then
    outstanding[completed] := outstanding[completed] - 1;
  endif;

  -- Take the parser command
  c := packet_ctx(packet);
  length := packet_length(packet);
  switch packet_command(packet)
  case START:
    running[c] := true;
    finished[c] := length = 0;
    credits[c] := REGION_WORDS;
    expect[c] := 0;
    trace_length[c] := length;
    table[c].stale := true;
    mark_stale(c);
    start.valid := true;
    start.ctx := c;
    start.length := length;
    start.wait := 0;
  case STOP:
    running[c] := false;
    undefine finished[c];
    undefine expect[c];
    undefine trace_length[c];
  endswitch;
end;

end;

-- Properties

ruleset c: context_t do

  invariant "finished trace fully requested"
    running[c] & finished[c] -> expect[c] = trace_length[c];

  invariant "credits cover the reads in flight"
    credits[c] + BLOCK_WORDS * outstanding[c] <= REGION_WORDS;

  -- Judge progress only once the control stream has ended
  liveness "trace fetched"
    !frozen | !running[c] | finished[c];

end;

liveness "START entry written"
  !frozen | !start.valid;

cover "STOP between read and write-back"
  rmw.valid & !running[rmw.ctx];

cover "START waits for the port"
  start.valid & start.wait = 1;

cover "STOP while the AR waits"
  ar.valid & !running[ar.ctx];

cover "both contexts fetching"
  forall c: context_t do running[c] & outstanding[c] > 0 endforall;
