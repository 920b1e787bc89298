-- SIZES
const
  SEQ_MAX: 5;                       -- no wrap: the engine's ISS and the peer's are both 0
  TX_BYTES: 1;
  RX_BYTES: 2;
  RX_REGION: 1;
  TX_REGION: 1;
  RETRY_LIMIT: 1;
  PEER_FIN: RX_BYTES + 1;           -- sequence number of the peer's FIN
  FAULT: 0;                         -- nonzero breaks one rule on purpose

type
  seq_t: 0..SEQ_MAX;
  window_t: 0..1;
  pointer_t: 0..2 * RX_REGION - 1;
  generation_t: 0..1;
  room_t: 0..RX_REGION;

  state_t: enum {CLOSED, LISTEN, ARP_WAIT, SYN_SENT, SYN_RCVD, ESTABLISHED, FIN_WAIT_1,
                 FIN_WAIT_2, CLOSING, TIME_WAIT, CLOSE_WAIT, LAST_ACK};

  phase_t: enum {FRONT, BACK};

  source_t: enum {FROM_PARSER, FROM_BUILDER, FROM_ARP, FROM_HOST, FROM_TIMER};

  kind_t: enum {RX_SEG, TX_SENT, HOST_CMD, HOST_WRITE, TIMER_RTX, TIMER_KA, TIMER_TW,
                ARP_DONE, ARP_FAIL};

  segment_kind_t: enum {SEG_ACK, SEG_DATA, SEG_FIN, SEG_RST, SEG_SYN, SEG_SYN_ACK};

  sent_kind_t: enum {SENT_SYN, SENT_SYN_ACK, SENT_DATA, SENT_FIN, SENT_ACK, SENT_KEEPALIVE};

  command_t: enum {CMD_LISTEN, CMD_CONNECT, CMD_CLOSE, CMD_ABORT};

  register_t: enum {REG_RX_RD_PTR, REG_TX_WR_PTR};

  event_t: record
    kind: kind_t;
    source: source_t;
    segment: segment_kind_t;        -- RX_SEG
    sent: sent_kind_t;              -- TX_SENT
    seq: seq_t;                     -- RX_SEG, TX_SENT
    ack: seq_t;                     -- RX_SEG: segment ack, TX_SENT: ack sent
    window: window_t;               -- RX_SEG: peer window, TX_SENT: window sent
    accept: boolean;                -- RX_SEG
    command: command_t;             -- HOST_CMD
    register: register_t;           -- HOST_WRITE
    value: seq_t;                   -- HOST_WRITE
    generation: generation_t;       -- TIMER_RTX: deadline load seen by the scan
  end;

  socket_t: record
    state: state_t;
    snd_una: seq_t;
    snd_nxt: seq_t;
    snd_wnd: window_t;
    tx_wr: seq_t;                   -- transmit write pointer, as a sequence number
    fin_req: boolean;
    rcv_nxt: seq_t;
    rx_wr: pointer_t;
    rx_rd: pointer_t;
    backoff: 0..RETRY_LIMIT;
    force_one: boolean;             -- after a timeout, send one segment whatever the window
    ack_pending: boolean;
    keepalive_pending: boolean;
    rtx_generation: generation_t;   -- changes at every retransmit deadline load
  end;

  parser_phase_t: enum {PARSER_IDLE, PARSER_PAYLOAD, PARSER_POST, PARSER_WAIT};
  builder_phase_t: enum {BUILDER_IDLE, BUILDER_BUILD, BUILDER_POST, BUILDER_HOLD};
  arp_phase_t: enum {ARP_IDLE, ARP_POST, ARP_ANSWERED};
  host_phase_t: enum {HOST_IDLE, HOST_POST, HOST_WAIT};
  timer_phase_t: enum {TIMER_IDLE, TIMER_POST, TIMER_GAP};

  region_slot_t: record             -- checker only
    stream: seq_t;                  -- sequence number of the byte held
    checked: boolean;               -- its frame passed the checksum
    published: boolean;             -- below the write pointer, not yet read
  end;

