-- Link protocol model

const
  NUM_LANES : 1;
  NUM_TAGS : 2;
  RESPONSES : 2;
  SLOTS : 2;
  PHY_DEPTH : 6;
  RXQ_DEPTH : 3;
  TXQ_DEPTH : 2;
  CONNECTIONS : 1;
  RESETS : 1;
  PROGRESS : 1;

  -- Allow the reset only before the host first uses the tags again. The
  -- progress check after a reset in any round takes close to 5 minutes.
  RESET_FIRST_ROUND : 1;

  -- rules that the checks showed to be needed (0 gives the counterexample)
  NAK_DISCARDS : 1;
  HOLD_LEADING_ONLY : 1;
  GRANT_IN_CONNECTION : 1;
  HOST_RESENDS_LOST : 1;

  -- choices of the specification (0 gives the earlier behaviour)
  REFUSE_AT_CLOSE : 1;
  RESET_CLEARS_RXQ : 1;

  -- responses of a command that the host takes again after a link reset
  HOST_REPEATS : 2;

type
  lane_t : 0..NUM_LANES-1;
  tag_t : 0..NUM_TAGS-1;
  initiator_t : 0..NUM_TAGS-1;
  seq_t : 0..RESPONSES-1;
  slot_t : 0..SLOTS-1;
  connection_t : 0..CONNECTIONS-1;

  -- PHY words, with a frame collapsed into one word
  primitive_kind : enum { P_OPEN, P_OPEN_ACCEPT, P_OPEN_REJECT, P_RRDY, P_FRAME, P_ACK, P_NAK, P_DONE, P_CLOSE };
  primitive_t : record
    kind : primitive_kind;
    initiator : initiator_t;
    tag : tag_t;
    seq : seq_t;
  end;
  channel_t : record
    word : array [0..PHY_DEPTH-1] of primitive_t;
    count : 0..PHY_DEPTH;
  end;

  -- receive FIFO, lane to top
  event_kind : enum { E_OPENED, E_CLOSED, E_ACKED, E_NAKED, E_REFUSED, E_REJECTED, E_FRAME };
  event_t : record
    kind : event_kind;
    initiator : initiator_t;
    connection : connection_t;
    slot : slot_t;
    tag : tag_t;
    good : boolean;
  end;
  rxq_t : record
    word : array [0..RXQ_DEPTH-1] of event_t;
    count : 0..RXQ_DEPTH;
    link_reset : boolean;
  end;

  -- transmit FIFO, top to lane: a request word and its frame are one entry
  request_kind : enum { T_REQUEST, T_RESTART };
  request_t : record
    kind : request_kind;
    slot : slot_t;
    initiator : initiator_t;
  end;
  txq_t : record
    word : array [0..TXQ_DEPTH-1] of request_t;
    count : 0..TXQ_DEPTH;
  end;

  link_state_t : enum { L_IDLE, L_OPENING, L_CONNECTED, L_CLOSED_WAIT };
  transmit_state_t : enum { X_NONE, X_HELD, X_UNANSWERED, X_DISCARD };
  link_t : record
    state : link_state_t;
    initiator : initiator_t;
    connection : connection_t;
    done_sent : boolean;
    done_received : boolean;
    close_sent : boolean;
    close_received : boolean;
    timed_out : boolean;
    host_credit : 0..1;
    rrdy_out : 0..1;
    rx_available : 0..1;
    tx_available : 0..TXQ_DEPTH;
    pending_seen : 0..SLOTS;
    transmit : transmit_state_t;
    request : request_t;
    request_closed : boolean;
    open_waiting : boolean;
    waiting_initiator : initiator_t;
  end;

  host_state_t : enum { H_IDLE, H_OPENING, H_CONNECTED };
  host_t : record
    state : host_state_t;
    initiator : initiator_t;
    done_sent : boolean;
    done_received : boolean;
    close_sent : boolean;
    close_received : boolean;
    credit : 0..1;
    granted : 0..1;
    unanswered : boolean;
    unanswered_tag : tag_t;
  end;

  command_state_t : enum { C_NEW, C_SEND, C_SENT, C_WAIT, C_FINISHED };
  command_t : record
    state : command_state_t;
    lane : lane_t;
    expect : 0..RESPONSES;
    duplicate_allowed : boolean;
  end;

  slot_entry_t : record
    tag : tag_t;
    seq : seq_t;
    initiator : initiator_t;
  end;
  agent_t : record
    connected : boolean;
    initiator : initiator_t;
    connection : connection_t;
    reserved : 0..1;
    rx_lag : 0..1;
    tx_lag : 0..TXQ_DEPTH;
    slot : array [slot_t] of slot_entry_t;
    oldest : slot_t;
    count : 0..SLOTS;
    next : 0..SLOTS;
    restart_due : boolean;
    retry_wait : boolean;
    refused_wait : boolean;
    resetting : boolean;
    ack_due : boolean;
    ack_flight : boolean;
  end;

  entry_t : record
    valid : boolean;
    initiator : initiator_t;
    connection : connection_t;
    lane : lane_t;
    pending : 0..NUM_LANES*SLOTS;
  end;

  dut_t : record
    left : 0..RESPONSES;
    started : boolean;
  end;

