-- Cloquet-MQE block and ring-access messages

const
  TRACKER_SLOTS: 2;
  ENTRY_BEATS: 2;
  MAC_SEQUENCES: 2;
  SEQUENCE_LIMIT: 2;

  -- reset values of the synchronizers
  REQUEST_SEEN_RESET: true;
  ACK_SEEN_RESET: true;
  CORE_RESET_SEEN_RESET: true;

type
  slot_t: 0..TRACKER_SLOTS-1;
  position_t: 0..ENTRY_BEATS-1;
  count_t: 0..ENTRY_BEATS;
  sequence_t: 0..SEQUENCE_LIMIT;
  outstanding_t: 0..TRACKER_SLOTS+1;

  block_shape_t: enum { SHAPE_HEADER_ONLY, SHAPE_BAD_COUNT, SHAPE_ONE, SHAPE_TWO, SHAPE_SHORT, SHAPE_LONG };
  nibble_t: enum { NIBBLE_UNUSED, NIBBLE_PENDING, NIBBLE_KNOWN };
  header_status_t: enum { ST_ACCEPTED, ST_UNARMED, ST_GAP, ST_REPLAY, ST_BAD_COUNT, ST_HEADER_ONLY };
  command_t: enum { CMD_WRITE, CMD_READ };
  answer_t: enum { ANSWER_NONE, ANSWER_DONE, ANSWER_ERROR };
  rx_t: enum { RX_IDLE, RX_BODY, RX_LAST, RX_EXTRA };
  track_t: enum { TRACK_IDLE, TRACK_BODY, TRACK_LAST, TRACK_SKIP };
  handshake_t: enum { HS_IDLE, HS_REQUEST, HS_RELEASE };
  core_access_t: enum { CORE_IDLE, CORE_PENDING, CORE_ACK };

  mac_block_t: record
    active: boolean;
    sequence: sequence_t;
    count: count_t;
    beats: count_t;
    sent: count_t;
  end;

  block_t: record
    open: boolean;
    slot: slot_t;
    steer: boolean;
    count: count_t;
    position: count_t;
  end;

  write_back_t: record
    valid: boolean;
    expected: sequence_t;
    accepted: boolean;
  end;

  -- rank is the number of older blocks still waiting for an acknowledgement
  slot_record_t: record
    used: boolean;
    rank: outstanding_t;
    closed: boolean;
    nibble: array[position_t] of nibble_t;
  end;

var
  core_reset: boolean;
  ring_reset: boolean;
  draining: boolean;

  -- MAC
  mac: mac_block_t;
  outstanding: outstanding_t;

  -- top pipeline and tracker, slot 0 oldest
  expecting_header: boolean;
  block: block_t;
  write_back: write_back_t;
  tracker: array[slot_t] of slot_record_t;
  tracker_count: 0..TRACKER_SLOTS;

  -- session tables
  expected: sequence_t;
  armed: boolean;

  -- ring input and ring side of the node
  rx: rx_t;
  track: track_t;
  frame_busy: boolean;
  hold: command_t;
  request: boolean;
  handshake: handshake_t;
  ack_seen: boolean;
  core_reset_seen: boolean;

  -- core side of the node
  core_access: core_access_t;
  acknowledge: boolean;
  request_seen: boolean;

  -- serial reference
  reference_expected: sequence_t;
  applied: boolean;
  answer: answer_t;

function judge(sequence: sequence_t; state: sequence_t): header_status_t;
begin
  if sequence = state then
    return ST_ACCEPTED;
  elsif sequence > state then
    return ST_GAP;
  else
    return ST_REPLAY;
  endif;
end;

procedure clear_block();
begin
  undefine block;
  block.open := false;
end;

procedure clear_write_back();
begin
  undefine write_back;
  write_back.valid := false;
end;

procedure clear_slot(slot: slot_t);
begin
  undefine tracker[slot];
  tracker[slot].used := false;
end;

-- Record a ring answer for the frame in the hold registers. An error does
-- not prove that the access never took place, because a core reset can drop
-- the acknowledge before the ring side has seen it.
procedure give_answer(result: answer_t);
begin
  assert answer = ANSWER_NONE "frame answered twice";
  if result = ANSWER_DONE then
    assert applied "done without the access";
  endif;
  answer := result;
end;

-- A busy frame never reached the hold registers and always answers error.
procedure refuse_frame();
begin
  if !frame_busy then
    give_answer(ANSWER_ERROR);
  endif;
  undefine frame_busy;
end;