var
  phase: phase_t;
  sock: socket_t;
  bus_valid: boolean;
  bus: event_t;

  parser: parser_phase_t;
  parser_event: event_t;
  builder: builder_phase_t;
  builder_event: event_t;
  arp: arp_phase_t;
  arp_event: event_t;
  host: host_phase_t;
  host_event: event_t;
  timer: timer_phase_t;
  timer_event: event_t;

  -- checker state
  opened: boolean;
  outstanding: array [source_t] of boolean;
  rx_region: array [0..RX_REGION-1] of region_slot_t;
  tx_region: array [0..TX_REGION-1] of seq_t;
  host_stream: seq_t;               -- next byte the host expects to read
  sent_max: seq_t;                  -- highest number sent, bounds the peer's ACK
  ack_owed: boolean;                -- the peer is owed an ACK of the current rcv_nxt
  descriptor_stale: boolean;        -- the builder's segment was overtaken by a rewind or a close

-- SOCKET VIEWS
function Free(): room_t;
begin
  return RX_REGION - (sock.rx_wr + 2 * RX_REGION - sock.rx_rd) % (2 * RX_REGION);
end;

function Synchronised(st: state_t): boolean;
begin
  return st = ESTABLISHED | st = FIN_WAIT_1 | st = FIN_WAIT_2 | st = CLOSING
       | st = TIME_WAIT | st = CLOSE_WAIT | st = LAST_ACK;
end;

function TakesData(st: state_t): boolean;
begin
  return st = ESTABLISHED | st = FIN_WAIT_1 | st = FIN_WAIT_2;
end;

function Sending(st: state_t): boolean;
begin
  return st = ESTABLISHED | st = CLOSE_WAIT | st = FIN_WAIT_1 | st = CLOSING | st = LAST_ACK;
end;

function FinSent(): boolean;
begin
  return sock.state = FIN_WAIT_1 | sock.state = CLOSING | sock.state = LAST_ACK;
end;

function StreamLimit(): seq_t;
begin
  if sock.fin_req then
    return sock.tx_wr + 1;
  else
    return sock.tx_wr;
  end;
end;

function ZeroWindowWait(): boolean;
begin
  return Sending(sock.state) & sock.snd_nxt = sock.snd_una & sock.snd_nxt < sock.tx_wr
       & sock.snd_wnd = 0;
end;

function RetransmitArmed(): boolean;
begin
  return (sock.state = SYN_SENT | sock.state = SYN_RCVD | Sending(sock.state))
       & (sock.snd_nxt != sock.snd_una | ZeroWindowWait());
end;

function KeepaliveArmed(): boolean;
begin
  return sock.state = ESTABLISHED & !sock.fin_req & sock.snd_una = sock.snd_nxt
       & sock.snd_nxt = sock.tx_wr;
end;

-- TRANSMIT DESCRIPTOR
-- What the socket asks the builder to send, in priority order.
function WantsData(): boolean;
begin
  return Sending(sock.state) & sock.snd_nxt < sock.tx_wr
       & (sock.force_one | sock.snd_nxt - sock.snd_una < sock.snd_wnd);
end;

function WantsFin(): boolean;
begin
  return Sending(sock.state) & sock.fin_req & sock.snd_nxt = sock.tx_wr;
end;

function TxRequest(): boolean;
begin
  return (sock.state = SYN_SENT | sock.state = SYN_RCVD) & sock.snd_nxt = sock.snd_una
       | WantsData() | WantsFin()
       | Synchronised(sock.state) & (sock.ack_pending | sock.keepalive_pending);
end;

