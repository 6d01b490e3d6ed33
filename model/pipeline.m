-- Termite-WOC ordering engine and scheduler, cycle by cycle

const
  -- fixes, each false in the earlier version of the design
  SAME_CYCLE_WAKE : true;
  PREFETCH_VALID : true;
  RING_QUEUE_HOLD : true;
  RETIRE_GAP : true;

  -- entry table: the younger of two entry events may wait a cycle (two events
  -- in one bank), and a release is matched on the stream alone
  BANK_CLASH : true;
  RELEASE_BY_STREAM : true;
  -- a release names its stream's head epoch; 1 names the epoch after it, a
  -- wrong broadcast that the release-by-stream check must catch
  RELEASE_SLOT_SHIFT : 0;

  -- signatures: false leaves sig_group or the publish's own bucket out of
  -- sig_old at an ordering point, wrong rules that the same-sector check must
  -- catch
  OLD_TAKES_GROUP : true;
  OLD_TAKES_PUBLISH : true;
  -- true makes a fence stamped at n of 1 or 2 an ordering point, the rule of
  -- release 1.6
  FENCE_ORDER_POINT : false;
  -- true charges every write to the second while the last publish's epoch is
  -- the head (old depth 1), a hit one as HOLDHEAD
  CHARGE_BEHIND_PUBLISH : true;
  -- false stamps as release 1.7: no go2, and a write that is not hit may be
  -- charged early to the second at any old depth
  AFTER_COUNTER : true;
  -- false frees go2 whenever its epoch becomes the second, the first version
  -- of go2, so a parked tail behind a later publish never takes it
  AFTER_REATTACH : true;
  -- false keeps release 1.8's single go2 with its hand-over to the open tail;
  -- AFTER_COUNTER and AFTER_REATTACH only take effect then
  SLOT_COUNTERS : true;

  -- arrival queue and the level at which order_hold is set
  QUEUE_DEPTH : 6;
  HOLD_AT : 1;

  -- sizes
  SAME_MACRO : true;
  EPOCHS : 5;
  ENTRIES : 3;
  BUCKETS : 1;
  WQ_DEPTH : 2;
  MAX_REQUESTS : 4;
  -- top of a parked tail's fence count (255 in the RTL); the default is never
  -- reached
  FENCE_MAX : MAX_REQUESTS;

  -- fabric traffic: a fixed program (see program_kind) or, with PROGRAM 0,
  -- every order of the budgets below
  PROGRAM : 1;
  WRITES_0 : 1;
  PUBLISHES_0 : 0;
  FENCES_0 : 2;
  WRITES_1 : 1;
  PUBLISHES_1 : 0;
  FENCES_1 : 0;

type
  Stream : 0..1;
  Macro : 0..1;
  Lane : 0..1;
  Slot : 0..EPOCHS - 1;
  Depth : 1..EPOCHS;
  OldDepth : 0..EPOCHS - 1;
  Entry : 0..ENTRIES - 1;
  EntryChoice : 0..ENTRIES;
  Bucket : 0..BUCKETS - 1;
  Index : 0..MAX_REQUESTS - 1;
  Count : 0..MAX_REQUESTS;
  EpochNumber : 0..MAX_REQUESTS + EPOCHS;
  QueueIndex : 0..QUEUE_DEPTH - 1;
  QueueCount : 0..QUEUE_DEPTH;
  WqIndex : 0..WQ_DEPTH - 1;
  WqCount : 0..WQ_DEPTH;

  Kind : enum { WRITE, PUBLISH, FENCE };
  EntryState : enum { READY, PARKED, HOLDHEAD, PUBWAIT, PUBOWN, PUBGRANT, PUBREADY };

  -- where each request of the fabric's program is; kept for the checks only
  Progress : enum { OFFERED, IN_PIPE, STAMPED, OWN_REQUESTED, GRANTED, SENT, OBSERVED, COMPLETE };

  Request : record
    stream : Stream;
    index : Index;
    entry : Entry;
  end;

  Event : record
    stream : Stream;
    index : Index;
    entry : Entry;
    slot : Slot;
    state : EntryState;
  end;

  TableEntry : record
    stream : Stream;
    index : Index;
    slot : Slot;
    state : EntryState;
  end;

  RetireBroadcast : record
    stream : Stream;
    head : Slot;
    second_valid : boolean;
    second : Slot;
  end;

  ReleaseBroadcast : record
    stream : Stream;
    slot : Slot;
  end;

  HostMessage : record
    stream : Stream;
    index : Index;
  end;

  EpochRecord : record
    wcount : Count;
    fcount : Count;
    has_pub : boolean;
  end;

  QueuedRecord : record
    stream : Stream;
    slot : Slot;
    epoch : EpochNumber;
    data : EpochRecord;
  end;

  ReadRequest : record
    stream : Stream;
    slot : Slot;
  end;

  ReadData : record
    stream : Stream;
    epoch : EpochNumber;
    data : EpochRecord;
  end;

  StreamState : record
    -- fabric program
    offered : Count;
    writes_left : Count;
    publishes_left : Count;
    fences_left : Count;
    kind : array [Index] of Kind;
    bucket : array [Index] of Bucket;
    progress : array [Index] of Progress;
    epoch : array [Index] of EpochNumber;

    -- ordering engine; the head slot is head_epoch modulo EPOCHS
    head_epoch : EpochNumber;
    depth : Depth;
    go0 : Count;
    go1 : Count;
    go2 : Count;
    go2_valid : boolean;
    go2_slot : Slot;
    gs : array [Slot] of Count;
    counted : array [Slot] of boolean;
    head_fences : Count;
    head_pub : boolean;
    granted : boolean;
    released : boolean;
    second_fences : Count;
    second_pub : boolean;
    next : EpochRecord;
    next_valid : boolean;
    tail : EpochRecord;
    sig_old : array [Bucket] of boolean;
    sig_group : array [Bucket] of boolean;
    old_depth : OldDepth;
    eligible : boolean;
  end;

var
  streams : array [Stream] of StreamState;

  -- ingress
  pending : array [Lane] of Request;
  ingress_out : array [Lane] of Request;
  free : array [Entry] of boolean;
  releasing : array [Entry] of boolean;

  -- ordering engine
  arrival : array [Lane] of Request;
  queue : array [QueueIndex] of Request;
  queue_count : QueueCount;
  order_hold : boolean;
  retire_last : Stream;
  release_last : Stream;
  ring : array [Stream] of array [Slot] of EpochRecord;
  write_queue : array [Macro] of array [WqIndex] of QueuedRecord;
  wq_count : array [Macro] of WqCount;
  read_request : array [Macro] of ReadRequest;
  read_data : array [Macro] of ReadData;

  -- scheduler
  events : array [Lane] of Event;
  retire_bcast : RetireBroadcast;
  release_bcast : ReleaseBroadcast;
  table : array [Entry] of TableEntry;

  -- host port registers
  host_in : array [Lane] of HostMessage;