-- Raising or dropping the request waits for the core side to have sampled
-- its last level. The core clock is about eleven times faster than the ring
-- clock, so this holds in silicon and the model only orders the two steps.
function request_may_change(): boolean;
begin
  return core_reset | request_seen = request;
end;

-- A frame of exact length starts its access in the cycle after byte 12.
function starts_access(): boolean;
begin
  return track = TRACK_LAST & !frame_busy & !core_reset_seen;
end;

function rx_step_legal(next: rx_t; command: command_t): boolean;
begin
  switch rx
  case RX_IDLE:
    return next = RX_IDLE & command = CMD_WRITE | next = RX_BODY & !draining;
  case RX_BODY:
    return (next = RX_LAST | next = RX_IDLE) & command = CMD_WRITE;
  case RX_LAST:
    return (next = RX_IDLE | next = RX_EXTRA) & command = CMD_WRITE;
  case RX_EXTRA:
    return next = RX_IDLE & command = CMD_WRITE;
  endswitch;
end;

-- Find whether this edge moves the request
function request_moves(next: rx_t): boolean;
begin
  if ring_reset then
    return false;
  elsif handshake = HS_REQUEST then
    return ack_seen | core_reset_seen;
  else
    return next = RX_IDLE & starts_access();
  endif;
end;

function ring_edge_allowed(next: rx_t; command: command_t): boolean;
begin
  return rx_step_legal(next, command) & (!request_moves(next) | request_may_change());
end;

procedure start_frame(command: command_t; busy: boolean);
begin
  frame_busy := busy;

  -- a frame that finds the node busy leaves the hold registers alone
  if !frame_busy then
    assert core_access != CORE_PENDING "hold registers changed under an access";
    hold := command;
    applied := false;
    answer := ANSWER_NONE;
  endif;
  track := TRACK_BODY;
end;

function oldest_complete(): boolean;
begin
  if !tracker[0].used | !tracker[0].closed then
    return false;
  endif;
  for position: position_t do
    if tracker[0].nibble[position] = NIBBLE_PENDING then
      return false;
    endif;
  endfor;
  return true;
end;

procedure take_header(last: boolean);
var
  slot: slot_t;
  status: header_status_t;
begin
  assert !block.open "header inside an open block";
  slot := tracker_count;
  tracker_count := tracker_count + 1;
  tracker[slot].used := true;
  tracker[slot].rank := outstanding;
  tracker[slot].closed := last;
  for position: position_t do
    tracker[slot].nibble[position] := NIBBLE_UNUSED;
  endfor;
  outstanding := outstanding + 1;

  -- judge the header
  if last then
    status := ST_HEADER_ONLY;
  elsif mac.count = 0 then
    status := ST_BAD_COUNT;
  elsif !armed then
    status := ST_UNARMED;
  else
    status := judge(mac.sequence, expected);
    assert status = judge(mac.sequence, reference_expected) "header judged against a sequence other than the accepted blocks give";
    write_back.valid := true;
    write_back.accepted := status = ST_ACCEPTED;
    if status = ST_ACCEPTED then
      write_back.expected := expected + 1;
    else
      write_back.expected := expected;
    endif;
  endif;

  -- open the block for its entries
  if !last then
    block.open := true;
    block.slot := slot;
    block.steer := status = ST_ACCEPTED;
    block.count := mac.count;
    block.position := 0;
  endif;
end;

procedure take_entry(last: boolean);
var
  slot: slot_t;
  position: count_t;
begin
  assert block.open "entry without an open block";
  slot := block.slot;
  position := block.position;

  -- steer or drain
  if position < ENTRY_BEATS then
    if block.steer & position < block.count then
      tracker[slot].nibble[position] := NIBBLE_PENDING;
    else
      tracker[slot].nibble[position] := NIBBLE_KNOWN;
    endif;
    block.position := position + 1;
  endif;

  -- close the block, marking a short block's missing nibbles absent
  if last then
    if block.steer then
      for missing: position_t do
        if missing > position & missing < block.count then
          tracker[slot].nibble[missing] := NIBBLE_KNOWN;
        endif;
      endfor;
    endif;
    tracker[slot].closed := true;
    clear_block();
  endif;
end;

function quiescent(): boolean;
begin
  return !core_reset & !ring_reset & !mac.active & outstanding = 0
       & expecting_header & !block.open & !write_back.valid & tracker_count = 0
       & rx = RX_IDLE & track = TRACK_IDLE
       & handshake = HS_IDLE & !request & core_access = CORE_IDLE & !acknowledge;
