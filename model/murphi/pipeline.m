-- ============================================================================
-- pipeline.m: grant, refill, head stage and output buffer, cycle by cycle
-- ============================================================================

const
  STREAMS       : 2;
  DEPTH         : 3;
  PORT          : 0;
  FIFO_ENTRIES  : 4;
  ROOM_MAX      : 3;
  LONE          : 0;
  WARMUP        : 3;
  ID_MOD        : 16;
  OWNED_CHECK   : 1;
  FAULT         : 0;

-- DEPTH is PREFETCH_DEPTH. PORT 0 gives each stream its own single-port
-- queue, PORT 1 puts an audio stream (0) and ctl (1) on port B of the
-- two-port queue, PORT 2 puts two audio streams there. The output buffer is
-- the output register and FIFO_ENTRIES entries behind it, and room for the
-- next cycle is words held plus head stage plus registered grant at most
-- ROOM_MAX. LONE 1 backlogs stream 0 alone with phy_ready high, the
-- scheduler grants it whenever it is eligible, and it must be eligible in
-- every cycle from cycle WARMUP on. OWNED_CHECK 0 leaves out
-- the invariant on the words owned, so that a wrong room rule shows as an
-- overflow. FAULT selects a deliberate error: 2 leaves the read whose word
-- is on DOUT out of the read request, 3 lets the head select read the slot
-- at the present head pointer, 4 lets a word be granted in the cycle in
-- which it is on DOUT.

-- Credits are left out. A grant that a count of 0 holds back is a cycle
-- without a grant, which the scheduler may choose in any cycle here, and
-- the credit model checks the counts and the crd_inc register.

-- An entry's id is its place in its stream counted from the next entry that
-- the receiver expects, so every id of a stream falls by one when one of its
-- words leaves on the link. That keeps one state per pattern of entries.

type
  stream_t : 0..STREAMS-1;
  choice_t : 0..STREAMS;
  slot_t   : 0..DEPTH-1;
  id_t     : 0..ID_MOD-1;
  count_t  : 0..FIFO_ENTRIES+1;

  read_t : record
    valid : boolean;
    id    : id_t;
  end;

  grant_t : record
    valid  : boolean;
    stream : stream_t;
    slot   : slot_t;
    id     : id_t;
  end;

  stage_t : record
    valid  : boolean;
    stream : stream_t;
    id     : id_t;
  end;

  word_t : record
    stream : stream_t;
    id     : id_t;
  end;

var
  -- Queues
  queued       : array [stream_t] of boolean;
  next_id      : array [stream_t] of id_t;
  waited       : array [stream_t] of boolean;
  turn         : stream_t;

  -- Reads in flight: in the macro input registers, then on DOUT
  issued       : array [stream_t] of read_t;
  landing      : array [stream_t] of read_t;

  -- Prefetch buffers
  slot         : array [stream_t] of array [slot_t] of id_t;
  head         : array [stream_t] of slot_t;
  held         : array [stream_t] of 0..DEPTH;

  -- Registered grant, head stage, room register and output buffer;
  -- output[0] is the output register, which drives the link
  granted      : grant_t;
  stage        : stage_t;
  full         : boolean;
  output       : array [0..FIFO_ENTRIES] of word_t;
  output_count : count_t;

  -- Cycles from reset, counted up to WARMUP
  cycles       : 0..WARMUP;

-- Words owned by the head: output buffer, head stage and registered grant

function owned() : 0..FIFO_ENTRIES+3;
var
  count : 0..FIFO_ENTRIES+3;
begin
  count := output_count;
  if stage.valid then
    count := count + 1;
  end;
  if granted.valid then
    count := count + 1;
  end;
  return count;
end;

-- Head valid, from the prefetch registers

function head_valid(s : stream_t) : boolean;
begin
  if FAULT = 4 then
    return held[s] > 0 | landing[s].valid;
  end;
  return held[s] > 0;
end;

function eligible(s : stream_t) : boolean;
begin
  return head_valid(s) & !full;
end;

-- Reads acked and not yet in their slot

function outstanding(s : stream_t) : 0..2;
var
  count : 0..2;
begin
  count := 0;
  if issued[s].valid then
    count := count + 1;
  end;
  if landing[s].valid & FAULT != 2 then
    count := count + 1;
  end;
  return count;
end;

-- Inputs of a cycle that the configuration allows. A lone stream's queue
-- never empties, phy_ready is high, and the stream is granted whenever it
-- is eligible.

function inputs_allowed(grant : choice_t; write_0 : boolean; write_1 : boolean;
                        phy_ready : boolean) : boolean;
begin
  if LONE = 1 then
    return (eligible(0) ? grant = 0 : grant = STREAMS) &
           !write_0 & !write_1 & phy_ready;
  end;
  return (grant = STREAMS | eligible(grant)) &
         (!phy_ready | output_count > 0);
