-- FIS sequencer pipeline of one port, cycle by cycle, with its three tag macros.

-- SIZES
const
  TAGS: 2;
  CHUNKS_MAX: 2;              -- chunks per command
  QUEUE_DEPTH: 2;             -- requests waiting per source
  EVEN_PHASE_GRANT: true;     -- grants only while the phase bit is 0
  TAG_STALL: true;            -- a tag in stages 1 to 4 stalls its next event

-- TYPES
type
  tag_t: 0..TAGS - 1;
  chunk_t: 0..CHUNKS_MAX;
  stage_t: 1..4;

  source_t: enum { HOST, EMULATOR, DATA_MOVER };
  table_t: enum { COMMAND_TABLE, STATE_TABLE, COUNT_TABLE };
  event_kind: enum { COMMAND, CHUNK_READY, DATA_DONE, COMPLETION };

  -- COMPLETE_EARLY: completion seen while the last chunk still moves
  tag_state: enum { FREE, QUEUED, ACTIVE, WAITING, DATA_END, COMPLETE_EARLY };

  context_t: record
    chunks: chunk_t;          -- command table, transfer length in chunks
    state: tag_state;         -- transfer state table
    done: chunk_t;            -- count table, chunks whose data is done
  end;

  event_t: record
    kind: event_kind;
    tag: tag_t;
    chunks: chunk_t;          -- COMMAND only
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH - 1] of event_t;
  end;

  stage_reg_t: record
    valid: boolean;
    event: event_t;
    context: context_t;       -- read data from stage 2, result in stage 4
  end;

  -- what the host and emulator have seen of a tag
  world_t: record
    busy: boolean;
    chunks: chunk_t;
    setups_sent: chunk_t;
    data_issued: chunk_t;
    chunk_allowed: boolean;
    data_allowed: boolean;
    completion_allowed: boolean;
    completion_issued: boolean;
  end;

-- STATE
var
  phase: 0..1;                -- free-running, toggles every cycle
  stage: array [stage_t] of stage_reg_t;
  macro: array [tag_t] of context_t;
  reference: array [tag_t] of context_t;
  queue: array [source_t] of queue_t;
  world: array [tag_t] of world_t;

-- MACRO ACCESS
function reads(kind: event_kind; table: table_t): boolean;
begin
  switch kind
  case COMMAND:
    return table = STATE_TABLE;
  else
    return true;
  endswitch;
end;

function writes(kind: event_kind; table: table_t): boolean;
begin
  switch kind
  case COMMAND:
    return true;
  case DATA_DONE:
    return table != COMMAND_TABLE;
  else
    return table = STATE_TABLE;
  endswitch;
end;

-- TAG STATE UPDATE
-- Used by the compute stage and by the sequential reference alike.
function apply(event: event_t; before: context_t): context_t;
var after: context_t;
begin
  after := before;
  switch event.kind

  case COMMAND:
    if before.state != FREE then
      error "command for a busy tag";
    end;
    after.chunks := event.chunks;
    after.state := QUEUED;
    after.done := 0;

  case CHUNK_READY:
    if before.state != QUEUED & before.state != WAITING then
      error "chunk ready while a chunk is open";
    end;
    after.state := ACTIVE;

  case DATA_DONE:
    if before.state != ACTIVE & before.state != COMPLETE_EARLY then
      error "data done without an open chunk";
    end;
    after.done := before.done + 1;
    if after.done < before.chunks then
      after.state := WAITING;
    elsif before.state = COMPLETE_EARLY then
      after.state := FREE;
    else
      after.state := DATA_END;
    end;

  case COMPLETION:
    if before.state = DATA_END then
      after.state := FREE;
    elsif before.state = ACTIVE & before.done + 1 = before.chunks then
      after.state := COMPLETE_EARLY;
    else
      error "completion before the last chunk";
    end;

  endswitch;
  return after;
end;

function value(context: context_t; table: table_t): chunk_t;
begin
  switch table
  case COMMAND_TABLE:
    return context.chunks;
  case COUNT_TABLE:
    return context.done;
  else
    return 0;
  endswitch;
end;

-- WRITE-BACK EFFECTS
-- FIS sent for the tag, checked against what the host and emulator expect.
procedure emit(event: event_t; after: context_t);
var t: tag_t;
begin
  t := event.tag;
  switch event.kind

  case COMMAND:
    world[t].chunk_allowed := true;

  case CHUNK_READY:
    assert after.done = world[t].setups_sent "DMA Setup out of chunk order";
    world[t].setups_sent := world[t].setups_sent + 1;
    world[t].data_allowed := true;
    if world[t].setups_sent = world[t].chunks then
      world[t].completion_allowed := true;
    end;

  case DATA_DONE:
    if after.state = WAITING then
      world[t].chunk_allowed := true;
    end;

  case COMPLETION:

  endswitch;

  if after.state = FREE then
    assert world[t].data_issued = world[t].chunks & world[t].completion_issued
      "Set Device Bits before the tag is done";
    undefine world[t];
    world[t].busy := false;
  end;
end;

function tag_in_flight(t: tag_t): boolean;
begin
  for i: stage_t do
    if stage[i].valid & stage[i].event.tag = t then
      return true;
    end;
  end;
  return false;
end;

