const
  -- seeded fault, 0 for none
  FAULT : 0;

  ENTRIES : 2;
  BLOCKS : 2;
  LINES : 2;

type
  entry_t : 0..ENTRIES-1;
  spare_t : 0..ENTRIES;
  block_t : 0..BLOCKS-1;
  physical_t : 0..BLOCKS;
  line_t : 0..LINES-1;
  value_t : 0..1;
  queue_count_t : 0..ENTRIES;
  input_t : 0..2*BLOCKS*LINES+1;
  line_mask_t : array [line_t] of boolean;
  line_data_t : array [line_t] of value_t;

  entry_state_t : enum { FREE, OPEN, READING, FILLING, WRITEBACK, MOVE_READ, MOVE_WRITE };
  request_kind_t : enum { NONE, READ, WRITE, MOVE };
  command_kind_t : enum { LINE_READ, BLOCK_READ, BLOCK_WRITE };
  action_t : enum { IDLE, STALL, HIT, MERGE, WAIT, LINE, ALLOCATE, LEAVE };

  entry_r : record
    state : entry_state_t;
    key : block_t;
    written : line_mask_t;
    present : line_mask_t;
    waiting : line_mask_t;
    expected : line_data_t;
    slot : line_data_t;
    line_read : boolean;
    read_line : line_t;
    physical : physical_t;
    target : physical_t;
  end;

  request_r : record
    kind : request_kind_t;
    key : block_t;
    line : line_t;
  end;

  command_r : record
    entry : entry_t;
    kind : command_kind_t;
    physical : physical_t;
    line : line_t;
    data : line_data_t;
  end;

var
  -- match-and-issue
  lookup : request_r;
  entries : array [entry_t] of entry_r;
  spare_first : spare_t;
  spare_second : spare_t;
  allocated : boolean;

  -- start-gap
  start : block_t;
  gap : physical_t;
  move_active : boolean;
  move_waiting : boolean;
  migrating : boolean;
  migrating_key : block_t;

  -- media and ghost memory
  queue : array [entry_t] of command_r;
  queue_count : queue_count_t;
  media : array [physical_t] of line_data_t;
  ghost : array [block_t] of line_data_t;

  -- only line 0 of this block carries data, every other line stays 0
  observed_block : block_t;


function physical_of(key : block_t) : physical_t;
var position : physical_t;
begin
  position := (key + start) % BLOCKS;
  if position >= gap then
    return position + 1;
  endif;
  return position;
end;

function move_source() : physical_t;
begin
  if gap > 0 then
    return gap - 1;
  endif;
  return BLOCKS;
end;

function move_target() : physical_t;
begin
  if gap > 0 then
    return gap;
  endif;
  return 0;
end;

-- logical block that sits in the move source
function moving_key() : block_t;
begin
  if gap > 0 then
    return (gap - 1 + BLOCKS - start) % BLOCKS;
  endif;
  return (BLOCKS - 1 + BLOCKS - start) % BLOCKS;
end;

function match_of(key : block_t) : spare_t;
begin
  for e : entry_t do
    if entries[e].state != FREE & entries[e].key = key then
      return e;
    endif;
  end;
  return ENTRIES;
end;

function lowest_free(skip : spare_t) : spare_t;
begin
  for e : entry_t do
    if entries[e].state = FREE & e != skip then
      return e;
    endif;
  end;
  return ENTRIES;
end;

function request_key() : block_t;
begin
  if lookup.kind = MOVE then
    return moving_key();
  endif;
  return lookup.key;
end;

-- the entry whose command the media answers in this cycle
function answered_entry(respond : boolean) : spare_t;
begin
  if respond then
    return queue[0].entry;
  endif;
  return ENTRIES;
end;

function selected_spare() : spare_t;
begin
  if allocated then
    return spare_second;
  endif;
  return spare_first;
end;

