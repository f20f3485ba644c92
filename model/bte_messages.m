-- bte message flow from descriptor post to completion

const
  QUEUES: 2;
  SLOTS: 2;
  POSTS: 2;
  IDS: 2;
  GENERATIONS: 2;
  CONTEXTS: 2;
  PACKETS: 2;
  RESETS: 2;
  LENGTH: 2;

  -- network faults beyond the exactly-once network the engine is specified for
  DUPLICATE_LIVE: false;
  INFLATE_EARLY: false;

type
  queue_t: 0..QUEUES-1;
  slot_t: 0..SLOTS-1;
  occupancy_t: 0..SLOTS;
  post_t: 0..POSTS;
  id_t: 0..IDS-1;
  gen_t: 0..GENERATIONS-1;
  transfer_t: 0..QUEUES*POSTS-1;
  packet_t: 0..PACKETS-1;
  count_t: 0..LENGTH;
  bytes_t: 0..LENGTH+1;
  copies_t: 0..2;
  context_t: 0..CONTEXTS;

  -- Whole sends both packets, Stopped meets an invalid translation after
  -- packet 0 and withholds the rest, Empty is a descriptor of length 0
  kind_t: enum {Whole, Stopped, Empty};

  phase_t: enum {Unposted, Posted, Running, Completed, Retired, Abandoned};

  status_t: record
    poison: boolean;
    fault: boolean;
    overcount: boolean;
  end;

  slot_state_t: enum {Free, Waiting, Loaded, Done};

  descriptor_t: record
    state: slot_state_t;
    transfer: transfer_t;
    kind: kind_t;
  end;

  queue_state_t: record
    head: slot_t;
    tail: slot_t;
    load: slot_t;
    occupancy: occupancy_t;
    slot: array [slot_t] of descriptor_t;
  end;

  -- count RAM word, owner and status flops of one transfer ID
  tracker_entry_t: record
    count: count_t;
    queue: queue_t;
    slot: slot_t;
    status: status_t;
  end;

  -- splitter work in transfer order
  job_t: record
    id: id_t;
    kind: kind_t;
    transfer: transfer_t;
    next_packet: packet_t;
  end;

  ack_t: record
    sent: boolean;
    copies: copies_t;
    delivered: copies_t;
    inflated: boolean;
  end;

  -- reference record of a transfer, never read by the design rules
  ghost_t: record
    phase: phase_t;
    kind: kind_t;
    id: id_t;
    gen: gen_t;
    poisoned: boolean;
    withheld: boolean;
    inflated: boolean;
    ack: array [packet_t] of ack_t;
  end;

var
  generation: gen_t;
  resets_left: 0..RESETS;
  queue: array [queue_t] of queue_state_t;
  posted: array [queue_t] of post_t;
  in_flight: array [id_t] of boolean;
  entry: array [id_t] of tracker_entry_t;
  jobs: context_t;
  job: array [0..CONTEXTS-1] of job_t;
  ghost: array [transfer_t] of ghost_t;

-- every packet is one full remote line
function packet_bytes(k: packet_t): count_t;
begin
  return 1;
end;

-- each queue posts a whole transfer, then one that stops early
function kind_of(t: transfer_t): kind_t;
begin
  switch t
    case 1: return Stopped;
    case 3: return Empty;
    else return Whole;
  endswitch;
end;

function length_of(kind: kind_t): count_t;
begin
  if kind = Empty then return 0; else return LENGTH; endif;
end;

function queue_of(t: transfer_t): queue_t;
begin
  return t / POSTS;
end;

function in_network(t: transfer_t; k: packet_t): boolean;
begin
  return ghost[t].ack[k].sent & ghost[t].ack[k].copies > 0;
end;

function network_empty(): boolean;
begin
  return forall t: transfer_t do forall k: packet_t do !in_network(t, k) end end;
end;

function network_holds_generation(g: gen_t): boolean;
begin
  return exists t: transfer_t do exists k: packet_t do
    in_network(t, k) & ghost[t].gen = g end end;
end;

function live(t: transfer_t): boolean;
begin
  return ghost[t].phase = Running;
end;

-- ghost owner of an ID in the current generation
function owner_of(id: id_t; var t: transfer_t): boolean;
begin
  for u: transfer_t do
    if live(u) & ghost[u].id = id then
      t := u;
      return true;
    endif;
  endfor;
  return false;
end;

