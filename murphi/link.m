-- Lane link protocol

const
  FRAMES: 3;
  TABLE: 2;
  INBOUND: 2;
  RETRY_LIMIT: 2;
  AWT_MAX: 2;
  TARGET_CREDIT: 2;
  CHANNEL: 3;
  -- keep RRDY credit across connections (bad-input check)
  STALE_CREDIT: false;
  -- send BREAK after a receive reset even with one unanswered
  DOUBLE_BREAK: false;
  -- wait for a BREAK reply without a timeout
  NO_BREAK_TIMEOUT: false;

type
  frame_id: 0..FRAMES - 1;
  frame_count: 0..FRAMES;
  awt_t: 0..AWT_MAX;

  kind_t: enum {
    M_OPEN, M_AIP, M_ACCEPT, M_REJ_RETRY, M_REJ_BLOCKED, M_REJ_PERMANENT,
    M_RRDY, M_DATA, M_FRAME, M_ACK, M_NAK, M_DONE, M_CLOSE, M_BREAK
  };

  -- arg is the arbitration wait time of an OPEN or the frame of DATA, ACK, NAK
  message_t: record
    kind: kind_t;
    arg: 0..FRAMES;
  end;

  channel_t: record
    count: 0..CHANNEL;
    slot: array [0..CHANNEL - 1] of message_t;
  end;

  status_t: enum {
    S_NONE, S_ACK, S_NAK, S_ACK_TIMEOUT, S_REJECT_PERMANENT,
    S_RETRIES_EXHAUSTED, S_ABORTED
  };

  answer_t: enum { A_NONE, A_ACK, A_NAK };

  lane_state_t: enum { L_IDLE, L_OPENING, L_CONN, L_CLOSING, L_BREAK_WAIT };

  target_state_t: enum {
    T_IDLE, T_ANSWER, T_OPENING, T_CONN, T_CLOSING, T_BREAK_WAIT
  };

  lane_t: record
    state: lane_state_t;
    awt: awt_t;
    retries: 0..RETRY_LIMIT;
    credit: 0..TARGET_CREDIT;
    taken: frame_count;
    next_tx: frame_count;
    table: array [0..TABLE - 1] of frame_id;
    pending: 0..TABLE;
    owe: answer_t;
    rrdy_out: 0..1;
    rx_full: boolean;
    sent_done: boolean;
    got_done: boolean;
    got_close: boolean;
    owe_accept: boolean;
    owe_break: boolean;
    resets: 0..1;
  end;

  target_t: record
    state: target_state_t;
    aip_sent: boolean;
    awt: awt_t;
    rrdy_out: 0..TARGET_CREDIT;
    expect: frame_count;
    owe: 0..TARGET_CREDIT;
    owe_frame: array [0..TARGET_CREDIT - 1] of frame_id;
    credit: 0..1;
    waiting: 0..INBOUND;
    ready: 0..INBOUND;
    unanswered: 0..1;
    sent_done: boolean;
    got_done: boolean;
    got_close: boolean;
    owe_break: boolean;
    breaks: 0..1;
  end;

var
  lane: lane_t;
  target: target_t;
  to_target: channel_t;
  to_lane: channel_t;
  status: array [frame_id] of status_t;
  reported: frame_count;
  delivered: array [frame_id] of boolean;

-- channels

procedure Send(var c: channel_t; k: kind_t);
begin
  assert c.count < CHANNEL "channel overflow";
  c.slot[c.count].kind := k;
  undefine c.slot[c.count].arg;
  c.count := c.count + 1;
end;

procedure SendArg(var c: channel_t; k: kind_t; a: frame_count);
begin
  assert c.count < CHANNEL "channel overflow";
  c.slot[c.count].kind := k;
  c.slot[c.count].arg := a;
  c.count := c.count + 1;
end;

procedure Pop(var c: channel_t);
begin
  for i := 0 to CHANNEL - 2 do
    if i + 1 < c.count then
      c.slot[i] := c.slot[i + 1];
    endif;
  endfor;
  c.count := c.count - 1;
  undefine c.slot[c.count];