var
  link : array [lane_t] of link_t;
  host : array [lane_t] of host_t;
  agent : array [lane_t] of agent_t;
  to_lane : array [lane_t] of channel_t;
  to_host : array [lane_t] of channel_t;
  rxq : array [lane_t] of rxq_t;
  txq : array [lane_t] of txq_t;
  command : array [tag_t] of command_t;
  entry : array [tag_t] of entry_t;
  dut : array [tag_t] of dut_t;
  resets : 0..RESETS;

-- PHY channels

function channel_full(c : channel_t) : boolean;
begin
  return c.count = PHY_DEPTH;
end;

procedure send(var c : channel_t; kind : primitive_kind);
begin
  assert c.count < PHY_DEPTH "PHY channel overflow";
  undefine c.word[c.count];
  c.word[c.count].kind := kind;
  c.count := c.count + 1;
end;

procedure send_open(var c : channel_t; initiator : initiator_t);
begin
  send(c, P_OPEN);
  c.word[c.count-1].initiator := initiator;
end;

procedure drop_head(var c : channel_t);
begin
  for i := 0 to PHY_DEPTH-2 do
    c.word[i] := c.word[i+1];
  end;
  undefine c.word[PHY_DEPTH-1];
  c.count := c.count - 1;
end;

procedure clear_channel(var c : channel_t);
begin
  undefine c.word;
  c.count := 0;
end;

-- receive FIFO

procedure push_event(var q : rxq_t; kind : event_kind);
begin
  assert q.count < RXQ_DEPTH "receive FIFO overflow";
  undefine q.word[q.count];
  q.word[q.count].kind := kind;
  q.count := q.count + 1;
end;

procedure push_slot_event(var q : rxq_t; kind : event_kind; slot : slot_t);
begin
  push_event(q, kind);
  q.word[q.count-1].slot := slot;
end;

procedure pop_event(var q : rxq_t);
begin
  for i := 0 to RXQ_DEPTH-2 do
    q.word[i] := q.word[i+1];
  end;
  undefine q.word[RXQ_DEPTH-1];
  q.count := q.count - 1;
end;

-- transmit FIFO

procedure pop_request(var q : txq_t);
begin
  for i := 0 to TXQ_DEPTH-2 do
    q.word[i] := q.word[i+1];
  end;
  undefine q.word[TXQ_DEPTH-1];
  q.count := q.count - 1;
end;

function requests_in(q : txq_t) : 0..TXQ_DEPTH;
var n : 0..TXQ_DEPTH;
begin
  n := 0;
  for i := 0 to TXQ_DEPTH-1 do
    if i < q.count then
      if q.word[i].kind = T_REQUEST then n := n + 1; endif;
    endif;
  end;
  return n;
end;

-- lane helpers

function tag_initiator(t : tag_t) : initiator_t;
begin
  return t;
end;

-- Only tag 0 carries a second response, which is enough to check order.
function responses(t : tag_t) : 1..RESPONSES;
begin
  return t = 0 ? RESPONSES : 1;
end;

function next_connection(c : connection_t) : connection_t;
begin
  return (c + 1) % CONNECTIONS;
end;

-- refuse the held request and discard up to the restart word
procedure refuse(l : lane_t; kind : event_kind);
begin
  push_slot_event(rxq[l], kind, link[l].request.slot);
  link[l].transmit := X_DISCARD;
  undefine link[l].request;
  link[l].request_closed := false;
end;

-- A request taken but not sent is refused ahead of CLOSED, and the top sends
-- it again after the close. No frame can be unanswered here, because neither
-- side sends CLOSE with a frame unanswered and the second timeout is left out.
procedure end_lane_connection(l : lane_t);
begin
  assert link[l].transmit != X_UNANSWERED "connection ends with a frame unanswered";
  if link[l].transmit = X_HELD then
    if REFUSE_AT_CLOSE = 1 then
      refuse(l, E_REFUSED);
    else
      link[l].request_closed := true;
    endif;
  endif;
  link[l].state := L_CLOSED_WAIT;
  undefine link[l].initiator;
  link[l].done_sent := false;
  link[l].done_received := false;
  link[l].close_sent := false;
  link[l].close_received := false;
  link[l].timed_out := false;
  link[l].host_credit := 0;
  link[l].rrdy_out := 0;
  push_event(rxq[l], E_CLOSED);
end;

procedure end_host_connection(l : lane_t);
begin
  host[l].state := H_IDLE;
  undefine host[l].initiator;
  host[l].done_sent := false;
  host[l].done_received := false;
  host[l].close_sent := false;
  host[l].close_received := false;
  host[l].credit := 0;
  host[l].granted := 0;
end;

