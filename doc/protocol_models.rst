Protocol models
===============

The tag, completion, timeout and fence rules of the router are checked with
two Murphi models in ``model/murphi``. The message model
(``upr_messages.m``) follows headers between slices, completers and
requesters, with each step as one atomic event. The pipeline model
(``upr_pipeline.m``) follows one slice cycle by cycle, from decode stage 2
through the request and send registers, the crossbar and the target's egress
register, and back through the completion input register and the tag check.
Both were run with Rumur 2025.02.02 (Debian package ``rumur``
2025.02.02-1), which translates a model into C. The C is compiled with
``-O2 -mcx16`` and run on the number of threads that ``MODEL_THREADS`` gives
(two by default).

Running the models
------------------

``make model`` runs five checks and fails if one of them finds an error,
runs longer than five minutes, or cannot run because ``rumur`` or the C
compiler is missing. ``make model-original`` runs the same models with one
rule at a time put back as the plan first had it, as release 1.2 had it, or
as the Interface specification stated it where the models needed a change
(see Changes to the specification), and fails unless every run reports its
counterexample. The generated C, the verifiers and the full traces are
written to the folder that ``MODEL_BUILD`` names (``build/model`` by
default).

.. list-table::
   :header-rows: 1

   * - Run
     - Model and setting
     - States
     - Time, 2 threads
     - Time, 4 threads
   * - ``messages``
     - message model, specification rules
     - 3,931,782
     - 162 s
     - 119 s
   * - ``pipeline_fence``
     - pipeline model without ticks and without the faulty completer
     - 643,777
     - 124 s
     - 111 s
   * - ``pipeline_timeout``
     - pipeline model without fences, two indices
     - 462,744
     - 85 s
     - 70 s
   * - ``pipeline_forward``
     - pipeline model without ticks, two indices
     - 43,889
     - 7 s
     - 5 s
   * - ``pipeline_full``
     - pipeline model with fences, ticks and the faulty completer, two
       indices, no liveness check
     - 3,352,000
     - 240 s
     - 122 s

All five take 10.6 minutes on two threads and 7.4 minutes on four. Each
counterexample run of ``make model-original`` ends within 15 s. The
number of states that such a run explores before it stops changes from run
to run, because the threads share the search.

Message model
-------------

The model has two ports. Port 0 issues requests from two requester slots
(reads, writes and fences), and both ports are targets. Port 0 owns two tag
indices with a 1-bit generation, which is the smallest width at which reuse
shows. Three headers can be outside the block at once. A tag times out three
ticks after allocation and a timed-out index stays in quarantine for three
more ticks. The request register holds one request. A core reset can happen
once in a run.

The environment can do any of these at any time:

* give the request register its crossbar grant,
* answer a request once or twice, or lose a request or a completion,
* deliver a completion to its owner,
* answer, as a faulty completer, the tag of the request in the request
  register or of a fence, neither of which has been forwarded,
* send a timeout tick, and
* reset the core.

It checks:

* a completion is delivered only to the request that it answers (every
  header carries a ghost field that says whether its use of the tag is still
  current),
* a completion from a completer is delivered only for a tag whose request
  has been forwarded, so one for a waiting request or a fence is dropped,
* every request gets at most one completion, and from every state a state
  in which every request has been answered can be reached,
* a fence completes only when no earlier write of its port is still
  allocated,
* a write counter never falls below zero, never exceeds the tags of its
  source, and always equals the writes sent and not retired. Every
  forwarded write is therefore retired at its target exactly once, and a
  counted write always holds a tag that its completion or its timeout will
  retire, so no fence waits for a write that nothing retires.

Pipeline model
--------------

The pipeline model contains one source slice and its target port. Each
``clock`` rule computes the next value of every register from the present
ones. The model has these tables and registers:

* the free vector, with bank 0 holding indices 0 and 1 and bank 1 index 2,
* each bank's next-tag register,
* valid, generation, age, quarantine, kind and the forward bit (``sent``)
  for every index,
* decode stage 2, the request register, the send register and the target's
  crossbar input register,
* the own completion register and the completion input register,
* the write counter at the target, the three-register retire path and the
  three-register drain path (``fence_busy``, the aggregation register and
  ``fence_drained``), and
* the fence guard counter of 8 cycles.

The forward bit is set from the send register, so the tag check sees it
from the second cycle after the grant.

