const
  HOST_TAGS: 4;
  CROSS_TAGS: 2;
  WINDOW: 2;                   -- host commands in flight
  CHANNEL: 2;                  -- command and response words in flight
  STREAM_WORDS: 2;
  FIFO_DEPTH: 2;

  -- setting one of these false removes that rule from the design
  REFUSE_DOWN: true;           -- refuse before the crossing while the domain is down
  CHECK_TAG: true;             -- drop answers whose crossing tag is not the outstanding one
  ABORT_ON_STOP: true;         -- finish and pad an access whose domain stops or resets
  RESET_BEFORE_UP: true;       -- a domain declared down is usable again only after a reset

type
  HostTag: 0..HOST_TAGS-1;
  CrossTag: 0..CROSS_TAGS-1;
  Bit: 0..1;
  Count: 0..STREAM_WORDS;
  Kind: enum { LOCAL_READ, WRITE, READ, STREAM };
  Status: enum { OK, REFUSED, ABORTED, TIMEOUT };
  Part: enum { HEADER, DATA, TRAILER };

  Command: record
    kind: Kind;
    tag: HostTag;
    value: Bit;                -- write data
  end;

  -- ghost names the command whose access produced a word; the bridge never reads it
  Message: record
    part: Part;
    tag: HostTag;
    status: Status;
    length: Count;
    value: Bit;
    ghost: HostTag;
    pad: boolean;
    local: boolean;
  end;

  Request: record
    valid: boolean;
    ctag: CrossTag;
    kind: Kind;
    value: Bit;
    ghost: HostTag;
  end;

  Answer: record
    ctag: CrossTag;
    value: Bit;
    ghost: HostTag;
  end;

  Word: record
    ctag: CrossTag;
    ghost: HostTag;
  end;

  BridgeState: enum { IDLE, WAIT_REGISTER, STREAM_DATA, STREAM_PAD, STREAM_END };

var
  -- host
  host_next: HostTag;
  host_queue: array [0..WINDOW-1] of Command;
  host_count: 0..WINDOW;
  host_known: boolean;         -- register value known to the host
  host_value: Bit;
  host_left: Count;            -- data words still due for the front command
  host_real: Count;            -- real words seen in the current stream
  host_padding: boolean;
  host_status: Status;
  host_in_data: boolean;
  host_in_trailer: boolean;

  -- channels through the bridge chip
  commands: array [0..CHANNEL-1] of Command;
  command_count: 0..CHANNEL;
  responses: array [0..CHANNEL-1] of Message;
  response_count: 0..CHANNEL;

  -- bridge in clk_usb
  bridge: BridgeState;
  current: Command;
  ctag: CrossTag;
  words_sent: Count;
  words_real: Count;
  final_status: Status;
  request: Request;
  view_running: boolean;       -- heartbeat seen
  view_reset: boolean;         -- rst_proc seen, set at once on assertion
  needs_reset: boolean;

  -- crossing back
  answer: Answer;
  answer_full: boolean;
  fifo: array [0..FIFO_DEPTH-1] of Word;
  fifo_count: 0..FIFO_DEPTH;

  -- domain in clk_proc
  running: boolean;
  in_reset: boolean;
  seen: Request;               -- request as held by the domain synchronizer
  last_valid: boolean;
  last_ctag: CrossTag;
  register: Bit;
  stream_left: Count;
  stream_ctag: CrossTag;
  stream_ghost: HostTag;

-- FUNCTIONS

procedure push_response(part: Part; status: Status; length: Count; value: Bit;
                        ghost: HostTag; pad: boolean; local: boolean);
begin
  assert response_count < CHANNEL "response channel overflow";
  responses[response_count].part := part;
  responses[response_count].tag := current.tag;
  responses[response_count].status := status;
  responses[response_count].length := length;
  if part = DATA & !pad & !local then
    responses[response_count].value := value;
    responses[response_count].ghost := ghost;
  end;
  responses[response_count].pad := pad;
  responses[response_count].local := local;
  response_count := response_count + 1;
end;

procedure pop_response();
begin
  for i: 0..CHANNEL-2 do
    responses[i] := responses[i+1];
  end;
  undefine responses[CHANNEL-1];
  response_count := response_count - 1;
end;

