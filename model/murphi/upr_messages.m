-- Tag, completion and fence messages

const
  PORTS: 2;
  SOURCES: 1;
  INDICES: 2;
  SLOTS: 2;
  GENERATIONS: 2;
  MESSAGES: 3;

  TIMEOUT_TICKS: 3;
  QUARANTINE_TICKS: 3;

  -- A completion still outside the block at the sixth tick after its tag
  -- was allocated is beyond the stated lateness bound. The model removes it
  -- there, so ownership is checked exactly within the bound.
  LOST_AT_AGE: 6;

  -- Rule set: 1 is the specification, 0 the rule as the plan first had it
  QUARANTINE_AFTER_TIMEOUT: 1;
  RETIRE_ONLY_SENT: 1;
  DISCARD_WAITING: 1;
  RESET_QUARANTINE: 1;

  -- Six ticks after a core reset, not three. With three, a completion for a
  -- request from before the reset that is up to two ticks late can match
  -- the first new tag of its index.
  RESET_QUARANTINE_TICKS: 6;

  -- 1: a second completion for a tag comes back before its index has been
  -- allocated GENERATIONS more times. With 0 it can come back at any time.
  REUSE_BOUND: 1;

  -- 1: a completion from a completer passes the tag check only once its
  -- request has been forwarded. 0 passes it while the request still waits
  -- in its slice, as release 1.2 did.
  FORWARD_CHECK: 1;

type
  Port: 0..PORTS-1;
  Source: 0..SOURCES-1;
  Index: 0..INDICES-1;
  Slot: 0..SLOTS-1;
  Generation: 0..GENERATIONS-1;
  Age: 0..LOST_AT_AGE;
  Count: 0..INDICES;
  Ticks: 0..RESET_QUARANTINE_TICKS;
  Kind: enum {Read, Write, Fence};
  TagState: enum {Free, Busy, Quarantine};
  RequesterState: enum {Idle, Waiting};
  MessageKind: enum {Request, Completion};
  Use: enum {Current, Answered, Expired};
  MessageSlot: scalarset(MESSAGES);

  Entry: record
    state: TagState;
    generation: Generation;
    age: Age;
    slot: Slot;
    kind: Kind;
    target: Port;
    sent: boolean;
  end;

  -- use is a ghost field: whether the tag that the header belongs to is still
  -- allocated, or was retired by a completion, or by a timeout or reset
  Held: record
    index: Index;
    generation: Generation;
    slot: Slot;
    write: boolean;
    target: Port;
    use: Use;
    age: Age;
  end;

  Message: record
    kind: MessageKind;
    owner: Port;
    index: Index;
    generation: Generation;
    slot: Slot;
    use: Use;
    age: Age;
  end;

var
  requester: array [Port] of array [Slot] of RequesterState;
  tag: array [Port] of array [Index] of Entry;
  request_register: array [Port] of Held;
  network: array [MessageSlot] of Message;
  outstanding: array [Port] of array [Port] of Count;
  reset_hold: array [Port] of Ticks;
  resets_left: 0..1;

function waiting_for_crossbar(p: Port): boolean;
begin
  return !isundefined(request_register[p].index);
end;

function fence_pending(p: Port): boolean;
begin
  return exists i: Index do tag[p][i].state = Busy & tag[p][i].kind = Fence endexists;
end;

function drained(s: Port): boolean;
begin
  return forall t: Port do outstanding[t][s] = 0 endforall;
end;

function network_full(): boolean;
begin
  return forall m: MessageSlot do !isundefined(network[m].kind) endforall;
end;

function counted_writes(t: Port; s: Port): Count;
var n: Count;
begin
  n := 0;
  for i: Index do
    if tag[s][i].state = Busy & tag[s][i].kind = Write & tag[s][i].sent & tag[s][i].target = t then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure clear_entry(p: Port; i: Index);
begin
  undefine tag[p][i].age;
  undefine tag[p][i].slot;
  undefine tag[p][i].kind;
  undefine tag[p][i].target;
  undefine tag[p][i].sent;
end;

procedure deliver(p: Port; r: Slot);
begin
  if requester[p][r] != Waiting then
    error "second completion for one request";
  endif;
  requester[p][r] := Idle;
end;