The only stalls are those of the plan. Decode stage 2 holds its request
while the request register is occupied or no next tag is ready, the request
register holds a request until it is granted, and a fence holds later
requests in decode stage 2. A header that has been granted always moves on.
Ticks, grants and the choice of the completion that enters the input
register are free inputs in every cycle. That completion can be the own
completion, the late completion, the answer to a forwarded header, or a
faulty completer's completion for a tag that has not been forwarded (the
request register's or a fence's). Such a completion that enters the input
register in the cycle after the grant is checked in the second cycle after
the grant, and passes.

Beside the properties of the message model, it checks that no index is
handed out while it is valid or in quarantine (R1), that a bank with a free
index has a next tag in the following cycle, and that a request that finds
a next tag is allocated in that cycle. The write counter is checked in
every cycle: the writes counted at the target, together with those in the
send register and the crossbar input register, must equal the forwarded
write tags together with the retire pulses on their way. A write is then
counted once and retired once, and a counted write always has a tag or a
pulse that will retire it.

The full model with three indices does not end within five minutes, so
``make model`` runs parts of it:

* ``pipeline_fence`` has fences and three indices but no ticks and no
  faulty completer. No tag times out and completers never lose a request.
* ``pipeline_timeout`` has ticks, the sweep, quarantine, late completions
  and the faulty completer but no fences, and two indices (one per bank).
* ``pipeline_forward`` has fences and the faulty completer but no ticks,
  and two indices.
* ``pipeline_full`` has everything with two indices, but not the liveness
  check. Its proof did not end within ten minutes.

What the models leave out
-------------------------

* Only one port issues requests. The counters of different sources are
  independent, and the six-port cases are left to the testbench.
* Decode misses, payload handles, ingress credits and completion egress
  credits are not modelled. The arbiter is a free choice, not round robin.
* The pipeline model has no core reset and no duplicate completions, and
  holds one late completion at a time. A second stale header while that
  register is full is treated as lost, and a header whose tag was retired by
  a faulty completer's completion gets no answer.
* The faulty completer answers only tags that have not been forwarded. A
  forwarded tag is answered through its header. In the message model its
  completion reaches the owner in the same step. Sent through the network
  it would only add late and duplicate completions that the model already
  has, and the run would not end within five minutes.
* In the message model a grant moves the write straight to the target's
  counter and a retire pulse reaches the counter at once. The pipeline model
  checks both paths with their registers.
* Ticks can come in any cycle, so one tick period is shorter than any real
  setting of ``CTO_DIVIDER`` allows. This only adds behaviour.

Decisions in the models
-----------------------

The following had to be decided to write the models. Each is either in the
Interface specification already or listed under Changes to the
specification.

* Lateness is counted in ticks. A completion that is still outside the block
  at the sixth tick after its tag was allocated (the third tick after its
  timeout) is beyond the bound, and the model removes it.
* A timed-out request that is still in the request register stops requesting
  the crossbar. The grant is only registered at the slice edge, so the tag
  check of the timeout completion cannot see a grant in its own cycle. A
  request that was granted before that cycle has been sent, and its retire
  pulse is sent.
* A timeout completion passes the tag check only while the entry's age is at
  the limit.
* After a core reset no tag is allocated for six ticks.
* A second completion is dropped as long as its index has not come round to
  the same generation. The message model removes it at that allocation.
* Allocation takes bank 0's next tag when it has one, and bank 1's
  otherwise. Each next-tag register is loaded from the lowest free index of
  its bank.
* A completion from a completer passes the tag check only once the forward
  bit of its tag is set. The fence and timeout completions do not need it.
* The tag check also retires at its target a write whose header is in the
  send register in the cycle of the check (see Changes to the
  specification).
* A fence whose tag has timed out gets no fence completion, only its
  timeout completion. Without this rule, the pipeline model with fences and
  ticks together loads a fence completion in the cycle in which the timeout
  completion of the fence passes the check. The fence completion then waits
  in the own register until the index has been allocated twice more, and
  passes the check for the read that holds it.
* The fence guard counts only in cycles in which the send register is
  empty. With the latencies above, 4 cycles are enough and 3 are not, so
  the guard of 8 cycles has a margin of 4.

Counterexamples with earlier rules
----------------------------------