procedure pop_host();
begin
  for i: 0..WINDOW-2 do
    host_queue[i] := host_queue[i+1];
  end;
  undefine host_queue[WINDOW-1];
  host_count := host_count - 1;
  undefine host_status;
  host_in_data := false;
  host_in_trailer := false;
  host_real := 0;
  host_padding := false;
  host_left := 0;
end;

procedure pop_fifo();
begin
  for i: 0..FIFO_DEPTH-2 do
    fifo[i] := fifo[i+1];
  end;
  undefine fifo[FIFO_DEPTH-1];
  fifo_count := fifo_count - 1;
end;

procedure clear_fifo();
begin
  undefine fifo;
  fifo_count := 0;
end;

procedure withdraw();
begin
  request.valid := false;
  undefine request.ctag;
  undefine request.kind;
  undefine request.value;
  undefine request.ghost;
end;

procedure finish();
begin
  bridge := IDLE;
  undefine current;
  words_sent := 0;
  words_real := 0;
  undefine final_status;
end;

procedure reset_domain();
begin
  in_reset := true;
  view_reset := true;
  seen.valid := false;
  undefine seen.ctag;
  undefine seen.kind;
  undefine seen.value;
  undefine seen.ghost;
  last_valid := false;
  undefine last_ctag;
  stream_left := 0;
  undefine stream_ctag;
  undefine stream_ghost;
  clear_fifo();
  answer_full := false;
  undefine answer;
end;

-- An access ends early: a register access answers at once, a stream pads.
procedure cut_short(status: Status);
begin
  withdraw();
  if RESET_BEFORE_UP then
    needs_reset := true;
    if !in_reset then
      reset_domain();
    end;
  end;
  if bridge = WAIT_REGISTER then
    push_response(HEADER, status, 0, 0, 0, false, false);
    finish();
  else
    final_status := status;
    bridge := STREAM_PAD;
  end;
end;

function usable(): boolean;
begin
  return view_running & !view_reset & !needs_reset;
end;

function waiting(): boolean;
begin
  return bridge = WAIT_REGISTER | bridge = STREAM_DATA;
end;

-- START

startstate
begin
  host_next := 0;
  undefine host_queue;
  host_count := 0;
  host_known := true;
  host_value := 0;
  host_left := 0;
  host_real := 0;
  host_padding := false;
  undefine host_status;
  host_in_data := false;
  host_in_trailer := false;

  undefine commands;
  command_count := 0;
  undefine responses;
  response_count := 0;

  bridge := IDLE;
  undefine current;
  ctag := 0;
  words_sent := 0;
  words_real := 0;
  undefine final_status;
  request.valid := false;
  view_running := true;
  view_reset := false;
  needs_reset := false;

  undefine answer;
  answer_full := false;
  undefine fifo;
  fifo_count := 0;

  running := true;
  in_reset := false;
  seen.valid := false;
  last_valid := false;
  undefine last_ctag;
  register := 0;
  stream_left := 0;
  undefine stream_ctag;
  undefine stream_ghost;
end;

-- HOST

ruleset kind: Kind; value: Bit do
  rule "host sends a command"
    host_count < WINDOW & command_count < CHANNEL & (kind = WRITE | value = 0)
  ==>
  begin
    host_queue[host_count].kind := kind;
    host_queue[host_count].tag := host_next;
    if kind = WRITE then host_queue[host_count].value := value; end;
    host_count := host_count + 1;
    commands[command_count] := host_queue[host_count - 1];
    command_count := command_count + 1;
    host_next := (host_next + 1) % HOST_TAGS;
  end;
end;

rule "host takes a header"
  response_count > 0 & responses[0].part = HEADER
==>
var front: Command; message: Message;
begin
  message := responses[0];
  assert host_count > 0 "response without a command";
  assert !host_in_data & !host_in_trailer "header inside a response";
  front := host_queue[0];
  assert message.tag = front.tag "response out of command order";
  switch front.kind
  case LOCAL_READ:
    assert message.status = OK "local read not answered ok";
    assert message.length = 1 "local read length";
  case WRITE:
    assert message.length = 0 "write carries data";
    if message.status = OK then
      host_known := true;
      host_value := front.value;
    elsif message.status = ABORTED | message.status = TIMEOUT then
      host_known := false;
    end;
  case READ:
    assert (message.status = OK & message.length = 1) | (message.status != OK & message.length = 0)
      "read length";
  case STREAM:
    assert message.status = OK | message.status = REFUSED "stream header status";
    assert (message.status = OK & message.length = STREAM_WORDS) | (message.status != OK & message.length = 0)
      "stream length";
  end;
  pop_response();
  host_status := message.status;
  host_left := message.length;
  host_in_data := message.length > 0;
  host_in_trailer := front.kind = STREAM & message.status = OK & message.length = 0;
  if !host_in_data & !host_in_trailer then
    pop_host();
  end;
