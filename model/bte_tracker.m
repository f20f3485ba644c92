-- bte_tracker count update pipeline, one rule firing per core_clk cycle

const
  IDS: 4;
  DEPTH: 2;
  TRANSFERS: 5;
  PACKETS: 2;
  LENGTH: 3;

type
  id_t: 0..IDS-1;
  entry_t: 0..DEPTH-1;
  occupancy_t: 0..DEPTH;
  serial_t: 0..TRANSFERS;
  packet_t: 0..PACKETS-1;
  count_t: 0..LENGTH;
  bytes_t: 0..LENGTH;
  result_t: -LENGTH..LENGTH;

  -- Whole has packets of 2 and 1 bytes, Stopped withholds its last byte after
  -- packet 0, Overcount has packet 1 acknowledged with 2 bytes, and Empty is a
  -- descriptor of length 0. A three-byte transfer starts Open and takes its
  -- kind from the first input that tells the three apart, which gives the
  -- same runs as a kind picked at the start with far fewer states.
  kind_t: enum {Open, Whole, Stopped, Overcount, Empty};

  -- what arrives at the tracker's input in a cycle
  input_t: enum {Idle, Network, Withheld, OldGeneration, NotInFlight};

  initial_t: record
    id: id_t;
    count: count_t;
  end;

  operation_t: record
    valid: boolean;
    id: id_t;
    bytes: bytes_t;
    old: boolean;
    read: count_t;
  end;

  forward_t: record
    valid: boolean;
    id: id_t;
    count: count_t;
  end;

  -- reference count of a transfer, never read by the design
  ghost_t: record
    live: boolean;
    kind: kind_t;
    remaining: result_t;
    unacked: array [packet_t] of boolean;
    withheld: boolean;
  end;

var
  count_ram: array [id_t] of count_t;
  in_flight: array [id_t] of boolean;
  initial: array [entry_t] of initial_t;
  occupancy: occupancy_t;
  update: operation_t;
  forward: forward_t;
  next_id: id_t;
  id_free: boolean;
  started: serial_t;
  ghost: array [id_t] of ghost_t;

function length_of(kind: kind_t): count_t;
begin
  if kind = Empty then return 0; else return LENGTH; endif;
end;

function packet_bytes(kind: kind_t; k: packet_t): bytes_t;
begin
  if k = 0 then return 2; endif;
  if kind = Overcount then return 2; else return 1; endif;
end;

function withheld_bytes(kind: kind_t): bytes_t;
begin
  if kind = Empty then return 0; else return LENGTH - 2; endif;
end;

-- the update stage completes this ID in the current cycle
function freeing(id: id_t): boolean;
begin
  return update.valid & !update.old & update.id = id & ghost[id].live
       & ghost[id].remaining - update.bytes <= 0;
end;

function done(): boolean;
begin
  return started = TRANSFERS & occupancy = 0 & !update.valid
       & forall id: id_t do !in_flight[id] end;
end;

-- one core_clk cycle, tail being the kind that packet 1's acknowledgment sets
procedure cycle(input: input_t; id: id_t; k: packet_t; tail: kind_t; start: boolean; kind: kind_t);
var writes: 0..2;
    operand: count_t;
    result: result_t;
    hit: boolean;
    forwarded: boolean;
    forwarded_entry: entry_t;
    drained: boolean;
    drained_entry: entry_t;
    removed: array [entry_t] of boolean;
    kept: occupancy_t;
    write_id: id_t;
    write_count: count_t;
    accepted: boolean;
    bytes: bytes_t;
    new_id: id_t;
    freed: boolean;
    freed_id: id_t;
    read_during_write: boolean;
    search: array [id_t] of boolean;
    lower_free: boolean;
    found: boolean;
    lowest: id_t;
    skip: boolean;
    written_back: boolean;