Each run below puts back one rule, as the plan first had it or as release
1.2 had it, and finds the error shown. The testbench case named in the last
column repeats the trace on the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule put back
     - Trace
     - Answered by
     - Testbench case
   * - ``messages_no_quarantine``, ``pipeline_no_quarantine``
     - timed-out index freed at once
     - write sent, 3 ticks, timeout; index reused by a fence and a read;
       the late completion of the write is delivered to the read
     - quarantine of three ticks (Completion timeout)
     - ``late_completion_after_timeout``
   * - ``messages_retire_unsent``, ``pipeline_retire_unsent``
     - retire pulse for every timed-out write
     - write waits for credit, 3 ticks, timeout; the retire pulse is sent
       to a counter at zero
     - retire only a write sent through the crossbar (Fences)
     - ``write_timeout_waiting_for_credit``
   * - ``messages_no_discard``, ``pipeline_no_discard``
     - request waiting for credit kept after its timeout
     - write waits for credit, 3 ticks, timeout, then granted; the counter
       keeps a write that no tag will retire
     - discard in the slice (Completion timeout)
     - ``write_timeout_waiting_for_credit``
   * - ``messages_reset_generation``
     - generations reset, no quarantine after reset
     - write sent, completer answers, core reset; the first new read takes
       the same index and generation and gets the old completion
     - quarantine after reset (Completion timeout)
     - ``completion_across_core_reset``
   * - ``messages_pass_unforwarded``
     - completion passes the tag check without the forward (release 1.2)
     - read waits for the crossbar; a completer answers its tag, and the
       completion is delivered
     - forward check (Forwarded tag)
     - ``answer_at_check``
   * - ``pipeline_pass_unforwarded``
     - completion passes the tag check without the forward (release 1.2)
     - write waits for the crossbar; a completer's completion for its tag
       passes the check in the cycle of the grant and retires the tag; the
       write leaves under the retired tag and is counted at the target,
       where no tag will retire it
     - forward check (Forwarded tag)
     - ``answer_at_check``, ``answer_for_fence``
   * - ``pipeline_find_first``
     - registered find-first instead of a next-tag register
     - two reads in back-to-back cycles both get index 0
     - next-tag register per bank (Tags)
     - ``back_to_back_single_bank``
   * - ``pipeline_short_guard``
     - fence guard of 3 cycles
     - write granted, fence enters the request register in the same
       cycle; ``fence_drained`` still shows the counter before the write
       and the fence completes
     - guard of 8 cycles (Fences)
     - ``fence_after_last_write_grant``

Changes to the specification
----------------------------

Four runs failed with the rules as the Interface specification first
stated them, and the specification now states the rule given for each. A
fifth run fails with the specification as it stands. The model passes with
the rule given for it, and the specification must be changed to match.

Reset quarantine of three ticks (``messages_reset_three_ticks``). The
specification said all tags are in quarantine for three ticks after a core
reset. The trace is a write sent just before the reset, three ticks, a new
read that takes the same index with generation 1 again, and the old
completion, which arrives at the time the write would have timed out and is
delivered to the read::

    Rule "core reset" fired.
    network[MessageSlot_2].use:Expired
    reset_hold[0]:3
    Rule "tick" fired.   (three times, reset_hold[0] 2, 1, 0)
    Rule "request allocates a tag", p: 0, r: 0, i: 0, k: Read, t: 0 fired.
    tag[0][0].generation:1
    Rule "completion reaches its owner", m: MessageSlot_2 fired.
    completion of an earlier use of the tag is delivered

Three ticks cover only a completion that comes back before its request
would have timed out. The rule is now six ticks (the timeout and the
quarantine), which gives a request caught by the reset the same lateness
bound as one that timed out. Testbench case
``completion_across_core_reset``, with the completion two ticks after the
reset quarantine of three ticks would have ended.

Second completion after reuse (``messages_unbounded_second``). The
specification said a second completion for a retired tag is always
dropped. A tag retired by a real completion goes back to the free vector at
once, and find-first hands the same index out again at light load. After
one reuse in the model (four with the 2-bit generation) the duplicate
matches::

    Rule "completer answers twice", m: MessageSlot_2 fired.
    Rule "completion reaches its owner", m: MessageSlot_2 fired.
    Rule "request allocates a tag", p: 0, r: 0, i: 0, k: Fence, t: 0 fired.
    Rule "fence completes", p: 0, i: 0 fired.
    Rule "request allocates a tag", p: 0, r: 0, i: 0, k: Read, t: 0 fired.
    Rule "completion reaches its owner", m: MessageSlot_0 fired.
    completion of an earlier use of the tag is delivered

