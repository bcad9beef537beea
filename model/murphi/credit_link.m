-- Credit link between top and lane

const
  CONTEXTS: 2;
  BLOCK_FLITS: 4;
  REGION_WORDS: 8;
  TRACE_BLOCKS: 3;
  TRACE_FLITS: TRACE_BLOCKS * BLOCK_FLITS;
  READS_PER_CONTEXT: REGION_WORDS / BLOCK_FLITS;
  LINK_DEPTH: 4;
  CTL_DEPTH: 2;
  OLDEST: 3;

  -- Design rules, 1 when applied
  CTL_BEFORE_FLITS: 1;
  COUNT_READS_THROUGH_OFF: 1;
  FLUSH_AT_OFF: 1;

type
  context_t: scalarset(CONTEXTS);
  word_count_t: 0..REGION_WORDS;
  block_t: 0..TRACE_BLOCKS;
  seq_t: 0..TRACE_FLITS;
  age_t: 0..OLDEST;

  -- An ENDED context was cut off by power-off and still waits for its reads
  fetch_state_t: enum { IDLE, RUNNING, STOPPING, ENDED };
  power_t: enum { POWER_ON, DRAIN, ISOLATE, POWER_OFF, LANE_RESET };
  parser_t: enum { READY, WAIT_START, WAIT_OFF, WAIT_ON };

  -- Ages count the STARTs of the context since the item was made
  read_t: record
    block: 0..TRACE_BLOCKS-1;
    beat: 0..1;
    age: age_t;
  end;

  flit_t: record
    ctx: context_t;
    seq: 0..TRACE_FLITS-1;
    age: age_t;
  end;

  ctl_t: record
    ctx: context_t;
    start: boolean;
    age: age_t;
  end;

  fetch_t: record
    state: fetch_state_t;
    credits: word_count_t;
    outstanding: 0..READS_PER_CONTEXT;
    next_block: block_t;
  end;

  lane_context_t: record
    running: boolean;
    held: word_count_t;
    age: age_t;
    next_seq: seq_t;
  end;

  read_queue_t: record
    count: 0..READS_PER_CONTEXT;
    entry: array [0..READS_PER_CONTEXT-1] of read_t;
  end;

var
  power: power_t;
  parser: parser_t;
  frozen: boolean;
  parser_ctx: context_t;
  fetch: array [context_t] of fetch_t;
  memory: array [context_t] of read_queue_t;
  link: record
    count: 0..LINK_DEPTH;
    entry: array [0..LINK_DEPTH-1] of flit_t;
  end;
  ctl: record
    count: 0..CTL_DEPTH;
    entry: array [0..CTL_DEPTH-1] of ctl_t;
  end;
  lane: array [context_t] of lane_context_t;
  returns: array [context_t] of word_count_t;
  return_lost: boolean;

-- Functions

function older(a: age_t): age_t;
begin
  if a < OLDEST then
    return a + 1;
  endif;
  return OLDEST;
end;

function lanes_powered(): boolean;
begin
  return power = POWER_ON | power = DRAIN | power = ISOLATE;
end;

function reads_outstanding(): boolean;
begin
  for c: context_t do
    if fetch[c].state != IDLE & fetch[c].outstanding > 0 then
      return true;
    endif;
  endfor;
  return false;
end;

function link_holds(c: context_t): boolean;
begin
  for i: 0..LINK_DEPTH-1 do
    if i < link.count then
      if link.entry[i].ctx = c then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function start_pending(c: context_t; a: age_t): boolean;
begin
  for i: 0..CTL_DEPTH-1 do
    if i < ctl.count then
      if ctl.entry[i].ctx = c & ctl.entry[i].start & ctl.entry[i].age = a then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- Count words of a context that are away from the fetch engine
function words_away(c: context_t): 0..64;
var
  n: 0..64;