-- drop what a finished transfer no longer needs, to keep states few
procedure forget(t: transfer_t);
var phase: phase_t;
begin
  if forall k: packet_t do !in_network(t, k) end then
    phase := ghost[t].phase;
    undefine ghost[t];
    ghost[t].phase := phase;
    for k: packet_t do
      ghost[t].ack[k].sent := false;
    endfor;
  endif;
end;

procedure clear_status(var s: status_t);
begin
  s.poison := false;
  s.fault := false;
  s.overcount := false;
end;

-- completion record written to the ring, ID freed in the same step
procedure complete(id: id_t; overcount: boolean);
var t: transfer_t;
    q: queue_t;
    s: slot_t;
    found: boolean;
begin
  q := entry[id].queue;
  s := entry[id].slot;
  found := owner_of(id, t);
  assert found "completion for an ID with no live transfer";
  assert queue[q].slot[s].state = Loaded & queue[q].slot[s].transfer = t
    "completion record lands on another transfer's ring entry";

  entry[id].status.overcount := overcount;

  -- data
  if !entry[id].status.poison & !entry[id].status.fault & !overcount then
    for k: packet_t do
      assert !ghost[t].ack[k].sent
           | (ghost[t].ack[k].delivered = 1 & ghost[t].ack[k].copies = 0 & !ghost[t].ack[k].inflated)
        "success reported without every byte acknowledged exactly once";
    endfor;
  endif;
  assert entry[id].status.poison = ghost[t].poisoned "poison status wrong";
  assert entry[id].status.fault = ghost[t].withheld "withheld bytes not reported";
  assert overcount -> (ghost[t].inflated | exists k: packet_t do
      ghost[t].ack[k].sent & ghost[t].ack[k].delivered > 1 end)
    "over-count reported without an extra acknowledgment";

  cover entry[id].status.poison "poisoned transfer completes";
  cover overcount "over-count completes";
  cover entry[id].status.fault & ghost[t].kind = Stopped "stopped transfer completes";
  cover entry[id].status.fault & ghost[t].kind = Empty "empty transfer completes";
  cover s != queue[q].head "completion written behind an earlier transfer";

  queue[q].slot[s].state := Done;
  ghost[t].phase := Completed;
  in_flight[id] := false;
  undefine entry[id];
end;

-- one acknowledgment through the tracker, network or withheld
procedure acknowledge(id: id_t; gen: gen_t; bytes: bytes_t; fault: boolean; sender: transfer_t);
var t: transfer_t;
    found: boolean;
    remaining: -LENGTH-1..LENGTH;
begin
  if gen != generation | !in_flight[id] then
    cover gen != generation & in_flight[id] "old acknowledgment dropped while its ID is live again";
    return;
  endif;

  -- ownership
  found := owner_of(id, t);
  assert found & t = sender "acknowledgment retires bytes of another transfer";

  if fault then
    entry[id].status.fault := true;
  endif;
  remaining := entry[id].count - bytes;
  if remaining < 0 then
    complete(id, true);
  elsif remaining = 0 then
    complete(id, false);
  else
    entry[id].count := remaining;
  endif;
end;

procedure pop_job();
begin
  for j := 0 to CONTEXTS-2 do
    job[j] := job[j+1];
  endfor;
  undefine job[CONTEXTS-1];
  jobs := jobs - 1;
end;

procedure reset_core();
begin
  for q: queue_t do
    undefine queue[q];
    queue[q].head := 0;
    queue[q].tail := 0;
    queue[q].load := 0;
    queue[q].occupancy := 0;
    for s: slot_t do
      queue[q].slot[s].state := Free;
    endfor;
  endfor;
  for id: id_t do
    in_flight[id] := false;
  endfor;
  undefine entry;
  undefine job;
  jobs := 0;
  for t: transfer_t do
    if ghost[t].phase = Posted | ghost[t].phase = Running | ghost[t].phase = Completed then
      ghost[t].phase := Abandoned;
      forget(t);
    endif;
  endfor;
end;

-- guards shared by the rules and the deadlock check
function id_available(): boolean;
begin
  return exists id: id_t do !in_flight[id] end;
end;

-- a start takes the lowest ID not in flight
function lowest_free(): id_t;
begin
  for id: id_t do
    if !in_flight[id] then return id; endif;
  endfor;
  error "no free ID";
end;

function can_load(q: queue_t): boolean;
begin
  return jobs < CONTEXTS
       & queue[q].slot[queue[q].load].state = Waiting
       & id_available();
end;

function withholds(): boolean;
begin
  return job[0].kind = Empty | (job[0].kind = Stopped & job[0].next_packet = 1);
