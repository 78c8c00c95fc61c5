-- One lane's context pipeline, one rule per core_clk cycle

const
  ARRAYS: 3;
  MODULUS: 4;
  POISON: 4;
  CREDITS: 2;
  FORWARD_NEAR: 1;
  FORWARD_FAR: 1;
  RELOAD_WAITS_FOR_EMPTY: 1;

type
  ArrayIndex: 0 .. ARRAYS - 1;
  Value: 0 .. MODULUS - 1;
  ReadValue: 0 .. POISON;
  ReloadState: enum { RELOAD_IDLE, RELOAD_WAITING, RELOAD_WRITING };

  IntakeEntry: record
    valid: boolean;
    index: ArrayIndex;
    tile_end: boolean;
  end;

  ReadEntry: record
    valid: boolean;
    index: ArrayIndex;
    read_data: ReadValue;
    near_match: boolean;
    far_match: boolean;
  end;

  UpdateEntry: record
    valid: boolean;
    index: ArrayIndex;
    value: Value;
  end;

var
  intake: IntakeEntry;
  read_stage: ReadEntry;
  update: UpdateEntry;
  write_copy: UpdateEntry;
  store: array [ArrayIndex] of Value;
  latest: array [ArrayIndex] of Value;
  ready: boolean;
  credits: 0 .. CREDITS;
  reload: ReloadState;
  reload_row: ArrayIndex;

function next_value(v: Value): Value;
begin
  return (v + 1) % MODULUS;
end;

startstate "reset"
begin
  intake.valid := false;
  undefine intake.index;
  undefine intake.tile_end;
  read_stage.valid := false;
  undefine read_stage.index;
  undefine read_stage.read_data;
  undefine read_stage.near_match;
  undefine read_stage.far_match;
  update.valid := false;
  undefine update.index;
  undefine update.value;
  write_copy.valid := false;
  undefine write_copy.index;
  undefine write_copy.value;
  for a: ArrayIndex do
    store[a] := 0;
    latest[a] := 0;
  end;
  ready := true;
  credits := CREDITS;
  reload := RELOAD_IDLE;
  undefine reload_row;
end;

ruleset offer: boolean; offered_index: ArrayIndex; offered_end: boolean; credit_return: boolean do
rule "core_clk edge"
  !(credit_return & credits = CREDITS)
==>
var
  old_intake: IntakeEntry;
  old_read: ReadEntry;
  old_update: UpdateEntry;
  old_copy: UpdateEntry;
  accept: boolean;
  source: ReadValue;
  reload_writes: boolean;
  reload_written: ArrayIndex;
  next_credits: 0 .. CREDITS;
begin
  old_intake := intake;
  old_read := read_stage;
  old_update := update;
  old_copy := write_copy;
  accept := offer & ready;

  -- edge 2: forward select and update
  if old_read.valid then
    if old_read.near_match then
      source := old_update.value;
    elsif old_read.far_match then
      source := old_copy.value;
    else
      source := old_read.read_data;
    end;
    assert source != POISON "undefined read data reaches an update";
    assert source = latest[old_read.index] "update reads a stale context";
    latest[old_read.index] := next_value(source);
    update.valid := true;
    update.index := old_read.index;
    update.value := next_value(source);
  else
    update.valid := false;
    undefine update.index;
    undefine update.value;
  end;

  -- edge 3: macro write and write-stage copy
  write_copy := old_update;
  if old_update.valid then
    store[old_update.index] := old_update.value;
  end;

  -- tile reload on the same write port
  reload_writes := false;
  if reload = RELOAD_WAITING then
    if RELOAD_WAITS_FOR_EMPTY = 0 | (!old_intake.valid & !old_read.valid & !old_update.valid) then
      reload := RELOAD_WRITING;
      reload_row := 0;
    end;
  end;
  if reload = RELOAD_WRITING then
    assert !old_update.valid "reload and update meet on the write port";
    reload_writes := true;
    reload_written := reload_row;
    store[reload_row] := 0;
    if reload_row = ARRAYS - 1 then
      assert !old_intake.valid & !old_read.valid "reload ends with the old tile in flight";
      reload := RELOAD_IDLE;
      undefine reload_row;
      for a: ArrayIndex do
        latest[a] := 0;
      end;
    else
      reload_row := reload_row + 1;
    end;
  end;

  -- edge 1: read latch and match flags
  if old_intake.valid then
    read_stage.valid := true;
    read_stage.index := old_intake.index;
    read_stage.near_match := old_read.valid & old_read.index = old_intake.index;
    read_stage.far_match := FORWARD_FAR = 1 & old_update.valid & old_update.index = old_intake.index;
    if (old_update.valid & old_update.index = old_intake.index)
       | (reload_writes & reload_written = old_intake.index) then
      read_stage.read_data := POISON;
    else
      read_stage.read_data := store[old_intake.index];
    end;
    if FORWARD_NEAR = 0 then
      read_stage.near_match := false;
    end;
  else
    read_stage.valid := false;
    undefine read_stage.index;
    undefine read_stage.read_data;
    undefine read_stage.near_match;
    undefine read_stage.far_match;
  end;

  -- edge 0: acceptance
  if accept then
    intake.valid := true;
    intake.index := offered_index;
    intake.tile_end := offered_end;
    if offered_end then
      assert reload = RELOAD_IDLE "tile end accepted during a reload";
      reload := RELOAD_WAITING;
    end;
  else
    intake.valid := false;
    undefine intake.index;
    undefine intake.tile_end;
  end;

  -- credits and registered ready
  next_credits := credits;
  if accept then
    next_credits := next_credits - 1;
  end;
  if credit_return then
    next_credits := next_credits + 1;
  end;
  credits := next_credits;
  ready := credits > 0 & reload = RELOAD_IDLE;
end;
end;

invariant "store holds every written update"
  (reload = RELOAD_IDLE & !update.valid)
  -> forall a: ArrayIndex do store[a] = latest[a] end;

liveness "intake ready again" ready;
liveness "reload finishes" reload = RELOAD_IDLE;
