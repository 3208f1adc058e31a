-- Buffer swap of the two cross-spectral accumulators of one lane against the
-- lane transfer unit and a host spectrum burst.

const
  BINS: 2;
  AVERAGE: 2;                          -- kept frames per result
  DEPTH: 2;                            -- frames between the framer and the accumulator
  TAGS: 4;
  SEQS: 4;

  -- design choices, all true in the chosen design
  PLAN_AT_DECISION: true;              -- first, last and drop decided when keep arrives
  HOLD_ENABLED: true;                  -- host burst holds the completion of the lane
  ACK_WAITS_FOR_LAST: true;            -- hold acknowledged only with no completing frame in flight

type
  channel_t: 0..1;                     -- 0 = input channel A, 1 = output channel B
  buffer_t: 0..1;
  bin_t: 1..BINS;
  tag_t: 0..TAGS-1;
  seq_t: 0..SEQS-1;
  count_t: 0..AVERAGE;
  slot_t: 0..DEPTH-1;
  fill_t: 0..DEPTH;

  word_t: record
    frames: array[tag_t] of boolean;   -- frames summed into this word
    count: count_t;
  end;

  entry_t: record
    tag: tag_t;
    first: boolean;
    last: boolean;
  end;

  accumulator_t: record
    queue: array[slot_t] of entry_t;
    fill: fill_t;
    planned: count_t;                  -- kept frames planned into the open average
    result_planned: boolean;           -- a completing frame has been planned since reset
    restart_pending: boolean;          -- used only when planning at the bins
    busy: boolean;
    current: entry_t;
    position: bin_t;
    write_buffer: buffer_t;
    memory: array[buffer_t] of array[bin_t] of word_t;
    seq: seq_t;
    has_result: boolean;
    next_frame: tag_t;                 -- next frame the FFT delivers
    latest: word_t;                    -- newest completed average
  end;

  host_phase_t: enum { HOST_IDLE, HOST_WAIT, HOST_READ };

var
  acc: array[channel_t] of accumulator_t;
  next_tag: tag_t;                     -- next frame the framer issues
  hold: boolean;
  host_phase: host_phase_t;
  host_channel: channel_t;
  host_buffer: buffer_t;
  host_word: word_t;
  host_seq: seq_t;

-- FUNCTIONS

function outstanding(c: channel_t): fill_t;
begin
  return (next_tag + TAGS - acc[c].next_frame) % TAGS;
end;

function complete(w: word_t): boolean;
begin
  return w.count = AVERAGE;
end;

function last_in_flight(c: channel_t): boolean;
begin
  if acc[c].busy & acc[c].current.last then
    return true;
  end;
  for s: slot_t do
    if s < acc[c].fill & acc[c].queue[s].last then
      return true;
    end;
  end;
  return false;
end;

function acknowledged(c: channel_t): boolean;
begin
  return hold & (!ACK_WAITS_FOR_LAST | !last_in_flight(c));
end;

-- PLANNING
-- Returns false when the frame is dropped because it would complete a result while the
-- lane is held. The hold protects only a result that exists, or a host that asks before the
-- first result would hold the lane for ever.

function plan(c: channel_t; var e: entry_t): boolean;
begin
  if HOLD_ENABLED & hold & acc[c].result_planned & acc[c].planned = AVERAGE - 1 then
    return false;
  end;
  e.first := acc[c].planned = 0;
  acc[c].planned := acc[c].planned + 1;
  e.last := acc[c].planned = AVERAGE;
  if e.last then
    acc[c].planned := 0;
    acc[c].result_planned := true;
  end;
  return true;
end;

procedure push(c: channel_t; e: entry_t);
begin
  assert acc[c].fill < DEPTH "decision queue overflow";
  acc[c].queue[acc[c].fill] := e;
  acc[c].fill := acc[c].fill + 1;
end;

procedure pop(c: channel_t);
begin
  for s: slot_t do
    if s + 1 < acc[c].fill then
      acc[c].queue[s] := acc[c].queue[s + 1];
    end;
  end;
  acc[c].fill := acc[c].fill - 1;
  undefine acc[c].queue[acc[c].fill];
end;

procedure finish_frame(c: channel_t);
begin
  acc[c].busy := false;
  undefine acc[c].current;
  undefine acc[c].position;
  acc[c].next_frame := (acc[c].next_frame + 1) % TAGS;
end;

-- START

startstate
  for c: channel_t do
    undefine acc[c].queue;
    acc[c].fill := 0;
    acc[c].planned := 0;
    acc[c].result_planned := false;
    acc[c].restart_pending := false;
    acc[c].busy := false;
    undefine acc[c].current;
    undefine acc[c].position;
    acc[c].write_buffer := 0;
    for b: buffer_t do
      for k: bin_t do
        for t: tag_t do
          acc[c].memory[b][k].frames[t] := false;
        end;
        acc[c].memory[b][k].count := 0;
      end;
    end;
    acc[c].seq := 0;
    acc[c].has_result := false;
    acc[c].next_frame := 0;
    undefine acc[c].latest;
  end;
  next_tag := 0;
  hold := false;
  host_phase := HOST_IDLE;
  undefine host_channel;
  undefine host_buffer;
  undefine host_word;
  undefine host_seq;
end;