end;

startstate "power up"
begin
  core_reset := false;
  ring_reset := false;
  draining := false;

  undefine mac;
  mac.active := false;
  outstanding := 0;

  expecting_header := true;
  clear_block();
  clear_write_back();
  for slot: slot_t do
    clear_slot(slot);
  endfor;
  tracker_count := 0;

  -- the session state is undefined until a ring write arms it
  undefine expected;
  armed := false;

  rx := RX_IDLE;
  track := TRACK_IDLE;
  undefine frame_busy;
  undefine hold;
  request := false;
  handshake := HS_IDLE;
  ack_seen := false;
  core_reset_seen := false;

  core_access := CORE_IDLE;
  acknowledge := false;
  request_seen := false;

  undefine reference_expected;
  applied := false;
  answer := ANSWER_NONE;
end;

-- MAC

-- header-only and bad-count blocks are never judged by sequence
ruleset shape: block_shape_t; sequence: 0..MAC_SEQUENCES-1 do
  rule "MAC starts a block"
    !draining & !mac.active & (sequence = 0 | shape != SHAPE_HEADER_ONLY & shape != SHAPE_BAD_COUNT)
  ==>
  begin
    mac.active := true;
    mac.sent := 0;
    switch shape
    case SHAPE_HEADER_ONLY:
      mac.beats := 0;
    case SHAPE_BAD_COUNT:
      mac.count := 0;
      mac.beats := 1;
    case SHAPE_ONE:
      mac.sequence := sequence;
      mac.count := 1;
      mac.beats := 1;
    case SHAPE_TWO:
      mac.sequence := sequence;
      mac.count := 2;
      mac.beats := 2;
    case SHAPE_SHORT:
      mac.sequence := sequence;
      mac.count := 2;
      mac.beats := 1;
    case SHAPE_LONG:
      mac.sequence := sequence;
      mac.count := 1;
      mac.beats := 2;
    endswitch;
  end;
endruleset;

rule "MAC takes an acknowledgement"
  !core_reset & oldest_complete()
==>
begin
  assert outstanding > 0 "acknowledgement without a block";
  assert tracker[0].rank = 0 "acknowledgement out of block order";
  outstanding := outstanding - 1;

  -- shift the tracker and the younger blocks' ranks
  for slot: slot_t do
    if slot < TRACKER_SLOTS - 1 then
      tracker[slot] := tracker[slot + 1];
      if tracker[slot].used then
        tracker[slot].rank := tracker[slot].rank - 1;
      endif;
    endif;
  endfor;
  clear_slot(TRACKER_SLOTS - 1);
  tracker_count := tracker_count - 1;
  if block.open then
    block.slot := block.slot - 1;
  endif;
end;

-- Top ingest and cycle 1

-- A header reads the session state only while no header is in cycle 2,
-- which the beat spacing guarantees in silicon. A header also waits for a
-- free tracker slot, holding ingest.
rule "ingest takes a beat"
  mac.active & !core_reset
  & (!expecting_header | mac.sent != 0 | tracker_count < TRACKER_SLOTS & !write_back.valid)
==>
var
  first: boolean;
  last: boolean;
begin
  first := mac.sent = 0;
  last := mac.sent = mac.beats;

  -- frame the beat, dropping entry beats while a header is expected
  if expecting_header then
    if first then
      take_header(last);
    endif;
  else
    take_entry(last);
  endif;
  expecting_header := expecting_header & !first | last;

  -- advance the MAC
  if last then
    undefine mac;
    mac.active := false;
  else
    mac.sent := mac.sent + 1;
  endif;
end;

-- Top cycle 2 and slices

rule "cycle 2 writes the session state back"
  !core_reset & write_back.valid
==>
begin
  expected := write_back.expected;
  if write_back.accepted then
    reference_expected := reference_expected + 1;
  endif;
  assert expected = reference_expected "expected sequence differs from the accepted blocks";
  clear_write_back();
end;

ruleset slot: slot_t; position: position_t do
  rule "slice returns a status"
    !core_reset & tracker[slot].used & tracker[slot].nibble[position] = NIBBLE_PENDING
  ==>
  begin
    tracker[slot].nibble[position] := NIBBLE_KNOWN;
  end;
endruleset;

-- Core side of the ring node

rule "core side samples the request"
  !core_reset
==>
var
  rising: boolean;