begin
  writes := 0;
  forwarded := false;
  drained := false;
  freed := false;
  written_back := false;

  -- lowest free ID for the next cycle, from the bits at the start of this
  -- one, leaving out the offered ID
  lower_free := false;
  found := false;
  lowest := 0;
  for i: id_t do
    search[i] := !in_flight[i] & !(id_free & i = next_id);
    if search[i] & i < next_id then lower_free := true; endif;
    if search[i] & !found then
      found := true;
      lowest := i;
    endif;
  endfor;

  -- the write-back is skipped when the acknowledgment accepted now is a
  -- current one for the same ID
  skip := update.valid & id = update.id
        & (input = Withheld | input = Network | input = NotInFlight);

  -- update stage
  cover update.valid & !update.old & !in_flight[update.id] "acknowledgment for a freed ID dropped";
  if update.valid & !update.old & in_flight[update.id] then
    assert ghost[update.id].live "acknowledgment applied to a free ID";
    if forward.valid & forward.id = update.id then
      operand := forward.count;
    else
      hit := false;
      for e: entry_t do
        if !hit & e < occupancy & initial[e].id = update.id then
          hit := true;
          operand := initial[e].count;
          forwarded := true;
          forwarded_entry := e;
        endif;
      endfor;
      if !hit then
        assert !isundefined(update.read) "count read before it was written";
        operand := update.read;
      endif;
    endif;

    -- data
    assert operand = ghost[update.id].remaining "read misses the latest count";

    result := operand - update.bytes;
    ghost[update.id].remaining := result;
    if result > 0 then
      written_back := true;
      cover skip "write-back skipped for the next acknowledgment";
      if !skip then
        writes := writes + 1;
        write_id := update.id;
        write_count := result;
      endif;
    else
      assert forall e: packet_t do !ghost[update.id].unacked[e] end
             & !ghost[update.id].withheld
        "transfer completes with bytes still outstanding";
      cover result < 0 "over-count completes";
      cover ghost[update.id].kind = Empty "empty transfer completes";
      cover ghost[update.id].kind = Stopped "stopped transfer completes";
      cover forward.valid & forward.id = update.id "completion through the forward";
      cover forwarded "completion on a count still queued";
      freed := true;
      freed_id := update.id;
    endif;
  endif;

  -- free slot goes to the oldest waiting initial count
  if writes = 0 then
    for e: entry_t do
      if writes = 0 & e < occupancy & !(forwarded & e = forwarded_entry) then
        writes := writes + 1;
        write_id := initial[e].id;
        write_count := initial[e].count;
        drained := true;
        drained_entry := e;
      endif;
    endfor;
  endif;
  assert writes <= 1 "write port takes two writes";
  cover forwarded & drained "queue drops one entry and writes another";
  cover written_back & skip & drained "initial count written in a skipped write-back's slot";

  -- input, with the withheld acknowledgment ahead of the stream
  accepted := false;
  switch input
    case Withheld:
      accepted := true;
      bytes := withheld_bytes(ghost[id].kind);
      ghost[id].withheld := false;
      if ghost[id].kind = Open then
        ghost[id].kind := Stopped;
        ghost[id].unacked[1] := false;
      endif;
    case Network:
      accepted := true;
      bytes := packet_bytes(tail, k);
      ghost[id].unacked[k] := false;
      if k = 1 then
        ghost[id].kind := tail;
        ghost[id].withheld := false;
      endif;
      cover k = 0 & ghost[id].kind != Stopped & !ghost[id].unacked[1]
        "second packet acknowledged first";
      cover exists e: entry_t do e < occupancy & initial[e].id != id end
        "acknowledgment accepted while another initial count waits";
    case OldGeneration, NotInFlight:
      accepted := true;
      bytes := 1;
  endswitch;

  -- transfer start
  cover !start & id_free & started < TRANSFERS & occupancy = DEPTH "start held by a full queue";
  cover !start & id_free & started < TRANSFERS & occupancy = DEPTH & input = Network
    "start held by a full queue while an acknowledgment is accepted";
  if start then
    new_id := next_id;
    assert !ghost[new_id].live "ID reused while live";
    -- The start takes a queue entry that is free at the start of the cycle,
    -- as the design's push does, so an entry leaving now cannot make room.
    assert occupancy < DEPTH "initial count lost on a full queue";
    cover exists i: id_t do i < new_id & !in_flight[i] end "start on an ID above a free one";
    cover started > 0 & new_id = 0 "ID 0 taken again";
  endif;

  -- clock edge
  -- The forward register takes every RAM write, the initial counts included,
  -- because a read in the same cycle as a write to its ID sees stale data.
  undefine forward;
  forward.valid := false;
  if written_back then
    forward.valid := true;
    forward.id := update.id;
    forward.count := result;
  elsif writes = 1 then
    forward.valid := true;
    forward.id := write_id;
    forward.count := write_count;
  endif;

  if writes = 1 then
    read_during_write := write_id = id;
  else
    read_during_write := false;
  endif;
  cover accepted & read_during_write & drained "acknowledgment read while its initial count is written";
  if accepted then
    undefine update;
    update.valid := true;
    update.id := id;
    update.bytes := bytes;
    update.old := input = OldGeneration;
    if input != OldGeneration & !read_during_write & !isundefined(count_ram[id]) then
      update.read := count_ram[id];
    endif;
  else
    undefine update;
    update.valid := false;
  endif;

  if writes = 1 then
    count_ram[write_id] := write_count;
  endif;

  -- a cycle can drop one entry by the forward and write out another
  for e: entry_t do
    removed[e] := (forwarded & e = forwarded_entry) | (drained & e = drained_entry);
  endfor;
  kept := 0;
  for e: entry_t do
    if e < occupancy & !removed[e] then
      initial[kept] := initial[e];
      kept := kept + 1;
    endif;
  endfor;
  for e: entry_t do
    if e >= kept then
      undefine initial[e];
    endif;
  endfor;
  occupancy := kept;

  if freed then
    in_flight[freed_id] := false;
    undefine count_ram[freed_id];
    ghost[freed_id].live := false;
    undefine ghost[freed_id].kind;
    undefine ghost[freed_id].remaining;
    undefine ghost[freed_id].unacked;
    undefine ghost[freed_id].withheld;
  endif;

  if start then
    initial[occupancy].id := new_id;
    initial[occupancy].count := length_of(kind);
    occupancy := occupancy + 1;
    in_flight[new_id] := true;
    ghost[new_id].live := true;
    ghost[new_id].kind := kind;
    ghost[new_id].remaining := length_of(kind);
    for e: packet_t do
      ghost[new_id].unacked[e] := kind = Open;
    endfor;
    ghost[new_id].withheld := true;
    started := started + 1;
  endif;

  if start | !id_free | lower_free then
    next_id := lowest;
    id_free := found;
  endif;