procedure TakeDescriptor(var e: event_t);
begin
  undefine e;
  e.kind := TX_SENT;
  e.source := FROM_BUILDER;
  e.seq := sock.snd_nxt;
  e.window := Free();
  if sock.state = SYN_SENT then
    e.sent := SENT_SYN;
  elsif sock.state = SYN_RCVD then
    e.sent := SENT_SYN_ACK;
    e.ack := sock.rcv_nxt;
  elsif WantsData() then
    e.sent := SENT_DATA;
    e.ack := sock.rcv_nxt;
  elsif WantsFin() then
    e.sent := SENT_FIN;
    e.ack := sock.rcv_nxt;
  elsif sock.ack_pending then
    e.sent := SENT_ACK;
    e.ack := sock.rcv_nxt;
  else
    e.sent := SENT_KEEPALIVE;
    e.ack := sock.rcv_nxt;
    e.seq := sock.snd_nxt - 1;
  end;
end;

-- CHECKER HELPERS
procedure Post(var e: event_t; s: source_t);
begin
  assert !outstanding[s] "event posted before the previous one was applied";
  outstanding[s] := true;
  e.source := s;
end;

procedure LoadRetransmitDeadline();
begin
  sock.rtx_generation := 1 - sock.rtx_generation;
end;

procedure CloseSocket();
begin
  sock.state := CLOSED;
  undefine sock.snd_una;
  undefine sock.snd_nxt;
  undefine sock.snd_wnd;
  undefine sock.tx_wr;
  undefine sock.fin_req;
  undefine sock.rcv_nxt;
  undefine sock.backoff;
  undefine sock.force_one;
  undefine sock.ack_pending;
  undefine sock.keepalive_pending;
  undefine sock.rtx_generation;
  undefine tx_region;
  ack_owed := false;
  descriptor_stale := true;
end;

procedure NeedAck();
begin
  sock.ack_pending := true;
  ack_owed := true;
end;

-- EVENT APPLY
procedure ApplyAck(e: event_t);
var n: seq_t;
begin
  if e.ack = sock.snd_una then
    sock.snd_wnd := e.window;
  elsif e.ack > sock.snd_una & e.ack <= sock.snd_nxt then
    n := sock.snd_una;
    while n < e.ack do
      if n > 0 & n < sock.tx_wr then
        undefine tx_region[n % TX_REGION];
      end;
      n := n + 1;
    end;
    sock.snd_una := e.ack;
    sock.snd_wnd := e.window;
    sock.backoff := 0;
    sock.force_one := false;
    if RetransmitArmed() then
      LoadRetransmitDeadline();
    end;
    if sock.fin_req & FinSent() & e.ack = sock.tx_wr + 1 then
      switch sock.state
      case FIN_WAIT_1:
        sock.state := FIN_WAIT_2;
      case CLOSING:
        sock.state := TIME_WAIT;
      case LAST_ACK:
        CloseSocket();
      end;
    end;
  end;
  -- an ACK beyond snd_nxt (after a go-back-N rewind) or behind snd_una is ignored
end;

