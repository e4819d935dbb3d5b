-- Pillar builder pipeline, cycle by cycle, against a sequential golden.
-- One rule is one clock cycle. Both block RAM reads take two cycles through
-- the output register, and a write lands one cycle after its test, so a read
-- misses the writes of the three points ahead of it and meets the third on
-- the same edge. The golden processes each point whole when it enters, and
-- every point leaving the count stage must match it.

const
  CELLS: 3;          -- cells 0 and 1 share bitmap word 0, cell 2 is word 1
  WORDS: 2;
  POINTS: 5;
  ID_LIMIT: 2;       -- stands for 8,192
  CAP: 2;            -- stands for 32
  BYPASS: true;      -- false plants the missing-bypass fault

type
  cell_t: 0..CELLS-1;
  word_t: 0..WORDS-1;
  bit_t: 0..1;
  id_t: 0..ID_LIMIT-1;
  seq_t: 0..POINTS-1;
  count_t: 0..CAP;
  queue_count_t: 0..POINTS;

  bits_t: array [bit_t] of boolean;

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

  -- test stage: the word's sources, chosen a cycle ahead
  test_stage_t: record
    valid: boolean;
    cell: cell_t;
    seq: seq_t;
    use_ram: boolean;
    forward: bits_t;
    forward_seen: boolean;
    pending: bits_t;
    pending_seen: boolean;
  end;

  id_stage_t: record
    valid: boolean;
    cell: cell_t;
    seq: seq_t;
    seen: boolean;
  end;

  bitmap_write_t: record
    valid: boolean;
    cell: cell_t;
    data: bits_t;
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

  count_test_t: record
    valid: boolean;
    has_id: boolean;
    new: boolean;
    id: id_t;
    seq: seq_t;
    near: boolean;
    use_ram: boolean;
    forward: count_t;
  end;

  count_write_t: record
    valid: boolean;      -- a point with an ID passed the count stage
    wrote: boolean;
    id: id_t;
    count: count_t;
  end;

var
  -- golden
  golden_seen: array [cell_t] of boolean;
  golden_id: array [cell_t] of id_t;
  golden_next_id: 0..ID_LIMIT;
  golden_count: array [id_t] of count_t;
  golden: array [seq_t] of result_t;
  entered: 0..POINTS;

  -- bitmap: RAM, read latch, output register, stages and writes in flight
  bitmap: array [word_t] of bits_t;
  bitmap_latch: bits_t;
  bitmap_out: bits_t;
  b0: stage_t;
  b1: stage_t;
  b2: test_stage_t;
  b3: id_stage_t;
  bw0: bitmap_write_t;
  bw1: bitmap_write_t;
  next_id: 0..ID_LIMIT;

  -- map in SDRAM, in order
  map: array [cell_t] of 0..ID_LIMIT;   -- ID_LIMIT means no entry
  map_queue_count: queue_count_t;
  map_queue: array [0..POINTS-1] of map_request_t;

  -- counts: RAM, read latch, output register, stages and writes in flight
  counts: array [id_t] of count_t;
  count_latch: count_t;
  count_out: count_t;
  k0: count_stage_t;
  k0_new: boolean;
  k1: count_stage_t;
  k1_new: boolean;
  k2: count_test_t;
  kw0: count_write_t;
  kw1: count_write_t;
  left: 0..POINTS;

function word_of(cell: cell_t): word_t;
begin
  return cell / 2;
end;

function bit_of(cell: cell_t): bit_t;
begin
  return cell % 2;
end;

-- A read that meets a write of the same word on the same edge returns
-- something other than the old data, as the RAM simulation model does.
function garbage_bits(old: bits_t): bits_t;
var result: bits_t;
begin
  for b: bit_t do result[b] := !old[b]; end;
  return result;
end;

function garbage_count(old: count_t): count_t;
begin
  return (old + 1) % (CAP + 1);