-- functions

function slot_of(number : EpochNumber) : Slot;
begin
  return number % EPOCHS;
end;

function head_slot(s : Stream) : Slot;
begin
  return slot_of(streams[s].head_epoch);
end;

function macro_of(s : Stream) : Macro;
begin
  return SAME_MACRO ? 0 : s;
end;

function is_write(k : Kind) : boolean;
begin
  return k = WRITE | k = PUBLISH;
end;

function unobserved(p : Progress) : boolean;
begin
  return p = STAMPED | p = OWN_REQUESTED | p = GRANTED | p = SENT;
end;

function ghost_writes(s : Stream; number : EpochNumber) : Count;
var total : Count;
begin
  total := 0;
  for i : Index do
    if i < streams[s].offered then
      if is_write(streams[s].kind[i]) & unobserved(streams[s].progress[i]) then
        if streams[s].epoch[i] = number then
          total := total + 1;
        endif;
      endif;
    endif;
  endfor;
  return total;
end;

function ghost_fences(s : Stream; number : EpochNumber) : Count;
var total : Count;
begin
  total := 0;
  for i : Index do
    if i < streams[s].offered then
      if streams[s].kind[i] = FENCE & streams[s].progress[i] = STAMPED then
        if streams[s].epoch[i] = number then
          total := total + 1;
        endif;
      endif;
    endif;
  endfor;
  return total;
end;

function ghost_pub(s : Stream; number : EpochNumber) : boolean;
begin
  for i : Index do
    if i < streams[s].offered then
      if streams[s].kind[i] = PUBLISH & streams[s].progress[i] != OFFERED & streams[s].progress[i] != IN_PIPE then
        if streams[s].epoch[i] = number then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

-- a GO counter beyond go1 counts the writes of this epoch, and its record
-- counts none
function counted_slot(s : Stream; slot : Slot) : boolean;
begin
  if SLOT_COUNTERS then
    return streams[s].counted[slot];
  endif;
  return streams[s].go2_valid & streams[s].go2_slot = slot;
end;

function in_counter(s : Stream; number : EpochNumber) : boolean;
begin
  return counted_slot(s, slot_of(number));
end;

function tail_slot(s : Stream) : Slot;
begin
  return slot_of(streams[s].head_epoch + streams[s].depth - 1);
end;

function position_of(s : Stream; slot : Slot) : Slot;
begin
  return (slot + EPOCHS - head_slot(s)) % EPOCHS;
end;

function go2_position(s : Stream) : Slot;
begin
  return position_of(s, streams[s].go2_slot);
end;

-- go2 lies no later than the epoch after the last publish, or beyond it only
-- past tails that a full fence count closed
function go2_placed(s : Stream) : boolean;
begin
  alias t : streams[s] do
    for p : Slot do
      if p >= t.old_depth & p < go2_position(s) then
        if ghost_fences(s, t.head_epoch + p) != FENCE_MAX | ghost_pub(s, t.head_epoch + p) then
          return false;
        endif;
      endif;
    endfor;
  endalias;
  return true;
end;

function record_writes(s : Stream; number : EpochNumber) : Count;
begin
  return in_counter(s, number) ? 0 : ghost_writes(s, number);
end;

function record_matches(s : Stream; number : EpochNumber; r : EpochRecord) : boolean;
begin
  return r.wcount = record_writes(s, number)
       & r.fcount = ghost_fences(s, number)
       & r.has_pub = ghost_pub(s, number);
end;

function is_stamped(p : Progress) : boolean;
begin
  return p != OFFERED & p != IN_PIPE;
end;

-- A stamped publish of the stream lies between its requests i and j. Only
-- publishes order same-sector writes, and a publish counts as the last request
-- of its order group, so i itself may be the publish.
function publish_between(s : Stream; i : Index; j : Count) : boolean;
begin
  for k : Index do
    if k >= i & k < j then
      if streams[s].kind[k] = PUBLISH & is_stamped(streams[s].progress[k]) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- a publish before request j whose epoch has not retired
function publish_unretired(s : Stream; j : Index) : boolean;
begin
  for k : Index do
    if k < j then
      if streams[s].kind[k] = PUBLISH & is_stamped(streams[s].progress[k]) then
        if streams[s].epoch[k] >= streams[s].head_epoch then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function in_host(s : Stream; i : Index) : boolean;
begin
  for k : Lane do
    if !isundefined(host_in[k].stream) then
      if host_in[k].stream = s & host_in[k].index = i then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function observed_by_host(s : Stream; i : Index) : boolean;
begin
  return streams[s].progress[i] = OBSERVED | (streams[s].progress[i] = SENT & in_host(s, i));
end;

-- A write may reach the link only once every earlier write of its sector
-- across a publish has been observed, because the link and the host may
-- reorder whatever is in flight. Each bucket stands for one sector.
function sector_order_kept(s : Stream) : boolean;
begin
  alias t : streams[s] do
    for j : Index do
      if j < t.offered then
        if is_write(t.kind[j]) & (t.progress[j] = SENT | t.progress[j] = OBSERVED) then
          for i : Index do
            if i < j then
              if is_write(t.kind[i]) then
                if t.bucket[i] = t.bucket[j] & publish_between(s, i, j) & !observed_by_host(s, i) then
                  return false;
                endif;
              endif;
            endif;
          endfor;
        endif;
      endif;
    endfor;
  endalias;
  return true;
end;

-- a write reaches the host ahead of an older write of its sector and order
-- group that the engine put into an earlier epoch
function overtakes_in_group(s : Stream; j : Index) : boolean;
begin
  alias t : streams[s] do
    for i : Index do
      if i < j then
        if is_write(t.kind[i]) & is_write(t.kind[j]) then
          if t.bucket[i] = t.bucket[j] & !publish_between(s, i, j) & t.epoch[i] < t.epoch[j] & !observed_by_host(s, i) then
            return true;
          endif;
        endif;
      endif;
    endfor;
  endalias;
  return false;
end;

function old_writes_within_depth(s : Stream) : boolean;
begin
  alias t : streams[s] do
    for i : Index do
      if i < t.offered then
        if is_write(t.kind[i]) & unobserved(t.progress[i]) then
          if publish_between(s, i, t.offered) & t.epoch[i] >= t.head_epoch + t.old_depth then
            return false;
          endif;
        endif;
      endif;
    endfor;
  endalias;
  return true;
end;

-- a relaxed write is never counted in the epoch of an earlier publish or
-- in one before it
function writes_behind_publishes(s : Stream) : boolean;
begin
  alias t : streams[s] do
    for j : Index do
      if j < t.offered then
        if t.kind[j] = WRITE & is_stamped(t.progress[j]) then
          for k : Index do
            if k < j then
              if t.kind[k] = PUBLISH & t.epoch[j] <= t.epoch[k] then
                return false;
              endif;
            endif;
          endfor;
        endif;
      endif;
    endfor;
  endalias;
  return true;