function eligible(source: source_t): boolean;
begin
  if queue[source].count = 0 | stage[1].valid then
    return false;
  end;
  if EVEN_PHASE_GRANT & phase != 0 then
    return false;
  end;
  if TAG_STALL & tag_in_flight(queue[source].entry[0].tag) then
    return false;
  end;
  return true;
end;

function any_eligible(): boolean;
begin
  for source: source_t do
    if eligible(source) then
      return true;
    end;
  end;
  return false;
end;

procedure push(source: source_t; kind: event_kind; t: tag_t; chunks: chunk_t);
var e: event_t;
begin
  undefine e;
  e.kind := kind;
  e.tag := t;
  if kind = COMMAND then
    e.chunks := chunks;
  end;
  queue[source].entry[queue[source].count] := e;
  queue[source].count := queue[source].count + 1;
end;

-- CLOCK
-- One core cycle: macro port check, write-back, read, compute, then the
-- stages advance and arbitration fills stage 1.
procedure cycle(grant: boolean; source: source_t);
var
  granted: event_t;
  read_data: context_t;
  t: tag_t;
begin
  for table: table_t do
    if stage[1].valid & reads(stage[1].event.kind, table)
       & stage[4].valid & writes(stage[4].event.kind, table) then
      error "tag macro read and written in one cycle";
    end;
  end;

  if stage[4].valid then
    t := stage[4].event.tag;
    macro[t] := stage[4].context;
    if macro[t].chunks != reference[t].chunks | macro[t].state != reference[t].state
       | macro[t].done != reference[t].done then
      error "lost update: tag context differs from the reference";
    end;
    emit(stage[4].event, stage[4].context);
  end;

  if stage[3].valid then
    stage[4].valid := true;
    stage[4].event := stage[3].event;
    stage[4].context := apply(stage[3].event, stage[3].context);
  else
    undefine stage[4];
    stage[4].valid := false;
  end;

  stage[3] := stage[2];

  if stage[1].valid then
    t := stage[1].event.tag;
    read_data := macro[t];
    stage[2].valid := true;
    stage[2].event := stage[1].event;
    stage[2].context := read_data;
  else
    undefine stage[2];
    stage[2].valid := false;
  end;

  undefine stage[1];
  stage[1].valid := false;
  if grant then
    granted := queue[source].entry[0];
    for i := 0 to QUEUE_DEPTH - 2 do
      queue[source].entry[i] := queue[source].entry[i + 1];
    end;
    undefine queue[source].entry[queue[source].count - 1];
    queue[source].count := queue[source].count - 1;
    reference[granted.tag] := apply(granted, reference[granted.tag]);
    stage[1].valid := true;
    stage[1].event := granted;
  end;

  phase := 1 - phase;
end;

-- START
startstate "reset"
begin
  phase := 0;
  for i: stage_t do
    undefine stage[i];
    stage[i].valid := false;
  end;
  for t: tag_t do
    macro[t].chunks := 1;
    macro[t].state := FREE;
    macro[t].done := 0;
    reference[t] := macro[t];
    undefine world[t];
    world[t].busy := false;
  end;
  for source: source_t do
    undefine queue[source];
    queue[source].count := 0;
  end;
end;

-- ARBITRATION
-- The arbiter grants whenever a request is eligible, in any order between
-- sources.
ruleset source: source_t do
  rule "cycle with grant"
    eligible(source)
  ==>
  begin
    cycle(true, source);
  end;
end;

rule "cycle without grant"
  !any_eligible()
==>
begin
  cycle(false, HOST);
end;

-- EVENT SOURCES
ruleset t: tag_t; chunks: 1..CHUNKS_MAX do
  rule "command accepted"
    !world[t].busy & queue[HOST].count < QUEUE_DEPTH
  ==>
  begin
    push(HOST, COMMAND, t, chunks);
    world[t].busy := true;
    world[t].chunks := chunks;
    world[t].setups_sent := 0;
    world[t].data_issued := 0;
    world[t].chunk_allowed := false;
    world[t].data_allowed := false;
    world[t].completion_allowed := false;
    world[t].completion_issued := false;
  end;
end;

ruleset t: tag_t do
  rule "chunk ready"
    world[t].busy & world[t].chunk_allowed & queue[EMULATOR].count < QUEUE_DEPTH
  ==>
  begin
    push(EMULATOR, CHUNK_READY, t, 0);
    world[t].chunk_allowed := false;
  end;

  rule "data done"
    world[t].busy & world[t].data_allowed & queue[DATA_MOVER].count < QUEUE_DEPTH
  ==>
  begin
    push(DATA_MOVER, DATA_DONE, t, 0);
    world[t].data_allowed := false;
    world[t].data_issued := world[t].data_issued + 1;
  end;

  rule "completion"
    world[t].busy & world[t].completion_allowed & !world[t].completion_issued
    & queue[EMULATOR].count < QUEUE_DEPTH
  ==>
  begin
    push(EMULATOR, COMPLETION, t, 0);
    world[t].completion_issued := true;
  end;
end;

-- PROPERTIES
liveness "every tag completes"
  forall t: tag_t do !world[t].busy end;

-- COVERAGE
cover "completion overtakes the last data done"
  exists t: tag_t do reference[t].state = COMPLETE_EARLY end;
cover "both tags in the pipeline"
  exists i: stage_t do exists j: stage_t do
    stage[i].valid & stage[j].valid & stage[i].event.tag != stage[j].event.tag
  end end;
cover "second chunk" exists t: tag_t do world[t].busy & world[t].setups_sent = 2 end;
