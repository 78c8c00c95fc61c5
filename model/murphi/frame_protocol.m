-- Frames, tiles and host commands across context_copy and the bridge

const
  LANES: 2;
  TILES: 2;
  FRAMES: 1;
  TABLES: 1;
  POSTS: 3;
  IN_FLIGHT: 1;
  CORE_RESETS: 1;
  FABRIC_RESETS: 1;
  RELOAD_WAITS_FOR_EMPTY: 1;
  FRAME_JOB_WAITS_FOR_LANES: 1;
  CORE_WATCHES_REQUEST_IN_JOB: 1;
  CORE_WAITS_FOR_REQUEST_LOW: 1;

  -- saved and lane context versions
  UNKNOWN: 0;
  MIXED: TABLES + FRAMES + 1;

type
  Lane: 0 .. LANES - 1;
  Tile: 0 .. TILES;
  FrameId: 0 .. FRAMES;
  PostId: 0 .. POSTS;
  Version: 0 .. MIXED;
  Op: enum { TABLE_WRITE, FRAME_START, FRAME_END };
  CoreState: enum { CORE_IDLE, CORE_WAITING, CORE_QUEUED, CORE_RUNNING, CORE_REPLY };
  Job: enum { JOB_NONE, JOB_RELOAD, JOB_HOST };
  LaneState: enum { LANE_CLOSED, LANE_OPEN, LANE_RELOADING };
  Position: enum { AT_TILE_START, AT_TILE_END };

  Command: record
    op: Op;
    id: PostId;
    enable: array [Lane] of boolean;
    save: boolean;
    frame: FrameId;
    update_lane: 0 .. LANES;
    update_tile: 1 .. TILES;
    table: 1 .. TABLES;
  end;

  Context: record
    base: Version;
    tile: Tile;
  end;

  LaneRecord: record
    state: LaneState;
    in_flight: 0 .. IN_FLIGHT;
    tile: Tile;
    store: Context;
    holds_update: boolean;
    protocol_error: boolean;
  end;

  -- entropy stage, one stream per lane
  Stream: record
    frame: FrameId;
    next_tile: Tile;
    position: Position;
    update_tile: Tile;
  end;

var
  -- fabric side
  fabric_busy: boolean;
  fabric_request: boolean;
  holding: Command;
  fabric_ack_sync: boolean;
  fabric_core_reset_sync: boolean;
  fabric_frame_active_sync: boolean;

  -- core command path
  core_in_reset: boolean;
  core_request_sync: boolean;
  core_seen_low: boolean;
  core_dropped: boolean;
  core_state: CoreState;
  core_command: Command;
  core_ack: boolean;
  reply_id: PostId;
  frame_active: boolean;

  -- context_copy and stores
  job: Job;
  job_lanes: array [Lane] of boolean;
  saved: Version;
  lanes: array [Lane] of LaneRecord;
  streams: array [Lane] of Stream;

  -- host budget and ghosts
  posts: PostId;
  frames_posted: FrameId;
  tables_posted: 0 .. TABLES;
  core_resets: 0 .. CORE_RESETS;
  fabric_resets: 0 .. FABRIC_RESETS;
  resets_allowed: boolean;
  frame_context: Version;
  loaded_frame: FrameId;
  executed_id: PostId;
  aborted_id: PostId;
  dropped_id: PostId;

function closed_and_empty(): boolean;
begin
  return forall l: Lane do lanes[l].state = LANE_CLOSED & lanes[l].in_flight = 0 end;
end;

function reload_eligible(l: Lane): boolean;
begin
  return lanes[l].state = LANE_RELOADING & !job_lanes[l]
         & (RELOAD_WAITS_FOR_EMPTY = 0 | lanes[l].in_flight = 0);
end;

procedure clear_stream(l: Lane);
begin
  streams[l].frame := 0;
  undefine streams[l].next_tile;
  undefine streams[l].position;
  undefine streams[l].update_tile;
end;

procedure reset_lane(l: Lane);
begin
  lanes[l].state := LANE_CLOSED;
  lanes[l].in_flight := 0;
  lanes[l].tile := 0;
  lanes[l].holds_update := false;
  lanes[l].protocol_error := false;
end;

