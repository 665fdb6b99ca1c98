-- Tag allocation and fence pipeline

const
  -- bank 0 holds the indices below BANK_SPLIT, bank 1 the rest
  INDICES: 3;
  BANK_SPLIT: 2;
  GENERATIONS: 2;
  TIMEOUT_TICKS: 3;
  QUARANTINE_TICKS: 3;
  LOST_AT_AGE: 6;
  FENCE_GUARD: 8;

  -- Each run leaves out fences, ticks or the faulty completer to stay within
  -- five minutes
  WITH_FENCES: 1;
  WITH_TICKS: 1;
  WITH_FAULTY_COMPLETER: 1;

  -- 0 leaves out the liveness check, whose proof takes longer than the
  -- search itself once fences and ticks are both in
  WITH_LIVENESS: 1;

  -- Rule set: 1 is the specification, 0 the rule as the plan first had it
  QUARANTINE_AFTER_TIMEOUT: 1;
  RETIRE_ONLY_SENT: 1;
  DISCARD_WAITING: 1;
  NEXT_TAG_REGISTER: 1;

  -- A request whose tag has timed out stops requesting the crossbar. The
  -- grant is only registered at the slice edge, so the timeout check cannot
  -- see a grant in its own cycle.
  WITHDRAW_TIMED_OUT: 1;

  -- A timeout completion passes the tag check only while the entry's age is
  -- at the limit. It can wait in the own register while its tag is retired by
  -- a real completion and reused, and the generation alone would then let it
  -- retire the new request.
  TIMEOUT_NEEDS_AGE: 1;

  -- 1: a completion from a completer passes the tag check only once its
  -- request has been forwarded, from the second cycle after the grant. 0
  -- passes it while the request still waits in the slice, as release 1.2 did.
  FORWARD_CHECK: 1;

  -- 1: the tag check retires at the target a write whose header is in the
  -- send register in that cycle. The header reaches the target, but its
  -- forward shows at the check only one cycle later. With 0, a stale timeout
  -- completion that meets the reused tag at the timeout age in that cycle
  -- retires the write without a retire pulse.
  RETIRE_IN_SEND: 1;

type
  Index: 0..INDICES-1;
  Bank: 0..1;
  Generation: 0..GENERATIONS-1;
  Age: 0..LOST_AT_AGE;
  Count: 0..INDICES;
  Guard: 0..FENCE_GUARD;
  Stage: 0..2;
  Kind: enum {Read, Write, Fence};
  Use: enum {Current, Answered, Stale};
  Origin: enum {Completer, TimedOut, FenceDone};
  Remote: enum {Idle, Requested, Answering};

  -- use is a ghost field: whether the tag that the header belongs to is still
  -- allocated, or was retired by a completion (Answered) or its timeout
  Header: record
    kind: Kind;
    index: Index;
    generation: Generation;
    use: Use;
    guard: Guard;
  end;

  Completion: record
    origin: Origin;
    index: Index;
    generation: Generation;
    use: Use;
  end;

  Entry: record
    valid: boolean;
    quarantined: boolean;
    generation: Generation;
    age: Age;
    kind: Kind;
    sent: boolean;
  end;

  Slice: record
    decode: Header;
    request: Header;
    send: Header;
    crossing: Header;
    tag: array [Index] of Entry;
    free: array [Index] of boolean;
    next: array [Bank] of Index;
    own: Completion;
    check: Completion;
    outstanding: Count;
    retire_line: array [Stage] of boolean;
    busy: boolean;
    top_busy: boolean;
    drained: boolean;
  end;

var
  now: Slice;
  remote: array [Index] of Remote;
  late: Completion;
  late_age: Age;

function bank_of(i: Index): Bank;
begin
  if i < BANK_SPLIT then return 0; else return 1; endif;
end;

function holds(h: Header): boolean;
begin
  return !isundefined(h.kind);
end;

function full(c: Completion): boolean;
begin
  return !isundefined(c.origin);
end;

function fence_waiting(s: Slice): boolean;
begin
  return holds(s.request) & s.request.kind = Fence;
end;

-- Writes on their way to the target counter, counted or not yet
function counted_writes(): 0..INDICES+2;
var count: 0..INDICES+2;
begin
  count := now.outstanding;
  if holds(now.send) then
    if now.send.kind = Write then count := count + 1; endif;
  endif;
  if holds(now.crossing) then
    if now.crossing.kind = Write then count := count + 1; endif;
  endif;
  return count;
end;

