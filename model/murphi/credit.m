-- ============================================================================
-- credit.m: credit flow control and link order, two streams
-- ============================================================================

const
  STREAMS       : 2;
  BUFFER        : 2;
  OUTPUT_DEPTH  : 4;
  LINK_DEPTH    : 4;
  SEQUENCE_MOD  : 4;

  -- Protocol switches
  ENABLE_LOADS  : 0;
  RELOAD_RULE   : 1;
  RETURN_CHECK  : 1;
  RETURN_REG    : 1;
  RELOAD_DELAY  : 1;
  RELOAD_IDLE   : 1;
  FAULT         : 0;

  -- Function switches of release 1.2
  RELOAD_CHECK   : 0;
  RELOAD_ENABLED : 0;

-- BUFFER is a stream's part of the receive buffer, and software writes it
-- to CREDIT_LIMIT. ENABLE_LOADS 1 is the earlier rule, in which enabling a
-- stream loads its count with its limit. RELOAD_RULE 0 allows CREDIT_RELOAD
-- once the stream's part of the receive buffer is empty and no return is in
-- flight, and 1 also requires that no word of the stream waits in the output
-- buffer or on the link. RETURN_CHECK 0 lets a return beyond the limit
-- saturate without an error, as the hardware does, so that a wrong count
-- shows as an overflow. RETURN_REG 1 samples crd_inc into a register at the
-- ports and counts it in a later event, as release 1.4 does; 0 counts it
-- directly, as release 1.3 did. RELOAD_DELAY 1 lets a reload act in a later
-- event than its write, as release 1.4 does, with grants of the stream
-- possible between; a setting written after the reload acts after it, as
-- both are delayed alike. RELOAD_IDLE 1 adds to the reload rule that the
-- stream is disabled or at a count of 0, so that it cannot be granted before
-- the reload acts. FAULT 1 drops a return that meets a grant of its stream.
--
-- RELOAD_CHECK 0 is release 1.1's function, in which every reload loads the
-- count; 1 is the reload check of the fixed levels, which refuses a reload
-- of an enabled stream and leaves the count unchanged. RELOAD_ENABLED 1
-- adds software that writes CREDIT_RELOAD for an enabled stream at any
-- time, with no regard to the reload rule; for a disabled stream software
-- still keeps RELOAD_RULE. With both switches at 0 the model is release
-- 1.1's.

type
  stream_t   : 0..STREAMS-1;
  credit_t   : 0..BUFFER;
  sequence_t : 0..SEQUENCE_MOD-1;

  -- restart marks the first word after a reset, old a word sent before it
  word_t : record
    stream   : stream_t;
    sequence : sequence_t;
    restart  : boolean;
    old      : boolean;
  end;

var
  -- LMX registers
  enabled        : array [stream_t] of boolean;
  limit          : array [stream_t] of credit_t;
  credit         : array [stream_t] of credit_t;
  sequence       : array [stream_t] of sequence_t;

  -- Checker state: the next word restarts its sequence, the count was loaded
  restart        : array [stream_t] of boolean;
  loaded         : array [stream_t] of boolean;

  -- LMX output buffer
  output         : array [0..OUTPUT_DEPTH-1] of word_t;
  output_count   : 0..OUTPUT_DEPTH;

  -- PHY and link
  link           : array [0..LINK_DEPTH-1] of word_t;
  link_count     : 0..LINK_DEPTH;

  -- Receive buffer, one part per stream
  held           : array [stream_t] of credit_t;
  held_old       : array [stream_t] of credit_t;
  expected       : array [stream_t] of sequence_t;

  -- Returns on crd_inc, words sent before the last reset first
  returns        : array [stream_t] of credit_t;
  returns_old    : array [stream_t] of credit_t;

  -- crd_inc register: a return sampled and not yet counted, and whether its
  -- word was sent before the last reset
  registered     : array [stream_t] of boolean;
  registered_old : array [stream_t] of boolean;

  -- A reload written and not yet acted on
  reload_pending : array [stream_t] of boolean;

-- Words of one stream between LMX and the drain

function on_its_way(s : stream_t) : 0..OUTPUT_DEPTH + LINK_DEPTH;
var
  count : 0..OUTPUT_DEPTH + LINK_DEPTH;
begin
  count := 0;
  for i : 0..OUTPUT_DEPTH-1 do
    if i < output_count then
      if output[i].stream = s then
        count := count + 1;
      end;
    end;
  end;
  for i : 0..LINK_DEPTH-1 do
    if i < link_count then
      if link[i].stream = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function outstanding(s : stream_t) : 0..OUTPUT_DEPTH + LINK_DEPTH + 4 * BUFFER;