procedure finish_command();
begin
  if core_dropped then
    -- nobody waits for this reply after a fabric reset
    core_state := CORE_IDLE;
  else
    core_state := CORE_REPLY;
    core_ack := true;
    reply_id := core_command.id;
  end;
  undefine core_command;
end;

startstate "power on"
begin
  fabric_busy := false;
  fabric_request := false;
  undefine holding;
  fabric_ack_sync := false;
  fabric_core_reset_sync := false;
  fabric_frame_active_sync := false;

  core_in_reset := false;
  core_request_sync := false;
  core_seen_low := true;
  core_dropped := false;
  core_state := CORE_IDLE;
  undefine core_command;
  core_ack := false;
  undefine reply_id;
  frame_active := false;

  job := JOB_NONE;
  for l: Lane do
    job_lanes[l] := false;
    reset_lane(l);
    lanes[l].store.base := UNKNOWN;
    lanes[l].store.tile := 0;
    clear_stream(l);
  end;
  saved := UNKNOWN;

  posts := 0;
  frames_posted := 0;
  tables_posted := 0;
  core_resets := 0;
  fabric_resets := 0;
  resets_allowed := true;
  frame_context := UNKNOWN;
  loaded_frame := 0;
  executed_id := 0;
  aborted_id := 0;
  dropped_id := 0;
end;

-------------------------------------------------------------------------------
-- host: COMMAND writes that the AHB slave accepts

ruleset op: Op; enable0: boolean; enable1: boolean; save: boolean;
        update_lane: 0 .. LANES; update_tile: 1 .. TILES do
rule "host posts a command"
  posts < POSTS & !fabric_busy & !fabric_ack_sync & !fabric_core_reset_sync
  & !(op = TABLE_WRITE & (fabric_frame_active_sync | tables_posted = TABLES))
  & (op = FRAME_START | (!enable0 & !enable1 & update_lane = LANES & update_tile = TILES))
  & (op = FRAME_END | !save)
  & (op != FRAME_START | update_lane = LANES
     | (update_lane = 0 & enable0) | (update_lane = 1 & enable1))
  -- the core's synchronizer always sees a request low of two fabric cycles
  & !core_request_sync
==>
begin
  posts := posts + 1;
  undefine holding;
  holding.op := op;
  holding.id := posts;
  holding.enable[0] := enable0;
  holding.enable[1] := enable1;
  holding.save := save;
  holding.update_lane := update_lane;
  holding.update_tile := update_tile;
  if op = FRAME_START then
    -- a repeated FRAME_START past the last frame reuses its number
    if frames_posted < FRAMES then
      frames_posted := frames_posted + 1;
    end;
    holding.frame := frames_posted;
  end;
  if op = TABLE_WRITE then
    tables_posted := tables_posted + 1;
    holding.table := tables_posted;
  end;
  fabric_busy := true;
  fabric_request := true;
end;
end;

rule "fabric sees the acknowledge change"
  fabric_ack_sync != core_ack
==>
begin
  fabric_ack_sync := core_ack;
  if core_ack & fabric_busy then
    assert reply_id = holding.id "reply belongs to another command";
    fabric_request := false;
    fabric_busy := false;
    undefine holding;
  elsif core_ack then
    -- an acknowledge for a request dropped by fabric reset is ignored
    assert reply_id = dropped_id "acknowledge without a request";
  end;
end;

rule "fabric sees core reset"
  core_in_reset & !fabric_core_reset_sync
==>
begin
  fabric_core_reset_sync := true;
  if fabric_busy then
    fabric_busy := false;
    fabric_request := false;
    aborted_id := holding.id;
  end;
end;

rule "fabric sees core reset end"
  !core_in_reset & fabric_core_reset_sync
==>
begin
  fabric_core_reset_sync := false;
end;

rule "fabric sees FRAME_ACTIVE change"
  fabric_frame_active_sync != frame_active
==>
begin
  fabric_frame_active_sync := frame_active;
end;

rule "fabric reset"
  resets_allowed & fabric_resets < FABRIC_RESETS
==>
begin
  fabric_resets := fabric_resets + 1;
  if fabric_busy then
    dropped_id := holding.id;
  end;
  fabric_busy := false;
  fabric_request := false;
end;

-------------------------------------------------------------------------------
-- core command path

rule "core samples the request"
  core_request_sync != fabric_request