-- Forwarded write tags and retire pulses on their way, each of which takes
-- one write off the counter
function retiring_writes(): 0..INDICES+3;
var count: 0..INDICES+3;
begin
  count := 0;
  for i: Index do
    if now.tag[i].valid & now.tag[i].kind = Write then
      if now.tag[i].sent then
        count := count + 1;
      elsif holds(now.send) then
        if now.send.index = i & now.send.use = Current then count := count + 1; endif;
      endif;
    endif;
  endfor;
  for k: Stage do
    if now.retire_line[k] then count := count + 1; endif;
  endfor;
  return count;
end;

-- Age the tags and the late completion on a tick
procedure tick(var n: Slice);
begin
  for i: Index do
    if n.tag[i].valid then
      if n.tag[i].age < TIMEOUT_TICKS then
        n.tag[i].age := n.tag[i].age + 1;
      endif;
    elsif n.tag[i].quarantined then
      n.tag[i].age := n.tag[i].age + 1;
      if n.tag[i].age = QUARANTINE_TICKS then
        n.tag[i].quarantined := false;
        undefine n.tag[i].age;
        n.free[i] := true;
      endif;
    endif;
  endfor;
  if full(late) then
    if late_age + 1 = LOST_AT_AGE then
      undefine late;
      undefine late_age;
    else
      late_age := late_age + 1;
    endif;
  endif;
end;

-- Mark every header of the retired use as stale
procedure mark_stale(var n: Slice; i: Index; reason: Use);
begin
  if holds(n.request) then
    if n.request.index = i & n.request.use = Current then n.request.use := reason; endif;
  endif;
  if holds(n.send) then
    if n.send.index = i & n.send.use = Current then n.send.use := reason; endif;
  endif;
  if holds(n.crossing) then
    if n.crossing.index = i & n.crossing.use = Current then n.crossing.use := reason; endif;
  endif;
  if full(n.own) then
    if n.own.index = i & n.own.use = Current then n.own.use := reason; endif;
  endif;
  if full(n.check) then
    if n.check.index = i & n.check.use = Current then n.check.use := reason; endif;
  endif;

  -- a header still at the completer becomes a late completion, unless its
  -- tag was answered already (the model has no duplicate completions)
  if remote[i] != Idle then
    if reason = Stale & !full(late) then
      late.origin := Completer;
      late.index := i;
      late.generation := n.tag[i].generation;
      late.use := reason;
      late_age := TIMEOUT_TICKS;
    endif;
    remote[i] := Idle;
  endif;
end;

procedure clock(arrival: 0..3; grant: boolean; ticked: boolean; pick: 0..2*INDICES+2);
var
  n: Slice;
  s: Slice;
  leaving: boolean;
  retired: boolean;
  retired_index: Index;
  timed_out: boolean;
  bank: Bank;
  index: Index;
  taken: array [Bank] of boolean;
  found: boolean;
  increment: Count;
  pulse: boolean;
  count: -1..INDICES+1;
