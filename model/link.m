-- Link protocol model

const
  -- egress link packets, transmitter to bridge
  EG_MOD: 4;
  EG_WINDOW: 2;
  EG_FRAMES_MAX: 2;
  CREDIT_MOD: 4;
  BRIDGE_BUFFER: 2;

  -- return messages, bridge to receiver
  RET_MOD: 4;
  RET_WINDOW: 2;

  NAK_MOD: 2;
  EG_CHANNEL: 1;
  RET_CHANNEL: 1;

  -- protocol rules that the model showed to be needed
  CONTROL_EXEMPT: true;
  REBUILD_TRAILER: true;
  RESEND_FOLLOWS_ACK: true;
  DUPLICATE_SILENT: true;
  RETURN_DUPLICATE_SILENT: true;

  -- the egress transmitter starts no replay of its own after training
  EGRESS_RESENDS_AFTER_TRAINING: false;

  -- NAK episodes that each receiver may start once the faults have stopped
  CALM_NAKS: 1;

  -- counters run modulo SPAN so that the checker can tell a packet from its alias
  SPAN: 8;

type
  count_t: 0..SPAN-1;
  eg_seq_t: 0..EG_MOD-1;
  ret_seq_t: 0..RET_MOD-1;
  nak_t: 0..NAK_MOD-1;
  credit_t: 0..CREDIT_MOD-1;
  frames_t: 1..EG_FRAMES_MAX;
  eg_fill_t: 0..EG_CHANNEL;
  eg_slot_t: 0..EG_CHANNEL-1;
  ret_fill_t: 0..RET_CHANNEL;
  ret_slot_t: 0..RET_CHANNEL-1;

  eg_kind_t: enum { EG_DATA, EG_CONTROL };

  -- a link packet on the egress link, index is known to the checker only
  eg_packet_t: record
    bad: boolean;
    kind: eg_kind_t;
    seq: eg_seq_t;
    frames: frames_t;
    ret_ack: ret_seq_t;
    ret_nak: nak_t;
    index: count_t;
  end;

  ret_kind_t: enum { RET_POST, RET_STATUS };

  ret_message_t: record
    bad: boolean;
    kind: ret_kind_t;
    seq: ret_seq_t;
    index: count_t;
    eg_ack: eg_seq_t;
    eg_nak: nak_t;
    credit: credit_t;
  end;

var
  -- egress transmitter
  tx_next: count_t;
  tx_base: count_t;
  tx_resend: count_t;
  tx_sending: boolean;
  tx_packet: eg_packet_t;
  tx_frames: array [0..EG_WINDOW-1] of frames_t;
  tx_saved_ack: array [0..EG_WINDOW-1] of ret_seq_t;
  tx_saved_nak: array [0..EG_WINDOW-1] of nak_t;
  tx_sent_frames: credit_t;
  tx_credit: credit_t;
  tx_nak_seen: nak_t;

  -- bridge receiver of the egress link
  br_expected: count_t;
  br_nak: nak_t;
  br_episode: boolean;
  br_buffer: 0..BRIDGE_BUFFER;
  br_freed: credit_t;

  -- bridge transmitter of the return link
  bt_next: count_t;
  bt_base: count_t;
  bt_resend: count_t;
  bt_nak_seen: nak_t;

  -- return-link receiver
  rr_expected: count_t;
  rr_nak: nak_t;
  rr_episode: boolean;

  -- links
  eg_training: boolean;
  eg_link: array [eg_slot_t] of eg_packet_t;
  eg_fill: eg_fill_t;
  ret_training: boolean;
  ret_link: array [ret_slot_t] of ret_message_t;
  ret_fill: ret_fill_t;

  -- progress markers for the liveness checks, and no faults from calm on
  eg_accepted: boolean;
  ret_accepted: boolean;
  calm: boolean;
  calm_naks: 0..CALM_NAKS+1;
  calm_return_naks: 0..CALM_NAKS+1;

-- distance from a forward to b
function ahead(a: count_t; b: count_t): count_t;
begin
  return (b + SPAN - a) % SPAN;
end;

-- a packet that an ACK taken by the egress transmitter covers
function is_covered(index: count_t): boolean;
begin
  return ahead(index, tx_base) >= 1 & ahead(index, tx_base) <= EG_WINDOW;