end;

-- Count a stream's ids from its next expected entry again

procedure renumber(s : stream_t);
begin
  for i : slot_t do
    if !isundefined(slot[s][i]) then
      slot[s][i] := (slot[s][i] + ID_MOD - 1) % ID_MOD;
    end;
  end;
  if issued[s].valid then
    issued[s].id := (issued[s].id + ID_MOD - 1) % ID_MOD;
  end;
  if landing[s].valid then
    landing[s].id := (landing[s].id + ID_MOD - 1) % ID_MOD;
  end;
  next_id[s] := (next_id[s] + ID_MOD - 1) % ID_MOD;
  if granted.valid then
    if granted.stream = s then
      granted.id := (granted.id + ID_MOD - 1) % ID_MOD;
    end;
  end;
  if stage.valid then
    if stage.stream = s then
      stage.id := (stage.id + ID_MOD - 1) % ID_MOD;
    end;
  end;
  for i : 0..FIFO_ENTRIES do
    if i < output_count then
      if output[i].stream = s then
        output[i].id := (output[i].id + ID_MOD - 1) % ID_MOD;
      end;
    end;
  end;
end;

startstate "reset"
begin
  for s : stream_t do
    queued[s]   := false;
    next_id[s]  := 0;
    waited[s]   := false;
    head[s]     := 0;
    held[s]     := 0;
    issued[s].valid  := false;
    undefine issued[s].id;
    landing[s].valid := false;
    undefine landing[s].id;
    undefine slot[s];
  end;
  if LONE = 1 then
    queued[0] := true;
  end;
  turn := 0;
  granted.valid := false;
  undefine granted.stream;
  undefine granted.slot;
  undefine granted.id;
  stage.valid := false;
  undefine stage.stream;
  undefine stage.id;
  full := false;
  undefine output;
  output_count := 0;
  cycles := 0;
end;

-- One clk cycle. The inputs of the cycle are the rule's parameters: the
-- grant (STREAMS for none), a queue write per stream, and phy_ready.

ruleset grant : choice_t;
        write_0 : boolean; write_1 : boolean;
        phy_ready : boolean do
rule "cycle"
  inputs_allowed(grant, write_0, write_1, phy_ready)
==>
var
  write      : array [stream_t] of boolean;
  request    : array [stream_t] of boolean;
  candidate  : array [stream_t] of boolean;
  ack        : array [stream_t] of boolean;
  winner     : choice_t;
  by_turn    : boolean;
  tail       : slot_t;
  index      : slot_t;
  granted_id : id_t;
  word       : id_t;
  leaving    : word_t;
  new_slot   : array [stream_t] of array [slot_t] of id_t;
  rotated    : array [slot_t] of id_t;
  new_head   : array [stream_t] of slot_t;
  new_held   : array [stream_t] of 0..DEPTH;
  new_output : array [0..FIFO_ENTRIES] of word_t;
  new_count  : count_t;
  new_stage  : stage_t;
  keep       : boolean;
  sent       : boolean;