end;

-- a write after the last publish waits in PARKED while the old depth is 2
-- or more
function parked_behind_publish(s : Stream) : boolean;
begin
  for k : Lane do
    if !isundefined(events[k].entry) then
      if events[k].stream = s & events[k].state = PARKED & !publish_between(s, events[k].index, streams[s].offered) then
        return true;
      endif;
    endif;
  endfor;
  for x : Entry do
    if !isundefined(table[x].state) then
      if table[x].stream = s & table[x].state = PARKED & !publish_between(s, table[x].index, streams[s].offered) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function event_for(e : Entry) : 0..2;
begin
  for k : Lane do
    if !isundefined(events[k].entry) then
      if events[k].entry = e then
        return k;
      endif;
    endif;
  endfor;
  return 2;
end;

function pickable(e : Entry) : boolean;
var k : 0..2;
var st : EntryState;
begin
  k := event_for(e);
  if k < 2 then
    st := events[k].state;
  elsif !isundefined(table[e].state) then
    st := table[e].state;
  else
    return false;
  endif;
  return st = READY | st = PUBOWN | st = PUBREADY;
end;

-- the request that stamping lane c takes first, undefined when there is none
function lane_request(c : Lane) : Request;
var r : Request;
var position : 0..QUEUE_DEPTH + 2;
begin
  undefine r;
  position := 0;
  for q : QueueIndex do
    if q < queue_count then
      if position = c then
        r := queue[q];
      endif;
      position := position + 1;
    endif;
  endfor;
  for k : Lane do
    if !isundefined(arrival[k].stream) then
      if position = c then
        r := arrival[k];
      endif;
      position := position + 1;
    endif;
  endfor;
  return r;
end;

-- The parked flag of a lane matters only to a relaxed write that can be
-- stamped at n of 3 or more (lane 1 can see n rise by one), with go2 or slot
-- counters only at an old depth of 0 (lane 0 can raise it but never lower it),
-- with slot counters also only to an uncounted tail (lane 0 never opens an
-- uncounted tail behind a counted one), and the bank clash only to two events.
-- Both values give the same edge everywhere else, so the clock rule offers
-- only one of them there. This saves work in the liveness proof and leaves
-- the reachable states as they are.
function flag_matters(c : Lane) : boolean;
var r : Request;
begin
  r := lane_request(c);
  if isundefined(r.stream) then
    return false;
  endif;
  return streams[r.stream].kind[r.index] = WRITE & streams[r.stream].depth + c >= 3
         & (AFTER_COUNTER -> streams[r.stream].old_depth = 0)
         & (AFTER_COUNTER & SLOT_COUNTERS -> !streams[r.stream].counted[tail_slot(r.stream)]);
end;

function clash_possible() : boolean;
var r0 : Request;
var r1 : Request;
begin
  r0 := lane_request(0);
  r1 := lane_request(1);
  if isundefined(r0.stream) | isundefined(r1.stream) then
    return false;
  endif;
  return streams[r0.stream].kind[r0.index] != FENCE & streams[r1.stream].kind[r1.index] != FENCE;
end;

-- retirement broadcast applied to one entry
function woken(st : EntryState; s : Stream; slot : Slot) : EntryState;
begin
  if isundefined(retire_bcast.stream) then
    return st;
  endif;
  if retire_bcast.stream != s then
    return st;
  endif;
  if st = PARKED & (slot = retire_bcast.head | (retire_bcast.second_valid & slot = retire_bcast.second)) then
    return READY;
  endif;
  if st = HOLDHEAD & slot = retire_bcast.head then
    return READY;
  endif;
  if st = PUBWAIT & slot = retire_bcast.head then
    return PUBOWN;
  endif;
  return st;
end;

-- release broadcast applied to one entry
function released_state(st : EntryState; s : Stream; slot : Slot) : EntryState;
begin
  if isundefined(release_bcast.stream) then
    return st;
  endif;
  -- The broadcast's slot stays in the model to check that the stream alone
  -- names the same publish.
  if RELEASE_BY_STREAM & release_bcast.stream = s & (st = PUBOWN | st = PUBGRANT) then
    assert release_bcast.slot = slot "release by stream reached a publish of another epoch";
  endif;
  if release_bcast.stream = s & (RELEASE_BY_STREAM | release_bcast.slot = slot) then
    assert st != PUBOWN "release reached a publish that has not asked for ownership";
    if st = PUBGRANT then
      return PUBREADY;
    endif;
  endif;
  return st;
end;

-- The fixed programs, one per check. Fences carry no bucket.
--   1  stream 0: F F W      stream 1: W
--   2  stream 0: F F P P    stream 1: F F P P
--   3  stream 0: F W F      stream 1: W
--   4  stream 0: W F F P P P  stream 1: F F F F
--   5  stream 0: W F F F W F F F  stream 1: W
--   6  stream 0: W F F F F F  stream 1: F F P P
--   7  program 4 without stream 0's last publish: stream 0: W F F P P  stream 1: F F F F
function program_length(s : Stream) : Count;
begin
  switch PROGRAM
    case 1: return s = 0 ? 3 : 1;
    case 2: return 4;
    case 3: return s = 0 ? 3 : 1;
    case 4: return s = 0 ? 6 : 4;
    case 5: return s = 0 ? 8 : 1;
    case 6: return s = 0 ? 6 : 4;
    case 7: return s = 0 ? 5 : 4;
  endswitch;
  return 0;
end;

function program_kind(s : Stream; i : Index) : Kind;
begin
  switch PROGRAM
    case 1: return (s = 0 & i < 2) ? FENCE : WRITE;
    case 2: return i < 2 ? FENCE : PUBLISH;
    case 3: return (s = 0 & i != 1) ? FENCE : WRITE;
    case 4, 7:
      if s = 1 then
        return FENCE;
      endif;
      return i = 0 ? WRITE : (i < 3 ? FENCE : PUBLISH);
    case 5: return (s = 1 | i = 0 | i = 4) ? WRITE : FENCE;
    case 6:
      if s = 1 then
        return i < 2 ? FENCE : PUBLISH;
      endif;
      return i = 0 ? WRITE : FENCE;
  endswitch;
  return WRITE;
end;

-- At an ordering point sig_old takes the order group, and the old depth
-- becomes the new tail's position, which is n before the request.
procedure order_point(s : Stream);
begin
  alias t : streams[s] do
    for b : Bucket do
      if OLD_TAKES_GROUP & t.sig_group[b] then
        t.sig_old[b] := true;
      endif;
      t.sig_group[b] := false;
    endfor;
    t.old_depth := t.depth;
  endalias;
end;