end;

function credit_left(): credit_t;
begin
  return (tx_credit + CREDIT_MOD - tx_sent_frames) % CREDIT_MOD;
end;

function control_in_flight(): boolean;
begin
  for i: eg_slot_t do
    if i < eg_fill & !eg_link[i].bad & eg_link[i].kind = EG_CONTROL then
      return true;
    end;
  end;
  return false;
end;

function status_in_flight(): boolean;
begin
  for i: ret_slot_t do
    if i < ret_fill & !ret_link[i].bad & ret_link[i].kind = RET_STATUS then
      return true;
    end;
  end;
  return false;
end;

procedure step();
begin
  eg_accepted := false;
  ret_accepted := false;
end;

procedure eg_push(p: eg_packet_t);
begin
  eg_link[eg_fill] := p;
  eg_fill := eg_fill + 1;
end;

procedure eg_pop();
begin
  for i: eg_slot_t do
    if i + 1 < eg_fill then
      eg_link[i] := eg_link[i + 1];
    end;
  end;
  eg_fill := eg_fill - 1;
  undefine eg_link[eg_fill];
end;

procedure ret_push(m: ret_message_t);
begin
  ret_link[ret_fill] := m;
  ret_fill := ret_fill + 1;
end;

procedure ret_pop();
begin
  for i: ret_slot_t do
    if i + 1 < ret_fill then
      ret_link[i] := ret_link[i + 1];
    end;
  end;
  ret_fill := ret_fill - 1;
  undefine ret_link[ret_fill];
end;

-- true order, known to the checker only
function is_behind(index: count_t; expected: count_t): boolean;
begin
  return ahead(index, expected) >= 1 & ahead(index, expected) < SPAN / 2;
end;

-- classify a sequence number that is not the expected one
function is_duplicate(seq: 0..255; expected: 0..255; modulus: 0..255; window: 0..255): boolean;
var behind: 0..255;
begin
  behind := (expected + modulus - seq) % modulus;
  return behind >= 1 & behind <= window;
end;

procedure check_out_of_order(seq: 0..255; expected: 0..255; modulus: 0..255; window: 0..255);
var gap: 0..255;
begin
  gap := (seq + modulus - expected) % modulus;
  assert (gap >= 1 & gap < window) | is_duplicate(seq, expected, modulus, window)
    "sequence number neither a duplicate nor a gap";
end;

procedure bridge_nak();
begin
  if !br_episode then
    br_nak := (br_nak + 1) % NAK_MOD;
    br_episode := true;
    if calm & calm_naks <= CALM_NAKS then
      calm_naks := calm_naks + 1;
    end;
  end;
end;

procedure receiver_nak();
begin
  if !rr_episode then
    rr_nak := (rr_nak + 1) % NAK_MOD;
    rr_episode := true;
    if calm & calm_return_naks <= CALM_NAKS then
      calm_return_naks := calm_return_naks + 1;
    end;
  end;
end;

-- take the return ACK and NAK count from a trailer
procedure bridge_takes_trailer(ack: ret_seq_t; nak: nak_t);
var advance: 0..RET_MOD-1;
begin
  advance := (ack + RET_MOD - bt_base % RET_MOD) % RET_MOD;
  assert advance <= ahead(bt_base, bt_next) "return ACK beyond the messages sent";
  assert advance <= ahead(bt_base, rr_expected) "return ACK covers a message not accepted";
  bt_base := (bt_base + advance) % SPAN;
  if ahead(bt_base, bt_resend) > ahead(bt_base, bt_next) then
    bt_resend := bt_base;
  end;
  if nak != bt_nak_seen then
    bt_nak_seen := nak;
    bt_resend := bt_base;
  end;
end;