procedure accept_open(l : lane_t; initiator : initiator_t);
begin
  link[l].state := L_CONNECTED;
  link[l].initiator := initiator;
  link[l].connection := next_connection(link[l].connection);
  push_event(rxq[l], E_OPENED);
  rxq[l].word[rxq[l].count-1].initiator := initiator;
  rxq[l].word[rxq[l].count-1].connection := link[l].connection;
  send(to_host[l], P_OPEN_ACCEPT);
end;

-- a request for the connected initiator keeps DONE back
function holds_done(l : lane_t) : boolean;
begin
  return link[l].pending_seen > 0
       | link[l].transmit = X_UNANSWERED
       | (link[l].transmit = X_HELD & link[l].request.initiator = link[l].initiator);
end;

-- top helpers

-- Count only the frames ahead of the first one for another initiator. A frame
-- behind that one cannot leave on this connection, and holding DONE for it
-- would keep the lane until the credit timeout.
function pending_for_connection(l : lane_t) : 0..SLOTS;
var n : 0..SLOTS;
var blocked : boolean;
begin
  n := 0;
  blocked := !agent[l].connected;
  for i := 0 to SLOTS-1 do
    if !blocked & i < agent[l].count then
      if agent[l].slot[(agent[l].oldest + i) % SLOTS].initiator = agent[l].initiator then
        n := n + 1;
      elsif HOLD_LEADING_ONLY = 1 then
        blocked := true;
      endif;
    endif;
  end;
  return n;
end;

function queued_frames(t : tag_t) : 0..NUM_LANES*SLOTS;
var n : 0..NUM_LANES*SLOTS;
begin
  n := 0;
  for l : lane_t do
    for i := 0 to SLOTS-1 do
      if i < agent[l].count then
        if agent[l].slot[(agent[l].oldest + i) % SLOTS].tag = t then
          n := n + 1;
        endif;
      endif;
    end;
  end;
  return n;
end;

function slot_live(l : lane_t; s : slot_t) : boolean;
begin
  return exists i : slot_t do i < agent[l].count & (agent[l].oldest + i) % SLOTS = s end;
end;

function queued(l : lane_t) : 0..SLOTS;
begin
  return agent[l].count;
end;

-- the lane that the tag table gives a new frame of tag t
function may_route(t : tag_t; l : lane_t) : boolean;
var keeps : boolean;
begin
  if entry[t].pending > 0 then
    return l = entry[t].lane;
  endif;
  keeps := agent[entry[t].lane].connected
         & agent[entry[t].lane].connection = entry[t].connection;
  if keeps then
    return l = entry[t].lane;
  endif;
  if exists m : lane_t do !agent[m].connected end then
    return !agent[l].connected
         & forall m : lane_t do agent[m].connected | queued(l) <= queued(m) end;
  endif;
  return forall m : lane_t do queued(l) <= queued(m) end;
end;

-- host side of a lost link
procedure host_link_lost(l : lane_t);
begin
  end_host_connection(l);
  if host[l].unanswered then
    command[host[l].unanswered_tag].state := C_SEND;
    undefine command[host[l].unanswered_tag].lane;
  endif;
  host[l].unanswered := false;
  undefine host[l].unanswered_tag;
  for t : tag_t do
    if command[t].expect > 0 then
      command[t].duplicate_allowed := true;
    endif;
  end;
end;

startstate
begin
  for l : lane_t do
    undefine link[l];
    link[l].state := L_IDLE;
    link[l].connection := 0;
    link[l].done_sent := false;
    link[l].done_received := false;
    link[l].close_sent := false;
    link[l].close_received := false;
    link[l].timed_out := false;
    link[l].host_credit := 0;
    link[l].rrdy_out := 0;
    link[l].rx_available := 0;
    link[l].tx_available := 0;
    link[l].pending_seen := 0;
    link[l].transmit := X_NONE;
    link[l].request_closed := false;
    link[l].open_waiting := false;

    undefine host[l];
    host[l].state := H_IDLE;
    host[l].done_sent := false;
    host[l].done_received := false;
    host[l].close_sent := false;
    host[l].close_received := false;
    host[l].credit := 0;
    host[l].granted := 0;
    host[l].unanswered := false;

    undefine agent[l];
    agent[l].connected := false;
    agent[l].reserved := 0;
    agent[l].rx_lag := 0;
    agent[l].tx_lag := 0;
    agent[l].oldest := 0;
    agent[l].count := 0;
    agent[l].next := 0;
    agent[l].restart_due := false;
    agent[l].retry_wait := false;
    agent[l].refused_wait := false;
    agent[l].resetting := false;
    agent[l].ack_due := false;
    agent[l].ack_flight := false;

    clear_channel(to_lane[l]);
    clear_channel(to_host[l]);
    undefine rxq[l];
    rxq[l].count := 0;
    rxq[l].link_reset := false;
    undefine txq[l];
    txq[l].count := 0;
  end;
  for t : tag_t do
    undefine command[t];
    command[t].state := C_NEW;
    command[t].expect := 0;
    command[t].duplicate_allowed := false;
    undefine entry[t];
    entry[t].valid := false;
    entry[t].pending := 0;
    dut[t].left := 0;
    dut[t].started := false;
  end;
  resets := 0;