function finished() : boolean;
begin
  for s : Stream do
    alias t : streams[s] do
      if PROGRAM = 0 & t.writes_left + t.publishes_left + t.fences_left > 0 then
        return false;
      endif;
      if PROGRAM != 0 & t.offered < program_length(s) then
        return false;
      endif;
      for i : Index do
        if i < t.offered then
          if t.progress[i] != OBSERVED & t.progress[i] != COMPLETE then
            return false;
          endif;
        endif;
      endfor;
    endalias;
  endfor;
  return true;
end;

procedure clear_stream(s : Stream);
begin
  alias t : streams[s] do
    t.offered := 0;
    t.writes_left := s = 0 ? WRITES_0 : WRITES_1;
    t.publishes_left := s = 0 ? PUBLISHES_0 : PUBLISHES_1;
    t.fences_left := s = 0 ? FENCES_0 : FENCES_1;
    undefine t.kind;
    undefine t.bucket;
    undefine t.progress;
    undefine t.epoch;
    t.head_epoch := 0;
    t.depth := 1;
    t.go0 := 0;
    t.go1 := 0;
    t.go2 := 0;
    t.go2_valid := false;
    undefine t.go2_slot;
    for e : Slot do
      t.gs[e] := 0;
      t.counted[e] := false;
    endfor;
    t.head_fences := 0;
    t.head_pub := false;
    t.granted := false;
    t.released := false;
    undefine t.second_fences;
    undefine t.second_pub;
    undefine t.next;
    t.next_valid := false;
    undefine t.tail;
    for b : Bucket do
      t.sig_old[b] := false;
      t.sig_group[b] := false;
    endfor;
    t.old_depth := 0;
    t.eligible := false;
  endalias;
end;

startstate "reset"
begin
  for s : Stream do
    clear_stream(s);
  endfor;
  undefine pending;
  undefine ingress_out;
  for e : Entry do
    free[e] := true;
    releasing[e] := false;
  endfor;
  undefine arrival;
  undefine queue;
  queue_count := 0;
  order_hold := false;
  retire_last := 1;
  release_last := 1;
  undefine ring;
  undefine write_queue;
  for m : Macro do
    wq_count[m] := 0;
  endfor;
  undefine read_request;
  undefine read_data;
  undefine events;
  undefine retire_bcast;
  undefine release_bcast;
  undefine table;
  undefine host_in;
end;

-- Fabric: the next request of a stream joins the ingress queue

ruleset s : Stream; k : Kind; b : Bucket do
  rule "fabric request"
    (isundefined(pending[0].stream) | isundefined(pending[1].stream))
    & (PROGRAM = 0 -> ((k = WRITE -> streams[s].writes_left > 0)
                       & (k = PUBLISH -> streams[s].publishes_left > 0)
                       & (k = FENCE -> streams[s].fences_left > 0)))
    & (PROGRAM != 0 -> (streams[s].offered < program_length(s) & k = program_kind(s, streams[s].offered)))
    & (k = FENCE -> b = 0)
  ==>
  var lane : Lane;
  begin
    lane := isundefined(pending[0].stream) ? 0 : 1;
    alias t : streams[s] do
      t.kind[t.offered] := k;
      if k != FENCE then
        t.bucket[t.offered] := b;
      endif;
      t.progress[t.offered] := OFFERED;
      pending[lane].stream := s;
      pending[lane].index := t.offered;
      t.offered := t.offered + 1;
      if PROGRAM = 0 then
        if k = WRITE then
          t.writes_left := t.writes_left - 1;
        elsif k = PUBLISH then
          t.publishes_left := t.publishes_left - 1;
        else
          t.fences_left := t.fences_left - 1;
        endif;
      endif;
    endalias;
  end;
endruleset;

-- Host: a GO or a grant goes into a host port register for the next edge.
-- GO latency is free here, so it covers any link and host delay.

ruleset k : Lane; s : Stream; i : Index do
  rule "host message"
    isundefined(host_in[k].stream)
    & (k = 1 -> !isundefined(host_in[0].stream))
    & i < streams[s].offered
    & (streams[s].progress[i] = SENT | streams[s].progress[i] = OWN_REQUESTED)
    & !in_host(s, i)
  ==>
  begin
    cover "write overtakes an older epoch of its order group" streams[s].progress[i] = SENT & overtakes_in_group(s, i);
    host_in[k].stream := s;
    host_in[k].index := i;
  end;
endruleset;

-- One clock edge. The picks stand for the scheduler's choice under any
-- credit and bank-reservation pattern, and the parked flags for any count of
-- parked entries in the writes' banks.