end;

-- Every cycle the environment picks one input and whether the splitter starts
-- a transfer, which is Open or Empty. Parameters an input does not use are
-- pinned, so that each stimulus fires once.
function can_start(start: boolean; empty: boolean): boolean;
begin
  if start then
    return started < TRANSFERS & id_free & occupancy < DEPTH;
  else
    return !empty;
  endif;
end;

function start_kind(empty: boolean): kind_t;
begin
  if empty then return Empty; else return Open; endif;
end;

function tail_kind(inflated: boolean): kind_t;
begin
  if inflated then return Overcount; else return Whole; endif;
end;

ruleset start: boolean; empty: boolean do
  rule "idle"
    can_start(start, empty)
  ==>
    cycle(Idle, 0, 0, Whole, start, start_kind(empty));
  end;

  rule "old generation"
    can_start(start, empty)
  ==>
    cycle(OldGeneration, 0, 0, Whole, start, start_kind(empty));
  end;

  ruleset id: id_t do
    ruleset k: packet_t; inflated: boolean do
      rule "network"
        can_start(start, empty) & ghost[id].live & ghost[id].unacked[k]
        & (inflated -> k = 1)
      ==>
        cycle(Network, id, k, tail_kind(inflated), start, start_kind(empty));
      end;
    end;

    rule "withheld"
      can_start(start, empty) & ghost[id].live & ghost[id].withheld
    ==>
      cycle(Withheld, id, 0, Whole, start, start_kind(empty));
    end;

    rule "not in flight"
      can_start(start, empty) & (!ghost[id].live | freeing(id)) & !(start & next_id = id)
    ==>
      cycle(NotInFlight, id, 0, Whole, start, start_kind(empty));
    end;
  end;
end;

startstate "core reset"
begin
  undefine count_ram;
  undefine initial;
  undefine update;
  undefine forward;
  undefine ghost;
  for id: id_t do
    in_flight[id] := false;
    ghost[id].live := false;
  endfor;
  occupancy := 0;
  update.valid := false;
  forward.valid := false;
  next_id := 0;
  id_free := true;
  started := 0;
end;

-- no write lost
-- A skipped write-back leaves the newest count in the forward register alone,
-- with the update stage holding a current acknowledgment of the same ID.
invariant "a live count is in the RAM or the queue"
  forall id: id_t do
    (in_flight[id] & !(exists e: entry_t do e < occupancy & initial[e].id = id end)
     & !(forward.valid & forward.id = id & update.valid & update.id = id & !update.old))
    -> (!isundefined(count_ram[id]) & count_ram[id] = ghost[id].remaining)
  end;

invariant "the forward register holds the newest count of its ID"
  forall id: id_t do
    (in_flight[id] & forward.valid & forward.id = id) -> forward.count = ghost[id].remaining
  end;

invariant "the offered ID is free"
  id_free -> !in_flight[next_id];

invariant "at most one queued initial count per ID"
  forall e: entry_t do forall f: entry_t do
    (e < f & f < occupancy) -> initial[e].id != initial[f].id end end;

-- deadlock
liveness "every transfer completes and the queue drains" done();