begin
  n := lane[c].held + returns[c];
  for i: 0..READS_PER_CONTEXT-1 do
    if i < memory[c].count then
      n := n + BLOCK_FLITS - 2 * memory[c].entry[i].beat;
    endif;
  endfor;
  for i: 0..LINK_DEPTH-1 do
    if i < link.count then
      if link.entry[i].ctx = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- Check that an ended context has nothing left but its reads in the memory
function only_reads_away(c: context_t): boolean;
begin
  return lane[c].held = 0 & returns[c] = 0 & !link_holds(c)
         & memory[c].count = fetch[c].outstanding;
end;

procedure send_ctl(c: context_t; start: boolean);
begin
  ctl.entry[ctl.count].ctx := c;
  ctl.entry[ctl.count].start := start;
  ctl.entry[ctl.count].age := 0;
  ctl.count := ctl.count + 1;
end;

procedure send_flit(c: context_t; seq: 0..TRACE_FLITS-1; a: age_t);
begin
  link.entry[link.count].ctx := c;
  link.entry[link.count].seq := seq;
  link.entry[link.count].age := a;
  link.count := link.count + 1;
end;

-- Free words through the clamp, which drops them while isolated
procedure free_words(c: context_t; n: word_count_t);
begin
  if power != ISOLATE then
    assert returns[c] + n <= REGION_WORDS "credit returns exceed the region";
    returns[c] := returns[c] + n;
  elsif n > 0 then
    return_lost := true;
  endif;
end;

procedure clear_lane_context(c: context_t);
begin
  lane[c].running := false;
  lane[c].held := 0;
  undefine lane[c].age;
  undefine lane[c].next_seq;
end;

procedure clear_fetch(c: context_t);
begin
  fetch[c].state := IDLE;
  undefine fetch[c].credits;
  undefine fetch[c].outstanding;
  undefine fetch[c].next_block;
end;

procedure start_context(c: context_t);
begin
  -- Age every item of the context
  for i: 0..READS_PER_CONTEXT-1 do
    if i < memory[c].count then
      memory[c].entry[i].age := older(memory[c].entry[i].age);
    endif;
  endfor;
  for i: 0..LINK_DEPTH-1 do
    if i < link.count then
      if link.entry[i].ctx = c then
        link.entry[i].age := older(link.entry[i].age);
      endif;
    endif;
  endfor;
  for i: 0..CTL_DEPTH-1 do
    if i < ctl.count then
      if ctl.entry[i].ctx = c then
        ctl.entry[i].age := older(ctl.entry[i].age);
      endif;
    endif;
  endfor;
  if lane[c].running then
    lane[c].age := older(lane[c].age);
  endif;

  -- Load the descriptor
  fetch[c].state := RUNNING;
  fetch[c].credits := REGION_WORDS;
  fetch[c].outstanding := 0;
  fetch[c].next_block := 0;
  send_ctl(c, true);
end;

startstate
  power := POWER_ON;
  parser := READY;
  frozen := false;
  undefine parser_ctx;
  for c: context_t do
    clear_fetch(c);
    clear_lane_context(c);
    memory[c].count := 0;
    undefine memory[c].entry;
    returns[c] := 0;
  endfor;
  link.count := 0;
  undefine link.entry;
  ctl.count := 0;
  undefine ctl.entry;
  return_lost := false;
end;

-- Parser

ruleset c: context_t do

  rule "start"
    !frozen & parser = READY & power = POWER_ON
    & fetch[c].state != RUNNING & ctl.count < CTL_DEPTH
  ==>
  begin
    if fetch[c].state = IDLE then
      start_context(c);
    else
      parser := WAIT_START;
      parser_ctx := c;
    endif;
  end;

  rule "stop"
    !frozen & parser = READY & fetch[c].state = RUNNING & ctl.count < CTL_DEPTH
  ==>
  begin
    fetch[c].state := STOPPING;
    send_ctl(c, false);
  end;

end;

rule "start after completion"
  parser = WAIT_START & ctl.count < CTL_DEPTH
  & fetch[parser_ctx].state = IDLE
