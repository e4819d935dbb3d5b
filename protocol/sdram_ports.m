-- SDRAM controller client ports with epochs and write acknowledgements.
-- Two client ports, two addresses, each client issuing a few reads and
-- writes. A request crosses a FIFO into the controller's own per-port queue,
-- the controller executes the head of any port's queue (reordering only
-- across ports), and acknowledgements and read data cross back. A reset of a
-- client domain empties both crossing FIFOs at once and advances the port's
-- epoch, but leaves the controller's queue, whose stale entries must be
-- dropped by epoch.

const
  PORTS: 2;
  ADDRESSES: 2;
  DEPTH: 2;          -- crossing FIFO and controller queue depth
  OPERATIONS: 2;     -- operations a client issues per epoch
  RESETS: 1;         -- client resets in one run
  EPOCHS: 3;
  EPOCH_FILTER: true;  -- false plants the missing-epoch-check fault

type
  port_t: 0..PORTS-1;
  address_t: 0..ADDRESSES-1;
  version_t: 0..PORTS*OPERATIONS*(RESETS+1);
  epoch_t: 0..EPOCHS-1;
  count_t: 0..DEPTH;
  kind_t: enum { READ, WRITE };
  return_kind_t: enum { ACK, DATA };

  request_t: record
    kind: kind_t;
    address: address_t;
    floor: version_t;       -- read: the oldest version it may return
    own_before: 0..OPERATIONS;  -- read: this port's earlier writes to the address
    epoch: epoch_t;
  end;

  return_t: record
    kind: return_kind_t;
    address: address_t;
    version: version_t;
    floor: version_t;
    epoch: epoch_t;
  end;

  request_queue_t: record
    count: count_t;
    entry: array [0..DEPTH-1] of request_t;
  end;

  return_queue_t: record
    count: count_t;
    entry: array [0..DEPTH-1] of return_t;
  end;

  client_t: record
    epoch: epoch_t;
    issued: 0..OPERATIONS;
    reads_open: 0..OPERATIONS;
    writes_open: 0..OPERATIONS;
    resets: 0..RESETS;
    writes_issued: array [address_t] of 0..OPERATIONS;
  end;

var
  -- versions count writes in the order the controller executes them
  memory: array [address_t] of version_t;
  next_version: version_t;
  writes_executed: array [port_t] of array [address_t] of 0..OPERATIONS;
  -- newest acknowledged version per address, seen by every client
  acknowledged: array [address_t] of version_t;
  client: array [port_t] of client_t;
  to_controller: array [port_t] of request_queue_t;
  controller_queue: array [port_t] of request_queue_t;
  to_client: array [port_t] of return_queue_t;

procedure push_request(var queue: request_queue_t; item: request_t);
begin
  assert queue.count < DEPTH "request queue overflow";
  queue.entry[queue.count] := item;
  queue.count := queue.count + 1;
end;

procedure pop_request(var queue: request_queue_t);
begin
  for slot: 0..DEPTH-2 do
    queue.entry[slot] := queue.entry[slot + 1];
  end;
  undefine queue.entry[DEPTH-1];
  queue.count := queue.count - 1;
end;

procedure push_return(var queue: return_queue_t; item: return_t);
begin
  assert queue.count < DEPTH "return queue overflow";
  queue.entry[queue.count] := item;
  queue.count := queue.count + 1;
end;

procedure pop_return(var queue: return_queue_t);
begin
  for slot: 0..DEPTH-2 do
    queue.entry[slot] := queue.entry[slot + 1];
  end;
  undefine queue.entry[DEPTH-1];
  queue.count := queue.count - 1;
end;

function max_version(a: version_t; b: version_t): version_t;
begin
  if a > b then return a; else return b; endif;
end;

-- client issues a write
ruleset p: port_t; a: address_t do
  rule "client writes"
    client[p].issued < OPERATIONS & to_controller[p].count < DEPTH
  ==>
  var item: request_t;
  begin
    item.kind := WRITE;
    item.address := a;
    item.floor := 0;
    item.own_before := 0;
    item.epoch := client[p].epoch;
    push_request(to_controller[p], item);
    client[p].issued := client[p].issued + 1;
    client[p].writes_open := client[p].writes_open + 1;
    client[p].writes_issued[a] := client[p].writes_issued[a] + 1;
  end;
endruleset;