end;

function can_send(): boolean;
begin
  return jobs > 0;
end;

function can_deliver(t: transfer_t; k: packet_t): boolean;
begin
  return in_network(t, k);
end;

function can_leave(q: queue_t): boolean;
begin
  return queue[q].occupancy > 0 & queue[q].slot[queue[q].head].state = Done;
end;

function pending(): boolean;
begin
  return exists t: transfer_t do
    ghost[t].phase = Posted | ghost[t].phase = Running | ghost[t].phase = Completed end;
end;

function progress(): boolean;
begin
  return (exists q: queue_t do can_load(q) | can_leave(q) end)
       | can_send()
       | (exists t: transfer_t do exists k: packet_t do can_deliver(t, k) end end);
end;

startstate "whole NIC reset"
begin
  generation := 0;
  resets_left := RESETS;
  undefine queue;
  undefine entry;
  undefine job;
  undefine ghost;
  for q: queue_t do
    posted[q] := 0;
  endfor;
  for t: transfer_t do
    ghost[t].phase := Unposted;
    for k: packet_t do
      ghost[t].ack[k].sent := false;
    endfor;
  endfor;
  reset_core();
end;

-- software posts a descriptor
ruleset q: queue_t do
  rule "post"
    posted[q] < POSTS & queue[q].occupancy < SLOTS
  ==>
  var t: transfer_t;
      s: slot_t;
  begin
    t := q * POSTS + posted[q];
    s := queue[q].tail;
    queue[q].slot[s].state := Waiting;
    queue[q].slot[s].transfer := t;
    queue[q].slot[s].kind := kind_of(t);
    queue[q].tail := (s + 1) % SLOTS;
    queue[q].occupancy := queue[q].occupancy + 1;
    posted[q] := posted[q] + 1;
    ghost[t].phase := Posted;
    ghost[t].kind := kind_of(t);
  end;
end;

-- a context loads the next descriptor of a queue and takes the next ID
ruleset q: queue_t do
  rule "load"
    can_load(q)
  ==>
  var s: slot_t;
      t: transfer_t;
      id: id_t;
  begin
    s := queue[q].load;
    t := queue[q].slot[s].transfer;
    id := lowest_free();
    cover id = 0 & !in_flight[1]
          & exists u: transfer_t do ghost[u].phase = Completed & ghost[u].id = 0 end
      "ID 0 taken again with ID 1 also free";
    cover exists u: transfer_t do ghost[u].phase = Completed & ghost[u].id = id end
      "ID reused while its last completion waits in the ring";

    in_flight[id] := true;
    entry[id].count := length_of(queue[q].slot[s].kind);
    entry[id].queue := q;
    entry[id].slot := s;
    clear_status(entry[id].status);

    queue[q].slot[s].state := Loaded;
    queue[q].load := (s + 1) % SLOTS;

    job[jobs].id := id;
    job[jobs].kind := queue[q].slot[s].kind;
    job[jobs].transfer := t;
    job[jobs].next_packet := 0;
    jobs := jobs + 1;

    ghost[t].phase := Running;
    ghost[t].id := id;
    ghost[t].gen := generation;
    ghost[t].poisoned := false;
    ghost[t].withheld := queue[q].slot[s].kind != Whole;
    ghost[t].inflated := false;
    for k: packet_t do
      ghost[t].ack[k].sent := false;
      undefine ghost[t].ack[k].copies;
      undefine ghost[t].ack[k].delivered;
      undefine ghost[t].ack[k].inflated;
    endfor;
  end;
end;

-- the oldest loaded transfer sends its next packet or reports what it withholds
ruleset poison: boolean do
  rule "send"
    can_send() & (!poison | !withholds())
  ==>
  var id: id_t;
      t: transfer_t;
      k: packet_t;
      bytes: count_t;
  begin
    id := job[0].id;
    t := job[0].transfer;
    k := job[0].next_packet;

    if withholds() then
      bytes := length_of(job[0].kind) - k * packet_bytes(0);
      pop_job();
      acknowledge(id, generation, bytes, true, t);
    else
      -- an R error still sends the line, poisoned, and marks the transfer
      ghost[t].ack[k].sent := true;
      ghost[t].ack[k].copies := 1;
      ghost[t].ack[k].delivered := 0;
      ghost[t].ack[k].inflated := false;
      if poison then
        entry[id].status.poison := true;
        ghost[t].poisoned := true;
      endif;
      if job[0].kind = Whole & k < PACKETS - 1 then
        job[0].next_packet := k + 1;
      elsif job[0].kind = Stopped then
        job[0].next_packet := 1;
      else
        pop_job();
      endif;
    endif;
  end;
