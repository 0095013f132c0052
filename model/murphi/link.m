-- -----------------------------------------------------------------------------
-- link.m  Top to partition fill, dispatch and result links
-- -----------------------------------------------------------------------------

const
  REFS           : 2;
  FRAME_COLUMNS  : 3;
  FRAME_ROWS     : 3;
  ENTRIES        : 2;
  WINDOW_ROWS    : 2;
  SLOT_LIST      : 3;
  B_OFFSET       : 1;
  FILL_CREDITS   : 2;
  DISP_CREDITS   : 2;
  RESULT_CREDITS : 2;
  PAIRS          : 2;
  IN_FLIGHT      : 8;
  OUTSTANDING    : 7;

  -- Fault injection for checking the checks, 0 in normal runs.
  -- 1 one fence count for both references, 2 bank writes of the queue in
  -- any order, 3 refill without waiting for readers, 4 extension up to one
  -- row past the window, 5 a box taller than the window, 6 fill sent
  -- without a credit.
  FAULT          : 0;

type
  ref_t       : 0..REFS-1;
  column_t    : 0..FRAME_COLUMNS-1;
  row_t       : 0..FRAME_ROWS-1;
  entry_t     : 0..ENTRIES-1;
  window_t    : 0..WINDOW_ROWS-1;
  pair_t      : 0..PAIRS-1;
  age_t       : 0..IN_FLIGHT-1;
  remaining_t : 0..OUTSTANDING;

  line_t : record
    column : column_t;
    row    : row_t;
  end;

  slot_t : record
    entry : entry_t;
    row   : window_t;
  end;

  box_t : record
    column : column_t;
    low    : row_t;
    high   : row_t;
  end;

  -- Age counts the unreleased descriptors ahead of this one. Remaining
  -- counts the beats of a reference still to be written before it starts.
  descriptor_t : record
    age       : age_t;
    box       : array [ref_t] of box_t;
    remaining : array [ref_t] of remaining_t;
  end;

  slot_column_t : record
    valid   : boolean;
    tag     : column_t;
    low     : row_t;
    high    : row_t;
    pending : boolean;
    last    : age_t;
  end;

  request_t : record
    line : line_t;
    slot : slot_t;
  end;

  beat_t : record
    ref  : ref_t;
    slot : slot_t;
    line : line_t;
  end;

  result_t : record
    age  : age_t;
    last : boolean;
  end;

var
  -- top: setup and prefetch
  setup_valid      : boolean;
  setup_step       : 0..REFS;
  setup            : descriptor_t;
  next_age         : age_t;
  columns          : array [ref_t] of array [entry_t] of slot_column_t;
  unwritten        : array [ref_t] of remaining_t;
  disp_credits     : 0..DISP_CREDITS;

  -- top: outstanding reads with their slot lists, fill distribution
  requests         : array [ref_t] of array [0..SLOT_LIST-1] of request_t;
  request_count    : array [ref_t] of 0..SLOT_LIST;
  fill_credits     : 0..FILL_CREDITS;

  -- top: result FIFO
  result_fifo      : array [0..RESULT_CREDITS-1] of result_t;
  result_count     : 0..RESULT_CREDITS;
  completed        : boolean;

  -- partition
  fill_queue       : array [0..FILL_CREDITS-1] of beat_t;
  fill_queue_count : 0..FILL_CREDITS;
  banks            : array [ref_t] of array [entry_t] of array [window_t] of line_t;
  buffer           : array [0..DISP_CREDITS-1] of descriptor_t;
  buffer_count     : 0..DISP_CREDITS;
  active_valid     : boolean;
  active           : descriptor_t;
  active_pair      : pair_t;
  result_credits   : 0..RESULT_CREDITS;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function slot_of(line : line_t) : slot_t;
var
  slot : slot_t;
begin
  slot.entry := line.column % ENTRIES;
  slot.row := line.row % WINDOW_ROWS;
  return slot;
end;

function fences_met(descriptor : descriptor_t) : boolean;
begin
  return descriptor.remaining[0] = 0 & descriptor.remaining[1] = 0;
end;

function reads_slot(descriptor : descriptor_t; ref : ref_t; slot : slot_t) : boolean;
begin
  return descriptor.box[ref].column % ENTRIES = slot.entry
       & exists row : row_t do
           row >= descriptor.box[ref].low
         & row <= descriptor.box[ref].high
         & row % WINDOW_ROWS = slot.row
         endexists;
end;