==>
begin
  start_context(parser_ctx);
  parser := READY;
  undefine parser_ctx;
end;

rule "power off"
  !frozen & parser = READY & power = POWER_ON
==>
begin
  power := DRAIN;
  parser := WAIT_OFF;
end;

rule "power on"
  !frozen & parser = READY & power = POWER_OFF
==>
begin
  power := LANE_RESET;
  parser := WAIT_ON;
end;

-- End the control stream for good. Progress is judged on the runs that follow.
rule "end of control stream"
  !frozen
==>
begin
  frozen := true;
end;

-- Fetch engine

ruleset c: context_t do

  rule "issue read"
    power = POWER_ON & fetch[c].state = RUNNING
    & fetch[c].next_block < TRACE_BLOCKS
    & fetch[c].credits >= BLOCK_FLITS
    & memory[c].count < READS_PER_CONTEXT
  ==>
  var
    i: 0..READS_PER_CONTEXT-1;
  begin
    i := memory[c].count;
    memory[c].entry[i].block := fetch[c].next_block;
    memory[c].entry[i].beat := 0;
    memory[c].entry[i].age := 0;
    memory[c].count := i + 1;
    fetch[c].credits := fetch[c].credits - BLOCK_FLITS;
    fetch[c].outstanding := fetch[c].outstanding + 1;
    fetch[c].next_block := fetch[c].next_block + 1;
  end;

  rule "complete"
    (fetch[c].state = STOPPING & fetch[c].outstanding = 0
     & fetch[c].credits = REGION_WORDS)
    | (fetch[c].state = ENDED & fetch[c].outstanding = 0)
  ==>
  begin
    clear_fetch(c);
  end;

  rule "credit return"
    returns[c] > 0
  ==>
  begin
    returns[c] := returns[c] - 1;
    assert fetch[c].state = RUNNING | fetch[c].state = STOPPING "credit return for an ended context";
    assert fetch[c].credits < REGION_WORDS "credits exceed the region";
    fetch[c].credits := fetch[c].credits + 1;
  end;

end;

-- AXI memory, in order per ID

ruleset c: context_t do

  rule "read beat"
    memory[c].count > 0
    & (!lanes_powered() | link.count + 2 <= LINK_DEPTH)
  ==>
  var
    r: read_t;
  begin
    r := memory[c].entry[0];

    -- Count the read down, and forward both flits unless the context has ended
    if (power != POWER_OFF & power != LANE_RESET) | COUNT_READS_THROUGH_OFF = 1 then
      assert fetch[c].state != IDLE "R beat for an idle context";
      if r.beat = 1 then
        assert fetch[c].outstanding > 0 "R last beat with no read outstanding";
        fetch[c].outstanding := fetch[c].outstanding - 1;
      endif;
      if fetch[c].state != ENDED then
        send_flit(c, r.block * BLOCK_FLITS + r.beat * 2, r.age);
        send_flit(c, r.block * BLOCK_FLITS + r.beat * 2 + 1, r.age);
      endif;
    endif;

    -- Retire the read after its last beat
    if r.beat = 0 then
      memory[c].entry[0].beat := 1;
    else
      for i: 0..READS_PER_CONTEXT-2 do
        memory[c].entry[i] := memory[c].entry[i + 1];
      endfor;
      memory[c].count := memory[c].count - 1;
      undefine memory[c].entry[memory[c].count];
    endif;
  end;

end;

-- Distributor to lane

rule "deliver flit"
  link.count > 0
  & (CTL_BEFORE_FLITS = 0 | !start_pending(link.entry[0].ctx, link.entry[0].age))
==>
var
  f: flit_t;