end;

procedure Flush(var c: channel_t);
begin
  c.count := 0;
  undefine c.slot;
end;

-- frame status

procedure Report(f: frame_id; s: status_t);
begin
  assert status[f] = S_NONE "frame reported twice";
  assert f = reported "frame reported out of order";
  if s = S_ACK | s = S_NAK then
    assert delivered[f] "answer for a frame the target never received";
  endif;
  status[f] := s;
  reported := reported + 1;
end;

procedure ReportTable(s: status_t);
begin
  for i := 0 to TABLE - 1 do
    if i < lane.pending then
      Report(lane.table[i], s);
    endif;
  endfor;
  lane.pending := 0;
  undefine lane.table;
end;

procedure ReportQueue(s: status_t);
begin
  for f: frame_id do
    if f >= lane.next_tx & f < lane.taken then
      Report(f, s);
    endif;
  endfor;
  lane.next_tx := lane.taken;
end;

-- lane side

procedure LaneClear();
begin
  if !STALE_CREDIT then
    lane.credit := 0;
  endif;
  lane.rrdy_out := 0;
  lane.owe := A_NONE;
  lane.sent_done := false;
  lane.got_done := false;
  lane.got_close := false;
end;

procedure LaneConnect();
begin
  LaneClear();
  lane.state := L_CONN;
  lane.awt := 0;
  lane.retries := 0;
end;

procedure LaneRejected(k: kind_t);
begin
  if k = M_REJ_PERMANENT then
    cover "permanent reject" true;
    ReportQueue(S_REJECT_PERMANENT);
    lane.retries := 0;
    lane.awt := 0;
  elsif lane.retries + 1 = RETRY_LIMIT then
    cover "retries exhausted" true;
    ReportQueue(S_RETRIES_EXHAUSTED);
    lane.retries := 0;
    lane.awt := 0;
  else
    lane.retries := lane.retries + 1;
    -- pathway blocked keeps the wait time counting, retry restarts it
    if k = M_REJ_BLOCKED then
      if lane.awt < AWT_MAX then
        lane.awt := lane.awt + 1;
      endif;
    else
      lane.awt := 0;
    endif;
  endif;
  lane.state := L_IDLE;
end;

procedure LaneReceive(m: message_t; good: boolean);
begin
  switch lane.state
  case L_IDLE:
    if m.kind = M_OPEN then
      lane.owe_accept := true;
      LaneConnect();
    elsif m.kind = M_BREAK then
      cover "lane answers a BREAK outside a connection" true;
      lane.owe_break := true;
    else
      error "lane got a message it does not expect";
    endif;

  case L_OPENING:
    switch m.kind
    case M_AIP:
    case M_ACCEPT:
      LaneConnect();
    case M_REJ_RETRY, M_REJ_BLOCKED, M_REJ_PERMANENT:
      LaneRejected(m.kind);
    case M_BREAK:
      cover "BREAK ends an OPEN attempt" true;
      lane.state := L_IDLE;
      lane.owe_break := true;
    case M_OPEN:
      -- ties go to the target, whose SAS address is the higher
      if m.arg >= lane.awt then
        cover "lane loses an OPEN collision" true;
        lane.owe_accept := true;
        LaneConnect();
      else
        cover "lane wins an OPEN collision" true;
      endif;
    else
      error "lane got a message it does not expect";
    endswitch;

  case L_CONN:
    switch m.kind
    case M_RRDY:
      assert lane.credit < TARGET_CREDIT "more RRDY than the target grants";
      lane.credit := lane.credit + 1;
    case M_FRAME:
      assert lane.rrdy_out = 1 "frame received without RRDY";
      assert lane.owe = A_NONE "answer still owed";
      lane.rrdy_out := 0;
      if good then
        assert !lane.rx_full "receive buffer overrun";
        lane.rx_full := true;
        lane.owe := A_ACK;
      else
        lane.owe := A_NAK;
      endif;
    case M_ACK, M_NAK:
      assert lane.pending > 0 "ACK or NAK with no frame pending";
      assert m.arg = lane.table[0] "ACK or NAK for another frame";
      if m.kind = M_ACK then
        Report(lane.table[0], S_ACK);
      else
        Report(lane.table[0], S_NAK);
      endif;
      if lane.pending > 1 then
        lane.table[0] := lane.table[1];
      endif;
      lane.pending := lane.pending - 1;
      undefine lane.table[lane.pending];
    case M_DONE:
      assert !lane.got_done "DONE received twice";
      lane.got_done := true;
    case M_CLOSE:
      if lane.sent_done & lane.got_done then
        lane.got_close := true;
      else
        error "lane got a message it does not expect";
      endif;
    case M_BREAK:
      if lane.pending > 0 then
        cover "BREAK with frames awaiting ACK" true;
      endif;
      ReportTable(S_ACK_TIMEOUT);
      LaneClear();
      lane.state := L_IDLE;
      lane.owe_break := true;
    else
      error "lane got a message it does not expect";
    endswitch;

  case L_CLOSING:
    if m.kind = M_RRDY then
      cover "lane drops an RRDY after CLOSE" true;
    elsif m.kind = M_CLOSE then
      LaneClear();
      lane.state := L_IDLE;
    elsif m.kind = M_BREAK then
      LaneClear();
      lane.state := L_IDLE;
      lane.owe_break := true;
    else
      error "lane got a message it does not expect";
    endif;

  case L_BREAK_WAIT:
    -- drop everything up to the BREAK reply
    if m.kind = M_BREAK then
      lane.state := L_IDLE;
    else
      cover "lane drops a message after BREAK" true;
    endif;
  endswitch;
