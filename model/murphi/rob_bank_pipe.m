-- Bangweulu-ROB bank pipeline

const
  CONTRIBUTORS : 2;
  BEATS : 2;
  ROWS : 2;
  FIFO_DEPTH : BEATS;
  READ_AHEAD : 2;
  POSITIONS : BEATS * CONTRIBUTORS;

  -- Sequences of this bank are held as offsets from its oldest one less
  -- one: 1 is the oldest row, ROWS the newest and EDGE the first beyond.
  EDGE : ROWS + 1;

  -- beat at the pins each cycle: 0 none, then one for each beat
  CHOICES : 1 + CONTRIBUTORS * BEATS * EDGE;

  -- other events each cycle
  NOTHING : 0;
  HOLE_PULL : 1;
  EXPIRE : 2;

  -- The hole report path only reads the window tables and stalls nothing,
  -- so progress is checked with it switched off and the safety properties
  -- with it on.
  HOLES : true;
  PROGRESS : false;

  -- cycles that the engine waits after its last pull of a result before
  -- it looks at result_ready again; the bank needs none
  PULL_GAP : 0;

  -- 0 as specified; 1 no mask bypass; 2 no result FIFO reservation;
  -- 3 a pending report is cleared only when it is taken; 4 hole report
  -- from a row whose masks are full but not yet marked complete
  VARIANT : 0;

type
  contributor_t : 0..CONTRIBUTORS-1;
  beat_t : 0..BEATS-1;
  row_t : 0..ROWS-1;
  offset_t : 0..EDGE;
  position_t : 0..POSITIONS;
  fetch_state_t : enum { EMPTY, READING, HELD };

  input_reg_t : record
    valid : boolean;
    contributor : contributor_t;
    offset : offset_t;
    beat : beat_t;
  end;

  write_reg_t : record
    valid : boolean;
    row : row_t;
    contributor : contributor_t;
    beat : beat_t;
    tag : offset_t;
  end;

  -- an SRAM word holds the descriptor of the beat written into it
  word_t : record
    sequence : offset_t;
    contributor : contributor_t;
    beat : beat_t;
  end;

  fetch_t : record
    state : fetch_state_t;
    word : word_t;
  end;

  result_t : record
    valid : boolean;
    offset : offset_t;
    beat : beat_t;
  end;

  hole_t : record
    valid : boolean;
    offset : offset_t;
    missing : array [contributor_t] of boolean;
  end;

  bank_t : record
    -- pin registers
    input : input_reg_t;
    pull : boolean;
    hole_pull : boolean;
    seen : offset_t;

    -- write path
    write : write_reg_t;
    mask : array [row_t] of array [contributor_t] of array [beat_t] of boolean;
    sram : array [row_t] of array [contributor_t] of array [beat_t] of word_t;
    complete : array [row_t] of boolean;

    -- timers and hole reports
    pending : array [row_t] of boolean;
    hole : hole_t;

    -- reduction
    reducing : boolean;
    reduce_offset : offset_t;
    position : position_t;
    next_reduce : offset_t;
    fetch : array [0..READ_AHEAD-1] of fetch_t;
    rounding : result_t;
    reserved : 0..FIFO_DEPTH;

    -- result FIFO and pull port
    fifo : array [0..FIFO_DEPTH-1] of result_t;
    fifo_count : 0..FIFO_DEPTH;
    ready : boolean;
    read : result_t;
  end;

  engine_t : record
    seen : offset_t;
    pulling : boolean;
    pulls_left : 0..BEATS;
    gap : 0..PULL_GAP;
    egress_offset : offset_t;
    egress_beat : beat_t;
    progress : boolean;
  end;

var
  bank : bank_t;
  engine : engine_t;

-- Positions in lane order: for each beat, contributors ascending

function position_beat(p : position_t) : beat_t;
begin
  return p / CONTRIBUTORS;
end;

function position_contributor(p : position_t) : contributor_t;
begin
  return p % CONTRIBUTORS;
end;

-- Rows are numbered from the oldest, so a free renumbers them instead of
-- moving a pointer, which keeps the rotation out of the state.

function row_of(offset : offset_t) : row_t;
begin
  return offset - 1;
end;

function offset_of(r : row_t) : offset_t;
begin
  return r + 1;
