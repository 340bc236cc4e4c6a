-- Bosham-BAS scoreboard protocol, message level

const
  -- sessions 0 and 2 share bank 0, and commands name session 0 only
  LANES : 2;
  BANKS : 2;
  SESSIONS : 3;
  QUEUE_DEPTH : 2;
  MAX_RECORDS : 1;
  COMMAND_SESSIONS : 1;

  -- FAULT selects one deliberate design error for make model-faults (0: none)
  -- and each names the error that the checker must report for it
  FAULT : 0;
  FAULT_EARLY_NEXT_PPDU : 1;      -- finds: deadlock
  FAULT_IDLE_RULE : 2;            -- finds: command runs while a record of its session waits
  FAULT_HOLD_OFF_WINDOW : 3;      -- finds: command runs while a lane is inside a PPDU
  FAULT_HOLD_OFF_UNSTARTED : 4;   -- finds: deadlock
  FAULT_FORGET_DROPPED : 5;       -- finds: reg_ack for a command that never ran

type
  lane_t : scalarset(LANES);
  bank_t : 0..BANKS-1;
  session_t : 0..SESSIONS-1;
  command_session_t : 0..COMMAND_SESSIONS-1;
  tag_t : 0..1;
  count_t : 0..MAX_RECORDS;
  slot_t : 0..QUEUE_DEPTH-1;
  fill_t : 0..QUEUE_DEPTH;
  request_id_t : 0..1;

  record_t : record
    tag : tag_t;
    session : session_t;
  end;

  lane_phase_t : enum { LANE_WAIT, LANE_ACTIVE };

  lane_state_t : record
    phase : lane_phase_t;
    tag : tag_t;
    records : count_t;
    queue : array [slot_t] of record_t;
    fill : fill_t;
    done : array [tag_t] of boolean;
    touched : array [tag_t] of array [session_t] of boolean;
    in_flight : array [bank_t] of boolean;
  end;

  tag_message_t : record
    valid : boolean;
    tag : tag_t;
  end;

  list_buffer_t : record
    held : boolean;
    listed : array [lane_t] of boolean;
    released : array [lane_t] of boolean;
    started : boolean;
    rows_done : boolean;
    framed : boolean;
  end;

  bank_slot_t : record
    valid : boolean;
    lane : lane_t;
    entry : record_t;
  end;

  command_kind_t : enum { SETUP, TEARDOWN };

  command_t : record
    kind : command_kind_t;
    session : command_session_t;
    id : request_id_t;
  end;

  command_phase_t : enum { COMMAND_IDLE, COMMAND_PENDING, COMMAND_ACK };

  reset_plan_t : enum { RESET_NONE, RESET_CORE, RESET_REGISTER };

var
  -- lanes and user list
  lane : array [lane_t] of lane_state_t;
  started_message : array [lane_t] of tag_message_t;
  list : array [tag_t] of list_buffer_t;
  current_tag : tag_t;
  next_fill : tag_t;
  hold : boolean;

  -- crossbar, banks and assembler
  bank_input : array [bank_t] of bank_slot_t;
  map_valid : array [session_t] of boolean;
  session_valid : array [session_t] of boolean;
  row_read : array [session_t] of boolean;
  frame_pending : boolean;
  frame_tag : tag_t;

  -- command engine
  command_phase : command_phase_t;
  command : command_t;
  command_dropped : boolean;
  request_seen : boolean;
  x_ack : boolean;
  core_ready : boolean;

  -- register port
  x_req : boolean;
  x_command : command_t;
  next_id : request_id_t;
  ack_seen : boolean;
  register_in_reset : boolean;

  -- resets
  reset_plan : reset_plan_t;
  reset_left : boolean;

  -- what the frames and acknowledges must show
  issued : array [session_t] of array [tag_t] of count_t;
  applied : array [session_t] of array [tag_t] of count_t;
  ran : array [request_id_t] of boolean;
  in_effect : array [request_id_t] of boolean;

function bank_of(s : session_t) : bank_t;
begin
  return s % BANKS;
end;

-- Lists fill the buffers in turn, so with both held the older one is next to fill
function older(u : tag_t; t : tag_t) : boolean;
begin
  return list[u].held & list[t].held & u != t & u = next_fill;
end;

-- lane l may start the PPDU held in buffer t
function entry_ready(l : lane_t; t : tag_t) : boolean;
begin
  return list[t].held & list[t].listed[l] & !list[t].released[l]
       & !(older(1 - t, t) & list[1 - t].listed[l] & !list[1 - t].released[l]);
end;

-- A PPDU older than a started one must start too, since its frame goes first
function start_allowed(t : tag_t) : boolean;
begin
  if FAULT = FAULT_HOLD_OFF_UNSTARTED then
    return !hold | list[t].started;
  end;
  return !hold | list[t].started | (older(t, 1 - t) & list[1 - t].started);