-- take a link status message at the egress transmitter
procedure transmitter_takes_status(ack: eg_seq_t; nak: nak_t; credit: credit_t);
var advance: 0..EG_MOD-1;
begin
  advance := (ack + 1 + EG_MOD - tx_base % EG_MOD) % EG_MOD;
  assert advance <= ahead(tx_base, tx_next) "egress ACK beyond the packets sent";
  assert advance <= ahead(tx_base, br_expected) "egress ACK covers a packet not accepted";

  -- free the acknowledged replay entries
  for i: 0..EG_WINDOW-1 do
    if i < advance then
      undefine tx_frames[(tx_base + i) % EG_WINDOW];
      undefine tx_saved_ack[(tx_base + i) % EG_WINDOW];
      undefine tx_saved_nak[(tx_base + i) % EG_WINDOW];
    end;
  end;

  -- skip the covered packets, a resend that has begun is finished
  if RESEND_FOLLOWS_ACK & ahead(tx_base, tx_resend) < advance then
    tx_resend := (tx_base + advance) % SPAN;
  end;
  tx_base := (tx_base + advance) % SPAN;

  if nak != tx_nak_seen then
    tx_nak_seen := nak;
    tx_resend := tx_base;
  end;

  tx_credit := credit;
  assert credit_left() <= BRIDGE_BUFFER "credit limit beyond the bridge buffer";
end;

-- Shift every counter so that both transmitters' oldest packet is number 0,
-- the credit sent is 0 and the NAK counts seen are 0. The protocol uses only
-- differences of these values, so the shift merges states that behave alike.
procedure normalize();
var e: count_t; r: count_t; c: credit_t; ne: nak_t; nr: nak_t;
    frames: array [0..EG_WINDOW-1] of frames_t;
    saved_ack: array [0..EG_WINDOW-1] of ret_seq_t;
    saved_nak: array [0..EG_WINDOW-1] of nak_t;
begin
  e := tx_base;
  r := bt_base;
  c := tx_sent_frames;
  ne := tx_nak_seen;
  nr := bt_nak_seen;

  -- shift the egress direction
  tx_next := (tx_next + SPAN - e) % SPAN;
  tx_resend := (tx_resend + SPAN - e) % SPAN;
  if tx_sending then
    tx_packet.seq := (tx_packet.seq + EG_MOD - e % EG_MOD) % EG_MOD;
    tx_packet.index := (tx_packet.index + SPAN - e) % SPAN;
    if !REBUILD_TRAILER then
      tx_packet.ret_ack := (tx_packet.ret_ack + RET_MOD - r % RET_MOD) % RET_MOD;
      tx_packet.ret_nak := (tx_packet.ret_nak + NAK_MOD - nr) % NAK_MOD;
    end;
  end;
  br_expected := (br_expected + SPAN - e) % SPAN;
  tx_base := 0;
  frames := tx_frames;
  saved_ack := tx_saved_ack;
  saved_nak := tx_saved_nak;
  for j: 0..EG_WINDOW-1 do
    undefine tx_frames[j];
    undefine tx_saved_ack[j];
    undefine tx_saved_nak[j];
    if !isundefined(frames[(j + e) % EG_WINDOW]) then
      tx_frames[j] := frames[(j + e) % EG_WINDOW];
    end;
    if !isundefined(saved_ack[(j + e) % EG_WINDOW]) then
      tx_saved_ack[j] := (saved_ack[(j + e) % EG_WINDOW] + RET_MOD - r % RET_MOD) % RET_MOD;
      tx_saved_nak[j] := (saved_nak[(j + e) % EG_WINDOW] + NAK_MOD - nr) % NAK_MOD;
    end;
  end;

  -- shift the return direction
  bt_next := (bt_next + SPAN - r) % SPAN;
  bt_resend := (bt_resend + SPAN - r) % SPAN;
  rr_expected := (rr_expected + SPAN - r) % SPAN;
  bt_base := 0;

  -- shift credit and NAK counts
  tx_sent_frames := 0;
  tx_credit := (tx_credit + CREDIT_MOD - c) % CREDIT_MOD;
  br_freed := (br_freed + CREDIT_MOD - c) % CREDIT_MOD;
  tx_nak_seen := 0;
  br_nak := (br_nak + NAK_MOD - ne) % NAK_MOD;
  bt_nak_seen := 0;
  rr_nak := (rr_nak + NAK_MOD - nr) % NAK_MOD;

  -- shift what is in flight
  for i: eg_slot_t do
    if i < eg_fill & !eg_link[i].bad then
      eg_link[i].seq := (eg_link[i].seq + EG_MOD - e % EG_MOD) % EG_MOD;
      eg_link[i].ret_ack := (eg_link[i].ret_ack + RET_MOD - r % RET_MOD) % RET_MOD;
      eg_link[i].ret_nak := (eg_link[i].ret_nak + NAK_MOD - nr) % NAK_MOD;
      if eg_link[i].kind = EG_DATA then
        eg_link[i].index := (eg_link[i].index + SPAN - e) % SPAN;
      end;
    end;
  end;
  for i: ret_slot_t do
    if i < ret_fill & !ret_link[i].bad then
      if ret_link[i].kind = RET_POST then
        ret_link[i].seq := (ret_link[i].seq + RET_MOD - r % RET_MOD) % RET_MOD;
        ret_link[i].index := (ret_link[i].index + SPAN - r) % SPAN;
      else
        ret_link[i].eg_ack := (ret_link[i].eg_ack + EG_MOD - e % EG_MOD) % EG_MOD;
        ret_link[i].eg_nak := (ret_link[i].eg_nak + NAK_MOD - ne) % NAK_MOD;
        ret_link[i].credit := (ret_link[i].credit + CREDIT_MOD - c) % CREDIT_MOD;
      end;
    end;
  end;
