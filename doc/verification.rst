Verification
============

The router is verified at its top level by one self-checking testbench,
``upr_tb`` in ``tb/``. The bench was written from the Interface specification
alone and sees the block only at its pins. It drives the six link layers, the
payload-buffer release channels, the AXI4-Lite register interface, the three
clocks and the three resets, and it checks every header that leaves the block
against its own reference of the decode, the tag check and the routing.

Running the bench
-----------------

The bench builds with the package, the RTL, the register-file model
``sim/fakeregfile_128x64.sv`` and the files in ``tb/``, with ``tb/`` on the
include path and a time scale of 1 ns / 1 ps. You select a run with plusargs:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - one of the twelve runs below (default ``workload``),
       ``timeout_races`` (see Timeout races), ``forwarding``, the phases
       of Forwarded tag from ``errors`` alone (see Forwarded tag),
       ``forwarding_late``, the index reuse, target fence and core reset
       phases of Forwarded tag alone, ``reset_allocation``, the last
       phase of ``reset_core`` alone (see Mutant survivors), or
       ``moved_up``, the writes that move up in the request source from the
       end of ``timeouts`` alone
   * - ``+phase=NAME``
     - in the ``forwarding_late`` run, only ``wrap``, ``target_fence`` or
       ``reset``; in the ``timeout_races`` run, the grant race and then
       only ``stale_grant`` or ``fence_timeout``
   * - ``+seed=N``
     - seed of the bench's own random sequence, the same in every simulator
   * - ``+period_ns=P``
     - core clock period (default 0.943); ``clk_axil`` follows at twice it
   * - ``+hdm_vectors=FILE``
     - in the ``hdm`` run, also decode the vectors of the reference model
   * - ``+errors=N``
     - stop after N failed checks instead of the first
   * - ``+verbose=N``
     - 1 prints every header event, 2 also the pins of port 0 each cycle

The sign-off adds ``+period_ns`` from the design description of each grade,
0.943 for 1.06 GHz and 0.909 for 1.10 GHz, so the twelve runs, the netlist
runs and the mutants run at each grade's period. The bench counts cycles, and
the timeout reference of 100 MHz is asynchronous to the core clock, so only
the number of core cycles between ticks changes. In the release 1.4 build both
grades passed every run with a latency of 9 cycles and 1000 requests and 1000
completions per kcycle, and caught the same mutants.

If you define ``UPR_TB_BACKDOOR`` when you build the bench, the ``registers``
run also deposits a count into the ``UR_COUNT`` counter of slice 0 (see Mutant
survivors). That phase names a register inside the RTL, so it runs on the RTL
only. The sign-off builds the bench without the define for the RTL, the
netlists and the mutants alike, and the bench has no other way to tell them
apart.

Each run prints a line per phase and ends with ``BENCH PASS``. A failed check
prints ``BENCH FAIL`` with the cycle and the reason, and the run stops with
``$error``. A watchdog stops any run that exceeds its cycle budget. Each run
prints ``FIGURE cycles N`` before its last line. The longest runs are
``timeouts`` (72,200 cycles), ``hdm`` (38,100), ``errors`` (36,400) and
``reset_core`` (35,300). In the sign-off's Verilator build the twelve runs
took 39.4 s together in a function run of the slice after release 1.6, with
a top sign-off running beside it, under the 40 s that the sign-off asks for
so that its netlist runs and mutants stay short (the release 1.6 bench took
42 to 49 s). In CI, where the function checks of both levels and the flow
run at once, they took 45 s at both levels (run so10). The waits were shortened where a phase does not depend on their
length: the quarantine after a core reset runs out on a short tick while the
maps are programmed, range registers that a core reset has cleared are not
written again with 0, a wait of whole tick periods became a wait for the end
of the quarantine, and the scoreboard formats its debug messages only when
tracing. No check, phase, sweep case or seed was removed. Run alone with their
bring-up, the resets on every allocation (``+test=reset_allocation``) take
4.6 s and 31,700 cycles in Verilator, the phases of Forwarded tag
(``+test=forwarding``) 2.6 s and 20,400 cycles, and the last three of them
(``+test=forwarding_late``) 0.9 s and 5,800 cycles.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Generated as
   * - ``clk_core``
     - period from ``+period_ns``, high for the shorter half at 1 ps resolution
   * - ``clk_axil``
     - toggled at every rising edge of ``clk_core`` in the same process, so
       that the rising edges coincide
   * - ``clk_ref``
     - 10.0 ns, first rising edge at 3.217 ns, which no core edge shares

The bench drives the link-layer inputs on the falling edge of ``clk_core`` and
samples the outputs 1 ps later, so every transfer is counted in the cycle that
ends at the next rising edge. Register accesses are driven and sampled at the
falling core edge just before a rising edge of ``clk_axil``.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - Part
     - Behaviour
   * - Link layer, ingress
     - counts the credit pulses of each channel and sends a header only while
       it holds a credit; a held header that is not taken is an error
   * - Link layer, egress
     - gives the block its initial credits as pulses, from the cycle after it
       saw the slice's first ingress credit pulse, then returns one credit for
       each header it receives; it can hold credits back, return them at a
       random rate, give one credit in a chosen cycle, or pulse credits during
       a core reset
   * - Completer
     - answers each forwarded request after a fixed or random delay, with a
       new requester ID, a payload handle for reads and a unique serial in the
       reserved bits; on request it holds, drops or duplicates a completion,
       sends it after the timeout, or corrupts its source field, and it can
       send a completion with the tag that a waiting request or a fence holds
   * - Register master
     - AXI4-Lite accesses with optional delays between the address and data
       channels, and a monitor for responses that no access waits for
   * - Scoreboard
     - one record per request and per completion; the decode, the expected
       outcome and the fence rules are computed in the bench
   * - Release monitor
     - matches each handle on ``pb<k>_rq_rel`` and ``pb<k>_cp_rel`` with the
       header that carried it

Every request carries a serial number in its requester ID, tag and handle
fields, so a forwarded request and a restored completion can be traced back
to it. The completer's serial in the reserved bits identifies each completion,
including duplicates.

Checks in every run
-------------------

These rules are applied to every header in every run:

* A request is forwarded once, to a port of its expected set, with every bit
  except ``hdr[45:32]`` unchanged. The forwarded tag has the write bit of the
  opcode and the request's source port, and no other outstanding request of
  the same source holds its index.
* The generation of an index advances by one at each allocation, and the
  first allocation of an index after a core reset has generation 1. Both
  checks are skipped while a fence or a discarded request may have taken the
  index unseen. A fence or a discarded request whose tag the bench worked
  out in advance keeps its index checked.
* Every request gets exactly one completion at its own port, with its
  requester ID and tag restored. A completion from a completer is delivered
  bit for bit apart from those two fields.
* A completion from a completer is delivered only for a request that has
  left on ``lnk<t>_rq_out``. Its tag passes the check from two cycles after
  the grant, and the header reaches the target one cycle before that
  completion could leave on ``lnk<s>_cp_out``.
* A request whose tag the bench has worked out in advance is forwarded with
  exactly that tag (see Forwarded tag).