procedure request_line(ref : ref_t; column : column_t; row : row_t);
begin
  alias request : requests[ref][request_count[ref]] do
    request.line.column := column;
    request.line.row := row;
    request.slot := slot_of(request.line);
  endalias;
  request_count[ref] := request_count[ref] + 1;

  if unwritten[ref] = OUTSTANDING then
    error "more beats outstanding than the model counts";
  end;
  unwritten[ref] := unwritten[ref] + 1;
end;

procedure count_down(var descriptor : descriptor_t; ref : ref_t);
begin
  if descriptor.remaining[ref] > 0 then
    descriptor.remaining[ref] := descriptor.remaining[ref] - 1;
  end;
end;

-- The written count of a reference steps. The model keeps every fence
-- relative to that count, so each fence in flight comes one beat closer.
procedure beat_written(ref : ref_t);
var
  counted : ref_t;
begin
  unwritten[ref] := unwritten[ref] - 1;
  counted := ref;
  if FAULT = 1 then
    counted := 0;
  end;

  if setup_valid then
    count_down(setup, counted);
  end;
  for index : 0..DISP_CREDITS-1 do
    if index < buffer_count then
      count_down(buffer[index], counted);
    end;
  endfor;
end;

procedure age_down(var age : age_t);
begin
  if age = 0 then
    error "order: a younger descriptor is still unreleased";
  end;
  age := age - 1;
end;

-- The oldest descriptor is released. Columns whose last reader it was come
-- free, and every other descriptor moves one place forward.
procedure release();
begin
  for ref : ref_t do
    for entry : entry_t do
      alias column : columns[ref][entry] do
        if column.pending then
          if column.last = 0 then
            column.pending := false;
            undefine column.last;
          else
            column.last := column.last - 1;
          end;
        end;
      endalias;
    endfor;
  endfor;

  if setup_valid then
    age_down(setup.age);
  end;
  for index : 0..DISP_CREDITS-1 do
    if index < buffer_count then
      age_down(buffer[index].age);
    end;
  endfor;
  if active_valid then
    age_down(active.age);
  end;
  for index : 0..RESULT_CREDITS-1 do
    if index < result_count then
      age_down(result_fifo[index].age);
    end;
  endfor;

  age_down(next_age);
  completed := !completed;
end;

procedure check_reads(descriptor : descriptor_t);
begin
  for ref : ref_t do
    for row : row_t do
      if row >= descriptor.box[ref].low & row <= descriptor.box[ref].high then
        alias line : banks[ref][descriptor.box[ref].column % ENTRIES][row % WINDOW_ROWS] do
          if isundefined(line.column) then
            error "data: read of a slot not written since its column was refilled";
          end;
          if line.column != descriptor.box[ref].column | line.row != row then
            error "data: read of a line not written for this descriptor";
          end;
        endalias;
      end;
    endfor;
  endfor;
end;

function waits_for_readers() : boolean;
begin
  if !setup_valid | setup_step = REFS then
    return false;
  end;
  alias box : setup.box[setup_step];
        column : columns[setup_step][setup.box[setup_step].column % ENTRIES] do
    if !column.pending then
      return false;
    end;
    if column.tag != box.column then
      return true;
    end;
    return box.low + WINDOW_ROWS <= column.high | box.high >= column.low + WINDOW_ROWS;
  endalias;
end;

-- -----------------------------------------------------------------------------
-- Top: setup and prefetch
-- -----------------------------------------------------------------------------

-- A box is one line per reference. Frame columns 0 and 2 share a slot
-- column and frame rows 0 and 2 share a slot row, so hits, extensions and
-- refills all occur. Reference B reads the next column, so its hits and
-- refills differ from those of A. Fault 5 makes the box of A three rows
-- tall.
ruleset column_a : column_t; row_a : row_t do
  rule "setup descriptor"
    !setup_valid
  ==>
  begin
    if next_age = IN_FLIGHT - 1 then
      error "more descriptors in flight than the model counts";
    end;
    setup_valid := true;
    setup_step := 0;
    setup.age := next_age;
    next_age := next_age + 1;

    setup.box[0].column := column_a;
    setup.box[0].low := row_a;
    setup.box[0].high := row_a;
    setup.box[1].column := (column_a + B_OFFSET) % FRAME_COLUMNS;
    setup.box[1].low := row_a;
    setup.box[1].high := row_a;
    if FAULT = 5 then
      setup.box[0].low := 0;
      setup.box[0].high := FRAME_ROWS - 1;
    end;
    setup.remaining[0] := 0;
    setup.remaining[1] := 0;
  endrule;