end;

startstate
begin
  tx_next := 0;
  tx_base := 0;
  tx_resend := 0;
  tx_sending := false;
  undefine tx_packet;
  undefine tx_frames;
  undefine tx_saved_ack;
  undefine tx_saved_nak;
  tx_sent_frames := 0;
  tx_credit := 0;
  tx_nak_seen := 0;

  br_expected := 0;
  br_nak := 0;
  br_episode := false;
  br_buffer := 0;
  br_freed := 0;

  bt_next := 0;
  bt_base := 0;
  bt_resend := 0;
  bt_nak_seen := 0;

  rr_expected := 0;
  rr_nak := 0;
  rr_episode := false;

  eg_training := false;
  undefine eg_link;
  eg_fill := 0;
  ret_training := false;
  undefine ret_link;
  ret_fill := 0;

  eg_accepted := false;
  ret_accepted := false;
  calm := false;
  calm_naks := 0;
  calm_return_naks := 0;
end;

rule "faults stop"
  !calm
==>
begin
  step();
  calm := true;
  normalize();
end;

-- egress transmitter

ruleset frames: frames_t do
  rule "egress sends a new link packet"
    !eg_training & eg_fill < EG_CHANNEL & !tx_sending & tx_resend = tx_next
    & ahead(tx_base, tx_next) < EG_WINDOW & credit_left() >= frames
  ==>
  var p: eg_packet_t;
  begin
    step();
    p.bad := false;
    p.kind := EG_DATA;
    p.seq := tx_next % EG_MOD;
    p.frames := frames;
    p.ret_ack := rr_expected % RET_MOD;
    p.ret_nak := rr_nak;
    p.index := tx_next;
    eg_push(p);

    tx_frames[tx_next % EG_WINDOW] := frames;
    if !REBUILD_TRAILER then
      tx_saved_ack[tx_next % EG_WINDOW] := p.ret_ack;
      tx_saved_nak[tx_next % EG_WINDOW] := p.ret_nak;
    end;
    tx_sent_frames := (tx_sent_frames + frames) % CREDIT_MOD;
    tx_next := (tx_next + 1) % SPAN;
    tx_resend := tx_next;
    normalize();
  end;
end;

-- A resend begins when its first word leaves and ends with its trailer, so
-- an ACK can be taken in between. Its frames are held from the begin on,
-- because that ACK frees its record. It takes the place on the link at its
-- begin, because nothing else leaves the transmitter until its trailer.
rule "egress begins a resend"
  !eg_training & eg_fill < EG_CHANNEL & !tx_sending & tx_resend != tx_next
==>
begin
  step();
  assert !is_covered(tx_resend) "covered link packet resent after its ACK";
  undefine tx_packet;
  tx_packet.bad := false;
  tx_packet.kind := EG_DATA;
  tx_packet.seq := tx_resend % EG_MOD;
  tx_packet.frames := tx_frames[tx_resend % EG_WINDOW];
  if !REBUILD_TRAILER then
    tx_packet.ret_ack := tx_saved_ack[tx_resend % EG_WINDOW];
    tx_packet.ret_nak := tx_saved_nak[tx_resend % EG_WINDOW];
  end;
  tx_packet.index := tx_resend;
  tx_sending := true;
  tx_resend := (tx_resend + 1) % SPAN;
  normalize();