ruleset pick0 : EntryChoice; pick1 : EntryChoice; flag0 : boolean; flag1 : boolean; clash : boolean do
  rule "clock"
    (clash -> BANK_CLASH & clash_possible())
    & (flag0 -> flag_matters(0))
    & (flag1 -> flag_matters(1))
    & (pick0 = ENTRIES -> pick1 = ENTRIES)
    & (pick0 != ENTRIES -> pickable(pick0))
    & (pick1 != ENTRIES -> pick1 > pick0 & pickable(pick1))
  ==>
  var start : array [Stream] of StreamState;
  var candidates : array [0..QUEUE_DEPTH + 1] of Request;
  var candidate_count : 0..QUEUE_DEPTH + 2;
  var stamped : 0..2;
  var held : boolean;
  var closing : array [Stream] of boolean;
  var new_events : array [Lane] of Event;
  var new_records : array [Lane] of QueuedRecord;
  var new_record_count : 0..2;
  var retiring : 0..2;
  var releasing_stream : 0..2;
  var new_retire : RetireBroadcast;
  var new_release : ReleaseBroadcast;
  var new_read : array [Macro] of ReadRequest;
  var read_busy : array [Macro] of boolean;
  var picked : array [Entry] of boolean;
  var row : array [Lane] of Request;
  var taken : 0..2;
  var allocated : array [Entry] of boolean;
  var e : Entry;
  var found : boolean;
  var st : EntryState;
  var flag : boolean;
  var hit : boolean;
  var counted : boolean;
  var s : Stream;
  var i : Index;
  var slot : Slot;
  var room : 0..WQ_DEPTH;
  var m : Macro;
  var number : EpochNumber;
  begin
    start := streams;

    ---------------------------------------------------------------- scheduler

    for x : Entry do
      picked[x] := (pick0 = x) | (pick1 = x);
    endfor;

    -- table entries take the broadcasts that arrived this cycle
    for x : Entry do
      if !isundefined(table[x].state) & event_for(x) = 2 then
        alias r : table[x] do
          st := r.state;
          if picked[x] then
            if st = READY | st = PUBREADY then
              if st = PUBREADY then
                for j : Index do
                  if j < r.index & is_write(streams[r.stream].kind[j]) then
                    assert streams[r.stream].progress[j] = OBSERVED "publish sent before an earlier write was observed";
                  endif;
                endfor;
                assert streams[r.stream].progress[r.index] = GRANTED "publish sent without its grant";
              endif;
              streams[r.stream].progress[r.index] := SENT;
              undefine table[x];
            else
              streams[r.stream].progress[r.index] := OWN_REQUESTED;
              r.state := PUBGRANT;
            endif;
          else
            r.state := released_state(woken(st, r.stream, r.slot), r.stream, r.slot);
          endif;
        endalias;
      endif;
    endfor;

    -- arriving events are written into the table
    for k : Lane do
      if !isundefined(events[k].entry) then
        alias v : events[k] do
          e := v.entry;
          st := v.state;
          assert isundefined(table[e].state) "event for an entry that is in use";
          if picked[e] then
            if st = READY then
              streams[v.stream].progress[v.index] := SENT;
            else
              assert st = PUBOWN "bypass pick of an event that is not eligible";
              streams[v.stream].progress[v.index] := OWN_REQUESTED;
              table[e].stream := v.stream;
              table[e].index := v.index;
              table[e].slot := v.slot;
              table[e].state := PUBGRANT;
            endif;
          else
            table[e].stream := v.stream;
            table[e].index := v.index;
            table[e].slot := v.slot;
            if !isundefined(retire_bcast.stream) then
              if retire_bcast.stream = v.stream & retire_bcast.second != slot_of(retire_bcast.head + 1) then
                cover "parked event meets the broadcast that gives go2 its tail" st = PARKED & v.slot = retire_bcast.second;
              endif;
            endif;
            if SAME_CYCLE_WAKE then
              table[e].state := released_state(woken(st, v.stream, v.slot), v.stream, v.slot);
            else
              table[e].state := st;
            endif;
          endif;
        endalias;
      endif;
    endfor;

    ---------------------------------------------------------------- stamping

    candidate_count := 0;
    for q : QueueIndex do
      if q < queue_count then
        candidates[candidate_count] := queue[q];
        candidate_count := candidate_count + 1;
      endif;
    endfor;
    for k : Lane do
      if !isundefined(arrival[k].stream) then
        candidates[candidate_count] := arrival[k];
        candidate_count := candidate_count + 1;
      endif;
    endfor;

    stamped := 0;
    held := false;
    new_record_count := 0;
    undefine new_events;
    undefine new_records;
    for x : Stream do
      closing[x] := false;
    endfor;

    -- Two entry events may share a bank, and then the younger waits as if held.
    for c : 0..1 do
      if c = 1 & !held & clash & candidate_count >= 2
         & streams[candidates[0].stream].kind[candidates[0].index] != FENCE
         & streams[candidates[1].stream].kind[candidates[1].index] != FENCE then
        cover "younger event waits for its bank" true;
        held := true;
      endif;
      if !held & c < candidate_count then
        s := candidates[c].stream;
        i := candidates[c].index;
        flag := c = 0 ? flag0 : flag1;
        alias t : streams[s] do
          slot := slot_of(t.head_epoch + t.depth - 1);

          -- ring write queue room, both lanes counted
          m := macro_of(s);
          room := WQ_DEPTH - wq_count[m];
          if new_record_count > 0 & room > 0 then
            if macro_of(new_records[0].stream) = m then
              room := room - 1;
            endif;
          endif;

          if t.kind[i] = WRITE then
            alias b : t.bucket[i] do
              hit := t.sig_old[b];
              assert !hit | publish_unretired(s, i) "hit write with no unretired publish before it";
              if t.depth = 1 then
                t.go0 := t.go0 + 1;
                t.epoch[i] := t.head_epoch;
                st := READY;
              elsif t.depth = 2 then
                t.go1 := t.go1 + 1;
                t.epoch[i] := t.head_epoch + 1;
                st := hit ? HOLDHEAD : READY;
              elsif AFTER_COUNTER & counted_slot(s, slot) then
                if SLOT_COUNTERS then
                  cover "write counted in a slot counter" true;
                  cover "hit write counted in a slot counter" hit;
                  cover "write counted in a slot counter at an old depth of 0 or 1" t.old_depth <= 1;
                  t.gs[slot] := t.gs[slot] + 1;
                else
                  cover "write counted in go2" true;
                  cover "hit write counted in go2" hit;
                  t.go2 := t.go2 + 1;
                endif;
                t.epoch[i] := t.head_epoch + t.depth - 1;
                st := hit ? HOLDHEAD : READY;
              elsif CHARGE_BEHIND_PUBLISH & t.old_depth = 1 then
                cover "write charged to the second behind its publish" true;
                cover "hit write charged to the second behind its publish" hit;
                t.go1 := t.go1 + 1;
                t.epoch[i] := t.head_epoch + 1;
                st := hit ? HOLDHEAD : READY;
              elsif !hit & (flag | t.depth = EPOCHS) & (AFTER_COUNTER -> t.old_depth = 0) then
                cover "write charged early" true;
                cover "write charged early behind its own order group" t.sig_group[b];
                t.go1 := t.go1 + 1;
                t.epoch[i] := t.head_epoch + 1;
                st := READY;
              else
                cover "write parked behind a publish" !hit & t.old_depth >= 2;
                t.tail.wcount := t.tail.wcount + 1;
                t.epoch[i] := t.head_epoch + t.depth - 1;
                st := hit ? HOLDHEAD : PARKED;
              endif;
              t.sig_group[b] := true;
              cover "write waits for the head" st = HOLDHEAD;
            endalias;

          elsif t.kind[i] = PUBLISH then
            if t.depth = EPOCHS then
              held := true;
            elsif t.depth >= 4 & room = 0 & RING_QUEUE_HOLD then
              cover "publish held by a full ring write queue" true;
              held := true;
            else
              t.epoch[i] := t.head_epoch + t.depth - 1;
              closing[s] := true;
              order_point(s);
              if OLD_TAKES_PUBLISH then
                t.sig_old[t.bucket[i]] := true;
              endif;
              counted := AFTER_COUNTER & counted_slot(s, slot);
              if t.depth = 1 then
                t.go0 := t.go0 + 1;
                t.head_pub := true;
                t.second_fences := 0;
                t.second_pub := false;
                st := PUBOWN;
              elsif t.depth = 2 then
                t.go1 := t.go1 + 1;
                t.second_pub := true;
                st := PUBWAIT;
              elsif t.depth = 3 then
                t.next.wcount := counted ? t.tail.wcount : t.tail.wcount + 1;
                t.next.fcount := t.tail.fcount;
                t.next.has_pub := true;
                t.next_valid := true;
                st := PUBWAIT;
              else
                new_records[new_record_count].stream := s;
                new_records[new_record_count].slot := slot;
                new_records[new_record_count].epoch := t.head_epoch + t.depth - 1;
                new_records[new_record_count].data.wcount := counted ? t.tail.wcount : t.tail.wcount + 1;
                new_records[new_record_count].data.fcount := t.tail.fcount;
                new_records[new_record_count].data.has_pub := true;
                new_record_count := new_record_count + 1;
                st := PUBWAIT;
              endif;
              if counted & SLOT_COUNTERS then
                cover "publish counted in a slot counter" true;
                t.gs[slot] := t.gs[slot] + 1;
              elsif counted then
                cover "publish counted in go2" true;
                t.go2 := t.go2 + 1;
              endif;
              t.depth := t.depth + 1;
              if t.depth >= 3 then
                t.tail.wcount := 0;
                t.tail.fcount := 0;
                t.tail.has_pub := false;
              endif;

              -- counter for the new tail
              if AFTER_COUNTER & SLOT_COUNTERS & t.depth >= 3 then
                cover "publish opens a counted tail behind a counted epoch" counted;
                t.counted[tail_slot(s)] := true;
                t.gs[tail_slot(s)] := 0;
              elsif AFTER_COUNTER & t.depth >= 3 then
                cover "tail opened by a publish without go2" t.go2_valid;
                if !t.go2_valid then
                  t.go2_valid := true;
                  t.go2_slot := slot_of(t.head_epoch + t.depth - 1);
                  t.go2 := 0;
                endif;
              endif;
            endif;

          else
            if t.depth <= 2 then
              t.epoch[i] := t.head_epoch + t.depth - 1;
              if FENCE_ORDER_POINT then
                order_point(s);
              endif;
            endif;
            if t.depth = 1 then
              t.head_fences := t.head_fences + 1;
              t.second_fences := 0;
              t.second_pub := false;
              t.depth := 2;
              closing[s] := true;
            elsif t.depth = 2 then
              t.second_fences := t.second_fences + 1;
              t.depth := 3;
              t.tail.wcount := 0;
              t.tail.fcount := 0;
              t.tail.has_pub := false;
              t.counted[tail_slot(s)] := false;
              closing[s] := true;
            elsif t.tail.fcount < FENCE_MAX then
              cover "fence joins a parked tail" true;
              t.epoch[i] := t.head_epoch + t.depth - 1;
              t.tail.fcount := t.tail.fcount + 1;
            elsif t.depth = EPOCHS then
              cover "fence with a full count held in the last epoch" true;
              held := true;
            elsif t.depth >= 4 & room = 0 & RING_QUEUE_HOLD then
              cover "fence held by a full ring write queue" true;
              held := true;
            else
              -- The tail's fence count is full, so the tail closes without the
              -- fence and the fence is the first request of the next tail.
              closing[s] := true;
              if t.depth = 3 then
                cover "full fence count closes the tail into the next record" true;
                t.next := t.tail;
                t.next_valid := true;
              else
                cover "full fence count closes the tail into the ring" true;
                new_records[new_record_count].stream := s;
                new_records[new_record_count].slot := slot;
                new_records[new_record_count].epoch := t.head_epoch + t.depth - 1;
                new_records[new_record_count].data := t.tail;
                new_record_count := new_record_count + 1;
              endif;
              t.depth := t.depth + 1;
              t.epoch[i] := t.head_epoch + t.depth - 1;
              t.tail.wcount := 0;
              t.tail.fcount := 1;
              t.tail.has_pub := false;

              -- a counted tail passes its counted bit on to the next
              if SLOT_COUNTERS then
                cover "full fence count opens a counted tail" t.counted[slot];
                t.counted[tail_slot(s)] := t.counted[slot];
                t.gs[tail_slot(s)] := 0;
              endif;
            endif;
          endif;

          if !held then
            t.progress[i] := STAMPED;
            if t.kind[i] != FENCE then
              new_events[stamped].stream := s;
              new_events[stamped].index := i;
              new_events[stamped].entry := candidates[c].entry;
              new_events[stamped].slot := slot_of(t.epoch[i]);
              new_events[stamped].state := st;
              cover "write stamped parked" st = PARKED;
            endif;
            stamped := stamped + 1;
          endif;
        endalias;
      endif;
    endfor;

    -- whatever was not stamped stays queued, in order
    if candidate_count - stamped > QUEUE_DEPTH then
      error "arrival queue overflow";
    endif;
    undefine queue;
    for c : 0..QUEUE_DEPTH + 1 do
      if c >= stamped & c < candidate_count then
        queue[c - stamped] := candidates[c];
      endif;
    endfor;
    queue_count := candidate_count - stamped;
    cover "order_hold set" queue_count >= HOLD_AT;

    ---------------------------------------------------------------- GO loop

    for k : Lane do
      if !isundefined(host_in[k].stream) then
        s := host_in[k].stream;
        i := host_in[k].index;
        alias t : streams[s] do
          if t.progress[i] = SENT then
            slot := slot_of(t.epoch[i]);
            if slot = head_slot(s) then
              assert t.go0 > 0 "GO for the head with a zero count";
              t.go0 := t.go0 - 1;
            elsif start[s].depth >= 2 & slot = slot_of(t.head_epoch + 1) then
              assert t.go1 > 0 "GO for the second epoch with a zero count";
              t.go1 := t.go1 - 1;
            elsif SLOT_COUNTERS & t.counted[slot] then
              assert t.gs[slot] > 0 "GO for a slot counter with a zero count";
              t.gs[slot] := t.gs[slot] - 1;
            elsif !SLOT_COUNTERS & t.go2_valid & slot = t.go2_slot then
              assert t.go2 > 0 "GO for go2 with a zero count";
              t.go2 := t.go2 - 1;
            else
              error "GO for an epoch without a GO counter";
            endif;
            t.progress[i] := OBSERVED;
          else
            assert slot_of(t.epoch[i]) = head_slot(s) & t.head_pub & !t.granted "grant that no publish waits for";
            t.granted := true;
            t.progress[i] := GRANTED;
          endif;
        endalias;
      endif;
    endfor;

    ---------------------------------------------------------------- retirement

    -- A stream is skipped in a cycle in which one of its closing requests is
    -- stamped, because the closing would land in a position that the shift
    -- moves.
    retiring := 2;
    for n : 1..2 do
      s := (retire_last + n) % 2;
      if retiring = 2 & start[s].eligible & !closing[s] then
        retiring := s;
      endif;
      cover "retirement skipped for a closing stamp" start[s].eligible & closing[s];
    endfor;

    undefine new_retire;
    undefine new_read;
    if retiring < 2 then
      s := retiring;
      retire_last := s;
      alias t : streams[s] do
        assert t.depth >= 2 "retired an open head";
        assert t.go0 = 0 "retired a head with writes in flight";
        assert ghost_writes(s, t.head_epoch) = 0 "retired a head whose count missed a write";
        assert t.head_pub -> t.released "retired a publish that was not released";

        -- fence completions
        for i2 : Index do
          if i2 < t.offered then
            if t.kind[i2] = FENCE & t.progress[i2] = STAMPED & t.epoch[i2] = t.head_epoch then
              for j : Index do
                if j < i2 & is_write(t.kind[j]) then
                  assert t.progress[j] = OBSERVED "fence completed before an earlier write was observed";
                endif;
              endfor;
              t.progress[i2] := COMPLETE;
            endif;
          endif;
        endfor;

        -- shift
        t.head_fences := t.second_fences;
        t.head_pub := t.second_pub;
        t.granted := false;
        t.released := false;
        t.go0 := t.go1;
        number := t.head_epoch + 1;
        t.head_epoch := number;
        t.depth := t.depth - 1;
        if t.old_depth > 0 then
          t.old_depth := t.old_depth - 1;
        endif;
        if t.old_depth = 0 then
          for b : Bucket do
            t.sig_old[b] := false;
          endfor;
        endif;

        if t.depth = 1 then
          t.go1 := 0;
          undefine t.second_fences;
          undefine t.second_pub;
        elsif t.depth = 2 then
          -- the parked tail becomes the second epoch
          t.go1 := t.tail.wcount;
          t.second_fences := t.tail.fcount;
          t.second_pub := false;
          undefine t.tail;
          if t.second_fences > 0 then
            cover "tail with fences closes on activation" true;
            t.depth := 3;
            t.tail.wcount := 0;
            t.tail.fcount := 0;
            t.tail.has_pub := false;
            t.counted[slot_of(number + 2)] := false;
          endif;
        else
          if PREFETCH_VALID then
            assert t.next_valid "retirement used a prefetched record that had not returned";
          endif;
          assert !isundefined(t.next.wcount) "retirement found no record for the new second epoch";
          assert record_matches(s, number + 1, t.next) "prefetched record does not match the epoch it stands for";
          t.go1 := t.next.wcount;
          t.second_fences := t.next.fcount;
          t.second_pub := t.next.has_pub;
          t.next_valid := false;
          if PREFETCH_VALID then
            undefine t.next;
          endif;
          if t.depth >= 4 then
            -- the new position 2 is closed, so its record comes from the ring
            cover "prefetch read issued" true;
            new_read[macro_of(s)].stream := s;
            new_read[macro_of(s)].slot := slot_of(number + 2);
          endif;
        endif;

        new_retire.stream := s;
        new_retire.head := slot_of(number);
        new_retire.second_valid := t.depth >= 2;
        new_retire.second := slot_of(number + 1);

        -- slot counter activation
        if SLOT_COUNTERS & t.depth >= 2 then
          if t.counted[slot_of(number + 1)] then
            cover "slot counter moves into go1" true;
            cover "slot counter moves into go1 behind a counted epoch" t.counted[slot_of(number + 2)];
            t.go1 := t.gs[slot_of(number + 1)];
            t.gs[slot_of(number + 1)] := 0;
            t.counted[slot_of(number + 1)] := false;
          endif;
        endif;

        -- go2 activation
        if !SLOT_COUNTERS & t.go2_valid & t.depth >= 2 then
          if t.go2_slot = slot_of(number + 1) then
            cover "go2 moves into go1" true;
            t.go1 := t.go2;
            if AFTER_REATTACH & t.old_depth >= 2 then
              -- A later publish's tail is parked, so go2 takes it with its
              -- parked writes. The broadcast names the tail in place of the
              -- new second, which was go2's epoch and holds no parked write.
              cover "go2 moves on to the parked tail" true;
              cover "go2 takes parked writes" t.tail.wcount > 0;
              t.go2 := t.tail.wcount;
              t.go2_slot := slot_of(number + t.depth - 1);
              t.tail.wcount := 0;
              new_retire.second := t.go2_slot;
            else
              t.go2 := 0;
              t.go2_valid := false;
              undefine t.go2_slot;
            endif;
          endif;
        endif;
      endalias;
    endif;

    ---------------------------------------------------------------- release

    releasing_stream := 2;
    for n : 1..2 do
      s := (release_last + n) % 2;
      if releasing_stream = 2 & start[s].head_pub & start[s].granted & !start[s].released & start[s].go0 = 1 then
        releasing_stream := s;
      endif;
    endfor;
    undefine new_release;
    if releasing_stream < 2 then
      s := releasing_stream;
      release_last := s;
      streams[s].released := true;
      new_release.stream := s;
      new_release.slot := slot_of(start[s].head_epoch + RELEASE_SLOT_SHIFT);
    endif;

    ---------------------------------------------------------------- ring

    for mm : Macro do
      read_busy[mm] := !isundefined(read_request[mm].stream);
    endfor;

    -- read data of the last cycle lands in the next record
    for mm : Macro do
      if !isundefined(read_data[mm].stream) then
        alias r : read_data[mm] do
          alias t : streams[r.stream] do
            assert !t.next_valid "prefetch landed on a valid record";
            assert r.epoch = t.head_epoch + 2 "prefetch landed after its epoch moved";
            assert !isundefined(r.data.wcount) "ring record lost";
            assert record_matches(r.stream, r.epoch, r.data) "ring record does not match the epoch it stands for";
            t.next := r.data;
            t.next_valid := true;
          endalias;
        endalias;
      endif;
    endfor;
    undefine read_data;

    -- reads take the macro this cycle and see the queued writes first
    for mm : Macro do
      if read_busy[mm] then
        alias q : read_request[mm] do
          read_data[mm].stream := q.stream;
          read_data[mm].epoch := streams[q.stream].head_epoch + 2;
          found := false;
          for w : WqIndex do
            if w < wq_count[mm] then
              if write_queue[mm][w].stream = q.stream & write_queue[mm][w].slot = q.slot then
                cover "prefetch forwarded from the write queue" true;
                read_data[mm].data := write_queue[mm][w].data;
                found := true;
              endif;
            endif;
          endfor;
          if !found & !isundefined(ring[q.stream][q.slot].wcount) then
            read_data[mm].data := ring[q.stream][q.slot];
          endif;
          undefine ring[q.stream][q.slot];
        endalias;
      endif;
    endfor;
    undefine read_request;
    read_request := new_read;

    -- A queued record whose epoch has already been read is written and then
    -- dropped from the model, since nothing reads it again.
    for mm : Macro do
      if !read_busy[mm] & wq_count[mm] > 0 then
        alias w : write_queue[mm][0] do
          if w.epoch > start[w.stream].head_epoch + 2 then
            ring[w.stream][w.slot] := w.data;
          endif;
        endalias;
        for x : WqIndex do
          if x + 1 < wq_count[mm] then
            write_queue[mm][x] := write_queue[mm][x + 1];
          endif;
        endfor;
        undefine write_queue[mm][wq_count[mm] - 1];
        wq_count[mm] := wq_count[mm] - 1;
      endif;
    endfor;

    for k : Lane do
      if k < new_record_count then
        m := macro_of(new_records[k].stream);
        if wq_count[m] < WQ_DEPTH then
          write_queue[m][wq_count[m]] := new_records[k];
          wq_count[m] := wq_count[m] + 1;
          cover "ring write queue full" wq_count[m] = WQ_DEPTH;
        else
          -- without back-pressure the record has no slot and is lost
          assert !RING_QUEUE_HOLD "ring write queue overflow";
        endif;
      endif;
    endfor;

    ---------------------------------------------------------------- ingress

    -- entries released by last cycle's picks are free again
    for x : Entry do
      if releasing[x] then
        free[x] := true;
      endif;
    endfor;

    undefine arrival;
    arrival := ingress_out;
    undefine ingress_out;
    if !order_hold then
      taken := 0;
      for x : Entry do
        allocated[x] := false;
      endfor;
      for k : Lane do
        if taken = k & !isundefined(pending[k].stream) then
          s := pending[k].stream;
          i := pending[k].index;
          if streams[s].kind[i] = FENCE then
            row[k].stream := s;
            row[k].index := i;
            undefine row[k].entry;
            taken := taken + 1;
          else
            found := false;
            for x : Entry do
              if !found & free[x] & !allocated[x] then
                found := true;
                allocated[x] := true;
                row[k].stream := s;
                row[k].index := i;
                row[k].entry := x;
              endif;
            endfor;
            if found then
              taken := taken + 1;
            endif;
          endif;
        endif;
      endfor;
      for k : Lane do
        if k < taken then
          ingress_out[k] := row[k];
          streams[row[k].stream].progress[row[k].index] := IN_PIPE;
          if !isundefined(row[k].entry) then
            free[row[k].entry] := false;
          endif;
        endif;
      endfor;
      if taken = 2 then
        undefine pending;
      elsif taken = 1 then
        pending[0] := pending[1];
        undefine pending[1];
      endif;
    endif;

    ---------------------------------------------------------------- registers

    -- entries picked this cycle are released to the ingress next cycle
    for x : Entry do
      releasing[x] := picked[x] & isundefined(table[x].state);
    endfor;

    undefine events;
    events := new_events;
    undefine retire_bcast;
    retire_bcast := new_retire;
    undefine release_bcast;
    release_bcast := new_release;
    order_hold := queue_count >= HOLD_AT;
    undefine host_in;

    for x : Stream do
      alias t : streams[x] do
        -- signatures clear once their epochs hold no unobserved write
        if t.old_depth = 1 & t.go0 = 0 then
          for b : Bucket do
            t.sig_old[b] := false;
          endfor;
        endif;
        if t.depth <= 2 & t.go1 = 0 & (t.go0 = 0 | (AFTER_COUNTER & t.old_depth = 1)) then
          for b : Bucket do
            t.sig_group[b] := false;
          endfor;
        endif;

        -- Eligibility is taken from this cycle's registered values. A stream
        -- that retired this cycle is not eligible in the next one.
        t.eligible := start[x].depth >= 2
                    & start[x].go0 = 0
                    & (start[x].head_pub -> start[x].released)
                    & (start[x].depth >= 4 -> (start[x].next_valid | !PREFETCH_VALID))
                    & !(RETIRE_GAP & retiring = x);
      endalias;
    endfor;
  end;