procedure retire(p: Port; i: Index; reason: Use);
begin
  alias e: tag[p][i] do
    if e.kind = Write & (e.sent | (reason = Expired & RETIRE_ONLY_SENT = 0)) then
      if outstanding[e.target][p] = 0 then
        error "retire pulse for a write that the target never counted";
      endif;
      outstanding[e.target][p] := outstanding[e.target][p] - 1;
    endif;

    -- mark every header of this use of the tag as stale
    for m: MessageSlot do
      if !isundefined(network[m].kind) then
        if network[m].owner = p & network[m].index = i & network[m].use = Current then
          network[m].use := reason;
        endif;
      endif;
    endfor;
    if waiting_for_crossbar(p) then
      if request_register[p].index = i then
        request_register[p].use := reason;
      endif;
    endif;

    clear_entry(p, i);
    if reason = Expired & QUARANTINE_AFTER_TIMEOUT = 1 then
      e.state := Quarantine;
      e.age := 0;
    else
      e.state := Free;
    endif;
  endalias;
end;

procedure time_out(p: Port; i: Index);
begin
  deliver(p, tag[p][i].slot);
  if waiting_for_crossbar(p) & DISCARD_WAITING = 1 then
    if request_register[p].index = i & request_register[p].use = Current then
      undefine request_register[p];
    endif;
  endif;
  retire(p, i, Expired);
end;

-- Tag check of a completion from a completer
procedure check_tag(p: Port; i: Index; g: Generation; r: Slot; u: Use);
begin
  alias e: tag[p][i] do
    if e.state = Busy & e.generation = g & (e.sent | FORWARD_CHECK = 0) then
      if u != Current then
        error "completion of an earlier use of the tag is delivered";
      endif;
      if !e.sent then
        error "completion for a request that was not forwarded is delivered";
      endif;
      if e.slot != r then
        error "completion restored to another request";
      endif;
      deliver(p, e.slot);
      retire(p, i, Answered);
    endif;
  endalias;
end;

-- A second completion is dropped only while its index has not come round
-- to the same generation again. The model removes it at that allocation.
procedure drop_beyond_reuse_bound(p: Port; i: Index);
begin
  for m: MessageSlot do
    if !isundefined(network[m].kind) then
      if REUSE_BOUND = 1 & network[m].owner = p & network[m].index = i & network[m].use = Answered
         & network[m].generation = tag[p][i].generation then
        undefine network[m];
      endif;
    endif;
  endfor;
end;

startstate "reset"
begin
  for p: Port do
    for r: Slot do
      requester[p][r] := Idle;
    endfor;
    for i: Index do
      tag[p][i].state := Free;
      tag[p][i].generation := 0;
      clear_entry(p, i);
    endfor;
    undefine request_register[p];
    for t: Port do
      outstanding[t][p] := 0;
    endfor;
    reset_hold[p] := 0;
  endfor;
  for m: MessageSlot do
    undefine network[m];
  endfor;
  resets_left := 1;
end;

-- Requests from the link layer
ruleset p: Source; r: Slot; i: Index; k: Kind; t: Port do
  rule "request allocates a tag"
    requester[p][r] = Idle & !fence_pending(p) & !waiting_for_crossbar(p)
    & reset_hold[p] = 0 & tag[p][i].state = Free & (k != Fence | t = 0)
  ==>
  begin
    requester[p][r] := Waiting;
    alias e: tag[p][i] do
      e.state := Busy;
      e.generation := (e.generation + 1) % GENERATIONS;
      e.age := 0;
      e.slot := r;
      e.kind := k;
      e.sent := false;
      drop_beyond_reuse_bound(p, i);
      if k != Fence then
        e.target := t;
        request_register[p].index := i;
        request_register[p].generation := e.generation;
        request_register[p].slot := r;
        request_register[p].write := k = Write;
        request_register[p].target := t;
        request_register[p].use := Current;
        request_register[p].age := 0;
      endif;
    endalias;
  end;
endruleset;

-- Crossbar grant and egress at the target
ruleset p: Port do
  rule "request is granted and leaves the target"
    waiting_for_crossbar(p) & !network_full()
  ==>
  var placed: boolean;
  begin
    alias h: request_register[p] do
      if h.write then
        if outstanding[h.target][p] = INDICES then
          error "write counter wraps";
        endif;
        outstanding[h.target][p] := outstanding[h.target][p] + 1;
      endif;
      if h.use = Current then
        tag[p][h.index].sent := true;
      endif;
      placed := false;
      for m: MessageSlot do
        if !placed & isundefined(network[m].kind) then
          network[m].kind := Request;
          network[m].owner := p;
          network[m].index := h.index;
          network[m].generation := h.generation;
          network[m].slot := h.slot;
          network[m].use := h.use;
          network[m].age := h.age;
          placed := true;
        endif;
      endfor;
      undefine request_register[p];
    endalias;
  end;
