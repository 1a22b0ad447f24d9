-- SATA link handshake of one port, host and device, at dword granularity.

-- SIZES
const
  IN_FLIGHT: 3;           -- dwords on both wires together, the round trip
  HOST_FRAME_LEN: 4;      -- payload dwords of a host frame
  DEVICE_FRAME_LEN: 2;    -- payload dwords of a device frame
  REGION: 4;              -- receive region of each side, dwords
  HOLD_BELOW: 3;          -- HOLD while free credit is below this, IN_FLIGHT
  RELEASE_AT: 4;          -- HOLD released at this much free credit

-- TYPES
type
  side_t: 0..1;           -- 0 is the host, 1 the device
  seq_t: 0..1;
  index_t: 0..3;
  count_t: 0..4;
  region_t: 0..REGION;

  dword_kind: enum { SYNC, X_RDY, R_RDY, SOF, DATA, CRC, EOF, WTRM,
                     R_IP, HOLD, HOLDA, R_OK, R_ERR };

  dword_t: record
    kind: dword_kind;
    seq: seq_t;           -- DATA only
    index: index_t;       -- DATA only
    bad: boolean;         -- DATA only, damaged on the wire
  end;

  wire_t: record
    count: 0..IN_FLIGHT;
    slot: array [0..IN_FLIGHT - 1] of dword_t;
  end;

  link_state: enum { IDLE, SEND_CHK_RDY, SEND_SOF, SEND_DATA, SEND_HOLD,
                     SEND_HOLDA, SEND_CRC, SEND_EOF, WAIT,
                     RCV_CHK_RDY, RCV_DATA, RCV_HOLD, RCV_HOLDA,
                     GOOD_END, BAD_END, SYNC_ESCAPE };

  link_t: record
    state: link_state;
    pending: boolean;     -- a frame waits to be sent
    send_seq: seq_t;      -- number of that frame
    sent: count_t;        -- payload dwords sent, while transmitting
    dry: boolean;         -- transmit queue empty, while transmitting
    got: count_t;         -- payload dwords received, while receiving
    frame_seq: seq_t;
    frame_bad: boolean;
    crc_seen: boolean;
    region: region_t;     -- payload in the receive region, not yet drained
    expect_seq: seq_t;    -- next frame to be accepted
  end;

-- STATE
var
  link: array [side_t] of link_t;
  wire: array [side_t] of wire_t;   -- wire[s] carries dwords sent by side s

-- HELPERS
function other(s: side_t): side_t;
begin
  return 1 - s;
end;

function frame_len(s: side_t): count_t;
begin
  if s = 0 then
    return HOST_FRAME_LEN;
  end;
  return DEVICE_FRAME_LEN;
end;

function owns_link(st: link_state): boolean;
begin
  return st = SEND_SOF | st = SEND_DATA | st = SEND_HOLD | st = SEND_HOLDA
       | st = SEND_CRC | st = SEND_EOF | st = WAIT;
end;

function mid_frame(st: link_state): boolean;
begin
  return st = SEND_DATA | st = SEND_HOLD | st = SEND_HOLDA | st = SEND_CRC
       | st = SEND_EOF | st = RCV_DATA | st = RCV_HOLD | st = RCV_HOLDA;
end;

function receiving(st: link_state): boolean;
begin
  return st = RCV_DATA | st = RCV_HOLD | st = RCV_HOLDA;
end;

function credit_low(s: side_t): boolean;
begin
  return REGION - link[s].region < HOLD_BELOW;
end;

function primitive(k: dword_kind): dword_t;
var d: dword_t;
begin
  undefine d;
  d.kind := k;
  return d;
end;

procedure clear_transmit(s: side_t);
begin
  undefine link[s].sent;
  undefine link[s].dry;
end;

procedure clear_receive(s: side_t);
begin
  undefine link[s].got;
  undefine link[s].frame_seq;
  undefine link[s].frame_bad;
  undefine link[s].crc_seen;
end;

procedure go_idle(s: side_t);
begin
  link[s].state := IDLE;
  clear_transmit(s);
  clear_receive(s);