end;

------------------------------------------------------------------------
-- host
------------------------------------------------------------------------

ruleset t : tag_t do
  rule "host starts a command"
    command[t].state = C_NEW
  ==>
  begin
    command[t].state := C_SEND;
  end;
end;

-- Tags are used again only once every command has finished and no frame is pending.
rule "host starts the next commands"
  forall t : tag_t do command[t].state = C_FINISHED & entry[t].pending = 0 end
==>
begin
  for t : tag_t do
    command[t].state := C_NEW;
    command[t].expect := 0;
    command[t].duplicate_allowed := false;
    dut[t].started := false;
  end;
  if RESET_FIRST_ROUND = 1 then
    resets := RESETS;
  endif;
end;

ruleset l : lane_t; i : initiator_t do
  rule "host sends OPEN"
    host[l].state = H_IDLE & !channel_full(to_lane[l])
    & exists t : tag_t do command[t].state = C_SEND & tag_initiator(t) = i end
  ==>
  begin
    host[l].state := H_OPENING;
    host[l].initiator := i;
    send_open(to_lane[l], i);
  end;
end;

ruleset l : lane_t do
  rule "host sends RRDY"
    host[l].state = H_CONNECTED & !host[l].close_sent & host[l].granted = 0
    & !channel_full(to_lane[l])
  ==>
  begin
    host[l].granted := 1;
    send(to_lane[l], P_RRDY);
  end;

  rule "host sends DONE"
    host[l].state = H_CONNECTED & !host[l].done_sent & !host[l].unanswered
    & !channel_full(to_lane[l])
  ==>
  begin
    host[l].done_sent := true;
    send(to_lane[l], P_DONE);
  end;

  rule "host sends CLOSE"
    host[l].state = H_CONNECTED & host[l].done_sent & host[l].done_received
    & !host[l].close_sent & !host[l].unanswered & !channel_full(to_lane[l])
  ==>
  begin
    host[l].close_sent := true;
    send(to_lane[l], P_CLOSE);
    if host[l].close_received then
      end_host_connection(l);
    endif;
  end;
end;

ruleset l : lane_t; t : tag_t do
  rule "host sends a command frame"
    host[l].state = H_CONNECTED & host[l].initiator = tag_initiator(t)
    & !host[l].done_sent & host[l].credit = 1 & !host[l].unanswered
    & command[t].state = C_SEND & !channel_full(to_lane[l])
  ==>
  begin
    host[l].credit := 0;
    host[l].unanswered := true;
    host[l].unanswered_tag := t;
    command[t].state := C_SENT;
    command[t].lane := l;
    send(to_lane[l], P_FRAME);
    to_lane[l].word[to_lane[l].count-1].tag := t;
  end;
end;

-- host takes one PHY word
ruleset l : lane_t; ack : boolean do
  rule "host receives"
    to_host[l].count > 0
  ==>
  var word : primitive_t;
  var t : tag_t;
  begin
    word := to_host[l].word[0];
    drop_head(to_host[l]);
    switch word.kind
    case P_OPEN:
      -- The host's own OPEN wins, so the lane's is dropped.
      if host[l].state = H_IDLE then
        if ack then
          host[l].state := H_CONNECTED;
          host[l].initiator := word.initiator;
          send(to_lane[l], P_OPEN_ACCEPT);
        else
          send(to_lane[l], P_OPEN_REJECT);
        endif;
      elsif host[l].state = H_CONNECTED then
        error "OPEN from the lane inside a connection";
      endif;
    case P_OPEN_ACCEPT:
      assert host[l].state = H_OPENING "OPEN_ACCEPT not expected by the host";
      host[l].state := H_CONNECTED;
    case P_OPEN_REJECT:
      assert host[l].state = H_OPENING "OPEN_REJECT not expected by the host";
      end_host_connection(l);
    case P_RRDY:
      assert host[l].state = H_CONNECTED "RRDY outside a connection";
      assert host[l].credit = 0 "lane granted more than one credit";
      host[l].credit := 1;
    case P_FRAME:
      t := word.tag;
      assert host[l].state = H_CONNECTED "frame outside a connection";
      assert host[l].granted = 1 "frame without an unused RRDY";
      assert !host[l].done_received "frame after the lane's DONE";
      assert word.initiator = host[l].initiator "frame sent on another initiator's connection";
      assert tag_initiator(t) = host[l].initiator "frame's tag belongs to another initiator";
      host[l].granted := 0;
      if ack then
        if command[t].state != C_FINISHED & word.seq = command[t].expect then
          command[t].expect := command[t].expect + 1;
          command[t].duplicate_allowed := false;
          if command[t].expect = responses(t) & command[t].state != C_SENT then
            command[t].state := C_FINISHED;
            undefine command[t].lane;
          endif;
        else
          assert command[t].duplicate_allowed & word.seq < command[t].expect
                 & word.seq + HOST_REPEATS >= command[t].expect
                 "response out of order";
        endif;
        send(to_lane[l], P_ACK);
      else
        send(to_lane[l], P_NAK);
      endif;
    case P_ACK:
      assert host[l].unanswered "ACK with no frame unanswered";
      t := host[l].unanswered_tag;
      host[l].unanswered := false;
      undefine host[l].unanswered_tag;
      if command[t].expect = responses(t) then
        command[t].state := C_FINISHED;
        undefine command[t].lane;
      else
        command[t].state := C_WAIT;
      endif;
    case P_NAK:
      assert host[l].unanswered "NAK with no frame unanswered";
      t := host[l].unanswered_tag;
      host[l].unanswered := false;
      undefine host[l].unanswered_tag;
      if command[t].expect = responses(t) then
        command[t].state := C_FINISHED;
      else
        command[t].state := C_SEND;
      endif;
      undefine command[t].lane;
    case P_DONE:
      assert host[l].state = H_CONNECTED & !host[l].done_received "DONE not expected by the host";
      host[l].done_received := true;
    case P_CLOSE:
      assert host[l].state = H_CONNECTED & host[l].done_sent & host[l].done_received
             & !host[l].close_received "CLOSE not expected by the host";
      host[l].close_received := true;
      if host[l].close_sent then
        end_host_connection(l);
      endif;
    endswitch;
  end;