end;

-- target side

procedure TargetClear();
begin
  target.rrdy_out := 0;
  target.owe := 0;
  undefine target.owe_frame;
  target.credit := 0;
  target.unanswered := 0;
  target.sent_done := false;
  target.got_done := false;
  target.got_close := false;
  target.aip_sent := false;
  undefine target.awt;
end;

procedure TargetReceive(m: message_t);
begin
  switch target.state
  case T_IDLE:
    if m.kind = M_OPEN then
      target.state := T_ANSWER;
      target.aip_sent := false;
    elsif m.kind = M_BREAK then
      target.owe_break := true;
    else
      error "target got a message it does not expect";
    endif;

  case T_ANSWER:
    if m.kind = M_BREAK then
      TargetClear();
      target.state := T_IDLE;
      target.owe_break := true;
    else
      error "target got a message it does not expect";
    endif;

  case T_OPENING:
    switch m.kind
    case M_ACCEPT:
      TargetClear();
      target.state := T_CONN;
    case M_OPEN:
      if m.arg > target.awt then
        TargetClear();
        target.state := T_ANSWER;
      endif;
    case M_BREAK:
      TargetClear();
      target.state := T_IDLE;
      target.owe_break := true;
    else
      error "target got a message it does not expect";
    endswitch;

  case T_CONN:
    switch m.kind
    case M_DATA:
      assert target.rrdy_out > 0 "DATA frame sent without credit";
      assert m.arg >= target.expect "DATA frame duplicated or out of order";
      assert target.owe < TARGET_CREDIT "target answer queue overrun";
      delivered[m.arg] := true;
      target.expect := m.arg + 1;
      target.rrdy_out := target.rrdy_out - 1;
      target.owe_frame[target.owe] := m.arg;
      target.owe := target.owe + 1;
    case M_RRDY:
      assert target.credit = 0 "lane granted more than one RRDY";
      target.credit := 1;
    case M_ACK, M_NAK:
      assert target.unanswered > 0 "lane answered a frame never sent";
      target.unanswered := 0;
    case M_DONE:
      assert !target.got_done "DONE received twice";
      target.got_done := true;
    case M_CLOSE:
      if target.sent_done & target.got_done then
        target.got_close := true;
      else
        error "target got a message it does not expect";
      endif;
    case M_BREAK:
      TargetClear();
      target.state := T_IDLE;
      target.owe_break := true;
    else
      error "target got a message it does not expect";
    endswitch;

  case T_CLOSING:
    -- an RRDY can cross the DONE, so it is dropped
    if m.kind = M_RRDY then
      cover "target drops an RRDY after CLOSE" true;
    elsif m.kind = M_CLOSE then
      TargetClear();
      target.state := T_IDLE;
    elsif m.kind = M_BREAK then
      TargetClear();
      target.state := T_IDLE;
      target.owe_break := true;
    else
      error "target got a message it does not expect";
    endif;

  case T_BREAK_WAIT:
    if m.kind = M_BREAK then
      target.state := T_IDLE;
    endif;
  endswitch;