procedure ApplySegment(e: event_t);
var slot: 0..RX_REGION-1;
begin
  switch sock.state
  case CLOSED, ARP_WAIT:
    -- the RST responder answers, the socket ignores it
  case LISTEN:
    if e.segment = SEG_SYN then
      sock.state := SYN_RCVD;
      sock.rcv_nxt := e.seq + 1;
      sock.snd_una := 0;
      sock.snd_nxt := 0;
      sock.tx_wr := 1;
      sock.snd_wnd := e.window;
      sock.fin_req := false;
      sock.backoff := 0;
      sock.force_one := false;
      sock.ack_pending := false;
      sock.keepalive_pending := false;
      sock.rtx_generation := 0;
    end;
  case SYN_SENT:
    if e.segment = SEG_SYN_ACK & e.ack = sock.snd_nxt & sock.snd_nxt = 1 then
      sock.state := ESTABLISHED;
      sock.rcv_nxt := e.seq + 1;
      sock.snd_una := e.ack;
      sock.snd_wnd := e.window;
      sock.backoff := 0;
      NeedAck();
    elsif e.segment = SEG_RST & e.ack = sock.snd_nxt & sock.snd_nxt = 1 then
      CloseSocket();
    end;
  case SYN_RCVD:
    if e.segment = SEG_RST & e.seq = sock.rcv_nxt then
      CloseSocket();
    elsif e.segment != SEG_SYN & e.segment != SEG_RST & e.ack = 1 & sock.snd_nxt = 1 then
      sock.state := ESTABLISHED;
      sock.snd_una := 1;
      sock.snd_wnd := e.window;
      sock.backoff := 0;
    elsif e.segment = SEG_SYN then
      sock.snd_nxt := 0;
    end;
  end;

  if !Synchronised(sock.state) then
    assert !e.accept | sock.state = CLOSED | sock.state = ARP_WAIT "payload accepted for a socket that takes none";
    return;
  end;

  -- reset, handshake duplicates
  if e.segment = SEG_RST then
    if e.seq = sock.rcv_nxt then
      CloseSocket();
    end;
    return;
  end;
  if e.segment = SEG_SYN | e.segment = SEG_SYN_ACK then
    NeedAck();
    return;
  end;

  ApplyAck(e);
  if sock.state = CLOSED then
    return;
  end;

  -- payload
  if e.accept then
    assert e.seq = sock.rcv_nxt "accepted payload is not at rcv_nxt";
    assert TakesData(sock.state) & Free() > 0 "accepted payload has no room";
    slot := sock.rx_wr % RX_REGION;
    assert rx_region[slot].stream = e.seq & rx_region[slot].checked & !rx_region[slot].published
      "write pointer moves over unchecked data";
    rx_region[slot].published := true;
    sock.rx_wr := (sock.rx_wr + 1) % (2 * RX_REGION);
    sock.rcv_nxt := sock.rcv_nxt + 1;
  end;

  if e.segment = SEG_FIN & e.seq = sock.rcv_nxt then
    sock.rcv_nxt := sock.rcv_nxt + 1;
    switch sock.state
    case ESTABLISHED:
      sock.state := CLOSE_WAIT;
    case FIN_WAIT_1:
      sock.state := CLOSING;
    case FIN_WAIT_2:
      sock.state := TIME_WAIT;
    end;
  end;

  if e.segment = SEG_DATA | e.segment = SEG_FIN | e.seq != sock.rcv_nxt then
    NeedAck();
  end;
end;

procedure ApplySent(e: event_t);
var
  fits: boolean;
  was_armed: boolean;
  next: seq_t;
begin
  switch e.sent
  case SENT_SYN:
    fits := sock.state = SYN_SENT;
  case SENT_SYN_ACK:
    fits := sock.state = SYN_RCVD;
  case SENT_DATA, SENT_FIN:
    fits := Sending(sock.state);
  else
    fits := Synchronised(sock.state);
  end;
  if e.sent = SENT_KEEPALIVE then
    fits := fits & e.seq + 1 = sock.snd_nxt;
  elsif FAULT != 6 then
    fits := fits & e.seq = sock.snd_nxt;
  end;
  if !fits then
    return;
  end;
  assert e.sent = SENT_ACK | e.sent = SENT_KEEPALIVE | !descriptor_stale
    "a segment built before a rewind or a close moved snd_nxt";

  was_armed := RetransmitArmed();
  if e.sent != SENT_ACK & e.sent != SENT_KEEPALIVE then
    next := e.seq + 1;
    assert next > sock.snd_nxt "snd_nxt moved backwards";
    sock.snd_nxt := next;
    sock.force_one := false;
    if next > sent_max then
      sent_max := next;
    end;
  end;
  if e.sent = SENT_FIN then
    if sock.state = ESTABLISHED then
      sock.state := FIN_WAIT_1;
    elsif sock.state = CLOSE_WAIT then
      sock.state := LAST_ACK;
    end;
  end;
  if Synchronised(sock.state) then
    assert sock.snd_nxt <= StreamLimit() "snd_nxt passed the transmit write pointer";
  end;
  if !was_armed & RetransmitArmed() then
    LoadRetransmitDeadline();
  end;
  -- any segment serves as the keepalive
  sock.keepalive_pending := false;

  -- every segment but a SYN carries rcv_nxt and the window
  if e.sent != SENT_SYN then
    if FAULT = 5 | e.ack = sock.rcv_nxt & e.window = Free() then
      sock.ack_pending := false;
    end;
    if e.ack = sock.rcv_nxt then
      ack_owed := false;
    end;
  end;
