-- Termite-WOC ordering protocol at the level of link and fabric messages

const
  -- configuration, changed per run by the make fragment
  TWO_BLOCKS : false;
  OWN_AT_ACTIVE : false;
  HOLD_STREAM0_GO : false;
  ORDER_ACROSS_FENCE : false;
  DISTINCT_PUBLISH_LINES : false;

  -- sizes
  EPOCHS : 4;
  CREDITS : 2;
  MAX_REQUESTS : 5;
  WRITES_0 : 1;
  PUBLISHES_0 : 2;
  FENCES_0 : 2;
  WRITES_1 : 0;
  PUBLISHES_1 : 1;
  FENCES_1 : 0;

type
  Agent : 0..1;
  Block : 0..1;
  Index : 0..MAX_REQUESTS - 1;
  Slot : 0..EPOCHS - 1;
  Depth : 1..EPOCHS;
  Count : 0..MAX_REQUESTS;
  EpochNumber : 0..MAX_REQUESTS;
  Credit : 0..CREDITS;

  -- Each address is one sector in a line of its own, so it names both the
  -- sector (same-sector order) and the line (ownership).
  Address : scalarset(2);

  Kind : enum { WRITE, PUBLISH, FENCE };
  Status : enum { PRESENTED, STAMPED, SENT, OBSERVED, DONE, COMPLETE };
  EntryState : enum { READY, PARKED, HOLDHEAD, PUBWAIT, PUBOWN, PUBGRANT, PUBREADY };
  Ownership : enum { REQUEST_SENT, AT_HOST, HELD };

  Request : record
    kind : Kind;
    address : Address;
    status : Status;
    gpu_epoch : EpochNumber;
    epoch : EpochNumber;
    slot : Slot;
    state : EntryState;
    ownership : Ownership;
  end;

  EpochRecord : record
    count : Count;
    fences : Count;
    has_pub : boolean;
    granted : boolean;
    released : boolean;
  end;

  Stream : record
    issued : Count;
    writes_left : Count;
    publishes_left : Count;
    fences_left : Count;
    closings : EpochNumber;
    head : Slot;
    depth : Depth;
    head_epoch : EpochNumber;
    epochs : array [Slot] of EpochRecord;
    sig_head : array [Address] of boolean;
    sig_rest : array [Address] of boolean;
    requests : array [Index] of Request;
  end;

  Port : record
    agent : Agent;
    index : Index;
  end;

  -- Both link channels share one pool of credits here. The scheduler may use
  -- either channel, so the pool allows exactly the same sends.
  BlockState : record
    port : Port;
    credits : Credit;
  end;

  Owner : record
    agent : Agent;
    index : Index;
  end;

var
  streams : array [Agent] of Stream;
  blocks : array [Block] of BlockState;
  owners : array [Address] of Owner;

-- configuration

function block_of(a : Agent) : Block;
begin
  return TWO_BLOCKS ? a : 0;
end;

function write_budget(a : Agent) : Count;
begin
  return a = 0 ? WRITES_0 : WRITES_1;
end;

function publish_budget(a : Agent) : Count;
begin
  return a = 0 ? PUBLISHES_0 : PUBLISHES_1;
end;

function fence_budget(a : Agent) : Count;
begin
  return a = 0 ? FENCES_0 : FENCES_1;
end;

function go_allowed(a : Agent) : boolean;
begin
  return !(HOLD_STREAM0_GO & a = 0);
end;

-- epochs

function slot_at(a : Agent; position : 0..EPOCHS) : Slot;
begin
  return (streams[a].head + position) % EPOCHS;
end;

function tail_slot(a : Agent) : Slot;
begin
  return slot_at(a, streams[a].depth - 1);
end;

function is_active(a : Agent; e : Slot) : boolean;
begin
  return e = streams[a].head | (streams[a].depth >= 2 & e = slot_at(a, 1));
end;

function ownership_position(a : Agent; e : Slot) : boolean;
begin
  if OWN_AT_ACTIVE then
    return is_active(a, e);
  endif;
  return e = streams[a].head;
end;

function is_write(k : Kind) : boolean;
begin
  return k = WRITE | k = PUBLISH;