end;

function Settled(): boolean;
begin
  return reported = FRAMES
    & lane.state = L_IDLE & target.state = T_IDLE
    & to_target.count = 0 & to_lane.count = 0
    & target.waiting = 0 & target.ready = 0
    & !lane.owe_break & !target.owe_break;
end;

-- delivery

ruleset good: boolean do
  rule "lane receives"
    to_lane.count > 0
  ==>
  var m: message_t;
  begin
    m := to_lane.slot[0];
    Pop(to_lane);
    LaneReceive(m, good);
  end;
endruleset;

rule "target receives"
  to_target.count > 0
==>
var m: message_t;
begin
  m := to_target.slot[0];
  Pop(to_target);
  TargetReceive(m);
end;

-- lane transmit

rule "lane sends BREAK"
  lane.owe_break & to_target.count < CHANNEL
==>
begin
  Send(to_target, M_BREAK);
  lane.owe_break := false;
end;

rule "lane accepts OPEN"
  lane.owe_accept & to_target.count < CHANNEL
==>
begin
  Send(to_target, M_ACCEPT);
  lane.owe_accept := false;
end;

rule "lane opens"
  lane.state = L_IDLE & lane.next_tx < lane.taken & !lane.owe_break
  & to_target.count < CHANNEL
==>
begin
  SendArg(to_target, M_OPEN, lane.awt);
  lane.state := L_OPENING;
end;

rule "lane grants RRDY"
  lane.state = L_CONN & !lane.owe_accept & lane.rrdy_out = 0
  & !lane.rx_full & lane.owe = A_NONE & !lane.got_done
  & to_target.count < CHANNEL
==>
begin
  Send(to_target, M_RRDY);
  lane.rrdy_out := 1;
end;

rule "lane sends DATA"
  lane.state = L_CONN & !lane.owe_accept & !lane.sent_done
  & lane.credit > 0 & lane.next_tx < lane.taken & lane.pending < TABLE
  & to_target.count < CHANNEL
==>
begin
  SendArg(to_target, M_DATA, lane.next_tx);
  lane.table[lane.pending] := lane.next_tx;
  lane.pending := lane.pending + 1;
  lane.next_tx := lane.next_tx + 1;
  lane.credit := lane.credit - 1;
end;

rule "lane answers frame"
  lane.state = L_CONN & lane.owe != A_NONE & to_target.count < CHANNEL
==>
begin
  if lane.owe = A_ACK then
    Send(to_target, M_ACK);
  else
    Send(to_target, M_NAK);
  endif;
  lane.owe := A_NONE;
end;

rule "lane sends DONE"
  lane.state = L_CONN & !lane.owe_accept & !lane.sent_done
  & lane.pending = 0 & lane.next_tx = lane.taken & lane.owe = A_NONE
  & to_target.count < CHANNEL
==>
begin
  Send(to_target, M_DONE);
  lane.sent_done := true;
end;

rule "lane sends CLOSE"
  lane.state = L_CONN & lane.sent_done & lane.got_done & lane.owe = A_NONE
  & to_target.count < CHANNEL
==>
begin
  Send(to_target, M_CLOSE);
  if lane.got_close then
    LaneClear();
    lane.state := L_IDLE;
  else
    lane.state := L_CLOSING;
  endif;
end;

