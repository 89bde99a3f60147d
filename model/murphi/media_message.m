const
  -- seeded fault, 0 for none
  FAULT : 0;

  ENTRIES : 2;
  READ_BEATS : 2;
  WRITE_BEATS : 1;
  OUT_DEPTH : 2;
  IN_DEPTH : 4;
  DEVICE_FRAMES : 2;
  FRAME_IDS : 4;
  OWED_MAX : 4;

type
  entry_t : 0..ENTRIES-1;
  frame_count_t : 0..ENTRIES;
  value_t : 0..1;
  frame_id_t : 0..FRAME_IDS-1;
  push_t : 0..WRITE_BEATS+1;
  receive_t : 0..READ_BEATS;
  out_count_t : 0..OUT_DEPTH;
  in_count_t : 0..IN_DEPTH;
  device_count_t : 0..DEVICE_FRAMES;
  owed_t : 0..OWED_MAX;
  data_left_t : 0..WRITE_BEATS;

  command_t : enum { READ, WRITE };
  entry_state_t : enum { FREE, BUSY };
  out_kind_t : enum { HEADER, DATA };
  in_kind_t : enum { READ_DATA, STATUS };

  ghost_r : record
    known : boolean;
    value : value_t;
  end;

  entry_r : record
    state : entry_state_t;
    command : command_t;
    answered : boolean;
    completion_owed : boolean;
    value : value_t;
    expected : ghost_r;
  end;

  frame_r : record
    entry : entry_t;
    command : command_t;
    id : frame_id_t;
    pushed : push_t;
    received : receive_t;
    delivered : boolean;
  end;

  out_beat_r : record
    kind : out_kind_t;
    command : command_t;
    id : frame_id_t;
    block : entry_t;
    value : value_t;
  end;

  in_beat_r : record
    kind : in_kind_t;
    id : frame_id_t;
    value : value_t;
  end;

  device_frame_r : record
    command : command_t;
    id : frame_id_t;
    value : value_t;
    left : receive_t;
  end;

  request_r : record
    valid : boolean;
    command : command_t;
    block : entry_t;
    value : value_t;
  end;

  completion_r : record
    valid : boolean;
    value : value_t;
    expected : ghost_r;
  end;

var
  -- resets and their synchronized views
  core_reset : boolean;
  media_reset : boolean;
  core_sees_media_reset : boolean;
  media_sees_core_reset : boolean;
  quiet : boolean;

  -- top and host
  request_credits : 0..1;
  completion_credits : 0..1;
  request_slot : request_r;
  next_value : array [entry_t] of value_t;
  ghost : array [entry_t] of ghost_r;

  -- core side
  entries : array [entry_t] of entry_r;
  frames : array [entry_t] of frame_r;
  frame_count : frame_count_t;
  completion_out : completion_r;

  -- asynchronous fifos
  out_fifo : array [0..OUT_DEPTH-1] of out_beat_r;
  out_count : out_count_t;
  in_fifo : array [0..IN_DEPTH-1] of in_beat_r;
  in_count : in_count_t;

  -- media side
  forwarding : boolean;
  forward_left : data_left_t;
  outstanding : owed_t;
  discard : owed_t;
  abort_owed : boolean;

  -- media device
  receiving : boolean;
  receive_block : entry_t;
  receive_id : frame_id_t;
  receive_left : data_left_t;
  receive_value : value_t;
  device_queue : array [0..DEVICE_FRAMES-1] of device_frame_r;
  device_count : device_count_t;
  media : array [entry_t] of value_t;


function frame_length(command : command_t) : push_t;
begin
  if command = READ then
    return 1;
  endif;
  return WRITE_BEATS + 1;
end;

function id_in_use(id : frame_id_t) : boolean;
begin
  for i : entry_t do
    if i < frame_count & frames[i].id = id then
      return true;
    endif;
  end;
  for i : 0..OUT_DEPTH-1 do
    if i < out_count & out_fifo[i].id = id then
      return true;
    endif;
  end;
  for i : 0..IN_DEPTH-1 do
    if i < in_count & in_fifo[i].id = id then
      return true;
    endif;
  end;
  for i : 0..DEVICE_FRAMES-1 do
    if i < device_count & device_queue[i].id = id then
      return true;
    endif;
  end;
  if receiving & receive_id = id then
    return true;
  endif;
  return false;