-- match-and-issue decision on the state at the start of the cycle
function decide(respond : boolean) : action_t;
var found : spare_t;
begin
  if lookup.kind = NONE then
    return IDLE;
  endif;
  found := match_of(request_key());

  if lookup.kind = MOVE then
    if found != ENTRIES & FAULT = 9 then
      return LEAVE;
    endif;
    if found != ENTRIES | selected_spare() = ENTRIES then
      return STALL;
    endif;
    return ALLOCATE;
  endif;

  if migrating & migrating_key = lookup.key then
    return STALL;
  endif;
  if found = ENTRIES then
    if selected_spare() = ENTRIES then
      return STALL;
    endif;
    return ALLOCATE;
  endif;

  -- a request never meets an entry in the cycle of its response
  if FAULT != 2 & found = answered_entry(respond) then
    return STALL;
  endif;

  alias entry : entries[found] do
    switch entry.state
    case WRITEBACK, MOVE_READ, MOVE_WRITE:
      if FAULT = 4 & entry.state = WRITEBACK & lookup.kind = WRITE then
        return MERGE;
      endif;
      return STALL;
    case READING:
      if lookup.kind = READ & entry.present[lookup.line] then
        return HIT;
      endif;
      return STALL;
    case OPEN, FILLING:
      if lookup.kind = WRITE then
        if FAULT != 8 & exists m : line_t do entry.waiting[m] end then
          return STALL;
        endif;
        return MERGE;
      elsif entry.present[lookup.line] then
        return HIT;
      elsif entry.state = FILLING then
        return WAIT;
      elsif entry.line_read then
        return STALL;
      endif;
      return LINE;
    else
      error "decision on a free entry";
    endswitch;
  end;
  return STALL;
end;

procedure clear_entry(e : entry_t);
begin
  entries[e].state := FREE;
  undefine entries[e].key;
  undefine entries[e].expected;
  undefine entries[e].slot;
  entries[e].line_read := false;
  undefine entries[e].read_line;
  undefine entries[e].physical;
  undefine entries[e].target;
  for l : line_t do
    entries[e].written[l] := false;
    entries[e].present[l] := false;
    entries[e].waiting[l] := false;
  end;
end;

procedure issue(e : entry_t; kind : command_kind_t; physical : physical_t; line : line_t);
begin
  if queue_count = ENTRIES then
    error "media queue overflows";
  endif;
  queue[queue_count].entry := e;
  queue[queue_count].kind := kind;
  queue[queue_count].physical := physical;
  if kind = LINE_READ then
    queue[queue_count].line := line;
  else
    undefine queue[queue_count].line;
  endif;
  if kind = BLOCK_WRITE then
    queue[queue_count].data := entries[e].slot;
  else
    undefine queue[queue_count].data;
  endif;
  queue_count := queue_count + 1;
end;

procedure serve_waiting(e : entry_t);
begin
  for l : line_t do
    if entries[e].waiting[l] then
      if !entries[e].present[l] then
        error "waiting read served before its line arrived";
      endif;
      if entries[e].slot[l] != entries[e].expected[l] then
        error "read returned data other than the latest write accepted before it";
      endif;
      entries[e].waiting[l] := false;
      undefine entries[e].expected[l];
    endif;
  end;
end;

procedure check_written_back(e : entry_t; data : line_data_t);
begin
  for l : line_t do
    if data[l] != ghost[entries[e].key][l] then
      error "block written to media differs from the latest writes";
    endif;
  end;
end;

-- media answers the oldest command
procedure respond_head();
var command : command_r;
var e : entry_t;
begin
  command := queue[0];
  for i : entry_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];

  e := command.entry;
  alias entry : entries[e] do
    switch command.kind
    case LINE_READ:
      if !entry.line_read then
        error "line data for an entry with no line read";
      endif;
      if !entry.present[command.line] | FAULT = 5 then
        entry.slot[command.line] := media[command.physical][command.line];
      endif;
      entry.present[command.line] := true;
      serve_waiting(e);
      if entry.state = READING then
        clear_entry(e);
      else
        entry.line_read := false;
        undefine entry.read_line;
      endif;

    case BLOCK_READ:
      if entry.state = FILLING then
        for l : line_t do
          if !entry.present[l] | FAULT = 5 then
            entry.slot[l] := media[command.physical][l];
          endif;
          entry.present[l] := true;
        end;
        serve_waiting(e);
        entry.state := WRITEBACK;
        issue(e, BLOCK_WRITE, entry.physical, 0);
      elsif entry.state = MOVE_READ then
        for l : line_t do
          entry.slot[l] := media[command.physical][l];
          entry.present[l] := true;
        end;
        entry.state := MOVE_WRITE;
        issue(e, BLOCK_WRITE, entry.target, 0);
      else
        error "block data for an entry that is not filling or moving";
      endif;

    case BLOCK_WRITE:
      media[command.physical] := command.data;
      if entry.state = WRITEBACK then
        check_written_back(e, command.data);
        clear_entry(e);
      elsif entry.state = MOVE_WRITE then
        check_written_back(e, command.data);
        if gap > 0 then
          gap := gap - 1;
        else
          gap := BLOCKS;
          if FAULT != 7 then
            start := (start + 1) % BLOCKS;
          endif;
        endif;
        migrating := false;
        undefine migrating_key;
        move_active := false;
        clear_entry(e);
      else
        error "write status for an entry that is not writing";
      endif;
    endswitch;
  end;