end;

procedure ApplyCommand(e: event_t);
begin
  switch e.command
  case CMD_CONNECT:
    if sock.state = CLOSED then
      sock.state := ARP_WAIT;
    end;
  case CMD_LISTEN:
    if sock.state = CLOSED then
      sock.state := LISTEN;
    end;
  case CMD_CLOSE:
    if sock.state = ESTABLISHED | sock.state = CLOSE_WAIT then
      sock.fin_req := true;
    end;
  case CMD_ABORT:
    if sock.state != CLOSED then
      CloseSocket();
    end;
  end;
end;

procedure ApplyRegister(e: event_t);
var was_shut: boolean;
begin
  switch e.register
  case REG_RX_RD_PTR:
    was_shut := Free() = 0;
    if (e.value + 2 * RX_REGION - sock.rx_rd) % (2 * RX_REGION)
       <= (sock.rx_wr + 2 * RX_REGION - sock.rx_rd) % (2 * RX_REGION) then
      sock.rx_rd := e.value;
    end;
    if was_shut & Free() > 0 & TakesData(sock.state) then
      -- window update
      NeedAck();
    end;
  case REG_TX_WR_PTR:
    if Sending(sock.state) & !sock.fin_req & e.value >= sock.tx_wr
       & e.value <= sock.snd_una + TX_REGION & e.value <= TX_BYTES + 1 then
      sock.tx_wr := e.value;
    end;
  end;
end;

procedure ApplyRetransmit(e: event_t);
begin
  if !RetransmitArmed() | FAULT != 7 & e.generation != sock.rtx_generation then
    return;
  end;
  assert e.generation = sock.rtx_generation "retransmit applied after its deadline was reloaded";
  if sock.backoff = RETRY_LIMIT then
    CloseSocket();
    return;
  end;
  sock.backoff := sock.backoff + 1;
  if sock.snd_nxt != sock.snd_una then
    descriptor_stale := true;
  end;
  sock.snd_nxt := sock.snd_una;
  sock.force_one := true;
  LoadRetransmitDeadline();
end;

procedure Apply(e: event_t);
begin
  assert outstanding[e.source] "event applied twice";
  outstanding[e.source] := false;
  switch e.kind
  case RX_SEG:
    ApplySegment(e);
  case TX_SENT:
    ApplySent(e);
  case HOST_CMD:
    ApplyCommand(e);
  case HOST_WRITE:
    ApplyRegister(e);
  case TIMER_RTX:
    ApplyRetransmit(e);
  case TIMER_KA:
    if KeepaliveArmed() then
      sock.keepalive_pending := true;
    end;
  case TIMER_TW:
    if sock.state = TIME_WAIT then
      CloseSocket();
    end;
  case ARP_DONE:
    if sock.state = ARP_WAIT then
      sock.state := SYN_SENT;
      sock.snd_una := 0;
      sock.snd_nxt := 0;
      sock.tx_wr := 1;
      sock.fin_req := false;
      sock.backoff := 0;
      sock.force_one := false;
      sock.ack_pending := false;
      sock.keepalive_pending := false;
      sock.rtx_generation := 0;
    end;
  case ARP_FAIL:
    if sock.state = ARP_WAIT then
      sock.state := CLOSED;
    end;
  end;
end;