endruleset;

ruleset ref : ref_t do
  rule "prefetch one reference"
    setup_valid & setup_step = ref
  ==>
  var
    box       : box_t;
    hull_low  : row_t;
    hull_high : row_t;
    needed    : 0..FRAME_ROWS;
    limit     : 0..FRAME_ROWS;
  begin
    box := setup.box[ref];

    alias column : columns[ref][box.column % ENTRIES] do
      hull_low := box.low;
      hull_high := box.high;
      if column.valid then
        if column.tag = box.column then
          if column.low < hull_low then
            hull_low := column.low;
          end;
          if column.high > hull_high then
            hull_high := column.high;
          end;
        end;
      end;
      limit := WINDOW_ROWS;
      if FAULT = 4 then
        limit := WINDOW_ROWS + 1;
      end;

      -- hit or extend without waiting
      if column.valid & column.tag = box.column & hull_high - hull_low + 1 <= limit then
        needed := (hull_high - hull_low + 1) - (column.high - column.low + 1);
        if request_count[ref] + needed > SLOT_LIST then
          return;
        end;
        for row : row_t do
          if row >= hull_low & row <= hull_high & (row < column.low | row > column.high) then
            request_line(ref, box.column, row);
          end;
        endfor;
        column.low := hull_low;
        column.high := hull_high;

      -- refill once the readers have released
      else
        if column.pending & FAULT != 3 then
          return;
        end;
        if request_count[ref] + (box.high - box.low + 1) > SLOT_LIST then
          return;
        end;

        -- Stale lines of the column are never read again. Clearing them in
        -- the model keeps old bank contents out of the state.
        if FAULT != 3 then
          undefine banks[ref][box.column % ENTRIES];
        end;

        for row : row_t do
          if row >= box.low & row <= box.high then
            request_line(ref, box.column, row);
          end;
        endfor;
        column.valid := true;
        column.tag := box.column;
        column.low := box.low;
        column.high := box.high;
      end;

      column.pending := true;
      column.last := setup.age;
    endalias;

    setup.remaining[ref] := unwritten[ref];
    if FAULT = 1 & ref = 1 then
      setup.remaining[0] := unwritten[0] + unwritten[1];
      setup.remaining[1] := 0;
    end;
    setup_step := ref + 1;
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Top: dispatch and fill distribution
-- -----------------------------------------------------------------------------

rule "dispatch descriptor"
  setup_valid & setup_step = REFS & disp_credits > 0
==>
begin
  disp_credits := disp_credits - 1;
  if buffer_count = DISP_CREDITS then
    error "descriptor arrives with the descriptor buffer full";
  end;
  buffer[buffer_count] := setup;
  buffer_count := buffer_count + 1;

  setup_valid := false;
  undefine setup;
  undefine setup_step;
endrule;

-- Beats of one ARID return in order, of different ARIDs in any order. The
-- slot comes from the head of that ARID's slot list. Fault 6 sends the
-- beat without a credit.
ruleset ref : ref_t do
  rule "fill beat returns and is forwarded"
    request_count[ref] > 0 & (fill_credits > 0 | FAULT = 6)
  ==>
  begin
    if fill_credits > 0 then
      fill_credits := fill_credits - 1;
    end;
    if fill_queue_count = FILL_CREDITS then
      error "fill beat arrives with the fill queue full";
    end;
    alias beat : fill_queue[fill_queue_count] do
      beat.ref := ref;
      beat.line := requests[ref][0].line;
      beat.slot := requests[ref][0].slot;
    endalias;
    fill_queue_count := fill_queue_count + 1;

    for index : 0..SLOT_LIST-2 do
      requests[ref][index] := requests[ref][index + 1];
    endfor;
    request_count[ref] := request_count[ref] - 1;
    undefine requests[ref][request_count[ref]];
  endrule;
endruleset;

-- -----------------------------------------------------------------------------
-- Top: result FIFO and release
-- -----------------------------------------------------------------------------

rule "write channel takes a pair"
  result_count > 0
==>
var
  result : result_t;
begin
  result := result_fifo[0];
  for index : 0..RESULT_CREDITS-2 do
    result_fifo[index] := result_fifo[index + 1];
  endfor;
  result_count := result_count - 1;
  undefine result_fifo[result_count];

  if result_credits = RESULT_CREDITS then
    error "result credit returned beyond the initial count";
  end;
  result_credits := result_credits + 1;

  if result.last then
    if result.age != 0 then
      error "order: descriptor released ahead of an older one";
    end;
    release();
  end;
