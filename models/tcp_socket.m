-- SIZES
const
  SEQ_SPACE: 8;
  CHANNEL_SLOTS: 2;                 -- shared by both directions
  ENGINE_BYTES: 2;                  -- stream written by the host of side 0
  PEER_BYTES: 2;                    -- stream written by the host of side 1
  ENGINE_REGION: 1;                 -- receive region of side 0, bytes
  PEER_REGION: 2;                   -- receive region of side 1, bytes
  TX_REGION: 2;
  RETRY_LIMIT: 2;
  KEEPALIVE_LIMIT: 1;
  ENGINE_ISS: 6;                    -- both streams cross the wrap from 7 to 0
  PEER_ISS: 5;
  FAULT: 0;                         -- nonzero breaks one rule on purpose

type
  seq_t: 0..SEQ_SPACE-1;
  window_t: 0..2;
  side_t: 0..1;
  count_t: 0..2;
  data_t: 0..1;
  depth_t: 0..2;
  region_index_t: 0..1;
  pointer_t: 0..3;
  slot_t: scalarset(CHANNEL_SLOTS);

  state_t: enum {CLOSED, LISTEN, SYN_SENT, SYN_RCVD, ESTABLISHED, FIN_WAIT_1,
                 FIN_WAIT_2, CLOSING, TIME_WAIT, CLOSE_WAIT, LAST_ACK};

  scenario_t: enum {ACTIVE_OPEN, PASSIVE_OPEN, SIMULTANEOUS_OPEN, ACTIVE_ABORTS,
                    PASSIVE_ABORTS, PROGRESS_ACTIVE, PROGRESS_PASSIVE, RST_STORM};

  segment_t: record
    syn: boolean;
    ack: boolean;
    fin: boolean;
    rst: boolean;
    seq: seq_t;
    ackno: seq_t;                   -- undefined without ACK
    window: window_t;
    data: data_t;                   -- undefined without payload
    depth: depth_t;                 -- replies since the stale segment, RST_STORM only
    sender: side_t;
  end;

  socket_t: record
    state: state_t;
    passive: boolean;
    snd_una: seq_t;
    snd_nxt: seq_t;
    snd_wnd: window_t;
    tx_end: seq_t;                  -- sequence number after the last byte written
    close_req: boolean;
    rcv_nxt: seq_t;
    rx_wr: pointer_t;
    rx_rd: pointer_t;
    rx_buf: array [region_index_t] of data_t;
    tx_buf: array [region_index_t] of data_t;
    retries: count_t;
    probing: boolean;
    keepalives: count_t;
    -- checker state
    opened: boolean;
    written: count_t;
    received: count_t;
    read: count_t;
  end;

var
  scenario: scenario_t;
  side: array [side_t] of socket_t;
  channel: array [slot_t] of segment_t;
  reset_seen: boolean;