-- START
startstate
begin
  phase := FRONT;
  undefine sock;
  sock.state := CLOSED;
  sock.rx_wr := 0;
  sock.rx_rd := 0;
  bus_valid := false;
  undefine bus;
  parser := PARSER_IDLE;
  undefine parser_event;
  builder := BUILDER_IDLE;
  undefine builder_event;
  arp := ARP_IDLE;
  undefine arp_event;
  host := HOST_IDLE;
  undefine host_event;
  timer := TIMER_IDLE;
  undefine timer_event;
  opened := false;
  for s: source_t do
    outstanding[s] := false;
  end;
  for i: 0..RX_REGION-1 do
    rx_region[i].checked := false;
    rx_region[i].published := false;
    undefine rx_region[i].stream;
  end;
  undefine tx_region;
  host_stream := 1;
  sent_max := 0;
  ack_owed := false;
  descriptor_stale := false;
end;

-- PEER SEGMENTS
-- The parser's choice of segment, relative to the socket's registers when the
-- header is parsed. Choice 0 is no frame.
const
  SEGMENT_CHOICES: 18;

function SegmentFits(c: 0..SEGMENT_CHOICES): boolean;
begin
  switch sock.state
  case LISTEN:
    return c = 1;
  case SYN_SENT:
    return c >= 2 & c <= 4;
  case CLOSED, ARP_WAIT:
    return false;
  else
    if c >= 9 & c <= 14 then
      return (c - 9) / 2 + sock.rcv_nxt >= 2 & (c - 9) / 2 + sock.rcv_nxt <= RX_BYTES + 1;
    elsif c = 15 | c = 16 then
      return sock.rcv_nxt + 1 >= PEER_FIN;
    else
      return c >= 5;
    end;
  end;
end;

procedure MakeSegment(c: 0..SEGMENT_CHOICES; var e: event_t);
begin
  undefine e;
  e.kind := RX_SEG;
  e.window := (c + 1) % 2;
  switch c
  case 1:
    e.segment := SEG_SYN;
    e.seq := 0;
    e.ack := 0;
  case 2, 3:
    e.segment := SEG_SYN_ACK;
    e.seq := 0;
    e.ack := 1;
  case 4:
    e.segment := SEG_RST;
    e.seq := 0;
    e.ack := 1;
  case 5, 6:
    e.segment := SEG_ACK;
    e.seq := sock.rcv_nxt;
    e.ack := sock.snd_una;
  case 7, 8:
    e.segment := SEG_ACK;
    e.seq := sock.rcv_nxt;
    e.ack := sent_max;
  case 9, 10, 11, 12, 13, 14:
    e.segment := SEG_DATA;
    e.seq := sock.rcv_nxt + (c - 9) / 2 - 1;
    e.ack := sent_max;
  case 15, 16:
    e.segment := SEG_FIN;
    e.seq := PEER_FIN;
    e.ack := sent_max;
  case 17:
    e.segment := SEG_RST;
    e.seq := sock.rcv_nxt;
    e.ack := sock.snd_una;
  case 18:
    e.segment := SEG_SYN;
    e.seq := 0;
    e.ack := 0;
  end;
  e.accept := e.segment = SEG_DATA & TakesData(sock.state) & Free() > 0
            & (e.seq = sock.rcv_nxt | FAULT = 8 & e.seq = sock.rcv_nxt + 1);
end;