end;

------------------------------------------------------------------------
-- lane link layer
------------------------------------------------------------------------

ruleset l : lane_t do
  rule "lane receives"
    to_lane[l].count > 0 & rxq[l].count < RXQ_DEPTH - 1
  ==>
  var word : primitive_t;
  begin
    word := to_lane[l].word[0];
    drop_head(to_lane[l]);
    switch word.kind
    case P_OPEN:
      if link[l].state = L_OPENING then
        refuse(l, E_REJECTED);
        link[l].state := L_IDLE;
        accept_open(l, word.initiator);
      elsif link[l].state = L_IDLE then
        accept_open(l, word.initiator);
      elsif link[l].state = L_CLOSED_WAIT then
        assert !link[l].open_waiting "second OPEN while one waits for close_ack";
        link[l].open_waiting := true;
        link[l].waiting_initiator := word.initiator;
      else
        error "OPEN from the host inside a connection";
      endif;
    case P_OPEN_ACCEPT:
      assert link[l].state = L_OPENING "OPEN_ACCEPT not expected by the lane";
      link[l].state := L_CONNECTED;
      link[l].initiator := link[l].request.initiator;
      link[l].connection := next_connection(link[l].connection);
      push_event(rxq[l], E_OPENED);
      rxq[l].word[rxq[l].count-1].initiator := link[l].initiator;
      rxq[l].word[rxq[l].count-1].connection := link[l].connection;
    case P_OPEN_REJECT:
      assert link[l].state = L_OPENING "OPEN_REJECT not expected by the lane";
      link[l].state := L_IDLE;
      refuse(l, E_REJECTED);
    case P_RRDY:
      assert link[l].state = L_CONNECTED "RRDY outside a connection";
      assert link[l].host_credit = 0 "host granted more than one credit";
      link[l].host_credit := 1;
      link[l].timed_out := false;
    case P_FRAME:
      assert link[l].state = L_CONNECTED "frame outside a connection";
      assert link[l].rrdy_out = 1 "host frame without an unused RRDY";
      assert !link[l].done_received "host frame after the host's DONE";
      link[l].rrdy_out := 0;
      push_event(rxq[l], E_FRAME);
      rxq[l].word[rxq[l].count-1].tag := word.tag;
      rxq[l].word[rxq[l].count-1].good := true;
      send(to_host[l], P_ACK);
    case P_ACK:
      assert link[l].transmit = X_UNANSWERED "ACK with no frame unanswered";
      push_slot_event(rxq[l], E_ACKED, link[l].request.slot);
      link[l].transmit := X_NONE;
      undefine link[l].request;
    case P_NAK:
      assert link[l].transmit = X_UNANSWERED "NAK with no frame unanswered";
      push_slot_event(rxq[l], E_NAKED, link[l].request.slot);
      -- Words already queued behind the NAKed frame would overtake its resend.
      link[l].transmit := NAK_DISCARDS = 1 ? X_DISCARD : X_NONE;
      undefine link[l].request;
    case P_DONE:
      assert link[l].state = L_CONNECTED & !link[l].done_received "DONE not expected by the lane";
      link[l].done_received := true;
    case P_CLOSE:
      assert link[l].state = L_CONNECTED & link[l].done_sent & link[l].done_received
             & !link[l].close_received "CLOSE not expected by the lane";
      link[l].close_received := true;
      if link[l].close_sent then
        end_lane_connection(l);
      endif;
    endswitch;
  end;