end;

rule "host takes a data word"
  response_count > 0 & responses[0].part = DATA
==>
var front: Command; message: Message;
begin
  message := responses[0];
  assert host_count > 0 & host_in_data "data word outside a response";
  front := host_queue[0];
  assert message.tag = front.tag "data word of another command";
  switch front.kind
  case LOCAL_READ:
    assert message.local "local read answered from the crossing";
  case READ:
    assert !message.pad & !message.local & message.ghost = front.tag "read answered by another access";
    assert !host_known | message.value = host_value "read returns a stale value";
  case STREAM:
    if message.pad then
      host_padding := true;
    else
      assert !host_padding "real word after padding";
      assert !message.local & message.ghost = front.tag "stream word of another access";
      host_real := host_real + 1;
    end;
  else
    error "data word for a write";
  end;
  pop_response();
  host_left := host_left - 1;
  if host_left = 0 then
    host_in_data := false;
    if front.kind = STREAM then
      host_in_trailer := true;
    else
      pop_host();
    end;
  end;
end;

rule "host takes a trailer"
  response_count > 0 & responses[0].part = TRAILER
==>
var message: Message;
begin
  message := responses[0];
  assert host_count > 0 & host_in_trailer "trailer outside a stream";
  assert message.tag = host_queue[0].tag "trailer of another command";
  assert message.length = host_real "trailer miscounts the real words";
  assert message.status = OK | message.status = ABORTED | message.status = TIMEOUT "trailer status";
  assert message.status != OK | host_real = STREAM_WORDS "ok stream with padding";
  pop_response();
  pop_host();
end;

-- BRIDGE COMMAND ENGINE

rule "bridge takes a command"
  bridge = IDLE & command_count > 0 & response_count < CHANNEL
==>
begin
  current := commands[0];
  for i: 0..CHANNEL-2 do
    commands[i] := commands[i+1];
  end;
  undefine commands[CHANNEL-1];
  command_count := command_count - 1;

  if current.kind = LOCAL_READ then
    push_response(HEADER, OK, 1, 0, 0, false, false);
    bridge := STREAM_END;                  -- one local word still to send
    final_status := OK;
  elsif REFUSE_DOWN & !usable() then
    push_response(HEADER, REFUSED, 0, 0, 0, false, false);
    finish();
  else
    ctag := (ctag + 1) % CROSS_TAGS;
    request.valid := true;
    request.ctag := ctag;
    request.kind := current.kind;
    if current.kind = WRITE then request.value := current.value; else undefine request.value; end;
    request.ghost := current.tag;
    if current.kind = STREAM then
      push_response(HEADER, OK, STREAM_WORDS, 0, 0, false, false);
      bridge := STREAM_DATA;
    else
      bridge := WAIT_REGISTER;
    end;
  end;
end;

rule "bridge sends the local word"
  bridge = STREAM_END & current.kind = LOCAL_READ & response_count < CHANNEL
==>
begin
  push_response(DATA, OK, 0, 0, 0, false, true);
  finish();
end;

function answer_late(): boolean;
begin
  return !((bridge = WAIT_REGISTER | bridge = STREAM_DATA) & answer.ctag = ctag);
end;

rule "bridge drops a late answer"
  answer_full & (bridge = IDLE | (CHECK_TAG & answer_late()))
==>
begin
  answer_full := false;
  undefine answer;
end;

rule "bridge takes a register answer"
  answer_full & bridge = WAIT_REGISTER & !(CHECK_TAG & answer_late()) & response_count = 0
==>
begin
  if current.kind = READ then
    push_response(HEADER, OK, 1, 0, 0, false, false);
    push_response(DATA, OK, 0, answer.value, answer.ghost, false, false);
  else
    push_response(HEADER, OK, 0, 0, 0, false, false);
  end;
  withdraw();
  answer_full := false;
  undefine answer;
  finish();
end;

rule "bridge takes the end of a stream"
  answer_full & bridge = STREAM_DATA & !(CHECK_TAG & answer_late()) & words_sent = STREAM_WORDS