end;

rule "egress ends a resend"
  !eg_training & eg_fill < EG_CHANNEL & tx_sending
==>
begin
  step();
  if REBUILD_TRAILER then
    tx_packet.ret_ack := rr_expected % RET_MOD;
    tx_packet.ret_nak := rr_nak;
  end;
  eg_push(tx_packet);
  tx_sending := false;
  undefine tx_packet;
  normalize();
end;

-- stand for the idle-link period, one in flight is enough
rule "egress sends a control-only packet"
  !eg_training & eg_fill < EG_CHANNEL & !tx_sending & !control_in_flight()
==>
var p: eg_packet_t;
begin
  step();
  undefine p;
  p.bad := false;
  p.kind := EG_CONTROL;
  p.seq := (tx_next + EG_MOD - 1) % EG_MOD;
  p.ret_ack := rr_expected % RET_MOD;
  p.ret_nak := rr_nak;
  eg_push(p);
  normalize();
end;

rule "egress replay timer fires"
  tx_base != tx_next
==>
begin
  step();
  tx_resend := tx_base;
  normalize();
end;

-- egress link faults and retraining

rule "egress link loses a packet"
  eg_fill > 0 & !calm
==>
begin
  step();
  eg_pop();
  normalize();
end;

rule "egress link corrupts a packet"
  eg_fill > 0 & !eg_link[0].bad & !calm
==>
begin
  step();
  undefine eg_link[0];
  eg_link[0].bad := true;
  normalize();
end;

rule "egress link starts training"
  !eg_training & !calm
==>
begin
  step();
  eg_training := true;
  undefine eg_link;
  eg_fill := 0;
  tx_sending := false;
  undefine tx_packet;
  normalize();
end;

rule "egress link finishes training"
  eg_training
==>
begin
  step();
  eg_training := false;
  if EGRESS_RESENDS_AFTER_TRAINING then
    tx_resend := tx_base;
  end;
  normalize();
end;

-- bridge receiver

rule "bridge takes a link packet"
  eg_fill > 0
==>
var p: eg_packet_t;
begin
  step();
  p := eg_link[0];
  eg_pop();

  if p.bad then
    bridge_nak();
  elsif p.kind = EG_CONTROL & CONTROL_EXEMPT then
    bridge_takes_trailer(p.ret_ack, p.ret_nak);
  elsif p.seq = br_expected % EG_MOD then
    assert p.kind = EG_DATA "control-only packet accepted in place of a link packet";
    assert p.index = br_expected "link packet accepted out of order or twice";
    assert br_buffer + p.frames <= BRIDGE_BUFFER "frame accepted beyond credit";
    br_buffer := br_buffer + p.frames;
    br_expected := (br_expected + 1) % SPAN;
    br_episode := false;
    eg_accepted := true;
    bridge_takes_trailer(p.ret_ack, p.ret_nak);
  elsif DUPLICATE_SILENT & p.kind = EG_DATA
        & is_duplicate(p.seq, br_expected % EG_MOD, EG_MOD, EG_MOD / 2) then
    -- drop a duplicate from the half of the sequence space behind
    assert is_behind(p.index, br_expected) "gap dropped as a duplicate";
    bridge_takes_trailer(p.ret_ack, p.ret_nak);
  else
    if p.kind = EG_DATA then
      check_out_of_order(p.seq, br_expected % EG_MOD, EG_MOD, EG_WINDOW);
    end;
    bridge_nak();
    if CONTROL_EXEMPT then
      bridge_takes_trailer(p.ret_ack, p.ret_nak);
    end;
  end;
  normalize();
end;

rule "bridge frees a frame"
  br_buffer > 0
==>
begin
  step();
  br_buffer := br_buffer - 1;
  br_freed := (br_freed + 1) % CREDIT_MOD;
  normalize();
end;

-- bridge transmitter

rule "bridge sends a new page post"
  !ret_training & ret_fill < RET_CHANNEL & bt_resend = bt_next
  & ahead(bt_base, bt_next) < RET_WINDOW