end;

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
  var bitmap_read: bits_t;
  var count_read: count_t;
  var seen: boolean;
  var word: bits_t;
  var request: map_request_t;
  var new_b2: test_stage_t;
  var new_b3: id_stage_t;
  var new_bw0: bitmap_write_t;
  var near_one: boolean;
  var near_two: boolean;
  var collide: boolean;
  var map_out: map_request_t;
  var map_out_valid: boolean;
  var new_k0: count_stage_t;
  var new_k2: count_test_t;
  var new_kw0: count_write_t;
  var far_two: boolean;
  var far_three: boolean;
  var count_now: count_t;
  var result: result_t;
  begin
    -- RAM reads of this edge, against the writes of the same edge
    undefine bitmap_read;
    if b0.valid then
      bitmap_read := bitmap[word_of(b0.cell)];
      if bw0.valid then
        if word_of(bw0.cell) = word_of(b0.cell) then
          bitmap_read := garbage_bits(bitmap_read);
        endif;
      endif;
    endif;
    undefine count_read;
    if k0.valid & k0.has_id then
      count_read := counts[k0.id];
      if kw0.wrote then
        if kw0.id = k0.id then
          count_read := garbage_count(count_read);
        endif;
      endif;
    endif;

    -- count test, checked against the golden
    undefine new_kw0;
    new_kw0.valid := false;
    new_kw0.wrote := false;
    if k2.valid then
      result := golden[k2.seq];
      assert k2.seq = left "points left out of order";
      assert k2.has_id = result.has_id "pillar ID given or refused wrongly";
      if k2.has_id then
        assert k2.id = result.id "two pillars for one cell, or a wrong ID";
        count_now := k2.forward;
        if k2.near then
          count_now := kw0.count;
        elsif k2.use_ram then
          count_now := count_out;
        endif;
        if count_now < CAP then
          assert result.kept & count_now = result.slot "wrong slot";
          new_kw0.wrote := true;
          new_kw0.count := count_now + 1;
        else
          assert !result.kept "point kept past the cap";
          new_kw0.count := CAP;
        endif;
        new_kw0.valid := true;
        new_kw0.id := k2.id;
      endif;
      left := left + 1;
    endif;

    -- count sources for the point in k1
    undefine new_k2;
    new_k2.valid := k1.valid;
    if k1.valid then
      new_k2.has_id := k1.has_id;
      new_k2.seq := k1.seq;
      if k1.has_id then
        new_k2.id := k1.id;
        new_k2.new := k1_new;
        new_k2.near := false;
        new_k2.use_ram := false;
        new_k2.forward := 0;
        if !k1_new then
          far_two := false;
          if kw0.wrote then far_two := kw0.id = k1.id; endif;
          far_three := false;
          if kw1.wrote then far_three := kw1.id = k1.id; endif;
          near_one := false;
          if k2.valid then
            if k2.has_id then near_one := k2.id = k1.id; endif;
          endif;
          if BYPASS & near_one then
            new_k2.near := true;
          elsif BYPASS & far_two then
            new_k2.forward := kw0.count;
          elsif BYPASS & far_three then
            new_k2.forward := kw1.count;
          else
            new_k2.use_ram := true;
          endif;
        endif;
      endif;
    endif;

    -- map port: the head completes whenever the SDRAM lets it
    map_out_valid := false;
    undefine map_out;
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
      for slot: 0..POINTS-2 do map_queue[slot] := map_queue[slot + 1]; end;
      undefine map_queue[POINTS-1];
      map_queue_count := map_queue_count - 1;
    endif;
    undefine new_k0;
    new_k0.valid := map_out_valid;
    new_k0.has_id := false;
    if map_out_valid then
      new_k0.seq := map_out.seq;
      if !isundefined(map_out.id) then
        new_k0.has_id := true;
        new_k0.id := map_out.id;
      endif;
    endif;

    -- pillar ID, taken one stage after the test
    if b3.valid then
      request.cell := b3.cell;
      request.seq := b3.seq;
      request.write := false;
      undefine request.id;
      if !b3.seen & next_id < ID_LIMIT then
        request.write := true;
        request.id := next_id;
        next_id := next_id + 1;
      endif;
      map_queue[map_queue_count] := request;
      map_queue_count := map_queue_count + 1;
    endif;

    -- bitmap test and set
    undefine new_bw0;
    new_bw0.valid := false;
    undefine new_b3;
    new_b3.valid := b2.valid;
    if b2.valid then
      word := b2.pending;
      for b: bit_t do
        word[b] := word[b] | b2.forward[b];
      endfor;
      seen := b2.pending_seen | b2.forward_seen;
      if b2.use_ram then
        for b: bit_t do
          word[b] := word[b] | bitmap_out[b];
        endfor;
        seen := seen | bitmap_out[bit_of(b2.cell)];
      endif;
      new_b3.cell := b2.cell;
      new_b3.seq := b2.seq;
      new_b3.seen := seen;
      new_bw0.valid := true;
      new_bw0.cell := b2.cell;
      new_bw0.data := word;
    endif;

    -- bitmap sources for the point in b1: the two nearer points add their
    -- bits, the third replaces the RAM word when it collides
    undefine new_b2;
    new_b2.valid := b1.valid;
    if b1.valid then
      new_b2.cell := b1.cell;
      new_b2.seq := b1.seq;
      near_one := false;
      if b2.valid then near_one := word_of(b2.cell) = word_of(b1.cell); endif;
      near_two := false;
      if bw0.valid then near_two := word_of(bw0.cell) = word_of(b1.cell); endif;
      collide := false;
      if bw1.valid then collide := word_of(bw1.cell) = word_of(b1.cell); endif;
      for b: bit_t do
        new_b2.pending[b] := b = bit_of(b1.cell);
        new_b2.forward[b] := false;
      endfor;
      new_b2.pending_seen := false;
      new_b2.forward_seen := false;
      new_b2.use_ram := true;
      if BYPASS then
        if near_one then
          new_b2.pending[bit_of(b2.cell)] := true;
          new_b2.pending_seen := (b2.cell = b1.cell);
        endif;
        if near_two then
          new_b2.pending[bit_of(bw0.cell)] := true;
          new_b2.pending_seen := new_b2.pending_seen | (bw0.cell = b1.cell);
        endif;
        if collide then
          new_b2.forward := bw1.data;
          new_b2.forward_seen := bw1.data[bit_of(b1.cell)];
          new_b2.use_ram := false;
        endif;
      endif;
    endif;

    -- RAM writes of this edge
    if bw0.valid then
      bitmap[word_of(bw0.cell)] := bw0.data;
    endif;
    if kw0.wrote then
      counts[kw0.id] := kw0.count;
    endif;

    -- advance
    kw1 := kw0;
    kw0 := new_kw0;
    k2 := new_k2;
    undefine count_out;
    if !isundefined(count_latch) then count_out := count_latch; endif;
    undefine count_latch;
    if !isundefined(count_read) then count_latch := count_read; endif;
    k1 := k0;
    undefine k1_new;
    if !isundefined(k0_new) then k1_new := k0_new; endif;
    k0 := new_k0;
    undefine k0_new;
    if map_out_valid then
      k0_new := map_out.write;
    endif;

    bw1 := bw0;
    bw0 := new_bw0;
    b3 := new_b3;
    b2 := new_b2;
    bitmap_out := bitmap_latch;
    bitmap_latch := bitmap_read;
    b1 := b0;
    if choice < CELLS then
      b0.valid := true;
      b0.cell := choice;
      b0.seq := entered;
      golden_point(choice, entered);
      entered := entered + 1;
    else
      b0.valid := false;
      undefine b0.cell;
      undefine b0.seq;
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
    map[c] := ID_LIMIT;
  end;
  for w: word_t do
    for b: bit_t do bitmap[w][b] := false; end;
  end;
  golden_next_id := 0;
  for i: id_t do
    golden_count[i] := 0;
    counts[i] := 0;
  end;
  for s: seq_t do undefine golden[s]; end;
  entered := 0;
  left := 0;
  next_id := 0;

  undefine bitmap_latch;
  undefine bitmap_out;
  undefine b0;
  b0.valid := false;
  undefine b1;
  b1.valid := false;
  undefine b2;
  b2.valid := false;
  undefine b3;
  b3.valid := false;
  undefine bw0;
  bw0.valid := false;
  undefine bw1;
  bw1.valid := false;

  map_queue_count := 0;
  for q: 0..POINTS-1 do undefine map_queue[q]; end;

  undefine count_latch;
  undefine count_out;
  undefine k0;
  k0.valid := false;
  undefine k0_new;
  undefine k1;
  k1.valid := false;
  undefine k1_new;
  undefine k2;
  k2.valid := false;
  undefine kw0;
  kw0.valid := false;
  kw0.wrote := false;
  undefine kw1;
  kw1.valid := false;
  kw1.wrote := false;
end;

invariant "one pillar per cell"
  forall c1: cell_t do forall c2: cell_t do
    (c1 != c2 & map[c1] != ID_LIMIT & map[c2] != ID_LIMIT) -> map[c1] != map[c2]
  endforall endforall;

liveness "every point leaves"
  entered = POINTS -> left = POINTS;