end;

function lowest_free_id() : frame_id_t;
begin
  for id : frame_id_t do
    if !id_in_use(id) then
      return id;
    endif;
  end;
  error "no frame id left";
  return 0;
end;

function frame_of(id : frame_id_t) : frame_count_t;
begin
  for i : entry_t do
    if i < frame_count & frames[i].id = id then
      return i;
    endif;
  end;
  return ENTRIES;
end;

procedure clear_entry(e : entry_t);
begin
  entries[e].state := FREE;
  undefine entries[e].command;
  undefine entries[e].answered;
  undefine entries[e].completion_owed;
  undefine entries[e].value;
  undefine entries[e].expected;
end;

procedure flush_out_fifo();
begin
  out_count := 0;
  for i : 0..OUT_DEPTH-1 do
    undefine out_fifo[i];
  end;
end;

procedure flush_in_fifo();
begin
  in_count := 0;
  for i : 0..IN_DEPTH-1 do
    undefine in_fifo[i];
  end;
end;

procedure pop_frame();
begin
  for i : entry_t do
    if i + 1 < frame_count then
      frames[i] := frames[i + 1];
    endif;
  end;
  frame_count := frame_count - 1;
  undefine frames[frame_count];
end;

procedure retire_if_done(e : entry_t);
begin
  if entries[e].answered & !entries[e].completion_owed then
    clear_entry(e);
  endif;
end;

procedure add_outstanding(beats : owed_t);
begin
  if outstanding + beats > OWED_MAX then
    error "owed-beat count overflows";
  endif;
  outstanding := outstanding + beats;
end;

procedure device_push(command : command_t; id : frame_id_t; value : value_t; left : receive_t);
begin
  if device_count = DEVICE_FRAMES then
    error "device queue overflows";
  endif;
  device_queue[device_count].command := command;
  device_queue[device_count].id := id;
  device_queue[device_count].value := value;
  device_queue[device_count].left := left;
  device_count := device_count + 1;
end;

-- ghost check of header order against the core side frame list
procedure check_delivery(id : frame_id_t);
var position : frame_count_t;
begin
  position := frame_of(id);
  if position = ENTRIES then
    error "device received a frame that the core side does not hold";
  endif;
  if frames[position].delivered then
    error "frame delivered twice without a media reset";
  endif;
  for i : entry_t do
    if i < position & !frames[i].delivered then
      error "frame delivered ahead of an older frame";
    endif;
  end;
  frames[position].delivered := true;
end;


startstate
begin
  core_reset := false;
  media_reset := false;
  core_sees_media_reset := false;
  media_sees_core_reset := false;
  quiet := false;

  request_credits := 1;
  completion_credits := 0;
  request_slot.valid := false;
  undefine request_slot.command;
  undefine request_slot.block;
  undefine request_slot.value;
  for b : entry_t do
    ghost[b].known := true;
    ghost[b].value := 0;
    next_value[b] := 1;
    media[b] := 0;
    clear_entry(b);
    undefine frames[b];
  end;
  frame_count := 0;
  completion_out.valid := false;
  undefine completion_out.value;
  undefine completion_out.expected;

  flush_out_fifo();
  flush_in_fifo();

  forwarding := false;
  undefine forward_left;
  outstanding := 0;
  discard := 0;
  abort_owed := false;

  receiving := false;
  undefine receive_block;
  undefine receive_id;
  undefine receive_left;
  undefine receive_value;
  for i : 0..DEVICE_FRAMES-1 do
    undefine device_queue[i];
  end;
  device_count := 0;
end;


-- host side