-- FRONT OF THE CYCLE
-- Parser, builder and ARP unit decide from the registers of this cycle.
-- Parser: 0 idles or keeps summing the checksum, 1 and 2 end a frame with a
-- good or a bad checksum, or pick a segment when idle.
-- Payload goes to the region at the write pointer seen when the header was
-- parsed, before the checksum is known.
ruleset pc: 0..SEGMENT_CHOICES; bc: boolean; ac: 0..2 do
  rule "parser, builder and ARP unit"
    phase = FRONT
    & (pc = 0
       | parser = PARSER_IDLE & SegmentFits(pc)
       | parser = PARSER_PAYLOAD & pc <= 2)
    & (!bc | builder = BUILDER_IDLE & TxRequest() | builder = BUILDER_BUILD)
    & (ac = 0 | arp = ARP_IDLE & sock.state = ARP_WAIT)
  ==>
  var slot: 0..RX_REGION-1;
  begin
    -- parser
    switch parser
    case PARSER_IDLE:
      if pc != 0 then
        MakeSegment(pc, parser_event);
        parser := PARSER_PAYLOAD;
      end;
    case PARSER_PAYLOAD:
      if pc != 0 then
        if parser_event.accept then
          slot := sock.rx_wr % RX_REGION;
          assert !rx_region[slot].published "payload written over unread data";
          rx_region[slot].stream := parser_event.seq;
          rx_region[slot].checked := pc = 1;
        end;
        if pc = 1 then
          Post(parser_event, FROM_PARSER);
          parser := PARSER_POST;
        else
          undefine parser_event;
          parser := PARSER_IDLE;
        end;
      end;
    case PARSER_WAIT:
      parser := PARSER_IDLE;
    end;

    -- builder
    switch builder
    case BUILDER_IDLE:
      if bc then
        TakeDescriptor(builder_event);
        descriptor_stale := false;
        builder := BUILDER_BUILD;
      end;
    case BUILDER_BUILD:
      if bc then
        if builder_event.sent = SENT_DATA then
          assert isundefined(sock.snd_una) | builder_event.seq < sock.snd_una
               | !isundefined(tx_region[builder_event.seq % TX_REGION])
                 & tx_region[builder_event.seq % TX_REGION] = builder_event.seq
            "builder sent a byte the host has not written";
        end;
        Post(builder_event, FROM_BUILDER);
        builder := BUILDER_POST;
      end;
    case BUILDER_HOLD:
      builder := BUILDER_IDLE;
    end;

    -- ARP unit
    if ac != 0 then
      undefine arp_event;
      arp_event.kind := ac = 1 ? ARP_DONE : ARP_FAIL;
      Post(arp_event, FROM_ARP);
      arp := ARP_POST;
    elsif arp = ARP_ANSWERED & sock.state != ARP_WAIT then
      arp := ARP_IDLE;
    end;

    phase := BACK;
  end;
end;

-- BACK OF THE CYCLE
-- Host: 0 idle, 1 connect, 2 listen, 3 close, 4 abort, 5 read a byte, 6 write a byte.
function HostFits(hc: 0..6): boolean;
begin
  switch hc
  case 0:
    return true;
  case 1, 2:
    return sock.state = CLOSED & !opened;
  case 3:
    return (sock.state = ESTABLISHED | sock.state = CLOSE_WAIT)
         & sock.tx_wr = TX_BYTES + 1 & !sock.fin_req;
  case 4:
    return sock.state != CLOSED;
  case 5:
    return sock.rx_rd != sock.rx_wr;
  case 6:
    return Sending(sock.state) & !sock.fin_req
         & sock.tx_wr <= TX_BYTES & sock.tx_wr < sock.snd_una + TX_REGION;
  end;
end;

-- Timer scan: 0 nothing passed, 1 retransmit, 2 keepalive, 3 TIME_WAIT.
function TimerFits(tc: 0..3): boolean;
begin
  switch tc
  case 0:
    return true;
  case 1:
    return RetransmitArmed();
  case 2:
    return KeepaliveArmed();
  case 3:
    return sock.state = TIME_WAIT | sock.state = FIN_WAIT_2;
  end;
end;

