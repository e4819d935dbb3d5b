-- Pillar builder pipeline, cycle by cycle, against a sequential golden.
-- One rule is one clock cycle. A point enters (or a bubble), its cell bit is
-- read from the bitmap RAM and tested and set one stage later with a bypass
-- from the point that set a bit in the cycle before. A new cell takes the
-- next pillar ID and queues a map write; an old cell queues a map read. The
-- map port is in order and returns whenever the SDRAM lets it. The count RAM
-- is read one stage before it is written, again with a one-stage bypass.
-- The golden processes each point whole when it enters, and every point
-- leaving the pipeline must match it.

const
  CELLS: 3;
  POINTS: 5;
  ID_LIMIT: 2;       -- stands for 8,192
  CAP: 2;            -- stands for 32
  QUEUE: 3;          -- map requests in flight
  BYPASS: true;      -- false plants the missing-bypass fault

type
  cell_t: 0..CELLS-1;
  id_t: 0..ID_LIMIT-1;
  seq_t: 0..POINTS-1;
  count_t: 0..CAP;
  queue_count_t: 0..QUEUE;

  result_t: record
    has_id: boolean;
    id: id_t;
    kept: boolean;
    slot: count_t;
  end;

  stage_t: record
    valid: boolean;
    cell: cell_t;
    seq: seq_t;
  end;

  map_request_t: record
    write: boolean;
    cell: cell_t;
    id: id_t;
    seq: seq_t;
  end;

  count_stage_t: record
    valid: boolean;
    has_id: boolean;
    id: id_t;
    seq: seq_t;
  end;

var
  -- golden
  golden_seen: array [cell_t] of boolean;
  golden_id: array [cell_t] of id_t;
  golden_next_id: 0..ID_LIMIT;
  golden_count: array [id_t] of count_t;
  golden: array [seq_t] of result_t;
  entered: 0..POINTS;

  -- pipeline state and tables
  bitmap: array [cell_t] of boolean;
  bitmap_read: boolean;          -- RAM output register
  last_set_valid: boolean;       -- bypass: the cell set in the previous cycle
  last_set_cell: cell_t;
  stage_read: stage_t;           -- bitmap read issued
  stage_test: stage_t;           -- bitmap data back, test and set
  next_id: 0..ID_LIMIT;
  map: array [cell_t] of 0..ID_LIMIT;   -- ID_LIMIT means no entry
  map_queue_count: queue_count_t;
  map_queue: array [0..QUEUE-1] of map_request_t;
  counts: array [id_t] of count_t;
  count_read: count_t;           -- RAM output register
  last_count_valid: boolean;     -- bypass: the count written in the previous cycle
  last_count_id: id_t;
  last_count_value: count_t;
  stage_count_read: count_stage_t;
  stage_count_write: count_stage_t;
  left: 0..POINTS;

procedure golden_point(cell: cell_t; seq: seq_t);
var result: result_t;
begin
  result.kept := false;
  result.has_id := false;
  undefine result.id;
  undefine result.slot;
  if !golden_seen[cell] then
    golden_seen[cell] := true;
    if golden_next_id < ID_LIMIT then
      golden_id[cell] := golden_next_id;
      golden_next_id := golden_next_id + 1;
    else
      undefine golden_id[cell];
    endif;
  endif;
  if !isundefined(golden_id[cell]) then
    result.has_id := true;
    result.id := golden_id[cell];
    if golden_count[golden_id[cell]] < CAP then
      result.kept := true;
      result.slot := golden_count[golden_id[cell]];
      golden_count[golden_id[cell]] := golden_count[golden_id[cell]] + 1;
    endif;
  endif;
  golden[seq] := result;
end;