end;

procedure start_receive(s: side_t);
begin
  link[s].state := RCV_DATA;
  link[s].got := 0;
  link[s].frame_bad := false;
  link[s].crc_seen := false;
  undefine link[s].frame_seq;
end;

procedure store_payload(s: side_t; d: dword_t);
begin
  if link[s].region = REGION then
    error "receive region overflow";
  end;
  if link[s].got = frame_len(other(s)) then
    error "payload longer than the frame";
  end;
  if link[s].got = 0 then
    link[s].frame_seq := d.seq;
  elsif link[s].frame_seq != d.seq then
    error "payload of two frames mixed";
  end;
  if d.index != link[s].got then
    error "payload out of order";
  end;
  if d.bad then
    link[s].frame_bad := true;
  end;
  link[s].got := link[s].got + 1;
  link[s].region := link[s].region + 1;
end;

-- End of frame: the CRC check decides R_OK or R_ERR.
procedure end_frame(s: side_t);
begin
  if link[s].crc_seen & !link[s].frame_bad & link[s].got = frame_len(other(s)) then
    if link[s].frame_seq != link[s].expect_seq then
      error "accepted frame out of order or repeated";
    end;
    link[s].expect_seq := 1 - link[s].expect_seq;
    link[s].state := GOOD_END;
  else
    link[s].state := BAD_END;
  end;
  clear_receive(s);
end;

-- RECEIVE
-- Every dword that a state does not list is a protocol error.
procedure receive(s: side_t; d: dword_t);
var k: dword_kind;
begin
  k := d.kind;
  switch link[s].state

  case IDLE:
    switch k
    case SYNC, R_OK, R_ERR:
    case X_RDY:
      link[s].state := RCV_CHK_RDY;
    else
      error "unexpected dword in IDLE";
    endswitch;

  case SEND_CHK_RDY:
    switch k
    case SYNC, R_OK, R_ERR:
    case R_RDY:
      link[s].state := SEND_SOF;
    case X_RDY:
      -- collision: the host keeps its request, the device backs off to receive
      if s = 1 then
        link[s].state := RCV_CHK_RDY;
        clear_transmit(s);
      end;
    else
      error "unexpected dword in SEND_CHK_RDY";
    endswitch;

  case SEND_SOF, SEND_DATA, SEND_HOLD, SEND_HOLDA:
    switch k
    case R_RDY, R_IP, HOLDA:
      if link[s].state = SEND_HOLDA then
        link[s].state := SEND_DATA;
      end;
    case HOLD:
      if link[s].state != SEND_SOF then
        link[s].state := SEND_HOLDA;
      end;
    case SYNC:
      go_idle(s);
    else
      error "unexpected dword while sending payload";
    endswitch;

  case SEND_CRC, SEND_EOF:
    switch k
    case R_RDY, R_IP, HOLD, HOLDA:
    case SYNC:
      go_idle(s);
    else
      error "unexpected dword while ending a frame";
    endswitch;

  case WAIT:
    switch k
    case R_IP, HOLD, HOLDA:
    case R_OK:
      link[s].pending := false;
      link[s].send_seq := 1 - link[s].send_seq;
      go_idle(s);
    case R_ERR, SYNC:
      go_idle(s);
    else
      error "unexpected dword in WAIT";
    endswitch;

  case RCV_CHK_RDY:
    switch k
    case X_RDY:
    case SOF:
      start_receive(s);
    else
      error "unexpected dword in RCV_CHK_RDY";
    endswitch;

  case RCV_DATA, RCV_HOLD, RCV_HOLDA:
    switch k
    case DATA:
      store_payload(s, d);
      if link[s].state = RCV_HOLDA then
        link[s].state := RCV_DATA;
      end;
    case HOLD:
      if link[s].state = RCV_DATA then
        link[s].state := RCV_HOLDA;
      end;
    case HOLDA:
    case CRC:
      if link[s].crc_seen then
        error "second CRC in one frame";
      end;
      link[s].crc_seen := true;
    case EOF:
      end_frame(s);
    case SYNC:
      go_idle(s);
    else
      error "unexpected dword while receiving";
    endswitch;

  case GOOD_END, BAD_END:
    switch k
    case EOF, WTRM:
    case SYNC:
      go_idle(s);
    else
      error "unexpected dword after EOF";
    endswitch;

  case SYNC_ESCAPE:
    if k = SYNC then
      go_idle(s);
    end;

  endswitch;