procedure HostAction(hc: 0..6);
var slot: 0..RX_REGION-1;
begin
  undefine host_event;
  switch hc
  case 1, 2, 3, 4:
    if hc <= 2 then
      opened := true;
    end;
    host_event.kind := HOST_CMD;
    switch hc
    case 1:
      host_event.command := CMD_CONNECT;
    case 2:
      host_event.command := CMD_LISTEN;
    case 3:
      host_event.command := CMD_CLOSE;
    case 4:
      host_event.command := CMD_ABORT;
    end;
  case 5:
    slot := sock.rx_rd % RX_REGION;
    assert rx_region[slot].published & rx_region[slot].stream = host_stream
      "host read a byte out of order";
    rx_region[slot].published := false;
    host_stream := host_stream + 1;
    host_event.kind := HOST_WRITE;
    host_event.register := REG_RX_RD_PTR;
    host_event.value := (sock.rx_rd + 1) % (2 * RX_REGION);
  case 6:
    assert isundefined(tx_region[sock.tx_wr % TX_REGION]) "host overwrote unacknowledged data";
    tx_region[sock.tx_wr % TX_REGION] := sock.tx_wr;
    host_event.kind := HOST_WRITE;
    host_event.register := REG_TX_WR_PTR;
    host_event.value := sock.tx_wr + 1;
  end;
  Post(host_event, FROM_HOST);
  host := HOST_POST;
end;

procedure TimerAction(tc: 0..3);
begin
  undefine timer_event;
  switch tc
  case 1:
    timer_event.kind := TIMER_RTX;
    timer_event.generation := sock.rtx_generation;
  case 2:
    timer_event.kind := TIMER_KA;
  case 3:
    timer_event.kind := TIMER_TW;
  end;
  Post(timer_event, FROM_TIMER);
  timer := TIMER_POST;
end;

-- The socket applies the registered bus event while the arbiter loads the next
-- one, so an event granted in cycle t changes the socket at the end of t+1.
ruleset hc: 0..6; tc: 0..3 do
  rule "host, timer scan and clock edge"
    phase = BACK
    & (hc = 0 | host = HOST_IDLE & HostFits(hc))
    & (tc = 0 | timer = TIMER_IDLE & TimerFits(tc))
  ==>
  var
    applying: boolean;
    event: event_t;
  begin
    if hc != 0 then
      HostAction(hc);
    elsif host = HOST_WAIT then
      host := HOST_IDLE;
    end;
    if tc != 0 then
      TimerAction(tc);
    elsif timer = TIMER_GAP then
      timer := TIMER_IDLE;
    end;

    -- clock edge
    applying := bus_valid;
    if applying then
      event := bus;
    end;
    bus_valid := false;
    undefine bus;
    if parser = PARSER_POST then
      bus := parser_event;
      bus_valid := true;
      undefine parser_event;
      parser := FAULT = 9 ? PARSER_IDLE : PARSER_WAIT;
    elsif builder = BUILDER_POST then
      bus := builder_event;
      bus_valid := true;
      undefine builder_event;
      builder := BUILDER_HOLD;
    elsif arp = ARP_POST then
      bus := arp_event;
      bus_valid := true;
      undefine arp_event;
      arp := ARP_ANSWERED;
    elsif host = HOST_POST then
      bus := host_event;
      bus_valid := true;
      undefine host_event;
      host := HOST_WAIT;
    elsif timer = TIMER_POST then
      bus := timer_event;
      bus_valid := true;
      undefine timer_event;
      timer := TIMER_GAP;
    end;
    if applying then
      Apply(event);
    end;
    phase := FRONT;
  end;
end;

-- PROPERTIES
invariant "an owed ACK stays requested"
  ack_owed & Synchronised(sock.state)
  -> sock.ack_pending
     | builder != BUILDER_IDLE & !isundefined(builder_event.ack) & builder_event.ack = sock.rcv_nxt
     | bus_valid & bus.kind = TX_SENT & !isundefined(bus.ack) & bus.ack = sock.rcv_nxt;

invariant "sequence numbers in order"
  Synchronised(sock.state)
  -> sock.snd_una <= sock.snd_nxt & sock.snd_nxt <= StreamLimit()
     & sock.tx_wr <= sock.snd_una + TX_REGION;

liveness "every posted event is granted"
  parser != PARSER_POST & builder != BUILDER_POST & arp != ARP_POST
  & host != HOST_POST & timer != TIMER_POST;
