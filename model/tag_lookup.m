-- Tag lookup pipeline model

const
  NUM_LANES : 2;
  NUM_TAGS : 2;
  NUM_INITIATORS : 2;
  FRAMES : 2;
  QUEUE_DEPTH : 2;
  BLOCKS : 2;
  CONNECTIONS : 2;
  PROGRESS : 1;

  -- rules that the checks showed to be needed (1 and 0 give the counterexamples)
  LOOKUP_SPACING : 2;
  UPDATE_INITIATOR_WHILE_PENDING : 1;

type
  lane_t : 0..NUM_LANES-1;
  tag_t : 0..NUM_TAGS-1;
  lookup_t : 0..NUM_TAGS;
  initiator_t : 0..NUM_INITIATORS-1;
  seq_t : 0..FRAMES-1;
  block_t : 0..BLOCKS-1;
  connection_t : 0..CONNECTIONS-1;
  action_t : enum { A_NONE, A_OPEN_0, A_OPEN_1, A_CLOSE, A_SEND, A_DONE, A_COMMAND_0, A_COMMAND_1 };

  frame_t : record
    tag : tag_t;
    seq : seq_t;
    initiator : initiator_t;
    owner : initiator_t;
    block : block_t;
    sent : boolean;
  end;

  lane_state_t : record
    connected : boolean;
    initiator : initiator_t;
    connection : connection_t;
    count : 0..QUEUE_DEPTH;
    frame : array [0..QUEUE_DEPTH-1] of frame_t;
  end;

  entry_t : record
    initiator : initiator_t;
    connection : connection_t;
    lane : lane_t;
  end;

  address_t : record
    valid : boolean;
    tag : tag_t;
    seq : seq_t;
    owner : initiator_t;
    block : block_t;
  end;

  decision_t : record
    valid : boolean;
    tag : tag_t;
    lane : lane_t;
  end;

  writeback_t : record
    valid : boolean;
    tag : tag_t;
    lane : lane_t;
  end;

  update_t : record
    valid : boolean;
    tag : tag_t;
    initiator : initiator_t;
    connection : connection_t;
  end;

  command_t : record
    started : boolean;
    active : boolean;
    initiator : initiator_t;
    issued : 0..FRAMES;
    sent : 0..FRAMES;
  end;

var
  table : array [tag_t] of entry_t;
  valid : array [tag_t] of boolean;
  pending : array [tag_t] of 0..BLOCKS;
  lane : array [lane_t] of lane_state_t;
  picker : lane_t;
  address : address_t;
  decision : decision_t;
  writeback : writeback_t;
  update : array [lane_t] of update_t;
  command : array [tag_t] of command_t;
  block_used : array [block_t] of boolean;
  lookup_gap : 0..LOOKUP_SPACING;

-- helpers

function host_may_reuse(t : tag_t) : boolean;
begin
  return !command[t].started | command[t].sent = FRAMES;
end;

function head_sent(l : lane_t) : boolean;
begin
  return lane[l].count > 0 & lane[l].frame[0].sent;
end;

-- the initiator of an open, or the tag of a command
function choice(action : action_t) : 0..1;
begin
  return (action = A_OPEN_1 | action = A_COMMAND_1) ? 1 : 0;
end;

function allowed(l : lane_t; action : action_t) : boolean;
begin
  switch action
  case A_NONE:
    return true;
  case A_OPEN_0, A_OPEN_1:
    return !lane[l].connected;
  case A_CLOSE:
    return lane[l].connected & !head_sent(l);
  case A_SEND:
    return lane[l].connected & lane[l].count > 0 & !head_sent(l)
         & lane[l].frame[0].initiator = lane[l].initiator;
  case A_DONE:
    return head_sent(l);
  case A_COMMAND_0, A_COMMAND_1:
    return lane[l].connected & !update[l].valid & host_may_reuse(choice(action));
  endswitch;
end;

function free_block_exists() : boolean;
begin
  return exists b : block_t do !block_used[b] end;
end;

function lookup_allowed(lookup : lookup_t) : boolean;
begin
  if lookup = NUM_TAGS then
    return true;
  endif;
  return command[lookup].active & command[lookup].issued < FRAMES
       & free_block_exists() & lookup_gap = 0;