end;

function observed(st : Status) : boolean;
begin
  return st = OBSERVED | st = DONE;
end;

function unobserved_in_epoch(a : Agent; number : EpochNumber) : Count;
var total : Count;
begin
  total := 0;
  for i : Index do
    if i < streams[a].issued then
      alias r : streams[a].requests[i] do
        if is_write(r.kind) & r.status != PRESENTED & r.status != DONE then
          if r.epoch = number then
            total := total + 1;
          endif;
        endif;
      endalias;
    endif;
  endfor;
  return total;
end;

function port_kind(b : Block) : Kind;
begin
  return streams[blocks[b].port.agent].requests[blocks[b].port.index].kind;
end;

function publish_pending(a : Agent; x : Address) : boolean;
begin
  for i : Index do
    if i < streams[a].issued then
      alias r : streams[a].requests[i] do
        if r.kind = PUBLISH & r.status != DONE then
          if r.address = x then
            return true;
          endif;
        endif;
      endalias;
    endif;
  endfor;
  return false;
end;

function stream_finished(a : Agent) : boolean;
begin
  alias s : streams[a] do
    if s.writes_left + s.publishes_left + s.fences_left > 0 then
      return false;
    endif;
    for i : Index do
      if i < s.issued then
        if s.requests[i].status != DONE & s.requests[i].status != COMPLETE then
          return false;
        endif;
      endif;
    endfor;
    return true;
  endalias;
end;

function goal() : boolean;
begin
  if HOLD_STREAM0_GO then
    return stream_finished(1);
  endif;
  return stream_finished(0) & stream_finished(1);
end;

procedure open_epoch(a : Agent; e : Slot);
begin
  alias r : streams[a].epochs[e] do
    r.count := 0;
    r.fences := 0;
    r.has_pub := false;
    r.granted := false;
    r.released := false;
  endalias;
end;

procedure return_credit(b : Block);
begin
  assert blocks[b].credits < CREDITS "credit beyond the loaded value";
  blocks[b].credits := blocks[b].credits + 1;
end;

procedure clear_signatures(a : Agent);
begin
  alias s : streams[a] do
    if s.epochs[s.head].count = 0 then
      for x : Address do
        s.sig_head[x] := false;
      endfor;
    endif;
    if s.depth = 2 then
      if s.epochs[slot_at(a, 1)].count = 0 then
        for x : Address do
          s.sig_rest[x] := false;
        endfor;
      endif;
    endif;
  endalias;
end;

-- retirement broadcast to one stream's entries
procedure wake(a : Agent);
var h : Slot;
var second : Slot;
begin
  h := streams[a].head;
  second := slot_at(a, 1);
  for i : Index do
    alias r : streams[a].requests[i] do
      if i < streams[a].issued & r.status = STAMPED & r.kind != FENCE then
        if r.state = PARKED & (r.slot = h | (streams[a].depth >= 2 & r.slot = second)) then
          r.state := READY;
        elsif r.state = HOLDHEAD & r.slot = h then
          r.state := READY;
        elsif r.state = PUBWAIT & ownership_position(a, r.slot) then
          r.state := PUBOWN;
        endif;
      endif;
    endalias;
  endfor;
end;

procedure complete_fence(a : Agent);
var found : boolean;
begin
  found := false;
  for i : Index do
    alias r : streams[a].requests[i] do
      if !found & i < streams[a].issued & r.kind = FENCE & r.status = STAMPED then
        found := true;
        for j : Index do
          if j < i & is_write(streams[a].requests[j].kind) then
            assert streams[a].requests[j].status = DONE "fence completed before an earlier write was observed";
          endif;
        endfor;
        assert r.epoch = streams[a].head_epoch "fence completed by another epoch";
        undefine r.epoch;
        undefine r.gpu_epoch;
        r.status := COMPLETE;
      endif;
    endalias;
  endfor;
  assert found "fence completion with no fence outstanding";
end;

