const
  WORDS: 2;                    -- words in a record and in a host read

  -- setting one of these false removes that rule from the design
  GRANT_BEFORE_START: true;    -- the capture writes only after it has seen its grant
  PREEMPT: true;               -- an arming capture ends a host read at once
  RESET_CAPTURE: true;         -- an SDRAM reset also resets the capture side of the handshake
  ABORT_ON_RESET: true;        -- a read cut by an SDRAM reset is padded and ended

type
  Index: 0..WORDS;
  Slot: 0..WORDS-1;
  Content: enum { EMPTY, RECORD0, RECORD1, LOST };
  Owner: enum { NOBODY, CAPTURE, HOST };
  CaptureState: enum { CAPTURE_IDLE, CAPTURE_WAIT, CAPTURE_ARMED, CAPTURE_WRITING, CAPTURE_DONE, CAPTURE_ABORTED };
  ReadState: enum { READ_IDLE, READ_WAIT, READ_PAD };
  Status: enum { OK, BUSY, ABORTED };

var
  -- capture in clk_proc
  capture: CaptureState;
  record_id: 0..1;
  capture_sent: Index;
  arm_request: boolean;        -- level to clk_sdram
  grant_seen: boolean;         -- grant as synchronized into clk_proc
  capture_word_full: boolean;  -- one-word crossing to clk_sdram
  capture_word: Slot;
  capture_word_id: 0..1;

  -- arbiter and controller in clk_sdram
  sdram_running: boolean;
  sdram_reset: boolean;
  owner: Owner;
  grant: boolean;
  memory: array [Slot] of Content;
  reader_left: Index;
  reader_tag: 0..1;
  reader_next: Slot;

  -- bridge in clk_usb
  bridge: ReadState;
  tag: 0..1;
  read_request: boolean;
  read_request_tag: 0..1;
  view_reset: boolean;
  received: Index;
  real_words: Index;
  snapshot: array [Slot] of Content;     -- ghost: memory when the read was granted
  snapshot_valid: boolean;
  pad_status: Status;

  -- crossing back to clk_usb
  word_full: boolean;
  word_tag: 0..1;
  word_content: Content;
  word_slot: Slot;
  answer_full: boolean;
  answer_tag: 0..1;
  answer_status: Status;

-- FUNCTIONS

function record_content(id: 0..1): Content;
begin
  if id = 0 then return RECORD0; else return RECORD1; end;
end;

procedure end_read();
begin
  bridge := READ_IDLE;
  read_request := false;
  undefine read_request_tag;
  received := 0;
  real_words := 0;
  undefine snapshot;
  snapshot_valid := false;
  undefine pad_status;
end;

procedure stop_reader();
begin
  reader_left := 0;
  undefine reader_tag;
  undefine reader_next;
end;

-- START

startstate
begin
  capture := CAPTURE_IDLE;
  record_id := 0;
  capture_sent := 0;
  arm_request := false;
  grant_seen := false;
  capture_word_full := false;
  undefine capture_word;
  undefine capture_word_id;

  sdram_running := true;
  sdram_reset := false;
  owner := NOBODY;
  grant := false;
  for i: Slot do memory[i] := EMPTY; end;
  reader_left := 0;
  undefine reader_tag;
  undefine reader_next;

  bridge := READ_IDLE;
  tag := 0;
  read_request := false;
  undefine read_request_tag;
  view_reset := false;
  received := 0;
  real_words := 0;
  undefine snapshot;
  snapshot_valid := false;
  undefine pad_status;

  word_full := false;
  undefine word_tag;
  undefine word_content;
  undefine word_slot;
  answer_full := false;
  undefine answer_tag;
  undefine answer_status;
end;

-- CAPTURE

rule "capture is armed"
  (capture = CAPTURE_IDLE | capture = CAPTURE_DONE | capture = CAPTURE_ABORTED) & !grant_seen
==>
begin
  capture := CAPTURE_WAIT;
  arm_request := true;
  capture_sent := 0;
end;

rule "capture sees its grant"
  capture = CAPTURE_WAIT & !grant_seen & grant
==>
begin
  grant_seen := true;
  capture := CAPTURE_ARMED;
end;

rule "capture reaches its start index"
  capture = CAPTURE_ARMED | (!GRANT_BEFORE_START & capture = CAPTURE_WAIT)
==>
begin
  capture := CAPTURE_WRITING;
  record_id := 1 - record_id;
end;

rule "capture sends a word"
  capture = CAPTURE_WRITING & capture_sent < WORDS & !capture_word_full
==>
begin
  capture_word_full := true;
  capture_word := capture_sent;
  capture_word_id := record_id;
  capture_sent := capture_sent + 1;
end;

rule "capture finishes"
  capture = CAPTURE_WRITING & capture_sent = WORDS & !capture_word_full
==>
begin
  capture := CAPTURE_DONE;
  arm_request := false;
end;

rule "capture loses its grant"
  (capture = CAPTURE_ARMED | capture = CAPTURE_WRITING) & grant_seen & !grant
==>
begin
  capture := CAPTURE_ABORTED;
  arm_request := false;
  grant_seen := false;
end;

rule "capture sees the grant withdrawn"
  grant_seen & !grant & !(capture = CAPTURE_ARMED | capture = CAPTURE_WRITING)
==>
begin
  grant_seen := false;
end;

-- ARBITER AND CONTROLLER

rule "arbiter grants the capture"
  sdram_running & !sdram_reset & arm_request & !grant
  & (owner = NOBODY | (PREEMPT & owner = HOST & !answer_full))