end;

-- an idle lane with the fewest queued frames, else the lane with the fewest
function pick() : lane_t;
var best : lane_t;
var found : boolean;
begin
  found := false;
  for l : lane_t do
    if !lane[l].connected then
      if !found then
        best := l;
        found := true;
      elsif lane[l].count < lane[best].count then
        best := l;
      endif;
    endif;
  end;
  if !found then
    best := 0;
    for l : lane_t do
      if lane[l].count < lane[best].count then
        best := l;
      endif;
    end;
  endif;
  return best;
end;

procedure pop_frame(l : lane_t);
begin
  for i := 0 to QUEUE_DEPTH-2 do
    lane[l].frame[i] := lane[l].frame[i+1];
  end;
  undefine lane[l].frame[QUEUE_DEPTH-1];
  lane[l].count := lane[l].count - 1;
end;

function frames_of(t : tag_t; l : lane_t) : 0..QUEUE_DEPTH;
var n : 0..QUEUE_DEPTH;
begin
  n := 0;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < lane[l].count then
      if lane[l].frame[i].tag = t then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function block_owners(b : block_t) : 0..BLOCKS;
var n : 0..BLOCKS;
begin
  n := 0;
  if address.valid then
    if address.block = b then
      n := n + 1;
    endif;
  endif;
  for l : lane_t do
    for i := 0 to QUEUE_DEPTH-1 do
      if i < lane[l].count then
        if lane[l].frame[i].block = b then
          n := n + 1;
        endif;
      endif;
    end;
  end;
  return n;
end;

startstate
begin
  undefine table;
  for t : tag_t do
    valid[t] := false;
    pending[t] := 0;
    undefine command[t];
    command[t].started := false;
    command[t].active := false;
  end;
  for l : lane_t do
    undefine lane[l];
    lane[l].connected := false;
    lane[l].connection := 0;
    lane[l].count := 0;
    undefine update[l];
    update[l].valid := false;
  end;
  picker := 0;
  undefine address;
  address.valid := false;
  undefine decision;
  decision.valid := false;
  undefine writeback;
  writeback.valid := false;
  for b : block_t do
    block_used[b] := false;
  end;
  lookup_gap := 0;
end;