==>
var m: ret_message_t;
begin
  step();
  undefine m;
  m.bad := false;
  m.kind := RET_POST;
  m.seq := bt_next % RET_MOD;
  m.index := bt_next;
  ret_push(m);
  bt_next := (bt_next + 1) % SPAN;
  bt_resend := bt_next;
  normalize();
end;

rule "bridge resends a page post"
  !ret_training & ret_fill < RET_CHANNEL & bt_resend != bt_next
==>
var m: ret_message_t;
begin
  step();
  undefine m;
  m.bad := false;
  m.kind := RET_POST;
  m.seq := bt_resend % RET_MOD;
  m.index := bt_resend;
  ret_push(m);
  bt_resend := (bt_resend + 1) % SPAN;
  normalize();
end;

-- stand for the periodic status, one in flight is enough
rule "bridge sends link status"
  !ret_training & ret_fill < RET_CHANNEL & !status_in_flight()
==>
var m: ret_message_t;
begin
  step();
  undefine m;
  m.bad := false;
  m.kind := RET_STATUS;
  m.eg_ack := (br_expected + EG_MOD - 1) % EG_MOD;
  m.eg_nak := br_nak;
  m.credit := (br_freed + BRIDGE_BUFFER) % CREDIT_MOD;
  ret_push(m);
  normalize();
end;

rule "bridge replay timer fires"
  bt_base != bt_next
==>
begin
  step();
  bt_resend := bt_base;
  normalize();
end;

-- return link faults and retraining

rule "return link loses a message"
  ret_fill > 0 & !calm
==>
begin
  step();
  ret_pop();
  normalize();
end;

rule "return link corrupts a message"
  ret_fill > 0 & !ret_link[0].bad & !calm
==>
begin
  step();
  undefine ret_link[0];
  ret_link[0].bad := true;
  normalize();
end;

rule "return link starts training"
  !ret_training & !calm
==>
begin
  step();
  ret_training := true;
  undefine ret_link;
  ret_fill := 0;
  normalize();
end;

rule "return link finishes training"
  ret_training
==>
begin
  step();
  ret_training := false;
  bt_resend := bt_base;
  normalize();
end;

-- return-link receiver, a message refused for lack of room acts as a lost one

rule "receiver takes a return message"
  !ret_training & ret_fill > 0
==>
var m: ret_message_t;
begin
  step();
  m := ret_link[0];
  ret_pop();

  if m.bad then
    receiver_nak();
  elsif m.kind = RET_STATUS then
    transmitter_takes_status(m.eg_ack, m.eg_nak, m.credit);
  elsif m.seq = rr_expected % RET_MOD then
    assert m.index = rr_expected "return message accepted out of order or twice";
    rr_expected := (rr_expected + 1) % SPAN;
    rr_episode := false;
    ret_accepted := true;
  elsif RETURN_DUPLICATE_SILENT
        & is_duplicate(m.seq, rr_expected % RET_MOD, RET_MOD, RET_MOD / 2) then
    assert is_behind(m.index, rr_expected) "gap dropped as a duplicate";
  else
    check_out_of_order(m.seq, rr_expected % RET_MOD, RET_MOD, RET_WINDOW);
    receiver_nak();
  end;
  normalize();
end;

invariant "egress replay pointer inside the window"
  ahead(tx_resend, tx_next) <= EG_WINDOW
  & ahead(tx_base, tx_next) <= EG_WINDOW
  & ahead(tx_base, br_expected) <= ahead(tx_base, tx_next);

invariant "return replay pointer inside the window"
  ahead(bt_base, bt_resend) <= ahead(bt_base, bt_next)
  & ahead(bt_base, bt_next) <= RET_WINDOW
  & ahead(bt_base, rr_expected) <= ahead(bt_base, bt_next);

-- Once the faults stop, replays must die down. Liveness alone cannot see a
-- replay livelock, because progress stays reachable through it.
invariant "NAK episodes stop after the faults"
  calm_naks <= CALM_NAKS & calm_return_naks <= CALM_NAKS;

-- once the faults stop, both directions must still make progress
liveness "egress link packets keep being accepted"
  calm & eg_accepted;

liveness "return messages keep being accepted"
  calm & ret_accepted;