end;

ruleset l : lane_t do
  rule "lane takes a request"
    txq[l].count > 0 & txq[l].word[0].kind = T_REQUEST & link[l].tx_available > 0
    & (link[l].transmit = X_NONE | link[l].transmit = X_DISCARD)
  ==>
  begin
    link[l].tx_available := link[l].tx_available - 1;
    if link[l].transmit = X_NONE then
      link[l].transmit := X_HELD;
      link[l].request := txq[l].word[0];
    endif;
    pop_request(txq[l]);
  end;

  rule "lane takes a restart"
    txq[l].count > 0 & txq[l].word[0].kind = T_RESTART
    & link[l].transmit != X_HELD & link[l].transmit != X_UNANSWERED
  ==>
  begin
    assert link[l].transmit = X_DISCARD | NAK_DISCARDS = 0 "restart word outside a discard";
    link[l].transmit := X_NONE;
    pop_request(txq[l]);
  end;

  -- An OPEN held until close_ack goes ahead of the lane's own.
  rule "lane answers a waiting OPEN"
    link[l].state = L_IDLE & link[l].open_waiting & !channel_full(to_host[l])
    & rxq[l].count < RXQ_DEPTH
  ==>
  begin
    accept_open(l, link[l].waiting_initiator);
    link[l].open_waiting := false;
    undefine link[l].waiting_initiator;
  end;

  rule "lane opens for its request"
    link[l].state = L_IDLE & link[l].transmit = X_HELD & !link[l].open_waiting
    & !channel_full(to_host[l])
  ==>
  begin
    link[l].state := L_OPENING;
    send_open(to_host[l], link[l].request.initiator);
  end;

  rule "lane refuses a request for another initiator"
    link[l].state = L_CONNECTED & link[l].transmit = X_HELD
    & link[l].request.initiator != link[l].initiator & rxq[l].count < RXQ_DEPTH - 1
  ==>
  begin
    refuse(l, E_REFUSED);
  end;

  rule "lane sends a frame"
    link[l].state = L_CONNECTED & link[l].transmit = X_HELD
    & link[l].request.initiator = link[l].initiator & !link[l].done_sent
    & link[l].host_credit = 1 & !channel_full(to_host[l])
  ==>
  var frame : slot_entry_t;
  begin
    link[l].host_credit := 0;
    link[l].transmit := X_UNANSWERED;
    link[l].request_closed := false;
    send(to_host[l], P_FRAME);
    assert slot_live(l, link[l].request.slot) "request for a slot that was freed";
    frame := agent[l].slot[link[l].request.slot];
    assert frame.initiator = link[l].request.initiator "request word and staged frame disagree";
    to_host[l].word[to_host[l].count-1].tag := frame.tag;
    to_host[l].word[to_host[l].count-1].seq := frame.seq;
    to_host[l].word[to_host[l].count-1].initiator := link[l].request.initiator;
  end;

  rule "lane sends RRDY"
    link[l].state = L_CONNECTED & !link[l].done_received & !link[l].close_sent
    & link[l].rx_available > 0 & link[l].rrdy_out = 0 & !channel_full(to_host[l])
  ==>
  begin
    link[l].rx_available := link[l].rx_available - 1;
    link[l].rrdy_out := 1;
    send(to_host[l], P_RRDY);
  end;

  rule "credit timeout expires"
    link[l].state = L_CONNECTED & !link[l].done_sent & !link[l].timed_out
    & link[l].host_credit = 0
  ==>
  begin
    link[l].timed_out := true;
  end;

  rule "lane sends DONE"
    link[l].state = L_CONNECTED & !link[l].done_sent
    & (link[l].timed_out | (link[l].done_received & !holds_done(l)))
    & link[l].transmit != X_UNANSWERED & !channel_full(to_host[l])
  ==>
  begin
    link[l].done_sent := true;
    send(to_host[l], P_DONE);
  end;

  rule "lane sends CLOSE"
    link[l].state = L_CONNECTED & link[l].done_sent & link[l].done_received
    & !link[l].close_sent & link[l].transmit != X_UNANSWERED
    & !channel_full(to_host[l]) & rxq[l].count < RXQ_DEPTH - 1
  ==>
  begin
    link[l].close_sent := true;
    send(to_host[l], P_CLOSE);
    if link[l].close_received then
      end_lane_connection(l);
    endif;
  end;
end;

------------------------------------------------------------------------
-- counts crossing from core to tx
------------------------------------------------------------------------