end;

-- the network returns an acknowledgment, in any order
ruleset t: transfer_t; k: packet_t do
  rule "deliver"
    can_deliver(t, k)
  ==>
  var bytes: bytes_t;
  begin
    bytes := packet_bytes(k);
    if ghost[t].ack[k].inflated then
      bytes := bytes + 1;
    endif;
    cover k = 1 & ghost[t].gen = generation & ghost[t].ack[0].sent & ghost[t].ack[0].delivered = 0
      "second packet acknowledged first";
    cover ghost[t].gen != generation & ghost[t].ack[k].delivered = 1 "old acknowledgment delivered twice";
    ghost[t].ack[k].copies := ghost[t].ack[k].copies - 1;
    ghost[t].ack[k].delivered := ghost[t].ack[k].delivered + 1;
    if ghost[t].ack[k].inflated & ghost[t].gen = generation & in_flight[ghost[t].id] then
      ghost[t].inflated := true;
    endif;
    acknowledge(ghost[t].id, ghost[t].gen, bytes, false, t);
    if ghost[t].phase = Abandoned | ghost[t].phase = Retired then
      forget(t);
    endif;
  end;
end;

-- network faults
ruleset t: transfer_t; k: packet_t do
  rule "duplicate"
    in_network(t, k) & ghost[t].ack[k].copies = 1 & ghost[t].ack[k].delivered = 0
    & (DUPLICATE_LIVE | ghost[t].gen != generation)
  ==>
  begin
    ghost[t].ack[k].copies := 2;
  end;

  rule "inflate"
    in_network(t, k) & ghost[t].ack[k].copies = 1 & !ghost[t].ack[k].inflated
    & ghost[t].gen = generation & live(t)
    & (INFLATE_EARLY
       | (!(exists j: 0..CONTEXTS-1 do j < jobs & job[j].transfer = t end)
          & forall j: packet_t do j = k | !in_network(t, j) end))
  ==>
  begin
    ghost[t].ack[k].inflated := true;
  end;
end;

-- the head of a queue leaves when its completion is done
ruleset q: queue_t do
  rule "leave"
    can_leave(q)
  ==>
  var s: slot_t;
      t: transfer_t;
  begin
    s := queue[q].head;
    t := queue[q].slot[s].transfer;

    -- order
    for u: transfer_t do
      if queue_of(u) = q & u < t then
        assert ghost[u].phase = Retired | ghost[u].phase = Abandoned
          "completion leaves ahead of an earlier post";
      endif;
    endfor;

    ghost[t].phase := Retired;
    forget(t);
    undefine queue[q].slot[s];
    queue[q].slot[s].state := Free;
    queue[q].head := (s + 1) % SLOTS;
    queue[q].occupancy := queue[q].occupancy - 1;
  end;
end;

-- A core reset abandons everything in the core domain and advances the
-- generation. It must not advance onto a generation that acknowledgments
-- still in the network carry.
rule "core reset"
  resets_left > 0 & !network_holds_generation((generation + 1) % GENERATIONS)
==>
begin
  cover network_holds_generation(generation) & resets_left < RESETS "second core reset with old acknowledgments out";
  resets_left := resets_left - 1;
  generation := (generation + 1) % GENERATIONS;
  reset_core();
end;

-- A control reset alone keeps the generation and leaves the core running.
rule "control reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
end;

-- A whole-NIC reset clears the generation, so the network must hold no
-- acknowledgment for this NIC when it is taken.
rule "whole NIC reset"
  resets_left > 0 & network_empty()
==>
begin
  resets_left := resets_left - 1;
  generation := 0;
  reset_core();
end;

-- ownership
invariant "an ID belongs to at most one live transfer"
  forall t: transfer_t do forall u: transfer_t do
    (t != u & live(t) & live(u)) -> ghost[t].id != ghost[u].id end end;

invariant "a live transfer holds its ID in flight"
  forall t: transfer_t do live(t) -> in_flight[ghost[t].id] end;

invariant "a current acknowledgment in the network belongs to a live transfer"
  forall t: transfer_t do forall k: packet_t do
    (in_network(t, k) & ghost[t].gen = generation) -> live(t) end end;

-- deadlock
invariant "a posted transfer can always make progress"
  pending() -> progress();