==>
begin
  core_request_sync := fabric_request;
  if !core_in_reset then
    if !fabric_request then
      switch core_state
      case CORE_REPLY:
        core_ack := false;
        undefine reply_id;
        core_state := CORE_IDLE;
        core_seen_low := true;
      case CORE_IDLE:
        core_seen_low := true;
      else
        if CORE_WATCHES_REQUEST_IN_JOB = 1 then
          core_dropped := true;
          core_seen_low := true;
        end;
      end;
    else
      switch core_state
      case CORE_IDLE:
      case CORE_REPLY:
        error "request rises while its reply is held";
      else
        assert core_dropped | CORE_WATCHES_REQUEST_IN_JOB = 0
          "request rises twice during one job";
      end;
    end;
  end;
end;

rule "core captures a command"
  !core_in_reset & core_state = CORE_IDLE & core_request_sync
  & (core_seen_low | CORE_WAITS_FOR_REQUEST_LOW = 0)
==>
begin
  assert holding.id > executed_id "stale command replayed";
  assert holding.id != aborted_id "aborted command executed";
  executed_id := holding.id;
  core_seen_low := false;
  core_dropped := false;
  core_command := holding;
  switch holding.op
  case TABLE_WRITE:
    if frame_active then
      finish_command();
    else
      core_state := CORE_QUEUED;
    end;
  case FRAME_START:
    frame_active := true;
    if FRAME_JOB_WAITS_FOR_LANES = 1 then
      core_state := CORE_WAITING;
    else
      core_state := CORE_QUEUED;
    end;
  case FRAME_END:
    if FRAME_JOB_WAITS_FOR_LANES = 1 then
      core_state := CORE_WAITING;
    else
      core_state := CORE_QUEUED;
    end;
  end;
end;

rule "frame command finds the lanes closed and empty"
  !core_in_reset & core_state = CORE_WAITING & closed_and_empty()
==>
begin
  core_state := CORE_QUEUED;
end;

rule "core reset"
  resets_allowed & core_resets < CORE_RESETS & !core_in_reset
==>
begin
  core_resets := core_resets + 1;
  core_in_reset := true;
  if job = JOB_HOST then
    if core_command.op = TABLE_WRITE | (core_command.op = FRAME_END & core_command.save) then
      -- a table write or save cut short leaves the saved store undefined
      saved := MIXED;
    end;
  end;
  core_state := CORE_IDLE;
  undefine core_command;
  core_ack := false;
  undefine reply_id;
  core_seen_low := false;
  core_dropped := false;
  frame_active := false;
  for l: Lane do
    if job_lanes[l] then
      lanes[l].store.base := MIXED;
    end;
    job_lanes[l] := false;
    reset_lane(l);
    clear_stream(l);
  end;
  job := JOB_NONE;
end;

-- the fabric must see every core reset, so the reset lasts past its synchronizer
rule "core reset ends"
  core_in_reset & fabric_core_reset_sync
==>
begin
  core_in_reset := false;
  core_seen_low := !core_request_sync;
end;

rule "no further resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-------------------------------------------------------------------------------
-- context_copy: tile reloads first, then the host command

rule "context_copy starts tile reloads"
  !core_in_reset & job = JOB_NONE & exists l: Lane do reload_eligible(l) end
==>
begin
  job := JOB_RELOAD;
  for l: Lane do
    job_lanes[l] := reload_eligible(l);
  end;
end;

rule "context_copy starts the host command"
  !core_in_reset & job = JOB_NONE & core_state = CORE_QUEUED
  & !exists l: Lane do reload_eligible(l) end
==>
begin
  job := JOB_HOST;
  core_state := CORE_RUNNING;
  if core_command.op = FRAME_START & closed_and_empty() then
    for l: Lane do
      job_lanes[l] := core_command.enable[l];
    end;
  end;
end;

rule "context_copy finishes tile reloads"
  job = JOB_RELOAD
==>
begin
  for l: Lane do
    if job_lanes[l] then
      assert saved = frame_context "reload reads a changed saved store";
      assert lanes[l].in_flight = 0 "reload ends with updates in flight";
      lanes[l].store.base := saved;
      lanes[l].store.tile := 0;
      lanes[l].state := LANE_OPEN;
      job_lanes[l] := false;
    end;
  end;
  job := JOB_NONE;
end;