end;

-- TRANSMIT
-- Returns the dword for this dword time and applies the state change
-- that sending it implies.
function transmit(s: side_t; just_idle: boolean): dword_t;
var d: dword_t;
begin
  undefine d;
  switch link[s].state

  case IDLE:
    -- a side back in idle sends one SYNC before a new X_RDY, which also
    -- releases the peer from R_OK, R_ERR or its own escape
    if link[s].pending & !just_idle then
      link[s].state := SEND_CHK_RDY;
      d.kind := X_RDY;
    else
      d.kind := SYNC;
    end;

  case SEND_CHK_RDY:
    d.kind := X_RDY;

  case SEND_SOF:
    link[s].state := SEND_DATA;
    link[s].sent := 0;
    link[s].dry := false;
    d.kind := SOF;

  case SEND_DATA, SEND_HOLD:
    if link[s].dry then
      link[s].state := SEND_HOLD;
      d.kind := HOLD;
    else
      link[s].state := SEND_DATA;
      d.kind := DATA;
      d.seq := link[s].send_seq;
      d.index := link[s].sent;
      d.bad := false;
      link[s].sent := link[s].sent + 1;
      if link[s].sent = frame_len(s) then
        link[s].state := SEND_CRC;
        undefine link[s].dry;
      end;
    end;

  case SEND_HOLDA:
    d.kind := HOLDA;

  case SEND_CRC:
    link[s].state := SEND_EOF;
    d.kind := CRC;

  case SEND_EOF:
    link[s].state := WAIT;
    clear_transmit(s);
    d.kind := EOF;

  case WAIT:
    d.kind := WTRM;

  -- R_RDY waits for credit, because payload follows SOF before HOLD can
  -- reach the transmitter
  case RCV_CHK_RDY:
    if credit_low(s) then
      d.kind := SYNC;
    else
      d.kind := R_RDY;
    end;

  case RCV_DATA, RCV_HOLD:
    if credit_low(s) then
      link[s].state := RCV_HOLD;
    elsif link[s].state = RCV_HOLD & REGION - link[s].region >= RELEASE_AT then
      link[s].state := RCV_DATA;
    end;
    if link[s].state = RCV_HOLD then
      d.kind := HOLD;
    else
      d.kind := R_IP;
    end;

  case RCV_HOLDA:
    if credit_low(s) then
      link[s].state := RCV_HOLD;
      d.kind := HOLD;
    else
      d.kind := HOLDA;
    end;

  case GOOD_END:
    d.kind := R_OK;

  case BAD_END:
    d.kind := R_ERR;

  case SYNC_ESCAPE:
    d.kind := SYNC;

  endswitch;
  return d;
end;

-- Answers that must leave in the same dword time as the dword that asks.
procedure check_answer(s: side_t; before: link_state; asked: dword_kind; answer: dword_kind);
begin
  if asked = X_RDY & (before = IDLE | before = RCV_CHK_RDY | (s = 1 & before = SEND_CHK_RDY)) then
    assert answer = R_RDY | (answer = SYNC & credit_low(s)) "X_RDY not answered with R_RDY";
  end;
  if asked = HOLD & (before = SEND_DATA | before = SEND_HOLD | before = SEND_HOLDA) then
    assert answer = HOLDA "HOLD not answered with HOLDA";
  end;
  if asked = EOF & receiving(before) then
    assert answer = R_OK | answer = R_ERR "EOF not answered with R_OK or R_ERR";
  end;
  if asked = SYNC & mid_frame(before) then
    assert answer = SYNC "SYNC escape not answered with SYNC";
  end;
end;