-- FRAMER
-- Both accumulators of the lane see every keep decision and restart in the same cycle.

ruleset keep: boolean do
  rule "keep decision"
    outstanding(0) < DEPTH & outstanding(1) < DEPTH
  ==>
  var e: entry_t;
  begin
    for c: channel_t do
      if keep then
        undefine e;
        e.tag := next_tag;
        if PLAN_AT_DECISION then
          if plan(c, e) then
            push(c, e);
          end;
        else
          e.first := false;
          e.last := false;
          push(c, e);
        end;
      end;
    end;
    next_tag := (next_tag + 1) % TAGS;
  end;
end;

rule "restart"
  true
==>
begin
  for c: channel_t do
    if PLAN_AT_DECISION then
      acc[c].planned := 0;
    else
      acc[c].restart_pending := true;
    end;
  end;
end;

-- FFT OUTPUT AND ACCUMULATION
-- Each channel delivers its frames on its own timing.

ruleset c: channel_t do
  rule "first bin"
    !acc[c].busy & outstanding(c) > 0
  ==>
  var e: entry_t;
  var kept: boolean;
  begin
    if acc[c].fill > 0 & acc[c].queue[0].tag = acc[c].next_frame then
      e := acc[c].queue[0];
      pop(c);
      kept := true;
      if !PLAN_AT_DECISION then
        if acc[c].restart_pending then
          acc[c].planned := 0;
          acc[c].restart_pending := false;
        end;
        kept := plan(c, e);
      end;
      if kept then
        acc[c].busy := true;
        acc[c].current := e;
        acc[c].position := 1;
      else
        finish_frame(c);
      end;
    else
      finish_frame(c);
    end;
  end;

  rule "bin"
    acc[c].busy
  ==>
  var b: buffer_t;
  var k: bin_t;
  begin
    b := acc[c].write_buffer;
    k := acc[c].position;
    assert !(host_phase = HOST_READ & host_channel = c & host_buffer = b)
      "write to a buffer under a host burst";
    if acc[c].current.first then
      for t: tag_t do
        acc[c].memory[b][k].frames[t] := false;
      end;
      acc[c].memory[b][k].count := 0;
    end;
    assert acc[c].memory[b][k].count < AVERAGE "more frames than the average";
    acc[c].memory[b][k].frames[acc[c].current.tag] := true;
    acc[c].memory[b][k].count := acc[c].memory[b][k].count + 1;

    if k < BINS then
      acc[c].position := k + 1;
    else
      if acc[c].current.last then
        for j: bin_t do
          assert complete(acc[c].memory[b][j]) "swap of an incomplete average";
          assert acc[c].memory[b][j] = acc[c].memory[b][1] "bins of one result differ";
        end;
        acc[c].latest := acc[c].memory[b][1];
        acc[c].write_buffer := 1 - b;
        acc[c].seq := (acc[c].seq + 1) % SEQS;
        acc[c].has_result := true;
      end;
      finish_frame(c);
    end;
  end;
end;

-- LANE TRANSFER
-- Reads one bin of both accumulators in one cycle and keeps the pair only if the sequence numbers agree.

ruleset k: bin_t do
  rule "transfer read"
    acc[0].has_result & acc[1].has_result
  ==>
  var input_word: word_t;
  var output_word: word_t;
  begin
    input_word := acc[0].memory[1 - acc[0].write_buffer][k];
    output_word := acc[1].memory[1 - acc[1].write_buffer][k];
    assert input_word = acc[0].latest & output_word = acc[1].latest "transfer read of a stale result";
    assert complete(input_word) & complete(output_word) "transfer read of a partial result";
    if acc[0].seq = acc[1].seq then
      assert input_word = output_word "channels of one result summed different frames";
    end;
  end;
end;

-- HOST SPECTRUM BURST

ruleset c: channel_t do
  rule "host request"
    host_phase = HOST_IDLE
  ==>
  begin
    host_channel := c;
    hold := HOLD_ENABLED;
    host_phase := HOST_WAIT;
  end;
end;

rule "host first bin"
  host_phase = HOST_WAIT & acc[host_channel].has_result
  & (!HOLD_ENABLED | acknowledged(host_channel))
==>
begin
  host_buffer := 1 - acc[host_channel].write_buffer;
  host_word := acc[host_channel].memory[host_buffer][1];
  host_seq := acc[host_channel].seq;
  assert host_word = acc[host_channel].latest & complete(host_word) "host read of a stale or partial result";
  host_phase := HOST_READ;
end;

rule "host last bin"
  host_phase = HOST_READ
==>
begin
  assert acc[host_channel].seq = host_seq "swap inside a host burst";
  assert acc[host_channel].memory[host_buffer][BINS] = host_word "host burst mixes two averages";
  hold := false;
  host_phase := HOST_IDLE;
  undefine host_channel;
  undefine host_buffer;
  undefine host_word;
  undefine host_seq;
end;

-- PROPERTIES

invariant "queue within its depth"
  forall c: channel_t do acc[c].fill <= outstanding(c) endforall;

liveness "host burst can finish"
  host_phase = HOST_IDLE;

liveness "lane results can pair"
  acc[0].has_result & acc[1].has_result & acc[0].seq = acc[1].seq
  & !acc[0].busy & !acc[1].busy;