==>
begin
  withdraw();
  answer_full := false;
  undefine answer;
  final_status := OK;
  bridge := STREAM_END;
end;

function word_late(): boolean;
begin
  return !(bridge = STREAM_DATA & fifo[0].ctag = ctag);
end;

rule "bridge drops a late stream word"
  fifo_count > 0 & (bridge = IDLE | (CHECK_TAG & word_late()))
==>
begin
  pop_fifo();
end;

rule "bridge takes a stream word"
  fifo_count > 0 & bridge = STREAM_DATA & !(CHECK_TAG & word_late()) & words_sent < STREAM_WORDS
  & response_count < CHANNEL
==>
begin
  push_response(DATA, OK, 0, 0, fifo[0].ghost, false, false);
  words_sent := words_sent + 1;
  words_real := words_real + 1;
  pop_fifo();
end;

rule "bridge pads a cut stream"
  bridge = STREAM_PAD & words_sent < STREAM_WORDS & response_count < CHANNEL
==>
begin
  push_response(DATA, OK, 0, 0, 0, true, false);
  words_sent := words_sent + 1;
end;

rule "bridge ends a cut stream"
  bridge = STREAM_PAD & words_sent = STREAM_WORDS
==>
begin
  bridge := STREAM_END;
end;

rule "bridge sends a trailer"
  bridge = STREAM_END & current.kind = STREAM & response_count < CHANNEL
==>
begin
  push_response(TRAILER, final_status, words_real, 0, 0, false, false);
  finish();
end;

rule "bridge sees its domain fall"
  ABORT_ON_STOP & waiting() & (!view_running | view_reset)
==>
begin
  cut_short(ABORTED);
end;

-- The answer bound only runs out while the domain makes no progress.
rule "bridge times out"
  ABORT_ON_STOP & waiting() & (!running | in_reset) & view_running & !view_reset
==>
begin
  cut_short(TIMEOUT);
end;

rule "bridge sees the domain state"
  view_running != running | (view_reset & !in_reset)
==>
begin
  view_running := running;
  if !in_reset & view_reset then
    view_reset := false;
    needs_reset := false;
  end;
end;

-- DOMAIN

rule "clock stops"
  running
==>
begin
  running := false;
end;

rule "clock starts"
  !running
==>
begin
  running := true;
end;

rule "reset asserted"
  !in_reset
==>
begin
  reset_domain();
end;

-- The bridge sees rst_proc at once and withdraws its request within a clk_usb
-- cycle, while the release takes two clk_proc cycles, so a request is never
-- still raised when the domain comes out of reset.
rule "reset released"
  in_reset & running & !(request.valid & view_reset)
==>
begin
  in_reset := false;
end;

rule "synchronizer follows the request"
  running & !in_reset & seen != request
==>
begin
  seen := request;
end;

rule "domain executes a request"
  running & !in_reset & seen.valid & !(last_valid & last_ctag = seen.ctag) & !answer_full & stream_left = 0
==>
begin
  assert waiting() & seen.ctag = ctag & request.valid "access executes after it was retired";
  last_valid := true;
  last_ctag := seen.ctag;
  switch seen.kind
  case WRITE:
    register := seen.value;
    answer.ctag := seen.ctag;
    answer.value := register;
    answer.ghost := seen.ghost;
    answer_full := true;
  case READ:
    answer.ctag := seen.ctag;
    answer.value := register;
    answer.ghost := seen.ghost;
    answer_full := true;
  case STREAM:
    stream_left := STREAM_WORDS;
    stream_ctag := seen.ctag;
    stream_ghost := seen.ghost;
  else
    error "local read in the crossing";
  end;
end;

rule "domain streams a word"
  running & !in_reset & stream_left > 0 & fifo_count < FIFO_DEPTH & (stream_left > 1 | !answer_full)
==>
begin
  fifo[fifo_count].ctag := stream_ctag;
  fifo[fifo_count].ghost := stream_ghost;
  fifo_count := fifo_count + 1;
  stream_left := stream_left - 1;
  if stream_left = 0 then
    answer.ctag := stream_ctag;
    undefine answer.value;
    undefine answer.ghost;
    answer_full := true;
    undefine stream_ctag;
    undefine stream_ghost;
  end;
end;

-- PROPERTIES

invariant "refused access inside the crossing"
  !(bridge = IDLE & request.valid);

liveness "every command is answered"
  host_count = 0;