ruleset b : entry_t do
  rule "host sends read"
    !quiet & !core_reset & request_credits > 0
  ==>
  begin
    if request_slot.valid then
      error "request arrived without a free slot";
    endif;
    request_slot.valid := true;
    request_slot.command := READ;
    request_slot.block := b;
    request_credits := request_credits - 1;
  end;

  -- each write to a block carries the other value, so a stale line shows
  rule "host sends write"
    !quiet & !core_reset & request_credits > 0
  ==>
  begin
    if request_slot.valid then
      error "request arrived without a free slot";
    endif;
    request_slot.valid := true;
    request_slot.command := WRITE;
    request_slot.block := b;
    request_slot.value := next_value[b];
    next_value[b] := 1 - next_value[b];
    request_credits := request_credits - 1;
  end;
end;

rule "host returns completion credit"
  !core_reset & completion_credits = 0
==>
begin
  completion_credits := 1;
end;


-- core side

rule "request takes its entry"
  !core_reset & request_slot.valid & entries[request_slot.block].state = FREE
==>
var e : entry_t;
begin
  e := request_slot.block;
  entries[e].state := BUSY;
  entries[e].command := request_slot.command;
  entries[e].answered := false;
  entries[e].completion_owed := true;
  if request_slot.command = WRITE then
    entries[e].value := request_slot.value;
    ghost[e].known := true;
    ghost[e].value := request_slot.value;
  else
    entries[e].expected := ghost[e];
  endif;

  frames[frame_count].entry := e;
  frames[frame_count].command := request_slot.command;
  frames[frame_count].id := lowest_free_id();
  frames[frame_count].pushed := 0;
  frames[frame_count].received := 0;
  frames[frame_count].delivered := false;
  frame_count := frame_count + 1;

  request_slot.valid := false;
  undefine request_slot.command;
  undefine request_slot.block;
  undefine request_slot.value;
  request_credits := request_credits + 1;
end;

rule "core side pushes a beat"
  !core_reset & !core_sees_media_reset & out_count < OUT_DEPTH
  & exists i : entry_t do i < frame_count & frames[i].pushed < frame_length(frames[i].command) end
==>
var position : frame_count_t;
var beat : out_beat_r;
begin
  position := ENTRIES;
  for i : entry_t do
    if position = ENTRIES & i < frame_count & frames[i].pushed < frame_length(frames[i].command) then
      position := i;
    endif;
  end;

  alias frame : frames[position] do
    beat.command := frame.command;
    beat.id := frame.id;
    beat.block := frame.entry;
    if frame.pushed = 0 then
      beat.kind := HEADER;
      undefine beat.value;
    else
      beat.kind := DATA;
      beat.value := entries[frame.entry].value;
    endif;
    frame.pushed := frame.pushed + 1;
  end;

  -- a fifo held in reset drops the beat
  if !media_reset then
    out_fifo[out_count] := beat;
    out_count := out_count + 1;
  endif;
end;

rule "core side takes a response beat"
  !core_reset & !core_sees_media_reset & in_count > 0
==>
var beat : in_beat_r;
var e : entry_t;
begin
  beat := in_fifo[0];
  for i : 0..IN_DEPTH-2 do
    in_fifo[i] := in_fifo[i + 1];
  end;
  in_count := in_count - 1;
  undefine in_fifo[in_count];

  if frame_count = 0 then
    error "response beat with no frame awaiting it";
  endif;
  alias frame : frames[0] do
    if beat.id != frame.id then
      error "response paired with the wrong frame";
    endif;
    e := frame.entry;
    if frame.command = READ then
      if beat.kind != READ_DATA then
        error "status beat for a read frame";
      endif;
      entries[e].value := beat.value;
      frame.received := frame.received + 1;
      if frame.received = READ_BEATS then
        pop_frame();
        entries[e].answered := true;
        if FAULT = 3 then
          if completion_out.valid then
            error "read data arrived with nowhere to go";
          endif;
          completion_out.valid := true;
          completion_out.value := entries[e].value;
          completion_out.expected := entries[e].expected;
          clear_entry(e);
        endif;
      endif;
    else
      if beat.kind != STATUS then
        error "data beat for a write frame";
      endif;
      if media[e] != entries[e].value then
        error "media does not hold the data of an answered write";
      endif;
      pop_frame();
      entries[e].answered := true;
    endif;
  end;
  if entries[e].state = BUSY then
    retire_if_done(e);
  endif;