endruleset;

-- properties

invariant "GO counters match the writes in flight"
  forall s : Stream do
    streams[s].go0 = ghost_writes(s, streams[s].head_epoch)
    & (streams[s].depth >= 2 -> streams[s].go1 = ghost_writes(s, streams[s].head_epoch + 1))
    & (streams[s].go2_valid
       -> (go2_position(s) >= 2 & go2_position(s) < streams[s].depth
           & go2_placed(s)
           & streams[s].go2 = ghost_writes(s, streams[s].head_epoch + go2_position(s))))
    & (!streams[s].go2_valid -> streams[s].go2 = 0)
    & forall e : Slot do
        streams[s].counted[e]
        -> streams[s].gs[e] = ghost_writes(s, streams[s].head_epoch + position_of(s, e))
      endforall
    & forall e : Slot do
        !streams[s].counted[e] -> streams[s].gs[e] = 0
      endforall
  endforall;

invariant "tail record matches the parked tail"
  forall s : Stream do
    streams[s].depth >= 3
    -> (streams[s].tail.wcount = record_writes(s, streams[s].head_epoch + streams[s].depth - 1)
        & streams[s].tail.fcount = ghost_fences(s, streams[s].head_epoch + streams[s].depth - 1))
  endforall;

invariant "old depth stays below the epoch count"
  forall s : Stream do
    streams[s].old_depth < streams[s].depth
    & (streams[s].old_depth = 0 -> forall b : Bucket do !streams[s].sig_old[b] endforall)
  endforall;