The specification now says that a second completion is dropped if it
arrives before its index has been allocated four more times, and can
otherwise be delivered to the request that holds the index, as for a
completion more than two tick periods late. Testbench case
``duplicate_completion_after_reuse``.

Grant in the timeout cycle (``pipeline_grant_at_timeout``). The
specification did not say what happens when a request in the request
register is granted in the cycle in which its timeout completion passes the
tag check. The check reads ``sent`` as 0, sends no retire pulse and discards
the request, while the granted header leaves and is counted at the target::

    Rule "clock", arrival: 0, grant: false, ticked: true, pick: 0 fired.   (age 3)
    Rule "clock", arrival: 0, grant: false, ticked: false, pick: 1 fired.  (timeout into check)
    Rule "clock", arrival: 0, grant: true, ticked: false, pick: 0 fired.   (grant, retire, no pulse)
    invariant "writes counted at the target match the forwarded write tags and retire pulses" failed

The specification now says that a request whose tag has timed out no
longer requests the crossbar. Testbench case
``grant_in_timeout_cycle``: a write waits for credit, and the credit
arrives in the cycle after the tick that times it out.

Stale timeout in the own register (``pipeline_stale_timeout``). The sweep
loads a timeout completion into the own register in the cycle in which a
real completion retires the same tag. While the timeout completion waits
for the completion egress arbiter, the index is reused until the generation
matches, and the stale timeout then retires the new request with a timeout
status::

    Rule "clock", arrival: 0, grant: false, ticked: true, pick: 3 fired.   (completion in, age 3)
    Rule "clock", arrival: 1, grant: false, ticked: false, pick: 0 fired.  (tag retired, timeout loaded)
    Rule "clock", arrival: 0, grant: true, ticked: false, pick: 0 fired.   (index 0 reused, generation 0)
    Rule "clock", arrival: 0, grant: false, ticked: false, pick: 3 fired.  (its completion retires it)
    Rule "clock", arrival: 1, grant: false, ticked: false, pick: 0 fired.  (index 0 reused, generation 1)
    Rule "clock", arrival: 0, grant: false, ticked: false, pick: 1 fired.  (stale timeout into check)
    completion of an earlier use of the tag is delivered

The specification now says that a timeout completion passes the tag check
only while the tag has reached the timeout age. Testbench case
``stale_timeout_after_completion``: a completion arrives in the tick that
times its tag out, the completion egress is held without credit, and the
index is reused four times before the credit returns.

Retire in the forward cycle (``pipeline_retire_sent_only``). The
specification counts a request as forwarded at the tag check from the second
cycle after its grant, and retires a write at its target only if it was
forwarded. A stale timeout completion, left in the own register as in the
run above, can still pass the check when the index comes round to its
generation and the new use is three ticks old, since it takes every field
from the entry. If the new use is a write granted in the cycle of the tick
that makes it three ticks old, that timeout completion reaches the check
one cycle after the grant. The write is then in the send register, the
forward bit is not yet set, and the tag is retired without a retire pulse.
The write reaches its target and stays counted, and every later fence of
its port ends only by its timeout::

    Rule "clock", arrival: 0, grant: false, ticked: true, pick: 5 fired.   (completion in, age 3)
    Rule "clock", arrival: 0, grant: false, ticked: false, pick: 0 fired.  (tag retired, timeout loaded)
    ...                                                                    (index 0 reused, generations 0 and 1)
    Rule "clock", arrival: 0, grant: true, ticked: true, pick: 1 fired.    (write granted, age 3, stale timeout into check)
    Rule "clock", arrival: 0, grant: false, ticked: false, pick: 0 fired.  (tag retired, no pulse)
    invariant "writes counted at the target match the forwarded write tags and retire pulses" failed

The same trace is found without the faulty completer, with the completer's
own answers. The specification now says that a write counts as forwarded for
its retirement already in the cycle in which it crosses the crossbar, and the
RTL checks the send register as the pipeline model does. Testbench case: the
stale-grant phase of the ``timeouts`` run, which failed on the RTL without
the change.