end;

ruleset e : entry_t do
  rule "entry sends its completion"
    !core_reset & completion_credits > 0
    & entries[e].state = BUSY & entries[e].completion_owed
    & (entries[e].command = WRITE | (entries[e].answered & FAULT != 3))
  ==>
  begin
    if entries[e].command = READ & entries[e].expected.known
       & entries[e].value != entries[e].expected.value then
      error "read returned data other than the latest write";
    endif;
    completion_credits := completion_credits - 1;
    entries[e].completion_owed := false;
    retire_if_done(e);
  end;
end;

rule "completion leaves from the output buffer"
  !core_reset & completion_credits > 0 & completion_out.valid
==>
begin
  if completion_out.expected.known & completion_out.value != completion_out.expected.value then
    error "read returned data other than the latest write";
  endif;
  completion_credits := completion_credits - 1;
  completion_out.valid := false;
  undefine completion_out.value;
  undefine completion_out.expected;
end;


-- media side

rule "media side forwards a beat"
  !media_reset & !media_sees_core_reset & !abort_owed & out_count > 0
  & (out_fifo[0].kind = DATA | device_count + (receiving ? 1 : 0) < DEVICE_FRAMES)
==>
var beat : out_beat_r;
begin
  beat := out_fifo[0];
  for i : 0..OUT_DEPTH-2 do
    out_fifo[i] := out_fifo[i + 1];
  end;
  out_count := out_count - 1;
  undefine out_fifo[out_count];

  -- frame tracking
  if beat.kind = HEADER then
    if beat.command = READ then
      add_outstanding(READ_BEATS);
    else
      forwarding := true;
      forward_left := WRITE_BEATS;
      if FAULT = 1 then
        add_outstanding(1);
      endif;
    endif;
  elsif forwarding then
    forward_left := forward_left - 1;
    if forward_left = 0 then
      forwarding := false;
      undefine forward_left;
      if FAULT != 1 then
        add_outstanding(1);
      endif;
    endif;
  endif;

  -- device
  if beat.kind = HEADER then
    if receiving then
      error "device received a header inside a write frame";
    endif;
    check_delivery(beat.id);
    if beat.command = READ then
      device_push(READ, beat.id, media[beat.block], READ_BEATS);
    else
      receiving := true;
      receive_block := beat.block;
      receive_id := beat.id;
      receive_left := WRITE_BEATS;
    endif;
  else
    if !receiving then
      error "device received a data beat outside a frame";
    endif;
    receive_value := beat.value;
    receive_left := receive_left - 1;
    if receive_left = 0 then
      media[receive_block] := receive_value;
      device_push(WRITE, receive_id, 0, 1);
      receiving := false;
      undefine receive_block;
      undefine receive_id;
      undefine receive_left;
      undefine receive_value;
    endif;
  endif;
end;

rule "media side sees core reset"
  core_reset & !media_sees_core_reset & !media_reset
==>
begin
  media_sees_core_reset := true;
  if forwarding then
    if FAULT != 2 then
      abort_owed := true;
    endif;
    forwarding := false;
    undefine forward_left;
  endif;
  discard := outstanding;
end;

rule "media side sends abort beat"
  abort_owed & !media_reset
==>
begin
  if !receiving then
    error "device received an abort beat outside a frame";
  endif;
  receiving := false;
  undefine receive_block;
  undefine receive_id;
  undefine receive_left;
  undefine receive_value;
  abort_owed := false;
end;

rule "media side sees core reset end"
  !core_reset & media_sees_core_reset & !media_reset
==>
begin
  media_sees_core_reset := false;
end;

rule "device sends a response beat"
  !media_reset & device_count > 0