rule "context_copy finishes the host command"
  job = JOB_HOST
  & (FRAME_JOB_WAITS_FOR_LANES = 1
     | (core_command.op != FRAME_START & core_command.op != FRAME_END)
     | closed_and_empty())
==>
var
  holder: 0 .. LANES;
begin
  switch core_command.op
  case TABLE_WRITE:
    assert !frame_active & closed_and_empty() "table write during a frame";
    saved := core_command.table;
  case FRAME_START:
    assert closed_and_empty() "frame load into a busy lane";
    frame_context := saved;
    loaded_frame := core_command.frame;
    for l: Lane do
      -- the entropy stage drops what it still holds for a lane that closed on an error
      assert streams[l].frame = 0 | lanes[l].protocol_error "stream left over from a closed lane";
      lanes[l].holds_update := false;
      lanes[l].protocol_error := false;
      clear_stream(l);
      if core_command.enable[l] then
        lanes[l].store.base := saved;
        lanes[l].store.tile := 0;
        lanes[l].state := LANE_OPEN;
        lanes[l].tile := 0;
        streams[l].frame := core_command.frame;
        streams[l].next_tile := 1;
        streams[l].position := AT_TILE_START;
        if core_command.update_lane = l then
          streams[l].update_tile := core_command.update_tile;
        else
          streams[l].update_tile := 0;
        end;
      end;
      job_lanes[l] := false;
    end;
  case FRAME_END:
    assert closed_and_empty() "frame save from a busy lane";
    if core_command.save then
      holder := LANES;
      for l: Lane do
        if lanes[l].holds_update & holder = LANES then
          holder := l;
        end;
      end;
      if holder != LANES then
        assert lanes[holder].store.base = frame_context
               & lanes[holder].store.tile = lanes[holder].tile
          "saved context is not the update tile's";
        saved := TABLES + loaded_frame;
      end;
    end;
    frame_active := false;
  end;
  job := JOB_NONE;
  finish_command();
end;

-------------------------------------------------------------------------------
-- lanes and the entropy stage

ruleset l: Lane do
rule "lane accepts a symbol"
  !core_in_reset & lanes[l].state = LANE_OPEN & lanes[l].in_flight < IN_FLIGHT
  & streams[l].frame != 0
==>
begin
  assert streams[l].frame = loaded_frame "symbol of another frame accepted";
  lanes[l].in_flight := lanes[l].in_flight + 1;
  if streams[l].position = AT_TILE_START then
    assert lanes[l].store.base = frame_context & lanes[l].store.tile = 0
      "tile starts from a wrong context";
    lanes[l].tile := streams[l].next_tile;
    streams[l].position := AT_TILE_END;
  else
    if streams[l].next_tile = TILES then
      -- last tile of the lane
      lanes[l].state := LANE_CLOSED;
      lanes[l].holds_update := streams[l].update_tile = TILES;
      clear_stream(l);
    elsif streams[l].update_tile = streams[l].next_tile then
      -- context-update tile that is not the last: protocol error, lane closes
      lanes[l].state := LANE_CLOSED;
      lanes[l].holds_update := true;
      lanes[l].protocol_error := true;
      streams[l].next_tile := streams[l].next_tile + 1;
      streams[l].position := AT_TILE_START;
    else
      lanes[l].state := LANE_RELOADING;
      streams[l].next_tile := streams[l].next_tile + 1;
      streams[l].position := AT_TILE_START;
    end;
  end;
end;

rule "lane writes an update"
  !core_in_reset & lanes[l].in_flight > 0
==>
begin
  assert !job_lanes[l] "update written into a lane store under reload";
  lanes[l].in_flight := lanes[l].in_flight - 1;
  lanes[l].store.tile := lanes[l].tile;
end;
end;

-------------------------------------------------------------------------------
-- properties

invariant "one job at a time"
  job = JOB_NONE | core_state != CORE_QUEUED | job = JOB_RELOAD;

invariant "no table write outstanding in a frame"
  !(frame_active & core_state = CORE_RUNNING & core_command.op = TABLE_WRITE);

liveness "every command and reload finishes"
  !resets_allowed & !core_in_reset & !fabric_busy & core_state = CORE_IDLE
  & job = JOB_NONE & forall l: Lane do lanes[l].state != LANE_RELOADING end;