startstate "reset"
begin
  for a : Agent do
    alias s : streams[a] do
      s.issued := 0;
      s.writes_left := write_budget(a);
      s.publishes_left := publish_budget(a);
      s.fences_left := fence_budget(a);
      s.closings := 0;
      s.head := 0;
      s.depth := 1;
      s.head_epoch := 0;
      for e : Slot do
        undefine s.epochs[e];
      endfor;
      open_epoch(a, 0);
      for x : Address do
        s.sig_head[x] := false;
        s.sig_rest[x] := false;
      endfor;
      for i : Index do
        undefine s.requests[i];
      endfor;
    endalias;
  endfor;
  for b : Block do
    undefine blocks[b].port;
    blocks[b].credits := CREDITS;
  endfor;
  for x : Address do
    undefine owners[x];
  endfor;
end;

-- GPU: the next request of a stream waits at its block's port

ruleset a : Agent; k : Kind; x : Address do
  rule "gpu request"
    isundefined(blocks[block_of(a)].port.agent)
    & (k = WRITE -> streams[a].writes_left > 0)
    & (k = PUBLISH -> streams[a].publishes_left > 0)
    & (k = FENCE -> streams[a].fences_left > 0)
    & (k = PUBLISH & DISTINCT_PUBLISH_LINES -> !publish_pending(a, x))
  ==>
  begin
    alias s : streams[a] do
      alias r : s.requests[s.issued] do
        r.kind := k;
        if k != FENCE then
          r.address := x;
        endif;
        r.status := PRESENTED;
        if ORDER_ACROSS_FENCE then
          r.gpu_epoch := s.closings;
        endif;
      endalias;
      blocks[block_of(a)].port.agent := a;
      blocks[block_of(a)].port.index := s.issued;
      s.issued := s.issued + 1;
      if k = WRITE then
        s.writes_left := s.writes_left - 1;
      elsif k = PUBLISH then
        s.publishes_left := s.publishes_left - 1;
        s.closings := s.closings + 1;
      else
        s.fences_left := s.fences_left - 1;
        s.closings := s.closings + 1;
      endif;
    endalias;
  end;
endruleset;

-- Ordering engine: stamp the request at the port. The parked flag of the
-- write's bank is free to take either value, which covers every threshold.
-- A publish that needs one more epoch than the ring holds waits at the port
-- and holds the port for both streams.

ruleset b : Block; parked_flag : boolean do
  rule "stamp"
    !isundefined(blocks[b].port.agent)
    & (parked_flag -> port_kind(b) = WRITE)
    & !(port_kind(b) = PUBLISH & streams[blocks[b].port.agent].depth = EPOCHS)
  ==>
  var a : Agent;
  var i : Index;
  var tail : Slot;
  var hit : boolean;
  begin
    a := blocks[b].port.agent;
    i := blocks[b].port.index;
    alias s : streams[a] do
      alias r : s.requests[i] do
        tail := tail_slot(a);

        if r.kind = WRITE then
          hit := s.sig_head[r.address] | s.sig_rest[r.address];
          if s.depth = 1 then
            r.slot := s.head;
            r.epoch := s.head_epoch;
            r.state := READY;
            s.sig_head[r.address] := true;
          elsif s.depth = 2 then
            r.slot := tail;
            r.epoch := s.head_epoch + 1;
            r.state := s.sig_head[r.address] ? HOLDHEAD : READY;
            s.sig_rest[r.address] := true;
          elsif !hit & (parked_flag | s.depth = EPOCHS) then
            -- charged early to the second epoch
            cover "write charged early" s.depth < EPOCHS;
            cover "write charged early in a full ring" s.depth = EPOCHS;
            r.slot := slot_at(a, 1);
            r.epoch := s.head_epoch + 1;
            r.state := READY;
            s.sig_rest[r.address] := true;
          else
            r.slot := tail;
            r.epoch := s.head_epoch + s.depth - 1;
            r.state := hit ? HOLDHEAD : PARKED;
            s.sig_rest[r.address] := true;
          endif;
          cover "write waits for its epoch to be the head" r.state = HOLDHEAD;
          cover "write parked" r.state = PARKED;
          s.epochs[r.slot].count := s.epochs[r.slot].count + 1;
          r.status := STAMPED;
          undefine blocks[b].port;

        elsif r.kind = PUBLISH then
          r.slot := tail;
          r.epoch := s.head_epoch + s.depth - 1;
          r.state := ownership_position(a, tail) ? PUBOWN : PUBWAIT;
          if s.depth = 1 then
            s.sig_head[r.address] := true;
          else
            s.sig_rest[r.address] := true;
          endif;
          s.epochs[tail].count := s.epochs[tail].count + 1;
          s.epochs[tail].has_pub := true;
          s.depth := s.depth + 1;
          open_epoch(a, tail_slot(a));
          r.status := STAMPED;
          undefine blocks[b].port;

        else
          cover "fence joins a parked tail" s.depth >= 3;
          r.epoch := s.head_epoch + s.depth - 1;
          s.epochs[tail].fences := s.epochs[tail].fences + 1;
          if s.depth <= 2 then
            s.depth := s.depth + 1;
            open_epoch(a, tail_slot(a));
          endif;
          r.status := STAMPED;
          undefine blocks[b].port;
        endif;
      endalias;
    endalias;
  end;