end;

function lane_idle(l : lane_t) : boolean;
begin
  return forall b : bank_t do !lane[l].in_flight[b] end;
end;

function queued_for(l : lane_t; t : tag_t) : boolean;
begin
  return exists i : slot_t do i < lane[l].fill & lane[l].queue[i].tag = t end;
end;

function drained(l : lane_t) : boolean;
begin
  return lane[l].done[current_tag] & !queued_for(l, current_tag) & lane_idle(l);
end;

function record_anywhere(s : session_t) : boolean;
begin
  return (exists l : lane_t do exists i : slot_t do
            i < lane[l].fill & lane[l].queue[i].session = s end end)
       | (exists b : bank_t do bank_input[b].valid & bank_input[b].entry.session = s end);
end;

-- The user list registers cmd_pending a cycle late and a lane_started pulse
-- may still be on its way, so both keep ppdu_active high.
function ppdu_active() : boolean;
begin
  if FAULT = FAULT_IDLE_RULE then
    return (exists l : lane_t do lane[l].phase = LANE_ACTIVE | !lane_idle(l) | started_message[l].valid end)
         | frame_pending
         | (exists s : session_t do row_read[s] end);
  end;
  if FAULT = FAULT_HOLD_OFF_WINDOW then
    return exists t : tag_t do list[t].held & list[t].started & !list[t].framed end;
  end;
  return (exists t : tag_t do list[t].held & list[t].started & !list[t].framed end)
       | hold != (command_phase = COMMAND_PENDING)
       | (exists l : lane_t do started_message[l].valid end);
end;

procedure clear_lane(var state : lane_state_t);
begin
  undefine state;
  state.phase := LANE_WAIT;
  state.fill := 0;
  for t : tag_t do
    state.done[t] := false;
    for s : session_t do
      state.touched[t][s] := false;
    end;
  end;
  for b : bank_t do
    state.in_flight[b] := false;
  end;
end;

procedure clear_buffer(var buffer : list_buffer_t);
begin
  undefine buffer;
  buffer.held := false;
end;

procedure try_free(t : tag_t);
begin
  if list[t].held & list[t].rows_done & list[t].framed
     & (forall l : lane_t do list[t].listed[l] -> list[t].released[l] end) then
    clear_buffer(list[t]);
  end;
end;

procedure reset_core();
begin
  for l : lane_t do
    clear_lane(lane[l]);
    undefine started_message[l];
    started_message[l].valid := false;
  end;
  for t : tag_t do
    clear_buffer(list[t]);
    for s : session_t do
      issued[s][t] := 0;
      applied[s][t] := 0;
    end;
  end;
  current_tag := 0;
  next_fill := 0;
  hold := false;

  for b : bank_t do
    undefine bank_input[b];
    bank_input[b].valid := false;
  end;
  for s : session_t do
    row_read[s] := false;
  end;
  frame_pending := false;
  undefine frame_tag;

  command_phase := COMMAND_IDLE;
  undefine command;
  command_dropped := false;
  request_seen := false;
  x_ack := false;
  for i : request_id_t do
    in_effect[i] := false;
  end;
end;

-- Start states
-- Each plan allows at most one reset, so that every state that is reached
-- without a reset is also checked for deadlock with no reset left to fire.

ruleset plan : reset_plan_t do
  startstate "ready"
    reset_core();
    core_ready := true;
    for s : session_t do
      map_valid[s] := true;
      session_valid[s] := true;
    end;

    x_req := false;
    undefine x_command;
    next_id := 0;
    ack_seen := false;
    register_in_reset := false;
    for i : request_id_t do
      ran[i] := false;
    end;

    reset_plan := plan;
    reset_left := plan != RESET_NONE;
  end;
end;

-- User list

ruleset named : lane_t do
  ruleset every : boolean do
    rule "user list arrives"
      core_ready & !list[next_fill].held
    ==>
    begin
      list[next_fill].held := true;
      for l : lane_t do
        list[next_fill].listed[l] := every | l = named;
        list[next_fill].released[l] := false;
      end;
      list[next_fill].started := false;
      list[next_fill].rows_done := false;
      list[next_fill].framed := false;
      next_fill := 1 - next_fill;
    end;
  end;
end;

rule "user list registers cmd_pending"
  hold != (command_phase = COMMAND_PENDING)
==>
begin
  hold := command_phase = COMMAND_PENDING;
end;