end;


function written_value(key : block_t; line : line_t) : value_t;
begin
  if key = observed_block & line = 0 then
    return 1 - ghost[key][line];
  endif;
  return 0;
end;


ruleset b : block_t do startstate
begin
  observed_block := b;

  lookup.kind := NONE;
  undefine lookup.key;
  undefine lookup.line;
  for e : entry_t do
    clear_entry(e);
    undefine queue[e];
  end;
  spare_first := 0;
  spare_second := 1;
  allocated := false;

  start := 0;
  gap := BLOCKS;
  move_active := false;
  move_waiting := false;
  migrating := false;
  undefine migrating_key;

  queue_count := 0;
  for p : physical_t do
    for l : line_t do
      media[p][l] := 0;
    end;
  end;
  for i : block_t do
    for j : line_t do
      ghost[i][j] := 0;
    end;
  end;
end end;


-- input 0 is no request, then reads and writes of each block and line, then the move
function input_kind(input : input_t) : request_kind_t;
begin
  if input = 0 then
    return NONE;
  elsif input <= BLOCKS * LINES then
    return READ;
  elsif input <= 2 * BLOCKS * LINES then
    return WRITE;
  endif;
  return MOVE;
end;

ruleset input : input_t; respond : boolean; trigger : spare_t do
  rule "core cycle"
    (respond -> queue_count > 0)
    & (trigger != ENTRIES -> (entries[trigger].state = OPEN & !entries[trigger].line_read))
    & (input_kind(input) = MOVE
       -> (!move_active | (move_waiting & match_of(moving_key()) = ENTRIES)))
    & (input = 0 | (input_kind(input) = MOVE & FAULT = 6) | decide(respond) != STALL)
  ==>
  var kind : request_kind_t;
  var action : action_t;
  var found : spare_t;
  var chosen : spare_t;
  var bypass_move : spare_t;
  var bypass_key : block_t;
  var next_first : spare_t;
  var next_second : spare_t;
  var started : spare_t;
  var start_fill : boolean;
  var captured : line_data_t;
  var k : block_t;
  var l : line_t;
  begin
    kind := input_kind(input);

    -- decision and spare registers from the current state
    action := decide(respond);
    if lookup.kind != NONE then
      k := request_key();
      found := match_of(k);
    endif;
    if lookup.kind = READ | lookup.kind = WRITE then
      l := lookup.line;
    endif;
    chosen := selected_spare();
    next_first := lowest_free(ENTRIES);
    -- the second spare leaves out the entry picked in this cycle, which an
    -- allocation takes, so it is free in the next cycle
    next_second := lowest_free(chosen);
    if FAULT = 1 then
      next_second := ENTRIES;
      if next_first != ENTRIES then
        next_second := lowest_free(next_first);
      endif;
    endif;

    -- seeded fault: the move allocates beside the stage
    bypass_move := ENTRIES;
    if FAULT = 6 & kind = MOVE then
      bypass_key := moving_key();
      if match_of(bypass_key) = ENTRIES then
        if action = ALLOCATE then
          bypass_move := lowest_free(chosen);
        else
          bypass_move := lowest_free(ENTRIES);
        endif;
      endif;
    endif;

    -- a write-back or fill start never takes an entry that the decision touches
    started := trigger;
    if started != ENTRIES & FAULT != 3 & (action = MERGE | action = LINE)
       & found = started then
      started := ENTRIES;
    endif;
    if started != ENTRIES then
      start_fill := exists m : line_t do !entries[started].present[m] end;
      if !start_fill then
        captured := entries[started].slot;
      endif;
    endif;

    if respond then
      respond_head();
    endif;

    -- decision
    switch action
    case HIT:
      if entries[found].slot[l] != ghost[k][l] then
        error "read hit returned data other than the latest write";
      endif;
    case MERGE:
      ghost[k][l] := written_value(k, l);
      entries[found].written[l] := true;
      entries[found].present[l] := true;
      entries[found].slot[l] := ghost[k][l];
    case WAIT:
      entries[found].waiting[l] := true;
      entries[found].expected[l] := ghost[k][l];
    case LINE:
      entries[found].line_read := true;
      entries[found].read_line := l;
      entries[found].waiting[l] := true;
      entries[found].expected[l] := ghost[k][l];
      issue(found, LINE_READ, entries[found].physical, l);
    case ALLOCATE:
      if entries[chosen].state != FREE then
        error "valid entry allocated again";
      endif;
      clear_entry(chosen);
      entries[chosen].key := k;
      switch lookup.kind
      case WRITE:
        ghost[k][l] := written_value(k, l);
        entries[chosen].state := OPEN;
        entries[chosen].physical := physical_of(k);
        entries[chosen].written[l] := true;
        entries[chosen].present[l] := true;
        entries[chosen].slot[l] := ghost[k][l];
      case READ:
        entries[chosen].state := READING;
        entries[chosen].physical := physical_of(k);
        entries[chosen].line_read := true;
        entries[chosen].read_line := l;
        entries[chosen].waiting[l] := true;
        entries[chosen].expected[l] := ghost[k][l];
        issue(chosen, LINE_READ, entries[chosen].physical, l);
      case MOVE:
        entries[chosen].state := MOVE_READ;
        entries[chosen].physical := move_source();
        entries[chosen].target := move_target();
        issue(chosen, BLOCK_READ, move_source(), 0);
      endswitch;
    endswitch;

    if lookup.kind = MOVE then
      migrating := true;
      migrating_key := k;
    endif;
    if action = LEAVE then
      move_waiting := true;
    endif;

    if bypass_move != ENTRIES then
      if entries[bypass_move].state != FREE then
        error "valid entry allocated again";
      endif;
      clear_entry(bypass_move);
      entries[bypass_move].key := bypass_key;
      entries[bypass_move].state := MOVE_READ;
      entries[bypass_move].physical := move_source();
      entries[bypass_move].target := move_target();
      issue(bypass_move, BLOCK_READ, move_source(), 0);
      migrating := true;
      migrating_key := bypass_key;
      move_active := true;
    endif;

    -- write-back or fill start, on the entry as it stood at the start of the cycle
    if started != ENTRIES then
      if start_fill then
        entries[started].state := FILLING;
        issue(started, BLOCK_READ, entries[started].physical, 0);
      else
        entries[started].state := WRITEBACK;
        issue(started, BLOCK_WRITE, entries[started].physical, 0);
        queue[queue_count - 1].data := captured;
      endif;
    endif;

    -- spare registers and lookup register
    allocated := action = ALLOCATE;
    spare_first := next_first;
    spare_second := next_second;

    if action != STALL then
      lookup.kind := kind;
      if FAULT = 6 & kind = MOVE then
        lookup.kind := NONE;
      endif;
      if kind = READ | kind = WRITE then
        lookup.key := ((input - 1) % (BLOCKS * LINES)) / LINES;
        lookup.line := (input - 1) % LINES;
      else
        undefine lookup.key;
        undefine lookup.line;
      endif;
      if kind = MOVE & FAULT != 6 then
        move_active := true;
        move_waiting := false;
      endif;
    endif;
  end;