begin
  return on_its_way(s) + held[s] + returns[s] + returns_old[s] + (registered[s] ? 1 : 0);
end;

-- Reload permission

function reload_allowed(s : stream_t) : boolean;
begin
  if held[s] != 0 | returns[s] + returns_old[s] != 0 | registered[s] | reload_pending[s] then
    return false;
  end;
  if RELOAD_IDLE = 1 & enabled[s] & credit[s] != 0 then
    return false;
  end;
  if RELOAD_RULE = 1 & on_its_way(s) != 0 then
    return false;
  end;
  return true;
end;

-- Grant into the output buffer

procedure grant_word(s : stream_t);
begin
  output[output_count].stream   := s;
  output[output_count].sequence := sequence[s];
  output[output_count].restart  := restart[s];
  output[output_count].old      := false;
  output_count := output_count + 1;
  sequence[s] := (sequence[s] + 1) % SEQUENCE_MOD;
  restart[s] := false;
end;

-- Take the oldest return of a stream

function take_return(s : stream_t) : boolean;
begin
  if returns_old[s] > 0 then
    returns_old[s] := returns_old[s] - 1;
    return true;
  end;
  returns[s] := returns[s] - 1;
  return false;
end;

-- A return ready to be counted: in the register, or on crd_inc without it

function return_ready(s : stream_t) : boolean;
begin
  if RETURN_REG = 1 then
    return registered[s];
  end;
  return returns[s] + returns_old[s] > 0;
end;

-- Take the return that is counted next

function count_return(s : stream_t) : boolean;
var
  old : boolean;
begin
  if RETURN_REG = 1 then
    old := registered_old[s];
    registered[s] := false;
    undefine registered_old[s];
    return old;
  end;
  return take_return(s);
end;

-- Apply a return to the count

procedure credit_return(s : stream_t; old : boolean);
begin
  if credit[s] < limit[s] then
    credit[s] := credit[s] + 1;
  else
    -- A return at the limit sets CREDIT_ERROR. Only a word sent before a
    -- reset of LMX, whose credit the reset cleared, may cause it.
    assert old | RETURN_CHECK = 0 "return beyond the limit";
    cover "return beyond the limit after a reset" old;
  end;
end;

startstate "reset"
begin
  for s : stream_t do
    enabled[s]     := false;
    limit[s]       := 0;
    credit[s]      := 0;
    sequence[s]    := 0;
    restart[s]     := false;
    loaded[s]      := false;
    held[s]        := 0;
    held_old[s]    := 0;
    expected[s]    := 0;
    returns[s]     := 0;
    returns_old[s] := 0;
    registered[s]  := false;
    undefine registered_old[s];
    reload_pending[s] := false;
  end;
  undefine output;
  output_count := 0;
  undefine link;
  link_count := 0;
end;