endrule;

-- -----------------------------------------------------------------------------
-- Partition
-- -----------------------------------------------------------------------------

-- The oldest beat completes first. Fault 2 lets either queued beat finish.
ruleset position : 0..FILL_CREDITS-1 do
  rule "beat written into the banks"
    position < fill_queue_count & (position = 0 | FAULT = 2)
  ==>
  var
    beat : beat_t;
  begin
    beat := fill_queue[position];

    if active_valid then
      if reads_slot(active, beat.ref, beat.slot) then
        error "ownership: fill overwrites a slot that a started descriptor reads";
      end;
    end;

    banks[beat.ref][beat.slot.entry][beat.slot.row] := beat.line;
    beat_written(beat.ref);

    for index : 0..FILL_CREDITS-2 do
      if index >= position then
        fill_queue[index] := fill_queue[index + 1];
      end;
    endfor;
    fill_queue_count := fill_queue_count - 1;
    undefine fill_queue[fill_queue_count];

    if fill_credits = FILL_CREDITS then
      error "fill credit returned beyond the initial count";
    end;
    fill_credits := fill_credits + 1;
  endrule;
endruleset;

rule "descriptor starts"
  !active_valid & buffer_count > 0 & fences_met(buffer[0])
==>
begin
  active_valid := true;
  active := buffer[0];
  active_pair := 0;

  for index : 0..DISP_CREDITS-2 do
    buffer[index] := buffer[index + 1];
  endfor;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];

  if disp_credits = DISP_CREDITS then
    error "dispatch credit returned beyond the initial count";
  end;
  disp_credits := disp_credits + 1;
endrule;

rule "pair issues"
  active_valid & result_credits > 0
==>
begin
  check_reads(active);
  result_credits := result_credits - 1;

  if result_count = RESULT_CREDITS then
    error "result pair arrives with the result FIFO full";
  end;
  result_fifo[result_count].age := active.age;
  result_fifo[result_count].last := active_pair = PAIRS - 1;
  result_count := result_count + 1;

  if active_pair = PAIRS - 1 then
    active_valid := false;
    undefine active;
    undefine active_pair;
  else
    active_pair := active_pair + 1;
  end;
endrule;

-- -----------------------------------------------------------------------------
-- Start state and properties
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  undefine columns;
  for ref : ref_t do
    for entry : entry_t do
      columns[ref][entry].valid := false;
      columns[ref][entry].pending := false;
    endfor;
    unwritten[ref] := 0;
    request_count[ref] := 0;
  endfor;
  undefine requests;
  undefine banks;
  undefine setup;
  undefine setup_step;
  undefine result_fifo;
  undefine fill_queue;
  undefine buffer;
  undefine active;
  undefine active_pair;

  setup_valid := false;
  next_age := 0;
  disp_credits := DISP_CREDITS;
  fill_credits := FILL_CREDITS;
  result_count := 0;
  completed := false;
  fill_queue_count := 0;
  buffer_count := 0;
  active_valid := false;
  result_credits := RESULT_CREDITS;
endstartstate;

invariant "fill credits conserved"
  fill_credits + fill_queue_count = FILL_CREDITS;

invariant "dispatch credits conserved"
  disp_credits + buffer_count = DISP_CREDITS;

invariant "result credits conserved"
  result_credits + result_count = RESULT_CREDITS;

-- Both values of the completion toggle must stay reachable from every
-- state, so no state is stuck or loops without releasing descriptors.
liveness "descriptors keep completing, even"
  completed = false;

liveness "descriptors keep completing, odd"
  completed = true;

cover "column extended to the full window"
  exists ref : ref_t do
    exists entry : entry_t do
      columns[ref][entry].valid
    & columns[ref][entry].high - columns[ref][entry].low + 1 = WINDOW_ROWS
    endexists
  endexists;

cover "refill waits for the readers of a column"
  waits_for_readers();

cover "slot list full"
  request_count[0] = SLOT_LIST | request_count[1] = SLOT_LIST;

cover "fill queue full"
  fill_queue_count = FILL_CREDITS;

cover "descriptor waits at its fences"
  !active_valid & buffer_count > 0 & !fences_met(buffer[0]);

cover "descriptor has its lines of B but not yet those of A"
  buffer_count > 0 & buffer[0].remaining[0] > 0 & buffer[0].remaining[1] = 0
  & unwritten[1] > 0;