-- ARITHMETIC
function Dist(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

function Plus(a: seq_t; n: 0..3): seq_t;
begin
  return (a + n) % SEQ_SPACE;
end;

function Previous(a: seq_t): seq_t;
begin
  return (a + SEQ_SPACE - 1) % SEQ_SPACE;
end;

function Before(a: seq_t; b: seq_t): boolean;
begin
  return a != b & Dist(b, a) < SEQ_SPACE / 2;
end;

-- SIDE PARAMETERS
function Iss(s: side_t): seq_t;
begin
  if s = 0 then return ENGINE_ISS; else return PEER_ISS; end;
end;

function Region(s: side_t): count_t;
begin
  if s = 0 then return ENGINE_REGION; else return PEER_REGION; end;
end;

-- The full streams run one way at a time: the engine sends its two bytes
-- after an active open and receives the peer's two after a passive one.
function Bytes(s: side_t): count_t;
begin
  switch scenario
  case ACTIVE_OPEN, PROGRESS_ACTIVE:
    if s = 0 then return ENGINE_BYTES; else return 1; end;
  case PASSIVE_OPEN:
    if s = 0 then return 1; else return PEER_BYTES; end;
  case RST_STORM:
    return 0;
  else
    return 1;
  end;
end;

function IsEngine(s: side_t): boolean;
begin
  return s = 0 | scenario = RST_STORM;
end;

function ProgressRun(): boolean;
begin
  return scenario = PROGRESS_ACTIVE | scenario = PROGRESS_PASSIVE;
end;

function AbortsAllowed(): boolean;
begin
  return scenario = ACTIVE_ABORTS | scenario = PASSIVE_ABORTS;
end;

function OpensActively(s: side_t): boolean;
begin
  switch scenario
  case ACTIVE_OPEN, ACTIVE_ABORTS, PROGRESS_ACTIVE:
    return s = 0;
  case PASSIVE_OPEN, PASSIVE_ABORTS, PROGRESS_PASSIVE:
    return s = 1;
  case SIMULTANEOUS_OPEN:
    return true;
  else
    return false;
  end;
end;

-- SOCKET VIEWS
function Free(s: side_t): count_t;
begin
  return Region(s) - (side[s].rx_wr + 2 * Region(s) - side[s].rx_rd) % (2 * Region(s));
end;

-- The peer avoids silly windows: it offers nothing until its region is empty.
function Advertised(s: side_t): count_t;
begin
  if IsEngine(s) | Free(s) = Region(s) then
    return Free(s);
  else
    return 0;
  end;
end;

function TxSlot(s: side_t; seq: seq_t): region_index_t;
begin
  return Dist(seq, Plus(Iss(s), 1)) % TX_REGION;
end;

function InWindow(s: side_t; seq: seq_t): boolean;
begin
  if Free(s) = 0 then
    return seq = side[s].rcv_nxt;
  else
    return Dist(seq, side[s].rcv_nxt) < Free(s);
  end;
end;

function FinSent(s: side_t): boolean;
begin
  return side[s].state = FIN_WAIT_1 | side[s].state = CLOSING | side[s].state = LAST_ACK;
end;

-- Go-back-N can rewind snd_nxt behind unsent data after the FIN went out, so
-- the probe must also run in the states that follow the FIN.
function ZeroWindowWait(s: side_t): boolean;
begin
  return (side[s].state = ESTABLISHED | side[s].state = CLOSE_WAIT | FinSent(s))
       & side[s].snd_nxt = side[s].snd_una
       & Before(side[s].snd_nxt, side[s].tx_end)
       & side[s].snd_wnd = 0;
end;

function StreamLimit(s: side_t): seq_t;
begin
  if side[s].close_req then
    return Plus(side[s].tx_end, 1);
  else
    return side[s].tx_end;
  end;
end;

function SegmentLength(g: segment_t): count_t;
var n: count_t;
begin
  n := 0;
  if g.syn then n := n + 1; end;
  if !isundefined(g.data) then n := n + 1; end;
  if g.fin then n := n + 1; end;
  return n;
end;

function ReplyDepth(g: segment_t): depth_t;
begin
  if scenario = RST_STORM & g.depth < 2 then
    return g.depth + 1;
  else
    return 0;
  end;
end;

-- CHANNEL
procedure Enqueue(s: side_t; g: segment_t);
var placed: boolean;
begin
  -- the liveness runs carry one segment each way, else the channel is shared
  placed := ProgressRun() & exists j: slot_t do !isundefined(channel[j].seq) & channel[j].sender = s end;
  for k: slot_t do
    if !placed & isundefined(channel[k].seq) then
      channel[k] := g;
      channel[k].sender := s;
      placed := true;
    end;
  end;
end;

-- SEGMENTS OF A SOCKET
procedure Transmit(s: side_t; syn: boolean; fin: boolean; seq: seq_t; payload: boolean; depth: depth_t);
var g: segment_t;
begin
  undefine g;
  g.syn := syn;
  g.fin := fin;
  g.rst := false;
  g.seq := seq;
  g.ack := !(syn & side[s].state = SYN_SENT);
  if g.ack then
    g.ackno := side[s].rcv_nxt;
  end;
  g.window := Advertised(s);
  if payload then
    assert !isundefined(side[s].tx_buf[TxSlot(s, seq)]) "payload sent that the host never wrote";
    g.data := side[s].tx_buf[TxSlot(s, seq)];
  end;
  g.depth := depth;
  Enqueue(s, g);
end;

procedure SendAck(s: side_t; depth: depth_t);
begin
  Transmit(s, false, false, side[s].snd_nxt, false, depth);
end;

procedure SendReset(s: side_t; seq: seq_t);
var g: segment_t;
begin
  undefine g;
  g.syn := false;
  g.ack := false;
  g.fin := false;
  g.rst := true;
  g.seq := seq;
  g.window := 0;
  g.depth := 0;
  Enqueue(s, g);
end;

-- reply to a segment that finds no connection
procedure ReplyReset(s: side_t; g: segment_t; depth: depth_t);
var r: segment_t;
begin
  undefine r;
  r.syn := false;
  r.fin := false;
  r.rst := true;
  r.window := 0;
  r.depth := depth;
  if g.ack then
    r.ack := false;
    r.seq := g.ackno;
  else
    r.ack := true;
    r.seq := 0;
    r.ackno := Plus(g.seq, SegmentLength(g));
  end;
  Enqueue(s, r);
end;

-- segment that starts at sequence number seq, for a first send or a retransmission
procedure SendAt(s: side_t; seq: seq_t; fin_with_data: boolean);
begin
  if seq = Iss(s) then
    Transmit(s, true, false, seq, false, 0);
  elsif side[s].close_req & seq = side[s].tx_end then
    Transmit(s, false, true, seq, false, 0);
  else
    Transmit(s, false, fin_with_data, seq, true, 0);
  end;
end;

-- STATE CHANGES
procedure Shut(s: side_t);
begin
  side[s].state := CLOSED;
  undefine side[s].snd_una;
  undefine side[s].snd_nxt;
  undefine side[s].snd_wnd;
  undefine side[s].tx_end;
  undefine side[s].close_req;
  undefine side[s].rcv_nxt;
  undefine side[s].tx_buf;
  undefine side[s].retries;
  undefine side[s].probing;
  undefine side[s].keepalives;
end;

procedure ResetClose(s: side_t);
begin
  reset_seen := true;
  if side[s].state = SYN_RCVD & side[s].passive then
    Shut(s);
    side[s].state := LISTEN;
  else
    Shut(s);
  end;
end;

procedure Abort(s: side_t);
begin
  SendReset(s, side[s].snd_nxt);
  reset_seen := true;
  Shut(s);
end;

procedure Synchronise(s: side_t; g: segment_t);
begin
  side[s].rcv_nxt := Plus(g.seq, 1);
  side[s].snd_wnd := g.window;
  side[s].retries := 0;
  side[s].probing := false;
  side[s].keepalives := 0;
  side[s].close_req := false;
  side[s].tx_end := Plus(Iss(s), 1);
end;

procedure OurFinAcked(s: side_t);
begin
  switch side[s].state
  case FIN_WAIT_1:
    side[s].state := FIN_WAIT_2;
  case CLOSING:
    side[s].state := TIME_WAIT;
  case LAST_ACK:
    Shut(s);
  else
    error "FIN acknowledged in a state that never sent one";
  end;
end;

procedure PeerFinReceived(s: side_t);
begin
  assert side[s].received = Bytes(1 - s) "FIN accepted before the whole stream";
  side[s].rcv_nxt := Plus(side[s].rcv_nxt, 1);
  switch side[s].state
  case ESTABLISHED:
    side[s].state := CLOSE_WAIT;
  case FIN_WAIT_1:
    side[s].state := CLOSING;
  case FIN_WAIT_2:
    side[s].state := TIME_WAIT;
  else
    error "FIN in sequence in a state that cannot take one";
  end;
end;

-- ACKNOWLEDGEMENT FIELD
-- Returns false when the rest of the segment must be dropped.
function TakeAck(s: side_t; g: segment_t; depth: depth_t): boolean;
var
  a: seq_t;
  n: seq_t;
begin
  a := g.ackno;
  if side[s].state = SYN_RCVD then
    if a = side[s].snd_nxt then
      side[s].state := ESTABLISHED;
      side[s].snd_una := a;
      side[s].snd_wnd := g.window;
      side[s].retries := 0;
      return true;
    else
      ReplyReset(s, g, depth);
      return false;
    end;
  end;

  if a = side[s].snd_una then
    side[s].snd_wnd := g.window;
    if side[s].probing & g.window = 0 then
      side[s].retries := 0;
    end;
    return true;
  end;

  if Dist(a, side[s].snd_una) <= Dist(side[s].snd_nxt, side[s].snd_una) then
    n := side[s].snd_una;
    while n != a do
      if Before(n, side[s].tx_end) & n != Iss(s) then
        undefine side[s].tx_buf[TxSlot(s, n)];
      end;
      n := Plus(n, 1);
    end;
    side[s].snd_una := a;
    side[s].snd_wnd := g.window;
    side[s].retries := 0;
    side[s].probing := false;
    if side[s].close_req & FinSent(s) & a = Plus(side[s].tx_end, 1) then
      OurFinAcked(s);
    end;
    return true;
  end;

  -- An ACK beyond snd_nxt (data sent before a go-back-N rewind) or behind
  -- snd_una is ignored, and the payload is still taken.
  return true;
end;

-- RECEIVE
procedure ReceiveSynchronised(s: side_t; g: segment_t; depth: depth_t);
var
  accepted: boolean;
  finpos: seq_t;
  slot: region_index_t;
begin
  if g.rst then
    if InWindow(s, g.seq) then
      ResetClose(s);
    end;
    return;
  end;

  side[s].keepalives := 0;

  if g.syn & !g.ack then
    if side[s].state = SYN_RCVD then
      Transmit(s, true, false, Iss(s), false, depth);
    else
      SendAck(s, depth);
    end;
    return;
  end;

  if !g.ack then
    error "segment without ACK in a synchronised state";
  end;

  if !TakeAck(s, g, depth) then
    return;
  end;
  if side[s].state = CLOSED then
    return;
  end;

  if g.syn then
    SendAck(s, depth);
    return;
  end;

  if isundefined(g.data) & !g.fin then
    if !InWindow(s, g.seq) then
      SendAck(s, depth);
    end;
    return;
  end;

  accepted := false;
  if !isundefined(g.data) then
    if g.seq = side[s].rcv_nxt & (Free(s) > 0 | FAULT = 2)
       | FAULT = 1 & Dist(g.seq, side[s].rcv_nxt) < Free(s) then
      if side[s].state = ESTABLISHED | side[s].state = FIN_WAIT_1 | side[s].state = FIN_WAIT_2 then
        slot := side[s].rx_wr % Region(s);
        assert isundefined(side[s].rx_buf[slot]) "payload written over unread data";
        side[s].rx_buf[slot] := g.data;
        side[s].rx_wr := (side[s].rx_wr + 1) % (2 * Region(s));
        side[s].rcv_nxt := Plus(side[s].rcv_nxt, 1);
        side[s].received := side[s].received + 1;
        accepted := true;
      else
        error "payload in sequence after the peer's FIN";
      end;
    end;
    finpos := Plus(g.seq, 1);
  else
    finpos := g.seq;
  end;

  if g.fin & finpos = side[s].rcv_nxt & (accepted | isundefined(g.data)) then
    PeerFinReceived(s);
  end;

  SendAck(s, depth);
end;

procedure Receive(s: side_t; g: segment_t);
var depth: depth_t;
begin
  depth := ReplyDepth(g);
  switch side[s].state
  case CLOSED:
    if !g.rst | FAULT = 4 then
      ReplyReset(s, g, depth);
    end;

  case LISTEN:
    if g.rst then
      -- nothing to reset
    elsif g.ack then
      ReplyReset(s, g, depth);
    elsif g.syn then
      Synchronise(s, g);
      side[s].snd_una := Iss(s);
      side[s].snd_nxt := Plus(Iss(s), 1);
      side[s].state := SYN_RCVD;
      Transmit(s, true, false, Iss(s), false, depth);
    else
      error "segment without SYN, ACK or RST in LISTEN";
    end;

  case SYN_SENT:
    if g.ack & g.ackno != side[s].snd_nxt then
      if !g.rst then
        ReplyReset(s, g, depth);
      end;
    elsif g.rst then
      if g.ack then
        ResetClose(s);
      end;
    elsif g.syn then
      Synchronise(s, g);
      if g.ack then
        side[s].snd_una := g.ackno;
        side[s].state := ESTABLISHED;
        SendAck(s, depth);
      else
        side[s].state := SYN_RCVD;
        Transmit(s, true, false, Iss(s), false, depth);
      end;
    else
      error "ACK of our SYN without the peer's SYN";
    end;

  else
    ReceiveSynchronised(s, g, depth);
  end;
end;

-- START
procedure ClearSide(s: side_t);
begin
  undefine side[s];
  side[s].state := CLOSED;
  side[s].rx_wr := 0;
  side[s].rx_rd := 0;
  side[s].opened := false;
  side[s].written := 0;
  side[s].received := 0;
  side[s].read := 0;
end;

ruleset sc: scenario_t do
  startstate "open"
  begin
    undefine channel;
    scenario := sc;
    ClearSide(0);
    ClearSide(1);
    reset_seen := false;
    if sc = RST_STORM then
      -- no open: the storm start state below sets up the stale segment
      side[0].opened := true;
      side[1].opened := true;
    end;
  end;
end;

ruleset stale_seq: seq_t; stale_ack: seq_t do
  startstate "stale segment between two closed sockets"
  var g: segment_t;
  begin
    undefine channel;
    scenario := RST_STORM;
    ClearSide(0);
    ClearSide(1);
    side[0].opened := true;
    side[1].opened := true;
    reset_seen := false;
    undefine g;
    g.syn := false;
    g.ack := true;
    g.fin := false;
    g.rst := false;
    g.seq := stale_seq;
    g.ackno := stale_ack;
    g.window := 1;
    g.data := 0;
    g.depth := 0;
    Enqueue(0, g);
  end;
end;

-- HOST
ruleset s: side_t do

  rule "host connects"
    side[s].state = CLOSED & !side[s].opened & OpensActively(s) & scenario != RST_STORM
  ==>
  begin
    side[s].opened := true;
    side[s].passive := false;
    side[s].state := SYN_SENT;
    side[s].snd_una := Iss(s);
    side[s].snd_nxt := Plus(Iss(s), 1);
    side[s].retries := 0;
    Transmit(s, true, false, Iss(s), false, 0);
  end;

  rule "host listens"
    side[s].state = CLOSED & !side[s].opened & !OpensActively(s) & scenario != RST_STORM
  ==>
  begin
    side[s].opened := true;
    side[s].passive := true;
    side[s].state := LISTEN;
  end;

  rule "host writes a byte"
    (side[s].state = ESTABLISHED | side[s].state = CLOSE_WAIT)
    & side[s].written < Bytes(s) & !side[s].close_req
    & Dist(side[s].tx_end, side[s].snd_una) < TX_REGION
  ==>
  begin
    side[s].tx_buf[TxSlot(s, side[s].tx_end)] := side[s].written;
    side[s].tx_end := Plus(side[s].tx_end, 1);
    side[s].written := side[s].written + 1;
  end;

  rule "host closes"
    (side[s].state = ESTABLISHED | side[s].state = CLOSE_WAIT)
    & side[s].written = Bytes(s) & !side[s].close_req
  ==>
  begin
    side[s].close_req := true;
  end;

  rule "host reads a byte"
    side[s].rx_rd != side[s].rx_wr
  ==>
  var
    slot: region_index_t;
    was_closed: boolean;
  begin
    was_closed := Advertised(s) = 0;
    slot := side[s].rx_rd % Region(s);
    assert side[s].rx_buf[slot] = side[s].read "host read a byte out of order";
    undefine side[s].rx_buf[slot];
    side[s].rx_rd := (side[s].rx_rd + 1) % (2 * Region(s));
    side[s].read := side[s].read + 1;
    if was_closed & Advertised(s) > 0 & (side[s].state = ESTABLISHED | side[s].state = FIN_WAIT_1 | side[s].state = FIN_WAIT_2) then
      -- window update
      SendAck(s, 0);
    end;
  end;

end;

-- TRANSMIT
ruleset s: side_t do

  rule "send a byte"
    (side[s].state = ESTABLISHED | side[s].state = CLOSE_WAIT | FinSent(s))
    & Before(side[s].snd_nxt, side[s].tx_end)
    & Dist(side[s].snd_nxt, side[s].snd_una) < side[s].snd_wnd
  ==>
  begin
    SendAt(s, side[s].snd_nxt, false);
    side[s].snd_nxt := Plus(side[s].snd_nxt, 1);
  end;

  rule "send FIN"
    (side[s].state = ESTABLISHED | side[s].state = CLOSE_WAIT | FinSent(s))
    & side[s].close_req & side[s].snd_nxt = side[s].tx_end
  ==>
  begin
    SendAt(s, side[s].snd_nxt, false);
    side[s].snd_nxt := Plus(side[s].snd_nxt, 1);
    if side[s].state = ESTABLISHED then
      side[s].state := FIN_WAIT_1;
    elsif side[s].state = CLOSE_WAIT then
      side[s].state := LAST_ACK;
    end;
  end;

  rule "TIME_WAIT ends"
    side[s].state = TIME_WAIT
  ==>
  begin
    Shut(s);
  end;

  -- engine timers
  rule "retransmit timer expires"
    (side[s].state = SYN_SENT | side[s].state = SYN_RCVD | side[s].state = ESTABLISHED
       | side[s].state = CLOSE_WAIT | FinSent(s))
    & (side[s].snd_nxt != side[s].snd_una | ZeroWindowWait(s) & FAULT != 3)
  ==>
  var first: seq_t;
  begin
    if AbortsAllowed() & IsEngine(s) & side[s].retries = RETRY_LIMIT then
      Abort(s);
    else
      if AbortsAllowed() & IsEngine(s) then
        side[s].retries := side[s].retries + 1;
      end;
      -- go back to the oldest unacknowledged number; with a zero window this is the probe
      first := side[s].snd_una;
      side[s].probing := first != Iss(s) & Before(first, side[s].tx_end) & side[s].snd_wnd = 0;
      SendAt(s, first, false);
      side[s].snd_nxt := Plus(first, 1);
    end;
  end;

  rule "keepalive timer expires"
    IsEngine(s) & AbortsAllowed() & side[s].state = ESTABLISHED & !side[s].close_req
    & side[s].snd_una = side[s].snd_nxt & side[s].snd_nxt = side[s].tx_end
  ==>
  begin
    if side[s].keepalives = KEEPALIVE_LIMIT then
      Abort(s);
    else
      side[s].keepalives := side[s].keepalives + 1;
      Transmit(s, false, false, Previous(side[s].snd_nxt), false, 0);
    end;
  end;

  -- peer freedoms
  rule "peer sends its last byte with FIN"
    !IsEngine(s) & (side[s].state = ESTABLISHED | side[s].state = CLOSE_WAIT)
    & side[s].close_req & Plus(side[s].snd_nxt, 1) = side[s].tx_end
    & Dist(side[s].snd_nxt, side[s].snd_una) < side[s].snd_wnd
  ==>
  begin
    Transmit(s, false, true, side[s].snd_nxt, true, 0);
    side[s].snd_nxt := Plus(side[s].tx_end, 1);
    if side[s].state = ESTABLISHED then
      side[s].state := FIN_WAIT_1;
    else
      side[s].state := LAST_ACK;
    end;
  end;

  rule "peer aborts"
    !IsEngine(s) & AbortsAllowed()
    & side[s].state != CLOSED & side[s].state != LISTEN & side[s].state != SYN_SENT
  ==>
  begin
    Abort(s);
  end;

end;

-- CHANNEL FAULTS
ruleset k: slot_t do

  rule "deliver"
    !isundefined(channel[k].seq)
  ==>
  var g: segment_t;
  begin
    g := channel[k];
    undefine channel[k];
    Receive(1 - g.sender, g);
  end;

  rule "lose"
    !isundefined(channel[k].seq)
  ==>
  begin
    undefine channel[k];
  end;

  -- a duplicate is the same segment delivered again later
  rule "deliver a copy"
    !isundefined(channel[k].seq)
  ==>
  begin
    Receive(1 - channel[k].sender, channel[k]);
  end;

end;

-- PROPERTIES
invariant "no reply to a reset"
  forall k: slot_t do
    isundefined(channel[k].seq) | channel[k].depth < 2
  end;

invariant "sent numbers stay within the written stream"
  forall s: side_t do
    (side[s].state = ESTABLISHED | side[s].state = CLOSE_WAIT | side[s].state = FIN_WAIT_1
     | side[s].state = FIN_WAIT_2 | side[s].state = CLOSING | side[s].state = TIME_WAIT
     | side[s].state = LAST_ACK)
    ->
    Dist(side[s].snd_nxt, side[s].snd_una) <= Dist(StreamLimit(s), side[s].snd_una)
    & Dist(StreamLimit(s), side[s].snd_una) <= TX_REGION + 1
  end;

invariant "closed after a clean close means every byte arrived"
  forall s: side_t do
    side[s].state = TIME_WAIT -> side[s].received = Bytes(1 - s)
  end;

liveness "connection completes"
  !ProgressRun()
  | reset_seen
  | side[0].state = CLOSED & side[1].state = CLOSED
    & side[0].read = Bytes(1) & side[1].read = Bytes(0);