begin
  s := now;
  n := now;
  retired := false;
  pulse := false;

  if ticked then
    tick(n);
  endif;

  -- Tag check of the completion in the input register
  if full(s.check) then
    alias c: s.check do
      alias e: s.tag[c.index] do
        if e.valid & e.generation = c.generation
           & (c.origin != TimedOut | TIMEOUT_NEEDS_AGE = 0 | e.age = TIMEOUT_TICKS)
           & (c.origin != Completer | e.sent | FORWARD_CHECK = 0) then
          -- a timeout completion takes everything from the entry, so it may
          -- come from an earlier use once the entry has timed out itself
          if c.use != Current & !(c.origin = TimedOut & e.age = TIMEOUT_TICKS) then
            error "completion of an earlier use of the tag is delivered";
          endif;
          if c.origin = FenceDone then
            for j: Index do
              if s.tag[j].valid & s.tag[j].kind = Write then
                error "fence completes before an earlier write is retired";
              endif;
            endfor;
          endif;

          retired := true;
          retired_index := c.index;
          timed_out := c.origin = TimedOut;
          if e.kind = Write & (e.sent | (timed_out & RETIRE_ONLY_SENT = 0)) then
            pulse := true;
          endif;
          if e.kind = Write & RETIRE_IN_SEND = 1 & holds(s.send) then
            if s.send.index = c.index & s.send.use = Current then
              pulse := true;
            endif;
          endif;

          n.tag[c.index].valid := false;
          undefine n.tag[c.index].kind;
          undefine n.tag[c.index].sent;
          if timed_out & QUARANTINE_AFTER_TIMEOUT = 1 then
            n.tag[c.index].quarantined := true;
            n.tag[c.index].age := 0;
          else
            undefine n.tag[c.index].age;
            n.free[c.index] := true;
          endif;
        endif;
      endalias;
    endalias;
  endif;
  undefine n.check;

  -- Completion egress arbitration into the input register
  if pick = 1 then
    n.check := s.own;
    undefine n.own;
  elsif pick = 2 then
    n.check := late;
    undefine late;
    undefine late_age;
  elsif pick >= 3 & pick < INDICES + 3 then
    n.check.origin := Completer;
    n.check.index := pick - 3;
    n.check.generation := s.tag[pick - 3].generation;
    n.check.use := Current;
    remote[pick - 3] := Idle;
  elsif pick >= INDICES + 3 then
    n.check.origin := Completer;
    n.check.index := pick - INDICES - 3;
    n.check.generation := s.tag[pick - INDICES - 3].generation;
    n.check.use := Current;
  endif;

  -- Own completion register
  if !full(s.own) then
    found := false;
    for i: Index do
      if !found & s.tag[i].valid & s.tag[i].age = TIMEOUT_TICKS
         & !(full(s.check) & s.check.origin = TimedOut & s.check.index = i) then
        found := true;
        n.own.origin := TimedOut;
        n.own.index := i;
        n.own.generation := s.tag[i].generation;
        n.own.use := Current;
      endif;
    endfor;
    -- a fence whose tag has timed out waits for its timeout completion
    if !found & fence_waiting(s) then
      if s.request.guard = FENCE_GUARD & s.drained
         & s.tag[s.request.index].age < TIMEOUT_TICKS
         & !(full(s.check) & s.check.origin = FenceDone) then
        n.own.origin := FenceDone;
        n.own.index := s.request.index;
        n.own.generation := s.request.generation;
        n.own.use := Current;
      endif;
    endif;
  endif;

  -- Egress at the target
  increment := 0;
  undefine n.crossing;
  if holds(s.crossing) then
    if s.crossing.kind = Write then
      increment := 1;
    endif;
    if s.crossing.use = Current then
      remote[s.crossing.index] := Requested;
    elsif s.crossing.use = Stale & !full(late) then
      late.origin := Completer;
      late.index := s.crossing.index;
      late.generation := s.crossing.generation;
      late.use := s.crossing.use;
      late_age := TIMEOUT_TICKS;
      if n.tag[s.crossing.index].quarantined then
        late_age := TIMEOUT_TICKS + n.tag[s.crossing.index].age;
      endif;
    endif;
  endif;

  -- Crossbar traversal, which marks the tag forwarded
  n.crossing := s.send;
  undefine n.send;
  if holds(s.send) then
    if s.send.use = Current & n.tag[s.send.index].valid then
      n.tag[s.send.index].sent := true;
    endif;
  endif;

  -- Request register and grant
  leaving := false;
  if holds(s.request) then
    if s.request.kind = Fence then
      if retired & retired_index = s.request.index then
        leaving := true;
        undefine n.request;
      elsif isundefined(s.send.kind) then
        if s.request.guard < FENCE_GUARD then
          n.request.guard := s.request.guard + 1;
        endif;
      endif;
    elsif grant then
      leaving := true;
      n.send := s.request;
      undefine n.request;
    elsif retired & timed_out & retired_index = s.request.index
          & s.request.use = Current & DISCARD_WAITING = 1 then
      leaving := true;
      undefine n.request;
    endif;
  else
    leaving := true;
  endif;

  -- Allocation from the next-tag registers
  for b: Bank do taken[b] := false; endfor;
  if leaving & holds(s.decode) then
    found := false;
    for b: Bank do
      if !found & !isundefined(s.next[b]) then
        found := true;
        bank := b;
      endif;
    endfor;
    if found then
      index := s.next[bank];
      taken[bank] := true;
      if s.tag[index].valid | s.tag[index].quarantined then
        error "tag handed out twice";
      endif;
      n.tag[index].valid := true;
      n.tag[index].generation := (s.tag[index].generation + 1) % GENERATIONS;
      n.tag[index].age := 0;
      n.tag[index].kind := s.decode.kind;
      n.tag[index].sent := false;
      n.request := s.decode;
      n.request.index := index;
      n.request.generation := n.tag[index].generation;
      n.request.use := Current;
      n.request.guard := 0;
      if NEXT_TAG_REGISTER = 0 then
        n.free[index] := false;
      endif;
      undefine n.decode;
    endif;
  endif;

  -- Refill the next-tag registers
  for b: Bank do
    found := false;
    for i: Index do
      if bank_of(i) = b & s.free[i] then
        if !found then
          found := true;
          index := i;
        endif;
      endif;
    endfor;
    if NEXT_TAG_REGISTER = 1 then
      if isundefined(s.next[b]) | taken[b] then
        if found then
          n.next[b] := index;
          n.free[index] := false;
        else
          undefine n.next[b];
        endif;
      endif;
    else
      -- registered find-first, as the plan had it before the review
      if found then n.next[b] := index; else undefine n.next[b]; endif;
    endif;
    if found & isundefined(n.next[b]) then
      error "a bank with a free tag has no next tag for the next cycle";
    endif;
  endfor;

  -- New request into decode 2, held upstream while decode 2 stalls
  if !holds(n.decode) then
    if arrival = 1 then
      n.decode.kind := Read;
    elsif arrival = 2 then
      n.decode.kind := Write;
    elsif arrival = 3 then
      n.decode.kind := Fence;
    endif;
  endif;

  -- Write counter, retire pulses and the drain path
  count := s.outstanding + increment;
  if s.retire_line[2] then
    count := count - 1;
  endif;
  if count < 0 then
    error "retire pulse for a write that the target never counted";
  endif;
  if count > INDICES then
    error "write counter exceeds the tags of its source";
  endif;
  n.outstanding := count;
  n.retire_line[2] := s.retire_line[1];
  n.retire_line[1] := s.retire_line[0];
  n.retire_line[0] := pulse;
  if WITH_FENCES = 1 then
    n.busy := s.outstanding > 0;
    n.top_busy := s.busy;
    n.drained := !s.top_busy;
  endif;

  if retired then
    if timed_out then
      mark_stale(n, retired_index, Stale);
    else
      mark_stale(n, retired_index, Answered);
    endif;
  endif;

  now := n;