end;

invariant "one entry per block"
  forall i : entry_t do forall j : entry_t do
    (i < j & entries[i].state != FREE & entries[j].state != FREE) -> entries[i].key != entries[j].key
  end end;

invariant "reads wait only for a line read or a fill of their own entry"
  forall e : entry_t do forall l : line_t do
    entries[e].waiting[l]
    -> (entries[e].state = FILLING
        | ((entries[e].state = READING | entries[e].state = OPEN)
           & entries[e].line_read & entries[e].read_line = l))
  end end;

invariant "media holds the latest data of every block without an entry"
  forall b : block_t do
    match_of(b) = ENTRIES -> forall l : line_t do media[physical_of(b)][l] = ghost[b][l] end
  end;

invariant "every entry that waits on media has its command queued"
  forall e : entry_t do
    (entries[e].line_read | entries[e].state = FILLING | entries[e].state = WRITEBACK
     | entries[e].state = MOVE_READ | entries[e].state = MOVE_WRITE)
    -> exists i : entry_t do i < queue_count & queue[i].entry = e end
  end;

cover "every entry valid"
  forall e : entry_t do entries[e].state != FREE end;

cover "allocation in the cycle after an allocation"
  allocated & decide(false) = ALLOCATE;

cover "allocation of a retired entry in the cycle after an allocation"
  allocated & spare_second = spare_first & spare_first != ENTRIES & decide(false) = ALLOCATE;

cover "read waits on a filling entry that holds a written line"
  LINES = 1 | exists e : entry_t do
    entries[e].state = FILLING & exists l : line_t do entries[e].waiting[l] end
    & exists l : line_t do entries[e].written[l] end
  end;

cover "line read of an open entry"
  LINES = 1 | exists e : entry_t do entries[e].state = OPEN & entries[e].line_read end;

cover "move waits for a free entry"
  lookup.kind = MOVE & forall e : entry_t do entries[e].state != FREE end;

cover "request waits on the migrating block"
  (lookup.kind = READ | lookup.kind = WRITE) & migrating & migrating_key = lookup.key;

cover "start advanced by a wrap at gap 0"
  start = 1;