-- START
startstate "reset"
begin
  for s: side_t do
    undefine link[s];
    link[s].state := IDLE;
    link[s].pending := false;
    link[s].send_seq := 0;
    link[s].region := 0;
    link[s].expect_seq := 0;
    undefine wire[s];
    wire[s].count := 0;
  end;
  for i := 0 to IN_FLIGHT - 1 do
    wire[i % 2].slot[wire[i % 2].count] := primitive(SYNC);
    wire[i % 2].count := wire[i % 2].count + 1;
  end;
end;

-- DWORD TIME
-- A side takes one dword off its receive wire and puts one on its transmit
-- wire, so the round trip stays IN_FLIGHT dwords and only its split between
-- the two directions varies.
ruleset s: side_t do
  rule "dword time"
    wire[other(s)].count > 0
  ==>
  var
    rx: dword_t;
    tx: dword_t;
    before: link_state;
  begin
    rx := wire[other(s)].slot[0];
    for i := 0 to IN_FLIGHT - 2 do
      wire[other(s)].slot[i] := wire[other(s)].slot[i + 1];
    end;
    undefine wire[other(s)].slot[wire[other(s)].count - 1];
    wire[other(s)].count := wire[other(s)].count - 1;

    before := link[s].state;
    receive(s, rx);
    tx := transmit(s, before != IDLE & link[s].state = IDLE);
    check_answer(s, before, rx.kind, tx.kind);

    wire[s].slot[wire[s].count] := tx;
    wire[s].count := wire[s].count + 1;
  end;
end;

-- ENVIRONMENT
ruleset s: side_t do
  rule "frame queued"
    !link[s].pending
  ==>
  begin
    link[s].pending := true;
  end;

  rule "region drained"
    link[s].region > 0
  ==>
  begin
    link[s].region := link[s].region - 1;
  end;

  rule "transmit queue runs dry"
    link[s].state = SEND_DATA & !link[s].dry
  ==>
  begin
    link[s].dry := true;
  end;

  rule "transmit queue refilled"
    (link[s].state = SEND_DATA | link[s].state = SEND_HOLD | link[s].state = SEND_HOLDA) & link[s].dry
  ==>
  begin
    link[s].dry := false;
  end;

  rule "SYNC escape"
    mid_frame(link[s].state)
  ==>
  begin
    link[s].state := SYNC_ESCAPE;
    clear_transmit(s);
    clear_receive(s);
  end;
end;

-- Damage on the host to device wire, caught by the device CRC check.
ruleset i: 0..IN_FLIGHT - 1 do
  rule "payload damaged"
    i < wire[0].count & wire[0].slot[i].kind = DATA & !wire[0].slot[i].bad
  ==>
  begin
    wire[0].slot[i].bad := true;
  end;
end;

-- PROPERTIES
invariant "one transmitter at a time"
  !(owns_link(link[0].state) & owns_link(link[1].state));

liveness "link returns to idle"
  link[0].state = IDLE & link[1].state = IDLE & !link[0].pending & !link[1].pending;

liveness "host frame accepted"
  !link[0].pending;

-- COVERAGE
cover "device backs off on X_RDY collision"
  link[0].state = SEND_CHK_RDY & link[1].state = RCV_CHK_RDY & link[1].pending;
cover "device holds the host" link[1].state = RCV_HOLD & link[0].state = SEND_HOLDA;
cover "host holds the device" link[0].state = RCV_HOLD & link[1].state = SEND_HOLDA;
cover "host transmitter runs dry" link[0].state = SEND_HOLD & link[1].state = RCV_HOLDA;
cover "device transmitter runs dry" link[1].state = SEND_HOLD & link[0].state = RCV_HOLDA;
cover "device answers R_ERR" link[1].state = BAD_END;
cover "device answers R_OK" link[1].state = GOOD_END;
cover "host answers R_OK" link[0].state = GOOD_END;
cover "host escapes" link[0].state = SYNC_ESCAPE & receiving(link[1].state);
cover "device escapes" link[1].state = SYNC_ESCAPE & owns_link(link[0].state);
cover "R_RDY held for credit" link[1].state = RCV_CHK_RDY & credit_low(1);