* Completions made by the block are completions without data and carry no
  handle. Decode misses have status unsupported request, completer ID
  ``{13'b0, port}``, length and byte count 0, and release the request's handle.
  Completion timeouts have status completion timeout and completer ID
  ``{13'b0, port}``. Fences complete with status successful.
* No header leaves a port without an egress credit, and no link layer is
  returned more than 128 ingress credits per channel.
* A handle is released exactly once, on the channel and at the port of the
  slice that dropped it, and only for a header that was dropped. A fence
  that carries a handle releases it before its completion.
* After ``rst_core_n`` falls, link-layer ``ready`` is high on the first two
  ``clk_core`` edges, and ``ready`` and the credit outputs are low from the
  third. Headers and releases may still leave in the cycle after the third
  edge, and the bench scores them like any other; from the fourth edge every
  link-layer and release output is low. ``axil_awready`` and ``axil_arready``
  are low from the first ``clk_axil`` edge after the first ``clk_core`` edge of
  the reset. Before the first release of the core reset, the outputs are only
  judged from the fifth edge, since the slices start from an unknown state.
  After a reset rises, no ready or credit output is high before the fifth
  edge.
* A completion timeout comes no earlier than two tick periods after the
  request entered the block. A timed-out index is not reused within five tick
  periods of its request, and no request is forwarded within five tick periods
  of the end of a core reset. Both bounds follow from the third tick that
  times a tag out and the three further ticks of quarantine (six ticks after a
  core reset), less one period for the phase of the first tick.
* A fence is answered at least 8 cycles after it entered the block, and only
  once every earlier write of its port is retired. No later request of the
  port is forwarded before that.
* At the end of each run every request is answered, every handle of a dropped
  header is released, the link layers hold all 128 credits per channel again,
  ``TAGS_IN_USE`` is 0 and the four counters of every slice match the bench's
  tallies.

The tick period in these bounds is taken from the smallest ``CTO_DIVIDER``
that was in effect, and an allowance of 30 ns plus 8 cycles covers the
reference-clock synchronizer.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Review findings and cases
   * - ``workload``
     - Each slice sends requests back to back to port k+1, then k+2 up to
       k+5, and the completers answer at once. In a window of 1,000 cycles per
       phase every slice must accept one request and one completion per
       cycle, every egress must send one request and one completion per
       cycle, and the latencies must not exceed 9 cycles for requests and 8
       for completions.
     - R9, R14, R15
   * - ``random``
     - 12,000 cycles of random requests from every port, with contention,
       decode misses, fences, random egress credit rates and completer delays
       of up to 300 cycles. About half of the fences carry a handle, and the
       run fails if none did. Then all six ports send to port 4 for 600
       cycles, which must forward one request a cycle and grant every port at
       least 80 times.
     - exactly-once delivery, arbitration, fence handles
   * - ``fences``
     - A fence from port 0 while the completion queue of slice 0 is full and
       completions stream to port 0; a write to a credit-starved port followed
       by a fence; a duplicate completion, a lost completion and a completion
       after the timeout for writes before fences; fences afterwards still wait
       for their writes. Then every slice sends writes alone in flight, each
       followed by held reads so that the next write takes a new tag index,
       until nearly every index has carried a lone write, and a fence from
       every port must then complete successfully within 64 cycles. Last, one
       fence from port 0 with handle ``0xE15F`` and nothing else outstanding
       must release the handle once on ``pb0_rq_rel`` and complete with status
       successful within 64 cycles.
     - R3, R4, R5, fence handle
   * - ``timeouts``
     - From every port, a read answered 3.5 tick periods late under light
       load while the port keeps allocating; reads with a second completion;
       reads held for 1.6 tick periods twice over, which must not time out;
       all 256 tags of every slice timing out together, which must raise
       ``TIMEOUT_COUNT`` of every slice by exactly 256 and leave
       ``CPL_DROP_COUNT`` unchanged, with requests waiting during the
       quarantine for the first index that leaves it; all 256 in
       use again once the quarantine is over; every fourth index (1, 5, 9 and
       so on) and then every eighth index (0, 8, 16 and so on) timing out
       among answered ones, each followed by all 256 in use again; four times
       over, all 256 tags of every slice taken and all but two of bank 1
       answered, while every port streams decode misses from before those two
       can time out until their bound of three tick periods has passed;
       requests that wait for credit past their timeout; two such requests
       per port discarded while the port streams decode misses that carry
       handles, six times over with a tick divider of 10, so that the tick
       meets the stream on either cycle of its turn; 80 timeouts per
       port behind a starved completion egress for five tick periods, which
       must all be answered within 500 cycles of the credits returning, and a
       fence behind an unanswered write among them must release the port's
       later read at its own timeout, before the credits return;
       reads answered near the timeout; the four timeout races below. Last,
       with a divider of 12 and port 1 starved of request credits, three
       writes with handles from port 0 in consecutive cycles, the first two
       in the request source's two registers: once with one credit 10 cycles
       after the second write's timeout completion, and once with one credit
       at 1.5 tick periods, which moves the second write up while the third
       takes its place, and four credits after its timeout completion. The
       second write must be discarded at its timeout with its handle released
       once and never be forwarded, its timeout completion must come 5 cycles
       after its release, the third write must be forwarded and answered, and
       a later fence of port 0 must complete with status successful within
       64 cycles.
     - R6, R12, P3, P4, timeout while waiting for credit, a request that
       moves up keeps its age
   * - ``errors``
     - 48 decode misses of every kind without contention (latency at most 11);
       160 stray completions to one idle owner, more than its egress credits,
       then a plain read; 200 completions with source fields 6 and 7; for
       each owner in turn, stray completions from the five other ports beside
       100 completions with source fields 6 and 7 at the owner's own port, so
       that both release causes meet while the release channel is busy; stray
       and malformed completions swept around decode misses of the same slice.
       Then ports 0 to 4 each hold two writes for a credit-starved port 5,
       port 5 returns a completion with the tag of each write, which the
       owner must drop, and the ports stream decode misses that carry handles
       until the writes time out and are discarded. This is done six times on
       tag bank 0 with a tick divider of 10 and once on bank 1, with bank 0
       held, with a divider of 40. The phases of Forwarded tag come next,
       and the last of them holds a core reset. In the last phase the five
       other ports send stray completions that fail the tag check of slice 2,
       one a cycle, while port 2 receives completions with source fields 6
       and 7, 30 of each with handles in each of 13 trials. The first bad
       source reaches the head of the completion queue from 8 cycles before
       to 4 cycles after the first drop is released. Every handle must be
       released once on ``pb2_cp_rel``, and ``CPL_DROP_COUNT`` and
       ``SRC_DROP_COUNT`` of slice 2 must each rise by 390. The final phase
       sets ``CTO_DIVIDER`` to 8 and starves port 5 of request credits. In
       each attempt every port sends a write with a handle to port 5, so that
       it is discarded at its timeout, and ports 0 to 4 each send a decode
       miss and a fence, both with handles, right behind it, each port at its
       own offset from the expected discard. Attempts repeat, at most eight,
       until every offset from 3 cycles before to 3 after the discard has
       been reached. Each handle must be released exactly once on
       ``pb<k>_rq_rel``, each write must be discarded with status completion
       timeout and never forwarded, the miss must end with status
       unsupported request and the fence with status successful. The phase
       prints how often the miss and the discard were released in one cycle
       and the fence in the next.
     - R2, R7, R18, completion for a request not yet forwarded, every case
       of the Forwarded tag section, two dropped completions in one slice in
       one cycle
   * - ``hdm``
     - Every way count and granularity code, in three batches over every range
       of every slice, with random upper address bits; lowest-hit priority; commit and uncommit; a range reprogrammed while
       eight writes are held behind a credit-starved port; a committed range
       rewritten without a commit; requests one granule below the base, at
       the base, at the limit and one granule above the limit of every range
       of every slice, in two rounds whose limits are bitwise complements;
       the reference model's vectors when given.
     - R8
   * - ``tags``
     - A completer holds every completion of one tag bank while port 0 sends
       back to back; once 128 are held, 300 cycles must each forward one
       request. Then every slice sends with a round trip of 400 cycles and
       must reach between 85% and 102% of 256 / (400 + 16) requests a cycle.
     - R1, R15
   * - ``registers``
     - Reset values, read-only registers, every write strobe, unmapped
       addresses, every range register of every slice, the counters and their
       clearing, ``TAGS_IN_USE``, split address and data, one access at a
       time, and reads during traffic.
     - register map
   * - ``reset_core``
     - A 16-cycle core reset in mid-traffic with credits pulsed during it,
       a read presented from the first cycle after it, requests queued for the
       first credit, and completions held from before the reset sent during
       the quarantine; then a 16-cycle reset at rest with the initial credits
       counted. Then core resets 20, 50 and 80 cycles after the previous one
       ended, while the initial credits are still returned and slice 3 drops
       a stream of completions from port 2, each falling one core cycle after
       a ``clk_axil`` edge with a read address on the first ``clk_axil`` edge
       of the reset. Then 128 core resets, each placed in the cycle in which
       slice 0 allocates the next index of tag bank 0, and every index
       up to that one forwarded again with generation 1 after its reset.
     - R17, old completion after a core reset, reset assertion, no credit
       after ``ready`` fell
   * - ``reset_other``
     - ``rst_axil_n`` for 16 cycles during an access and traffic, then the
       first access from the first cycle; ``rst_ref_n`` for 16 cycles during
       traffic; ``rst_ref_n`` held for four tick periods while a request
       waits for its timeout.
     - reset assertion
   * - ``reset_all``
     - All three resets together at their minimum lengths in mid-traffic;
       then each reset alone and all together placed in every cycle of a
       register read and a register write.
     - reset assertion
   * - ``credits``
     - 300 requests and 300 completions into idle slices; full request and
       completion queues stalled and released; after a core reset with
       credits pulsed during it, initial egress credits of 1 to 255 per
       channel, each of which must be used exactly.
     - R13, R17, initial credits counted once

The further cases are covered as follows:

.. list-table::
   :header-rows: 1

   * - Case
     - Run and check
   * - A request still waiting for credit times out and is discarded, never
       sent under a reused tag
     - ``timeouts``: the request gets a completion timeout, its handle is
       released, and it is never forwarded after the credits return
   * - After a core reset an old completion does not match a new tag, because
       every tag stays in quarantine for six ticks
     - ``reset_core``: completions for requests from before the reset are sent
       after it and must be dropped, and no request is forwarded within five
       tick periods of the reset
   * - Initial credits are counted exactly once, with the reset order of the
       specification
     - ``credits`` and ``reset_core``: egress credits start in the cycle after
       the first ingress credit pulse, credits pulsed during the reset are
       lost, and exactly 128 ingress credits return per channel
   * - Reset assertion is synchronous inside each domain
     - all reset runs: the reset ports fall at an arbitrary phase, and the
       ports of the domain must be quiet from the edges that the
       specification names (see the checks above)
   * - A completion for a request that still waits in its slice is dropped,
       and the request is forwarded or times out as if it had never come
     - ``errors``: every case of the Forwarded tag section, on both tag banks
       (see Forwarded tag)
   * - A duplicate that comes after four more allocations of its index is
       dropped while the request that then holds the index waits, and
       delivered to it from ``G+2``
     - ``errors``: the reuse phase of Forwarded tag, on both tag banks
   * - A core reset loses a waiting request without a trace, and the request
       that next takes its index drops completions until it is forwarded
     - ``errors``: the core reset phase of Forwarded tag
   * - A fence of the target port, or of any other port, does not wait for a
       write that waits for that target's credit
     - ``errors``: the target fence phase of Forwarded tag
   * - A stale timeout completion that passes the check in ``G+1`` of a
       write granted in its timing-out tick retires the write at its target
     - ``timeouts``: the stale timeout phase in ``G+1`` (see Timeout races)
   * - A fence drained in the tick that times it out gets exactly one
       completion, and the next use of its index none of the fence's
     - ``timeouts``: the fence phase of Timeout races

Timeout races
-------------

The last four phases of the ``timeouts`` run repeat on the RTL the traces of
the protocol models' runs ``pipeline_grant_at_timeout`` and
``pipeline_stale_timeout`` (review findings P3 and P4) and two counterexamples
of the protocol models, a stale timeout completion in the cycle after a grant
and a fence drained in the tick that times it out. You can run them alone
with ``+test=timeout_races``, and ``+phase=stale_grant`` or
``fence_timeout`` runs the grant race and then one of the last two. All four
use a tick divider of 20, which gives 212.09 core cycles a tick. The cycle in
which a tick reaches the slices is not visible at the pins, so the bench
counts time from the cycle in which the timeout completions of a tick leave
the block. A read that is never answered gives that cycle first, and every
batch of the grant race gives it again.

A tick is seen in the first core cycle after an edge of ``clk_ref``, so tick
``k`` leaves its timeout completions in cycle ``floor(origin + 212.09 k)`` for
one real origin. Each observed tick bounds the origin to an interval one cycle
wide, and the bench keeps the intersection of these intervals and predicts
from its middle. After the grant race the origin is known to 0.11 cycles in
the ``timeouts`` run, which places a later tick on the right cycle. A single
observation left the prediction one cycle off for some ticks.

Grant in the timeout cycle. Every request egress is held with no credit left
in the block. Each port sends a write to the next port in the middle of a tick
period, and the target gets exactly one credit at a chosen offset from the
predicted timeout completion. The first batch places the six credits 5 cycles
apart. The second places them one cycle apart across the bracket that the
first found, and the third from three cycles before the first late cycle to
two after it, which must show the same first late cycle.

.. list-table::
   :header-rows: 1

   * - Credit
     - Expected outcome
   * - before the first late cycle
     - The write is forwarded and gets the completion timeout, and its
       retirement reaches the target: a fence of its port, placed behind a
       second write whose completion is held, completes successfully within
       64 cycles of that write's completion.
   * - from the first late cycle on
     - The write gets the completion timeout, is never forwarded and has its
       handle released. The credit sends the port's second write.
   * - any, within one batch
     - Every credit that sent its write came before every credit whose write
       was discarded.

In the first two batches the second write waits behind the first and takes
the credit when the first is discarded. In the third it is queued only after
the race, so that a grant in the cycle after the tick would send the
discarded header.

Two writes timing out together. Each port then sends two writes in one tick
period, so that both time out at the same tick, and its target gets two
credits in consecutive cycles. A port is granted once a cycle, so the second
write can be granted no earlier than the cycle after the first. When the
first write takes the last credit that still sends, the second credit comes
in the first late cycle and the second write must be discarded. The
predicted tick can be one cycle off, so the pairs are placed at the first
late cycle less two, less one and exactly, two ports each. The batch is
repeated with the placements rotated, up to nine times, until every port has
sent its first write on the last sending credit. The phase fails if a port
never does, because the case was then not reached. Credits left in the block
by discarded writes are used up by reads before the next batch.

Stale timeout behind a reused index. The completion egress of port 5 is held
with no credit left in the block. A read from port 5 is answered through
port 1, so that its completion waits at that egress across the tick that
times the read out, and the other 255 tags of port 5 are taken by reads whose
completions are held. One credit then lets the real completion through while
the timeout completion waits in the own register. Four further reads take the
freed index in turn, answered through ports 2, 3, 4 and 1, and each of the
first three is let through by one credit. The fourth has the first read's
generation again and is held by its completer, so the next credit can only go
to the stale timeout completion. The run checks that:

* the first read gets its real completion, ``TIMEOUT_COUNT`` of slice 5 rises
  by one and ``CPL_DROP_COUNT`` does not change,
* ``TAGS_IN_USE`` reads 256 with every tag held, and every further read takes
  the same index,
* the first three further reads get their real completions,
* the stale timeout completion is dropped while the fourth read holds the
  index, which shows as ``CPL_DROP_COUNT`` rising by one with no completion
  at the pins, and the fourth read then gets its own completion.

The phase fails when the timeout completion takes the first credit, or is
dropped before the fourth reuse, because the case is then not reached. It
relies on a round-robin that, with port 0 served last, serves ports 1 to 4
ahead of the own completions.

Stale timeout completion in ``G+1``. This phase builds the same stale timeout
completion, but the fifth use of the index is a write of port 5 to port 0,
whose request egress is starved, and the completer drops it. The fillers go
to port 1 and the first three reuses to ports 2, 3 and 4. A decode miss of
port 5 that waits behind the starved completion egress first measures the
cycles from a completion egress credit to an own completion on
``lnk5_cp_out`` (7), and leaves the own completions served last. The credit
that retires the third reuse comes in the middle of a tick period, so the
write takes the index then and times out at the third tick after it. Port 0
then gets one request credit in the last cycle that still sends the write at
that tick, so the grant ``G`` falls in the tick cycle ``T``, and port 5 gets
one completion credit that places the stale timeout completion at the tag
check in ``G+1``. Both credits are shifted together by -2 to +2 cycles, one
placement per repetition of the whole sequence.

.. list-table::
   :header-rows: 1

   * - Shift
     - Outcome at the pins
   * - -2 and -1
     - The write is forwarded. The stale completion reaches the check before
       the tag is three ticks old and is dropped (``CPL_DROP_COUNT`` rises by
       one), and the write gets its own timeout completion later.
   * - 0
     - The write is forwarded 6 cycles after its credit, and the stale
       timeout completion is delivered to it in the same cycle, with its
       requester ID and tag and status completion timeout. This is the case.
   * - +1 and +2
     - The write is discarded at its timeout and gets the stale completion.

For every shift the write must end with exactly one completion, with status
completion timeout, and every held tag must be answered and ``TAGS_IN_USE``
read 0. Once the quarantine is over, a fence of port 5 must then complete
successfully within 64 cycles of its entry, which shows that the write was
retired at port 0. The phase fails if no shift reaches the case. A simulation
that printed the tag check of slice 5 showed the stale completion at the check
one cycle after the tick, with the index being sent through the crossbar in
that cycle and not yet marked as sent.

On the RTL at ``25699c7``, which takes the send for the retirement only from
the cycle after the forward, the ``timeouts`` run stops at the fence after
the case:

.. code-block:: text

   BENCH FAIL: cycle 56536: fence 38503 of port 5 ended with status 101 451 cycles after it entered, expected success within 64; a write of port 5 is still counted at port 0 (write 38502 of shift 0 forwarded)

With ``+errors=30`` every later fence of port 5 fails in the same way, because
the write stays counted at port 0. The earlier shifts pass on that RTL.

Fence drained at its timeout. Ports 0 to 4 each send a write whose completion
the completer holds and a fence behind it, both in the middle of a tick
period, so that the tags of both time out at the third tick after it. The
held completion is then sent so that the fence would be answered at a chosen
offset from the predicted timeout completion of that tick. A first batch, with
the drain well before the tick, measures the cycles from the completion on
``lnk<t>_cp_in`` to the fence completion (20). Three batches then place the
drains at offsets -6 to -2, -4 to 0 and -2 to +2, one port each.

.. list-table::
   :header-rows: 1

   * - Check
     - Expected outcome
   * - Fence
     - Exactly one completion, either the fence completion (successful) or
       the completion timeout. Within one batch, no fence drained later ends
       successfully when one drained earlier timed out.
   * - Sweep
     - At least one batch has both outcomes, so some fence was drained in
       the tick that timed it out.
   * - Next use of the index
     - Once the quarantine is over, held reads take the free indices below
       the fence's, and the next read takes the fence's index with the next
       generation. It must get its completer's completion and none made by
       the block.

The last fence to end successfully was drained at -2 cycles in every batch,
and the first batch had no timeout. A simulation that printed slice 2 showed
that fence's completion taken in the tick cycle itself, its timeout taken one
cycle later, the fence completion passing the tag check and the timeout
completion dropped. A fence that ends successfully may have had its timeout
made and dropped, and its index may stay in quarantine, so the bench allows
one such timeout in the counters and waits out the quarantine before the next
use.

The RTL at ``25699c7`` passes this phase too. On a copy of the current RTL in
which the retire reaches the tag state one cycle later while the check still
guards only the first cycle, ``+test=timeout_races +phase=fence_timeout
+errors=20`` fails in exactly the fence drained in the tick of each batch:

.. code-block:: text

   BENCH FAIL: cycle 11922: second completion (status 101) delivered for request 2249
   BENCH FAIL: cycle 13619: second completion (status 101) delivered for request 2285
   BENCH FAIL: cycle 15316: second completion (status 101) delivered for request 2321

followed by ``CPL_DROP_COUNT`` and ``TAGS_IN_USE`` failures in the final
checks.

Forwarded tag
-------------

From release 1.3 a completion passes the tag check only once its request has
been forwarded, as the Forwarded tag section of the Interface specification
sets out cycle by cycle. The late phases of the ``errors`` run check each case
of that section on both tag banks, with port 5 starved of request credits and
answering as the completer. You can run them alone with ``+test=forwarding``.
The sign-off takes at most twelve runs, so they have no run of their own.

The bench places a completion at the owner's tag check by the cycle in which
it drives it on ``lnk5_cp_in``, 6 cycles ahead as the specification gives.
The grant ``G`` is not seen at the pins. The bench gives port 5 one egress
credit in a known cycle, measures when the waiting write leaves on
``lnk5_rq_out`` and takes ``G`` to be 3 cycles before that. The tick that
times a write out is found with the grant race of Timeout races. The last
credit that still sends its write is granted in the tick cycle, so the tick
comes 3 cycles after that credit. Before it works out a tag, the bench shows
where allocation stands with two held reads (see Choices where the
specification is open).

.. list-table::
   :header-rows: 1

   * - Figure, measured at the pins
     - Value
   * - egress credit on ``lnk5_rq_out_credit`` to the write on
       ``lnk5_rq_out``
     - 6 cycles, so the grant comes 3 cycles after the credit
   * - completion on ``lnk5_cp_in`` to ``lnk0_cp_out``, without contention
     - 8 cycles
   * - last check cycle that drops, first that delivers
     - ``G+1`` and ``G+2``, in both banks
   * - first credit that comes too late to send a write that times out,
       counted from the timeout completion
     - 9 cycles before it

Both figures of the specification also hold inside the block. In a simulation
that printed the slice's grant input, its send to the crossbar, its tag check
and its tick beside the bench, the grant came 3 cycles after the credit, the
write was sent in ``G+1`` and left on ``lnk5_rq_out`` in ``G+3``, and every
completion reached the tag check exactly 6 cycles after it was taken on
``lnk5_cp_in``. A write that waited for credit took its tag 5 cycles after it
entered. The predicted tick can lie a cycle off the slice's tick, which the
spread of five completions around it covers.

.. list-table::
   :header-rows: 1

   * - Phase
     - Completion at the owner's tag check
     - Expected outcome
   * - Write answered before it is forwarded
     - while the write of port 0 waits for its credit
     - Dropped. ``CPL_DROP_COUNT`` of slice 0 rises by one and the handle is
       released on ``pb0_cp_rel``. One credit then sends the write with the
       tag that the bench worked out, and the completion of the forwarded
       header is the only one that the requester gets. A fence of port 0 then
       completes successfully within 64 cycles.
   * - Allocation
     - in each cycle from the write's ingress to 8 cycles after it, one write
       each
     - Dropped. The write is forwarded on its credit and answered by the
       completion of its forwarded header.
   * - Grant
     - ``G-2``, ``G-1``, ``G`` and ``G+1``, one write each
     - Dropped, as above.
   * - Boundary
     - ``G+2`` and ``G+3``
     - Delivered. The completion of the forwarded header comes later and is
       dropped.
   * - Fence
     - a completer's completion with the tag of a fence of port 1 that waits
       for a held write
     - Dropped. The fence completes successfully within 64 cycles of the
       write's completion. The next read on the fence's index must carry the
       next generation, which shows that the bench had the fence's tag.
   * - Timing-out tick
     - one write each from ports 0 to 4, with completions from two cycles
       before the predicted tick to two after it
     - Dropped. Every write is discarded, never forwarded, has its handle
       released on ``pb<k>_rq_rel`` and gets its timeout completion.
       ``TIMEOUT_COUNT`` rises by one.
   * - Own timeout completion
     - a completer's completion with the same tag after the timeout completion
     - Dropped. ``CPL_DROP_COUNT`` of each slice has risen by two over the
       phase.

Every phase but the first runs on bank 0 and again on bank 1, with 128 held
reads filling bank 0. In the grant and boundary phases, a write that does not
leave in the cycle predicted from its credit fails the phase, because its
completion was then not placed.

On the RTL of release 1.2, which delivers a completion for a request that
still waits and retires its tag, ``+test=forwarding +seed=12`` fails at its
first check, with the same lines in Verilator and in the simulator:

.. code-block:: text

   BENCH FAIL: cycle 1344: completion 137 with tag 2802 delivered at port 0 for write 137, which waited in its slice and was not forwarded

With ``+errors=8`` the run goes on. The write is still forwarded on its
credit, under the retired tag, its completer's completion is dropped, and the
fence of port 0 ends only by its timeout:

.. code-block:: text

   BENCH FAIL: cycle 1376: completion 137 with tag 2802 of write 137, which waits for credit, was not dropped with its handle released on pb0_cp_rel (state 2)
   BENCH FAIL: cycle 1394: CPL_DROP_COUNT after a completion for a write that waits for credit at 1008 reads 00000000, expected 00000001 under mask ffffffff
   BENCH FAIL: cycle 1394: write 137 stopped waiting for credit after a completion for its tag came (state 3)
   BENCH FAIL: cycle 1401: request 137 from port 0 forwarded to port 5 in state 3 (after its completion, its reset or a second time)
   BENCH FAIL: cycle 1432: write 137 ended with status 000 from completion 137, expected the completion of its forwarded header
   BENCH FAIL: cycle 4292: fence 140 of port 0 ended with status 101 2846 cycles after it entered, expected success within 64; the write answered before it was forwarded is still counted at port 5

The ``errors`` run fails on that RTL in its phase with completions for writes
that wait for credit:

.. code-block:: text

   BENCH FAIL: cycle 6190: completion 2359 with tag 2001 delivered at port 0 for write 212, which waited in its slice and was not forwarded

The checks that the release 1.2 RTL passes were seen to fail on copies of the
release 1.3 RTL with one change to the tag allocator each:

.. list-table::
   :header-rows: 1

   * - Change
     - Failure
   * - the send counts at the check one cycle later
     - ``completion 152 at the tag check in G+2, after the forward, was not
       delivered to write 149 (answered by 153, state 3)``
   * - the send counts at the check in its own cycle
     - ``completion 148 with tag 2001 delivered at port 0 for write 146, which
       waited in its slice and was not forwarded``
   * - a tag in quarantine still passes the check
     - ``completion 2091 delivered for request 2123 in state 5 (a second
       completion)``, then ``completion 2091 for write 2123 of port 0 after
       its timeout completion was not dropped (state 2)``

Index reuse, target fences and a core reset. Three more phases end the
``errors`` run. You can run them alone with ``+test=forwarding_late``, which
brings the block up, measures the credit-to-grant delay as above and then
runs them, and ``+phase=wrap``, ``target_fence`` or ``reset`` selects one.
They use a tick divider of 1000, so no write times out while it waits.

In the reuse phase, two held reads keep the two lowest free indices of a bank
and port 0 sends writes one at a time to port 3, each answered before the
next enters. The writes then alternate between the next two free indices,
and the ninth write is the fifth use of the first index, with the first
write's tag. The ninth write goes to the starved port 5. A duplicate of the
first write's completion, with a handle, is kept back and sent in one of two
ways. The phase runs on bank 0 and, with 128 held reads filling bank 0, on
bank 1.

.. list-table::
   :header-rows: 1

   * - Phase
     - Sequence
     - Expected outcome
   * - Reuse, duplicate while the fifth use waits
     - the duplicate comes while the ninth write waits for credit, then port
       5 gets one credit
     - The duplicate is dropped, its handle is released on ``pb0_cp_rel``
       and ``CPL_DROP_COUNT`` of slice 0 rises by one. The write keeps
       waiting, is forwarded with the predicted tag and gets the completion
       of its forwarded header. A fence of port 0 then completes
       successfully within 64 cycles.
   * - Reuse, duplicate in ``G+2``
     - the duplicate reaches the tag check in ``G+2`` of the ninth write,
       whose own completion, with a handle, is sent after it
     - The duplicate is delivered to the ninth write, with its requester ID
       and tag. The write's own completion is dropped, its handle is
       released and ``CPL_DROP_COUNT`` rises by one. A fence of port 0 then
       completes successfully within 64 cycles, so the write was retired at
       port 5 exactly once.
   * - Target fence
     - a write of port 0 waits for credit at port 5, followed by a fence of
       port 0, and port 5 returns a completion with each of their tags
     - Both completions are dropped (``CPL_DROP_COUNT`` rises by two). A
       fence of port 5 and one of port 2 each complete successfully within
       64 cycles, once while the write waits and once while it is held at
       port 5 after its credit. The fence of port 0 stays open until the
       write is answered by the completion of its forwarded header, and then
       completes successfully within 64 cycles of it. A second fence of port
       0 completes within 64 cycles.
   * - Core reset
     - a write of port 0 waits for credit with a predicted tag, and
       ``rst_core_n`` is held low for 16 cycles. During the quarantine, port
       5 returns a completion with the old tag and one with the tag that the
       index takes next, and gets one request credit. A tick divider of 2
       then ends the quarantine.
     - Both completions are dropped with their handles released, and
       ``CPL_DROP_COUNT`` reads 2. Nothing leaves on ``lnk5_rq_out`` or
       ``lnk0_cp_out`` and no handle is released on ``pb0_rq_rel`` for the
       lost write. Held reads then fill the indices below the old one, and a
       new write takes the old index with generation 1. A completion with
       its tag while it waits is dropped (``CPL_DROP_COUNT`` 3), and the
       write is forwarded on its credit and answered by the completion of
       its forwarded header.

The core reset clears the tallies, the tag mirror and the counters, and the
wait for late timeout completions at the end of the run restarts from it.

On the RTL of release 1.2, ``+test=forwarding_late`` fails in each phase that
sends a completion for a waiting request. The reuse phase stops at its first
case, so its later cases are checked on the copies below:

.. code-block:: text

   +phase=wrap
   BENCH FAIL: cycle 1618: completion 148 with tag 3001 delivered at port 0 for write 148, which waited in its slice and was not forwarded
   BENCH FAIL: cycle 1650: duplicate 148 of the first use's completion with tag 3001, sent while the fifth use 148 waits for credit, was not dropped with its handle released on pb0_cp_rel (state 2)
   BENCH FAIL: cycle 1668: CPL_DROP_COUNT after a duplicate for the waiting fifth use of an index at 1008 reads 00000000, expected 00000001 under mask ffffffff
   BENCH FAIL: cycle 1668: fifth use 148 stopped waiting for credit after the duplicate came (state 3)
   BENCH FAIL: cycle 1668: fifth use 148 ended with status 000 from completion 148 (forwarded in cycle -1), expected its own completion after the forward
   +phase=target_fence
   BENCH FAIL: cycle 1406: completion 140 with tag 3001 delivered at port 0 for write 140, which waited in its slice and was not forwarded
   BENCH FAIL: cycle 1407: completion 141 with tag 1002 delivered at port 0 for fence 141, which waited in its slice and was not forwarded
   BENCH FAIL: cycle 1438: early completions 140 (write 140) and 141 (fence 141) from port 5 were not both dropped (states 2 and 2)
   BENCH FAIL: cycle 1456: CPL_DROP_COUNT after early completions for a waiting write and its fence at 1008 reads 00000000, expected 00000002 under mask ffffffff
   BENCH FAIL: cycle 1498: fence 141 of port 0 answered before its write was forwarded
   BENCH FAIL: cycle 1558: fence 141 of port 0 answered before its write was answered
   +phase=reset
   BENCH FAIL: cycle 2943: completion 144 with tag 2801 delivered at port 0 for write 143, which waited in its slice and was not forwarded
   BENCH FAIL: cycle 2975: completion 144 with tag 2801 of write 143, which waits for credit on the index of a write lost in the core reset, was not dropped with its handle released (state 2)
   BENCH FAIL: cycle 2992: CPL_DROP_COUNT after a completion for the write on the old index at 1008 reads 00000002, expected 00000003 under mask ffffffff
   BENCH FAIL: cycle 2992: write 143 on the old index ended with status 000 from completion 144, expected the completion of its forwarded header

These lines come with ``+errors=30``. The checks that release 1.2 passes
were seen to fail on copies of the release 1.3 RTL, each changed as listed,
with ``+test=forwarding_late`` and the phase named:

.. list-table::
   :header-rows: 1

   * - Change
     - Phase
     - Failure
   * - the tag check reads the send one cycle late
     - ``wrap``
     - ``duplicate 162 of the first use's completion at the tag check in
       G+2 was not delivered to the fifth use 162``, then ``own completion
       163 of the fifth use 162, after the duplicate was delivered, was not
       dropped``
   * - the retirement at the target reads the send one cycle late
     - ``wrap``
     - ``fence 165 of port 0 after the duplicate answered the fifth use not
       answered, expected success within 64 cycles``
   * - the drain of a source reads the counters of the target with its
       number
     - ``target_fence``
     - ``fence 144 of port 5 while a write of port 0 is at it not answered,
       expected success within 64 cycles``
   * - the drain of every source waits for every counter
     - ``target_fence``
     - as above, and ``fence 145 of port 2 while a write of port 0 is at
       port 5 not answered``
   * - every retirement goes to port 0
     - ``target_fence``
     - ``fence 141 of port 0 not answered after its write, expected success
       within 64 cycles of the write's completion``, then ``fence 148 of
       port 0 after its write was answered not answered``
   * - the send register keeps its request through a core reset
     - ``reset``
     - ``write 140, lost in the core reset while it waited, left traces: 1
       requests on lnk5_rq_out``
   * - the tag table keeps its valid bits and generations through a core
       reset, and the check needs no send
     - ``reset``
     - ``completion 140 with tag 3001, sent in the quarantine after the core
       reset, was not dropped``, then ``CPL_DROP_COUNT after two completions
       in the quarantine ... reads 00000001``
   * - the generations survive a core reset
     - ``reset``
     - ``request 143 of port 0 forwarded with tag 3801, the bench expected
       2801``, beside the check of the first generation after a core reset

Figures
-------

The ``workload`` run prints the figures that the limits of the top level
name:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Limit
   * - ``req_per_kcycle``
     - requests accepted per slice per 1,000 cycles, lowest slice and phase
     - at least 1000
   * - ``cpl_per_kcycle``
     - completions accepted per slice per 1,000 cycles, lowest slice and phase
     - at least 1000
   * - ``latency_max_cycles``
     - largest latency of a request or a completion, pins to pins
     - at most 11
   * - ``cycles``
     - length of the run in core cycles
     -

Every other run prints ``cycles`` too. The ``workload`` run also gives the
switching activity for power, with every slice active as source, target,
completer and owner.

Choices where the specification is open
---------------------------------------

The bench takes these positions where the Interface specification leaves
room. Each is a question for the specification's owner.

* A completion timeout made by the block is a completion without data
  (opcode ``4'h8``).
* The ports of a domain may stay active for up to four edges of its clock
  after the reset port falls. No transfer may be accepted in the cycle in
  which the reset port rises or in the three cycles after it, and the slices
  must be ready 32 cycles after it.
* An access that the register block accepted before the core reset and
  answers more than two register cycles after it must end with ``SLVERR``.
* A fence with no writes outstanding is answered within 64 cycles, also
  behind a full completion queue.
* Requests from one port leave its request queue in order, so the ingress
  credit pulses tell which requests had entered decode before a range
  changed.
* With a round trip of 400 cycles the rate reaches at least 85% of the stated
  bound.
* A core reset clears the generation of every index, so the first allocation
  of an index after the reset has generation 1.
* A tag that has timed out stays timed out. When its timeout completion has
  to wait for egress credits across further ticks, it is still delivered once
  the credits return, and no new timeout period starts.
* A timeout completion is counted in ``TIMEOUT_COUNT`` when it is made, also
  when the real completion passes the tag check first. It is then dropped and
  counted in ``CPL_DROP_COUNT``.
* To address a request that waits for credit, or a fence, the bench takes
  the next index of a bank to be the lowest one that no forwarded request
  holds and that cannot be in quarantine, once two held reads have shown
  where allocation stands. It waits until no index of the port can be
  leaving quarantine before it works out a tag. A request whose tag was
  worked out must be forwarded with it, and the read that takes a fence's
  index next must carry the next generation, so a wrong guess fails the
  phase.
* The cycles from an egress credit to the grant, and from a tick to the
  timeout completions at the pins, are not given. The bench measures the
  first and finds the tick from the grant race (see Forwarded tag).
* An index whose timeout completion was made but lost to the real completion
  may stay in quarantine or be free at once. The stale timeout phase waits up
  to four tick periods for a new request to take it.

Not checked
-----------

Counter saturation at ``0xFFFF_FFFF`` would need 2\ :sup:`32` events and is
not checked. Scan shift and ``test_mode`` are left to the scan simulation.
A core reset marks every completion still in the block as lost, so a
completion handle that was lost before a core reset of the same run is not
reported by the final checks.
Two accesses presented on the read and write channels in the same cycle, and
misaligned addresses, are not tried. The phases of Forwarded tag place every
completion at the owner without contention. The allocation and the tick are
not seen at the pins, so those phases cover each with completions in several
cycles around it. The lone writes of ``fences`` do not reach every tag index:
on the release 1.6 bench 22 indices per port were never taken by a lone
write, and the count was not repeated after the waits were shortened.

Mutant survivors
----------------

The sign-off draws mutants of the RTL, each one bit of an operator, a
condition, a constant or a register, and runs all twelve runs against each. A
mutant survives when every run still passes. In the whole sign-off runs of
record so02 (slice at ``70158af``, top at ``d8aa8aa``) the slice caught 26 of
30 mutants of the ``all`` draw and 17 of 20 of the ``control`` draw, and the
top 29 of 30 and 19 of 20. The sign-off draws its mutants from the RTL, so
the draw changes with the RTL. In the release 1.3 build (run so06) the slice
caught 26 of 30 of the ``all`` draw and 20 of 20 of the ``control`` draw, and
mutants 5, 14, 15 and 28 survived. Mutant 5 was caught on the RTL of release
1.2, and by an argument and one simulation, not by proof, it cannot be reached at the pins from release 1.3 (below). Mutant 15 is
new to this draw: the bench reached its case but reported no lost handle,
because a core reset later in the same run marks every completion still in the
block as lost. A phase added after the release build catches it (below). Those of the top, run on the RTL with the register stage of the slice
configuration bus and the copied core reset (``7a7e8b2``), catch 29 of 30 and
19 of 20. That draw holds the same mutants as so02. With the RTL of release
1.3 and the bench of this revision the top again catches 29 of 30 and 19 of
20, with the same survivors. In the release 1.4 build (run so07), whose RTL
and bench are those of release 1.3 with the phase added after its tag, the
slice caught 27 of 30 and 20 of 20 at both grades, with survivors 5, 14 and 28,
and the top 29 of 30 and 19 of 20. The release 1.5 build (run so08) adds
spare cells and the metal revision to the RTL, where no mutant of the draws
lies, and keeps the bench: the same draws gave the same counts and survivors
at both levels and grades. In the release 1.6 record runs, with the mended
slice and the bench of this revision, the slice caught 28 of 30 and 20 of 20
at both grades: mutant 5 is now caught by the last phase of ``errors``, and
14 and 28 survive. The top caught 29 of 30 and 19 of 20 at both grades, with
the same survivors 22 and 98. The release runs of release 1.6 (run so10) gave
the same counts and survivors. With the shorter bench of ``fb4ba36`` the
slice again caught 28 of 30 and 20 of 20, with survivors 14 and 28, and the
top 29 of 30 and 19 of 20, with survivors 22 and 98 (CI, run so10).

The table lists every survivor of these runs, by level, draw and number, with
the check that now catches it or the reason why none does. It also lists slice
mutants 91 and 98. Both were caught in so02 only because the tick happened to
meet the traffic on the right cycle, and both survived once the longer
``timeouts`` run moved the tick. The checks named for them now catch them on
purpose.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw, number
     - Mutant
     - Now
     - Caught by, or reason
   * - slice
     - all, 5
     - ``request_release`` drops its pending handle when a decode-miss
       release comes with no discard beside it (``first_valid`` stuck at 0
       in the update of ``pending_valid``)
     - caught
     - ``errors``, the release channel beside a discard: since release 1.6 a
       fence's handle release follows a decode miss's release beside a
       discard, and the fence's handle is lost (below). From release 1.3 to
       1.5 it survived; ``errors`` caught it on the release 1.2 RTL.
   * - slice
     - all, 6
     - ``request_source`` lets the wait register request in the cycle after
       its tag timed out (``!wait_expired_next`` stuck at 1)
     - caught
     - ``timeouts``, two writes timing out together: the second write of
       port 0 is sent on a credit in the first late cycle
   * - slice
     - all, 14
     - ``ur_counter`` never sets bit 25 of ``UR_COUNT``
     - survives
     - needs 2\ :sup:`25` decode misses; caught on the RTL only, by the
       deposit that ``UPR_TB_BACKDOOR`` builds in (below)
   * - slice
     - all, 28
     - ``tags`` takes the allocation increment of index 124 (bank 0) in the
       first cycle of a core reset instead of clearing it (``reset_n`` stuck
       at 1 in the generation update of that index)
     - survives
     - equivalent at the pins for resets of the specified length;
       ``reset_core`` places a reset on every allocation of bank 0 and does
       not catch it (below)
   * - slice
     - all, 15 (release 1.3 draw)
     - ``completion_head_take`` takes a completion with source field 6 or 7
       and a handle while the release channel cannot accept its handle
       (``source_release_ready || !completion_has_handle`` stuck at 1)
     - caught
     - ``errors``, tag-check drops beside bad source fields: a handle of
       port 2 is never released
   * - slice
     - control, 91
     - ``request_release`` never holds a second handle
       (``pending_valid`` stuck at 0)
     - caught
     - ``timeouts``, discards beside decode misses: a handle of port 0 is
       never released
   * - slice
     - control, 98
     - ``tags`` offers the timeout of index 242 again after it was made
       (``!quarantine[tag]`` stuck at 1 for that index)
     - caught
     - ``timeouts``, every tag timing out: ``TIMEOUT_COUNT`` of slice 0
       rises by more than 256
   * - slice
     - control, 100
     - ``tags`` loses one node of the search for the next timed-out tag of
       bank 0 (``expired_search.prefix[651]``, the OR of indices 8 to 11,
       stuck at 0)
     - caught
     - ``timeouts``, every eighth index timing out: 14 reads of port 0 get
       no completion timeout
   * - slice
     - control, 106
     - ``tags`` toggles the timeout candidate of bank 1 while it waits
       (``candidate_valid[1]`` inverted where it holds)
     - caught
     - ``timeouts``, bank 1 beside decode misses: a read of port 0 on
       index 129 gets no completion timeout while the misses stream
   * - top
     - all, 22
     - the gate of the range 2 decode copy of slice 5
       (``u_slice5.decoder.g_copy[2].copy_gate``) gets the inverted core
       clock, so the copy loads on the falling edge
     - survives
     - equivalent at the pins (below)
   * - top
     - control, 98
     - the bus select register of slice 3 (``u_slice3.registers.select_q``)
       comes out of reset high
     - survives
     - not reachable (below); caught in so02 only by a failed grant race

Pending handle (slice, all 5). The request release channel sends one handle a
cycle and holds one more when two releases come in one cycle. The mutant
loses a first-input release that comes while a handle is held with no discard
beside it. A discard comes only from a request whose tag timed out while it
waited for credit. From release 1.3 to release 1.5 only a decode miss used
the first input, and a decode miss does not take the own completion register
twice in a row while a timeout waits, so the case rested on an argument and
one simulation as unreachable at the pins. From release 1.6 a fence releases
its handle on the same input when it takes its tag, which needs no own
completion register, so a fence right behind a decode miss released beside a
discard reaches the case. The formal check of the request release
(``formal/``, ``make formal-release``) finds it under the top's grant rule
within its bound, as it finds it with free grants and with the miss
interlock cut. The last phase of ``errors`` sweeps the miss and the fence
around the discard, and with the mutant applied to a copy of the RTL it fails
with ``handle 3132 of fence 12594 of port 2 was never released on
pb2_rq_rel``. The sign-off's draw caught it in the same run.

Bad source beside tag-check drops (slice, all 15 of the release 1.3 draw).
The completion release channel of a slice sends one handle a cycle and holds
one more. A completion dropped at the tag check is never refused, so a
completion with source field 6 or 7 must wait at the head of the completion
queue while a handle is held and a drop is released beside it. The mutant
takes that completion anyway, counts it in ``SRC_DROP_COUNT`` and loses its
handle. The earlier ``errors`` phase with stray and bad-source completions
for each owner reaches this case, but the core reset in the phases of
Forwarded tag marks the completions still in the block as lost, so the lost
handles went unreported (see Not checked). The last phase of ``errors``
therefore comes after that reset and checks its own handles. With the mutant
applied to a copy of the release 1.3 RTL, it fails with ``completion 7516
(handle 1d5c, source field 7, via port 2) was not released on pb2_cp_rel``.
With ``+errors=1000``, 331 of the 390 bad-source handles are not released,
while both counters still match. The phase passes on the RTL of release 1.3.

Counter bit 25 (slice, all 14). ``UR_COUNT`` counts decode misses, and each
miss holds the own completion register for two cycles. Bit 25 first rises
after 2\ :sup:`25` misses, more than 67 million cycles, while the longest run
takes about 70,000. A sign-off bench may not reach inside the design, and the
sign-off simulates each mutant on a flattened copy of the slice whose
registers have new names, so no deposit into the counter can run there. With
``UPR_TB_BACKDOOR`` defined, the ``registers`` run deposits ``0x01FF_FFF0``
into the counter of slice 0, sends 32 decode misses from port 0 and expects
``UR_COUNT`` to read ``0x0200_0010``. It passes on the RTL in Verilator and
in the simulator. With bit 25 of the next count held at 0 in a copy of the
counter module, it fails with ``UR_COUNT after the carry into bit 25 at 1004
reads 00000010``. The sign-off never builds this phase, so the mutant stays a
survivor there, like the counter saturation in Not checked.

Generation of one index through a reset (slice, all 28). Under reset, the
generation of every index is cleared. In the RTL as the sign-off reads it, the
increment at an allocation comes after the clear and is enabled only while the
reset is released. The mutant holds that enable term on for index 124, so an
allocation in a reset cycle overrides the clear. An index is allocated only
from a prepared next index, whose register the first cycle of a reset clears,
so the increment can win only in the first reset cycle, and the second cycle
clears the generation again. The last phase of ``reset_core`` places a core
reset on the allocation of each index of bank 0 of slice 0 in turn. Port 0
streams reads to port 1, whose completer holds them, so read j of a burst
takes index j. The reads ahead of read j enter back to back, then the bench
pauses four cycles, and the reset port falls three cycles after read j
entered the block, which on the RTL puts the first reset cycle of slice 0 on
the allocation of index j for every j from 0 to 127. The run checks that
every read of a burst that was forwarded took its own index after the same
latency, that every read ahead of read j was forwarded before the reset, and
that read j entered exactly five cycles after the read ahead of it. The next
burst thus allocates the index that the reset met, and forwards it, where
the check of the first generation after a core reset applies. In release 1.6
and earlier the reads ahead of read j came without the pause, and the last three of
them were still in the slice when it entered the reset and were lost there,
so that only index 127 was forwarded again after the reset that met it. With
the mutant's increment held through the whole reset in a copy of the RTL, the
mended phase fails with ``tag index 124 of port 0 first allocated after the
core reset with generation 2, expected 1``, and the phase of release 1.6
passes that copy. The mutant itself passes, because a slice reset lasts
longer than one cycle and the second reset cycle clears the generation again
(a probe of the mutated netlist reads generation 1 for index 124 in the
first reset cycle and 0 in the next). The minimum low time of
``rst_core_n`` is 16 cycles, so the mutant is equivalent at the pins for
every reset that the specification allows, and it stays a survivor.

Decode copy on the falling edge (top, all 22). With the clock inverted at its
gate, the range 2 decode copy of slice 5 loads on the falling edge inside the
cycle in which a commit is applied, half a cycle before the rising edge that
ends that cycle. The copy loads only the programmed range registers, which
change on rising edges alone, so both edges load the same values. A commit is
applied only in a cycle in which neither decode stage holds a request, and no
request enters decode while a commit is pending, so no request reads the copy
between the two edges. The enable comes from registers, so the gate gives
exactly one pulse. The pins are the same as without the mutant in every
reachable state.

Select out of reset high (top, control 98). The mutant brings the bus select
register of slice 3 out of reset high, so the slice's first cycle out of reset
starts one access on its register bus. The bus registers of the spine are
cleared by the same reset, so the access reads ``TAGS_IN_USE``, changes no
register, and sends an acknowledge that reaches the register master two cycles
later. The master takes an acknowledge only while it has an access to that
slice in flight. Its own reset ends one cycle before the slices' reset, an
access in progress at a core reset is abandoned, and a new access needs more
time to arrive from the AXI4-Lite interface. With the mutant applied to a copy
of the RTL, a read presented from the first cycle after the reset port rose
reached the master five cycles after the master's reset ended, two cycles
after the stray acknowledge. The pins are therefore unchanged. In so02 the
``timeouts`` run counted it as caught when its grant race did not find the
transition, which is no check on the register bus.