ruleset choice: 0..CELLS; map_ready: boolean do
  rule "clock"
    -- choice CELLS is a bubble
    choice = CELLS | entered < POINTS
  ==>
  var map_out: map_request_t;
  var map_out_valid: boolean;
  var stall: boolean;
  var seen: boolean;
  var request: map_request_t;
  var count_now: count_t;
  var count_ram_out: count_t;
  var bitmap_ram_out: boolean;
  var new_count_stage: count_stage_t;
  var result: result_t;
  begin
    -- RAM reads see the tables as they were at the start of the cycle
    count_ram_out := count_read;
    if stage_count_read.valid & stage_count_read.has_id then
      count_ram_out := counts[stage_count_read.id];
    endif;
    stall := map_queue_count = QUEUE;
    bitmap_ram_out := bitmap_read;
    if !stall & stage_read.valid then
      bitmap_ram_out := bitmap[stage_read.cell];
    endif;

    -- count write stage, checked against the golden
    if stage_count_write.valid then
      count_now := count_read;
      if BYPASS & last_count_valid & stage_count_write.has_id &
         last_count_id = stage_count_write.id then
        count_now := last_count_value;
      endif;
      result := golden[stage_count_write.seq];
      assert stage_count_write.seq = left "points left out of order";
      assert stage_count_write.has_id = result.has_id "pillar ID given or refused wrongly";
      last_count_valid := false;
      if result.has_id then
        assert stage_count_write.id = result.id "two pillars for one cell, or a wrong ID";
        if count_now < CAP then
          assert result.kept & count_now = result.slot "wrong slot";
          counts[stage_count_write.id] := count_now + 1;
          last_count_valid := true;
          last_count_id := stage_count_write.id;
          last_count_value := count_now + 1;
        else
          assert !result.kept "point kept past the cap";
        endif;
      endif;
      left := left + 1;
    else
      last_count_valid := false;
    endif;
    stage_count_write := stage_count_read;
    count_read := count_ram_out;

    -- map port: the head completes whenever the SDRAM lets it
    map_out_valid := false;
    if map_ready & map_queue_count > 0 then
      map_out := map_queue[0];
      map_out_valid := true;
      if map_out.write then
        map[map_out.cell] := map_out.id;
      elsif map[map_out.cell] = ID_LIMIT then
        undefine map_out.id;
      else
        map_out.id := map[map_out.cell];
      endif;
      for slot: 0..QUEUE-2 do map_queue[slot] := map_queue[slot + 1]; end;
      undefine map_queue[QUEUE-1];
      map_queue_count := map_queue_count - 1;
    endif;
    new_count_stage.valid := map_out_valid;
    new_count_stage.has_id := false;
    undefine new_count_stage.id;
    undefine new_count_stage.seq;
    if map_out_valid then
      new_count_stage.seq := map_out.seq;
      if !isundefined(map_out.id) then
        new_count_stage.has_id := true;
        new_count_stage.id := map_out.id;
      endif;
    endif;
    stage_count_read := new_count_stage;

    -- A stalled test stage holds its point, its RAM word and the bypass
    -- register together, so the bypass still covers it when it moves.
    if !stall then
      if stage_test.valid then
        seen := bitmap_read | (BYPASS & last_set_valid & last_set_cell = stage_test.cell);
        request.cell := stage_test.cell;
        request.seq := stage_test.seq;
        request.write := false;
        undefine request.id;
        if !seen then
          bitmap[stage_test.cell] := true;
          if next_id < ID_LIMIT then
            request.write := true;
            request.id := next_id;
            next_id := next_id + 1;
          endif;
        endif;
        last_set_valid := !seen;
        last_set_cell := stage_test.cell;
        map_queue[map_queue_count] := request;
        map_queue_count := map_queue_count + 1;
      else
        last_set_valid := false;
      endif;
      stage_test := stage_read;
      bitmap_read := bitmap_ram_out;

      if choice < CELLS then
        stage_read.valid := true;
        stage_read.cell := choice;
        stage_read.seq := entered;
        golden_point(choice, entered);
        entered := entered + 1;
      else
        stage_read.valid := false;
        undefine stage_read.cell;
        undefine stage_read.seq;
      endif;
    endif;
  end;
endruleset;

-- a drained pipeline stays where it is
rule "idle"
  entered = POINTS & left = POINTS
==>
begin
end;

startstate
begin
  for c: cell_t do
    golden_seen[c] := false;
    undefine golden_id[c];
    bitmap[c] := false;
    map[c] := ID_LIMIT;
  end;
  golden_next_id := 0;
  for i: id_t do
    golden_count[i] := 0;
    counts[i] := 0;
  end;
  for s: seq_t do undefine golden[s]; end;
  entered := 0;
  left := 0;
  bitmap_read := false;
  last_set_valid := false;
  undefine last_set_cell;
  stage_read.valid := false;
  undefine stage_read.cell;
  undefine stage_read.seq;
  stage_test.valid := false;
  undefine stage_test.cell;
  undefine stage_test.seq;
  next_id := 0;
  map_queue_count := 0;
  for q: 0..QUEUE-1 do undefine map_queue[q]; end;
  count_read := 0;
  last_count_valid := false;
  undefine last_count_id;
  undefine last_count_value;
  stage_count_read.valid := false;
  stage_count_read.has_id := false;
  undefine stage_count_read.id;
  undefine stage_count_read.seq;
  stage_count_write.valid := false;
  stage_count_write.has_id := false;
  undefine stage_count_write.id;
  undefine stage_count_write.seq;
end;

invariant "one pillar per cell"
  forall c1: cell_t do forall c2: cell_t do
    (c1 != c2 & map[c1] != ID_LIMIT & map[c2] != ID_LIMIT) -> map[c1] != map[c2]
  endforall endforall;

liveness "every point leaves"
  entered = POINTS -> left = POINTS;