-- client issues a read; it must execute after its own earlier writes and
-- see every write acknowledged to anyone before it was issued
ruleset p: port_t; a: address_t do
  rule "client reads"
    client[p].issued < OPERATIONS & to_controller[p].count < DEPTH
  ==>
  var item: request_t;
  begin
    item.kind := READ;
    item.address := a;
    item.floor := acknowledged[a];
    item.own_before := client[p].writes_issued[a];
    item.epoch := client[p].epoch;
    push_request(to_controller[p], item);
    client[p].issued := client[p].issued + 1;
    client[p].reads_open := client[p].reads_open + 1;
  end;
endruleset;

-- crossing into the controller's queue; the adapter drops stale epochs
ruleset p: port_t do
  rule "request crosses"
    to_controller[p].count > 0 & controller_queue[p].count < DEPTH
  ==>
  begin
    if to_controller[p].entry[0].epoch = client[p].epoch then
      push_request(controller_queue[p], to_controller[p].entry[0]);
    endif;
    pop_request(to_controller[p]);
  end;
endruleset;

-- controller executes the head of one port's queue
ruleset p: port_t do
  rule "controller executes"
    controller_queue[p].count > 0 & to_client[p].count < DEPTH
  ==>
  var head: request_t;
  var answer: return_t;
  begin
    head := controller_queue[p].entry[0];
    pop_request(controller_queue[p]);
    if head.epoch = client[p].epoch | !EPOCH_FILTER then
      answer.address := head.address;
      answer.epoch := head.epoch;
      answer.floor := head.floor;
      if head.kind = WRITE then
        next_version := next_version + 1;
        memory[head.address] := next_version;
        writes_executed[p][head.address] := writes_executed[p][head.address] + 1;
        answer.kind := ACK;
        answer.version := next_version;
      else
        assert writes_executed[p][head.address] = head.own_before
          "read executed before an earlier write of its own port";
        answer.kind := DATA;
        answer.version := memory[head.address];
      endif;
      push_return(to_client[p], answer);
    endif;
  end;
endruleset;

-- client takes a return
ruleset p: port_t do
  rule "client receives"
    to_client[p].count > 0
  ==>
  var item: return_t;
  begin
    item := to_client[p].entry[0];
    pop_return(to_client[p]);
    if item.epoch != client[p].epoch then
      error "return of an old epoch reached the client";
    endif;
    if item.kind = ACK then
      if client[p].writes_open = 0 then
        error "acknowledgement with no write open";
      endif;
      client[p].writes_open := client[p].writes_open - 1;
      acknowledged[item.address] := max_version(acknowledged[item.address], item.version);
    else
      if client[p].reads_open = 0 then
        error "read data with no read open";
      endif;
      client[p].reads_open := client[p].reads_open - 1;
      assert item.version >= item.floor "read returned data older than an earlier write";
    endif;
  end;
endruleset;

-- reset of one client domain in mid-traffic
ruleset p: port_t do
  rule "client domain reset"
    client[p].resets < RESETS
  ==>
  begin
    client[p].epoch := (client[p].epoch + 1) % EPOCHS;
    client[p].issued := 0;
    client[p].reads_open := 0;
    client[p].writes_open := 0;
    client[p].resets := client[p].resets + 1;
    for a: address_t do
      client[p].writes_issued[a] := 0;
      writes_executed[p][a] := 0;
    end;
    to_controller[p].count := 0;
    to_client[p].count := 0;
    for slot: 0..DEPTH-1 do
      undefine to_controller[p].entry[slot];
      undefine to_client[p].entry[slot];
    end;
  end;
endruleset;

-- A finished system stays where it is. Every other state must have a move,
-- so a stuck state with traffic left is reported as a deadlock.
rule "idle"
  forall p: port_t do
    client[p].issued = OPERATIONS & to_controller[p].count = 0 &
    controller_queue[p].count = 0 & to_client[p].count = 0
  endforall
==>
begin
end;

startstate
begin
  for a: address_t do
    memory[a] := 0;
    acknowledged[a] := 0;
  end;
  next_version := 0;
  for p: port_t do
    client[p].epoch := 0;
    client[p].issued := 0;
    client[p].reads_open := 0;
    client[p].writes_open := 0;
    client[p].resets := 0;
    for a: address_t do
      client[p].writes_issued[a] := 0;
      writes_executed[p][a] := 0;
    end;
    to_controller[p].count := 0;
    controller_queue[p].count := 0;
    to_client[p].count := 0;
    for slot: 0..DEPTH-1 do
      undefine to_controller[p].entry[slot];
      undefine controller_queue[p].entry[slot];
      undefine to_client[p].entry[slot];
    end;
  end;
end;

invariant "every open request is somewhere"
  forall p: port_t do
    client[p].reads_open + client[p].writes_open <=
      to_controller[p].count + controller_queue[p].count + to_client[p].count
  endforall;