ruleset l : lane_t do
  rule "user list takes lane_started"
    started_message[l].valid
  ==>
  var t : tag_t;
  begin
    t := started_message[l].tag;
    if !list[t].held | !list[t].listed[l] then
      error "lane_started for a buffer that does not list the lane";
    end;
    list[t].started := true;
    undefine started_message[l];
    started_message[l].valid := false;
  end;
end;

-- Lanes

ruleset l : lane_t do
  ruleset t : tag_t do
    rule "lane accepts its first beat"
      core_ready & lane[l].phase = LANE_WAIT & !started_message[l].valid
      & entry_ready(l, t) & start_allowed(t)
    ==>
    begin
      lane[l].phase := LANE_ACTIVE;
      lane[l].tag := t;
      lane[l].records := 0;
      started_message[l].valid := true;
      started_message[l].tag := t;
    end;
  end;

  -- A station is on one lane per PPDU, so a session has one lane per PPDU
  ruleset s : session_t do
    rule "lane queues an update record"
      lane[l].phase = LANE_ACTIVE & lane[l].records < MAX_RECORDS
      & lane[l].fill < QUEUE_DEPTH & map_valid[s]
      & !(exists other : lane_t do other != l & lane[other].touched[lane[l].tag][s] end)
    ==>
    var t : tag_t;
    begin
      t := lane[l].tag;
      lane[l].queue[lane[l].fill].tag := t;
      lane[l].queue[lane[l].fill].session := s;
      lane[l].fill := lane[l].fill + 1;
      lane[l].records := lane[l].records + 1;
      lane[l].touched[t][s] := true;
      issued[s][t] := issued[s][t] + 1;
    end;
  end;

  -- lane_released reaches the user list in the same step
  rule "lane accepts tlast"
    lane[l].phase = LANE_ACTIVE & !started_message[l].valid
  ==>
  var t : tag_t;
  begin
    t := lane[l].tag;
    if !list[t].held | !list[t].listed[l] | list[t].released[l] then
      error "lane_released that the buffer does not expect";
    end;
    lane[l].done[t] := true;
    lane[l].phase := LANE_WAIT;
    undefine lane[l].tag;
    undefine lane[l].records;
    list[t].released[l] := true;
    try_free(t);
  end;
end;

-- Crossbar
-- A lane never has two records in flight at one bank, which keeps a
-- session's records in order.

ruleset l : lane_t do
  ruleset b : bank_t do
    rule "crossbar grants a lane"
      lane[l].fill > 0 & bank_of(lane[l].queue[0].session) = b
      & (lane[l].queue[0].tag = current_tag | FAULT = FAULT_EARLY_NEXT_PPDU)
      & !lane[l].in_flight[b] & !bank_input[b].valid
    ==>
    begin
      bank_input[b].valid := true;
      bank_input[b].lane := l;
      bank_input[b].entry := lane[l].queue[0];
      for i : slot_t do
        if i + 1 < lane[l].fill then
          lane[l].queue[i] := lane[l].queue[i + 1];
        end;
      end;
      lane[l].fill := lane[l].fill - 1;
      undefine lane[l].queue[lane[l].fill];
      lane[l].in_flight[b] := true;
    end;
  end;
end;

-- Banks
-- The read, the write and the retire pulse are one step here.  The bank
-- pipeline model covers the edges between them.

ruleset b : bank_t do
  rule "bank updates the row"
    bank_input[b].valid
    & (FAULT != FAULT_EARLY_NEXT_PPDU | bank_input[b].entry.tag = current_tag)
  ==>
  var s : session_t;
      t : tag_t;
      l : lane_t;
  begin
    s := bank_input[b].entry.session;
    t := bank_input[b].entry.tag;
    l := bank_input[b].lane;

    if t != current_tag then
      error "update of a PPDU whose rows are not being read";
    end;
    if row_read[s] then
      error "update after its frame read the row";
    end;
    if !lane[l].in_flight[b] then
      error "retire for a lane with nothing in flight at the bank";
    end;

    if session_valid[s] then
      applied[s][t] := applied[s][t] + 1;
    end;
    lane[l].in_flight[b] := false;
    undefine bank_input[b];
    bank_input[b].valid := false;
  end;
end;

-- Assembler

ruleset l : lane_t do
  ruleset s : session_t do
    rule "assembler reads a row"
      list[current_tag].held & !list[current_tag].rows_done
      & list[current_tag].listed[l] & drained(l)
      & lane[l].touched[current_tag][s] & !row_read[s]
    ==>
    begin
      if !session_valid[s] | applied[s][current_tag] != issued[s][current_tag] then
        error "frame misses a record of its PPDU";
      end;
      row_read[s] := true;
    end;
  end;
end;

rule "assembler pulses rows_done"
  list[current_tag].held & !list[current_tag].rows_done & !frame_pending
  & (forall l : lane_t do list[current_tag].listed[l] -> drained(l) end)
  & (forall s : session_t do issued[s][current_tag] > 0 -> row_read[s] end)