-- One rule is one core cycle. The ingress may start a lookup and each lane
-- may take one step. Everything reads the state before the edge.
ruleset lookup : lookup_t; action0 : action_t; action1 : action_t do
  rule "cycle"
    lookup_allowed(lookup) & allowed(0, action0) & allowed(1, action1)
    & !(action0 = action1 & (action0 = A_COMMAND_0 | action0 = A_COMMAND_1))
  ==>
  var t : tag_t;
  var entry_lane : lane_t;
  var chosen : lane_t;
  var port_busy : boolean;
  var next_pending : array [tag_t] of 0..BLOCKS;
  var next_decision : decision_t;
  var next_writeback : writeback_t;
  var served : boolean;
  var action : action_t;
  var frame : frame_t;
  var block : block_t;
  begin
    next_pending := pending;
    next_writeback := writeback;
    undefine next_decision;
    next_decision.valid := false;

    -- decide from the SRAM read of the address register
    port_busy := address.valid;
    if address.valid then
      t := address.tag;
      assert valid[t] "frame of a command that was set up is dropped";
      if decision.valid & decision.tag = t then
        entry_lane := decision.lane;
      else
        entry_lane := table[t].lane;
      endif;
      if pending[t] > 0 then
        chosen := entry_lane;
      elsif lane[entry_lane].connected & lane[entry_lane].connection = table[t].connection then
        chosen := entry_lane;
      else
        chosen := picker;
      endif;

      -- queue the frame on its lane
      assert lane[chosen].count < QUEUE_DEPTH "lane queue overflow";
      frame.tag := t;
      frame.seq := address.seq;
      frame.initiator := table[t].initiator;
      frame.owner := address.owner;
      frame.block := address.block;
      frame.sent := false;
      lane[chosen].frame[lane[chosen].count] := frame;
      lane[chosen].count := lane[chosen].count + 1;
      next_pending[t] := next_pending[t] + 1;

      next_decision.valid := true;
      next_decision.tag := t;
      next_decision.lane := chosen;
      assert !writeback.valid | writeback.tag = t "lane write-back lost behind another";
      next_writeback.valid := true;
      next_writeback.tag := t;
      next_writeback.lane := chosen;
    endif;

    -- write back a lane, else take one receive update
    if !port_busy & writeback.valid then
      table[writeback.tag].lane := writeback.lane;
      undefine next_writeback;
      next_writeback.valid := false;
    elsif !port_busy then
      served := false;
      for l : lane_t do
        if !served & update[l].valid then
          served := true;
          t := update[l].tag;
          if pending[t] = 0 then
            table[t].initiator := update[l].initiator;
            table[t].connection := update[l].connection;
            table[t].lane := l;
            valid[t] := true;
          elsif UPDATE_INITIATOR_WHILE_PENDING = 1 then
            -- Keep the lane but take the new command's initiator, because
            -- the host may reuse the tag before the last ACK is seen.
            table[t].initiator := update[l].initiator;
          endif;
          command[t].active := true;
          undefine update[l];
          update[l].valid := false;
        endif;
      end;
    endif;

    -- lane steps
    for l : lane_t do
      action := l = 0 ? action0 : action1;
      switch action
      case A_NONE:
      case A_OPEN_0, A_OPEN_1:
        lane[l].connected := true;
        lane[l].initiator := choice(action);
        lane[l].connection := (lane[l].connection + 1) % CONNECTIONS;
      case A_CLOSE:
        lane[l].connected := false;
        undefine lane[l].initiator;
      case A_SEND:
        frame := lane[l].frame[0];
        assert frame.initiator = frame.owner "frame sent to another initiator than its command's";
        assert frame.seq = command[frame.tag].sent "frames of one command out of order";
        command[frame.tag].sent := command[frame.tag].sent + 1;
        lane[l].frame[0].sent := true;
      case A_DONE:
        frame := lane[l].frame[0];
        block_used[frame.block] := false;
        next_pending[frame.tag] := next_pending[frame.tag] - 1;
        pop_frame(l);
      case A_COMMAND_0, A_COMMAND_1:
        t := choice(action);
        command[t].started := true;
        command[t].active := false;
        command[t].initiator := lane[l].initiator;
        command[t].issued := 0;
        command[t].sent := 0;
        update[l].valid := true;
        update[l].tag := t;
        update[l].initiator := lane[l].initiator;
        update[l].connection := lane[l].connection;
      endswitch;
    end;

    -- register the lookup
    if lookup < NUM_TAGS then
      t := lookup;
      for b : block_t do
        if !block_used[b] then
          block := b;
        endif;
      end;
      block_used[block] := true;
      address.valid := true;
      address.tag := t;
      address.seq := command[t].issued;
      address.owner := command[t].initiator;
      address.block := block;
      command[t].issued := command[t].issued + 1;
      if command[t].issued = FRAMES then
        command[t].active := false;
      endif;
      lookup_gap := LOOKUP_SPACING - 1;
    else
      undefine address;
      address.valid := false;
      if lookup_gap > 0 then
        lookup_gap := lookup_gap - 1;
      endif;
    endif;

    pending := next_pending;
    decision := next_decision;
    writeback := next_writeback;
    picker := pick();
  end;
end;

-- properties

invariant "one tag's frames on one lane"
  forall t : tag_t do
    forall l : lane_t do
      forall m : lane_t do
        (frames_of(t, l) > 0 & frames_of(t, m) > 0) -> l = m
      end
    end
  end;

invariant "pending count matches the queued frames"
  forall t : tag_t do
    pending[t] = (frames_of(t, 0) + frames_of(t, 1))
  end;

invariant "a block is owned by one frame"
  forall b : block_t do
    block_owners(b) = (block_used[b] ? 1 : 0)
  end;

liveness "every frame leaves and every command ends"
  PROGRESS = 0 | forall t : tag_t do
    pending[t] = 0 & (!command[t].started | command[t].sent = FRAMES)
  end;