invariant "every write before the last publish lies within the old depth"
  forall s : Stream do
    old_writes_within_depth(s)
  endforall;

invariant "go2 is in use while the old depth is 2 or more"
  forall s : Stream do
    AFTER_COUNTER & !SLOT_COUNTERS & !FENCE_ORDER_POINT & streams[s].old_depth >= 2 -> streams[s].go2_valid
  endforall;

invariant "a counted slot is never the head or the second"
  forall s : Stream do
    forall e : Slot do
      streams[s].counted[e] -> position_of(s, e) >= 2 & position_of(s, e) < streams[s].depth
    endforall
  endforall;

invariant "the tail is counted while the old depth is 2 or more"
  forall s : Stream do
    AFTER_COUNTER & SLOT_COUNTERS & !FENCE_ORDER_POINT & streams[s].old_depth >= 2
    -> streams[s].counted[tail_slot(s)]
  endforall;

invariant "no write after a publish is parked while the old depth is 2 or more"
  forall s : Stream do
    AFTER_COUNTER & !FENCE_ORDER_POINT & streams[s].old_depth >= 2 -> !parked_behind_publish(s)
  endforall;

invariant "no write after a publish is counted in an epoch up to that publish"
  forall s : Stream do
    writes_behind_publishes(s)
  endforall;

invariant "same-sector writes across a publish are observed in order"
  forall s : Stream do
    sector_order_kept(s)
  endforall;

invariant "no entry waits on an epoch that has already moved"
  forall x : Entry do
    !isundefined(table[x].state)
    -> ((table[x].state = PARKED
         & (table[x].slot = head_slot(table[x].stream)
            | (streams[table[x].stream].depth >= 2 & table[x].slot = slot_of(streams[table[x].stream].head_epoch + 1))
            | counted_slot(table[x].stream, table[x].slot)))
        | ((table[x].state = HOLDHEAD | table[x].state = PUBWAIT) & table[x].slot = head_slot(table[x].stream))
        -> (!isundefined(retire_bcast.stream) & retire_bcast.stream = table[x].stream))
  endforall;

liveness "every request completes" finished();