rule "lane ACK/NAK timeout"
  lane.state = L_CONN & lane.pending > 0 & to_target.count < CHANNEL
==>
begin
  ReportTable(S_ACK_TIMEOUT);
  LaneClear();
  Send(to_target, M_BREAK);
  lane.state := L_BREAK_WAIT;
end;

-- core side of the lane

rule "core hands a frame"
  lane.taken < FRAMES
==>
begin
  lane.taken := lane.taken + 1;
end;

rule "core drains a received frame"
  lane.rx_full
==>
begin
  lane.rx_full := false;
end;

procedure LaneReset();
begin
  ReportTable(S_ABORTED);
  ReportQueue(S_ABORTED);
  LaneClear();
  lane.credit := 0;
  lane.state := L_IDLE;
  lane.awt := 0;
  lane.retries := 0;
  lane.owe_accept := false;
  lane.owe_break := false;
  lane.resets := 1;
end;

-- A transmit reset takes the link down, which ends the connection at both
-- ends and loses whatever was on the wire.
rule "lane transmit reset"
  lane.resets = 0 & lane.taken > reported
==>
begin
  LaneReset();
  TargetClear();
  target.state := T_IDLE;
  target.owe_break := false;
  Flush(to_target);
  Flush(to_lane);
end;

-- A receive reset loses what arrives meanwhile, an OPEN or a BREAK of the far
-- side included, so the lane sends BREAK afterwards unless its own BREAK is
-- still unanswered. A second BREAK would be taken for a new one.
rule "lane receive reset"
  lane.resets = 0 & lane.taken > reported
==>
var waiting: boolean;
var owed: boolean;
begin
  waiting := lane.state = L_BREAK_WAIT;
  owed := lane.owe_break;
  LaneReset();
  Flush(to_lane);
  lane.state := L_BREAK_WAIT;
  lane.owe_break := owed | !waiting | DOUBLE_BREAK;
end;

-- The break timeout is longer than any round trip, so it ends the wait only
-- when no BREAK can still arrive.
rule "lane break timeout"
  !NO_BREAK_TIMEOUT & lane.state = L_BREAK_WAIT & !lane.owe_break & !target.owe_break
  & to_lane.count = 0 & to_target.count = 0
==>
begin
  cover "lane gives up waiting for a BREAK reply" true;
  lane.state := L_IDLE;
end;

-- expander and target

rule "target sends BREAK reply"
  target.owe_break & to_lane.count < CHANNEL
==>
begin
  Send(to_lane, M_BREAK);
  target.owe_break := false;
end;

rule "expander sends AIP"
  target.state = T_ANSWER & !target.aip_sent & to_lane.count < CHANNEL
==>
begin
  Send(to_lane, M_AIP);
  target.aip_sent := true;
end;

ruleset k: kind_t do
  rule "target answers OPEN"
    target.state = T_ANSWER & to_lane.count < CHANNEL
    & (k = M_ACCEPT | k = M_REJ_RETRY | k = M_REJ_BLOCKED | k = M_REJ_PERMANENT)
  ==>
  begin
    Send(to_lane, k);
    TargetClear();
    if k = M_ACCEPT then
      target.state := T_CONN;
    else
      target.state := T_IDLE;
    endif;
  end;
endruleset;

ruleset a: awt_t do
  rule "target opens"
    target.state = T_IDLE & target.ready > 0 & !target.owe_break
    & to_lane.count < CHANNEL
  ==>
  begin
    SendArg(to_lane, M_OPEN, a);
    target.state := T_OPENING;
    target.awt := a;
  end;
endruleset;

rule "target grants RRDY"
  target.state = T_CONN & !target.got_done
  & target.rrdy_out + target.owe < TARGET_CREDIT
  & to_lane.count < CHANNEL
==>
begin
  Send(to_lane, M_RRDY);
  target.rrdy_out := target.rrdy_out + 1;
end;