==>
begin
  if older(1 - current_tag, current_tag) & !list[1 - current_tag].rows_done then
    error "frame built ahead of an earlier PPDU";
  end;
  list[current_tag].rows_done := true;
  for l : lane_t do
    lane[l].done[current_tag] := false;
    for s : session_t do
      lane[l].touched[current_tag][s] := false;
    end;
  end;
  for s : session_t do
    row_read[s] := false;
    issued[s][current_tag] := 0;
    applied[s][current_tag] := 0;
  end;
  frame_pending := true;
  frame_tag := current_tag;
  current_tag := 1 - current_tag;
end;

rule "framer accepts tlast"
  frame_pending
==>
begin
  if older(1 - frame_tag, frame_tag) & !list[1 - frame_tag].framed then
    error "frames out of PPDU order";
  end;
  list[frame_tag].framed := true;
  try_free(frame_tag);
  frame_pending := false;
  undefine frame_tag;
end;

-- Command engine
-- A command runs in one step: map bytes, window entry and bitmap row.

rule "command engine samples x_req"
  request_seen != x_req
==>
begin
  request_seen := x_req;
  if !x_req then
    undefine x_command;
    if command_phase = COMMAND_ACK then
      in_effect[command.id] := false;
      command_phase := COMMAND_IDLE;
      undefine command;
      x_ack := false;
    elsif command_phase = COMMAND_PENDING & FAULT != FAULT_FORGET_DROPPED then
      command_dropped := true;
    end;
  end;
end;

rule "command engine takes a command"
  core_ready & command_phase = COMMAND_IDLE & request_seen & !x_ack
==>
begin
  command := x_command;
  command_phase := COMMAND_PENDING;
end;

rule "command engine runs the command"
  core_ready & command_phase = COMMAND_PENDING & !ppdu_active()
==>
var s : session_t;
begin
  s := command.session;

  if exists l : lane_t do lane[l].phase = LANE_ACTIVE end then
    error "command runs while a lane is inside a PPDU";
  end;
  if record_anywhere(s) then
    error "command runs while a record of its session waits";
  end;
  for t : tag_t do
    if issued[s][t] > 0 then
      error "command clears a session that a started PPDU still needs";
    end;
  end;
  if in_effect[command.id] then
    error "command runs twice";
  end;

  ran[command.id] := true;
  in_effect[command.id] := true;
  map_valid[s] := command.kind = SETUP;
  session_valid[s] := command.kind = SETUP;

  if command_dropped then
    in_effect[command.id] := false;
    command_phase := COMMAND_IDLE;
    undefine command;
    command_dropped := false;
  else
    command_phase := COMMAND_ACK;
    x_ack := true;
  end;
end;

-- Register port
-- The host and its side of reg_req and reg_ack are folded into the port,
-- which raises x_req for a new command and closes on the acknowledge.
-- reg_clk is slower than core_clk, so the core sees every level of x_req
-- that lasts a reg_clk cycle.  The guard on request_seen stands for that.

ruleset kind : command_kind_t do
  ruleset s : command_session_t do
    rule "register port raises x_req"
      !x_req & !ack_seen & !register_in_reset & !request_seen
    ==>
    begin
      x_req := true;
      x_command.kind := kind;
      x_command.session := s;
      x_command.id := next_id;
      next_id := 1 - next_id;
    end;
  end;
end;

rule "register port samples x_ack"
  ack_seen != x_ack & !register_in_reset
==>
begin
  ack_seen := x_ack;
end;

rule "register port closes the access"
  x_req & ack_seen
==>
begin
  if !ran[x_command.id] then
    error "reg_ack for a command that never ran";
  end;
  ran[x_command.id] := false;
  x_req := false;
end;

-- Resets

rule "core reset"
  reset_plan = RESET_CORE & reset_left
==>
begin
  reset_core();
  core_ready := false;
  for s : session_t do
    map_valid[s] := false;
    session_valid[s] := false;
  end;
  reset_left := false;
end;

rule "core finishes its clear"
  !core_ready
==>
begin
  core_ready := true;
end;

-- The host is reset with the port and abandons its request.  The payload
-- register keeps its value, so a request that the core sees late still
-- carries its own command.
rule "register port reset"
  reset_plan = RESET_REGISTER & reset_left
==>
begin
  register_in_reset := true;
  x_req := false;
  ack_seen := false;
  reset_left := false;
end;

-- reg_rst_n lasts longer than the core takes to see x_req low
rule "register port reset ends"
  register_in_reset & !request_seen & !x_ack
==>
begin
  register_in_reset := false;
end;