begin
  rising := request & !request_seen;
  request_seen := request;

  -- start on a rising edge only
  if rising then
    assert core_access = CORE_IDLE "request while an access is under way";
    core_access := CORE_PENDING;
  endif;

  -- finish the handshake
  if core_access = CORE_ACK & !request then
    acknowledge := false;
    core_access := CORE_IDLE;
  endif;
end;

-- The access takes a cycle-1 slot while no header is in cycle 2, so it
-- never falls between a header's read and its write-back.
rule "core side accesses the session state"
  !core_reset & core_access = CORE_PENDING & !write_back.valid
==>
begin
  assert !applied "access applied twice";
  if hold = CMD_WRITE then
    expected := 0;
    armed := true;
    reference_expected := 0;
  endif;
  applied := true;
  acknowledge := true;
  core_access := CORE_ACK;
end;

-- Ring clock edge

-- Every ring-side register moves on one edge. The state machine acts on the
-- synchronizer outputs of the previous edge while the synchronizers sample.
ruleset next: rx_t; command: command_t do
  rule "ring clock edge"
    ring_edge_allowed(next, command)
  ==>
  var
    starting: boolean;
    busy: boolean;
  begin
    starting := rx = RX_IDLE & next = RX_BODY;
    busy := handshake != HS_IDLE;
    if !ring_reset then
      assert !(ack_seen & handshake = HS_IDLE) "acknowledge without a request";

      -- finish or drop the access
      if handshake = HS_REQUEST & ack_seen then
        give_answer(ANSWER_DONE);
        request := false;
        handshake := HS_RELEASE;
      elsif handshake = HS_REQUEST & core_reset_seen then
        give_answer(ANSWER_ERROR);
        request := false;
        handshake := HS_RELEASE;
      elsif handshake = HS_RELEASE & !ack_seen then
        handshake := HS_IDLE;
      endif;

      -- track the frame
      switch track
      case TRACK_IDLE:
        if starting then
          start_frame(command, busy);
        endif;
      case TRACK_BODY:
        if next = RX_LAST then
          track := TRACK_LAST;
        elsif next = RX_IDLE then
          refuse_frame();
          track := TRACK_IDLE;
        endif;
      case TRACK_LAST:
        if next = RX_EXTRA then
          refuse_frame();
          track := TRACK_SKIP;
        elsif starts_access() then
          assert handshake = HS_IDLE & !ack_seen "access started on a busy node";
          request := true;
          handshake := HS_REQUEST;
          undefine frame_busy;
          track := TRACK_IDLE;
        else
          refuse_frame();
          track := TRACK_IDLE;
        endif;
      case TRACK_SKIP:
        if next = RX_IDLE then
          track := TRACK_IDLE;
        endif;
      endswitch;

      -- sample the core side
      ack_seen := acknowledge;
      core_reset_seen := core_reset;
    endif;
    rx := next;
  end;
endruleset;

-- Resets

rule "core reset asserted"
  !draining & !core_reset
==>
begin
  core_reset := true;

  -- lose every block in flight
  outstanding := 0;
  expecting_header := true;
  clear_block();
  clear_write_back();
  for slot: slot_t do
    clear_slot(slot);
  endfor;
  tracker_count := 0;

  -- disarm, leaving stale sequence state that nothing may read
  armed := false;
  undefine expected;
  undefine reference_expected;

  -- clear the core side of the node
  core_access := CORE_IDLE;
  acknowledge := false;
  request_seen := REQUEST_SEEN_RESET;
end;

-- The minimum core reset lets the ring side see it through its synchronizer.
rule "core reset released"
  core_reset & core_reset_seen
==>
begin
  core_reset := false;
end;

rule "ring reset asserted"
  !draining & !ring_reset
==>
begin
  ring_reset := true;

  -- cut the frame and the access, keeping the hold registers
  undefine frame_busy;
  track := TRACK_SKIP;
  request := false;
  handshake := HS_RELEASE;
  ack_seen := ACK_SEEN_RESET;
  core_reset_seen := CORE_RESET_SEEN_RESET;
end;

-- The minimum ring reset of 4 ring cycles outlasts any access that the core
-- side has started, which takes a few core cycles.
rule "ring reset released"
  ring_reset & core_access != CORE_PENDING
==>
begin
  ring_reset := false;
end;

-- From here on the MAC and the ring finish what they have started, ack_ready
-- stays free to rise, and no reset is asserted.
rule "environment drains"
  !draining
==>
begin
  draining := true;
end;

-- Properties

liveness "every block acknowledged and every access answered"
  draining & quiescent();