ruleset s : stream_t do

  -- LMX

  rule "grant"
    enabled[s] & credit[s] > 0 & output_count < OUTPUT_DEPTH
  ==>
  begin
    credit[s] := credit[s] - 1;
    grant_word(s);
  end;

  rule "sample return"
    RETURN_REG = 1 & !registered[s] & returns[s] + returns_old[s] > 0
  ==>
  begin
    registered_old[s] := take_return(s);
    registered[s] := true;
  end;

  rule "return"
    return_ready(s)
  ==>
  var
    old : boolean;
  begin
    old := count_return(s);
    credit_return(s, old);
  end;

  rule "grant and return in one cycle"
    enabled[s] & credit[s] > 0 & output_count < OUTPUT_DEPTH &
    return_ready(s)
  ==>
  var
    old : boolean;
  begin
    old := count_return(s);
    if FAULT = 1 then
      credit[s] := credit[s] - 1;
    end;
    grant_word(s);
  end;

  -- Receive buffer

  rule "drain"
    held[s] > 0
  ==>
  begin
    held[s] := held[s] - 1;
    if held_old[s] > 0 then
      held_old[s] := held_old[s] - 1;
      returns_old[s] := returns_old[s] + 1;
    else
      returns[s] := returns[s] + 1;
    end;
  end;

  -- Software

  rule "disable"
    enabled[s] & !reload_pending[s]
  ==>
  begin
    enabled[s] := false;
  end;

  rule "enable"
    !enabled[s] & !reload_pending[s]
  ==>
  begin
    enabled[s] := true;
    if ENABLE_LOADS = 1 then
      credit[s] := limit[s];
      loaded[s] := limit[s] = BUFFER;
    end;
  end;

  -- A limit is written only while the stream is disabled
  rule "write limit"
    !enabled[s] & limit[s] = 0 & !reload_pending[s]
  ==>
  begin
    limit[s] := BUFFER;
  end;

  -- With the reload check a reload of an enabled stream answers SLVERR and
  -- changes nothing
  rule "reload"
    reload_allowed(s)
  ==>
  begin
    if RELOAD_CHECK = 0 | !enabled[s] then
      if RELOAD_DELAY = 1 then
        reload_pending[s] := true;
      else
        credit[s] := limit[s];
        loaded[s] := limit[s] = BUFFER;
      end;
    end;
  end;

  rule "reload of an enabled stream"
    RELOAD_ENABLED = 1 & enabled[s] & !reload_pending[s]
  ==>
  begin
    if RELOAD_CHECK = 0 then
      if RELOAD_DELAY = 1 then
        reload_pending[s] := true;
      else
        credit[s] := limit[s];
        loaded[s] := limit[s] = BUFFER;
      end;
    end;
  end;

  rule "reload acts"
    reload_pending[s]
  ==>
  begin
    credit[s] := limit[s];
    loaded[s] := limit[s] = BUFFER;
    reload_pending[s] := false;
  end;

  -- With the reload check a reload never meets a grant of its stream,
  -- because it loads only a disabled stream
  rule "reload and grant in one cycle"
    RELOAD_CHECK = 0 & RELOAD_DELAY = 0 &
    reload_allowed(s) & enabled[s] & credit[s] > 0 & limit[s] > 0 &
    output_count < OUTPUT_DEPTH
  ==>
  begin
    credit[s] := limit[s] - 1;
    loaded[s] := limit[s] = BUFFER;
    grant_word(s);
  end;

  rule "reload acts with a grant in one cycle"
    reload_pending[s] & enabled[s] & credit[s] > 0 & limit[s] > 0 &
    output_count < OUTPUT_DEPTH
  ==>
  begin
    credit[s] := limit[s] - 1;
    loaded[s] := limit[s] = BUFFER;
    reload_pending[s] := false;
    grant_word(s);
  end;

end;

-- PHY takes the output buffer's oldest word

rule "send"
  output_count > 0 & link_count < LINK_DEPTH
==>
begin
  link[link_count] := output[0];
  link_count := link_count + 1;
  for i : 0..OUTPUT_DEPTH-2 do
    output[i] := output[i + 1];
  end;
  undefine output[OUTPUT_DEPTH-1];
  output_count := output_count - 1;
end;

-- Word reaches the receive buffer

rule "arrive"
  link_count > 0
==>
var
  word : word_t;
begin
  word := link[0];
  for i : 0..LINK_DEPTH-2 do
    link[i] := link[i + 1];
  end;
  undefine link[LINK_DEPTH-1];
  link_count := link_count - 1;

  if word.restart then
    assert word.sequence = 0 "sequence does not restart at 0";
  else
    assert word.sequence = expected[word.stream] "word out of sequence";
  end;
  expected[word.stream] := (word.sequence + 1) % SEQUENCE_MOD;

  assert held[word.stream] < BUFFER "receive buffer overflow";
  held[word.stream] := held[word.stream] + 1;
  if word.old then
    held_old[word.stream] := held_old[word.stream] + 1;
  end;
end;

-- Reset of LMX alone: the PHY, the link and the receive buffer keep their
-- words, and a return in the crd_inc register is lost

rule "reset"
  true
==>
begin
  for s : stream_t do
    enabled[s]     := false;
    limit[s]       := 0;
    credit[s]      := 0;
    sequence[s]    := 0;
    restart[s]     := true;
    loaded[s]      := false;
    held_old[s]    := held[s];
    returns_old[s] := returns_old[s] + returns[s];
    returns[s]     := 0;
    registered[s]  := false;
    undefine registered_old[s];
    reload_pending[s] := false;
  end;
  undefine output;
  output_count := 0;
  for i : 0..LINK_DEPTH-1 do
    if i < link_count then
      link[i].old := true;
    end;
  end;
end;

-- Properties

invariant "no credit leak"
  forall s : stream_t do
    loaded[s] -> credit[s] + outstanding(s) >= BUFFER
  end;

invariant "credit within the limit"
  forall s : stream_t do
    credit[s] <= limit[s]
  end;

liveness "full credit can return"
  forall s : stream_t do
    credit[s] = BUFFER
  end;