end;

function slot_full(r : row_t; c : contributor_t) : boolean;
begin
  return forall k : beat_t do bank.mask[r][c][k] endforall;
end;

function row_full(r : row_t) : boolean;
begin
  return forall c : contributor_t do slot_full(r, c) endforall;
end;

function timer_running(r : row_t) : boolean;
begin
  return !bank.complete[r] & !row_full(r) & !bank.pending[r] & offset_of(r) <= bank.seen;
end;

-- Renumber rows and lower every held offset by one as the oldest row frees

procedure lower(var offset : offset_t);
begin
  if offset > 0 then
    offset := offset - 1;
  end;
end;

procedure shift(var n : bank_t; var e : engine_t);
var freed_pending : boolean;
begin
  freed_pending := n.pending[0];
  for r : 0..ROWS-2 do
    n.mask[r] := n.mask[r + 1];
    n.sram[r] := n.sram[r + 1];
    n.complete[r] := n.complete[r + 1];
    n.pending[r] := n.pending[r + 1];
  end;
  for c : contributor_t do
    for k : beat_t do
      n.mask[ROWS-1][c][k] := false;
      undefine n.sram[ROWS-1][c][k];
    end;
  end;
  n.complete[ROWS-1] := false;
  n.pending[ROWS-1] := VARIANT = 3 & freed_pending;
  if n.write.valid then
    n.write.row := n.write.row - 1;
  end;
  if n.input.valid then
    lower(n.input.offset);
  end;
  lower(n.seen);
  if n.write.valid then
    lower(n.write.tag);
  end;
  for r : row_t do
    for c : contributor_t do
      for k : beat_t do
        if !isundefined(n.sram[r][c][k].sequence) then
          lower(n.sram[r][c][k].sequence);
        end;
      end;
    end;
  end;
  if n.hole.valid then
    lower(n.hole.offset);
  end;
  if n.reducing then
    lower(n.reduce_offset);
  end;
  lower(n.next_reduce);
  for i : 0..READ_AHEAD-1 do
    if n.fetch[i].state != EMPTY then
      lower(n.fetch[i].word.sequence);
    end;
  end;
  if n.rounding.valid then
    lower(n.rounding.offset);
  end;
  for i : 0..FIFO_DEPTH-1 do
    if n.fifo[i].valid then
      lower(n.fifo[i].offset);
    end;
  end;
  if n.read.valid then
    lower(n.read.offset);
  end;
  lower(e.seen);
  lower(e.egress_offset);
  e.progress := true;
end;

-- One clock edge