endruleset;

-- Completers outside the block
ruleset m: MessageSlot do
  rule "completer answers"
    !isundefined(network[m].kind) & network[m].kind = Request
  ==>
  begin
    network[m].kind := Completion;
  end;

  rule "completer answers twice"
    !isundefined(network[m].kind) & network[m].kind = Request & !network_full()
  ==>
  var placed: boolean;
  begin
    network[m].kind := Completion;
    placed := false;
    for n: MessageSlot do
      if !placed & isundefined(network[n].kind) then
        network[n] := network[m];
        placed := true;
      endif;
    endfor;
  end;

  rule "header is lost"
    !isundefined(network[m].kind)
  ==>
  begin
    undefine network[m];
  end;

  rule "completion reaches its owner"
    !isundefined(network[m].kind) & network[m].kind = Completion
  ==>
  begin
    alias c: network[m] do
      check_tag(c.owner, c.index, c.generation, c.slot, c.use);
    endalias;
    undefine network[m];
  end;
endruleset;

-- A faulty completer answers a tag that has not been forwarded: the tag of a
-- request still waiting for the crossbar, or of a fence. Its completion
-- reaches the owner in the same step. Sent through the network, or sent for a
-- forwarded tag, it would only add the late and duplicate completions that
-- the rules above already make, and the run would not end in five minutes.
ruleset p: Source; i: Index do
  rule "completer answers a tag that was not forwarded"
    tag[p][i].state = Busy & !tag[p][i].sent
  ==>
  begin
    check_tag(p, i, tag[p][i].generation, tag[p][i].slot, Current);
  end;
endruleset;

-- Fence completion
ruleset p: Port; i: Index do
  rule "fence completes"
    tag[p][i].state = Busy & tag[p][i].kind = Fence
    & !waiting_for_crossbar(p) & drained(p)
  ==>
  begin
    for j: Index do
      if tag[p][j].state = Busy & tag[p][j].kind = Write then
        error "fence completes before an earlier write is retired";
      endif;
    endfor;
    deliver(p, tag[p][i].slot);
    retire(p, i, Answered);
  end;
endruleset;

-- Timeout tick
rule "tick"
  (exists m: MessageSlot do !isundefined(network[m].kind) endexists)
  | (exists p: Port do
       waiting_for_crossbar(p) | reset_hold[p] > 0
       | (exists i: Index do tag[p][i].state != Free endexists)
     endexists)
==>
begin
  for m: MessageSlot do
    if !isundefined(network[m].kind) then
      if network[m].age + 1 = LOST_AT_AGE then
        undefine network[m];
      else
        network[m].age := network[m].age + 1;
      endif;
    endif;
  endfor;

  for p: Port do
    if waiting_for_crossbar(p) then
      if request_register[p].age + 1 < LOST_AT_AGE then
        request_register[p].age := request_register[p].age + 1;
      endif;
    endif;
    if reset_hold[p] > 0 then
      reset_hold[p] := reset_hold[p] - 1;
    endif;
    for i: Index do
      alias e: tag[p][i] do
        if e.state = Busy then
          e.age := e.age + 1;
          if e.age = TIMEOUT_TICKS then
            time_out(p, i);
          endif;
        elsif e.state = Quarantine then
          e.age := e.age + 1;
          if e.age = QUARANTINE_TICKS then
            e.state := Free;
            undefine e.age;
          endif;
        endif;
      endalias;
    endfor;
  endfor;
end;

-- Core reset, once
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := 0;
  for p: Port do
    for r: Slot do
      requester[p][r] := Idle;
    endfor;
    for i: Index do
      tag[p][i].state := Free;
      tag[p][i].generation := 0;
      clear_entry(p, i);
    endfor;
    undefine request_register[p];
    for t: Port do
      outstanding[t][p] := 0;
    endfor;
    if RESET_QUARANTINE = 1 then
      reset_hold[p] := RESET_QUARANTINE_TICKS;
    endif;
  endfor;

  -- headers outside the block survive the reset
  for m: MessageSlot do
    if !isundefined(network[m].kind) then
      network[m].use := Expired;
    endif;
  endfor;
end;

invariant "counters match the writes sent and not retired"
  forall t: Port do forall s: Port do
    outstanding[t][s] = counted_writes(t, s)
  endforall endforall;

invariant "fence holds later requests"
  forall p: Port do !(fence_pending(p) & waiting_for_crossbar(p)) endforall;

liveness "every request is answered"
  forall p: Port do forall r: Slot do requester[p][r] = Idle endforall endforall;