endruleset;

-- Scheduler: send an eligible entry when a credit is free

ruleset a : Agent; i : Index do
  rule "send"
    i < streams[a].issued
    & streams[a].requests[i].status = STAMPED
    & streams[a].requests[i].kind != FENCE
    & blocks[block_of(a)].credits > 0
    & (streams[a].requests[i].state = READY
       | streams[a].requests[i].state = PUBOWN
       | streams[a].requests[i].state = PUBREADY)
  ==>
  begin
    alias s : streams[a] do
      alias r : s.requests[i] do
        blocks[block_of(a)].credits := blocks[block_of(a)].credits - 1;
        if r.state = PUBOWN then
          r.state := PUBGRANT;
          r.ownership := REQUEST_SENT;
        else
          if r.state = PUBREADY then
            for j : Index do
              if j < i & is_write(s.requests[j].kind) then
                assert s.requests[j].status = DONE "publish sent before an earlier write was observed";
              endif;
            endfor;
            assert r.ownership = HELD "publish sent without its grant";
            assert !isundefined(owners[r.address].agent) & owners[r.address].agent = a & owners[r.address].index = i
              "publish sent for a line that the host gave to another request";
          endif;
          undefine r.state;
          r.status := SENT;
        endif;
      endalias;
    endalias;
  end;
endruleset;

-- Host: take a write from the link, in any order

ruleset a : Agent; i : Index do
  rule "host observes write"
    i < streams[a].issued & streams[a].requests[i].status = SENT
  ==>
  begin
    alias s : streams[a] do
      alias r : s.requests[i] do
        for j : Index do
          alias w : s.requests[j] do
            if j < i & is_write(w.kind) & !observed(w.status) then
              if w.address = r.address then
                if ORDER_ACROSS_FENCE then
                  assert w.gpu_epoch = r.gpu_epoch "same-sector writes of two fabric epochs observed out of order";
                else
                  assert w.epoch = r.epoch "same-sector writes of two epochs observed out of order";
                endif;
              endif;
            endif;
          endalias;
        endfor;
        if r.kind = PUBLISH then
          undefine owners[r.address];
          undefine r.ownership;
        endif;
        return_credit(block_of(a));
        r.status := OBSERVED;
      endalias;
    endalias;
  end;
endruleset;

ruleset a : Agent; i : Index do
  rule "host takes ownership request"
    i < streams[a].issued
    & streams[a].requests[i].kind = PUBLISH
    & !isundefined(streams[a].requests[i].ownership)
    & streams[a].requests[i].ownership = REQUEST_SENT
  ==>
  begin
    return_credit(block_of(a));
    cover "ownership request meets an owned line" !isundefined(owners[streams[a].requests[i].address].agent);
    streams[a].requests[i].ownership := AT_HOST;
  end;
endruleset;

-- Ordering engine: GO and grant messages from the host

ruleset a : Agent; i : Index do
  rule "GO arrives"
    i < streams[a].issued & streams[a].requests[i].status = OBSERVED & go_allowed(a)
  ==>
  begin
    alias s : streams[a] do
      alias r : s.requests[i] do
        assert is_active(a, r.slot) "GO for an epoch that is not active";
        assert s.epochs[r.slot].count > 0 "GO for an epoch whose count is zero";
        s.epochs[r.slot].count := s.epochs[r.slot].count - 1;
        undefine r.slot;
        undefine r.address;
        undefine r.epoch;
        undefine r.gpu_epoch;
        r.status := DONE;
        clear_signatures(a);
      endalias;
    endalias;
  end;
