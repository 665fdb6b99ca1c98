Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it: ordinary traffic, limits,
errors and mode changes, and the budgets. A second reading added five cases
(S1 to S5), and the protocol models added four more (P1 to P4). For release
1.2 the top's clock routing rule and its estimate were reviewed apart from
their design, by reading them against the requirements and the plan and
working hold, skew, wiring and current on the first layout built with the rule
(C1 to C7). For release 1.3 the change of the tag check, which passes a
completion only once its request has been forwarded, was reviewed apart from
its design against the requirements, the plan and the changed specification,
with the cases worked cycle by cycle and simulated (F1 to F12); the protocol
models, changed for the new rule, added two more (F13 and F14). For release
1.4 the budgets of the 1.10 GHz grade were recomputed apart from their
derivation, against the requirements and the plan, and measured on a layout
built at 909 ps (run g2 of run record r19, whose flow the release build
repeats) with flat timing and slice sessions in which each slice port's own
slack was spent on its port buffer (G1 to G10). For release 1.5 the plan of
spare cells and metal-only ECOs was reviewed apart from its design, against the
requirements and the plan, by working the first planned change, routing
room, clock load, scan, tie fanout, hold through a spare and power through the
first development layouts with spares (E1 to E18). Each row gives the failing
case, its severity, the fix now in the specification or the plan and the test
or run that covers it. Test names are runs of the
testbench (``+test=NAME``), models are the protocol models of the Protocol
models document, and layout runs are recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One tag bank empty and requests back to back: a registered
       find-first still names the tag taken in the previous cycle, so two
       requests get one tag, or allocation falls to every other cycle.
     - serious
     - Each bank keeps its next tag in a register that is already removed
       from the free vector, so either bank allocates in every cycle.
     - ``tags`` run; pipeline model
   * - R2
     - A late or unexpected completion is granted, spending an egress credit,
       and then dropped at the tag check. After as many drops as the port has
       credits, completions to that port stop.
     - serious
     - The owning slice returns one credit for each completion that it drops;
       the completion credit port carries 0 to 2 credits a cycle.
     - ``errors`` run (more drops than credits, then a read)
   * - R3
     - Two switches linked port to port, both completion queues full and a
       fence each way: each fence completion waits behind the other switch's
       full queue.
     - serious
     - The slice's own completions have their own register and a seventh
       request line at its completion arbiter; they never use the queue.
     - ``fences`` run (full completion queue, fence, busy completion stream)
   * - R4
     - A write waits for credits at the crossbar; a fence behind it runs its
       guard, sees the drain and completes before the write is sent.
     - serious
     - The guard starts only when no earlier request of the port is waiting
       for the crossbar.
     - ``fences`` run; message model
   * - R5
     - A duplicate completion decrements a write counter early, a lost one
       never does, and after timeouts and reuse a 9-bit counter wraps and
       releases a fence.
     - serious
     - Counters move only on the owner's retirement of a write tag (once per
       tag, by a passing completion or the timeout); an increment and a
       decrement together cancel.
     - ``fences`` run (duplicate, lost and timed-out writes); message model
   * - R6
     - A timed-out index is reused at once; four allocations later a late
       completion matches its generation and reaches the wrong requester.
     - serious
     - A timed-out index stays in quarantine for three ticks; the
       specification states the lateness that is covered.
     - ``timeouts`` run (late completions at light load); message model
   * - R7
     - A completion whose source field is 6 or 7 has no arbiter; it stays in
       the slice and the port's completion queue fills.
     - serious
     - The receiving slice drops it at its first stage, counts it, releases
       its handle and returns its queue credit.
     - ``errors`` run (source fields 6 and 7)
   * - R8
     - A request decoded to a range waits while software uncommits, rewrites
       and recommits the range; it leaves with the new target list.
     - serious
     - Decoding reads only a decode copy, loaded at commit once the decode
       stages hold no request.
     - ``hdm`` run (reprogramming behind a credit-starved port)
   * - R9
     - Request, grant and header move in one cycle do not fit the top's
       budget at SS (613 ps of wire and arbiter against 485 ps).
     - serious
     - Arbitration takes its own cycle with one-hot requests and a grant
       registered at the source and beside the multiplexer; each source holds
       two headers; slice budgets of 780, 830, 750 and 750 ps.
     - first top placement at SS (``runs/``); ``workload`` and ``random``
       runs (exactly-once delivery, one header a cycle)
   * - R10
     - Six upright macros do not fit the slice's side edges.
     - serious
     - Queue pairs upright on the west and east edges from the south edge;
       tag banks back to back in the middle of the north half.
     - floorplan check script; first slice placement
   * - R11
     - The top's share of the IR drop fails at a 50 um bump pitch.
     - serious
     - Bumps on every M9 strap of a rail, 20 um apart across and 40 um
       along, each landing on a 16 um square of five M9 fingers (the deck
       allows no M9 wider than 2 um). At 40 um in both directions the
       top's drop read 1.56% and 2.36% once fed at the bumps.
     - the top's ``ir`` sign-off check, fed at the bumps' feed points, with
       the slices' measured power
   * - R12
     - A read answered by several completions loses all but the first.
     - serious
     - Payload is carried by handle, so every request gets exactly one
       completion; a further one is dropped with its credit returned.
     - ``timeouts`` run (second completion for a retired tag)
   * - R13
     - Queue credits returned at the macro write are never returned for a
       bypassed header; returned at the read, a stalled stage reads an
       overwritten entry.
     - minor
     - The credit is returned when the header leaves the stage after the
       queue; a stalled stage holds its header in a register.
     - ``credits`` run
   * - R14
     - The first latency table was off by one at the macro read and the
       pins, and a fence cannot meet 11 cycles.
     - minor
     - Latency is counted from the input transfer to the output-valid cycle;
       fences are exempt.
     - ``workload`` run (``latency_max_cycles``)
   * - R15
     - 256 tags sustain one request a cycle only up to a round trip of about
       240 cycles.
     - minor
     - The specification states the bound and the rate beyond it.
     - ``workload`` run; ``tags`` run (long round trip)
   * - R16
     - The link-layer budgets left the top 20 ps.
     - minor
     - Slice link-layer budgets of 450 ps.
     - flat timing across the levels
   * - R17
     - The credit interfaces were undefined.
     - minor
     - One credit per cycle per credit port; initial credits as pulses after
       reset; counters sized for 128 and more.
     - ``reset_core`` and ``credits`` runs
   * - R18
     - A decode miss with a handle and a dropped completion release two
       handles in one cycle.
     - minor
     - One release channel per header kind and slice.
     - ``errors`` run
   * - R19
     - The top's synthesized cell count is well below the estimate, which
       counts repeaters and port buffers.
     - minor
     - Both counts are recorded.
     - first synthesis and placement (``runs/``)
   * - S1
     - A request waits for credit at the crossbar until its tag times out,
       and is sent afterwards under an index that is later reused; its
       completion then matches the reused tag, and a retire pulse reaches the
       target's counter before its increment.
     - serious
     - A request whose tag times out before it is granted is discarded in
       its slice (handle released), and a retirement is sent only for a
       write that was granted.
     - ``timeouts`` run; message model
   * - S2
     - After a core reset alone, generations restart and an old completion
       from a device that was not reset matches a new request's tag.
     - serious
     - After a core reset every index stays in quarantine for six ticks
       (three were shown too short by the message model, see P1).
     - ``reset_core`` run; message model
   * - S3
     - Initial credit pulses are lost when the block and the link layer
       leave reset at different times.
     - serious
     - The link layer is out of reset before ``rst_core_n`` rises and
       returns egress credits only after it has seen the first ingress
       credit pulse.
     - ``reset_core`` and ``credits`` runs; integration notes
   * - S4
     - Chains that run from ``clk_core`` flip-flops into ``clk_axil`` and
       ``clk_ref`` flip-flops lose a bit when those clock pins are skewed in
       shift, while timing with one shift clock shows nothing.
     - serious
     - The top's own flip-flops are chained by clock domain, with a lock-up
       latch at every change of domain, which gives half a shift period of
       skew allowance.
     - scan shift simulation through every chain; shift-mode timing
   * - S5
     - A reset asserted asynchronously just before a clock edge reaches
       synchronous-reset flip-flops inside their setup window, so part of a
       command is reset and the rest is not.
     - serious
     - Each reset synchronizer is followed by two plain flip-flops, so
       assertion also reaches the logic synchronously; the minimum reset
       length counts them.
     - ``reset_other`` and ``reset_all`` runs; crossing check
   * - P1
     - A write sent just before a core reset is answered at its timeout and
       two tick periods late; after a quarantine of three ticks the first new
       read of that index has the same generation and takes the old
       completion.
     - serious
     - The quarantine after a core reset lasts six ticks.
     - message model (``completion_across_core_reset``); ``reset_core`` run
   * - P2
     - A duplicate completion that arrives after its index has been allocated
       four more times matches the generation again.
     - minor
     - None in the design: the generation has two bits. The specification
       states the lateness for which a duplicate is dropped.
     - message model (``duplicate_completion_after_reuse``)
   * - P3
     - A waiting write granted in the cycle in which its tag times out could
       be sent without a retirement, so the target's counter leaks.
     - serious
     - A request stops requesting in the cycle after the tick that times its
       tag out; a grant before that is sent and retired normally.
     - pipeline model (``grant_in_timeout_cycle``); ``timeouts`` run
       (grant of a waiting write placed around the tick that times it out)
   * - P4
     - An own timeout completion waits for the egress while the real
       completion retires its tag; the index is reused and the stale timeout
       retires the new request.
     - serious
     - A timeout completion passes the tag check only while its tag is
       allocated and three ticks old.
     - message model (``stale_timeout_after_completion``); ``timeouts``
       run (stale timeout completion behind a reused index)
   * - C1
     - The plan gave the clock rule's M6 tracks against a reserve of 30% of
       M6 beside the crossbar's 70%. The spine's VDD and VSS strap pairs
       (every 5.4 um) close about 141 of the 991 tracks and global route holds
       back 5%, so about 110 tracks (11%) are left, of which the rule takes up
       to 9.
     - minor
     - Section Clock trees gives the reserve net of the straps and the
       route adjustment.
     - global route of the top ends without overflow (stage report of
       ``10_global_route``); no check counts the spine's M6 reserve
   * - C2
     - A delay cell inserted on a rule net passes the rule to its new net,
       so 19 short nets of the register groups' delay chains carried the rule
       but were estimated with the layer values, because the estimate found
       the rule's nets by name.
     - minor
     - The estimate takes every net that carries the rule in the database.
     - the estimate stops where its file lacks one of the rule's nets;
       ``check-rule-spacing`` counts the rule's nets in the final DEF (33 on
       release 1.2) and holds their wires to the rule's spacing
   * - C3
     - The rule brings the trunk's estimate to its extraction, but the top
       still misses the correlation target on data paths (on the first
       build with the rule, 75 of 500 paths over 5% and WNS 27.6 ps apart,
       against 70 and 30.0 ps on release 1.1). The global-route stage
       repaired on the pessimistic estimate and added about 3,300 buffers.
     - serious
     - Section Layer values records the attempt and what limits it, and the
       miss stays pending with its figure.
     - ``make check-correlation``; pending entry ``correlation``
   * - C4
     - The trunk's current was given as the supply average (42 uA), which
       is not what a clock wire carries. Its rms (0.30 mA, 9.4 mA per um) and
       peak (about 1.6 mA) currents and the single cuts to the driver pins
       were not stated, and the kit gives no limit to hold them to.
     - moderate
     - Section Clock trees states the rms and peak currents and that they
       are not checked, since the kit's LEF has no current limits.
     - none; no limit exists in the kit
   * - C5
     - No stage measured the slew of the trunk, which the tree builder's
       aim does not cover. A 160 nm trial of the rule reached 125 ps at SS,
       over the 120 ps limit, and the flow went on.
     - moderate
     - Every stage after the tree reports the clock network's worst slew and
       stops where a clock pin breaks the SDC's limit.
     - stage reports from ``9_cts`` on (``clock_slew_ps``);
       ``check-clock-slew`` on the final layouts at every corner and mode
   * - C6
     - The shift-mode stage places its delay at an input's or output's port
       buffer, which lengthens the functional paths of that port too, and
       the stage times shift mode alone.
     - minor
     - Section Budgets says so. The final stage times the functional
       constraints, and make stops before the GDS below its 0 ps margin.
     - final stage margin; the sign-off's setup check
   * - C7
     - The ECO's rebalancing of the slice taps and of the register and
       reference clock roots on the extracted layout has not run on a layout
       with the rule, because nothing was early enough to start it. A late
       root (the reference clock's, 13.8 ps late at FF on the first build) is
       not corrected at all.
     - minor
     - The ECO also starts on a group or root more than one delay step
       (10 ps) late and takes delay cells out of its own chain
       (Implementation plan, section Clock trees).
     - ``make check-eco-roots``: on the routed release 1.2 top it brought
       ``clk_axil`` from 42.8 ps late to 3.0 ps early, and
       ``check-eco-roots-bad`` fails without the correction (run record
       r17). On the release 1.3 top it brought ``clk_axil`` from 45.8 to
       0.3 ps late, and the release flow itself took a delay cell out of
       the reference clock's root, 17.5 ps late (runs r17 and so06)
   * - F1
     - A completion for a waiting request reaches the tag check in the cycle
       of its allocation, of its grant ``G`` or in ``G+1``, on either bank.
     - none
     - Dropped in each case, and passed from ``G+2`` on, as the Forwarded
       tag section states.
     - ``errors``: allocation and grant sweeps on both banks
   * - F2
     - A completion for a waiting request reaches the tag check in the cycle
       of the tick that times it out, and the request then gets its timeout
       completion.
     - none
     - Dropped; the request is discarded with its handle released and gets
       one timeout completion, which passes without a forward.
     - ``errors``: tick phase on both banks
   * - F3
     - "The cycle of the tick" had no point of reference: the slice acts on
       a tick one cycle after it arrives, and the request can still be
       granted in that cycle.
     - minor
     - The Forwarded tag section defines ``T`` and gives the cycles of the
       grant, the handle release (``T+2``) and the timeout completion
       (``T+7``).
     - ``errors``: tick phase, with completions spread from two cycles
       before to two after the predicted tick
   * - F4
     - The specification gave neither the order in which the banks hand out
       tags, nor the allocation cycle, nor the delay from an egress credit to
       the grant, so no test could aim a completion at a waiting request from
       the pins.
     - minor
     - Tags gives the order; Forwarded tag gives allocation in ``R+5`` and
       the grant in ``X+3``.
     - ``errors``: credit calibration and allocation sweep
   * - F5
     - The index's generation repeats while a new request on it waits, and a
       completion of the first use arrives.
     - none
     - Dropped while the new request waits; delivered to it once it has been
       forwarded, as Completion path states for so late a duplicate.
     - ``errors``: generation wrap phase
   * - F6
     - A core reset comes between a request's allocation and its forward.
     - none
     - The request is lost without a release or a completion, and a
       completion with its tag is dropped in the quarantine and while the
       next request on that index waits.
     - ``errors``: core reset before the forward phase (bank 0)
   * - F7
     - The fence-drain counts of the source and the target port after a
       completion for a waiting write.
     - none
     - Every forwarded write is counted and retired once at its target, and
       a fence of the target port is unaffected.
     - ``errors``: the release 1.2 case and the target-port fence phase;
       protocol model ``messages``
   * - F8
     - Latency and throughput with one request and one completion a cycle;
       the new term lies on the slice's longest internal path.
     - none
     - No cycle or stall is added (9 and 8 cycles, 1000 per kcycle). The
       slice's tag-field registers are held near their pins (Implementation
       plan, Floorplan), and its stage margins are met.
     - ``workload``; the slice's stage margins of the release build
   * - F9
     - A completion from a completer carries a fence's tag.
     - none
     - Dropped, since a fence is never forwarded; the fence completes by its
       own completion.
     - ``errors``: fence tag phase on both banks
   * - F10
     - The testbench, the reference model and the protocol models still held
       the release 1.2 rule, so a tag check that ignored the forward (the
       release 1.2 RTL) passed every run.
     - serious
     - All three now hold the 1.3 rule.
     - ``errors`` fails on the release 1.2 RTL (Verification, section
       Forwarded tag); reference model tests; ``make model`` and the
       original-rule run of ``make model-original``
   * - F11
     - Documents still stated the release 1.2 outcome (Known limits, the
       verification plan, Own completions, RTL freeze).
     - minor
     - Each was brought to release 1.3.
     - reading of the documents at the release build
   * - F12
     - The timeout completion of a request granted in the tick's cycle, the
       stale timeout completion, the quarantine, the handle releases,
       ``CPL_DROP_COUNT`` and ``TAGS_IN_USE`` after the change.
     - none
     - Unchanged by the forward condition.
     - ``timeouts`` (timeout races), ``errors``
   * - F13
     - A timeout completion left from an earlier use of an index with the
       same generation passes the tag check in the forward cycle ``G+1`` of
       a write that was granted in the tick that timed it out. The sent bit
       is set only at the end of that cycle, so the tag is retired without a
       retire pulse and the write stays counted at its target; every later
       fence of its port ends by its timeout. Present since release 1.0.
     - serious
     - The check counts the write as sent when the send register holds its
       index; Forwarded tag states it.
     - ``timeouts``: stale-grant phase, which fails without the change;
       protocol model run ``pipeline_retire_sent_only`` of ``make
       model-original``
   * - F14
     - A fence whose guard and drain end in the tick that times it out:
       the pipeline model gave it both its fence and its timeout completion,
       and the second could pass for the next use of the index.
     - none
     - The RTL stops offering the fence completion at that tick, and the
       model now does the same; exactly one completion reaches the fence.
     - ``timeouts``: fence-at-timeout phase; protocol model ``pipeline_full``
   * - G1
     - The crossbar windows do not add up as a contract at 909 ps. The flat
       loop from ``u_slice0`` through ``xrq_req_valid``, the arbiter and
       ``u_slice4`` ``xrq_gnt`` keeps 65.0 ps, and the slice alone keeps 55.0
       and 58.1 ps on those ports. With both spent, so that the slice still
       signs off at 0 ps, the loop reads -48.1 ps. The completion traversal
       (``u_slice5`` to ``u_slice1``) falls from 60.6 to -58.8 ps the same
       way. The top needs about 541 ps of the loop and 565 ps of a traversal,
       against its shares of 493 and 506 ps, and the release 1.3 split
       missed by 14 and 25 ps at 943 ps. The top's 62.9 ps at 943 ps was the
       margin of the whole loop over the slices' real views, not of its
       share.
     - serious
     - Windows narrower by 49 ps (loop) and 59 ps (traversal) would leave
       the slice about 25 ps on these ports after its tree, against 40 ps.
       The plan and the integration notes now state that the crossbar ports
       close flat: the top times them over the routed slice's views at every
       stage, and flat timing checks them at both grades. A slice change
       counts only once the top and flat timing have run on it.
     - flat timing at both grades in ``make signoff``; top sign-off at both
       grades over the slice views
   * - G2
     - The top overruns the slice's fixed outside budgets of the link and
       north-edge ports at both grades. Spending the slice's own slack, the
       configuration bus to ``u_slice0`` (``cfg_wdata[7]``) misses by 153 ps,
       ``fence_busy[5]`` by 142 ps and ``u_slice5`` ``lnk_cp_in_hdr[39]`` by
       108 ps at SS, and hold at FF misses by 23 ps at ``u_slice1``
       ``cfg_rdata[31]`` and 15 ps at ``u_slice0`` ``lnk_cp_out_credit``. The
       top delivers the configuration bus about 655 ps after the slice's
       mean arrival, against 500 ps.
     - minor
     - These ports also close flat, which the plan and the integration
       notes state. Nothing fails, because the slice keeps 125 ps and more on
       them.
     - flat timing at both grades, func at SS and FF
   * - G3
     - Both tops took the slice's power and verdict from the newest slice
       run with the same GDS, so the grade that ran last counted for both
       (the 909 ps slice draws about 4.5% more current).
     - minor
     - Each top configuration names the slice run of its own grade.
     - sign-off of ``upr_top`` and ``upr_top_1100``, power and ir
   * - G4
     - The Interface specification gives 943 and 1,886 ps only, and the
       plan's Power section gave 2 mW per macro only.
     - minor
     - The plan gives each grade's periods and macro power. The
       specification stays as it is, because the grade changes no cycle at
       the pins, and the periods of both grades are in the plan and the
       integration notes.
     - plan, sections Clocks and resets and Power
   * - G5
     - Every window and its outside budget add up to 909 and 943 ps, and the
       1.10 GHz configuration's budgets equal the constraints' delays.
     - none
     - none
     - sign-off ``sdc`` of both grades; stage margins of run g2
   * - G6
     - On the 909 ps layout the earliest grant reaches a slice 69.2 ps after
       its mean register arrival and the earliest header input 24.9 ps after
       it, against hold pads of 20 and 15 ps. Hold does not depend on the
       period.
     - none
     - The plan and the integration notes quote these figures in place of
       the 32 and 22 ps of an earlier layout.
     - flat timing at both grades, func at FF
   * - G7
     - ``axil_clk`` at 1,818 ps, the core to register clock paths (one core
       period, +51.8 ps), the reset bounds (909 and 1,818 ps) and the
       reference crossing (909 ps) all follow the grade.
     - none
     - none
     - sign-off ``upr_top_1100`` slack and constrained; flat timing
   * - G8
     - The slice clock pins lie within 6.7 ps at SS and 5.9 ps at FF, and
       the slice's port registers within 5.7 ps of its mean, against 15 ps
       and the sign-off's 45.45 ps at 909 ps.
     - none
     - none
     - ``check-clock-arrival`` at both grades; sign-off clocks
   * - G9
     - At the grade's power the slice drops 0.254% and 0.282% against 0.5%;
       scaled from release 1.3 the top would drop about 1.32% and 1.13%
       against 1.5%.
     - none
     - none
     - sign-off ``upr_slice_1100`` and ``upr_top_1100`` ir
   * - G10
     - The top's own cells are 32.0% SLVT after the ECO, against 35%.
     - none
     - none
     - ``check-targets``
   * - E1
     - The first planned change (about 4 flip-flops and 50 gates in the
       slice's decoder control registers) maps onto the groups placed for
       ``registers.*`` and ``decoder.*``. On the first development slice the
       five nearest groups stood 1 to 9 um from the centres of both units
       and 13 groups (156 gates, 26 flip-flops) lay within 20 um. The spare
       flip-flops hang on leaves of ``clk_core`` and are stitched into the
       chains; a reset pin of each polarity lies within 10 um.
     - none
     - none
     - ``spare_reach.txt`` of the release build (every slice unit 100% of its
       registers within reach)
   * - E2
     - Each programmed field of the decoder has a decode copy loaded on a
       commit, so a 4-bit field that keeps the commit rule needs 8
       flip-flops, and spare flip-flops have no enable, so each bit takes an
       ``AO22x1`` as its hold path: 8 ``AO22x1`` against 5 in the register
       block's nearest groups.
     - serious
     - Plan, section Spare cells and metal ECOs (Sizing): the change is sized
       with its decode copy and hold paths, and reach is required of 90% of
       every unit's registers, not of the unit's centre; the slice now has 72
       groups, 10 of them beside the register block and 6 beside the decoder.
     - ``spare_reach.txt``; not yet tried as a patch (planned for the next
       job's metal ECO)
   * - E3
     - A new read-back bit widens the register block's read-data tree (a
       ``NAND2`` of ``AND4``, ``OA332`` and ``OA331`` terms on inverted data)
       by about 3 gates, and a new word address needs a compare of
       ``address_q[7:0]``, whose flip-flops stood 26 to 31 um from the nearest
       groups.
     - minor
     - Plan (Sizing): a new field best takes free bits of an existing word,
       which reuses its selects.
     - none yet (next job's patch)
   * - E4
     - The reach check measured from a unit's centre, while the units are
       wider than 20 um: a tenth of the slice register block's flip-flops
       lay 19.5 to 52.3 um from its groups.
     - minor
     - The placement now bins each unit's registers in 20 um squares and
       places groups by cluster; the check counts, for every register of the
       unit, the spare gates and flip-flops within 20 um, and fails below
       90% of the unit's registers.
     - ``spare_reach.txt`` of both levels in the release build
   * - E5
     - The metal revision's tie cells were not side by side: the tie-highs,
       with no load, went to the top's port strip, 258 to 279 um from their
       tie-lows.
     - serious
     - The flow sets each tie-high beside its tie-low after the first
       placement and keeps both do-not-touch.
     - the trial metal ECO (run record r20): the revision bit's new wire
   * - E6
     - Routing room near the register blocks is adequate: the slice's
       register area uses 20% to 38% of M2 to M5 and the top's M4 55% to
       58% around its register block, with no global-route overflow near
       either.
     - none
     - none
     - the trial metal ECO routes with no violation
   * - E7
     - The spare flip-flops add clock sinks (112 per slice and 164 at the top
       on the first development build), and the top built a fourth register
       group for spare flip-flops at the west end. The slice clock pins stayed
       within 2.9 ps at SS and 6.3 ps at FF.
     - minor
     - none; the top's grid groups no longer stand in the port strip (E8)
     - ``check-clock-arrival`` at both grades; sign-off clocks
   * - E8
     - Ten of the top's 25 grid groups stood in the 4.32 um port strip below
       the slices, where no unit of the top has logic.
     - minor
     - The top's groups stand above the slices' top edge and its margin.
     - ``spare_groups.txt`` of the release build
   * - E9
     - The scan chains grow by the spare flip-flops and stay balanced; the
       longest top chain takes about 2.6% longer to load. The spare gates'
       outputs are open and their flip-flops' data tied, so those faults are
       undetectable.
     - none
     - Plan: those faults do not count in the test coverage.
     - ``check-scan`` of both levels
   * - E10
     - ``TIELOx1`` has no fanout or capacitance limit in the kit; the tie
       nets carry 14 and 15 loads on 4 um median of wire. Two comments in
       ``upr_spare_group.sv`` gave the counts the wrong way round.
     - none
     - Comments corrected.
     - sign-off electrical
   * - E11
     - Hold at FF from a register behind a cloned clock gate straight into a
       spare flip-flop keeps about 5.4 ps (estimated), under the flow's 10 ps
       margin; a spare ``BUFx2`` in the path gives about 18.5 ps.
     - minor
     - Integration notes, section Metal ECOs: such a path takes the group's
       ``BUFx2``.
     - the ECO's sign-off timing at FF on the next job's patch
   * - E12
     - The spares cost about 0.3% of the power, nearly all at the spare
       flip-flops' clock pins (0.19 mW per slice of 56 groups at 1.10 GHz by
       default activity); leakage is about 1 uW per level.
     - none
     - none
     - sign-off power of both levels (run record so08)
   * - E13
     - At the top, groups placed from a unit's centre missed the register
       block and the fence aggregate: their flip-flops stand in clusters,
       the centres fell in the gaps, and every one of their flip-flops lay
       more than 30 um from their groups, while the centre check passed.
     - serious
     - Placement by cluster and the per-register reach check (E4); the top now has 128 groups on the core clock and 6 on the interface clock.
     - ``spare_reach.txt`` of the top in the release build
   * - E14
     - Groups of the register block, the fence and the arbiters stood inside
       the crossbar band, and the request-grant class fell at global route
       from 27.0 ps (release 1.4) to 22.3 ps on the first build. The
       Floorplan section still put the register block at the west end.
     - serious
     - A unit's group stands in the band only where no free point outside it
       lies within reach of the unit's cluster; the top's groups start two
       steps from a cluster's centre; the Floorplan section is corrected.
     - stage margins of the release build (run record r20)
   * - E15
     - The metal revision could not show a change of the slice alone, since
       only a top ECO raised it.
     - serious
     - Plan and integration notes: every metal ECO raises the revision by
       one, including a slice ECO, which comes with the top's revision patch.
     - the trial metal ECO raises bit 0
   * - E16
     - The SLVT share was counted by do-not-touch in the flow and by name in
       the plan.
     - minor
     - Plan (Counting): the flow's recovery leaves every do-not-touch cell
       alone, and the limit is judged by ``check-targets`` on the top's own
       cells without the spares, by name; both figures are recorded.
     - ``check-targets``
   * - E17
     - The layer table of the metal-only ECO listed drawing layers only and
       gave the slice M7, which it does not route on.
     - minor
     - Plan: the table counts every purpose of a layer and gives each level's
       routing layers; the slice's ECO configurations allow V1 to M6.
     - the ``frozen`` check of the ECO configurations
   * - E18
     - The spare RTL changed the RTL after its freeze without the RTL freeze
       section saying so.
     - minor
     - Plan, section RTL freeze: the release 1.5 change and its check.
     - ``make rtl-equiv``