begin
  f := link.entry[0];
  for i: 0..LINK_DEPTH-2 do
    link.entry[i] := link.entry[i + 1];
  endfor;
  link.count := link.count - 1;
  undefine link.entry[link.count];

  if lanes_powered() then
    if lane[f.ctx].running then
      assert lane[f.ctx].held < REGION_WORDS "flit for a context with no free word";
      assert lane[f.ctx].age = f.age & f.age < OLDEST "flit of a read issued before the START";
      assert lane[f.ctx].next_seq = f.seq "flit out of order";
      lane[f.ctx].held := lane[f.ctx].held + 1;
      lane[f.ctx].next_seq := lane[f.ctx].next_seq + 1;
    else
      free_words(f.ctx, 1);
    endif;
  endif;
end;

rule "deliver ctl"
  ctl.count > 0
==>
var
  m: ctl_t;
begin
  m := ctl.entry[0];
  for i: 0..CTL_DEPTH-2 do
    ctl.entry[i] := ctl.entry[i + 1];
  endfor;
  ctl.count := ctl.count - 1;
  undefine ctl.entry[ctl.count];

  if lanes_powered() then
    if m.start then
      assert !lane[m.ctx].running "START of a running lane context";
      lane[m.ctx].running := true;
      lane[m.ctx].held := 0;
      lane[m.ctx].age := m.age;
      lane[m.ctx].next_seq := 0;
    else
      assert lane[m.ctx].running "STOP of a stopped lane context";

      -- Sweep every held word back as credit
      free_words(m.ctx, lane[m.ctx].held);
      clear_lane_context(m.ctx);
    endif;
  endif;
end;

-- Lane decoder

ruleset c: context_t do

  rule "consume word"
    lanes_powered() & lane[c].running & lane[c].held > 0
  ==>
  begin
    lane[c].held := lane[c].held - 1;
    free_words(c, 1);
  end;

end;

-- Power sequencer

-- End the drain at any time, for idle lanes or the timeout
rule "end drain"
  power = DRAIN
==>
begin
  power := ISOLATE;

  -- Lose the credit returns behind the clamp
  for c: context_t do
    returns[c] := 0;
  endfor;
end;

rule "lanes off"
  power = ISOLATE
==>
begin
  power := POWER_OFF;
  parser := READY;
  return_lost := false;
  for c: context_t do
    clear_lane_context(c);
    if COUNT_READS_THROUGH_OFF = 1 & fetch[c].state != IDLE & fetch[c].outstanding > 0 then
      fetch[c].state := ENDED;
      undefine fetch[c].credits;
      undefine fetch[c].next_block;
    else
      clear_fetch(c);
    endif;
  endfor;

  -- Empty the distributor slice and ctl register
  if FLUSH_AT_OFF = 1 then
    link.count := 0;
    undefine link.entry;
    ctl.count := 0;
    undefine ctl.entry;
  endif;
end;

rule "release lanes"
  power = LANE_RESET
==>
begin
  power := POWER_ON;
  parser := READY;
end;

-- Properties

invariant "credits conserved"
  (power = POWER_ON | power = DRAIN)
  -> forall c: context_t do
       (fetch[c].state = IDLE -> words_away(c) = 0)
       & (fetch[c].state = ENDED -> only_reads_away(c))
       & ((fetch[c].state = RUNNING | fetch[c].state = STOPPING)
          -> fetch[c].credits + words_away(c) = REGION_WORDS)
     endforall;

-- Judge progress only once the control stream has ended
ruleset c: context_t do
  liveness "stopped context completes"
    !frozen | fetch[c].state = IDLE | fetch[c].state = RUNNING;
end;

liveness "parser proceeds"
  !frozen | parser = READY;

cover "STOP then START with reads in flight"
  parser = WAIT_START & fetch[parser_ctx].state = STOPPING
  & fetch[parser_ctx].outstanding > 0;

cover "power off with reads in flight"
  power = DRAIN & reads_outstanding();

cover "isolation with flits on the link"
  power = ISOLATE & link.count > 0;

cover "START waits for reads cut off by power-off"
  parser = WAIT_START & fetch[parser_ctx].state = ENDED;

cover "credit return lost in isolation"
  return_lost;