==>
var beat : in_beat_r;
begin
  alias head : device_queue[0] do
    beat.id := head.id;
    if head.command = READ then
      beat.kind := READ_DATA;
      beat.value := head.value;
    else
      beat.kind := STATUS;
      undefine beat.value;
    endif;
    head.left := head.left - 1;
  end;
  if device_queue[0].left = 0 then
    for i : 0..DEVICE_FRAMES-2 do
      device_queue[i] := device_queue[i + 1];
    end;
    device_count := device_count - 1;
    undefine device_queue[device_count];
  endif;

  -- media side receives it
  if outstanding = 0 then
    error "response beat with nothing owed";
  endif;
  outstanding := outstanding - 1;
  if discard > 0 then
    discard := discard - 1;
  elsif core_reset then
    -- the inbound fifo is held in reset
  else
    if in_count = IN_DEPTH then
      error "inbound fifo overflows";
    endif;
    in_fifo[in_count] := beat;
    in_count := in_count + 1;
  endif;
end;


-- resets

rule "core reset asserted"
  !quiet & !core_reset
==>
begin
  core_reset := true;
  request_credits := 0;
  completion_credits := 0;
  request_slot.valid := false;
  undefine request_slot.command;
  undefine request_slot.block;
  undefine request_slot.value;
  for b : entry_t do
    clear_entry(b);
    undefine frames[b];
    ghost[b].known := false;
    undefine ghost[b].value;
  end;
  frame_count := 0;
  completion_out.valid := false;
  undefine completion_out.value;
  undefine completion_out.expected;
  core_sees_media_reset := false;
  flush_out_fifo();
  flush_in_fifo();
end;

rule "core reset released"
  core_reset & (media_sees_core_reset | media_reset)
==>
begin
  core_reset := false;
  request_credits := 1;
  core_sees_media_reset := media_reset;
end;

rule "media reset asserted"
  !quiet & !media_reset
==>
begin
  media_reset := true;
  media_sees_core_reset := false;
  forwarding := false;
  undefine forward_left;
  if FAULT != 5 then
    outstanding := 0;
  endif;
  discard := 0;
  abort_owed := false;

  receiving := false;
  undefine receive_block;
  undefine receive_id;
  undefine receive_left;
  undefine receive_value;
  for i : 0..DEVICE_FRAMES-1 do
    undefine device_queue[i];
  end;
  device_count := 0;

  for i : entry_t do
    if i < frame_count then
      frames[i].delivered := false;
    endif;
  end;
  flush_out_fifo();
  flush_in_fifo();
end;

rule "core side sees media reset"
  media_reset & !core_reset & !core_sees_media_reset
==>
begin
  core_sees_media_reset := true;
  if FAULT != 4 then
    for i : entry_t do
      if i < frame_count then
        frames[i].pushed := 0;
        frames[i].received := 0;
      endif;
    end;
  endif;
end;

rule "media reset released"
  media_reset & (core_sees_media_reset | core_reset)
==>
begin
  media_reset := false;
  media_sees_core_reset := core_reset;
end;

rule "core side sees media reset end"
  !media_reset & !core_reset & core_sees_media_reset
==>
begin
  core_sees_media_reset := false;
end;

rule "faults stop"
  !quiet
==>
begin
  quiet := true;
end;


invariant "request credits match free slots"
  request_credits + (request_slot.valid ? 1 : 0) <= 1;

invariant "discard within owed beats"
  discard <= outstanding;

-- once faults and new requests stop, every state must drain to idle, and
-- the idle state alone may stay put, so a stuck state is a deadlock
rule "channel idle"
  quiet & !core_reset & !media_reset & !core_sees_media_reset & !media_sees_core_reset
  & !request_slot.valid & frame_count = 0 & !completion_out.valid
  & out_count = 0 & in_count = 0 & device_count = 0 & !receiving
  & outstanding = 0 & !abort_owed & !forwarding
  & forall e : entry_t do entries[e].state = FREE end
==>
begin
end;

cover "request waits behind entries that hold unsent completions"
  request_slot.valid
  & forall e : entry_t do
      entries[e].state = BUSY & entries[e].answered & entries[e].completion_owed
    end;

cover "write frame cut by a core reset"
  abort_owed;

cover "stale responses discarded while new frames wait"
  discard > 0 & frame_count > 0;

cover "media reset with a response partly received"
  media_reset & !core_sees_media_reset & frame_count > 0 & frames[0].received > 0;