==>
begin
  if owner = HOST then
    answer_full := true;                   -- the read ends early, busy
    answer_tag := reader_tag;
    answer_status := BUSY;
    stop_reader();
  end;
  owner := CAPTURE;
  grant := true;
end;

rule "arbiter takes the SDRAM back"
  sdram_running & !sdram_reset & owner = CAPTURE & !arm_request
==>
begin
  owner := NOBODY;
  grant := false;
end;

rule "controller writes a capture word"
  sdram_running & !sdram_reset & capture_word_full
==>
begin
  assert owner = CAPTURE "capture word without ownership";
  memory[capture_word] := record_content(capture_word_id);
  capture_word_full := false;
  undefine capture_word;
  undefine capture_word_id;
end;

rule "arbiter answers a host read"
  sdram_running & !sdram_reset & read_request & reader_left = 0 & owner != HOST & !answer_full
==>
begin
  if owner = CAPTURE | arm_request then
    answer_full := true;
    answer_tag := read_request_tag;
    answer_status := BUSY;
  else
    owner := HOST;
    reader_left := WORDS;
    reader_tag := read_request_tag;
    reader_next := 0;
    snapshot := memory;
    snapshot_valid := true;
  end;
end;

rule "reader abandons a withdrawn read"
  sdram_running & !sdram_reset & owner = HOST & reader_left > 0 & !(read_request & read_request_tag = reader_tag)
==>
begin
  owner := NOBODY;
  stop_reader();
end;

rule "reader sends a word"
  sdram_running & !sdram_reset & owner = HOST & reader_left > 0 & !word_full
  & read_request & read_request_tag = reader_tag
==>
begin
  word_full := true;
  word_tag := reader_tag;
  word_content := memory[reader_next];
  word_slot := reader_next;
  reader_left := reader_left - 1;
  if reader_left = 0 then
    owner := NOBODY;
    answer_full := true;
    answer_tag := reader_tag;
    answer_status := OK;
    undefine reader_tag;
    undefine reader_next;
  else
    reader_next := reader_next + 1;
  end;
end;

-- Loss of the PLL stops refresh, so the SDRAM contents are gone after it.
rule "SDRAM domain reset"
  !sdram_reset
==>
begin
  sdram_reset := true;
  view_reset := true;
  owner := NOBODY;
  grant := false;
  if RESET_CAPTURE then
    if capture = CAPTURE_WAIT | capture = CAPTURE_ARMED | capture = CAPTURE_WRITING then
      capture := CAPTURE_ABORTED;
    end;
    arm_request := false;
    grant_seen := false;
  end;
  stop_reader();
  for i: Slot do memory[i] := LOST; end;
  capture_word_full := false;
  undefine capture_word;
  undefine capture_word_id;
  word_full := false;
  undefine word_tag;
  undefine word_content;
  undefine word_slot;
  answer_full := false;
  undefine answer_tag;
  undefine answer_status;
end;

rule "SDRAM clock stops"
  sdram_running
==>
begin
  sdram_running := false;
end;

rule "SDRAM clock starts"
  !sdram_running
==>
begin
  sdram_running := true;
end;

rule "SDRAM reset released"
  sdram_reset & sdram_running & !(ABORT_ON_RESET & read_request & view_reset)
==>
begin
  sdram_reset := false;
end;

-- BRIDGE

rule "bridge refuses an SDRAM read in reset"
  bridge = READ_IDLE & view_reset
==>
begin
  end_read();
end;

rule "host sends an SDRAM read"
  bridge = READ_IDLE & !view_reset & !answer_full & !word_full
==>
begin
  tag := 1 - tag;
  read_request := true;
  read_request_tag := tag;
  bridge := READ_WAIT;
end;

rule "bridge takes a word"
  word_full
==>
begin
  if bridge = READ_WAIT & word_tag = tag then
    assert snapshot_valid "word before a grant";
    assert word_content = snapshot[word_slot] "SDRAM changed under a host read";
    assert word_slot = received "word out of order";
    received := received + 1;
    real_words := real_words + 1;
  end;
  word_full := false;
  undefine word_tag;
  undefine word_content;
  undefine word_slot;
end;

rule "bridge takes an answer"
  answer_full & !word_full
==>
begin
  if bridge = READ_WAIT & answer_tag = tag then
    if answer_status = OK then
      assert received = WORDS "ok read with missing words";
      end_read();
    elsif received = 0 then
      end_read();                          -- busy, no data
    else
      pad_status := answer_status;
      bridge := READ_PAD;
      read_request := false;
    end;
  end;
  answer_full := false;
  undefine answer_tag;
  undefine answer_status;
end;

rule "bridge sees the SDRAM fall"
  ABORT_ON_RESET & bridge = READ_WAIT & view_reset
==>
begin
  pad_status := ABORTED;
  bridge := READ_PAD;
  read_request := false;
end;

rule "bridge pads and ends a read"
  bridge = READ_PAD
==>
begin
  end_read();
end;

rule "bridge sees the SDRAM state"
  view_reset & !sdram_reset
==>
begin
  view_reset := false;
end;

-- PROPERTIES

invariant "one owner"
  !(owner = HOST & grant);

invariant "a finished capture holds its record"
  capture = CAPTURE_DONE
  -> ((memory[0] = record_content(record_id) & memory[1] = record_content(record_id)) | memory[0] = LOST);

liveness "every host read ends"
  bridge = READ_IDLE;

liveness "every armed capture ends"
  capture != CAPTURE_WAIT & capture != CAPTURE_ARMED & capture != CAPTURE_WRITING;