ruleset l : lane_t do
  rule "lane samples rx_credit_count"
    agent[l].rx_lag > 0
  ==>
  begin
    assert link[l].rx_available + agent[l].rx_lag <= 1 "more than one receive credit outstanding";
    link[l].rx_available := link[l].rx_available + agent[l].rx_lag;
    agent[l].rx_lag := 0;
  end;

  rule "lane samples tx_complete_count"
    agent[l].tx_lag > 0
  ==>
  begin
    link[l].tx_available := link[l].tx_available + agent[l].tx_lag;
    agent[l].tx_lag := 0;
  end;

  rule "lane samples tx_pending_count"
    link[l].pending_seen != pending_for_connection(l)
  ==>
  begin
    link[l].pending_seen := pending_for_connection(l);
  end;

  -- The credit count is sampled with the toggle, since it was last changed 12 cycles before.
  rule "lane samples close_ack"
    agent[l].ack_flight
  ==>
  begin
    assert link[l].state = L_CLOSED_WAIT "close_ack toggled with no close to acknowledge";
    assert agent[l].rx_lag = 0 "a grant made after the toggle is lost in the new base";
    agent[l].ack_flight := false;
    link[l].state := L_IDLE;
    link[l].rx_available := 0;
    link[l].pending_seen := 0;
  end;
end;

------------------------------------------------------------------------
-- top: lane agent, tag table and ingress
------------------------------------------------------------------------

ruleset l : lane_t do
  rule "agent takes an event"
    rxq[l].count > 0
  ==>
  var word : event_t;
  var s : slot_t;
  var t : tag_t;
  begin
    word := rxq[l].word[0];
    pop_event(rxq[l]);
    switch word.kind
    case E_OPENED:
      assert !agent[l].connected "OPENED while connected";
      agent[l].connected := true;
      agent[l].initiator := word.initiator;
      agent[l].connection := word.connection;
    case E_CLOSED:
      assert agent[l].connected "CLOSED while not connected";
      agent[l].connected := false;
      agent[l].refused_wait := false;
      undefine agent[l].initiator;
      undefine agent[l].connection;
      agent[l].reserved := 0;
      agent[l].ack_due := !agent[l].resetting;
    case E_ACKED:
      assert agent[l].count > 0 & agent[l].next > 0 & word.slot = agent[l].oldest
             "ACKED for a frame that is not the oldest unanswered";
      s := agent[l].oldest;
      t := agent[l].slot[s].tag;
      entry[t].pending := entry[t].pending - 1;
      undefine agent[l].slot[s];
      agent[l].oldest := (s + 1) % SLOTS;
      agent[l].count := agent[l].count - 1;
      agent[l].next := agent[l].next - 1;
    case E_NAKED, E_REFUSED, E_REJECTED:
      assert agent[l].count > 0 & agent[l].next > 0 & word.slot = agent[l].oldest
             "refusal for a frame that is not the oldest unanswered";
      agent[l].next := 0;
      agent[l].restart_due := true;
      if word.kind = E_REJECTED then
        agent[l].retry_wait := true;
      endif;
      -- The frames wait for CLOSED, which only a connection can bring.
      if word.kind = E_REFUSED then
        assert agent[l].connected "REFUSED outside a connection";
        agent[l].refused_wait := true;
      endif;
    case E_FRAME:
      assert agent[l].reserved = 1 "host frame without reserved blocks";
      agent[l].reserved := 0;
      if word.good then
        t := word.tag;
        assert agent[l].connected & agent[l].initiator = tag_initiator(t)
               "host frame outside its initiator's connection";
        if entry[t].pending = 0 then
          entry[t].valid := true;
          entry[t].initiator := agent[l].initiator;
          entry[t].connection := agent[l].connection;
          entry[t].lane := l;
        endif;
        if !dut[t].started then
          dut[t].started := true;
          dut[t].left := responses(t);
        endif;
      endif;
    endswitch;
  end;

  rule "agent takes LINK_RESET"
    rxq[l].count = 0 & rxq[l].link_reset
  ==>
  begin
    rxq[l].link_reset := false;
    agent[l].connected := false;
    agent[l].refused_wait := false;
    undefine agent[l].initiator;
    undefine agent[l].connection;
    agent[l].reserved := 0;
    agent[l].next := 0;
    agent[l].restart_due := true;
    agent[l].retry_wait := false;
    agent[l].ack_due := true;
  end;

  -- Credit is granted only inside a connection, so no grant can fall into the base taken at close_ack.
  rule "agent grants receive credit"
    (agent[l].connected | GRANT_IN_CONNECTION = 0) & agent[l].reserved = 0 & !agent[l].resetting
    & !agent[l].ack_due
  ==>
  begin
    agent[l].reserved := 1;
    agent[l].rx_lag := 1;
  end;

  rule "agent toggles close_ack"
    agent[l].ack_due & !agent[l].ack_flight & agent[l].rx_lag = 0
  ==>
  begin
    agent[l].ack_due := false;
    agent[l].ack_flight := true;
    agent[l].resetting := false;
  end;

  rule "retry delay ends"
    agent[l].retry_wait
  ==>
  begin
    agent[l].retry_wait := false;
  end;

  rule "agent pushes a restart"
    agent[l].restart_due & !agent[l].resetting & txq[l].count < TXQ_DEPTH
  ==>
  begin
    agent[l].restart_due := false;
    undefine txq[l].word[txq[l].count];
    txq[l].word[txq[l].count].kind := T_RESTART;
    txq[l].count := txq[l].count + 1;
  end;

  rule "agent pushes a frame"
    !agent[l].restart_due & !agent[l].resetting & !agent[l].retry_wait & !agent[l].refused_wait
    & agent[l].next < agent[l].count & txq[l].count < TXQ_DEPTH
  ==>
  var s : slot_t;
  begin
    s := (agent[l].oldest + agent[l].next) % SLOTS;
    txq[l].word[txq[l].count].kind := T_REQUEST;
    txq[l].word[txq[l].count].slot := s;
    txq[l].word[txq[l].count].initiator := agent[l].slot[s].initiator;
    txq[l].count := txq[l].count + 1;
    agent[l].next := agent[l].next + 1;
    agent[l].tx_lag := agent[l].tx_lag + 1;
  end;