end;

startstate "reset"
begin
  undefine now;
  for i: Index do
    now.tag[i].valid := false;
    now.tag[i].quarantined := false;
    now.tag[i].generation := 0;
    now.free[i] := true;
    remote[i] := Idle;
  endfor;
  now.outstanding := 0;
  for k: Stage do
    now.retire_line[k] := false;
  endfor;
  now.busy := false;
  now.top_busy := false;
  now.drained := true;
  undefine late;
  undefine late_age;
end;

-- One core clock cycle
-- pick chooses the completion that enters the input register: 1 the own
-- register, 2 the late completion, then an answer to a forwarded header per
-- index, then a faulty completer's completion per index for a tag that has
-- not been forwarded (a waiting request or a fence)
ruleset arrival: 0..3; grant: boolean; ticked: boolean; pick: 0..2*INDICES+2 do
  rule "clock"
    (arrival != 3 | WITH_FENCES = 1)
    & (!ticked | WITH_TICKS = 1)
    & (!grant | (holds(now.request) & now.request.kind != Fence
                 & (WITHDRAW_TIMED_OUT = 0 | now.request.use != Current
                    | now.tag[now.request.index].age < TIMEOUT_TICKS)))
    & (pick != 1 | full(now.own))
    & (pick != 2 | full(late))
    & (pick < 3 | pick >= INDICES + 3 | remote[pick - 3] = Answering)
    & (pick < INDICES + 3 | (WITH_FAULTY_COMPLETER = 1 & now.tag[pick - INDICES - 3].valid
                             & !now.tag[pick - INDICES - 3].sent))
  ==>
  begin
    clock(arrival, grant, ticked, pick);
  end;
endruleset;

-- Completers outside the block
ruleset i: Index do
  rule "completer answers"
    remote[i] = Requested
  ==>
  begin
    remote[i] := Answering;
  end;

  rule "completer loses the request"
    remote[i] != Idle & WITH_TICKS = 1
  ==>
  begin
    remote[i] := Idle;
  end;
endruleset;

rule "late completion is lost"
  full(late)
==>
begin
  undefine late;
  undefine late_age;
end;

invariant "next tag is neither free nor in use"
  NEXT_TAG_REGISTER = 0 | forall b: Bank do
    isundefined(now.next[b])
    | (!now.free[now.next[b]] & !now.tag[now.next[b]].valid & !now.tag[now.next[b]].quarantined)
  endforall;

-- Every forwarded write is counted once and retired once, so no fence waits
-- for a write that nothing will retire
invariant "writes counted at the target match the forwarded write tags and retire pulses"
  counted_writes() = retiring_writes();

liveness "every tag is retired and the pipeline empties"
  WITH_LIVENESS = 0
  | !holds(now.decode) & !holds(now.request) & !holds(now.send) & !holds(now.crossing)
  & forall i: Index do !now.tag[i].valid endforall;