endruleset;

-- The host never takes a grant back, and a line stays owned until its
-- publish write is observed. The grant is delivered at once, because nothing
-- that the block does can depend on a grant still in flight.
ruleset a : Agent; i : Index do
  rule "host grants line"
    i < streams[a].issued
    & streams[a].requests[i].kind = PUBLISH
    & !isundefined(streams[a].requests[i].ownership)
    & streams[a].requests[i].ownership = AT_HOST
    & isundefined(owners[streams[a].requests[i].address].agent)
    & go_allowed(a)
  ==>
  begin
    alias s : streams[a] do
      alias r : s.requests[i] do
        owners[r.address].agent := a;
        owners[r.address].index := i;
        assert ownership_position(a, r.slot) "grant for an epoch that may not hold one";
        assert s.epochs[r.slot].has_pub & !s.epochs[r.slot].granted "grant that no publish waits for";
        s.epochs[r.slot].granted := true;
        r.ownership := HELD;
      endalias;
    endalias;
  end;
endruleset;

-- Ordering engine: release the head's publish once only it is unobserved

ruleset a : Agent do
  rule "release publish"
    streams[a].epochs[streams[a].head].has_pub
    & streams[a].epochs[streams[a].head].granted
    & !streams[a].epochs[streams[a].head].released
    & streams[a].epochs[streams[a].head].count = 1
  ==>
  var h : Slot;
  begin
    h := streams[a].head;
    streams[a].epochs[h].released := true;
    for i : Index do
      alias r : streams[a].requests[i] do
        if i < streams[a].issued & r.status = STAMPED & r.kind = PUBLISH then
          if r.slot = h & (r.state = PUBOWN | r.state = PUBGRANT) then
            r.state := PUBREADY;
          endif;
        endif;
      endalias;
    endfor;
  end;
endruleset;

-- Ordering engine: retire the head epoch

ruleset a : Agent do
  rule "retire head"
    streams[a].depth >= 2
    & streams[a].epochs[streams[a].head].count = 0
    & (streams[a].epochs[streams[a].head].has_pub -> streams[a].epochs[streams[a].head].released)
  ==>
  var h : Slot;
  begin
    alias s : streams[a] do
      h := s.head;
      if !isundefined(blocks[block_of(a)].port.agent) then
        if blocks[block_of(a)].port.agent = a then
          cover "publish waits for a free epoch" port_kind(block_of(a)) = PUBLISH & s.depth = EPOCHS;
        endif;
      endif;
      assert unobserved_in_epoch(a, s.head_epoch) = 0 "retired epoch still holds an unobserved write";
      for k : 1..MAX_REQUESTS do
        if k <= s.epochs[h].fences then
          complete_fence(a);
        endif;
      endfor;
      undefine s.epochs[h];
      s.head := slot_at(a, 1);
      s.depth := s.depth - 1;
      s.head_epoch := s.head_epoch + 1;
      for x : Address do
        s.sig_head[x] := s.sig_rest[x];
        if s.depth = 1 then
          s.sig_rest[x] := false;
        endif;
      endfor;

      -- an open tail that holds fences closes when it becomes active
      if s.depth = 2 then
        if s.epochs[slot_at(a, 1)].fences > 0 then
          cover "tail with fences closes on activation" true;
          s.depth := 3;
          open_epoch(a, tail_slot(a));
        endif;
      endif;

      wake(a);
      clear_signatures(a);
    endalias;
  end;
endruleset;

rule "finished"
  goal()
==>
begin
end;

-- properties

invariant "epoch counts match the writes in flight"
  forall a : Agent do
    forall p : 0..EPOCHS - 1 do
      p < streams[a].depth
      -> streams[a].epochs[slot_at(a, p)].count = unobserved_in_epoch(a, streams[a].head_epoch + p)
    endforall
  endforall;

liveness "every request completes" goal();