end;

ruleset t : tag_t; l : lane_t do
  rule "ingress queues a response frame"
    dut[t].left > 0 & agent[l].count < SLOTS & may_route(t, l)
  ==>
  var s : slot_t;
  begin
    assert entry[t].valid "response for a tag that is not valid";
    s := (agent[l].oldest + agent[l].count) % SLOTS;
    agent[l].slot[s].tag := t;
    agent[l].slot[s].seq := responses(t) - dut[t].left;
    agent[l].slot[s].initiator := entry[t].initiator;
    agent[l].count := agent[l].count + 1;
    entry[t].pending := entry[t].pending + 1;
    entry[t].lane := l;
    dut[t].left := dut[t].left - 1;
  end;
end;

------------------------------------------------------------------------
-- tx side reset
------------------------------------------------------------------------

-- The top sees the reset at the FIFO handshake and stops granting, pushing and
-- counting there. The reset empties the receive FIFO, so a command frame that
-- the lane has answered ACK never reaches the DUT, and every ACKED lost with it
-- makes the top send again a frame that the host already has. The host sends
-- again a command whose frame was lost, which stands for its command timeout.
ruleset l : lane_t do
  rule "tx side reset"
    resets < RESETS
  ==>
  begin
    resets := resets + 1;
    undefine link[l].initiator;
    undefine link[l].request;
    link[l].state := L_CLOSED_WAIT;
    link[l].connection := 0;
    link[l].done_sent := false;
    link[l].done_received := false;
    link[l].close_sent := false;
    link[l].close_received := false;
    link[l].timed_out := false;
    link[l].host_credit := 0;
    link[l].rrdy_out := 0;
    link[l].rx_available := 0;
    link[l].tx_available := 0;
    link[l].pending_seen := 0;
    link[l].transmit := X_DISCARD;
    link[l].request_closed := false;
    link[l].open_waiting := false;
    undefine link[l].waiting_initiator;

    host_link_lost(l);
    clear_channel(to_lane[l]);
    clear_channel(to_host[l]);

    if RESET_CLEARS_RXQ = 1 then
      undefine rxq[l].word;
      rxq[l].count := 0;
    endif;
    rxq[l].link_reset := true;
    for t : tag_t do
      if HOST_RESENDS_LOST = 1 & command[t].state = C_WAIT & !dut[t].started then
        command[t].state := C_SEND;
        undefine command[t].lane;
      endif;
    end;
    undefine txq[l];
    txq[l].count := 0;

    agent[l].rx_lag := 0;
    agent[l].tx_lag := 0;
    agent[l].resetting := true;
    agent[l].ack_due := false;
    agent[l].ack_flight := false;
  end;
end;

------------------------------------------------------------------------
-- properties
------------------------------------------------------------------------

invariant "one initiator per connection"
  forall l : lane_t do
    (link[l].state = L_CONNECTED & host[l].state = H_CONNECTED)
    -> link[l].initiator = host[l].initiator
  end;

invariant "transmit count matches the requests in the FIFO"
  forall l : lane_t do
    agent[l].resetting | link[l].tx_available + agent[l].tx_lag = requests_in(txq[l])
  end;

-- choices of the specification
invariant "no request held from one connection into the next"
  forall l : lane_t do
    !(link[l].transmit = X_HELD & link[l].request_closed)
  end;

invariant "nothing written before a tx reset is read after it"
  forall l : lane_t do
    rxq[l].link_reset -> rxq[l].count = 0
  end;

invariant "pending count matches the queued frames"
  forall t : tag_t do entry[t].pending = queued_frames(t) end;

invariant "one tag's frames on one lane"
  forall t : tag_t do
    forall l : lane_t do
      forall i : slot_t do
        (i < agent[l].count & agent[l].slot[(agent[l].oldest + i) % SLOTS].tag = t)
        -> entry[t].lane = l
      end
    end
  end;

liveness "every frame sent and every command complete"
  PROGRESS = 0 | forall t : tag_t do entry[t].pending = 0 & command[t].state = C_FINISHED end;