procedure clock(choice : 0..CHOICES-1; event : 0..EXPIRE+ROWS-1; pull : boolean);
var n : bank_t;
var e : engine_t;
var r : row_t;
var c : contributor_t;
var k : beat_t;
var hit : boolean;
var duplicate : boolean;
var found : boolean;
var group_start : boolean;
var consumed : boolean;
var freed : boolean;
var fetch : array [0..READ_AHEAD-1] of fetch_t;
begin
  n := bank;
  e := engine;
  freed := false;
  e.progress := false;

  -- engine side of the pins
  if choice = 0 then
    undefine n.input;
    n.input.valid := false;
  else
    n.input.valid := true;
    n.input.contributor := (choice - 1) % CONTRIBUTORS;
    n.input.beat := ((choice - 1) / CONTRIBUTORS) % BEATS;
    n.input.offset := 1 + (choice - 1) / (CONTRIBUTORS * BEATS);
    if n.input.offset > e.seen then
      e.seen := n.input.offset;
    end;
  end;
  n.pull := pull;
  n.hole_pull := event = HOLE_PULL;
  n.seen := e.seen;

  if pull then
    if !e.pulling then
      e.pulling := true;
      e.pulls_left := BEATS;
    end;
    e.pulls_left := e.pulls_left - 1;
    if e.pulls_left = 0 then
      e.pulling := false;
      e.gap := PULL_GAP;
    end;
  elsif !e.pulling & e.gap > 0 then
    e.gap := e.gap - 1;
  end;

  -- window check on the input register
  undefine n.write;
  n.write.valid := false;
  if bank.input.valid then
    hit := bank.input.offset >= 1 & bank.input.offset <= ROWS;
    if hit then
      r := row_of(bank.input.offset);
      c := bank.input.contributor;
      k := bank.input.beat;
      duplicate := bank.mask[r][c][k];
      if VARIANT != 1 & bank.write.valid & bank.write.row = r &
         bank.write.contributor = c & bank.write.beat = k then
        duplicate := true;
      end;
      if !bank.complete[r] & !duplicate then
        n.write.valid := true;
        n.write.row := r;
        n.write.contributor := c;
        n.write.beat := k;
        n.write.tag := bank.input.offset;
      end;
    end;
  end;

  -- SRAM write and mask update from the write register
  if bank.write.valid then
    r := bank.write.row;
    c := bank.write.contributor;
    k := bank.write.beat;
    assert bank.write.tag = offset_of(r) "beat written into another sequence's row";
    assert !bank.mask[r][c][k] "slot written twice";
    n.mask[r][c][k] := true;
    n.sram[r][c][k].sequence := bank.write.tag;
    n.sram[r][c][k].contributor := c;
    n.sram[r][c][k].beat := k;
  end;

  -- completion, one edge after the mask table
  for r2 : row_t do
    n.complete[r2] := row_full(r2);
  end;

  -- timers
  for r2 : row_t do
    if event = EXPIRE + r2 then
      n.pending[r2] := true;
    end;
    if bank.complete[r2] & VARIANT != 3 then
      n.pending[r2] := false;
    end;
  end;

  -- hole report, oldest pending row first
  undefine n.hole;
  n.hole.valid := false;
  if bank.hole_pull then
    found := false;
    for o : 1..ROWS do
      if !found & bank.pending[row_of(o)] & (VARIANT = 4 | !row_full(row_of(o))) then
        found := true;
        r := row_of(o);
        n.hole.valid := true;
        n.hole.offset := o;
        for c2 : contributor_t do
          n.hole.missing[c2] := !slot_full(r, c2);
        end;
        n.pending[r] := false;
      end;
    end;
  end;

  -- start reducing the next sequence in order
  if !bank.reducing & bank.next_reduce <= ROWS then
    if bank.complete[row_of(bank.next_reduce)] then
      n.reducing := true;
      n.reduce_offset := bank.next_reduce;
      n.position := 0;
      n.next_reduce := bank.next_reduce + 1;
      for i : 0..READ_AHEAD-1 do
        undefine n.fetch[i];
        n.fetch[i].state := EMPTY;
      end;
    end;
  end;

  undefine n.rounding;
  n.rounding.valid := false;
  if bank.reducing then
    r := row_of(bank.reduce_offset);
    fetch := bank.fetch;

    -- read data register loads the read-ahead buffer
    for i : 0..READ_AHEAD-1 do
      if fetch[i].state = READING then
        fetch[i].state := HELD;
      end;
    end;

    -- fetch one beat whose pair has no ingress write this cycle
    found := false;
    for i : 0..READ_AHEAD-1 do
      if !found & bank.fetch[i].state = EMPTY & bank.position + i < POSITIONS then
        k := position_beat(bank.position + i);
        if !(bank.write.valid & bank.write.beat = k) then
          found := true;
          c := position_contributor(bank.position + i);
          fetch[i].state := READING;
          fetch[i].word := bank.sram[r][c][k];
        end;
      end;
    end;

    -- lanes take the head, a new beat only with room in the result FIFO
    group_start := position_contributor(bank.position) = 0;
    consumed := false;
    if bank.fetch[0].state = HELD then
      if !group_start | VARIANT = 2 | bank.fifo_count + bank.reserved < FIFO_DEPTH then
        consumed := true;
      end;
    end;
    if consumed then
      assert bank.fetch[0].word.sequence = bank.reduce_offset "beat of another sequence summed";
      assert bank.fetch[0].word.contributor = position_contributor(bank.position) &
             bank.fetch[0].word.beat = position_beat(bank.position) "beat summed out of order";
      if group_start & VARIANT != 2 then
        n.reserved := n.reserved + 1;
      end;
      if position_contributor(bank.position) = CONTRIBUTORS - 1 then
        n.rounding.valid := true;
        n.rounding.offset := bank.reduce_offset;
        n.rounding.beat := position_beat(bank.position);
      end;
      n.position := bank.position + 1;
      for i : 0..READ_AHEAD-2 do
        fetch[i] := fetch[i + 1];
      end;
      undefine fetch[READ_AHEAD-1];
      fetch[READ_AHEAD-1].state := EMPTY;
    end;
    n.fetch := fetch;

    if n.position = POSITIONS then
      n.reducing := false;
      undefine n.reduce_offset;
      undefine n.position;
      for i : 0..READ_AHEAD-1 do
        undefine n.fetch[i];
        n.fetch[i].state := EMPTY;
      end;
    end;
  end;

  -- pull: pop the head into the output register
  undefine n.read;
  n.read.valid := false;
  if bank.pull then
    assert bank.fifo_count > 0 "pull from an empty result FIFO";
    n.read := bank.fifo[0];
    for i : 0..FIFO_DEPTH-2 do
      n.fifo[i] := bank.fifo[i + 1];
    end;
    undefine n.fifo[FIFO_DEPTH-1];
    n.fifo[FIFO_DEPTH-1].valid := false;
    n.fifo_count := bank.fifo_count - 1;
    if bank.fifo[0].beat = BEATS - 1 then
      assert bank.fifo[0].offset = 1 "result of a later sequence sent first";
      freed := true;
    end;
  end;
  if bank.rounding.valid then
    assert n.fifo_count < FIFO_DEPTH "result FIFO overflow";
    n.fifo[n.fifo_count] := bank.rounding;
    n.fifo_count := n.fifo_count + 1;
    if VARIANT != 2 then
      n.reserved := n.reserved - 1;
    end;
  end;

  -- result_ready: a whole result at the head and none of it pulled
  n.ready := false;
  if bank.fifo_count = FIFO_DEPTH & !bank.pull then
    n.ready := bank.fifo[0].beat = 0;
  end;

  -- engine checks on the bank outputs
  if bank.read.valid then
    assert bank.read.offset = engine.egress_offset & bank.read.beat = engine.egress_beat
      "result beat out of order";
    if engine.egress_beat = BEATS - 1 then
      e.egress_beat := 0;
      e.egress_offset := engine.egress_offset + 1;
    else
      e.egress_beat := engine.egress_beat + 1;
    end;
  end;
  if bank.hole.valid then
    assert bank.hole.offset <= engine.seen "report for a sequence no contributor reached";
    assert exists c2 : contributor_t do bank.hole.missing[c2] endexists "report without a hole";
  end;

  -- free the oldest row after its last pull
  if freed then
    assert !(bank.write.valid & bank.write.row = 0) "write into a row as it frees";
    shift(n, e);
  end;

  bank := n;
  engine := e;