ruleset ack: boolean do
  rule "target answers DATA"
    target.state = T_CONN & target.owe > 0 & to_lane.count < CHANNEL
  ==>
  begin
    if ack then
      SendArg(to_lane, M_ACK, target.owe_frame[0]);
    else
      SendArg(to_lane, M_NAK, target.owe_frame[0]);
    endif;
    if target.owe > 1 then
      target.owe_frame[0] := target.owe_frame[1];
    endif;
    target.owe := target.owe - 1;
    undefine target.owe_frame[target.owe];
  end;
endruleset;

rule "target sends a frame"
  target.state = T_CONN & target.credit > 0 & target.ready > 0
  & !target.sent_done & target.unanswered = 0 & to_lane.count < CHANNEL
==>
begin
  Send(to_lane, M_FRAME);
  target.credit := 0;
  target.ready := target.ready - 1;
  target.unanswered := 1;
end;

rule "target sends DONE"
  target.state = T_CONN & !target.sent_done & target.ready = 0
  & target.unanswered = 0 & target.owe = 0 & to_lane.count < CHANNEL
==>
begin
  Send(to_lane, M_DONE);
  target.sent_done := true;
end;

rule "target sends CLOSE"
  target.state = T_CONN & target.sent_done & target.got_done
  & target.owe = 0 & to_lane.count < CHANNEL
==>
begin
  Send(to_lane, M_CLOSE);
  if target.got_close then
    TargetClear();
    target.state := T_IDLE;
  else
    target.state := T_CLOSING;
  endif;
end;

-- The OPEN timeout is longer than any round trip, so it fires only when no
-- answer can still arrive.
rule "target OPEN timeout"
  target.state = T_OPENING & to_lane.count = 0 & to_target.count = 0
  & !lane.owe_accept & !lane.owe_break
==>
begin
  cover "target OPEN times out" true;
  Send(to_lane, M_BREAK);
  TargetClear();
  target.state := T_BREAK_WAIT;
end;

rule "target break timeout"
  !NO_BREAK_TIMEOUT & target.state = T_BREAK_WAIT & !lane.owe_break & !target.owe_break
  & to_lane.count = 0 & to_target.count = 0
==>
begin
  cover "target gives up waiting for a BREAK reply" true;
  target.state := T_IDLE;
end;

rule "expander breaks the connection"
  target.state = T_CONN & target.breaks = 0 & to_lane.count < CHANNEL
==>
begin
  Send(to_lane, M_BREAK);
  TargetClear();
  target.state := T_BREAK_WAIT;
  target.breaks := 1;
end;

rule "target has a frame ready"
  target.waiting > 0
==>
begin
  target.waiting := target.waiting - 1;
  target.ready := target.ready + 1;
end;

-- end of run

rule "settled"
  Settled()
==>
begin
end;

startstate
begin
  lane.state := L_IDLE;
  lane.awt := 0;
  lane.retries := 0;
  lane.credit := 0;
  lane.taken := 0;
  lane.next_tx := 0;
  undefine lane.table;
  lane.pending := 0;
  lane.owe := A_NONE;
  lane.rrdy_out := 0;
  lane.rx_full := false;
  lane.sent_done := false;
  lane.got_done := false;
  lane.got_close := false;
  lane.owe_accept := false;
  lane.owe_break := false;
  lane.resets := 0;

  TargetClear();
  target.state := T_IDLE;
  target.expect := 0;
  target.waiting := INBOUND;
  target.ready := 0;
  target.owe_break := false;
  target.breaks := 0;

  Flush(to_target);
  Flush(to_lane);
  for f: frame_id do
    status[f] := S_NONE;
    delivered[f] := false;
  endfor;
  reported := 0;
end;

invariant "table empty outside a connection"
  lane.state = L_CONN | lane.pending = 0;

cover "every frame ACKed" reported = FRAMES & status[0] = S_ACK
  & status[FRAMES - 1] = S_ACK;
cover "NAK reported" status[0] = S_NAK;
cover "frame aborted by reset" status[FRAMES - 1] = S_ABORTED;
cover "table full" lane.pending = TABLE;

liveness "connection closes"
  lane.state != L_CONN;

liveness "every frame reported"
  Settled();