begin
  write[0] := write_0;
  write[1] := write_1;

  -- Grant checks
  if grant != STREAMS then
    assert held[grant] > 0 & !isundefined(slot[grant][head[grant]])
      "grant of an entry that has not landed";
    granted_id := slot[grant][head[grant]];
  end;

  -- Read requests, combinational in the grant
  for s : stream_t do
    if grant = s then
      request[s] := held[s] + outstanding(s) - 1 < DEPTH;
      assert request[s] "no refill request in the grant's cycle";
    else
      request[s] := held[s] + outstanding(s) < DEPTH;
    end;
    candidate[s] := request[s] & queued[s];
    ack[s] := false;
  end;

  -- Queue reads
  winner := STREAMS;
  by_turn := false;
  if PORT = 0 then
    for s : stream_t do
      ack[s] := candidate[s];
    end;
  else
    for s : stream_t do
      if waited[s] then
        assert candidate[s] "a waited read is not requested again";
        winner := s;
      end;
    end;
    if winner = STREAMS & PORT = 1 & candidate[1] then
      winner := 1;
    end;
    if winner = STREAMS & grant != STREAMS then
      if candidate[grant] then
        winner := grant;
      end;
    end;
    if winner = STREAMS & PORT = 2 then
      if candidate[turn] then
        winner := turn;
        by_turn := true;
      elsif candidate[(turn + 1) % STREAMS] then
        winner := (turn + 1) % STREAMS;
        by_turn := true;
      end;
    end;
    if winner = STREAMS & PORT = 1 & candidate[0] then
      winner := 0;
    end;
    if winner != STREAMS then
      ack[winner] := true;
    end;
  end;

  -- Prefetch: the word on DOUT goes behind the held entries, a grant frees
  -- the head
  new_slot := slot;
  for s : stream_t do
    new_head[s] := head[s];
    new_held[s] := held[s];
    if landing[s].valid then
      assert held[s] < DEPTH "prefetch overflow";
      tail := (head[s] + held[s]) % DEPTH;
      new_slot[s][tail] := landing[s].id;
      new_held[s] := new_held[s] + 1;
    end;
    if grant = s then
      new_head[s] := (head[s] + 1) % DEPTH;
      new_held[s] := new_held[s] - 1;
    end;
  end;

  -- Link transfer from the output register
  new_output := output;
  new_count := output_count;
  sent := output_count > 0 & phy_ready;
  if sent then
    leaving := output[0];
    assert leaving.id = 0 "entry out of order, lost or sent twice";
    for i : 0..FIFO_ENTRIES-1 do
      new_output[i] := output[i + 1];
    end;
    undefine new_output[FIFO_ENTRIES];
    new_count := output_count - 1;
  end;

  -- Decode: the head stage's word goes to the output register, or behind
  -- it into the FIFO
  if stage.valid then
    assert new_count <= FIFO_ENTRIES "output buffer overflow";
    new_output[new_count].stream := stage.stream;
    new_output[new_count].id := stage.id;
    new_count := new_count + 1;
  end;

  -- Head select reads the slot granted in the cycle before
  if granted.valid then
    if FAULT = 3 then
      index := head[granted.stream];
    else
      index := granted.slot;
    end;
    assert !isundefined(slot[granted.stream][index])
      "head select reads an empty slot";
    word := slot[granted.stream][index];
    assert word = granted.id "head select reads another entry";
    new_stage.valid  := true;
    new_stage.stream := granted.stream;
    new_stage.id     := word;
  else
    new_stage.valid := false;
    undefine new_stage.stream;
    undefine new_stage.id;
  end;

  -- Room for the next cycle, from registers of this cycle alone
  full := owned() > ROOM_MAX;

  -- Registered grant
  if grant != STREAMS then
    granted.valid  := true;
    granted.stream := grant;
    granted.slot   := head[grant];
    granted.id     := granted_id;
  else
    granted.valid := false;
    undefine granted.stream;
    undefine granted.slot;
    undefine granted.id;
  end;
  stage := new_stage;

  -- Free slots keep their word only for the head select's read
  for s : stream_t do
    for i : slot_t do
      keep := (i + DEPTH - new_head[s]) % DEPTH < new_held[s];
      if granted.valid then
        if granted.stream = s & granted.slot = i then
          keep := true;
        end;
      end;
      if !keep then
        undefine new_slot[s][i];
      end;
    end;
  end;
  slot := new_slot;
  head := new_head;
  held := new_held;

  -- Slots renamed so that the head is slot 0 again. Every slot operation is
  -- relative to the head, so the renaming changes no behaviour and keeps
  -- one state per pattern of entries.
  for s : stream_t do
    if head[s] != 0 then
      for i : slot_t do
        if isundefined(slot[s][(i + head[s]) % DEPTH]) then
          undefine rotated[i];
        else
          rotated[i] := slot[s][(i + head[s]) % DEPTH];
        end;
      end;
      slot[s] := rotated;
      if granted.valid then
        if granted.stream = s then
          granted.slot := (granted.slot + DEPTH - head[s]) % DEPTH;
        end;
      end;
      head[s] := 0;
    end;
  end;
  output := new_output;
  output_count := new_count;

  -- Queue and read registers
  for s : stream_t do
    queued[s] := (queued[s] & !ack[s]) | write[s] | (LONE = 1 & s = 0);
    waited[s] := candidate[s] & !ack[s];
    landing[s] := issued[s];
    if ack[s] then
      issued[s].valid := true;
      issued[s].id := next_id[s];
      next_id[s] := (next_id[s] + 1) % ID_MOD;
    else
      issued[s].valid := false;
      undefine issued[s].id;
    end;
  end;
  if by_turn then
    turn := (winner + 1) % STREAMS;
  end;

  -- Renumber the stream of the word that left
  if sent then
    renumber(leaving.stream);
  end;

  if LONE = 1 & cycles < WARMUP then
    cycles := cycles + 1;
  end;
end;
end;

-- Properties

invariant "prefetch and reads within the depth"
  forall s : stream_t do
    held[s] + outstanding(s) <= DEPTH
  end;

invariant "words owned within the output buffer"
  OWNED_CHECK = 0 | owned() <= FIFO_ENTRIES + 1;

invariant "lone stream granted in every cycle"
  LONE = 0 | cycles < WARMUP | eligible(0);

liveness "stream 0 reaches the link"
  output_count > 0 & output[0].stream = 0;

liveness "stream 1 reaches the link"
  LONE = 1 | (output_count > 0 & output[0].stream = 1);