end;

startstate
begin
  undefine bank;
  bank.input.valid := false;
  bank.pull := false;
  bank.hole_pull := false;
  bank.seen := 0;
  bank.write.valid := false;
  for r : row_t do
    for c : contributor_t do
      for k : beat_t do
        bank.mask[r][c][k] := false;
      end;
    end;
    bank.complete[r] := false;
    bank.pending[r] := false;
  end;
  bank.hole.valid := false;
  bank.reducing := false;
  bank.next_reduce := 1;
  for i : 0..READ_AHEAD-1 do
    bank.fetch[i].state := EMPTY;
  end;
  bank.rounding.valid := false;
  bank.reserved := 0;
  for i : 0..FIFO_DEPTH-1 do
    bank.fifo[i].valid := false;
  end;
  bank.fifo_count := 0;
  bank.ready := false;
  bank.read.valid := false;

  engine.seen := 0;
  engine.pulling := false;
  engine.pulls_left := 0;
  engine.gap := 0;
  engine.egress_offset := 1;
  engine.egress_beat := 0;
  engine.progress := false;
end;

ruleset choice : 0..CHOICES-1; event : 0..EXPIRE+ROWS-1; pull : boolean do
  rule "clock"
    (!pull | engine.pulls_left > 0 | (!engine.pulling & engine.gap = 0 & bank.ready)) &
    (HOLES | event = NOTHING) &
    (event < EXPIRE | timer_running(event - EXPIRE))
  ==>
  begin
    clock(choice, event, pull);
  end;
endruleset;

liveness "a result leaves" !PROGRESS | engine.progress;
